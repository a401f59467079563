CI checks of the slice: equivalence, floorplan and scan
=========================================================

``make ci-flow`` places the slice, stops the global placement stage on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply, runs the floorplan and scan check on the legal
placement, and proves the netlist of global placement (scan flops stitched)
equal to the RTL. The whole target took 22 s after synthesis, and 75 s from
the RTL.

Equivalence
-----------

The first jobs named every register free and took an x in the reference as
a value that the netlist has to match. Both the synthesized and the placed
netlist then ended after 11 to 13 minutes with no answer (exit 2), some 900
registers of the reference left unrelated. The lines are in
``tools/logs/equivalence.txt``.

The reference holds an x where the walker reads past the end of its
three-word descriptor array (``rtl/pib_walker.sv``, the findings name it).
With that x taken as a don't-care, as the reference's findings ask, the
synthesized netlist was proved in 16 s and the placed one in under a minute.
The rule now reads the findings and chooses the don't-care only where they
name an x, an undriven net or a case pragma.

To see the check fail, one NAND2 of the placed netlist was changed to an
AND2 in a copy of the job (``build/pib_slice/equiv_bad``). The checker found
them not equivalent (exit 1) in 9 s, so the rule fails.

Stage checks
------------

Two copies of the slice constraints under ``build/pib_slice/check_bad`` stop
the global placement stage, as they should. One line that names a port
``ins_missing`` gives ``constraint: ... port 'ins_missing' not found`` in
``reports/ci_checks.txt``, and a copy without the status output delays gives
``timing: ... 2 unconstrained endpoints`` (``sl_full``, ``sl_idle``). An
illegal macro and an unconnected supply were not provoked.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` first ran on a flow bring-up design that was
smaller than the slice. It failed on the utilization (45.2% against 53%), as
it should, and also on end caps inside the keep-out beside the bottom row of
two SRAMs. Halos set on the macro instances were not honoured in the first row
by the tap placement, so the rows are now cut by one halo for all macros, as
wide as the pin-side keep-out, and a row more above and below.

On the present slice it passes. To see it fail, a copy of the placed DEF with
the sort SRAM mirrored (``build/pib_slice/check_bad``) gave:

.. code-block:: text

   FAIL u_sort_ram.u_ram has its pins against the die edge
   check_floorplan: 1 faults

The chain trace first reported broken chains on the real placement, because
repair puts buffers and inverter pairs between a flop and the next SI pin and
the trace stopped at output ports that a chain flop also drives. It now
follows buffers and inverters and ends a chain only where no SI follows.

Not checked here: hold, the clock tree, routing and the shift mode, which the
flow does not reach yet.
