# The strip is one row of slices between the north and south channels. The
# slice's own outline comes from its layout view.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster pib_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

set core_width  [expr {$slice_count * $slice_width + ($slice_count + 1) * $slice_gap \
  + [llength $wide_gaps] * ($wide_gap - $slice_gap)}]
set core_height [expr {$slice_height + 2 * $channel_height}]
# The width is held to whole sites. The height is not held to whole rows, or
# the north channel would grow past its limit; its last partial row is left out.
set core_width  [expr {ceil($core_width / 0.054) * 0.054}]

puts [format "outline: %.3f x %.3f um, aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
