# The width is held by the strip at the top, so the height follows from the
# area: a deeper posting buffer makes every slice taller, not wider.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# One tap every tap_distance along each row, and two end caps.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set grown_area [expr {$cell_area * (1.0 + $placement_growth)}]
set height [expr {($grown_area + $macro_area) / ($target_utilization * $core_width)}]
set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
set tap_total [expr {$height / $row_height * $taps_per_row * $tap_area}]
set height [expr {($grown_area + $macro_area + $tap_total) / ($target_utilization * $core_width)}]
set height [expr {max($height, $min_core_height)}]
set core_height [expr {ceil($height / $row_height) * $row_height}]

puts [format "outline: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_total]
puts [format "outline: %.3f x %.3f um" $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
