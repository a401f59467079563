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
