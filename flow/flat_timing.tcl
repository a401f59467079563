source [file join [file dirname [info script]] common.tcl]

# SESSION
# A flat session links the slice's netlist into each slice instance of the
# top. A views session times the top through the slice views, and a slice
# session times the slice alone by its own constraints. These two give the
# figures that the flat session is compared with. Before the top is routed,
# an estimate session first writes the wires of its placement to a file.
set link   $::env(FLAT_LINK)
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set stage  $::env(FLAT_STAGE)
set case   [string tolower $corner]_$mode

if {$link ni {flat views slice estimate}} {
  error "flat timing: unknown link $link"
}
if {$link eq "slice"} {
  set instances {pib_slice}
} else {
  set instances {}
  for {set index 0} {$index < $slice_count} {incr index} {
    lappend instances u_slice$index
  }
}

# INPUTS
proc require {args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      error "flat timing: input $file is missing or empty"
    }
  }
}

# PLACED TOP
# The estimate reads the top's DEF with the slice's layout view, because its
# database lacks the slice's netlist that the flat session links.
if {$link eq "estimate"} {
  require $::env(FLAT_VIEW_LEF) $::env(FLAT_TOP_DEF)
  load_libraries
  read_lef $::env(FLAT_VIEW_LEF)
  read_def $::env(FLAT_TOP_DEF)
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  require $::env(FLAT_TOP_SPEF)
  exit
}

set inputs(flat)  {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_SDC}
set inputs(views) {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_VIEW_LEF FLAT_VIEW_LIB FLAT_TOP_SDC}
set inputs(slice) {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SLICE_SDC}
foreach name $inputs($link) {
  if {![info exists ::env($name)]} {
    error "flat timing: $name is not set"
  }
  require $::env($name)
}
if {$link eq "flat"} {
  require $out_dir/views_$case.txt $out_dir/slice_$case.txt
}

# NETLISTS
load_libraries $corner
switch $link {
  flat {
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_SLICE_NETLIST)
    link_design -hier kokum_pib
  }
  views {
    read_lef $::env(FLAT_VIEW_LEF)
    read_liberty $::env(FLAT_VIEW_LIB)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design kokum_pib
  }
  slice {
    read_verilog $::env(FLAT_SLICE_NETLIST)
    link_design pib_slice
  }
}

# PARASITICS
# A file that annotates no driver fails the run, since the timer would
# otherwise keep going without wires on those nets.
proc unannotated_drivers {} {
  tee -quiet -variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat timing: no count of unannotated drivers"
  }
  return $count
}

proc read_parasitics {file args} {
  set before [unannotated_drivers]
  read_spef {*}$args $file
  set annotated [expr {$before - [unannotated_drivers]}]
  if {$annotated <= 0} {
    error "flat timing: $file annotates no driver ($args)"
  }
  puts "$file annotates $annotated drivers $args"
  return $annotated
}

set annotated 0
switch $link {
  flat {
    incr annotated [read_parasitics $::env(FLAT_TOP_SPEF)]
    set slice_annotated {}
    foreach instance $instances {
      lappend slice_annotated [read_parasitics $::env(FLAT_SLICE_SPEF) -path $instance]
    }
    if {[llength [lsort -unique $slice_annotated]] != 1} {
      error "flat timing: the slice instances take different driver counts from one file: $slice_annotated"
    }
    incr annotated [tcl::mathop::+ {*}$slice_annotated]
  }
  views {
    incr annotated [read_parasitics $::env(FLAT_TOP_SPEF)]
  }
  slice {
    incr annotated [read_parasitics $::env(FLAT_SLICE_SPEF)]
  }
}

# Drivers left without parasitics are allowed only where nothing is timed
# on their net: a tie cell, or an output or input port that drives no load.
# The open extractor leaves out the net of an unread input port, which the
# layout tool's extraction writes with no wire.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
set left_out {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set cell ""
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    error "flat timing: unannotated driver $name is not a pin or a port"
  }
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads > 0 && ![string match TIE* $cell]} {
    lappend left_out $name
  }
}
if {[llength $left_out] > 0} {
  error "flat timing: [llength $left_out] loaded drivers have no parasitics, such as [lrange $left_out 0 4]"
}

