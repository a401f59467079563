# Records, the capture engine, clock and reset in the centre of the north edge,
# postings in the centre of the south edge, ring and scan at the ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {$core_width / 2.0}]
set top_edge [expr {double([[$block getDieArea] yMax]) / $dbu}]

# RECORD KEYS
# Bit i of both keys enters above the hash cells that take it, west to east in
# bit order over the hash span, so the key wires drop straight into the hash
# and only the hash's partial sums run along the channel.
if {$key_pins_in_order} {
  set pitch [expr {$hash_span / $key_bits}]
  for {set bit 0} {$bit < $key_bits} {incr bit} {
    set x [expr {$centre - $hash_span / 2.0 + ($bit + 0.5) * $pitch}]
    foreach port $key_ports {
      place_pin -pin_name "$port\[$bit\]" -layer M5 -location [list $x $top_edge] -force_to_die_boundary
      set x [expr {$x + 2 * $key_pin_spacing}]
    }
  }
}

set free_north {}
foreach pattern $north_pins {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set fixed 0
    foreach key $key_ports {
      if {$key_pins_in_order && [string match "$key\\\[*" $name]} {
        set fixed 1
      }
    }
    if {!$fixed} {
      lappend free_north $name
    }
  }
}

set north_from [expr {$centre - $north_span / 2.0}]
set north_to   [expr {$centre + $north_span / 2.0}]
set south_from [expr {$centre - $south_span / 2.0}]
set south_to   [expr {$centre + $south_span / 2.0}]

set_io_pin_constraint -pin_names [get_ports $free_north] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$south_from-$south_to
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
