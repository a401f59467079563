Metal-only ECO
==============

Release 1.2 changes two functions by metal alone on release 1.1's ECO
databases: a dropped new key sets every trailer flag whose condition holds,
and the top ring node maps ``REVISION`` at 0x01 (Kokum-PIB plan, Metal-only
ECO). The stage (``make metal-pib_slice metal-views metal-kokum_pib``) edits
release 1.1's ECO netlist at the named terms with spares found by query,
routes only the touched nets with every other signal net held as special
wiring, splices their routes into the edited layout and times the result on
the open extractor with the kit update's rules, as sign-off extracts. The
figures below come from the clean-checkout run ``clean_592ece7`` (``make
signoff`` on a fresh clone of commit ``592ece7``, 8 threads), whose release
1.1 DEFs equal the signed-off ones (``0664cb2e...`` slice ECO,
``3628b65e...`` top ECO) and whose metal DEFs equal the development build's
(``bd92a4c4...`` slice, ``89e01c3e...`` top); the first edits that were
replaced name their commits.

.. image:: kokum_pib_metal.png

The picture shows the top around the ring node, in the gap between slices 2
and 3, with the spares that the edit took in the first colour.

Edit
----

.. list-table:: Gates changed, by level
   :header-rows: 1

   * - Level
     - Term
     - Change
   * - slice
     - no slot (flag bit 2, trailer bit 50)
     - A3 of the flag's AO32 (``_24266_``) moves from ``key_room`` (``net2049``) to the term's reset input (``net2026``), which A1 already reads
   * - slice
     - offset (flag bit 1, trailer bit 49)
     - A of the flag's drop AND3 (``_21755_``) moves from ``~key_drop`` (``_11792_``) to ``NAND2(~found, NOR2(key_room, NAND2(c_valid, ok)))``, and B from ``_11795_`` to ``NAND2(new_key & ~slot_free, ok)``, where ``ok = NOR2(~offset_room, ~block_free)``
   * - top
     - ``address_mapped``
     - A of the OR5 that sets bit 6 (``_37132_``) moves from the old term (``_14679_``) to ``INV(AOI22(nibble, bits 7:4 zero, old term))``, where the nibble is 0x1 by two AOI22 and an OAI22
   * - top
     - read data
     - D of ``frame_word[1]`` and ``frame_word[8]`` moves to ``INV(OAI22(old D, read strobe at 0x01))``, the strobe by an AOI22 and an OAI22

Each edit checks the master and connections of every gate it touches in
release 1.1's netlist before it changes one. In the slice the late inputs
(``found`` and the forwarded slot state) enter the last new gate before the
flag's drop AND3. A first slice edit put them through three spares ahead of
the flag's OA21 instead (``NAND2``, ``OAI21``, ``NAND2`` into A1, 149 ps on
the U-stage path, +260.1 ps left); it signed off but did not follow the
plan, and was replaced. At the top a NAND2 is an AOI22
and a NOR2 an OAI22 with each input on both pins of a pair, because the
clusters of the gap beside the ring node hold AOI22, OAI22 and inverters
only. A first edit took NAND2 and NOR2 spares from the north channel, up to
95 um off, and sign-off's electrical check failed it on 21 pins (worst slew
0.554 ns at SS on ``spare_120_0/B``, against 0.32). The stage's timing step
now fails on any slew or capacitance violation beyond release 1.1's.

.. list-table:: Spares used, by kind and cluster
   :header-rows: 1

   * - Level
     - Gate
     - Spare
     - Cluster at (um)
     - From the logic it joins (um)
   * - slice
     - room or slot (B)
     - NAND2x1 ``spare_29_0``
     - 29 (36.6, 82.4)
     - 13.1
   * - slice
     - room or key (A)
     - NAND2x1 ``spare_24_1``
     - 24 (37.0, 67.5)
     - 20.1
   * - slice
     - key early
     - NOR2x1 ``spare_24_2``
     - 24 (37.2, 67.2)
     - 8.8
   * - slice
     - valid and room
     - NAND2x1 ``spare_36_0``
     - 36 (51.6, 97.5)
     - 28.8
   * - slice
     - offset room and block
     - NOR2x1 ``spare_29_1``
     - 29 (36.9, 82.4)
     - 8.7
   * - top
     - word 1 set, clear
     - INVx2 ``spare_85_2``, OAI22x1 ``spare_85_1``
     - 85 (379.0, 136.1)
     - 11.0, 6.8
   * - top
     - word 8 set, clear
     - INVx2 ``spare_79_2``, OAI22x1 ``spare_82_1``
     - 79 (379.6, 104.0), 82 (379.0, 119.6)
     - 4.1, 3.5
   * - top
     - read strobe, address other
     - OAI22x1 ``spare_88_1``, AOI22x1 ``spare_88_0``
     - 88 (379.0, 152.0)
     - 19.4, 5.3
   * - top
     - mapped, unmapped
     - INVx2 ``spare_88_2``, AOI22x1 ``spare_85_0``
     - 88, 85
     - 8.6, 14.7
   * - top
     - nibble one, high, low
     - OAI22x1 ``spare_113_0``, AOI22x1 ``spare_115_1``, AOI22x1 ``spare_82_0``
     - 113 (358.6, 166.3), 115 (391.0, 166.3), 82
     - 38.8, 32.8, 36.2

