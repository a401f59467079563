Kokum-PIB plan
==============

Kokum-PIB builds the posting index of one chunk of captured packets. Records
arrive two a cycle, each a 64-bit flow key and a 32-bit capture offset. The top
hashes each key and sends it to one of eight identical slices. A slice keeps a
two-way bucket table of keys and chains of offset blocks. When the chunk closes,
every slice sorts its keys and walks their chains, and the top merges the eight
sorted streams into posting lists on one 128-bit output. The ports, word formats
and register map are specified in the interface note (Kokum-PIB interface); this
note is the plan that the RTL, the constraints and the layout follow, with the
sizes and margins derived. The customer's requirements are in the Kokum-PIB
requirements.

Levels, clocks and modes
------------------------

We harden the slice once and place eight copies at the top. Each level is signed
off on its own, and flat timing across the hierarchy is a script of our own.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - top level
     - ``kokum_pib``, 33,766 own cells from synthesis, 45,315 routed, and 8 slices
   * - slice level
     - ``pib_slice``, 19,247 cells from synthesis, 24,436 routed, and 9 SRAMs
   * - core clock ``clk``
     - 1.0 ns at SS, 0.63 V, 100 C; hold also at FF
   * - ring clock ``ring_clk``
     - 8.0 ns, asynchronous to ``clk``
   * - mode ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - mode ``shift``
     - both clocks at 10 ns, ``test_mode`` = 1, ``scan_en`` free
   * - uncertainty
     - 30 ps setup, 10 ps hold, every clock and mode
   * - ``POST_BUF_DEPTH``
     - posting output buffer of a slice, 8 planned, 4 to 16 accepted

The clock enters at the north centre. The slices' clock pins are on their north
edges, so the top tree runs along the north channel and is balanced to the
latency that the slice views give. The ring clock enters at the west end with the
ring.

Sizes. The first estimate gave the top about 16,000 own cells and the slice
about 22,000. Synthesis gives 33,766 and 19,247, and the frozen layouts hold
45,315 and 24,436 (the table below, ``make cell-table``). No function was cut
to reach these figures and no logic was added.

The hash and the core's seed copy came out as estimated: 4,864 cells against
about 4,700, and 1,292 against 1,216 flops. The estimate missed the rest of the
top:

* The merge chain takes 20,135 cells, more than the whole estimate. Each of the
  seven nodes has two landing buffers of three 130-bit words (5,502 flops and
  12,741 cells in all), which the plan sized by the credit loop but never
  counted, and its own key compare, end-word sums and 130-bit output select
  and register (7,394 cells).
* The two trunks take 2,217 cells, 940 of them flops.
* The ring node holds the seed a second time in the ring domain (1,342 cells),
  with its frame stage, read mux, transfer and counter snapshots (2,368).
* Synthesis keeps every register by name and polarity, and the kit's flops
  have a QN output only, so 5,900 inverters at the top stand directly on flop
  outputs (3,327 of them in the landing buffers).

The slice came in under its estimate although its posting buffer has 16
entries instead of 8. Neither estimate counted the cells that the layout tool
adds: at the top 2,943 hold cells, 6,549 repair buffers, 1,090 clock buffers,
543 cells of logic that repair rebuilt, 397 port buffers and 545 spare cells
and ties; in the slice 2,076, 1,556, 944, 203, 387 and 269. Before the stages
read timing as sign-off does, hold repair alone added 11,441 cells at the top
and 5,265 in the slice.

.. include:: cell_table.rst

Insert pipeline
---------------

Edges are counted from the edge that captures a record at the port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 1
     - port registers and the open-chunk qualifier
     - top, north centre
   * - 2
     - hash stage A (partial XOR sums of both keys), key-pair compare
     - top, seed gap between slices 3 and 4
   * - 3
     - hash stage B, pair merge and route, dispatch launch register of each trunk
     - top, north centre
   * - 4
     - trunk retiming register, halfway out
     - top, north channel
   * - 5
     - slice ingress register, queue push or bypass, reservation
     - slice, north edge
   * - 6
     - L: bucket SRAMs read
     - slice
   * - 7
     - C: both ways' 64-bit compares, stash and previous-insert compares, registered
     - slice
   * - 8
     - U: bucket-state update, forward to the next insert, SRAM writes, sort-SRAM append
     - slice

