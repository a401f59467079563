source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $::env(LEVEL_NETLIST)
link_design $level
load_constraints

# SYNTHESIS COUNTS
report_cell_mix $report_dir/synth_cells.txt

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# OUTLINE AND TRACKS
source $flow_dir/$level/outline.tcl
source $platform/openRoad/make_tracks.tcl

# MACROS AND KEEP-OUTS
source $flow_dir/$level/macros.tcl
source $flow_dir/$level/keepouts.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# POWER GRID
source $flow_dir/$level/pdn.tcl

# PINS
set_routing_layers -signal $routing_layers -clock $clock_layers
source $flow_dir/$level/pins.tcl

puts [format "floorplan: utilization %.2f%% before placement" [core_utilization]]
run_hook after_floorplan
write_db $out_dir/floorplan.odb
