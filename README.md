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

![Top level after placement: eight slices in one row, the hash and its seed copy
in the gap between slices 3 and 4, the ring node in the gap between slices 2
and 3, the record port and dispatch in the north channel, the merge chain in the
south channel](runs/kokum_pib_placed.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
derived margins (Kokum-PIB plan), the ports, word formats and register map
(Kokum-PIB interface), the timing budgets (Kokum-PIB timing), verification
(Kokum-PIB verification), the design review table (Kokum-PIB design review) and
the integration notes (Kokum-PIB integration notes). Runs are recorded in
`runs/`.

## Status

The design is **not signed off**. The slice `pib_slice` is routed and its
whole sign-off run ends SIGNOFF PASS (run `slice_full2`, commit `bcccaa2`).
The top `kokum_pib` is placed on its designed floorplan with timing met and the
global route nearly clean, and it goes through the clock tree with hold met, but
after the tree its global route overflows, so it has not been routed, has had no
whole sign-off run, and the block as a whole is open.

Figures come from the run and commit named in each cell. Setup is at SS and
hold at FF; "aim" is the layout tool's reading with sign-off's factors, and the
constraints' own reading follows in brackets.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Setup at placement, aim (constraints) | WNS no worse than -50 ps | +131.6 (+199.0) ps, `f3d0ff0` | +36.1 (+106.9) ps, `edec338` |
| Setup and hold after the clock tree, aim (constraints) | met | +7.8 (+98.0) and +0.7 ps, `219438e` | -187.5 (+46.7) and +5.0 ps, `219438e` |
| Setup and hold, routed and extracted | met | +109.3 and +10.2 ps (`slice_full2`) | not routed |
| Global route overflow | 0 | 0 | 25 placed (`edec338`), 763 after the clock tree |
| Router and DRC faults | 0 | 0 (`slice_full2`) | not routed |
| Static IR drop | 1% slice, 2% top (3% in all) | 0.77% (`slice_full2`) | not run |
| Whole sign-off | SIGNOFF PASS | PASS (`slice_full2`) | not run |
| Cells (synthesis / placed) | about 22,000 and 16,000 | 19,247 / 26,545 routed | 33,732 / 39,639, `edec338` |
| Slice utilization | 53% | 53.41% placed, 56.30% routed | - |
| Channel width | at most 12 um | - | 12.0 um (two 12 um gaps between slices hold top logic) |
| SLVT share | at most 25% | 0.66% placed | 9.71% placed, `f3d0ff0` |
| Banned classes, ECO replacement cost | 0 after the ECO | 0, 0.00% | 0, 0.00% |
| Inserts per cycle into one slice | at least 0.5 | 0.500 (slice bench `sustain`) | - |
| Records per cycle | at least 2.0 | - | 2.000 (top bench `workload`) |
| Drain, close to last word | at most 10,000 cycles | - | 7,224 (top bench `full_chunk`) |
| Mutants, all modules / control | 26 of 30, 14 of 20 | 28 / 20 (`slice_full2`) | 27 / 18 (`gs_top_mut`, `bcccaa2`) |
| Coverage, lines / branches | 90% | 100% / 99.4% (`slice_full2`) | 100% / 99.2% (`top_cov1`, `8723609`) |
| Gate-level bench | passes | synthesized and final (`slice_full2`) | synthesized only (`gs_top_gs`) |

The SRAMs have a typical timing view only, so every figure that rests on them is
an estimate. The run records are in `runs/`, with the table of runs in Runs.

## Open

- The top does not route: after the clock tree its global route overflows by
  763 (M2, M4 and M6), worst at the north centre where about 1,000 hold cells
  stand. Its IR drop, DRC, LVS and the other layout checks are unjudged.
- The top's setup with the aim misses by 187.5 ps after the tree on its own scan
  ports, whose chain ends lie far from their edge pins against the 100 ps
  functional budget.
- A rough power-grid estimate read about 90 mV of drop in the seed gap between
  slices 3 and 4, which would break the top's 2% share. It is unchecked, and the
  gap's grid is the first thing the top's IR run must judge
  (run record "Top north channel", The cure).
- The seed gap places only at a target density of 0.70 (review finding T1 in
  the design review); the clock tree and hold buffers must still fit.
- Flat timing across the hierarchy has run only on the placed top with
  estimated wires. There, hold at the slice boundary read 20 to 53 ps worse flat
  than through the slice's timing views, so the views are optimistic on hold.
- The top's own logic is about 2.5 times the plan's estimate of 16,000 cells,
  within the bar of 1.5 times the specification's 32,000; most of it is the
  merge chain.
- Mutant survivors that no port shows are listed in Kokum-PIB verification,
  Not covered.
- The slice views are written without the slice's 10% derate on SRAM paths.
- RTL freeze is not declared, and the kit update and its ECO are not started.

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the slice's flow through placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of that netlist against the RTL, the floorplan
and scan target check, the early sign-off of both levels, and the project's own
checks (four-state reset runs, cell counts and SLVT share, scan shift through
every chain). It took 8 minutes on a clean clone of commit `b152a90`.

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