An uncontended insert writes its bucket at edge 8. The bucket SRAMs are single
port, so a lookup at edge c is allowed only when no lookup happened at edge c-2,
whose write owns edge c. One cycle of waiting for the write ahead gives edge 9,
the requirement's bound. Two lookups already in progress (a backlog that has
just emptied) would give edge 10, which counts as contention. Slice assertions
check that an insert that finds no insert queued ahead and at most one lookup in
progress writes at the 3rd or 4th edge after its ingress edge, and a top
assertion checks the fixed 4-edge latency from the port to the slice.

With a backlog the port runs read, read, write, write, which is one insert every
two cycles. The insert behind may therefore read before the one ahead writes.
The forward carries the earlier insert's key, placement and new state, and the
later insert matches on the key, not on the bucket. Its slot and stash
allocation reads the valid-bit and stash flops, which the earlier insert has
already updated. No older insert can be in flight.

Capacity and close
------------------

A slice holds 128 keys (a quarter of its 512 slots), 128 blocks and 1,024
offsets, under the ring's ``KEY_LIMIT`` and ``OFFSET_LIMIT``. It raises
``sl_full`` when fewer than H keys, blocks or offsets remain, counting inserts
still queued as new keys, or when ``STASH_MARGIN`` (4) of its 8 stash entries are
used.

H must cover every record that can still reach the slice after the reservation
that crosses the threshold:

* A record captured at edge P is reserved at edge P+5, and ``sl_full`` is set at
  P+6.
* The top ORs the eight ``sl_full`` into the ``cap_close_req`` register at P+7.
* The engine samples the request at P+8 and presents ``rec_close`` so that it is
  captured at P+12 at the latest.
* Records captured at P+1 to P+12 follow, 24 records at two a cycle.
* The crossing cycle itself reserves up to two records, so remaining capacity
  can be H-2 when the threshold is seen.

Hence H-2 >= 24 and the default ``FULL_MARGIN`` is 26. The ring can change it.
A record still reserves at most one key, one block and one offset, so one margin
serves all three counts.

A record that does not fit is dropped, counted and flagged in the trailer. So is
an insert that meets a full ingress queue. With evenly spread keys neither
happens.

Queue depth. A slice gets on average a quarter of an insert a cycle and serves
half, and at most two arrive in a cycle. Our queue script (scripts/plan/
queue_occupancy.py, random hashing at two records a cycle for 4,096 cycles)
found a peak occupancy above 8 in 0.11% of 8,000 slice-chunks and a largest
peak of 11, so 16 entries hold evenly spread traffic with room to spare. A single flow at two records a cycle (one insert a cycle after the pair
merge) fills the queue in 32 cycles, which is beyond the requirement's rate and
ends in counted drops.

Stash depth. Our stash script (scripts/plan/stash_occupancy.py, 200,000 random
draws of 128 keys) finds on average 1.37 keys without a bucket slot with skewed
ways, against 4.1 with one shared index, and 99.96% of draws need at most 6
entries. The stash has 8, and ``sl_full`` rises at 4 used.

Close, sort and merge
---------------------

The close marker rides the trunk with the last records and never takes a queue
entry. A slice notes its queue's write pointer after the close cycle's pushes and
closes when the read pointer reaches it. It then sorts, walks and streams, and
the top merges and sends the trailer after every slice has ended its stream.

Sort. New keys are appended to the first half of the 256x128 sort SRAM as they
are stored. Sixteen LSD radix passes of 4 bits move the entries between the
halves, with a single port, so a pass reads an entry and writes it a cycle later.
Two banks of 16 digit counters let digit p+1 be counted while pass p runs, so no
pass needs a separate counting sweep. After 16 passes the sorted entries are back
in the first half.

Walk. The walker reads the sorted entries, the key's state and its blocks, and
writes a header and the offset words into the posting output buffer at one word
a cycle. A block is one row pair across the four offset SRAMs, so one row read
gives one offset word.

Merge. The merge return is a chain of two-way merge nodes in the south channel,
one under each slice boundary in each half and a final node at the south
centre. Each node holds a 3-entry landing buffer per input with credit flow
control. The credit loop is three cycles (launch, land, pop with a registered
credit), so three entries keep a stream at one word a cycle. No point of the
south channel carries more than two 130-bit streams. A list is at least two
words, so a node chooses its next list while the current one streams, and a list
change costs no cycle.