The distance is from the spare to the mean place of the cells on the nets it
joins (a net's driver, or the cells already on a net of the edit). The slice
keeps 202 free spares of 207 and the top 395 of 406.

Routing
-------

.. list-table:: Touched nets against sign-off's rerouted nets
   :header-rows: 1

   * - Level
     - Touched by the edit
     - Routed
     - Tie nets left with the tie alone
     - Sign-off ``nets_rerouted``
   * - slice
     - 17
     - 16
     - 1
     - 17 (``pib_slice_metal``)
   * - top
     - 26
     - 24
     - 2
     - 26 (``kokum_pib_metal``)

In the held copy the held nets are special wiring, which has no line ends
of its own, so the router cannot see the end-of-line rules of a held wire.
The top's first route broke them in two places: ``net6016`` (the read
strobe inverted, which gained a load) against ``net6136`` on M4 at (376.6,
101.5) um, and ``metal_revision_nibble`` against ``net685`` on M5 at (377.3,
148.4) um, six markers in sign-off's routing check (``Lef58EolKeepOut``,
``Lef58SpacingEndOfLine``, ``Metal_Spacing``). The stage now has the router
check the spliced layout, which found the same six markers, and turns each
one that names a touched net into a keepout for the next route of the
touched nets. The second round, with six keepouts, leaves no violation; the
slice's first round has none.

The splice script compared each result with release 1.1's ECO DEF: the
components, pins and special nets are equal line for line, and the only
changed entries of the NETS section are the touched nets'. No clock net is
among them. In the held copy, the router's report lists 24,737 (slice) and
47,047 (top) violations between held nets, which special wiring draws
without the end extensions and minimum areas of their own wiring; none names
a touched net, and the spliced layout, where the held nets are their own
wiring again, is clean in sign-off's DRC.

Timing
------

Both sides read the open extractor's parasitics with the updated rules
(``metal_timing.tcl``), before the edit on release 1.1's ECO DEF and after it
on the spliced one.

.. list-table:: The level's worst slack and the changed paths (ps)
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - After
   * - slice
     - setup at SS, worst
     - +107.5
     - +105.8
   * - slice
     - hold at FF, worst
     - +8.6
     - +8.6
   * - slice
     - ``flags[1]`` (U stage), setup at SS / hold at FF
     - +298.3 / +52.4
     - +293.8 / +52.5
   * - slice
     - ``flags[2]`` (U stage), setup at SS / hold at FF
     - +372.3 / +46.1
     - +366.0 / +78.7
   * - top
     - setup at SS, worst
     - +18.3
     - +18.3
   * - top
     - hold at FF, worst
     - +6.5
     - +6.2
   * - top
     - ``ring_o_data[6]`` (bit 6), setup at SS / hold at FF
     - +7112.3 / +48.3
     - +7112.2 / +48.3
   * - top
     - ``frame_word[1]`` (read word), setup at SS / hold at FF
     - +6137.7 / +42.8
     - +6058.7 / +59.6
   * - top
     - ``frame_word[8]`` (read word), setup at SS / hold at FF
     - +6134.1 / +56.7
     - +6016.8 / +84.8

The offset flag's U-stage path loses 4.5 ps at SS, since its late inputs
pass one spare NAND2 where they passed an inverter, and keeps 293.8 ps. The
slice's worst setup moves 1.7 ps, at ``offsets_stored[10]``, which reads
``~offset_room`` and ``~block_free`` beside the new NOR2. The top's worst hold moves 0.3 ps: the
new wires run beside a branch of the clock trunk in the gap, whose wires are
unchanged, and their coupling slows that branch at the capture side of
``u_top_ring.u_cfg_push.received[6]``. The first top edit, with its long
north-channel wires, had cost 1.3 ps there.

