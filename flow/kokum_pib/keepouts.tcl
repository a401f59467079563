# Rows lie in the two channels and in the wide gaps, which hold the seed
# copy and the ring node's seed words (arrays.tcl). The narrow gaps are too
# narrow for tapped rows and carry only the ring and power.
set row_halo_x $macro_halo
set row_halo_y $macro_halo

# ROWS IN THE WIDE GAPS
# Every row that reaches the slices is replaced by one row in each wide gap,
# inside the halo of the slices on both sides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set gap_spans {}
foreach index $wide_gaps {
  set west [[$block findInst [lindex $slices $index]] getBBox]
  set east [[$block findInst [lindex $slices [expr {$index + 1}]]] getBBox]
  lappend gap_spans [list [expr {[$west xMax] + $halo}] [expr {[$east xMin] - $halo}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($channel_height * $dbu) && [$box yMin] < round(($core_height - $channel_height) * $dbu)} {
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set y      [lindex [$row getOrigin] 1]
    set step   [$site getWidth]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $gap_spans {
      lassign $span from to
      set from [expr {int(ceil(double($from) / $step)) * $step}]
      set to   [expr {int(floor(double($to) / $step)) * $step}]
      odb::dbRow_create $block ${name}_gap$piece $site $from $y $orient HORIZONTAL [expr {($to - $from) / $step}] $step
      incr piece
    }
  }
}

# WEST CHANNEL CAP
# West of the dispatch the north channel carries the west trunk and its
# retiming registers. Left open, the ring node's logic spreads there from
# the top of its gap, onto the trunk's tracks; a density cap keeps it in the
# gap.
set seed_gap_west [expr {double([[[$block findInst [lindex $slices $seed_gap]] getBBox] xMax]) / $dbu}]
set cap_to [expr {$seed_gap_west + $wide_gap / 2.0 - $dispatch_width / 2.0 - $west_cap_margin}]
create_blockage -max_density $west_cap_density \
  -region [list 0 [expr {$core_height - $channel_height}] $cap_to $core_height]
