# Rows stop macro_halo short of every macro, and pin_side_keepout further off
# the pin edges, so the M4 pins can drop to the lower layers clear of cells.
# Only pin edges and back-to-back edges face rows, so one wide halo across
# serves both. The macros' edges lie off the row grid, so the halo above and
# below gets one row more, or the nearest row could reach into it.
set row_halo_x [expr {$macro_halo + $pin_side_keepout}]
set row_halo_y [expr {$macro_halo + 0.27}]