Drain budget for a full chunk (128 keys and 1,024 offsets in every slice):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - close marker to the slices (4) and queue drain (at most 16 inserts at two cycles each, plus 3)
     - under 40
   * - 16 sort passes of 2 x 128 + 6
     - 4,192
   * - first word through the walker and the merge chain
     - about 20
   * - output: 1,024 headers, at most 2,048 offset words (two a block, 128 blocks a slice) and the trailer
     - at most 3,073
   * - total
     - about 7,330, against 10,000

One lost cycle at each list change would add 1,024 cycles, which still fits, but
the merge is built to lose none.

Register ring and crossings
---------------------------

Frames pass west to east through slice 0 to 3, the top node and slice 4 to 7,
one ring-clock register stage a node. Each node keeps its writable registers in
the ring domain, and the core keeps its own copy. A changed register crosses to
the core one word at a time by a four-phase request and acknowledge pair, each
level through a two-flop synchronizer, with the word held in a staging register
that changes only while no request is open. The core takes a word only while it
is idle and then acknowledges, so a chunk runs with one set of values and no
write is torn or lost. Counters cross back as held snapshots on a second pair
that runs continuously.

The whole hash seed stays in the top node's register map, so a core reset alone
can take it again. After a core reset the core raises a need-all level, the ring
marks every register changed, and ``cap_ready`` stays low until every register
has arrived. After a ring reset the map returns to its defaults and the core
takes them at its next idle. Every node drops bytes after its ring reset until it
has seen ``ring_i_valid`` low in a cycle after its own reset has ended, so a
frame cut by the reset is never executed.

The core takes a word only after it has seen the request for 8 cycles. The top
raises ``cap_ready`` about 5 edges before ``ins_open`` reaches a slice, and the
wait keeps a word that arrives in that window from changing a slice's limits
under the chunk's first records. Words cross one every 7 ring cycles (56 ns), so
the top's 38 seed words take about 2.1 us after a core reset before
``cap_ready`` rises, and a slice's 4 words about 230 ns. A core reset during a
word's handshake costs at most that word sent again, since the ring clock is
more than three times slower than ``clk``. A core reset during the retake of an
earlier one lets the pass in progress finish before every word is sent again,
so ``cap_ready`` can take up to 76 word transfers (about 4.3 us).

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through two-flop
synchronizers at the top. Everything else, slices included, takes a
synchronous, pipelined reset from registered copies. A core reset alone ends the
chunk in progress and clears the tables; after it ends the top sends one trailer
flagged as a reset, with zero counts, before ``cap_ready`` rises, so every chunk
on the posting port ends in a trailer. ``cap_ready`` falling before ``rec_close``
tells the engine that the chunk is aborted. A ring reset alone restores the
register map and stops frames while it lasts; the chunk in progress runs on with
the core's copies.

DFT
---

Every flop is a scan flop (SDFH, QN output only) except the reset synchronizers.
Each slice has 4 chains, 3 on ``clk`` and 1 on ``ring_clk``. The top keeps its own
flops in chains of one clock and at most 2,000 flops, 5 on ``clk`` and 1 on
``ring_clk``, and brings the slices' 32 chains out on ports of their own. Clock
gates are ICG cells whose test enable is ``scan_en``. SRAM accesses are held off
while ``scan_en`` is high.

Floorplan
---------

Slice. The slice's SRAMs take 4,916 um2 (2 x 16.72 x 42 for the key SRAMs,
6 x 8.36 x 42 for the state and offset SRAMs, 16.72 x 84 for the sort SRAM).
At 53% utilization with the planned cells and taps, the outline is about
121 x 137 um at 8 buffer entries. The floorplan script derives the height from
the synthesized area. The macros stand in four columns of at most 126 um, west
to east:

.. list-table::
   :header-rows: 1

   * - Column
     - Macros
     - Pin edge
   * - 1, west edge
     - key SRAM 0 over state SRAM 0
     - east
   * - 2
     - key SRAM 1 over state SRAM 1
     - west, across the west logic channel
   * - 3
     - offset SRAMs 0 to 2
     - east, back to back with column 2
   * - 4, east edge
     - sort SRAM over offset SRAM 3
     - west

