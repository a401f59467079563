Slice views at the boundary
===========================

The top is timed through the slice's timing views, and our flat timing links
the slice's netlist and parasitics into every slice instance instead. On
release 1.0 the views read the top's worst boundary path 37.4 ps better than
flat timing at SS, and hold up to 25 ps better at FF. The top's ECO repaired
setup to 40 ps to cover the gap, and the frozen flow did not.

We set the two readings of the same paths side by side on release 1.0's
layouts (the build of the clean-checkout run ``clean_93d4526``, views written
again by ``flow/abstract.tcl`` one corner a session, 4 threads).

Cause
-----

Everything outside the slice agreed. On the worst boundary setup path at SS,
``u_dispatch.u_trunk_east.key0_out[50]`` into ``u_slice7/ins_key0[50]``, the
arrival at the slice pin (1,361.1 and 1,361.0 ps), the clock at
``u_slice7/clk`` (1,380.8 and 1,380.7 ps), the pessimism removal (11.6 ps) and
the uncertainty (30 ps) were the same. Inside the slice, flat timing derates
the data path to the first register late (182.2 ps, 173.5 without derate) and the
slice's clock tree early (223.8 ps, 235.6 without), with 15.9 ps of setup:
-25.7 ps in all. The view's setup value was -46.2 ps, the same sum without
derate. The difference, 20.5 ps, is 5% of the 173.5 and 235.6 ps.

The views had been written without derate, because the top applies its own to
every arc of the model. It does so to delay arcs, but a view's setup and hold
checks hold the slice's clock latency and its path to the first register
inside them, and the top cannot derate those. Hold at FF showed the same 5%
(11.5 ps on ``u_slice4/ins_key0[17]``), and the ring inputs, behind the
longest clock tree, showed the largest gap (37 ps). Output paths agreed within
1.6 ps. Input slew, the boundary wires, the port load of the views and the
memory derate changed nothing.

Fix
---

The views' constraints set the slice's 5% cell and net derates. The writer
puts them into the views' setup, hold, pulse width and minimum period values
only, and writes every delay arc and clock tree delay as before, so the top
derates those once. The layout view is unchanged.

.. list-table:: Release 1.0's layouts, func mode, views less flat (ps)
   :header-rows: 1

   * - Figure
     - Views as released
     - Views with the derates
   * - worst boundary setup at SS (flat +27.0)
     - +47.5
     - +27.0
   * - worst boundary hold at FF (flat +16.6)
     - +28.3
     - +16.6
   * - 20 worst setup paths at SS
     - -1.3 to +22.5, 15 over 10
     - -1.3 to +0.3
   * - 20 worst hold paths at FF
     - +10.1 to +11.8, all 20 over 10
     - -0.5 to +1.5
   * - every slice pin, any check and corner
     - up to 37.6
     - -4.4 to +3.9

Flat timing now writes the worst setup and hold path through each slice pin
in the flat and views sessions, and ``make boundary-table`` writes the table
of the 20 worst each way from them (``scripts/timing/boundary_table.py``). The
release checks write it for both releases, and it refuses a missing or
unparsed report and one with no path of a check (``check-case-boundary``, in
CI).

Release 1.1
-----------

The frozen release checks of the clean-checkout run ``clean_832fab7`` wrote
the table for release 1.1 (``runs/boundary_paths_release_1_1.rst``, generated
by ``scripts/timing/boundary_table.py``, copied from that run's build). In
``func`` no path of the 20 worst each way, setup at SS and hold at FF, is more
than 10 ps apart, and the worst boundary path reads 0.1 ps (setup at SS) and
1.8 ps (hold at SS) apart over all slice pins. In ``shift`` 8 of the 20 worst
setup paths are more than 10 ps apart, all on ``scan_en`` (below).

.. include:: boundary_paths_release_1_1.rst

Not fixed
---------

In ``shift`` the setup on ``scan_en`` still reads 111.6 ps better through the
views at SS and 73.1 ps at FF (159.1 and 97.4 before), on paths with more than
4.2 ns of slack. That path runs from ``ring_clk`` to ``clk`` registers under a
latency-free maximum delay: flat timing leaves out the slice's clock latency,
and the view has it inside its setup value. One view cannot serve that bound
and the normal checks, so it stays.

The views' clock pulse width and minimum period now carry the derate (71.6 to
96.2 ps and 755 to 803 ps at SS); the top checks neither against a limit near
them.
