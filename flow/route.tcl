source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_corners {SS FF}
read_db $out_dir/cts.odb
load_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# CAPACITY
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# Overflow here stops the stage: the detailed router would only spend hours
# on it.
tee -variable route_messages [list global_route -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt]
set summary {}
set overflow_total ""
foreach line [split $route_messages "\n"] {
  if {[regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
    set overflow_total $overflow
  }
}
if {$overflow_total eq ""} {
  error "route: no congestion table in the router's output"
}
lappend summary "overflow_total $overflow_total"

estimate_parasitics -global_routing
set groute_lines [corner_slack_lines]
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/route_global_endpoints.txt

# STOP ON OVERFLOW
# The router itself goes on past overflow. The summary keeps the figures of
# the global routes.
if {$overflow_total > $route_overflow_limit} {
  set out [open $report_dir/route_summary.txt w]
  puts $out [join [concat $summary [lmap line $groute_lines {string cat groute_ $line}]] "\n"]
  close $out
  write_db $out_dir/route_overflow.odb
  error "route: global route overflow $overflow_total, over the limit of $route_overflow_limit"
}

# ANTENNAS
set antennas [check_antennas -report_file $report_dir/route_antennas_global.txt]
if {$antennas > 0} {
  repair_antennas -ratio_margin $antenna_margin
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$route_options

# The repair on extracted parasitics may mend hold with the same delay cells
# as the clock tree stage.
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
run_hook after_detailed_route
if {[llength $hold_cells]} {
  set_dont_use $hold_cells
}
set antennas [check_antennas -report_file $report_dir/route_antennas.txt]

# Each marker of the router's report starts with a line that names its type.
set drc_count 0
if {[file exists $report_dir/route_drc.rpt]} {
  set in [open $report_dir/route_drc.rpt]
  foreach line [split [read $in] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr drc_count
    }
  }
  close $in
}
lappend summary "drc_count $drc_count" "antenna_violations $antennas"

# DATABASE
# Written ahead of extraction, which drops the router's patches.
run_hook before_write
write_db $out_dir/routed.odb
write_def $out_dir/routed.def

# TIMING ON EXTRACTED PARASITICS
# The platform has one set of extraction rules, so both corners read the same
# file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef

report_cell_mix $report_dir/route_cells.txt
lappend summary [format "utilization_pct %.2f" [core_utilization]]
lappend summary {*}[corner_slack_lines]
lappend summary {*}[lmap line $groute_lines {string cat groute_ $line}]
report_clock_skew -corner ss > $report_dir/route_skew.txt
report_clock_skew -hold -corner ff >> $report_dir/route_skew.txt
report_clock_latency > $report_dir/route_latency.txt
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/route_endpoints.txt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/route_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $report_dir/route_hold_endpoints.txt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt

run_hook before_constraint_report
lappend summary {*}[lmap line [corner_slack_lines] {string cat sdc_ $line}]
set out [open $report_dir/route_summary.txt w]
puts $out [join $summary "\n"]
close $out