The fakeram pins are all on one edge (M4), so every pin edge faces a logic
channel and never another macro's back. Ingress, lookup and update sit between
the bucket-table columns under the north pins. Sort, walk and the posting
buffer sit between the offset and sort columns above the south pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``ins_*``, ``sl_*``, ``clk``, ``rst_n``
     - north
   * - ``pst_*``
     - south
   * - ``ring_i_*``, ``ring_clk``, ``ring_rst_n``
     - west, clear of the macro columns
   * - ``ring_o_*``
     - east, clear of the macro columns
   * - scan pins
     - west and east

Strip. The eight slices stand in one row, 1,016 x 172 um (5.9:1), with the
records entering at the centre of the north edge, the posting lists leaving at
the centre of the south edge, and the ring entering west and leaving east. The
north and south channels are 12 um high. Most gaps between slices are 3.5 um
and carry only the ring and power. Two gaps are 12 um wide and hold top logic:

.. list-table::
   :header-rows: 1

   * - Gap
     - Contents
   * - between slices 3 and 4 (seed gap)
     - the core's seed copy (1,216 flops) and both hashes' AND and XOR cones
   * - between slices 2 and 3 (ring gap)
     - the top ring node's 38 seed words in the ring domain and their read mux

Channel tracks. A column of the north channel holds about 450 horizontal tracks
on M2, M4 and M6 after a 0.25 layer adjustment, and about 520 with the top's
0.30 on M2 and 0.15 above. Each dispatch trunk takes one
track a bit (about 235) at every x from slice 0's pins to slice 7's, since every
bit leaves the centre both ways, which leaves about 215 tracks for the rest. The
hash with its seed copy is a crossbar of 64 key bits by 19 outputs by two keys
(1,216 seed flops, 2,432 AND gates and about 2,300 XOR gates) and needs far more
than that wherever it lies along the channel: placed there, it left 12,564
overflow at global route. In the seed gap its wiring runs north to south on M3,
M5 and M7 instead. The record pins stand in a fixed order over a 96 um span
centred on the seed gap, and the port and pipeline registers are fixed right
under them. The seed transfer word reaches the seed copy through the south
channel. The north channel west of the dispatch span is capped at 25% density
during global placement, so that no cluster settles over the west trunk.

The seed gap is the densest part of the top: its cells take about 66% of its
1,680 um2, against 53% in a slice, and it places only at a target density of
0.70. The clock tree, hold repair and the spare cells must fit in the rest, so
the gap's fill is read after every stage.

The ring node stands in the ring gap, west of slice 3, while it sits between
slices 3 and 4 in the ring order. Its frame stage is placed there with its seed
words, so the ring's byte and valid run from slice 3's east edge back to the gap
and on to slice 4 (18 wires crossing slice 3 twice, on the ring clock). The
transfer word (32 data bits, the word index, request and acknowledge, about 40
wires) runs from the ring gap to the seed gap through the south channel under
slice 3, which then carries two 130-bit streams with their credits, that
word and the ring's 36 wires back and forth across slice 3, about 340 tracks
of about 450. Over the slices the grid's stacks leave M7 only short bands
across, so the ring's crossing is counted here. The word's path is about 410 um and is bounded
by the 1 ns maximum delay of every crossing between the two clocks, while the
core takes it at least 10 core cycles after the request.

Metal and grid. Slice signals route on M1 to M6, top signals on M1 to M7 (over
the slices M7 alone), and M8 and M9 carry power. In the wide gaps the top's
wiring runs north to south on M3, M5 and M7. The slice has M1 and M2 rails,
M5 and M6 straps and its supply pins on M6. The top has the same in the
channels, and an M8 and M9 mesh joined to the slices' M6 pins by via stacks
through M7. The mesh runs over the whole die, slices included: 2.0 um M8
straps between the pairs of M6 straps, so that each net has one every 10.8 um
and no stack meets one, and 1.6 um M9 straps, each net every 5.4 um. The M6
straps of the channels and of the wide gaps take stacks up to every M9 strap
of their net, like the slices' pins. Every M6 and M8 offset of the top is taken
from the slices' bottom edge at the 12 um channel and the slice's own M6
offset, so the phase does not move with the slice height. Sign-off takes M9 at
0.4 ohm a square, so a mesh of narrow straps 21.6 um apart dropped about three
times the top's share.

Bumps. The chip's bumps stand on the pad layer above M9, outside the block,
43.2 um apart per rail in rows 50 um apart. Each 16 um pad joins the three M9
straps of its net under it by V9 arrays (about 75 cuts keep the V9 drop under
1 mV at 12 mA). The block's analysis feeds the mesh at points on those straps
and leaves the V9 drop out.

