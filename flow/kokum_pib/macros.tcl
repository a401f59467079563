# Slices sit west to east in one row, in the order of their instance names.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pib_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $slice_count} {
  error "floorplan: found [llength $slices] slices, expected $slice_count"
}

set x $slice_gap
foreach name $slices {
  place_macro -macro_name $name -location [list $x $channel_height] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $slice_width + $slice_gap}]

  # A wide gap follows each slice that wide_gaps names.
  if {[lsearch -exact $wide_gaps [lsearch -exact $slices $name]] >= 0} {
    set x [expr {$x - $slice_gap + $wide_gap}]
  }
}
