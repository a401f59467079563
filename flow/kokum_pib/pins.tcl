# Records, the capture engine, clock and reset in the centre of the north edge,
# postings in the centre of the south edge, ring and scan at the ends.
set block [ord::get_db_block]
set centre [expr {$core_width / 2.0}]
set north_from [expr {$centre - $north_span / 2.0}]
set north_to   [expr {$centre + $north_span / 2.0}]
set south_from [expr {$centre - $south_span / 2.0}]
set south_to   [expr {$centre + $south_span / 2.0}]

set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$south_from-$south_to
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