IR drop. The 3% limit per rail is split 1% to the slice, fed at its M6 pins, and
2% to the top, fed from a bump array on M9 at most 50 um apart per rail. The
top's analysis draws each slice's power (its 23 mW of SRAM at 5, 3 and 2 mW per
256x128, 256x64 and 256x32 macro, plus its logic from the sustained workload)
at the slice's M6 supply pins. The mesh is 1.35 ohm a square north to south on M9 and
2.17 east to west on M8. A bump carries about 10 mA, which gives about 4 mV of
mesh drop at the densest part of the north channel, and a stack of two cuts a
via layer adds 1.5 to 2.5 mV, within the top's 14 mV.

Kit update ECO
--------------

After the frozen design signs off, the kit bans seven cells in every Vt (R, L
and SL): FAx1, HAxp5, MAJIxp5, MAJx2, MAJx3, XOR2xp5 and XNOR2xp5. It also
raises area and edge capacitance by 10% on M1 to M3 and 6% on M4 to M7, with
resistance, vias, M8 and M9 unchanged. The ECO takes the frozen databases
through the update at both levels, changing or moving at most 8% of a level's
standard-cell instances, with macros, pins and their order, the grid and the
outline as frozen.

The frozen release is the design closed on the kit as it stood before the
update, so its synthesis bars only the platform's don't-use list (every xp and
x1p drive, the scan flops and clock gates) and DFFHQx4, which has a Q output
that no scan flop offers. Synthesis then takes full adders and majority cells
where they pay. At every synthesis and placement our cell check counts the
banned instances by class and Vt and projects the ECO's change share as the
stage will rebuild them: four changes a full adder or majority cell (the cell
removed and three added), three a half adder and one an xp5 XOR2 or XNOR2,
which is only resized. A level that projects more than 6% bars the full adder.
At the top, 1,251 full adders and 3 majority cells would project 15.8% of its
31,722 synthesized cells, so the top bars FAx1 and holds 272 majority cells
(3.2%); the slice holds 75 full adders and 15 majority cells (1.9% of 18,976).
The 20 ps of setup that each frozen level keeps at SS inside the level covers
the added capacitance, and the ECO repairs what the rebuilt cells cost.

The slice's outline is held at release 1.0's 549 rows (121.014 x 148.23 um),
since the top's die area is frozen around the slice and a new netlist must not
change its height. The outline, macros, pins and their order, the grid, the
floorplan and the spare cells are those of release 1.0. The pin placer, which
placed the free pins of both levels in release 1.0, reads the netlist and
moved them with release 1.1's cells, so every signal pin is now placed from a
list generated from release 1.0's final DEFs, and the floorplan stops on a
port without a place (run record "Release 1.1 pins").

