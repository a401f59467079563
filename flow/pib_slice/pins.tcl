# North and south pins on M5, west and east pins on M4. Ring and scan pins stay
# above the macro columns at both side edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc column_top {names} {
  set top 0.0
  foreach name $names {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set top [expr {max($top, double([$box yMax]) / [[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return $top
}
set west_floor [expr {[column_top {u_key_ram0.u_ram u_state_ram0.u_ram}] + $macro_halo + 1.0}]
set east_floor [expr {[column_top {u_sort_ram.u_ram u_offset_ram3.u_ram}] + $macro_halo + 1.0}]
set top_edge [expr {double([[$block getDieArea] yMax]) / $dbu}]
set east_channel_west [expr {$column3 + $narrow_width}]

set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:0-$column3
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$east_channel_west-$column4
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$west_floor-$top_edge
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$east_floor-$top_edge

# Pins stand three tracks apart and reach 0.4 um into the block. Shorter or
# closer, the top's router met the block's own via at the pin's inner end,
# which the view shows as an obstruction (M5 spacing).
set_pin_length -hor_length 0.4 -ver_length 0.4
# The placer found these places for release 1.0; release 1.1 and later keep
# them (place_frozen_pins in flow/floorplan.tcl).
if {[info exists pin_places_file]} {
  place_frozen_pins $pin_places_file
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 3 -min_distance_in_tracks
}