Both levels sign off in ``clean_592ece7``: ``pib_slice_metal`` SIGNOFF
PASS, 29 checks, setup +112.0 ps and hold +8.8 ps, as release 1.1's ECO;
``kokum_pib_metal`` SIGNOFF PASS, 30 checks, setup +17.9 ps and hold +6.2
ps, 0.3 and 0.4 ps below release 1.1's ECO. Their recorded figures came from
whole ``--record`` runs of the development build, which the clean run's
record checks matched. Sign-off excerpt::

  SIGNOFF PASS pib_slice_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS kokum_pib_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
  frozen: ports, pins, pin_order, outline, clock_tree, base_layers 0 changes (both)
  goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0, both)
  figures: nets_rerouted 14 (slice), 26 (top)

The flow's reading against sign-off's (``make correlate-LEVEL_metal``,
generated into Flow against sign-off, ``correlation_pib_slice_metal.rst`` and
``correlation_kokum_pib_metal.rst``):

.. list-table:: Worst slack, flow against sign-off (ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - slice
     - +105.8 against +112.0 (-6.2)
     - +8.6 against +8.8 (-0.2)
   * - top
     - +18.3 against +17.9 (+0.4)
     - +6.2 against +6.2 (0.0)

At the top the two agree within 0.5 ps on every one of the ten worst setup
and hold endpoints at SS. In the slice the flow reads the ten worst setup
endpoints (``drops[*]`` and ``offsets_stored[*]``, counts after the key
compare) 0.5 to 6.8 ps slower than sign-off, over the 5 ps asked at five of
them. The flow read release 1.1's ECO the same way before the edit (+107.5
against +112.0, -4.5 ps at ``drops[5]``), and the edit adds 1.7 ps at
``offsets_stored[10]`` in the flow's reading, which sign-off reads at
+112.6 ps. On ``drops[5]`` the two path reports agree cell by cell, in
input slew, load and the clock sides, but for the OA331 ``_21729_`` near the
end, which the flow reads 4.3 ps slower (64.5 against 60.2 ps) with the same
22.8 ps input slew and 2.34 fF load. Its A1 and B1 share one net, and the
cell's Liberty gives the arcs from A1 and B1 by the state of the other
inputs (``when`` conditions); the two timers take a different one of those
arcs. The gap is the timers' own, and the edit does not widen it; hold
agrees within 0.2 ps.

Release checks
--------------

``make check-release-metal`` passed in ``clean_592ece7``: IR share 1.73%
VDD and 1.46% VSS of 3% (slice 0.48% and top 1.25% VDD); no banned cell, SLVT 0.01% (slice) and 4.60%
(top); every signal pin as release 1.0 placed it; every chain of both metal
netlists shifted; every cell, macro, pin and supply net as in release 1.1's
ECO; the long edges' pin order as the frozen top's. Flat timing of both
levels on the metal parasitics reads +18.3 ps of setup at SS and +0.4 ps of
hold at FF in both modes, its worst hold path from
``u_control.close_request`` to the output ``cap_close_req``, which the edit
does not touch; the slice views read the 20 worst boundary paths of func
and of shift hold within 0.1 ps of flat. Every rerouted net lies on paths
that flat timing read at FF with the rest, so none reads below +0.4 ps
flat. The metal parasitics come from the open extractor, where release
1.1's flat checks read the layout tool's extraction (+1.73 ps on the same
path in the frozen release, +8.45 ps worst in its ECO); release 1.1's ECO
was not timed flat on the open extractor.

Function
--------

The patched benches pass on the patched RTL (``make check``'s
``metal-function-LEVEL``) and on both metal netlists (sign-off ``gatesim``
in the whole runs above, 24 of 24 runs each). Run on release 1.1's ECO
netlists with the same configuration (``signoff run
signoff/LEVEL_metal.toml --only gatesim -D layout=build/LEVEL_eco``), each
fails at its new case alone, from every start, and passes on the patched
synthesis:

.. code-block:: text

   pib_slice_metal: FAIL gatesim 23 of 24 items passed
     fail final/test=stash+flags,seed=7: BENCH FAIL at 19840.370 ns: STATUS read
     00000801, flags 0101 expected
   kokum_pib_metal: FAIL gatesim 23 of 24 items passed
     fail final/test=ring_regs+revision,seed=6: BENCH FAIL: ring frame 'write node 4
     address 01' byte 2 is fd, expected bd (mask ff)

At the top, sign-off simulates the slices as their (patched) RTL, so the
flag change shows only in the slice's run. Equivalence proves both metal
netlists against the patched synthesis (``equiv`` and ``rtl``, 6 of 6 each).

Not run
-------

- No repair ran: no setup, hold, slew or capacitance miss arose, so no spare
  buffer was needed.
- The held copy's own violations were not checked one by one; the spliced
  layout's DRC in sign-off stands for them.
- The top bench's failures print ``BENCH FAIL`` and exit 0, so only the
  sign-off command's reading of the text catches them; a script that reads
  the exit code alone would not.
