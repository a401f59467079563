source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
load_libraries $corner
read_db $out_dir/placed.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# A driving cell would be counted into every arc of the model, and the top
# adds its own drivers.
set in [open $::env(LEVEL_SDC)]
set out [open $view_dir/abstract_[string tolower $corner].sdc w]
foreach line [split [read $in] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $in
close $out
read_sdc $view_dir/abstract_[string tolower $corner].sdc
source $platform/setRC.tcl
run_hook after_constraints

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level \
  $view_dir/${level}_[string tolower $corner].lib

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
