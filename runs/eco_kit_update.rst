Kit-update ECO at both levels
=============================

The kit update bans seven cells in every Vt and raises the capacitance of M1
to M3 by 10% and of M4 to M7 by 6%. We took the frozen release through it by
the ECO stage, slice first and then the top with the slice's ECO views
(``make eco-pib_slice eco-kokum_pib``, 8 threads, on the frozen databases of
commit ``2a19ed5``'s flow, which a rebuild from the current commit gives again
with the same final DEFs, SHA-256 ``1264c3de...`` for the slice and
``3f5c8ae0...`` for the top).

The technology LEF holds no capacitance statement on any layer, so the update
lands in the extraction rules and the layout tool's layer RC settings. OpenROAD
extracts 7.9% more net capacitance from the frozen slice with the new rules
and 7.1% more from the top. No banned instance was found at either level, as
the frozen cell check expected.

Timing by the ECO stage, which reads the layout as the repair stages do (SS
for setup and FF for hold, ps):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Old kit, setup / hold
     - New kit, before repair
     - After the ECO
   * - slice, func
     - +150.8 / +9.4
     - +149.3 / +9.6
     - +149.3 / +9.6
   * - slice, shift
     - +4,865.2 / +9.4
     - +4,851.8 / +9.6
     - +4,851.8 / +9.6
   * - top, func
     - +43.1 / +9.0
     - +4.6 / +9.0
     - +44.7 / +9.0
   * - top, shift
     - +911.8 / +9.0
     - +909.3 / +9.0
     - +909.3 / +9.0

At FF setup moved by at most 2 ps and hold at SS not at all. The slice breaks
no limit under the new kit, so its ECO changes no cell and rewrites its
database as it was: its final DEF equals the frozen one byte for byte.

The top's worst end under the new kit is the trunk into slice 7
(``u_slice7/ins_off0[27]``), a long channel wire. Flat timing of both levels
with their new parasitics missed there by 16.4 ps at SS, because the slice
views read the boundary better than flat timing (37.4 ps on the frozen
release's worst boundary path). The top's ECO therefore repairs setup to a 40 ps
margin. It resized 19 cells and added, removed and moved none, a changed share
of 0.04% against the 8% allowed; 42 nets were rerouted with no router fault.
By instance name the resized cells sit in the top's own logic (1), the
control (1), the dispatch (2) and the channel logic at slices 0, 2, 5, 6 and 7
(3, 2, 5, 2, 3).

.. list-table:: Sign-off and flat timing
   :header-rows: 1

   * - Figure
     - Slice, frozen
     - Slice, ECO
     - Top, frozen
     - Top, ECO
   * - setup at SS
     - +153.7 ps
     - +153.4 ps
     - +62.2 ps
     - +48.9 ps
   * - hold at FF
     - +8.9 ps
     - +9.1 ps
     - +8.9 ps
     - +9.0 ps
   * - flat timing, setup at SS / hold at FF
     - -
     - -
     - +27.0 / +9.0 ps
     - +23.3 / +9.0 ps
   * - changed share (sign-off)
     - -
     - not measured
     - -
     - 0.05% (19 resized, 2 moved)

The slice's ECO sign-off stops in its frozen check with "frozen.start is the
final layout itself", since the ECO's DEF is the frozen one, and its goal on
the changed share then has no figure. Both stand as 'tool:' rows on the
pending list, and the ECO stage's own count (no cell changed) and the
comparison of macros, pins, outline and supply nets with the frozen DEF stand
in. The top's frozen check compares the two DEFs and passes.

Not run: a metal-only change with the spare cells, which this update did not
need.
