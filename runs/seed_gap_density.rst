Seed gap density: why the top places at 0.70 (review finding T1)
=================================================================

The top's global placement runs at a target density of 0.70. Review finding T1
asked why the seed gap, the 12 um gap between slices 3 and 4 that holds the
core seed copy and both hashes' first stage, places only from there on. We
placed the top at lower targets on commit ``e16b200``'s flow, four draws of
the placer's seed each, through global route (trial worktree ``wt_F``, 3
threads, ``FLOW_TRIAL_SETTINGS`` for each setting).

Nothing fails at 0.60. Global placement, its checks, legalization and placed
timing all pass, and no message warns. The fault shows only in the global
route, which overflows at the gap's north end:

.. code-block:: text

   0.60   Total   7840622   1094607   13.96%   6 / 1 / 87
          violation type: Horizontal congestion
          comment: capacity:22 usage:26 congestion:4
          bbox = (518.1300, 160.7400) - (518.7000, 161.3100) on Layer -
   0.70   Total   ...                           3 / 0 / 5

Cause. The floorplan has no fence or region; the only keep-out that counts is
the row halo of 0.54 um on both sides of the gap. The placer fills a bin with
movable cells up to the target times its free area, and in the gap that bound
is the one that binds (the whole top's least feasible density is 0.27):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - rows of the gap, 554 rows of 10.854 um
     - 1,623.5
   * - taps, fixed seed flops and transfer registers
     - 489.4
   * - free rows
     - 1,134.1
   * - logic tied to the gap (both hashes' stage A cones, partial registers, seed clock gates and load logic)
     - 680.8, or 0.60 of the free rows
   * - room the placer leaves at 0.60, 0.65, 0.70
     - 680.5, 737.2, 793.9

At 0.70 the placer puts 751 um2 in the gap (a fill of 0.66). At 0.60 about 580
stage A cells and 46 partial registers, against 230 and 11, go out at the gap's
north end into the north channel, a median 5.6 um away, and their wires into
the gap take the channel's horizontal tracks there.

.. list-table:: Four draws each
   :header-rows: 1

   * - Setting
     - Overflow, mean (range)
     - Gap fill
   * - 0.70, as committed
     - 4.5 (3 to 7)
     - 0.664
   * - 0.60
     - 89.8 (87 to 98)
     - 0.584
   * - 0.65
     - 18.2 (0 to 57)
     - 0.626
   * - 0.60, gap rows 0.108 um from the slices
     - 17.2 (6 to 44)
     - 0.550
   * - 0.60, fence on the gap in global placement
     - 30.0 (9 to 44)
     - 0.625
   * - 0.60, both
     - 22.5 (4 to 68)
     - 0.565
   * - 0.70, gap rows 0.108 um from the slices
     - 3.5 (2 to 5)
     - 0.595

The fence keeps every tied cell in the gap, yet the overflow at the gap stays
at 8 to 37, so at lower targets it is the wiring into the gap's north end and
not the cells that fills the channel. No setting below 0.70 matches 0.70's
overflow, so the target stays at 0.70 and its comment now gives this reason.

Not adopted: a narrower row halo in the gap (0.108 um) adds 129 um2 of free
rows and lowers the fill after the tree from 0.74 to 0.64, but the gap's end
caps would then stand 0.108 um from the slices' own, a range where the deck
has front-end rules, and the one clock-tree run with it missed setup on paths
outside the gap. It needs a whole run with DRC before it can be judged, and the
floorplan check would have to change with it. Placed timing does not tell the
settings apart; it varies by about 50 ps from draw to draw.
