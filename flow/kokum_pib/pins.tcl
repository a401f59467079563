# Records, the capture engine, clock and reset in the centre of the north edge,
# postings in the centre of the south edge, ring and scan at the ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {$core_width / 2.0}]
set top_edge [expr {double([[$block getDieArea] yMax]) / $dbu}]

# RECORD PINS
# The key and offset pins stand in a fixed order over the dispatch span,
# which is centred on the seed gap: the key bits of both keys in pairs in the
# middle, the offset bits of both records on the flanks. Each pin is right
# above its port and pipeline registers (arrays.tcl).
set seed_gap_west [[[$block findInst [lindex $slices $seed_gap]] getBBox] xMax]
set key_centre [expr {double($seed_gap_west) / $dbu + $wide_gap / 2.0}]
set dispatch_from [expr {$key_centre - $dispatch_width / 2.0}]

proc record_bits {} {
  global key_bits
  set west {}
  set middle {}
  set east {}
  for {set bit 0} {$bit < $key_bits} {incr bit} {
    lappend middle [list key0 $bit] [list key1 $bit]
  }
  for {set bit 0} {$bit < $key_bits / 2} {incr bit} {
    if {$bit < $key_bits / 4} {
      lappend west [list off0 $bit] [list off1 $bit]
    } else {
      lappend east [list off0 $bit] [list off1 $bit]
    }
  }
  return [concat $west $middle $east]
}

set order [record_bits]
set pitch [expr {$dispatch_width / [llength $order]}]
set k 0
foreach field_bit $order {
  lassign $field_bit field bit
  set x [expr {$dispatch_from + ($k + 0.5) * $pitch}]
  place_pin -pin_name "rec_$field\[$bit\]" -layer M5 -location [list $x $top_edge] -force_to_die_boundary
  incr k
}

# OTHER PINS
set free_north {}
foreach pattern $north_pins {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {![regexp {^rec_(key|off)[01]\[} $name]} {
      lappend free_north $name
    }
  }
}

set north_from [expr {$key_centre - $north_span / 2.0}]
set north_to   [expr {$key_centre + $north_span / 2.0}]
set south_from [expr {$centre - $south_span / 2.0}]
set south_to   [expr {$centre + $south_span / 2.0}]

set_io_pin_constraint -pin_names [get_ports $free_north] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$south_from-$south_to
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*

# The placer found these places for release 1.0; release 1.1 and later keep
# them (place_frozen_pins in flow/floorplan.tcl).
if {[info exists pin_places_file]} {
  place_frozen_pins $pin_places_file
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
}

# FIXED REGISTERS
source [file join $flow_dir $level arrays.tcl]
