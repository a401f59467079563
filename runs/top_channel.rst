Top north channel: where the overflow comes from
================================================

Commit ``f3d0ff0`` placed the top with the slices' chains leaving on their own
side of the strip and 100 ps outside the functional scan ports. Placement now
meets the aim (the scan paths across the strip are gone), but global routing
still overflows:

.. code-block:: text

   placed        setup_wns_ps -49.7   setup_tns_ps -82.9   (constraints +114.5, 0)
   global route  overflow M2 4181  M4 4654  M6 3726  total 12564
                 setup_wns_ps -208.1  (constraints +120.4)

Every overflowing gcell is horizontal and in the north channel: 1,081 of the
overflow lies between x = 200 and 300 um, 9,386 between 300 and 400 and 1,630
between 400 and 500. The south channel, which holds the merge chain (22,000
cells), routes.

The registers show why. Both hashes' partial sums and the core's copy of the
seed (1,254 flops, each seed bit feeding one AND gate in each hash) lie between
x = 195 and 489 um, with their median near 300, west of the record pins (380
to 620 um) and on top of the west dispatch trunk, which carries about 240 bits
from the centre to slices 0 to 3. Counting the nets whose pins span a given x
gives 300 to 410 nets at x = 250 to 500, against about 20 horizontal tracks a
gcell row left by the 0.25 layer adjustment, or about 420 across the channel.

Trials, one placement and global route each (run in ``build/kokum_pib``):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Overflow
     - Placed WNS, aim (constraints)
   * - none (``place_density`` 0.60)
     - reference
     - 12,564
     - -49.7 (+114.5)
   * - ``place_density`` 0.40
     - spread the hash cones, if their own nets made the demand
     - 49,049
     - -14.5 (+141.8)
   * - ``place_density`` 0.80
     - shorten the nets between clusters, as 0.40 had shown them to dominate
     - 21,261
     - +34.1 (+114.6)
   * - hash and seed registers held to the centre 300 um (group region)
     - keep the hash off the west trunk
     - 313,005
     - -1,519 (-406.7)
   * - routability-driven placement
     - let the placer see the congestion
     - 12,564 (already the placer's default)
     - -49.7 (+114.5)

Density alone moves the overflow the wrong way in both directions, so the
demand is made by the long nets between the hash, the seed copy and the trunk,
not by the density of the cells. Holding the registers to a region left their
gates outside it and stretched every cone across its edge. The settings are
back at 0.60 with no region.

The cure: top logic in two wide gaps
------------------------------------

A column of the north channel holds about 450 horizontal tracks after the
0.25 adjustment (21 gcell rows of 21 to 24; the three rows under M6 straps give
14 to 18). Each dispatch trunk takes one track a bit, about 235, at every x
from slice 0's pins to slice 7's, the centre included, because every bit leaves
the centre both ways. That leaves about 215. At x = 300 to 400 the base needed
about 550: the trunk about 250, key bits from the port registers to the hash
groups about 100 (the placer put the groups at x = 200 to 480, west of the pins
and over the west trunk), hash wiring 40 to 80, the seed copy's load bus 40 to
57, seed-to-hash and scan wiring about 40. The hash with its seed copy (1,216
flops, 2,432 AND and about 2,300 XOR gates, about 1,230 um2) is a crossbar, and
in a 12 um channel shared with a 235-bit trunk it does not fit in 215 tracks
whatever the pin order or density. Synthesis also pairs XOR inputs out of key
bit order, so ordering the key pins alone cannot make it local.

The fix moves it out of the channel. Run in ``build/hc`` with views of the
placed slice, one placement and global route each (about a minute):

.. list-table::
   :header-rows: 1

   * - Trials
     - Change
     - Overflow
     - Outcome
   * - k1, k2
     - key pins in bit order over 500 and 240 um
     - 25,037 and 18,024
     - the hash spread over both trunks
   * - r1
     - ring node in a region fence
     - 182,998
     - the placer places each region on its own
   * - b1
     - density cap west of the centre alone
     - 16,619
     - hash centred, still a crossbar in the channel
   * - s1
     - seed flops fixed in blocks in the channel
     - 44,659
     - the gates followed the key nets and spilled
   * - c1, c2
     - a 12 um gap between slices 3 and 4, empty, then holding the fixed seed copy
     - 17,638 and 8,243
     - the first large gain; the ring node drifted to the centre
   * - c9, three seeds
     - port and pipeline registers fixed under their pins, cap west of the dispatch
     - 1,139 to 1,439
     - best with one gap
   * - w1 to w11
     - a second 12 um gap, between slices 2 and 3, for the ring node's seed words
     - 281 to 2,196
     - ring hotspot gone, the centre remained
   * - w10, three seeds
     - offset pins on the flanks of the key pins
     - 169 to 354
     - adopted
   * - x3, four seeds
     - seed transfer word through the south channel
     - 9 to 30
     - adopted
   * - fb1 to fb4
     - final settings, four placement seeds
     - 25, 22, 53, 28
     - adopted; placed WNS +30 to +36 ps with the aim, TNS 0

Two seed copies (one per hash) were not tried: they add 1,216 flops, over the
plan's five clk chains of at most 2,000, and the first review had found two
copies in the channel too many. The layer adjustments stay at the platform's
0.25, since no detailed route argued for less.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``f3d0ff0``)
     - After (``edec338``)
   * - overflow M2 / M4 / M6 / total
     - 4,181 / 4,654 / 3,726 / 12,564
     - 6 / 13 / 6 / 25
   * - placed WNS, TNS (aim)
     - -49.7 ps, -82.9 ps
     - +36.1 ps, 0
   * - placed WNS (constraints)
     - +114.5 ps
     - +106.9 ps
   * - global route WNS (aim, constraints)
     - -208.1 ps, +120.4 ps
     - -171.3 ps, +97.4 ps
   * - wire length
     - 779,417 um
     - 708,541 um
   * - cells placed
     - 40,349
     - 39,639

Open: a rough ``analyze_power_grid`` with an input activity of 0.2 read about
90 mV of drop in the seed gap, far over the top's 2% share. That model is
unchecked and no IR sign-off has run on the top, but the gap's grid needs the
first look. The bump list of the top's sign-off configuration must reach the
new die width of 1,016 um. The worst global-route path is the trunk into slice
7 (-171 ps with the aim, met by the constraints).
