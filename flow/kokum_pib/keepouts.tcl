# The gaps between slices are too narrow for tapped rows, so the halo beside
# each slice covers its gap and rows remain only in the two channels.
set row_halo_x $slice_gap
set row_halo_y $macro_halo

# A density cap can spread the hash cells over the centre of the north
# channel, to keep tracks free for the dispatch trunk running along it. At
# the present cell count the 30% cap of the plan pushed the hash out along the
# channel instead, with longer wires and more overflow, so it is off.
if {$hash_density < 100} {
  set centre [expr {$core_width / 2.0}]
  create_blockage -max_density $hash_density -region [list \
    [expr {$centre - $hash_span / 2.0}] [expr {$core_height - $channel_height}] \
    [expr {$centre + $hash_span / 2.0}] $core_height]
}
