Flow timing against sign-off
============================

At the top the layout tool's reading of setup, the one every repair stage
aimed at, was far worse than sign-off's: on the routed top of commit
``1355418`` the flow read +9.7 ps at SS and sign-off +85.0 ps, and hold read
6.5 ps worse at FF. The stages therefore repaired setup and hold against a
reading they could not trust.

Cause. Every stage read timing through the layout tool's sign-off aim in its
default form. That form times a sign-off that the project does not run: it
adds a share on late data, 1.04 here because the top has clock gates and two
clocks under 1.2 V, and crosstalk between switching neighbours, which slows
late edges and hastens early ones. Sign-off times one set of extracted
parasitics, without coupling, by the tables and the constraints' 5% derates
alone. We read the routed levels of ``1355418`` under each setting of the aim
in one session (``tools/logs``):

.. list-table:: Worst slack at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - Reading
     - Top setup
     - Top hold
     - Slice setup
     - Slice hold
   * - default aim
     - +9.7
     - +1.3
     - +29.5
     - +7.1
   * - no share on late data
     - +27.7
     - +1.3
     - +52.1
     - +7.3
   * - no share and no crosstalk (tables alone)
     - +83.0
     - +7.8
     - +95.9
     - +11.5
   * - constraints alone, no aim
     - +83.0
     - +7.8
     - +97.2
     - +11.5
   * - sign-off
     - +85.0
     - +7.8
     - +101.7
     - +11.4

The crosstalk term cost the top 55 ps of setup and 6.5 ps of hold, the share
18 ps of setup. Sign-off applies neither.

Fix. Every stage now reads timing as sign-off does: tables and the
constraints' derates, uncertainty and port budgets, the slices' views at the
top and, after routing, extracted parasitics (the tools' notes name the
setting). The close-reachable repair, which only served a missed clock under
the old reading, is gone, and the top keeps the slice's 5 ps hold margin in
place of the old reading's hidden 6.5 ps. The gain is in the hold cells: hold
repair had padded every end against the crosstalk term.

.. list-table:: Before and after, both levels run to GDS
   :header-rows: 1

   * - Figure
     - Top, ``1355418``
     - Top, frozen
     - Slice, ``1355418``
     - Slice, frozen
   * - setup at SS, flow / sign-off
     - +9.7 / +85.0 ps
     - +47.5 / +62.2 ps
     - +29.5 / +101.7 ps
     - +150.8 / +153.7 ps
   * - hold at FF, flow / sign-off
     - +1.3 / +7.8 ps
     - +9.0 / +8.9 ps
     - +7.1 / +11.4 ps
     - +9.4 / +8.9 ps
   * - hold cells, routed
     - 11,441
     - 2,943
     - 5,265
     - 2,076
   * - cells, routed
     - 52,629
     - 45,315
     - 27,319
     - 24,436

The frozen columns are the layouts of the frozen release (whole runs
``slice_frozen`` and ``top_frozen``); both hold 1% spare cells, which the old
ones did not.

Correlation. ``make correlate-LEVEL`` reads the finished level as the repair
stages read it (both modes, SS and FF, the flow's own SPEF) and sets its worst
slack and its 200 worst endpoints beside sign-off's slack at every endpoint.
The tables for the frozen release are generated into Flow against sign-off,
slice and Flow against sign-off, top. The worst slack of every mode, corner and
check agrees within 3 ps in the slice and at the top for hold, and setup reads
worse in the flow. Every difference over 10 ps has one of three causes:

* Extraction. The flow's SPEF comes from the layout tool's own extractor, and
  sign-off extracts afresh with OpenROAD's, from the same rules. On the frozen
  top the flow's file holds 119.3 pF of net capacitance and sign-off's 110.9
  pF (+7.6%), and long nets read 15 to 20% more (``load_slew12672``: 15.4 fF
  against 12.8 fF), while sign-off's via resistance makes some via-heavy nets
  slower there. Paths along long channel wires therefore read 13 to 23 ps worse
  in the flow (``u_merge_west2.part_less[2]``: +65.5 against +88.5 ps), and a
  few slice input pins up to 19 ps better. The flow errs on the safe side on
  the worst paths, so we keep it and leave the margin.
* Output ports. The port budgets count from a reference register near the mean
  clock arrival. On an output's setup check the layout tool's timer takes that
  register's early clock arrival, derated, and sign-off's takes its late one,
  so every output reads 26 to 28 ps worse at FF and about 75 ps at SS in the
  flow (``cap_close_req``, ``sl_full``). No output is within 180 ps of a miss.
* Scan enable at the slices' pins in shift mode. Under the bound of 10 ns
  between the clocks, which ignores clock latency, the layout tool's timer
  drops the reference register's arrival from the input delay and sign-off
  keeps it, and the flow picks the ring clock's reference register when the
  constraints are read, before the session has wire parasitics. The flow reads
  these ends 250 to 400 ps better, against slack of 4.4 ns and more.

None is a fault of the sign-off command, so nothing is pending.

Not done: the reference registers are still picked when each stage reads the
constraints, before that stage's parasitics exist. At the top this moved the
core clock's reference by 5 ps against sign-off's pick, which we left as it
is.
