source [file join [file dirname [info script]] common.tcl]

# ROUTING CHECK OF THE SPLICED LAYOUT
# In the held copy the router sees the held nets as special wiring, which has
# no line ends of its own, so a touched net's route can break an end-of-line
# rule against a held net's wire. The router checks the spliced layout, and
# each violation that names a touched net becomes a keepout on its layer for
# the next route of the touched nets.
set def $out_dir/final.def
if {![file exists $def] || [file size $def] == 0} {
  error "metal_check: $def is missing or empty"
}
read_lef $::env(METAL_TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
read_def $def
set_routing_layers -signal $routing_layers

# The layout tool's own check of the routed layout is a script of the
# tools folder (METAL_ROUTE_CHECK), which writes the router's violation
# report to ::metal_check_report.
set ::metal_check_report $report_dir/metal_check_drc.rpt
file delete $::metal_check_report
if {![file exists $::env(METAL_ROUTE_CHECK)]} {
  error "metal_check: no route check script $::env(METAL_ROUTE_CHECK)"
}
source $::env(METAL_ROUTE_CHECK)
set report $::metal_check_report
if {![file exists $report]} {
  error "metal_check: no violation report $report; the hook metal_route_check must write it"
}

set in [open $out_dir/touched_nets.txt]
set touched [split [string trim [read $in]] "\n"]
close $in

# Keepouts reach 0.2 um past the marker, about two tracks.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin 0.2
set ours 0
set others 0
set keepouts {}
set in [open $report]
set sources {}
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*srcs:\s*(.*)} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
      $line -> x0 y0 x1 y1 layer]} {
    continue
  }
  set named 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && $name in $touched} {
      set named 1
    }
  }
  if {$named} {
    incr ours
    lappend keepouts [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  } else {
    incr others
  }
}
close $in

set out [open $out_dir/keepouts.txt a]
foreach keepout $keepouts {
  puts $out [join $keepout " "]
}
close $out
set out [open $report_dir/metal_check_summary.txt w]
puts $out "violations_touched $ours"
puts $out "violations_other $others"
close $out
puts "metal_check: $ours violations name a touched net, $others do not"
