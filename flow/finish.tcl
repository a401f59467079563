source [file join [file dirname [info script]] common.tcl]

load_libraries
# A level whose hold was repaired on the open extractor's parasitics
# finishes from that stage's database, any other from the router's.
read_db $out_dir/$::env(FINISH_DB).odb

# FILLER CELLS
# Fillers alone, because the decap cells block M1 and can break spacing to
# the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# DATABASE AND HAND-OFF FILES
run_hook before_write
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [list TAPCELL* {*}$fill_cells] $out_dir/final.v

# PARASITICS
# The platform has one set of extraction rules, so the files of the corners
# are the same. Each corner still gets its own, for the views and for kits
# with rules per corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $out_dir/final_$corner.spef
}

# REPORTS
report_cell_mix $report_dir/final_cells.txt
set summary [list [format "utilization_pct %.2f" [core_utilization]]]
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fillers
  }
}
lappend summary "fill_cells $fillers"
set out [open $report_dir/final_summary.txt w]
puts $out [join $summary "\n"]
close $out
