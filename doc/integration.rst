Kokum-PIB integration notes
===========================

Kokum-PIB is delivered as one hard block, ``kokum_pib``, that holds eight copies
of the hardened slice ``pib_slice``. The chip carries four of these blocks and
deals chunks to them in turn. These notes cover what chip integration needs
beyond the ports and registers, which are specified in the interface note
(Kokum-PIB interface).

Placement and pins
------------------

The block is a strip of 1,016 x 172 um, meant to sit between the capture
engine to the north and the storage writer to the south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, centre
     - ``clk``, ``rst_n``, ``rec_*``, ``cap_close_req``, ``cap_ready``
   * - south, centre
     - ``post_valid``, ``post_hdr``, ``post_last``, ``post_data``
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_i_valid``, ``ring_i_data``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 0 to 15 (slices 0 to 3), ``scan_in`` bits 32 to 37
   * - east
     - ``ring_o_valid``, ``ring_o_data``, ``scan_in`` and ``scan_out`` bits 16 to 31 (slices 4 to 7), ``scan_out`` bits 32 to 37

The pin order along each long edge is written by the flow into the block's LEF
(``make abstract``), which is the reference for routing to the block.

Signals of the block route on M1 to M7, and over the slices on M7 alone. M8 and M9
carry power: the block's supply mesh ends on M9, where the chip's bump array
feeds it at most 50 um apart per rail.

Clocks and resets
-----------------

``clk`` is the 1.0 GHz core clock and ``ring_clk`` the 125 MHz ring clock; the
two are asynchronous, and every crossing is inside the block. Both resets may
assert asynchronously and are synchronized inside. Each reset alone has the
outcome that the interface note states; in particular the block answers a core
reset with a reset trailer and holds ``cap_ready`` low until the ring's values
have been taken again.

Timing at the ports (functional mode, from the mean clock arrival):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``rec_*`` in
     - 400 ps
   * - ``cap_*`` out
     - 500 ps
   * - ``post_*`` out
     - 450 ps
   * - ``ring_*`` in and out
     - 3.6 ns on ``ring_clk``
   * - every port in scan shift
     - 3.0 ns at 100 MHz

Register ring
-------------

Blocks on one ring are chained ``ring_o`` to ``ring_i``. Inside a block the hop
counts 0 to 8 reach slice 0 to 3, the top node and slice 4 to 7; a frame for the
next block carries a hop count 9 higher. Frames must be separated by at least one
idle cycle. The register map is in the interface note.

Test
----

Every flop is on a scan chain except the reset synchronizers. ``test_mode`` is 1
and ``scan_en`` controls shift in the scan modes, and both clocks then run at up
to 100 MHz. The 38 chains are listed in the interface note with the clock of
each. SRAM accesses are held off while ``scan_en`` is high, so the arrays keep
their contents through shift.

Hand-off views
--------------

The hand-off is the GDS, the LEF abstract, Liberty views at the slow, typical
and fast corners, the final netlist, the extracted SPEF and the SDC of each mode,
for the slice and the top, of the frozen and the ECO releases, with the ring's
register map and the pin order of both long edges. The flow builds the slice's
LEF and Liberty views from its placed database today (``make abstract``); the
GDS, final netlists and SPEF follow from the routing stages, which the flow does
not have yet (see the README).
