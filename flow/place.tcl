source [file join [file dirname [info script]] common.tcl]

load_libraries
read_db $out_dir/global.odb
load_constraints
set_routing_layers -signal $routing_layers -clock $clock_layers

# ELECTRICAL AND SETUP REPAIR
# Each round of setup repair after the first works on legal places.
estimate_parasitics -placement
repair_design
for {set round 1} {$round <= $repair_rounds} {incr round} {
  if {$round > 1} {
    detailed_placement
    estimate_parasitics -placement
  }
  repair_timing -setup -setup_margin $setup_margin
}
run_hook after_repair

# SPARE CELLS
source $flow_dir/spares.tcl

# LEGALIZATION AND SUPPLIES
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
# Slack is read twice: as the steps aimed at it, and by the constraints alone.
estimate_parasitics -placement
report_cell_mix $report_dir/placed_cells.txt
set summary [list [format "utilization_pct %.2f" [core_utilization]]]
lappend summary [format "setup_wns_ps %.1f" [worst_slack -max]]
lappend summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/placed_paths.txt
report_design_area > $report_dir/placed_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.txt

run_hook before_constraint_report
lappend summary [format "sdc_setup_wns_ps %.1f" [worst_slack -max]]
lappend summary [format "sdc_setup_tns_ps %.1f" [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/placed_endpoints_sdc.txt
set out [open $report_dir/placed_summary.txt w]
puts $out [join $summary "\n"]
close $out

# DATABASE AND HAND-OFF FILES
run_hook before_write
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog -remove_cells {TAPCELL*} $out_dir/placed.v
