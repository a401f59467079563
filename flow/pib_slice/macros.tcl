# Four columns, west to east, with every SRAM pin edge (M4, one edge only)
# facing a logic channel. R0 keeps the pins west, MY turns them east.
set key_width    16.72
set narrow_width 8.36
set ram_height   42.0
set stack_gap    0.54     ;# two rows between stacked SRAMs, so the pins beside the joint keep an access point
set row2 [expr {$ram_height + $stack_gap}]
set row3 [expr {2 * ($ram_height + $stack_gap)}]

set column2 [expr {$key_width + $west_channel}]
set column3 [expr {$column2 + $key_width}]
set column4 [expr {$core_width - $key_width}]

# COLUMN 1, WEST EDGE, PINS EAST
place_macro -macro_name u_state_ram0.u_ram -location [list 0 0] -orientation MY
place_macro -macro_name u_key_ram0.u_ram   -location [list 0 $row2] -orientation MY

# COLUMN 2, PINS WEST, BACK TO BACK WITH COLUMN 3
place_macro -macro_name u_state_ram1.u_ram -location [list [expr {$column2 + $narrow_width}] 0] -orientation R0
place_macro -macro_name u_key_ram1.u_ram   -location [list $column2 $row2] -orientation R0

# COLUMN 3, PINS EAST
place_macro -macro_name u_offset_ram0.u_ram -location [list $column3 0] -orientation MY
place_macro -macro_name u_offset_ram1.u_ram -location [list $column3 $row2] -orientation MY
place_macro -macro_name u_offset_ram2.u_ram -location [list $column3 $row3] -orientation MY

# COLUMN 4, EAST EDGE, PINS WEST
place_macro -macro_name u_offset_ram3.u_ram -location [list [expr {$core_width - $narrow_width}] 0] -orientation R0
place_macro -macro_name u_sort_ram.u_ram    -location [list $column4 $row2] -orientation R0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
