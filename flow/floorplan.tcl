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
# From release 1.1 on, every signal pin stands where release 1.0 placed it
# (Kokum-PIB plan, Kit update ECO): the pin placer placed the free pins from
# the netlist, so a netlist with other cells moved them. The places are
# generated from release 1.0's final DEF (flow/LEVEL/pin_places.tcl). Each
# port must have a place and each place a port.
proc place_frozen_pins {file} {
  source $file
  set block [ord::get_db_block]
  set placed [dict create]
  foreach entry $pin_places {
    lassign $entry name layer x y width height status
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $file places $name, which is no port of the level"
    }
    if {$status ni {PLACED FIXED}} {
      error "pins: $file gives $name the status '$status', not PLACED or FIXED"
    }
    set options [expr {$status eq "PLACED" ? "-placed_status" : ""}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width $height] {*}$options
    dict set placed $name 1
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "pins: $file has no place for the port [$bterm getName]"
    }
  }
  puts "pins: [dict size $placed] pins placed from $file"
}

set_routing_layers -signal $routing_layers -clock $clock_layers
source $flow_dir/$level/pins.tcl

puts [format "floorplan: utilization %.2f%% before placement" [core_utilization]]
run_hook after_floorplan
write_db $out_dir/floorplan.odb
