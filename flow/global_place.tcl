source [file join [file dirname [info script]] common.tcl]

load_libraries
read_db $out_dir/floorplan.odb
load_constraints
set_routing_layers -signal $routing_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven {*}$place_options -density $place_density

# Partial blockages only steer the spreading. The placement check counts the
# taps under them as faults, so they go once the cells have their places.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# CHECKS FOR CI
source $flow_dir/ci_checks.tcl

run_hook after_global_place
write_db $out_dir/global.odb
write_def $out_dir/global.def
write_verilog -remove_cells {TAPCELL*} $out_dir/global.v

# COPY FOR EQUIVALENCE
# The RTL's scan outputs are tied low, so both sides of the check lose them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "${scan_output_port}*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $out_dir/global_equiv.v