# CONSTRAINTS
# Behind the clock trees the constraints count their port budgets from the
# clock arrival at the registers. The placed top has no tree yet, so its
# clocks stay ideal, as in its own timing through the views, which clock a
# slice's registers on average with the top's. Each slice's tree is timed
# from its root buffers, and the wire to them is given minus the mean
# latency of the slice's registers, so that its skew stays and its mean
# arrival is zero.
set ::clock_tree_built [expr {$stage eq "final" || $link eq "slice"}]

# The top's port budgets count from the register nearest the mean clock
# arrival of the top's own registers, as in its sign-off, where the slices are
# macros. Linked in, the slices' registers would outnumber the top's and move
# that reference about 32 ps later, so their clock inputs are cut while the
# constraints are read.
set slice_clock_roots {}
if {$link eq "flat" && $::clock_tree_built} {
  foreach port {clk ring_clk} {
    foreach instance $instances {
      lappend slice_clock_roots {*}[get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == input"]
    }
  }
  if {[llength $slice_clock_roots] == 0} {
    error "flat timing: no clock inputs found inside the slices"
  }
  set_disable_timing $slice_clock_roots
}
read_sdc [expr {$link eq "slice" ? $::env(FLAT_SLICE_SDC) : $::env(FLAT_TOP_SDC)}]
if {[llength $slice_clock_roots] > 0} {
  unset_disable_timing $slice_clock_roots
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} elseif {$link eq "flat"} {
  set clock_roots [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      set_assigned_transition 0 [get_ports $port]
      foreach instance $instances {
        set roots [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == input"]
        if {[llength $roots] == 0} {
          error "flat timing: no clock root for $port in $instance"
        }
        set_assigned_delay -net -from [get_ports $port] -to $roots 0
        set_propagated_clock $roots
        dict set clock_roots $instance $roots
      }

      set latencies [dict create]
      foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set instance [lindex [split [get_full_name $pin] /] 0]
        if {[dict exists $clock_roots $instance]} {
          dict lappend latencies $instance \
            [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        }
      }
      foreach instance $instances {
        if {![dict exists $latencies $instance]} {
          error "flat timing: no register of $instance on [get_name $clock]"
        }
        set values [dict get $latencies $instance]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set_assigned_delay -net -from [get_ports $port] -to [dict get $clock_roots $instance] [expr {-$mean}]
        puts [format "%s %s: %d registers, mean latency %.1f ps" $instance [get_name $clock] [llength $values] $mean]
      }
    }
  }
}

# The slice's constraints derate its macros, which have a typical view
# only, by 10%. The top's constraints do not reach into the slices, so the
# derate is repeated here.
if {$link eq "flat"} {
  set macros [get_lib_cells [lmap lib $::env(MACRO_LIBS_$corner) {string cat */ [file rootname [file tail $lib]]}]]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}
source $platform/setRC.tcl
run_hook after_constraints

# SLICE PINS BY INTERFACE
# Name, direction, pins and the modes in which they carry paths. test_mode
# is held by case analysis in both modes, scan_en in the functional one.
set interfaces {
  dispatch  in  {ins_*}                                  {func shift}
  credit    in  {pst_credit}                             {func shift}
  reset     in  {rst_n ring_rst_n}                       {func shift}
  ring_in   in  {ring_i_valid ring_i_data[*]}            {func shift}
  scan_in   in  {scan_in[*]}                             {func shift}
  scan_en   in  {scan_en}                                {shift}
  postings  out {pst_valid pst_hdr pst_last pst_data[*]} {func shift}
  status    out {sl_full sl_idle}                        {func shift}
  ring_out  out {ring_o_valid ring_o_data[*]}            {func shift}
  scan_out  out {scan_out[*]}                            {func shift}
}

# How a path meets the pins: flat passes through them, the views end inputs
# at the model's checks, and the slice alone starts and ends at its ports.
proc boundary_options {link direction pins} {
  switch $link {
    flat    { return [list -through $pins] }
    views   { return [list [expr {$direction eq "in" ? "-to" : "-through"}] $pins] }
    default { return [list [expr {$direction eq "in" ? "-from" : "-to"}] $pins] }
  }
}

# The worst path as slack, startpoint and endpoint, or an empty list. Each
# path end is read in the loop, since the next search frees it.
proc worst_path {options path_delay} {
  set worst {}
  foreach path_end [find_timing_paths {*}$options -path_delay $path_delay] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# BOUNDARY AND INTERNAL PATHS
# Internal paths start and end on cells of one slice. The flat and views
# sessions also keep the worst paths through each slice pin, for the table
# that sets the two side by side.
set rows {}
set pin_paths {}
foreach {interface direction patterns modes} $interfaces {
  if {$mode ni $modes} {
    continue
  }
  foreach instance $instances {
    if {$link eq "slice"} {
      set pins [get_ports -quiet $patterns]
    } else {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance/ $pattern}]]
    }
    if {[llength $pins] == 0} {
      error "flat timing: no $interface pins on $instance"
    }
    set options [boundary_options $link $direction $pins]
    set setup [lindex [worst_path $options max] 0]
    set hold [lindex [worst_path $options min] 0]
    if {$setup eq "" || $hold eq ""} {
      error "flat timing: no setup or hold path at the $interface pins of $instance ($link $case)"
    }
    lappend rows [list $instance $interface $setup $hold]

    if {$link eq "slice"} {
      continue
    }
    foreach pin $pins {
      set options [boundary_options $link $direction $pin]
      foreach {check path_delay} {setup max hold min} {
        set path [worst_path $options $path_delay]
        if {[llength $path] > 0} {
          lappend pin_paths [list [get_full_name $pin] $interface $check {*}$path]
        }
      }
    }
  }
}

