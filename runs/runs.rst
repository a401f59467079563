Runs
====

Every setup figure is at the SS corner with the constraints' 5% derates and 30
ps setup uncertainty, and every hold figure at the FF corner with 10 ps. Up to
placement, wires are estimated and clocks ideal; after the clock tree, clocks
are propagated, and after routing, parasitics are extracted. WNS and TNS are as
the steps read them, with the layout tool's sign-off aim up to commit
``1355418`` and as sign-off reads them from ``28c09d1`` on; the constraints'
own reading follows in brackets where it was read. The SRAMs have a typical view
only, so every figure that rests on them is an estimate.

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
   * - depth 16, slice chains by side (``f3d0ff0``)
     - slice
     - placed, global route
     - +131.6 (+199.0)
     - 0 (0)
     - not run
     - 0
     - not run
     - 53.41%
   * - depth 16, slice chains by side (``f3d0ff0``)
     - top
     - placed, global route
     - -49.7 (+114.5)
     - -82.9 (0)
     - not run
     - 12,564
     - not run
     - 87.68%
   * - first full pass, SRAMs abutted
     - slice
     - routed, GDS
     - +58.0 (+129.6)
     - 0
     - +7.3
     - 1
     - 8
     - 57.0%
   * - SRAM stacks 0.54 um apart
     - slice
     - routed, GDS
     - +30.9
     - 0
     - +5.8
     - 0
     - 0
     - 56.30%
   * - seed copy and hash in a 12 um gap, ring words in another (``edec338``)
     - top
     - placed, global route
     - +36.1 (+106.9)
     - 0 (0)
     - not run
     - 25
     - not run
     - 86.13%
   * - slice clock offsets, delay cells for hold (``build/ht``)
     - top
     - clock tree, global route
     - -187.5 (+46.7)
     - -679
     - +5.0
     - 763
     - not run
     - 86.66%
   * - record pins over 96 um (``wt_dw96``)
     - top
     - clock tree, global route
     - -258.3
     - -424
     - +5.8
     - 88
     - not run
     - 86.73%
   * - slice view open at its edges, router capacity 0.15 above M3 (``wt_tr2``)
     - top
     - routed
     - -166.5 (+48.6)
     - -31,088
     - -17.7 (+6.0)
     - 62
     - 48
     - 86.93%
   * - top chains swept west to east, output buffers, slice pins three tracks apart and 0.4 um long, close taken from the port register (``0ff3b3c``)
     - top
     - routed
     - -180.6 (-4.9)
     - not read
     - -19.0 (+3.7)
     - 42
     - 0
     - not read
   * - slice flags registered for the opening (``da12fbe``)
     - top
     - routed
     - -229.8 (+34.6)
     - not read
     - -18.3 (+7.4)
     - 13
     - 0
     - 86.94%
   * - output buffers after the scan reorder (``c80ef87``, runs ``slice_final`` and ``top_final``)
     - top
     - routed
     - +13.8 (+90.1)
     - 0
     - +6.2 (+7.1)
     - 7
     - 0
     - 86.92%
   * - M8 across the slices, M9 every 5.4 um, V6 cut pitch (``grid1``)
     - top
     - routed
     - +4.5 (+102.0)
     - 0
     - -17.6 (+7.5)
     - 10
     - 0
     - 86.87%
   * - grid vias on the slices' edge rail pins removed (``1355418``)
     - top
     - routed
     - +9.7 (+83.0)
     - 0
     - +1.3 (+7.8)
     - 12
     - 0
     - 86.89%
   * - stages read timing as sign-off does (trial ``wt_aim``, ``28c09d1``)
     - slice
     - routed
     - +146.8
     - 0
     - +9.7
     - 0
     - 0
     - 55.14%
   * - stages read timing as sign-off does (trial ``wt_aim``, ``28c09d1``)
     - top
     - routed
     - +39.7
     - 0
     - +9.5
     - 6
     - 0
     - 86.37%
   * - spare cells, frozen release (``2a19ed5``, runs ``slice_frozen`` and ``top_frozen``)
     - slice
     - routed
     - +150.8
     - 0
     - +9.4
     - 0
     - 0
     - 55.50%
   * - spare cells, frozen release (``2a19ed5``, runs ``slice_frozen`` and ``top_frozen``)
     - top
     - routed
     - +47.5
     - 0
     - +9.0
     - 110
     - 0
     - 86.35%
   * - structured clock trunk, not adopted (trial ``wt_G``)
     - top
     - routed
     - +1.2
     - 0
     - +9.3
     - 4 after the tree
     - not run
     - not read
   * - kit-update ECO (``6f60ccb``, runs ``slice_eco`` and ``top_eco``)
     - slice
     - ECO
     - +149.3
     - 0
     - +9.6
     - -
     - 0
     - 55.50%
   * - kit-update ECO (``6f60ccb``, runs ``slice_eco`` and ``top_eco``)
     - top
     - ECO
     - +44.7
     - 0
     - +9.0
     - -
     - 0
     - 86.35%
   * - release 1.1 frozen, first views (``f67f515``)
     - top
     - routed
     - +43.4
     - 0
     - +9.4
     - 24
     - 0
     - 86.39%
   * - release 1.1 ECO, one AO222 a majority cell (``f67f515``)
     - top
     - ECO
     - -132.0
     - not read
     - +6.2
     - -
     - 0
     - not read
   * - release 1.1 frozen (``e8bd11a``, run ``rec_slice``)
     - slice
     - routed
     - +111.3 (sign-off +119.2)
     - 0
     - +5.2 (sign-off +4.3)
     - 0
     - 0
     - 55.17%
   * - release 1.1 ECO (``e8bd11a``, run ``rec_slice_eco``)
     - slice
     - ECO
     - +106.4 (sign-off +113.9)
     - 0
     - +5.1 (sign-off +4.2)
     - -
     - 0
     - 55.30%
   * - release 1.1 frozen (``e8bd11a``, run ``rec_top``)
     - top
     - routed
     - +1.9 (sign-off +13.2)
     - 0
     - +9.5 (sign-off -0.9)
     - 4
     - 0
     - 86.33%
   * - release 1.1 ECO (``e8bd11a``, run ``rec_top_eco``)
     - top
     - ECO
     - +38.9 (sign-off +14.4)
     - 0
     - +9.5 (sign-off -0.7)
     - -
     - 0
     - not read
   * - release 1.1 frozen, setup aim 25 ps and the hold stage (``cab451e``, run ``top_fix1``)
     - top
     - routed
     - +31.4 (sign-off +24.5)
     - 0
     - +9.5 (sign-off +3.4)
     - 4
     - 0
     - 86.34%
   * - release 1.1 ECO of that top (``cab451e``, run ``topeco_fix1``)
     - top
     - ECO
     - +32.8 (sign-off +26.7)
     - 0
     - +9.5 (sign-off +3.7)
     - -
     - 0
     - not read
   * - release 1.1 frozen, release 1.0's pins (``8c92211``, whole run in ``build/signoff``)
     - slice
     - routed
     - +119.7 (sign-off +131.9)
     - 0
     - +9.9 (sign-off +8.7)
     - 0
     - 0
     - 55.14%
   * - release 1.1 ECO, release 1.0's pins (``8c92211``, whole run in ``build/signoff``)
     - slice
     - ECO
     - +100.9 (sign-off +112.0)
     - 0
     - +9.9 (sign-off +8.8)
     - -
     - 0
     - not read
   * - release 1.1 frozen, release 1.0's pins (``8c92211``, run ``top_pins``)
     - top
     - routed
     - +55.3 (sign-off +50.2)
     - 0
     - +8.4 (sign-off +4.8)
     - 5
     - 0
     - 86.42%
   * - release 1.1 ECO, release 1.0's pins (``8c92211``, run ``topeco_pins``)
     - top
     - ECO
     - +42.3 (sign-off +18.2)
     - 0
     - +8.5 (sign-off +6.6)
     - -
     - 0
     - not read
   * - release 1.2 metal-only ECO, late inputs through three spares (``c3c4e8b``, whole run ``pib_slice_metal`` in ``build/signoff``)
     - slice
     - metal
     - +105.5 on the open extractor (sign-off +112.0)
     - 0
     - +8.6 (sign-off +8.8)
     - -
     - 0
     - not read
   * - release 1.2 metal-only ECO, late inputs into the last new gate (``592ece7``, partial run ``quick_slice``)
     - slice
     - metal
     - +105.8 on the open extractor (sign-off +112.0)
     - 0
     - +8.6 (sign-off +8.8)
     - -
     - 0
     - not read
   * - release 1.2 metal-only ECO, NAND2 and NOR2 from the north channel (``c3c4e8b``)
     - top
     - metal
     - +18.3 on the open extractor
     - 0
     - +5.2
     - -
     - 21 slew violations at sign-off
     - not read
   * - release 1.2 metal-only ECO, gates from the gap (``badec6b``, partial run stopped after routing)
     - top
     - metal
     - +18.3 on the open extractor (sign-off +18.3)
     - 0
     - +6.2
     - -
     - 6 routing markers at sign-off
     - not read
   * - release 1.2 metal-only ECO with the route check (``b1efcc7``, whole run ``kokum_pib_metal``; ``clean_592ece7`` +17.9)
     - top
     - metal
     - +18.3 on the open extractor (sign-off +17.8)
     - 0
     - +6.2 (sign-off +6.2)
     - -
     - 0
     - not read

