Hold on sign-off's extraction
=============================

Release 1.1's tops missed hold at FF by under 1 ps on one path at sign-off
(``u_merge_east2.out_word[75]`` to ``u_merge_final.u_buffer_b.entry2[75]``,
both behind clock gates), a path that the flow read at +14.6 ps. The frozen
top also kept only 13.2 ps of setup at SS, where the plan asks for 20 ps
(Kokum-PIB design review, W5). Both are mended in the flow of commit
``cab451e``, which this record describes.

All runs below start from the same clock tree database of the frozen top
(``build/kokum_pib/cts.odb`` of commit ``fb5855c``, 8 threads, rebuilt on a
new machine with the final DEFs of release 1.1 again: SHA-256 ``943a4170...``
slice, ``4a3dbcff...`` top).

Cause
-----

The layout tool's timer read the path's capture clock at 414.5 ps; with the
parasitics of sign-off's own run (``top_slack``) it read 429.4 ps and the
path at -0.83 ps, sign-off's figure within 0.05 ps. Data path and launch
clock moved by under 4 ps. The layout tool's own extraction reads the nets
of that clock branch lighter than the open extractor that sign-off runs
(0.55 to 1.16 times by net, 0.92 over all clock nets); setting the via
layers' resistance in the layout tool changed nothing.

An extraction of the same routed DEF by OpenROAD's extractor with the
platform's rules and the via resistances of the platform's RC settings
(``flow/extract_rcx.tcl``, 25 s) gave the same figures as sign-off's
parasitics in the layout tool's timer: hold -0.83 ps at FF, the same three
worst setup ends within 0.01 ps. The same reading shows the func-mode scan
output ``scan_out[12]`` at -35.5 ps where the layout tool's own extraction
reads +1.9 ps; sign-off holds ``scan_en`` low in func mode and does not
time that path there, but the flow, which leaves ``scan_en`` free, saw it as
its worst setup end and repaired nothing beyond it.

Trials
------

Each trial routes the same clock tree database with one change to the
repair on extracted parasitics, and is then timed on the open extractor's
parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS, own / open extractor (ps)
     - Hold at FF, own / open extractor (ps)
     - Components in the routed DEF
     - Utilization
   * - release 1.1 as built (setup aim 0, hold margin 5 ps)
     - +1.9 / -35.5 (``scan_out[12]``); +15.1 / +12.0 on func paths
     - +9.5 / -0.83
     - 49,497
     - 86.33%
   * - e1: setup aim 25 ps
     - +31.4 / +24.5
     - +9.5 / -0.81
     - 49,594
     - 86.34%
   * - e2: setup aim 25 ps, hold margin 20 ps
     - +31.2 / +25.5
     - +20.0 / +5.5
     - 58,283
     - 86.64%

A hold margin of 20 ps mends the path only by padding every end: 8,700 more
components, 18% of the top's cells, which the kit-update ECO would then
count in its share. It was not adopted.

Adopted
-------

The top's repair on extracted parasitics aims 25 ps of setup (trial e1), and
a new stage (``fixed``, top only) extracts the routed top with the open
extractor, repairs hold where it misses 3 ps there, with every other cell
locked, routes only the touched nets and extracts and times the result again
(``flow/hold_fix.tcl``; the incremental route is the ECO's, now in
``flow/incremental.tcl``). Build of commit ``cab451e`` (``make final-kokum_pib``,
8 threads, 4 min 55 s for both levels):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage
     - After the stage
   * - Hold at FF, open extractor (ps)
     - -0.8
     - +3.4
   * - Setup at SS, open extractor (ps)
     - +24.5
     - +24.5
   * - Delay cells added, nets rerouted
     -
     - 7, 14 (one route, no DRC, no antenna violation)

Sign-off's slack and electrical checks on that top (``top_fix1``, ``--only
slack,electrical``): setup +24.5 ps at SS, hold +3.4 ps at FF, 13 of 13
electrical items; slack failed only on the two pending rows, which had
nothing left to hold and were removed. The slice's final DEF and the slice
ECO's are the same as before (``943a4170...``, ``af67323b...``).

The top's ECO, rebuilt from that frozen top by the same commit's flow
(``make eco-pib_slice eco-kokum_pib``), changed 708 + 236 + 22 cells (added,
removed, resized), 2.13%, and its sign-off slack and electrical checks
(``topeco_fix1``) read setup +26.7 ps at SS and hold +3.7 ps at FF, 13 of 13
electrical items; its two pending rows went as well, which leaves
``signoff/pending`` empty.

Commit ``8c92211`` then placed every pin where release 1.0 had placed it,
which moved the top's timing (run record "Release 1.1 pins"). On that top the
stage read +2.8 ps of hold before it and added one delay cell (+4.8 ps
after), and sign-off's slack check (``top_pins``) reads setup +50.2 ps and
hold +4.8 ps; the ECO of that top (``topeco_pins``) reads +18.2 ps and
+6.6 ps.

Sign-off excerpts (``--only slack,electrical``)::

  top_fix1     FAIL  slack  42 of 44 items passed (the two pending rows had nothing left to hold)
               figures: period_ns=1 setup_slack_ns=0.024525 hold_slack_ns=0.003362
  topeco_fix1  FAIL  slack  42 of 44 items passed (likewise)
               figures: period_ns=1 setup_slack_ns=0.026724 hold_slack_ns=0.003727
  top_pins     PASS  slack  42 of 42 items passed; PASS electrical 13 of 13
               figures: period_ns=1 setup_slack_ns=0.050221 hold_slack_ns=0.004779
  topeco_pins  PASS  slack  42 of 42 items passed; PASS electrical 13 of 13
               figures: period_ns=1 setup_slack_ns=0.018178 hold_slack_ns=0.006576
