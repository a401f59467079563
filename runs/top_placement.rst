Top placement: channel width, the hash density cap, scan flop sizes
=====================================================================

The first top placement followed the plan: 10.8 um channels (the largest
multiple of the 5.4 um strap pitch under 12 um) and the hash capped at 30%
density over the centre 500 um of the north channel. Its own logic came from
synthesis at 40,000 cells and 11,200 flops, two and a half times the plan's
estimate. It missed by more than a period:

.. code-block:: text

   u_dispatch.u_hash0.partial[46]$_DFF_P_/D   940.22  2081.45  -1141.23 (VIOLATED)
   1  27.15  218.72  497.28  1437.14 ^ _64151_/Y (XOR2x2_ASAP7_75t_R)
   1  33.31  179.71  385.27  1822.41 ^ _64163_/Y (XOR2x2_ASAP7_75t_SL)

The hash cones were drawn out along the channel. At 30% the centre could not
hold them, so the placer pushed the cells outward, and the XOR trees ended up
driving wires of 150 um and more. Cell area per 50 um of channel read 12 to
18% in the capped centre of the north channel and 55 to 64% along the whole
south channel, which holds the seven merge nodes (6,500 flops).

Trials, one placement each, judged by slack and by a global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (aim)
     - TNS (aim)
     - Global route overflow
     - Wire
   * - 10.8 um channels, hash capped at 30%
     - -1141 ps
     - -116.7 ns
     - 155,493
     - 1.43 m
   * - hash capped at 60%
     - -1122 ps
     - -36.9 ns
     - not routed
     -
   * - no cap
     - -488 ps
     - -18.4 ns
     - 112,323
     - 1.02 m
   * - no cap, 12 um channels
     - -310 ps
     - -5.5 ns
     - not routed
     -
   * - and scan flops sized
     - -209 ps
     - -2.1 ns
     - 68,068
     - 0.93 m
   * - M8 straps moved to the gap between M6 pairs
     - -608 ps
     - -8.2 ns
     - not routed
     -
   * - fixed port budgets, reachable ends closed
     - -360 ps
     - -2.5 ns
     - not routed
     -
   * - a later RTL, one repair round
     - -956 ps
     - -4.5 ns
     - not routed
     -
   * - the same global placement, two repair rounds (present flow)
     - -221 ps
     - -1.7 ns
     - not routed
     -

The cap is off in ``flow/kokum_pib/settings.tcl`` (``hash_density 100``). The
channels are now 12 um: the channels' M6 straps and the M8 straps take the
phase of the slices' M6 pins from the channel height, so the via stacks from
the slices up to M9 still miss every M8 strap of the other net. The trunk
registers had stayed at x1, driving 26 fF with a 550 ps edge, until the scan
flops of the first threshold could be sized.

Moving the M8 straps changes no cell, yet the next placement read -608 ps:
at this fill one placement differs from the next by some hundreds of
picoseconds, so a single run ranks two settings only where they differ by
more than that. A second round of setup repair on legal places
(``repair_rounds 2``) took one placement from -956 ps to -221 ps; its worst
path had been an INVx1 driving 27 fF of channel wire (656 ps), which the first
round left.

What remains (present RTL, 38,496 cells at synthesis and 49,930 placed):

- Every endpoint that misses is a scan path that crosses the strip in the
  functional mode: ``scan_out[9]``, ``scan_out[1]`` and ``scan_out[2]`` from
  the west slices to the east edge (-221 ps with the sign-off aim, -61.6 ps
  and TNS -126 ps by the constraints alone), and ``u_slice7/scan_in[2]``
  from the west edge (-119 ps with the aim, +38 ps by the constraints).
- The worst functional paths meet with the aim: the merge nodes' output words
  (``u_merge_east2.out_word[35]``, +40 ps), the dispatch into slice 7
  (``u_slice7/ins_idx0[10]``, +64 ps) and the posting port (+149 ps). The
  hash, which missed by up to -600 ps in earlier placements, now meets, but
  the draws above show how far one placement can move it.
- The global route overflows on M2, M4 and M6 in both channels, 3.5% of the
  die above capacity and up to 262% at the north edge of slice 4 (run with
  -209 ps). Over the slices the top has M7 alone, which runs north to south,
  so every wire along the strip shares the channels' horizontal tracks.

The cell count is over the specification's cap (32,000) before placement. The
top is not closable by placement settings at this size; see the report of
this work for the RTL and plan questions. Hold, clock tree and routing were
not run.
