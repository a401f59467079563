source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set stage $::env(VIEW_STAGE)
load_libraries $corner
read_db $out_dir/$stage.odb

# CONSTRAINTS OF THE VIEWS
# They set no driving cell, which the model would count into every arc, and
# no uncertainty, which the top applies to the model itself.
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
run_hook after_constraints

# TIMING VIEW
# The finished slice is timed on its extracted parasitics of this corner, an
# early view on the placement's estimate.
if {$stage eq "final"} {
  read_spef $out_dir/final_[string tolower $corner].spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level \
  $view_dir/${level}_[string tolower $corner].lib

# LAYOUT VIEW
# Every layer is closed over the inside, but shapes within 1 um of the edge
# stay as drawn. A view closed out to the edge covers the edge pins too, and
# the top's router then shorts to the block at each pin it reaches.
if {$corner eq "SS"} {
  write_abstract_lef -edge_detail 1.0 $view_dir/$level.lef
}
