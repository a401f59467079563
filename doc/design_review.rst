Kokum-PIB design review
=======================

The plan was reviewed seven times against the requirements by readers who had
no part in writing it. Each worked concrete cases through it and reported only
faults it could show. The findings below are fixed in the plan (Kokum-PIB plan)
and the interface note (Kokum-PIB interface), or say why not. R1 to R11 come
from the first review, S1 to S6 from the second, T1 to T4 from the third,
which read the move of the hash and the ring node's seed words into two wide
gaps between slices, U1 to U5 from the fourth, which read the top's new
power grid, V1 to V10 from the fifth, which read the kit-update ECO, W1
to W5 from the sixth, which read release 1.1: the frozen release on the kit
as it stood before the update and an ECO that rebuilds its banned cells, and
X1 to X4 from the seventh, which read release 1.2, the metal-only ECO. The
last column names the test or run that covers each finding, and its state on
the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A new key reaches a slice twice, one cycle apart. The second insert reads before the first writes, misses, and stores the key again. Two new keys sharing a way-0 bucket one cycle apart overwrite each other the same way.
     - high
     - The forward carries the earlier insert's key, placement and new state; the later insert matches on the key, and its allocation sees the earlier one's.
     - slice bench ``collide``, ``sustain`` (one key, one bucket)
   * - R2
     - The close marker took a queue entry. A close cycle with both lanes to one slice needs three pushes, and a close that meets a full queue is dropped, so that slice never sorts and the block hangs.
     - high
     - The close is a flag with the queue's write pointer, never an entry, never dropped.
     - slice bench ``queue`` and ``collide``; top bench ``hot_key``
   * - R3
     - ``cap_close_req`` followed ``sl_full`` through the drain and after it, and records in the first two cycles after ``rec_close`` had no stated outcome.
     - medium
     - The request is high only while a chunk is open, and is low from the second cycle after ``rec_close``; ``cap_ready`` rises only after it is low; records outside an open chunk are dropped and counted.
     - top bench ``workload`` (records and ``rec_close`` after the close cycle)
   * - R4
     - H = 20 left two records uncovered with the trunk retimed.
     - medium
     - H is derived from the final pipeline in the plan (Capacity and close); superseded by S5.
     - top bench ``threshold``; slice bench ``full``
   * - R5
     - One bank of digit counters needs a counting sweep each pass; the drain came to 10,141 cycles, and the output count was wrong.
     - high
     - Two banks of 16 counters, digit p+1 counted during pass p; the drain is about 7,330 cycles.
     - top bench ``full_chunk`` (``drain_cycles``)
   * - R6
     - A toggle scheme for configuration loses two writes made in one chunk and can tear a limit that changes as the core copies it.
     - high
     - Request and acknowledge per node; staging changes only while no request is open; the core takes a word only while idle.
     - top bench ``config_timing`` and ``ring_regs``; slice bench ``limits`` and ``ring``
   * - R7
     - After a reset of one domain alone, whether the core used the register map's values depended on earlier writes.
     - high
     - The release of either reset starts a transfer of every register; after a core reset ``cap_ready`` waits for it.
     - top bench ``core_reset`` and ``ring_reset``; slice bench ``ring`` and ``reset``
   * - R8
     - A core reset during the drain cut a list and the chunk with no trailer.
     - medium
     - A reset trailer with zero counts follows every core reset, before ``cap_ready``; records offered in reset are dropped and not counted.
     - top bench ``core_reset`` (reset in the posting stream); slice bench ``reset``
   * - R9
     - The north channel's centre needed 110% of the tracks that global routing leaves with two seed copies and a dense hash cluster.
     - medium
     - One seed copy in the core. The 30% spread of the hash over the channel centre did not hold at the measured size (12,564 overflow), so the seed copy and the hash stand in a 12 um gap between slices 3 and 4, where their wiring runs north to south (overflow 25).
     - top placement and global route, run record "Top north channel"
   * - R10
     - About 2,900 XOR and XNOR cells at the top; with xp5 drives, replacing them would exceed the ECO's 8% before any repair.
     - medium
     - The platform's don't-use list bars every xp5 cell, XOR, XNOR, HA and MAJI among them; from release 1.1 the full adder and majority cells are free but for the full adder at the top (W2).
     - own cell check at every synthesis and placement (``make check-own``, in CI)
   * - R11
     - The slice outline was fixed for 8 buffer entries; at 16 the utilization becomes 55.4%.
     - medium
     - The floorplan script derived the height from the synthesized area up to release 1.0; from release 1.1 the height is held (W1).
     - floorplan check in CI (``check-floorplan-pib_slice``), slice placement record
   * - S1
     - Seed words written while a chunk is open are lost: the only staging word is held while its request waits, the ring has no backpressure, and a core reset alone has no copy of the seed to take again.
     - high
     - The whole seed stays in the top node's register map, each word with its own changed bit; words cross one at a time at idle, and ``cap_ready`` stays low until every changed word has crossed; a core reset marks every word changed.
     - top bench ``core_reset`` (seed words taken at idle and again after the reset) and ``ring_regs``
   * - S2
     - The top's IR check had no load for the eight slices, so a weak mesh would pass 2% while the total exceeded 3%.
     - medium
     - The top's power analysis draws each slice's power (23 mW of SRAM plus its logic from the workload) at its M6 supply pins.
     - top sign-off ``ir`` with the slice power; not run yet (first full pass)
   * - S3
     - After a core reset in mid-chunk, an engine that keeps sending puts the rest of the old chunk into a new one, which ends in a normal trailer.
     - medium
     - ``cap_ready`` falling before ``rec_close`` aborts the chunk: the engine stops and starts a new chunk after the next rise.
     - top bench ``core_reset`` (the engine model stops at the fall of ``cap_ready``)
   * - S4
     - A ring reset in mid-frame leaves the nodes with no way to find the next frame start, so a data byte is taken as a hop count.
     - high
     - Frames are separated by at least one idle cycle, and after a reset each node drops bytes until it has seen one.
     - slice bench ``ring``; top bench ``ring_reset`` (reset two bytes before the end of a frame)
   * - S5
     - The close threshold left out the crossing cycle's own records, so same-key pairs with the engine closing at its latest lost a record.
     - high
     - The derivation counts the crossing cycle; with this pipeline H = 26.
     - top bench ``threshold``; slice bench ``full``
   * - S6
     - A 3% cap on FAx1, MAJx2 and MAJx3 does not keep the ECO within 8%, since each full adder needs at least three cells.
     - medium
     - A replacement cost of 3 per full adder and 2 per half adder or majority cell, at most 4% of a level, counted at every synthesis, up to release 1.0; release 1.1 counts the stage's own rebuild at a 6% limit (W2, W4).
     - own cell check at every synthesis and placement (``make check-own``, in CI)
   * - T1
     - The seed gap's cells take about 66% of its 1,680 um2, so at the slices' 53% the gap would have to be 14.8 um wide, over the 12 um limit, and the hash may spill back into the north channel.
     - high
     - None in the floorplan: the gap's tied logic fills 0.60 of its free rows, so the top places at a target density of 0.70 (fill 0.66), and every lower target or fence tried overflows at the gap's north end. The review's fallback, the hash split by output over two gaps, was not needed.
     - run record "Seed gap density"; top routing and ``drc`` (no marker at the gap, whole top run on the frozen release)
   * - T2
     - The ring node sits between slices 3 and 4 in the ring order, but its seed words stand in the gap west of slice 3, and the wires between them cross slice 3 in a channel with no budget for them.
     - medium
     - Kept, with the crossing budgeted: the ring's 18 wires run back to the gap and on to slice 4 on the ring clock, and the transfer word (about 40 wires) crosses in the south channel under slice 3, about 304 of 450 tracks there. The review's fix, moving the node between slices 2 and 3 in the ring order, would change the register map's node numbers.
     - top global route (overflow 25)
   * - T3
     - The plan kept M7 to the area over the slices, while the gap's wiring and its via stacks need M7 in the gap.
     - low
     - The plan allows the top M1 to M7 everywhere, as the requirements do.
     - plan text
   * - T4
     - The south channel's budget named only the two streams, and the seed word's crossing had no stated delay limit.
     - low
     - The budget counts the word, and the crossing is bounded by the 1 ns maximum delay between the clocks.
     - top constraints (``set_max_delay`` between ``clk`` and ``ring_clk``)
   * - U1
     - The plan put via stacks only on the slices' pins and in the channels, not in the two wide gaps. Fed from the channels along 137 um of M5, the seed gap's cells (about 12 mA a rail) would drop 80 mV or more.
     - high
     - The gaps' M6 straps take stacks up to every M9 strap like the channels', and the plan says so.
     - top ``ir`` (seed gap 7.4 mV, run record "Top power grid")
   * - U2
     - A bump's 16 um pad cannot stand on M9, whose straps the deck bounds at 2 um, and would cut four straps of the other net.
     - medium
     - The pads stand on the pad layer above M9, outside the block, and join the three straps of their net under them by V9 arrays. Sign-off feeds the mesh at points on those straps, so the V9 drop (under 1 mV with 75 cuts a pad) is not in the figure.
     - plan text; top ``ir`` feed points
   * - U3
     - The M8 straps clear the stacks only if every M6 strap of the top keeps the slices' phase within 0.36 um, and the plan did not fix that phase.
     - medium
     - Every M6 and M8 offset of the top is taken from the slices' bottom edge (the 12 um channel) and the slice's own M6 offset, so it does not move with the slice height.
     - top ``drc`` and ``grid`` (``top_grid``)
   * - U4
     - The ring's wires back across slice 3 have no horizontal layer over the slice, since the stacks leave M7 only short bands there, and the south channel's budget did not count them.
     - low
     - The budget counts them in the south channel under slice 3, about 340 of 450 tracks.
     - top routing (no router marker, ``top_grid``)
   * - U5
     - The plan gave no drop figure for the new mesh.
     - low
     - The plan derives it: 1.35 ohm a square on M9 and 2.17 on M8, about 4 mV of mesh drop and 1.5 to 2.5 mV in a stack, within the 14 mV share.
     - top ``ir`` (9.7 mV, ``top_grid``)
   * - V1
     - Setup margin. At SS a x1 gate slows by about 6.5 ps per fF, so a chain of 25 NAND2x1 with 1.0 to 1.5 fF of local wire a net loses 23 to 32 ps at +10%, and the 550 um M5 run of the trunk 18 to 19 ps at +6%. The plan's 20 ps does not cover that.
     - high
     - The new kit was timed on the frozen layouts before the ECO ran. Sign-off reads the slice 0.3 ps worse; the layout tool reads the top's trunk into slice 7 38.5 ps worse, at +4.6 ps, and flat timing missed there by 16.4 ps. The top's ECO repairs setup to 40 ps, which covers the views' 37.4 ps at the boundary.
     - ECO stage summaries; flat timing of the ECO release (+23.3 ps at SS)
   * - V2
     - The 8% budgets of 1,950 and 3,600 instances did not follow from the requirements' sizes, and the plan did not say whether fillers count or how new cells find room in filled rows.
     - high
     - The counts are the frozen levels' own (24,436 and 45,315 cells, fillers and taps aside). The stage removes the fillers, legalizes only new and resized cells, fills again and leaves the fillers out of the share, as sign-off's figures do.
     - ECO stage summary (changed share 0.0000 and 0.0004); ``kokum_pib_eco`` goals
   * - V3
     - Hold at the slice inputs: the slice's clock insertion grows by 3 to 6 ps, the top's tree is not rebuilt, and a view read hold up to 25 ps better than flat timing when written with a driving cell. Nothing timed the ECO release flat.
     - high
     - The views are written without a driving cell, one corner a session. Flat timing of both levels now runs on the ECO release as well: hold +9.0 ps at FF, boundary hold +16.7 ps.
     - release checks of the ECO (``make check-release-eco``)
   * - V4
     - The plan said every table on M1 to M7 is raised. The rows hold spacing, coupling, area and fringe, and resistance, and the resistance-only tables hold spacings in those columns, so raising every column would shift lookups and resistance.
     - medium
     - Only the coupling and the area and fringe columns of the capacitance tables change; a check of our own compares every figure with the kit's and refuses a copy in which anything else moved.
     - ``make kit`` (kit check), ``check-case-kit``
   * - V5
     - No other target was held on the ECO release: SLVT swaps could pass 25%, added buffers raise utilization, and the chains and the four-state run were not repeated.
     - medium
     - The release checks run the cell and SLVT check, the banned-cell check, the scan shift through every chain of the final netlists, the IR share and flat timing on both releases. The four-state runs read the RTL alone, which both releases share. The macro and grid comparison has its bad inputs.
     - ``make check-release-frozen``, ``check-release-eco``, ``check-case-frozen``
   * - V6
     - The slice's ECO GDS, netlist and parasitics were never named as inputs of the top, so the top could merge the frozen slices.
     - medium
     - The top's ECO merges the ECO slice's GDS, reads the ECO slice's views, and its sign-off reads the ECO slice's report; the flat timing of the ECO release reads the ECO slice's netlist and SPEF.
     - ECO make rules; ``kokum_pib_eco`` levels
   * - V7
     - Repair in a session that starts from a database might take banned cells (an XOR2x1 sized down to XOR2xp5), and the kit has an SRAM-row flavour the ban list did not name.
     - low
     - Every ECO session bars the full-adder, half-adder and majority cells and the xp5 XOR2 and XNOR2 in every drive, the stage counts banned cells after repair and fails on any, and the flow reads only the R, L and SL libraries, so a cell of another flavour fails the cell check as unknown.
     - ECO stage (``banned_left 0``); release cell checks
   * - V8
     - The layer RC script's single estimate for all layers was not named, and M1's near-zero capacitance stays near zero.
     - low
     - The estimates' figure is raised by 1.10, the larger factor; M1 carries no signal routes here.
     - kit report
   * - V9
     - Spare cells add 1.25% of the instances and this update needs none.
     - low
     - None: the spares are kept for later functional and metal-only fixes, as the plan places them, and are not counted as changed.
     - spare cells in both final DEFs
   * - V10
     - Sign-off compares the ECO with a rebuild of the frozen release, not with what was handed over.
     - low
     - The frozen databases are rebuilt from the frozen commit, which gave the same final DEFs byte for byte at both levels (hashes in the run record), and the hand-off's manifest names each file's hash.
     - run record Kit-update ECO
   * - W1
     - The slice's height follows from the synthesized area, so a netlist that takes full adders changes the slice's outline, and the top's die area, frozen around eight slices, then leaves 2.1 um2 of room at the slice and 7 um2 at the top.
     - high
     - The slice's core is held at release 1.0's 549 rows (121.014 x 148.23 um); the floorplan script no longer reads the area.
     - floorplan check in CI (``check-floorplan-pib_slice``); sign-off ``size`` and the die-area goals of both frozen levels
   * - W2
     - A full adder rebuilt needs three cells, so the top's 1,251 full adders under the platform's list alone would cost 5,004 changes, 11% of the level, before any repair.
     - high
     - The cell check projects the ECO's share at every synthesis and placement by the stage's rebuild, and a level that projects over 6% bars FAx1. The top bars it (15.8% projected); the slice keeps its 75 full adders (1.9% with its 15 majority cells).
     - own cell check (``make check-own``, in CI), its case ``check_cells_edge`` at exactly 6%
   * - W3
     - The top's ECO repairs to a 40 ps margin for the views' optimism at the slice boundary, but nothing holds hold at the boundary, where a view read up to 25 ps better than flat timing.
     - medium
     - Flat timing of the ECO release runs in the release checks at SS and FF; the views were compared with flat timing path by path (run record "Slice views at the boundary").
     - ``make check-release-eco`` (flat timing)
   * - W4
     - The stage counted a cell that is both resized and moved once, where sign-off counts it twice, so its share could read under sign-off's; and a full adder counted as three changes where its rebuild makes four.
     - medium
     - The stage counts each kind on its own, as sign-off does, and the cell check weights a full adder or majority cell at four, a half adder at three and an xp5 XOR2 or XNOR2 at one.
     - ECO stage summary beside sign-off's figures (run record "Release 1.1 ECO")
   * - W5
     - A rebuilt carry chain is slower than the banned cells it replaces, and the new kit takes more on long wires, so a frozen level with little setup slack cannot absorb both.
     - medium
     - Each frozen level keeps at least 20 ps of setup at SS inside the level before the ECO, and the ECO places the chain's latest input on the gate nearest the output. The top's repair on extracted parasitics aims 25 ps, since the open extractor that sign-off runs reads its worst paths up to 7 ps later than the layout tool's own (run record "Hold on sign-off's extraction"); it had kept 13.2 ps before.
     - whole sign-off of both frozen levels (``slack``); ECO stage summaries
   * - X1
     - An incremental detailed route after the rewire also reroutes untouched nets nearby, clock trunks among them, and sign-off's clock_tree item compares the tree's cells, places and sinks but not its wires. The top keeps +18.2 ps of setup by sign-off; a rerouted trunk or hash net that loses more cannot be mended with spares, and a moved trunk skews hold at FF.
     - medium
     - Only the touched nets lose their wires, and the router routes them in a copy where every other signal net is special wiring; only their routes are spliced back, no clock net is touched, and a script of ours refuses a result that differs from release 1.1's ECO in any other net.
     - the stage's touched nets beside sign-off's ``nets_rerouted`` (run record "Metal-only ECO"); flat timing at SS and FF in ``make check-release-metal``; the splice script's case ``check-case-metal-splice`` in CI
   * - X2
     - A fresh synthesis of the patched RTL names gates and nets afresh, and release 1.1's ECO netlist already differs from its synthesis at every rebuilt cell and repair buffer, so a gate-level diff covers the whole fan-in of each flag and the ring node's read path, hundreds of gates against clusters of four spares.
     - medium
     - The ECO is an edit of release 1.1's ECO netlist at the named terms (one rewire and 5 spares in the slice, 11 spares at the top), and equivalence proves it against the patched synthesis.
     - sign-off ``equiv`` and ``rtl`` of ``pib_slice_metal`` and ``kokum_pib_metal``; spares by kind and cluster in the run record "Metal-only ECO"
   * - X3
     - A ring write to 0x01 is unmapped in release 1.1 and sets bit 6; changing only the read case leaves the write setting bit 6, against the register rule for a read-only register.
     - low
     - The change names the ``address_mapped`` term, which the read and write sides share.
     - patched top bench, test ``revision`` (in the run ``ring_regs+revision``): writes to 0x01 leave bit 6 clear and the value unchanged
   * - X4
     - The plan put the drop terms in a W stage after the compare. They are in the U stage, where a slot taken by the insert ahead is seen only through the one-cycle forward; a term moved ahead of it would leave bit 50 clear for the second of two back-to-back new keys of one bucket.
     - low
     - The terms stay in U, and the timing budget is read from the U-stage paths of release 1.1's slice ECO on sign-off's extraction.
     - patched slice bench, test ``flags`` (in the run ``stash+flags``): two back-to-back new keys where the first takes the last stash entry
