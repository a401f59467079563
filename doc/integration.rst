Kokum-PIB integration notes
===========================

Kokum-PIB is delivered as one hard block, ``kokum_pib``, that holds eight copies
of the hardened slice ``pib_slice``. The chip carries four of these blocks and
deals chunks to them in turn. These notes cover what chip integration needs
beyond the ports and registers, which are specified in the interface note
(Kokum-PIB interface).

Placement and pins
------------------

The block is a strip of 1,016 x 172 um, meant to sit between the capture
engine to the north and the storage writer to the south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, centre
     - ``clk``, ``rst_n``, ``rec_*``, ``cap_close_req``, ``cap_ready``
   * - south, centre
     - ``post_valid``, ``post_hdr``, ``post_last``, ``post_data``
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_i_valid``, ``ring_i_data``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 0 to 15 (slices 0 to 3), ``scan_in`` bits 32 to 37
   * - east
     - ``ring_o_valid``, ``ring_o_data``, ``scan_in`` and ``scan_out`` bits 16 to 31 (slices 4 to 7), ``scan_out`` bits 32 to 37

The pins of both long edges are listed in order, with layer and position, in
the pin order note (Kokum-PIB pin order). The block's LEF in the hand-off is the
reference for routing to the block.

Signals of the block route on M1 to M7, and over the slices on M7 alone. M8 and M9
carry power: the block's supply mesh ends on M9, where the chip's bump array
feeds it at most 50 um apart per rail.

Clocks and resets
-----------------

``clk`` is the 1.0 GHz core clock and ``ring_clk`` the 125 MHz ring clock; the
two are asynchronous, and every crossing is inside the block. Both resets may
assert asynchronously and are synchronized inside. Each reset alone has the
outcome that the interface note states; in particular the block answers a core
reset with a reset trailer and holds ``cap_ready`` low until the ring's values
have been taken again.

Timing at the ports (functional mode, from the mean clock arrival):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``rec_*`` in
     - 400 ps
   * - ``cap_*`` out
     - 500 ps
   * - ``post_*`` out
     - 450 ps
   * - ``ring_*`` in and out
     - 3.6 ns on ``ring_clk``
   * - every port in scan shift
     - 3.0 ns at 100 MHz

Register ring
-------------

Blocks on one ring are chained ``ring_o`` to ``ring_i``. Inside a block the hop
counts 0 to 8 reach slice 0 to 3, the top node and slice 4 to 7; a frame for the
next block carries a hop count 9 higher. Frames must be separated by at least one
idle cycle. The register map is in the interface note.

Test
----

Every flop is on a scan chain except the reset synchronizers. ``test_mode`` is 1
and ``scan_en`` controls shift in the scan modes, and both clocks then run at up
to 100 MHz. The 38 chains are listed in the interface note with the clock of
each. SRAM accesses are held off while ``scan_en`` is high, so the arrays keep
their contents through shift.

Hand-off
--------

These notes describe release 1.2, whose commit and sign-off runs the README
names. Release 1.2 is a metal-only change of release 1.1's ECO release: every
cell, fill included, stands as in release 1.1, and the slice's LEF and pins
are unchanged, so a chip floorplan built on release 1.1 takes release 1.2
without change. Its function differs in two places (Kokum-PIB interface):

* A dropped new key sets every trailer flag whose condition holds (bits 48 to
  50, and ``STATUS`` bits 3:0 with them), where release 1.1 set only the
  first in the order key limit, no slot, offset limit or block. Software
  that reads one flag as the cause of a drop must read them as a set.
* The top ring node maps the read-only register ``REVISION`` at 0x01, which
  reads 0x0000_0102; releases 1.0 and 1.1 read 0x01 as unmapped.

Release 1.1 keeps release 1.0's outline, macros, grid and every pin in its
place, layer and order at both levels; its netlists, layouts and views are
new.

We hand off three releases of both levels. The frozen release is what the flow
builds from the frozen RTL, constraints and scripts (``make final-kokum_pib``),
the ECO release is the kit-update ECO on a copy of it (``make eco-kokum_pib``),
extracted with the updated rules, and the metal release is release 1.2, the
metal-only ECO on a copy of the ECO release (``make metal-kokum_pib``),
extracted the same way. ``make handoff`` collects each release into a
folder of its own, ``build/handoff/frozen``, ``build/handoff/eco`` and
``build/handoff/metal``, and ``make handoff-metal`` collects release 1.2
alone. The targets take the releases as they were built and start no stage of
the flow, so a missing database fails them. Every folder holds the same files
for each level, with ``LEVEL`` standing for ``pib_slice`` and ``kokum_pib``:

