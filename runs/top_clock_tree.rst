Top clock tree: hold at the slice boundary and in the merge buffers
===================================================================

The first top run through ``flow/cts.tcl`` stopped in hold repair with the
repair out of buffers (RSZ-0060): after the tree, 5,669 hold misses at FF
(worst -217 ps) and 72 setup misses at SS (worst -106 ps), with the channels
88% full. The hold paths, read before anything was changed (FF, with the
sign-off aim; 3,084 failing ends, TNS -55.1 ns, and 485 ends, -11.0 ns, by the
constraints alone):

.. list-table::
   :header-rows: 1

   * - Paths
     - Ends
     - TNS
     - Cause
   * - slice ``pst_*`` outputs into the merge landing registers
     - 1,447
     - -19.7 ns
     - outputs straight from slice registers, one mux at the top, about 340 ps of each clock path not shared
   * - shifts inside a merge buffer, entry to head
     - about 480
     - -6.1 ns
     - the tree taps the clock gates from branches that split near the root, 170 to 190 ps not shared at FF
   * - ``rec_*`` inputs
     - 194
     - -11.2 ns
     - the reference register taken early and the port register late, about 32 ps of derate spread
   * - ring-side seed words
     - 187
     - -9 ns
     - mostly scan paths between words

The data on the failing paths is 10 to 40 ps: the loss is early and late derate
on clock paths that share little, and the aim's added hold, not a badly
balanced tree. The tree is balanced at SS (registers within 3.5 ps standard
deviation) but less so at FF (8.6 ps), since the east branches carry 132 ps of
wire delay at FF against 90 ps in the west.

Changes, each kept for a measured gain:

- After setup repair, each slice gets up to four buffers in front of its
  ``clk`` pin, one at a time, and a buffer stays only where it betters the worse
  of hold into and hold out of that slice while setup out of it keeps 10 ps
  (``reports/cts_block_offsets.txt``); 23 buffers in all.
- The HB delay cells (HB1xp67 to HB4xp67, RVT) are freed for hold repair alone.
  At FF an HB4xp67 gives 2.6 times the delay of a BUFx2 in 1.4 times its width.
  The platform bars every xp drive, and the kit update bans none of these.
- The hold margin is 0, since the sign-off aim already holds what switching
  neighbours take.

Tried and dropped: an own level trunk to the slice pins with a common delay in
front of the register tree (the same hold cells, setup -95 ps), registers
grouped by region behind their own buffers (hold -133 ns), a feeder buffer in
front of each merge buffer's clock gates (the landing registers became late,
hold -126 ns), input port registers hung one level up the tree, and the tree
builder's distance, skew and corner options (no gain).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - This change (``build/ht``)
   * - hold WNS at FF, aim (constraints)
     - +4.7 (+6.4) ps
     - +5.0 (+6.7) ps
   * - setup WNS at SS, aim (constraints)
     - -196.7 (+7.0) ps
     - -187.5 (+46.7) ps
   * - cells added by hold repair
     - 10,327
     - 7,283
   * - cells in all, utilization
     - 52,069, 86.83%
     - 49,048, 86.66%
   * - global route overflow after the tree
     - 2,736
     - 763

A clean build of commit ``219438e`` gives the same figures after the tree.

``clk`` reaches the top's registers at 563 to 577 ps at SS and the slices' pins
at 325 to 374 ps, to which each slice adds its own 250 ps; skew at the port
registers is 6.6 ps at SS and 8.0 ps at FF against sign-off's 50 ps.
``ring_clk`` reaches its registers at about 600 ps at SS over the 1 mm from
the west pin.

Open: the top does not route. Global route overflows by 763 after the tree
(M2 225, M4 286, M6 244), worst at the north centre near (517.6, 163.0) um,
where 965 of the 7,832 hold cells stand. A detailed route tried before the
route stage stopped on overflow left 10,412 markers, mostly M5 and M6 shorts at
the slices' north edge, and extraction refused it. The aim's setup miss
(-187.5 ps) is set by the top's own scan ports (``scan_out[34]``,
``scan_in[34]``): the chains are cut in tree order, which leaves chain ends far
from their edge ports against the 100 ps functional budget. The delay cells
have not been through routing or DRC at the top.

After the tree: what fills the north centre
-------------------------------------------

442 of the 448 congested gcells after the tree are horizontal, in the north
channel between x = 490 and 540 um, worst at the east edge of the seed gap. The
tree stage added 802 hold cells there, 50 clock buffers and the port buffers;
setup repair's buffers stayed at about 300. Of the hold cells, 454 serve
``u_dispatch.port_key*`` from the ``rec_key*`` ports, 137 ``port_off*`` from
``rec_off*``, and about 190 the trunk launch registers after the hash. A record
port path at FF counts from a reference clocked at 330.5 ps with the early
derate, while its port register sits 17 levels deep at 385.6 ps with the late
one, so each bit lacks about 62 ps and gets two HB4 and one HB3 under the
record pins.

Trials on the same placement (``build/hp``), global route after the tree:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Setup at SS, aim (constraints)
     - Hold at FF, aim
   * - none
     - 763
     - -187.5 (+46.7)
     - +5.0
   * - an HB4 delay cell as the port buffer of ``rec_key*`` and ``rec_off*``
     - 482
     - -138.0 (+33.0)
     - +2.1
   * - HB4 as the only hold cell
     - 1,086
     - -195.4 (+46.9)
     - +5.1
   * - both
     - 420
     - constraints -7.6
     - not read
   * - port registers clocked two tree levels earlier
     - 1,658
     - -184.5 (+56.5)
     - -95.7
   * - layer adjustment 0.20 instead of 0.25 (for scale only)
     - 134
     - not read
     - not read

Runs that change a few hundred cells moved the overflow by up to 300 either
way, so the 482 of the port delay cells lies within that spread, and its hold
and setup margins are smaller. It is not adopted. The overflow that stops the
top's routing stays open: what remains at x = 500 to 530 um is the record
ports' and the trunk launch registers' hold cells beside the trunks
themselves.
