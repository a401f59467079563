Release 1.1 pins
================

The plan keeps the outline, macros, pins and their order of release 1.0 in
release 1.1 (Kokum-PIB plan, Kit update ECO). Both levels placed their free
pins with the pin placer, which reads the netlist, so release 1.1's netlists,
with the full-adder and majority cells that synthesis now takes, moved them.
Only the top's record pins, which the floorplan places one by one, stood
still.

Finding
-------

Release 1.0 was rebuilt from its commit ``e139591`` on this machine (``make
final-kokum_pib`` in a separate checkout, 8 threads, 5 min 12 s); its
long-edge pin order equals the generated Kokum-PIB pin order document of
commit ``cbd785f`` file for file. Set beside the layouts of release 1.1 as
built by commit ``75fc464``:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins in the DEF
     - Pins with another place, layer or status
     - Long edges, ``make check-pin-order``'s comparison
   * - slice
     - 397
     - 376 (``clk`` from x = 60.060 to 47.676 um, among others)
     - -
   * - top
     - 430
     - 185
     - 210 differences in order or place

The ECO release kept the frozen release's pins, as sign-off's frozen check
and ``check-pin-order`` hold it to, so the finding concerns the frozen
release against release 1.0 alone; no check had compared those.

Fix
---

``scripts/pins/pins_from_def.py`` reads a final DEF's pins (name, layer,
centre, size and status) and writes them as a Tcl list,
``flow/LEVEL/pin_places.tcl``, generated from release 1.0's final DEFs by
``make pin-places PIN_SOURCE=...`` (395 signal pins of the slice, 428 of the
top; the supply pins are the grid's). The floorplan places every signal pin
from that list (``place_frozen_pins`` in ``flow/floorplan.tcl``) instead of
running the pin placer. It stops on a port that has no place and on a place
whose port the level lacks: a list without ``ins_close`` and one naming
``clk_typo`` each ended the slice's floorplan with that message. The
generator stops on a DEF without a PINS section and on a pin placed other
than N, and then writes no file.

Result
------

Built by commit ``8c92211`` (``make final-pib_slice final-kokum_pib``, 8
threads, about 7 min for both levels), every pin of both final DEFs equals
release 1.0's in name, layer, shape, place and status, and the top's long
edges give the committed pin order document again. The top's timing moved
with its pins:

.. list-table::
   :header-rows: 1

   * - Top, frozen
     - Pins placed by the pin placer (``75fc464``)
     - Release 1.0's pins (``8c92211``)
   * - Setup at SS, the layout tool's extraction
     - +31.4 ps
     - +55.3 ps
   * - Setup at SS, open extractor, before and after the hold stage
     - +24.5 ps
     - +50.6 ps
   * - Hold at FF, open extractor, before and after the hold stage
     - -0.8 and +3.4 ps (7 delay cells)
     - +2.8 and +4.8 ps (1 delay cell)
   * - Global route overflow, cleared by detailed routing
     - 4
     - 5
   * - Utilization
     - 86.34%
     - 86.42%

The slice's own figures moved little: setup +119.7 ps and hold +9.9 ps in the
flow, utilization 55.14%.

A release check now compares every signal pin of each final DEF, frozen and
ECO, with the level's list (``scripts/pins/check_pins.py`` in ``make
check-release-frozen`` and ``check-release-eco``). Run alone, it passed on
all four final DEFs of the development build, which equal those of
``clean_caaa106``; the release checks as a whole were not run again after it
was added (their IR share refuses sign-off reports of another build),
and its case in CI (``check-case-pins``) passes a DEF against the list
generated from it, refuses the same DEF with one pin moved by 0.096 um, and
stops on a list cut short.