.. list-table::
   :header-rows: 1

   * - File
     - Made by
   * - ``LEVEL.gds``
     - copy of the final GDS. The top's holds the slice's layout, and the fakeram cells are empty because the kit has no layout for them.
   * - ``LEVEL.v``
     - copy of the final netlist, without taps and fill cells
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - copies of the final extraction. The kit has one set of rules, so the three files of a release are the same.
   * - ``LEVEL.lef``
     - abstract of the final database, written in the SS session. Shapes within 1 um of the edge stay as drawn. The slice of the ECO and metal releases goes out with the frozen release's LEF, which every top reads, since no ECO moves a pin.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the final database on that corner's SPEF, one corner to a session with only that corner's libraries loaded, under ``constraints/LEVEL.views.sdc``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - copies of the constraints that the release was built with
   * - ``manifest.txt``
     - sha256 of every file above, one manifest for each release, so ``sha256sum -c manifest.txt`` checks a copy

The views' constraints set the functional clock periods with propagated clocks
and a 4 fF load on every output, and nothing else. A driving cell would be
counted into every arc, and uncertainty and derates belong to the chip.
``test_mode`` and ``scan_en`` are left free, so the same views serve both modes.
The top's views are written with the slice views of the same folder, and the
hand-off refuses a release whose top was placed with other slice views.

The fakeram macros have a single typical timing view, which the flow, sign-off
and the views use at every corner, derated by 10% in the constraints as the
specification asks. Every figure and view that rests on the SRAMs therefore
rests on typical-only timing and is an estimate at SS and FF. The Liberty views
hold no path through an SRAM, because no slice port reaches an SRAM or is
reached from one (Kokum-PIB timing, Use in the flow), but the slice's own
timing, on which they rely, does.

The ring's register map stays in the interface note (Kokum-PIB interface,
Register ring). The pin order note (Kokum-PIB pin order) is generated from the
top's final DEF by ``make pin-order``, and ``make check-pin-order`` fails on any
difference of name, layer or position on the long edges between the frozen and
the ECO DEF.

Constraints
~~~~~~~~~~~

The SDC of each mode times one level on its own netlist and SPEF. Every input
is driven by a BUFx2_ASAP7_75t_R, and port delays count from the mean clock
arrival of the level's own registers. The files take that reference from the
procedure ``at_mean_arrival`` of the sign-off installation, which they source
from ``/opt/signoff/sdc.tcl``. A user of the hand-off needs either that file or
a procedure of the same name, defined before the SDC is read, that returns the
options ``-clock CLOCK -reference_pin PIN`` for the clock pin of the register
nearest the clock's mean arrival. The procedure gives ``-clock CLOCK`` alone
unless ``clock_tree_built`` is set to 1, and the budgets then count from the
ideal edge, so it must be set when the routed netlist is timed. The slice's
files derate the fakeram cells by name, so the fakeram Liberty views must be
read with the slice.

Spare cells
~~~~~~~~~~~

Each level carries spare cells for functional and metal-only fixes, 1% of its
logic cells. They are inverters, buffers, NAND2, NOR2, AOI21, OAI21, AOI22 and
OAI22 cells, in clusters of up to four on a grid over the free rows, and each
cluster has a TIELOx1 cell that holds every spare input low. Outputs are open.
They are placed after global placement and held by ``dont_touch`` through
repair, the clock tree and routing, so they reach the final netlist, named
``spare_N_K`` with the tie ``spare_N_tie`` on net ``spare_N_low``.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares
     - Ties
     - Where
     - Farthest row from a cluster
   * - ``pib_slice``
     - 208
     - 61
     - between the SRAMs, in the north channel and west of ``u_offset_ram2``
     - 14.0 um
   * - ``kokum_pib``
     - 401
     - 144
     - 176 in the north channel, 175 in the south channel, 25 in each wide gap
     - 10.4 um

The figures are those of the frozen release, from ``make place-LEVEL``, which
lists every cluster with its position in ``build/LEVEL/reports/placed_spares.txt``.
A fix reaches the spares as a metal-only ECO on the routed database, as release
1.2 does (``flow/metal.tcl``). The nearest free spare of each kind is found by
query, its inputs are moved from the tie net to the logic, its output drives
the changed load, and only the touched nets are routed again, every other wire
staying as it was. Release 1.2 takes 5 spares of the slice and 11 of the top. No cell moves, so the base layers stay as released. A fix inside
the slice uses the slice's own spares and reaches all eight instances, which
share one layout.
