Slice placement: aim at sign-off, repair setup, size the scan flops
=====================================================================

The first placements of the slice RTL ran global placement (timing driven),
``repair_design`` and detailed placement, and read slack by the constraints
alone. The layout tool can also time every step as sign-off will read the
routed design (its sign-off aim, in ``tools/hooks``). Read that way, the same
placement missed by almost 0.1 ns:

.. code-block:: text

   plain reading      setup_wns_ps 19.7    setup_tns_ps 0.0
   sign-off aim       setup_wns_ps -96.9   setup_tns_ps -8405.4

The worst path was the 16-bit drop counter in the insert path
(``u_insert.queue_drops`` to ``u_insert.drops``), a chain of AND and OR gates
of about 20 levels that synthesis left just fast enough for its own estimate.

We now aim every step at the sign-off reading and add ``repair_timing
-setup`` before detailed placement, with a 20 ps margin kept for the
capacitance that the kit update adds. The flops first stayed at the size that
synthesis gave them, because the scan flops were barred from use in layout
as well. The scan flops of the first threshold (LVT) may now be sized. The
port delays of the constraints are fixed budgets, so the aim no longer lets
them grow with a missed period, and setup repair goes on to close the ends in
reach. Both readings are written to ``reports/placed_summary.txt``.

.. list-table::
   :header-rows: 1

   * - Run (slice)
     - Cells
     - WNS (aim)
     - TNS (aim)
     - WNS (constraints)
   * - repair_design only
     - 27,261
     - -96.9 ps
     - -8,405 ps
     - +19.7 ps
   * - and repair_timing, no margin
     - 27,102
     - +9.8 ps
     - 0
     - not read
   * - later RTL, margin 20 ps, scan flops sized
     - 18,796
     - +70.5 ps
     - 0
     - +133.6 ps
   * - and fixed port budgets, reachable ends closed
     - 18,991
     - +63.6 ps
     - 0
     - +225.0 ps
   * - present RTL and constraints
     - 19,048
     - +118.6 ps
     - 0
     - +188.6 ps

The first two rows are one placement of the RTL as it stood then; the last
three are later RTL, which is smaller. In the fourth row the worst end was
``scan_out[1]`` (+63.6 ps), where the last flop of a chain drives its
functional loads and the port. At present it is the way-1 hit flag of the
bucket compare (``u_insert.c_hit_way1``, +118.6 ps with the aim, +188.6 ps
by the constraints). A global
route of the placement before the last row had no overflow (16% of the
tracks). Hold, clock tree and routing were not run.