The top's last hold repair reads the open extractor that sign-off runs: the
layout tool's own extraction read one clock branch of the merge lighter and
hid a hold miss of 0.9 ps at FF. After routing, the routed top is extracted
once more by that extractor, ends that miss 3 ps of hold there get delay
cells, and only their nets are routed again; the repair on extracted
parasitics aims 25 ps of setup at the top (run record "Hold on sign-off's
extraction").

Spare cells (1% of each level's logic: inverters, buffers,
NAND2, NOR2, AOI21, OAI21, AOI22 and OAI22, in clusters of up to four with a
tie cell, inputs tied low, held by dont-touch) are placed after global
placement for functional and metal-only fixes: 208 with 61 ties in the slice,
no row farther than 14 um from one, and 401 with 144 ties at the top, 176 in
the north channel, 175 in the south channel and 25 in each wide gap, with room
for every cluster. This update needs none.

The update. The technology LEF holds no capacitance statement on any layer
(LEF technology cards, layer electrical properties), so its copy is unchanged
and the update lands where the capacitance is. In the extraction rules each
row of a capacitance table holds a spacing, the coupling to the neighbour, the
area and fringe capacitance, and the resistance. The coupling and the area and
fringe columns of every such table on M1 to M7 are raised; spacings,
resistance columns and the resistance-only tables stay, and a check of our own
compares every figure of the copy with the kit's. The layer RC settings that
the layout tool's estimates use are raised as well, with the estimates' one
figure for all layers by the larger factor, 1.10. A build script writes the
three copies under the build folder from the installed platform and reports
every changed term layer by layer. On the frozen layouts, OpenROAD's
extraction with the new rules gives 7.9% more net capacitance in the slice and
7.1% at the top (``make kit-extract-LEVEL``).

Stage order. The frozen RTL, constraints and scripts stay as they are, so make
rebuilds the frozen databases, and the ECO is a stage on a copy of each:

* The slice first, from its frozen routed database.
* The slice's ECO views next: Liberty at SS, TT and FF written from the ECO
  slice with its new parasitics, one corner a session; the LEF and pins are
  those of the frozen slice.
* The top last, from its frozen routed database, timed with those views.

Each stage reads the frozen database, takes the updated layer RC and
extracts with the updated rules. It ranks the inputs of every full adder and
majority cell by setup slack and rebuilds each banned instance from allowed
cells of its own Vt, with only the outputs that have loads, and with the
latest input on the gate nearest the output, because these cells stand in
carry chains:

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Rebuilt as
   * - MAJx2, MAJx3
     - AND2x2 and OR2x2 of the two early inputs, AO21x2 with the late one
   * - MAJIxp5
     - the same with AOI21x1
   * - FAx1
     - XOR2x1 of the early inputs, XNOR2x1 with the late one for SN, AOI22x1 for CON
   * - HAxp5
     - NAND2x1 for CON and XNOR2x1 for SN
   * - XOR2xp5, XNOR2xp5
     - resized to x1

The new cells are legalized into free sites next to the old one with every
other cell locked, routed incrementally and extracted before any repair,
since their nets have no parasitics until then. Repair then mends slew and
capacitance, setup and hold on the new parasitics, with a 5 ps hold margin as
in the frozen flow, and the router routes what repair changed. The stage fills
and writes the GDS and the hand-off files.

Budgets. Most of the extra capacitance sits on long wires. In release 1.0 the
worst paths were short enough that sign-off read little loss (the slice went
from +153.7 to +153.4 ps of setup at SS), while the layout tool read the top's
trunk into slice 7 38.5 ps slower under the new kit and flat timing missed
there by 16.4 ps, because the slice views then read the boundary 37.4 ps
better than flat timing. The top's ECO therefore repairs setup to a 40 ps
margin on the new parasitics, and the slice's only to 0. In release 1.1 the
layout tool reads the slice's worst setup 5.1 ps slower under the new kit and
13.7 ps slower again once the full adders are rebuilt (+119.7, +114.6 and
+100.9 ps), and the top's 34.9 ps slower (+58.0 to +23.1 ps), which its repair
takes back to +42.3 ps; sign-off reads the frozen and ECO levels at +131.9
and +112.0 ps (slice) and +50.2 and +18.2 ps (top). Hold stays above the 5 ps
margin in the flow at both levels and reads +8.8 and +6.6 ps at sign-off. The
changed share counts added, removed, resized and moved standard cells over the
frozen level's count without taps and fillers, at most 8%; the fillers are
removed and laid again around the changed cells and are not counted. Release
1.1 changes 1.50% of the slice and 2.31% of the top.

Checks. Each ECO level has its own sign-off configuration with the same
locked limits, the updated LEF and rules at every corner, a frozen table on
the frozen DEF (ports, pins, pin order, outline and clock tree; the logic is
left out, since the rebuild changes the gate structure, and rests on
sign-off's equivalence checks of the ECO netlist and the scan shift through
every chain) and goals on the changed share. The macros' places and the
supply nets are compared with the frozen DEF by a short script of our own,
since the frozen table has no key for them, and the cell check fails on any
banned instance.

Metal-only ECO (release 1.2)
----------------------------

Release 1.2 changes the block's function after its base layers are out, so
it is made by metal alone on release 1.1's ECO databases, on the updated kit:
no standard cell is added, removed, moved or resized, fill included, and the
new logic is built from the spare cells placed since release 1.0 and from
pins of placed cells. Two changes reach the ports:

* A dropped new key sets every trailer flag whose condition holds (key limit,
  no slot, offset limit or block), where releases 1.0 and 1.1 set only the
  first in that order. ``STATUS`` bits 3:0 follow; the dropped count and what
  is stored do not change.
* The top ring node maps ``REVISION`` at 0x01, read-only, 0x0000_0102. Its
  read and write leave bit 6 of the operation byte clear; 0x02 to 0x07 stay
  unmapped.

Patch. The frozen RTL, model, benches and scripts stay as they are. The change
is a set of patches in ``eco/`` (RTL, reference model and benches) that make
applies to a copy of ``rtl/`` and ``tb/`` under the build folder, refusing a
patch that does not apply exactly. In the slice's insert path the U-stage
terms change: ``slot_drop`` loses its key-limit inhibit, and ``offset_drop``
takes, for a new key, the missing offset room or block in place of the
inhibits by the key and slot drops. At the top ring node the read case and
the shared ``address_mapped`` term gain 0x01, so that a write there clears
bit 6 as well (X3). The terms stay in U, where a slot taken by the insert
ahead is seen through the one-cycle forward (X4). The patched copy is
synthesized with release 1.1's settings and is the reference of
equivalence; its benches add a ``flags`` test at the slice and a
``revision`` test at the top, which join one run of each level's list,
since a list holds at most 12 runs.

Edit. The ECO is an edit of release 1.1's ECO netlist at the named terms,
not a diff against the new synthesis, which names gates and nets afresh
(X2). Each edit names the gates of release 1.1 that it expects, with their
connections, and stops on any other start. The slice needs one rewire and
five spares; the top eleven spares:

.. list-table::
   :header-rows: 1

   * - Level
     - Term
     - Edit
   * - slice
     - no slot (bit 50)
     - the key-limit input (A3) of the flag's AO32 moves to the term's reset input, which A1 already reads
   * - slice
     - offset (bit 49)
     - each inhibit of the flag's drop AND3 (key-limit drop, new key without a slot) takes an OR with the missing offset room or block: NAND2 gates whose other input is the late term, fed by a NOR2, a NAND2 and a NOR2 of registers
   * - top
     - ``address_mapped``
     - two NAND2 and a NOR2 decode the low nibble 0x1, AOI21 with bits 7:4 zero and the old term, INV into the OR5 that sets bit 6
   * - top
     - read data
     - NAND2 and NOR2 form the read strobe at 0x01; bits 1 and 8 of the frame word take it through NOR2 and INV

The ring node stands in the gap between slices 2 and 3, whose clusters hold
AOI22, OAI22 and inverters only. The nearest NAND2 and NOR2 stand in the
north channel, up to 95 um off, and the first edit that took them broke the
slew limit on 21 pins. So at the top a NAND2 is built as an AOI22, a NOR2 as
an OAI22 and the AOI21 as an AOI22, each with an input on both pins of a
pair, all from the gap.

The late inputs of the slice (``found`` and the forwarded slot state) enter
the last new gate before the flag's drop AND3, whose other input is formed
from registers. A gate takes the nearest free spare of its
kind to the pins it joins, a spare being free while its inputs hang on its
cluster's tie and its output is open; the edit is written from the registers
back, so that each spare lies near what it feeds.

Routing. The router's incremental detailed route also reroutes untouched
nets near the new wires, clock trunks among them, and keeps no wire marked
fixed (X1). Only the nets whose pins changed lose their wires. In a copy of
the edited layout every other routed signal net becomes special wiring,
shape for shape, so the router sees them as obstacles, routes the touched
nets alone on the level's signal layers, and touches no clock net; only
their routes are spliced back into the edited layout. A script of ours
checks that the result differs from release 1.1's ECO DEF in the touched
nets' entries alone. Special wiring has no line ends of its own, so the
router cannot keep end-of-line rules against a held wire; it checks the
spliced layout, and each violation that names a touched net becomes a
keepout for the next route of the touched nets, for up to three rounds.

Timing. Every timing figure of the stage reads the open extractor's
parasitics with the updated rules, as sign-off reads them, at both levels,
and so do the slice's metal views (Liberty at SS, TT and FF, one corner a
session; LEF and pins are release 1.0's). The stage times release 1.1's ECO
the same way before the edit. No delay cell can be added, so a hold miss
could only be mended by a spare buffer or by routing; none arose.

Checks. Each level has a sign-off configuration of its own
(``pib_slice_metal``, ``kokum_pib_metal``) with the locked limits, the
updated LEF and rules at every corner, the patched copy as its design, its
synthesis as the reference, and a frozen table on release 1.1's ECO DEF that
keeps ports, pins, pin order, outline, clock tree and base layers; the logic
is left out, since the function changes, and rests on equivalence. Its goals
bar any added, removed, resized or moved cell. The release checks of 1.2 are
those of 1.1 on the metal layouts, and ``make signoff`` judges release 1.1
and then 1.2.
