source [file join [file dirname [info script]] common.tcl]

# ROUTE THE TOUCHED NETS
# Every other signal net is special wiring in held.def, so the router sees
# it as an obstacle and routes the touched nets alone, on the level's signal
# layers. A tie net whose spares were all taken keeps the tie alone and needs
# no route.
set held $out_dir/held.def
if {![file exists $held] || [file size $held] == 0} {
  error "metal_route: $held is missing or empty"
}
read_lef $::env(METAL_TECH_LEF)
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
read_def $held
set block [ord::get_db_block]

# KEEPOUTS
# Boxes where the check of an earlier round found a touched net breaking a
# rule against a held one (metal_check.tcl).
set dbu [$block getDbUnitsPerMicron]
set keepout_file $out_dir/keepouts.txt
set keepouts 0
if {[file exists $keepout_file]} {
  set in [open $keepout_file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x0 y0 x1 y1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "metal_route: no layer $layer in keepout '$line'"
    }
    odb::dbObstruction_create $block $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    incr keepouts
  }
  close $in
}

set_routing_layers -signal $routing_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
detailed_route -output_drc $report_dir/metal_drc.rpt -verbose 1 {*}$route_options

set antennas [check_antennas -report_file $report_dir/metal_antennas.txt]

# The held nets' special wiring breaks rules that their own wiring keeps
# (min area, corner spacing of abutting boxes), so only violations that name
# a touched net count here. Sign-off's DRC reads the spliced layout, where
# the held nets are regular wiring again.
set in [open $out_dir/touched_nets.txt]
set touched [split [string trim [read $in]] "\n"]
close $in
set drc_count 0
set drc_held 0
if {[file exists $report_dir/metal_drc.rpt]} {
  set in [open $report_dir/metal_drc.rpt]
  set type ""
  foreach line [split [read $in] "\n"] {
    if {[regexp {violation type:\s*(.*)} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:\s*(.*)} $line -> sources]} {
      set ours 0
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name in $touched} {
          set ours 1
        }
      }
      if {$ours} {
        incr drc_count
      } else {
        incr drc_held
      }
    }
  }
  close $in
}

set open_nets {}
set single {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend single $name
  } elseif {[$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
set out [open $report_dir/metal_route_summary.txt w]
puts $out "nets_routed [expr {[llength $touched] - [llength $open_nets] - [llength $single]}]"
puts $out "nets_single_pin [llength $single]"
puts $out "nets_unrouted [llength $open_nets]"
puts $out "drc_count $drc_count"
puts $out "drc_among_held_nets $drc_held"
puts $out "antenna_violations $antennas"
puts $out "keepouts $keepouts"
close $out
if {[llength $open_nets] || $drc_count || $antennas} {
  error "metal_route: [llength $open_nets] nets unrouted, $drc_count DRC violations, $antennas antenna violations"
}
write_def $out_dir/routed.def