if {$link ne "views"} {
  foreach instance $instances {
    set cells [get_cells [expr {$link eq "slice" ? "*" : "$instance/*"}]]
    set options [list -from $cells -to $cells]
    set setup [lindex [worst_path $options max] 0]
    set hold [lindex [worst_path $options min] 0]
    if {$setup eq "" || $hold eq ""} {
      error "flat timing: no internal setup or hold path in $instance ($link $case)"
    }
    lappend rows [list $instance internal $setup $hold]
  }
}

set out [open $out_dir/${link}_$case.txt w]
foreach row $rows {
  puts $out [format "%-10s %-10s %10.1f %10.1f" {*}$row]
}
close $out

if {$link ne "slice"} {
  set out [open $report_dir/${link}_${case}_boundary_paths.txt w]
  foreach path $pin_paths {
    puts $out [format "%-30s %-10s %-5s %10.1f %s %s" {*}$path]
  }
  close $out
}

if {$link ne "flat"} {
  exit
}

# WHOLE DESIGN
# Figures are named as in the stage summaries, with a prefix for the shift
# mode, and those from estimated wires are named as estimates.
proc figure_name {base} {
  global mode corner stage
  set name ${base}_[string tolower $corner]_ps
  if {$mode ne "func"} {
    set name ${mode}_$name
  }
  if {$stage ne "final"} {
    set name estimate_$name
  }
  return $name
}

set summary [list "parasitics [expr {$stage eq "final" ? "extracted" : "estimated_from_placement"}]"]
lappend summary "annotated_drivers_[string tolower $corner] $annotated"
foreach {base value} [list \
    setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]] {
  if {abs($value) > 1e20} {
    error "flat timing: no constrained path for $base ($case)"
  }
  lappend summary [format "%s %.1f" [figure_name $base] $value]
}

