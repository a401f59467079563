Slice first full pass: clock tree, routing, GDS and a whole sign-off run
=======================================================================

The slice went from placement through the new stages (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/finish.tcl``) to GDS, then through one whole
``signoff run`` (out folder ``slice_full1``, commit ``13ec7df`` for the flow,
the RTL as at ``8723609``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS, aim (constraints)
     - Hold WNS at FF
     - Other
   * - placed
     - 21,047
     - +131.6 (+199.0)
     - not timed
     - utilization 53.4%
   * - clock tree
     - 26,871
     - +25.9 (+121.8)
     - +4.6 func, +4.2 shift
     - clk latency 251 to 266 ps, skew 14.6 ps, 4,738 hold buffers
   * - routed, SRAMs abutted
     - 27,491
     - +58.0 (+129.6)
     - +7.3
     - 8 router markers, no antenna fault
   * - routed, SRAM stacks 0.54 um apart
     - 26,545
     - +30.9
     - +5.8
     - 0 router markers, utilization 56.3%

Causes and fixes on the way:

- The chains had been stitched by location before the tree existed, so
  neighbours in a chain sat on distant branches and the 5% derates broke about
  7,700 shift paths for hold. ``flow/scan_reorder.tcl`` now walks each clock
  tree from its root and cuts the walk into that clock's chains; the misses
  fell to about 1,270 and hold repair finishes. The own scan shift check passes
  on the reordered netlist (4 chains, 8,840 flops).
- An SRAM clock pin (25 fF) hung straight on a leaf slowed the whole leaf.
  Each SRAM gets its own buffer on the leaf's parent net. LVT clock buffers
  took the latency from 342 to 252 ps.
- Sign-off failed 12 inputs without a buffer in front of their logic, because
  port buffering is skipped under the layout tool's sign-off aim. The clock tree
  stage inserts one per input.
- ``scan_en`` to the scan flops' SE pins missed hold in shift mode, which the
  flow could not see while it timed func alone. Both modes are now timed
  together after the tree.
- The offset SRAMs of the third column abutted the SRAM below them, so their
  ``rd_out[0]`` pins had no legal access: the 8 router markers. Stacked SRAMs
  now stand 0.54 um (two rows) apart, and the router leaves none.

Most of the remaining 4,700 hold buffers sit on SRAM inputs, which need about
50 ps of hold each.

The whole sign-off run ``slice_full1`` passed 27 checks and failed two:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup_slack_ns=0.10933 hold_slack_ns=0.010232
   PASS  ir           2 of 2 items passed     ir_drop_pct=0.772 (limit 1.0)
   PASS  drc          3 of 3 items passed     (39 of 195 windows drawn)
   PASS  lvs          7 of 7 items passed     (no LVS deck for asap7: metal traced to pins)
   PASS  routing      5 of 5 items passed
   PASS  mutants      2 of 2 items passed     28 of 30, 20 of 20
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=ring,seed=11: BENCH FAIL at 4232.370 ns: ring hop ff left as be
         fail final/test=ring,seed=11: (the same)
   ERROR record       runs/signoff.csv has no row for pib_slice
   SIGNOFF FAIL pib_slice (not signed off): 27 passed; failed: gatesim, record

The gate-level failure is the same on the synthesized and on the final netlist,
so its cause lies before the layout. The power figure is 53.1 mW, of which
48.4 mW is the SRAMs' stated power, and the clock latency 254 ps with 20 ps of
skew. The sign-off notes that every path through an SRAM is an estimate, since
the SRAMs have a typical timing view only.

Second whole run
----------------

The gate-level failure came from the simulator, not the netlist: Verilator
5.046 left the gates fed only by interface signals that the bench's class wrote
at their values from time 0, so the ring node's hop decode never changed. The
bench now drives the slice from module copies of those signals, and the slice's
assertions wait for their unit's first reset (commit ``bcccaa2``; the netlists
synthesize byte for byte as before, so the layout stands). The whole run
``slice_full2`` on that commit, with ``--record``, wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  slack        setup_slack_ns=0.109328 hold_slack_ns=0.010232
   PASS  ir, drc, lvs, routing, clocks, electrical, mutants, coverage, equiv, rtl
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pib_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc check ran the deck on 39 of the die's 195 windows, and the SRAMs' paths
are estimates from their typical views, as the sign-off notes say.
