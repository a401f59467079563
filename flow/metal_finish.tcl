source [file join [file dirname [info script]] common.tcl]

# FINISHED METAL ECO
# The spliced layout becomes the level's database and netlist. Fill stays
# as release 1.1 placed it, since no cell may change.
set def $out_dir/final.def
if {![file exists $def] || [file size $def] == 0} {
  error "metal_finish: $def is missing or empty"
}
load_libraries
read_def $def
set block [ord::get_db_block]

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $report_dir/metal_final_antennas.txt]

# Every signal net with a driver and a load must be routed.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}

run_hook before_write
write_db $out_dir/final.odb
write_verilog -remove_cells [list TAPCELL* {*}$fill_cells] $out_dir/final.v
report_cell_mix $report_dir/metal_final_cells.txt

set out [open $report_dir/metal_final_summary.txt w]
puts $out "antenna_violations $antennas"
puts $out "unrouted_nets [llength $unrouted]"
close $out
if {$antennas || [llength $unrouted]} {
  error "metal_finish: $antennas antenna violations, unrouted nets: [lrange $unrouted 0 9]"
}