proc write_path_reports {prefix} {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > ${prefix}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > ${prefix}_hold_paths.txt
  report_checks -path_delay max -group_path_count 20 -format end > ${prefix}_setup_endpoints.txt
  report_checks -path_delay min -group_path_count 20 -format end > ${prefix}_hold_endpoints.txt
  foreach part {setup_paths hold_paths setup_endpoints hold_endpoints} {
    set file ${prefix}_$part.txt
    set in [open $file]
    set text [read $in]
    close $in
    if {![string match -nocase *slack* $text] || [string match "*No paths found*" $text]} {
      error "flat timing: report $file is empty"
    }
  }
}

set prefix $report_dir/flat_$case
write_path_reports $prefix

# COMPARISON WITH THE LEVELS' OWN TIMING
# Boundary paths are compared with the top timed through the slice views,
# internal paths with the slice alone. The slice's own boundary figures
# count against its port budgets and are listed for reference.
proc read_rows {file} {
  set in [open $file]
  set rows [dict create]
  foreach line [split [string trim [read $in]] "\n"] {
    if {[llength $line] != 4} {
      error "flat timing: unreadable line in $file: $line"
    }
    lassign $line instance interface setup hold
    dict set rows $instance $interface [list $setup $hold]
  }
  close $in
  return $rows
}
set views [read_rows $out_dir/views_$case.txt]
set alone [read_rows $out_dir/slice_$case.txt]

set worst [dict create]
proc keep_least {key value} {
  upvar worst worst
  if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
    dict set worst $key $value
  }
}

set out [open ${prefix}_boundary.txt w]
puts $out [format "%-10s %-10s %9s %9s %9s %9s   %9s %9s %9s %9s" instance interface \
  setup views slice delta hold views slice delta]
foreach row $rows {
  lassign $row instance interface setup hold
  if {![dict exists $alone pib_slice $interface]} {
    error "flat timing: the slice alone has no $interface figures ($case)"
  }
  lassign [dict get $alone pib_slice $interface] own_setup own_hold
  if {$interface eq "internal"} {
    set level_setup -
    set level_hold -
    set setup_delta [expr {$setup - $own_setup}]
    set hold_delta [expr {$hold - $own_hold}]
    keep_least internal_setup_wns $setup
    keep_least internal_hold_wns $hold
    keep_least internal_setup_vs_slice $setup_delta
    keep_least internal_hold_vs_slice $hold_delta
  } else {
    if {![dict exists $views $instance $interface]} {
      error "flat timing: the views give no $interface figures for $instance ($case)"
    }
    lassign [dict get $views $instance $interface] level_setup level_hold
    set setup_delta [expr {$setup - $level_setup}]
    set hold_delta [expr {$hold - $level_hold}]
    keep_least boundary_setup_wns $setup
    keep_least boundary_hold_wns $hold
    keep_least boundary_setup_vs_views $setup_delta
    keep_least boundary_hold_vs_views $hold_delta
  }
  set values [lmap value [list $setup $level_setup $own_setup $setup_delta $hold $level_hold $own_hold $hold_delta] {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
  }]
  puts $out [format "%-10s %-10s %9s %9s %9s %9s   %9s %9s %9s %9s" $instance $interface {*}$values]
}
close $out
foreach key {boundary_setup_wns boundary_hold_wns boundary_setup_vs_views boundary_hold_vs_views
             internal_setup_wns internal_hold_wns internal_setup_vs_slice internal_hold_vs_slice} {
  lappend summary [format "%s %.1f" [figure_name $key] [dict get $worst $key]]
}

# CONSTRAINTS ALONE
run_hook before_constraint_report
write_path_reports ${prefix}_sdc
lappend summary [format "%s %.1f" [figure_name sdc_setup_wns] [worst_slack -max]]
lappend summary [format "%s %.1f" [figure_name sdc_hold_wns] [worst_slack -min]]

set out [open $out_dir/flat_${case}_summary.txt w]
puts $out [join $summary "\n"]
close $out
