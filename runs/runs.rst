Runs
====

Every figure is at the SS corner with the constraints' 5% derates and 30 ps
setup uncertainty, on placement with estimated wires and ideal clocks. WNS
and TNS are as the steps aim at them (the sign-off aim of the layout tool);
the constraints' own reading follows in brackets where it was read. Hold is
not timed before the clock tree, and no run has reached detailed routing, so
there is no DRC count yet. The SRAMs have a typical view only, so every
figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Utilization
   * - first real RTL, repair_design only
     - slice
     - placed
     - -96.9 (+19.7)
     - -8,405 (0)
     - not run
     - not run
     - not run
     - 53.42%
   * - repair_timing added
     - slice
     - placed
     - +9.8
     - 0
     - not run
     - not run
     - not run
     - 53.44%
   * - scan flops sized
     - slice
     - placed, global route
     - +70.5 (+133.6)
     - 0 (0)
     - not run
     - 0
     - not run
     - 53.22%
   * - present flow
     - slice
     - placed
     - +118.6 (+188.6)
     - 0 (0)
     - not run
     - not run
     - not run
     - 53.32%
   * - hash capped at 30%, 10.8 um channels
     - top
     - placed, global route
     - -1,141
     - -116,699
     - not run
     - 155,493
     - not run
     - 89.40%
   * - no cap
     - top
     - placed, global route
     - -488
     - -18,362
     - not run
     - 112,323
     - not run
     - 89.07%
   * - 12 um channels, scan flops sized
     - top
     - placed, global route
     - -209 (-80.7)
     - -2,107 (-101)
     - not run
     - 68,068
     - not run
     - 87.43%
   * - two repair rounds (present flow)
     - top
     - placed
     - -221 (-61.6)
     - -1,735 (-126)
     - not run
     - not run
     - not run
     - 87.83%

Utilization counts cells, taps and macros over the core, so at the top it
holds the slices. The placed DEF of each level passes the early sign-off run
(lock, taps, sdc, constrained, exceptions). The records:

- ``slice_placement.rst``: the sign-off aim, setup repair at placement and
  the scan flop sizes.
- ``top_placement.rst``: channel width, the hash density cap, and what keeps
  the top from closing.
- ``ci_checks.rst``: the equivalence job, and the floorplan and scan check,
  each seen failing on a bad input.

``pib_slice_placed.png`` and ``kokum_pib_placed.png`` are written by
``make picture-pib_slice`` and ``make picture-kokum_pib`` (``flow/picture.tcl``)
from the placed DEF.
