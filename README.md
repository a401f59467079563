# Kokum-PIB

Kokum-PIB is the flow-keyed posting index builder of a packet recorder chip, on
ASAP7 at 1.0 GHz. Records enter two a cycle, each a 64-bit flow key and a 32-bit
capture offset. The top (`kokum_pib`) hashes each key with an H3 hash, merges a
same-key pair into one insert and dispatches it to one of eight hardened slices
(`pib_slice`). A slice keeps a two-way bucket table of keys and chains of offset
blocks in nine SRAMs. When the capture engine closes a chunk, every slice
radix-sorts its keys and walks their chains, and the top merges the eight sorted
streams into posting lists on one 128-bit output. A register ring on its own
125 MHz clock carries the hash seed, the chunk limits and the counters.

![Top level after placement: eight slices in one row, the hash, dispatch and ring
node in the north channel, the merge chain in the south
channel](runs/kokum_pib_placed.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
derived margins (`doc/plan.rst`), the ports, word formats and register map
(`doc/interface.rst`), the timing budgets (`doc/timing.rst`), verification
(`doc/verification.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full
size on their designed floorplans, with placed timing within 50 ps of the period
at both levels, and both testbenches pass with their mutant bars met. The slice
has gone through the clock tree, routing and GDS once. The top's north channel
still overflows at global route, so the top has not been routed, and no whole
sign-off run has been made at either level.

Figures below are from commit `f3d0ff0` (`make all` and `make check` on a clean clone) unless a row names another run.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Core clock, setup at SS (placed, aim / constraints) | 1.0 ns, WNS no worse than -50 ps at placement | +131.6 / +199.0 ps | -49.7 / +114.5 ps |
| Setup and hold after routing (SS / FF) | met | first pass in progress | not routed |
| Global route overflow | 0 | 0 | 12,564 |
| Detailed route DRC | 0 | first pass in progress | not routed |
| Cells (synthesis / placed) | about 22,000 and 16,000 | 19,247 / 21,047 | 33,732 / 40,349 |
| Slice utilization | 53% | 53.41% | - |
| Channel width | at most 12 um | - | 12.0 um |
| SLVT share (placed) | at most 25% | 0.66% | 9.71% |
| Banned classes, ECO replacement cost | 0 after the ECO | 0, 0.00% | 0, 0.00% |
| Inserts per cycle into one slice | at least 0.5 | 0.500 (slice bench `sustain`) | - |
| Records per cycle | at least 2.0 | - | 2.000 (top bench `workload`) |
| Drain, close to last word | at most 10,000 cycles | - | 7,224 (top bench `full_chunk`) |
| Mutants, all modules / control | 26 of 30, 14 of 20 | 28 / 20 | 27 / 18 (run `top_mut1`, commit `8723609`) |
| Coverage, lines / branches | 90% from RTL freeze | not measured yet | 100% / 99.2% (run `top_cov1`, commit `8723609`) |
| Static IR drop | 3% (1% slice, 2% top) | not run | not run |
| DRC, LVS, antennas, whole sign-off | pass | not run | not run |

## Open

- The top's north channel overflows at global route (12,564 on M2, M4 and M6), in the 300 um west
  of the record pins where the hash cones and the core's seed copy overlap the
  west dispatch trunk. Run record `runs/top_placement.rst`.
- No whole `signoff run` at either level yet, so IR drop, DRC, LVS, clock
  skew at the port registers and the electrical limits are unjudged.
- Flat timing across the hierarchy, gate-level simulation of the final
  netlists, the kit update and its ECO, and RTL freeze are still to come.
- The top's own logic is about 2.5 times the plan's estimate of 16,000 cells
  (below the specification's cell limit); most of it is the merge chain.
- Mutant survivors that no port shows are listed in `doc/verification.rst`.

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the slice's flow through placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of that netlist against the RTL, the floorplan
and scan target check, the early sign-off of both levels, and the project's own
checks (four-state reset runs, cell counts and SLVT share, scan shift through
every chain). It took 11 minutes on a clean clone.

Other targets:

| Target | Result |
|---|---|
| `make all` | both levels through placement and global route, and the pictures |
| `make route-pib_slice final-pib_slice` | the slice's clock tree, routing, fill and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the own checks |
| `make check-own` | the project's own checks alone |

`build/` holds every result and is never committed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs. KLayout writes the GDS and OpenROAD draws the pictures. Verilator runs the
testbenches inside `signoff`.
