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

![Top level of the frozen release as routed: eight slices in one row, the hash
and its seed copy in the gap between slices 3 and 4, the ring node in the gap
between slices 2 and 3, the record port and dispatch in the north channel, the
merge chain in the south channel](runs/kokum_pib_final.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
derived margins (Kokum-PIB plan), the ports, word formats and register map
(Kokum-PIB interface), the timing budgets (Kokum-PIB timing), verification
(Kokum-PIB verification), the design review table (Kokum-PIB design review) and
the integration notes (Kokum-PIB integration notes). Runs are recorded in
`runs/`.

## Status

Release 1.0 is the frozen release and its kit-update ECO, both built and judged
by one `make signoff` on a clean clone of commit `e139591` (run
`clean_e139591`, 2026-12-23, 08:59 to 11:08 UTC on 8 threads; later commits
change only documents). It is **not signed off**: the slice's ECO sign-off
ends SIGNOFF OPEN on two rows of `signoff/pending` whose reason starts with
'tool:', and the top's ECO sign-off ends OPEN because its levels check reads
the slice's OPEN verdict. The kit update breaks no limit of the frozen slice,
so the slice's ECO changes no cell and its DEF equals the frozen one byte for
byte, which the sign-off command's frozen check refuses to compare
("frozen.start is the final layout itself"); its change-share goal then has no
figure. Sign-off 1.6d, tried again on 2026-12-23, stops with the same message.
The ECO stage's own count (no cell changed) and the project's comparison of
macros, pins, outline and supply nets stand in. Both frozen configurations end
SIGNOFF PASS with no pending row, and every own check passes at both releases.

| Step of `make signoff` | Verdict in `clean_e139591` |
|---|---|
| `pib_slice`, frozen | SIGNOFF PASS, 28 checks |
| `kokum_pib`, frozen | SIGNOFF PASS, 29 checks |
| own checks (`check-own`) | pass |
| frozen release checks | pass |
| `pib_slice_eco` | SIGNOFF OPEN: frozen and the change-share goal, the two tool rows; 27 checks pass |
| `kokum_pib_eco` | SIGNOFF OPEN: levels (the slice's ECO verdict); 29 checks pass |
| ECO release checks | pass |

The final DEFs were again `1264c3de...` (slice, frozen and ECO alike),
`3f5c8ae0...` (top, frozen) and `68569277...` (top, ECO). An earlier clean run
of commit `93d4526` (`clean_93d4526`) gave the same layouts and verdicts but
for the ECO release checks, whose cell check read no netlist through a fault
of the release make file, mended in `e139591`; `make handoff` built both
releases' views from that run's build in one minute. The lock is compared in
the project's own checkout (`signoff lock`: LOCK PASS), since a clone elsewhere
has no lock beside it and sign-off reads lock N/A there. CI (`.ci/run`) passed
on a clean clone of `93d4526` in 13 min 12 s; `e139591` changes only the
release make file, which CI does not run.

RTL freeze stands at commit `da12fbe`; only assertions changed since, with the
synthesized netlists the same. The frozen release's layouts come from the
flow of commit `2a19ed5` and are rebuilt byte for byte by later commits (final
DEFs `1264c3de...` and `3f5c8ae0...`); the outline, macros and pins are as in
the earlier whole runs. The ECO is a stage on copies of the frozen databases
(run record "Kit-update ECO").

Figures come from the whole sign-off runs `slice_frozen` and `top_frozen`
(flow of commit `2a19ed5`) and `slice_eco` and `top_eco` (commit `6f60ccb`),
and `clean_e139591` read every one of them again, equal; flat timing, the IR
share and the cell counts are from the release checks of `clean_e139591`.
Setup is at SS and hold at FF, by sign-off. The SRAMs have a typical timing view only, so every figure that
rests on them is an estimate.

| Target | Specification | Slice, frozen | Slice, ECO | Top, frozen | Top, ECO |
|---|---|---|---|---|---|
| Setup and hold, routed and extracted | met | +153.7 / +8.9 ps | +153.4 / +9.1 ps | +62.2 / +8.9 ps | +48.9 / +9.0 ps |
| Flat timing, setup / hold | met | - | - | +27.0 / +9.0 ps | +23.3 / +9.0 ps |
| Die area | slice at most 17,940 um2, top at most 175,050 um2 | 17,937.9 um2 | 17,937.9 um2 | 175,043 um2 | 175,043 um2 |
| Static IR drop | 1% slice, 2% top, 3% in all | 0.48% | 0.48% | 1.38%, 1.86% with the slice's | 1.41%, 1.89% with the slice's |
| Router and DRC faults | 0 | 0 | 0 | 0 | 0 |
| Global route overflow | 0 | 0 | - | 110, cleared by detailed routing | - |
| Cells | about 22,000 and 16,000 planned | 24,436 routed | 24,436 | 45,315 routed | 45,315 |
| Banned cells | 0 after the ECO | 0 | 0 | 0 | 0 |
| Changed share | at most 8% | - | 0.00% | - | 0.05% (19 resized, 2 moved) |
| SLVT share | at most 25% | 0.05% | 0.05% | 5.44% | 5.44% |
| Slice utilization | 53% | 53.38% placed, 55.50% routed | same | - | - |
| Inserts per cycle into one slice | at least 0.5 | 0.500 | 0.500 | - | - |
| Records per cycle | at least 2.0 | - | - | 2.000 | 2.000 |
| Drain, close to last word | at most 10,000 cycles | - | - | 7,224 | 7,224 |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 / 20 | 28 / 20 | 27 / 18 | 27 / 18 |
| Coverage, lines / branches | 90% | 100% / 99.4% | same | 100% / 99.3% | same |
| Power | - | 53.1 mW | 53.1 mW | 442.5 mW (424.9 in slices) | 443.3 mW |
| Clock latency, skew at port registers | within 5% or 30 ps of the mean | 255 ps, 10.7 ps | 259 ps, 10.9 ps | 647 ps, 34.4 ps | 659 ps, 35.5 ps |

The frozen release keeps hold margins of +8.9 ps in each level at FF, on top
of the constraints' 10 ps of hold uncertainty: the flow repairs hold to a 5 ps
margin at both levels, and flat timing, which reads hold inside a level 4 to
6 ps worse than the level alone, read +9.0 ps.

The stages of both levels now read timing as sign-off does, which took the
top's hold cells from 11,441 to 2,943 and the slice's from 5,265 to 2,076 (run
record "Flow timing against sign-off"); the flow's worst slack agrees with
sign-off's within 3 ps for hold and reads setup worse, and every difference
over 10 ps has a cause in that record. A structured clock trunk at the top was
tried and not adopted (run record "Top clock trial"). Both levels carry 1%
spare cells (208 and 61 ties in the slice, 401 and 144 at the top). The plan's
sizes are corrected by a table of cells by unit (Kokum-PIB plan, Levels, clocks
and modes). The run records are in `runs/`, with the table of runs in Runs.

## Open

- The slice's ECO sign-off cannot judge an ECO that changes nothing (the two
  tool rows above), and the top's ECO sign-off reads that OPEN verdict through
  its levels check, so neither ECO configuration ends SIGNOFF PASS.
- The release checks are not part of CI's `make check` (they need both routed
  releases), so the fault in the ECO release's cell check was first seen by a
  clean-checkout run.
