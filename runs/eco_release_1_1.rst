Release 1.1 ECO
===============

Release 1.0 barred every cell that the kit update bans ahead of the update,
so its ECO found nothing to replace, the slice's ECO changed no cell, and
sign-off's frozen check could not compare a layout with itself. Release 1.1
is the design closed on the kit as it stood: synthesis bars only the
platform's don't-use list and DFFHQx4, and the full adder at the top, whose
1,251 instances would have projected 15.8% of the level to the ECO (Kokum-PIB
plan, Kit update ECO). The ECO then rebuilds every banned instance.

All figures below come from the layouts of commit ``e8bd11a``'s flow on 8
threads (``make build/kokum_pib/final.gds eco-kokum_pib``). Later commits
repaired the tops' hold on the open extractor's parasitics and placed every
pin where release 1.0 had (run records "Hold on sign-off's extraction" and
"Release 1.1 pins"), which changed the layouts; the README gives release
1.1's figures as signed off (``clean_caaa106``): the slice ECO still rebuilds
75 full adders and 15 majority cells (1.50%), the top ECO 270 majority cells
(2.31%). In that top ECO the rebuilt cells moved at most 2.97 um from the
cells they replace (0.54 um on average), and 5 frozen cells moved, each also
resized by setup repair (two trunk registers of ``u_dispatch.u_trunk_east``,
one rebuffer and two slew buffers), all in the north channel (y 160.9 to
164.2 um, above the slices) and none next to a rebuilt cell or in the seed
gap (x 506.5 to 518.4 um); the slice ECO moved none.

Banned cells
------------

.. list-table:: Banned instances by class and Vt, and the projection
   :header-rows: 1

   * - Level
     - At synthesis
     - In the frozen layout
     - Projected share
   * - slice
     - 75 FAx1 (L 14, R 61), 15 MAJx2 (L 2, R 13)
     - 75 FAx1 (L 18, R 56, SL 1), 15 MAJx2 (R 15)
     - 1.90% of 18,976 at synthesis, 1.51% of 23,920 placed
   * - top
     - 272 MAJx2 (L 26, R 246)
     - 236 MAJx2 (L 38, R 3, SL 195)
     - 3.22% of 33,738 at synthesis, 2.08% of 45,311 placed

The routed top holds 36 fewer majority cells than synthesis gave, and repair
moved most of the rest to SLVT. The majority cells stand in the merge nodes' key compares
(``part_less``), as chains of up to 15.

First trial
-----------

The first ECO rebuilt a majority cell as one AO222x2 and a full adder as
XOR2x1, XNOR2x1 and AOI22x1 with the inputs as the old cell had them, and
decided its repairs before the new nets had any wires. Both mistakes showed:

.. code-block:: text

   u_merge_west2.out_word[32]  -132.0 ps after repair (SS, func)
   _41105__eco0/Y (AO222x2_ASAP7_75t_SL) ... _41119__eco0/Y   15 in a row, 50 to 57 ps each

A compare chain of 15 AO222x2 took 52 ps a stage, and the top read -308.5 ps
after the rebuild. The slice read -17.6 ps, and the stage took it for met
because the rebuilt nets were not yet extracted.

The stage now ranks each cell's inputs by setup slack before the first
rebuild. The late input drives the gate nearest the output (AO21x2 with an
AND2x2 and OR2x2 of the early pair for a majority cell, the AOI22x1 and
XNOR2x1 of a full adder), so a chain costs one AO21 a stage. The rebuilt
cells are legalized, routed and extracted first, and repair then runs on
those parasitics, with a second incremental route for what it changed.

.. list-table:: Timing by the ECO stage, SS setup and FF hold, func (ps)
   :header-rows: 1

   * - Step
     - Slice
     - Top
   * - frozen layout, old kit
     - +111.3 / +5.2
     - -5.8 / +9.5
   * - new kit, before the rebuild
     - +106.4 / +5.1
     - -32.9 / +9.5
   * - after the rebuild, extracted
     - +106.4 / +5.1
     - -32.9 / +9.5
   * - after repair (40 ps setup margin at the top)
     - no repair
     - +38.9 / +9.5

Changed cells
-------------

The stage counts every kind on its own, so a cell that is resized and moved
counts twice, as sign-off counts it. The two agree at both levels:

.. list-table:: Changed cells, ECO stage against sign-off's frozen check
   :header-rows: 1

   * - Figure
     - Slice, stage
     - Slice, sign-off
     - Top, stage
     - Top, sign-off
   * - added
     - 264
     - 264
     - 708
     - 708
   * - removed
     - 90
     - 90
     - 236
     - 236
   * - resized
     - 0
     - 0
     - 29
     - 29
   * - moved
     - 0
     - 0
     - 0
     - 0
   * - changed share
     - 1.48% of 23,920
     - 0.014799
     - 2.15% of 45,311
     - 0.021474

The rebuilt cells landed within 2.16 um of their banned cell in the slice
(0.53 um on average) and 2.16 um at the top (0.50 um). Every frozen cell was
locked, so no frozen cell moved, in the seed gap or anywhere else. No banned
instance is left at either level, and the macros, pins, grid and outline are
as frozen (``banned_left 0``, ``grid_unchanged 1`` and the like in the stage
summaries).

Sign-off
--------

``signoff run signoff/pib_slice_eco.toml`` (run ``slice_eco11``, before the
figures were recorded) passed 29 checks and failed only ``record``, whose
figures had not yet been written. Its frozen check measured the ECO for the
first time:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        3 of 3 items passed
   figures: ... eco_changed_share=0.014799

Partial runs with ``--record`` then wrote the figures of all four
configurations (runs ``rec_slice``, ``rec_slice_eco``, ``rec_top`` and
``rec_top_eco``). Both tops miss hold at FF by under 1 ps on one path:

.. code-block:: text

   fail hold/func/FF: -0.000882 ns (at least 0), u_merge_east2.out_word[75]$_DFF_P_/QN
        to u_merge_final.u_buffer_b.entry2[75]$_DFF_P_/D; 1 of 24383 endpoints miss

The flow repairs hold to 5 ps and reads that path at +14.6 ps. Sign-off reads
the capture clock 15 ps later, stage by stage from the clock root: its
extraction puts 8% more capacitance on the clock nets of that branch
(17.77 fF against 16.46 fF on ``clkbuf_2_0_0_clk``). Both ends sit behind
clock gates with 79 ps of skew between them. The miss stands as pending rows
at both tops. No fix was tried in this run.

The top's setup reads +13.2 ps by sign-off at SS (``u_slice7/pst_data[1]``
into the merge compare ``u_merge_east0.part_less[0]``), below the 20 ps that
the plan keeps inside each frozen level before the ECO. The slice keeps
+119.2 ps.

Not run here: metal-only changes with the spare cells, which the update did
not need.
