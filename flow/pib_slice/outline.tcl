# The height was derived from the synthesized area up to release 1.0 and is
# now held at that release's rows, since the top's die area is frozen around
# the slice and a new netlist must not move its outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set core_height [expr {$core_rows * $row_height}]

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

puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: %.3f x %.3f um" $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