Clean-checkout release run ``clean_93d4526``: ``make signoff`` on a fresh clone
of commit ``93d4526`` with an empty build folder, on a new machine, started
2026-12-23 06:16 and ended 08:59 UTC (8 threads; CI ran beside it for its
first 13 minutes). It rebuilt both levels from the RTL to GDS with the same
final DEFs as before (SHA-256 ``1264c3de...`` slice, ``3f5c8ae0...`` top,
``68569277...`` top ECO; the slice's ECO DEF equals its frozen one) and read
every sign-off figure of ``slice_frozen``, ``top_frozen``, ``slice_eco`` and
``top_eco`` again, equal. Verdicts: ``pib_slice`` SIGNOFF PASS (28 checks),
``kokum_pib`` SIGNOFF PASS (29), own checks and frozen release checks pass,
``pib_slice_eco`` SIGNOFF OPEN (frozen and the change-share goal, the two tool
rows), ``kokum_pib_eco`` SIGNOFF OPEN (levels, reading the slice's OPEN), ECO
release checks failed: the cell check read ``build//final.v`` because the
make file wrote ``$level_eco`` for ``${level}_eco``. With that mended (commit
``e139591``), ``make check-release-eco`` on the same build passed (cells
24,436 and 45,315, no banned cell, SLVT 0.05% and 5.43%, every chain shifted,
IR share 1.89% VDD and 1.59% VSS of 3%, flat timing +23.3 ps setup at SS and
+9.0 ps hold at FF, macros, pins, outline, supply nets and pin order as
frozen), and ``make handoff`` wrote both releases' views. Sign-off excerpt::

  SIGNOFF PASS pib_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kokum_pib: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF OPEN pib_slice_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF OPEN kokum_pib_eco (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults

Clean-checkout release run ``clean_e139591``: ``make signoff`` on a fresh clone
of commit ``e139591`` with an empty build folder, 2026-12-23 08:59 to 11:08
UTC (8 threads), the release run that the README names. It gave the same
final DEFs and every sign-off figure of ``clean_93d4526`` again, the same four
sign-off verdicts, and all own and release checks of both releases pass; make
ended ``sign-off passed``. Sign-off excerpt::

  SIGNOFF PASS pib_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kokum_pib: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF OPEN pib_slice_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF OPEN kokum_pib_eco (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults

Clean-checkout release run ``clean_caaa106``: ``make signoff`` on a fresh
clone of commit ``caaa106`` with an empty build folder, from 23:11 UTC on
2026-12-23 to 00:41 on 2026-12-24 (8 threads, 90 min 35 s; CI of the same
commit and then of ``41b5579`` ran beside it, for 11 and 9
minutes), the release run of release 1.1 that the README names. It gave the
development build's final DEFs at all four levels (SHA-256 ``e8d36f15...``
slice, ``fb833a63...`` top, ``0664cb2e...`` slice ECO, ``3628b65e...`` top
ECO) and every recorded figure within sign-off's tolerance (record passes at
all four), the own checks and both releases' checks pass, and make ended
``sign-off passed``. Sign-off excerpt::

  SIGNOFF PASS pib_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pib_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS kokum_pib: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS kokum_pib_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Clean-checkout release run ``clean_592ece7``: ``make signoff`` on a fresh
clone of commit ``592ece7`` with an empty build folder, from 05:31 to 07:37
UTC on 2026-12-24 (8 threads, 125 min 52 s), the release run of release 1.2
that the README names. It built release 1.1 again with its signed-off final
DEFs (``e8d36f15...``, ``fb833a63...``, ``0664cb2e...``, ``3628b65e...``),
then release 1.2's metal ECO with the development build's DEFs
(``bd92a4c4...`` slice, ``89e01c3e...`` top); every recorded figure was
within sign-off's tolerance, every own and release check of both releases
passed, and make ended ``sign-off passed``. ``make handoff`` then wrote the
three releases. Sign-off excerpt::

  SIGNOFF PASS pib_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kokum_pib: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS pib_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS kokum_pib_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS pib_slice_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS kokum_pib_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

Two earlier clean-checkout runs of release 1.2 (``73d2023``, ``8eb27c3``)
were stopped in their release 1.1 part: the first lacked the recorded
figures of the metal configurations, the second the slice edit that the plan
asks for. Their results are not used.

An earlier clean-checkout run of ``75fc464`` (``clean_75fc464``, before the pin
fix) was stopped after its slice's SIGNOFF PASS, once the pins of release 1.1
were found moved; its results are not used.

Lock reads N/A in a clone outside the project's own checkout, which has no
lock beside it to compare; ``signoff lock`` in the project's checkout passes.

Utilization counts cells, taps and macros over the core, so at the top it
holds the slices. The placed DEF of each level passes the early sign-off run
(lock, taps, sdc, constrained, exceptions). The records:

- "Slice placement: aim at sign-off, repair setup, size the scan flops": the sign-off aim, setup repair at placement and
  the scan flop sizes.
- "Top placement: channel width, the hash density cap, scan flop sizes": channel width, the hash density cap, and what keeps
  the top from closing.
- "CI checks of the slice: equivalence, floorplan and scan": the equivalence job, and the floorplan and scan check,
  each seen failing on a bad input.
- "Top north channel: where the overflow comes from": where the north channel's overflow comes from, and the
  placement trials that did not cure it.
- "Slice first full pass: clock tree, routing, GDS and a whole sign-off run": the slice's clock tree, routing, GDS and its
  whole sign-off runs (``slice_full2`` ends SIGNOFF PASS).
- "Top clock tree: hold at the slice boundary and in the merge buffers": the top's clock tree, hold at the slice boundary and
  in the merge buffers, and the overflow that stops its routing.
- "Top routing: dispatch span, slice view edges, slice pins, router capacity": what took the top from 763 tracks of
  overflow to a routed layout with no router markers, and the sign-off readings of the routed top.
- "Top power grid: M8 across the slices, dense M9, V6 cut pitch": why the seed gap sagged and the V6 cuts failed, the
  new grid, and its IR and DRC readings.
- "Top bench after freeze: a test for a surviving mutant, dispatch assertions": the test ``close_repeat`` and the
  dispatch's assertions armed after a first reset.
- "Flow timing against sign-off": why the stages read the top 73 ps slower than sign-off, the reading that replaced
  it, and the correlation tables of the frozen release (generated into Flow against sign-off, slice and top).
- "Top clock trial: a structured trunk, judged by the hold cells": the trunk that was not adopted.
- "Seed gap density: why the top places at 0.70": review finding T1.
- "Kit-update ECO at both levels": the update, the ECO's timing before and after, and what it changed.
- "Slice views at the boundary": why the views read the boundary better than flat timing, and the derates
  that mend it.
- "Hold on sign-off's extraction": why the tops missed hold at sign-off while the flow read +14.6 ps, the
  trials, and the hold stage on the open extractor's parasitics.
- "Release 1.1 pins": the pins that release 1.1 had moved, and the list from release 1.0 that places them now.
- "Release 1.1 ECO": the banned cells of the frozen release 1.1, their rebuild, the changed cells beside
  sign-off's count, and the top's hold miss.
- "Metal-only ECO": release 1.2's edit at both levels, the spares it took, the touched nets beside sign-off's
  rerouted nets, the route check, timing before and after on the open extractor, and the patched benches on
  release 1.1's netlists.

``pib_slice_placed.png`` and ``kokum_pib_placed.png`` are written by
``make picture-pib_slice`` and ``make picture-kokum_pib`` (``flow/picture.tcl``)
from the placed DEF.