- Five mutants of the top's draw survive and change no port in any run we
  found (Kokum-PIB verification, Not covered). A reset pulse of exactly the
  minimum is now tested (`reset_pulse`), but no port shows the core reset
  synchronizer's first stage.
- The kit gives one RC corner, so the SS, TT and FF parasitics are the same at
  both levels, in the flow and in sign-off.
- The layout tool's extraction reads about 8% more net capacitance than
  sign-off's, so the flow reads long-wire paths 13 to 23 ps worse; we keep the
  margin rather than change extractors.
- The flow picks the port budgets' reference registers when a stage reads the
  constraints, before that stage has parasitics (5 ps at the top against
  sign-off's pick).
- A narrower row halo in the seed gap would give its logic more room but was
  not run through DRC (run record "Seed gap density").
- The gap between the slice views and flat timing at the boundary is 37 to 38
  ps at SS; the top's ECO repairs setup to 40 ps for it, the frozen flow does
  not.

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the slice's flow through placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of that netlist against the RTL, the floorplan
and scan target check, the early sign-off of both levels, and the project's own
checks (four-state reset runs, cell counts and SLVT share, scan shift through
every chain) with each check's bad inputs. It took 13 minutes on a clean clone
of commit `93d4526`, beside a sign-off run.

Other targets:

| Target | Result |
|---|---|
| `make all` | both levels through placement and global route, and the pictures |
| `make route-pib_slice final-pib_slice` | the slice's clock tree, routing, fill and GDS |
| `make signoff` | both levels from a clean checkout to GDS, their whole sign-off and the own checks of the frozen release, then the kit-update ECO of both levels, their sign-off and the ECO release's checks, with a summary of verdicts |
| `make eco-pib_slice eco-kokum_pib` | the kit-update ECO on copies of the frozen databases |
| `make handoff` | the hand-off views of both releases in `build/handoff/` (Kokum-PIB integration notes) |
| `make correlate-LEVEL` | the flow's worst endpoints beside the last sign-off run's |
| `make cell-table` | the plan's table of cells by unit |
| `make flat-timing` | both levels timed together from their final netlists and parasitics, every corner and mode |
| `make picture-final-kokum_pib` | the picture of the finished top |
| `make check-own` | the project's own checks alone |

`build/` holds every result and is never committed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs. KLayout writes the GDS and OpenROAD draws the pictures. Verilator runs the
testbenches inside `signoff`.
