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

Release 1.2 is a metal-only functional ECO of release 1.1's ECO release: a
dropped new key sets every trailer flag whose condition holds, and the top
ring node maps a read-only `REVISION` register at 0x01 (Kokum-PIB plan,
Metal-only ECO; Kokum-PIB interface). No standard cell is added, removed,
resized or moved, fill included: the slice takes one rewire and 5 spares, the
top 11 spares, and only the touched nets are routed again (run record
"Metal-only ECO"). It is **signed off**: one `make signoff` on a clean
checkout of commit `592ece7` gave SIGNOFF PASS for `pib_slice`, `kokum_pib`,
`pib_slice_eco`, `kokum_pib_eco`, `pib_slice_metal` and `kokum_pib_metal`,
with `signoff/pending` empty and every own and release check of releases
1.1 and 1.2 passing.

Release 1.2 is commit `592ece7`, which holds its patches, flow,
configurations and recorded figures; the later commits change only
documents, and add the specification's limits of the 1.05 GHz grade
(`signoff/pib_slice_fast.limits.toml`, `signoff/kokum_pib_fast.limits.toml`),
which no configuration reads yet. The clean-checkout run `clean_592ece7` ran `make signoff` on a
fresh clone of `592ece7` with an empty build folder, from 05:31 to 07:37 UTC
on 2026-12-24 (125 min 52 s, 8 threads), and make ended `sign-off passed`.
Release 1.1's four final DEFs came out unchanged (the SHA-256 below), and the
metal DEFs equal the development build's (`bd92a4c4...` slice, `89e01c3e...`
top). In that build `make handoff` then wrote the frozen, ECO and metal
releases at both levels.

| Step | Verdict in `clean_592ece7` |
|---|---|
| `pib_slice`, `kokum_pib`, frozen release 1.1 | SIGNOFF PASS, 28 and 29 checks |
| own checks, frozen release checks | pass |
| `pib_slice_eco`, `kokum_pib_eco`, release 1.1 ECO | SIGNOFF PASS, 29 and 30 checks |
| ECO release checks | pass |
| `pib_slice_metal`, `kokum_pib_metal`, release 1.2 | SIGNOFF PASS, 29 and 30 checks |
| release checks of release 1.2 | pass: no banned cell, SLVT 0.01% and 4.60%, pins as release 1.0's, scan shift through every chain, IR share 1.73% VDD and 1.46% VSS of 3%, flat timing with its worst hold path, the boundary table, every cell, macro, pin and supply net as in release 1.1's ECO, the long-edge pin order |

| Target | Specification | Slice, 1.1 ECO | Slice, 1.2 | Top, 1.1 ECO | Top, 1.2 |
|---|---|---|---|---|---|
| Setup and hold by sign-off | met | +112.0 / +8.8 ps | +112.0 / +8.8 ps | +18.2 / +6.6 ps | +17.9 / +6.2 ps |
| Setup and hold in the stage, open extractor | within 5 ps of sign-off, or the cause | +107.5 / +8.6 ps | +105.8 / +8.6 ps | +18.3 / +6.5 ps | +18.3 / +6.2 ps |
| Cells added, removed, resized, moved | 0 each | - | 0, 0, 0, 0 | - | 0, 0, 0, 0 |
| Spares used, of those placed | - | - | 5 of 207 (3 NAND2, 2 NOR2) | - | 11 of 406 (4 AOI22, 4 OAI22, 3 INV) |
| Nets rerouted (stage / sign-off) | only the touched nets | - | 17 / 17 | - | 26 / 26 |
| Flat timing of both levels, setup / hold, open extractor | met | - | - | - | +18.3 / +0.4 ps |
| Views against flat, 20 worst boundary paths | within 10 ps | - | - | - | func 0.1 ps setup and hold, shift hold 0.1 ps |
| Static IR drop | 1% slice, 2% top, 3% in all | 0.48% | 0.48% | 1.25%, 1.73% with the slice's | 1.25%, 1.73% with the slice's |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 / 20 | 28 / 20 | 27 / 18 | 27 / 17 |
| Coverage, lines / branches | 90% | 100% / 99.4% | 100% / 99.4% | 100% / 99.3% | 100% / 99.3% |
| Power | - | 53.5 mW | 53.5 mW | 445.8 mW with the slices | 445.8 mW with the slices |

The patched benches add a `flags` test at the slice and a `revision` test at
the top, joined to one run of each level's list; they pass on the patched RTL
and on both metal netlists and fail at their new cases alone on release
1.1's ECO netlists. Flat timing of release 1.2 reads hold at +0.4 ps at FF on
the top's `cap_close_req` output, a path that the edit does not touch, on
the open extractor's parasitics (release 1.1's flat figures read the layout
tool's own extraction).

Release 1.1 is the design closed on the kit as it stood before the update,
with the full-adder and majority cells that synthesis found worth their cost,
and a kit-update ECO that rebuilds every one of them (Kokum-PIB plan, Kit
update ECO). Both levels keep release 1.0's outline, macros, grid and every
pin in its place. It is **signed off**: one `make signoff`
on a clean checkout of commit `caaa106` gave SIGNOFF PASS for `pib_slice`,
`kokum_pib`, `pib_slice_eco` and `kokum_pib_eco`, with `signoff/pending`
empty and every own and release check passing. The ECO rebuilds 75 full
adders and 15 majority cells in 1.50% of the slice and 270 majority cells in
2.31% of the top.

Release 1.1 is commit `caaa106`, which holds its flow, constraints,
configurations and recorded figures. Commit `41b5579` mends only the
floorplan check that CI runs, which no stage of the flow reads, and
commit `4ee201a` adds a release check of every final pin against release 1.0's
list (with its bad-input case in CI); run alone, that check passed on the
four final DEFs of the development build, which equal the run's. Up to release 1.2's work, the other
later commits change only documents. The clean-checkout run
`clean_caaa106` ran `make signoff` on a fresh clone of `caaa106` with an
empty build folder, from 23:11 UTC on 2026-12-23 to 00:41 on 2026-12-24
(90 min 35 s, 8 threads), and make ended `sign-off passed`. The run rebuilt every level from the RTL with the
development build's final DEFs (SHA-256 `e8d36f15...` slice, `fb833a63...`
top, `0664cb2e...` slice ECO, `3628b65e...` top ECO). Verdicts:

| Step | Verdict in `clean_caaa106` |
|---|---|
| `pib_slice`, frozen | SIGNOFF PASS, 28 checks |
| `kokum_pib`, frozen | SIGNOFF PASS, 29 checks |
| own checks (`check-own`) | pass |
| frozen release checks | pass: cells and SLVT, scan shift through every chain of the final netlists, IR share (1.71% VDD, 1.45% VSS of 3%), flat timing, the boundary table |
| `pib_slice_eco` | SIGNOFF PASS, 29 checks |
| `kokum_pib_eco` | SIGNOFF PASS, 30 checks |
| ECO release checks | pass: cells, SLVT and no banned cell, scan shift through every chain of the ECO netlists, IR share (1.73% VDD, 1.46% VSS of 3%), flat timing, the boundary table, macros, pins, outline and supply nets as frozen, the long edges' pin order |

`make handoff` wrote both releases' folders at both levels in the
development build, whose four final DEFs equal the run's, and the long
edges' pin order is the same in both releases (`check-pin-order`, also part
of the ECO release checks) and the same as release 1.0's.

Lock reads N/A in a clone outside the project's checkout, which has no lock
beside it; `signoff lock` and every run in the project's checkout pass it.
CI (`.ci/run`) passed on a clean clone of `8eb27c3` in 8 min 53 s, with the
lock, design and bench checks of both metal configurations; on `73d2023` it
had failed on those alone, because the kit update's copies were not yet
written (mended in `33eb0f7`).

Release 1.1 stays buildable from commit `caaa106`, and `clean_592ece7`
rebuilt it again with the same final DEFs. Release 1.0 stays buildable from commit `e139591`, whose clean-checkout run
`clean_e139591` signed off both frozen levels and left both ECOs open on the
'tool:' rows. It had barred every cell that the update bans ahead of the
update, so its ECO had nothing to replace and sign-off could not compare the
slice's unchanged layout with itself; release 1.1 gives the ECO its work.

Setup is at SS and hold at FF, by sign-off, from `clean_caaa106`. The SRAMs
have a typical timing view only, so every figure that rests on them is an
estimate.

| Target | Specification | Slice, frozen | Slice, ECO | Top, frozen | Top, ECO |
|---|---|---|---|---|---|
| Setup and hold, routed and extracted | met | +131.9 / +8.7 ps | +112.0 / +8.8 ps | +50.2 / +4.8 ps | +18.2 / +6.6 ps |
| Setup kept inside a frozen level | 20 ps (plan) | +131.9 ps | - | +50.2 ps | - |
| Flat timing of both levels, setup / hold | met | - | - | +48.2 / +1.7 ps (the layout tool's timer and extraction) | +42.3 / +8.5 ps (the layout tool's timer and extraction) |
| Views against flat, 20 worst boundary paths each way | within 10 ps | - | - | func: 1.0 ps setup, 0.1 ps hold at most | func: 0.7 ps setup, 1.4 ps hold at most |
| Pins | release 1.0's | all 397 | as frozen | all 430 | as frozen |
| Die area | slice at most 17,940 um2, top at most 175,050 um2 | 17,937.9 um2 | 17,937.9 um2 | 175,043 um2 | 175,043 um2 |
| Static IR drop | 1% slice, 2% top, 3% in all | 0.48% | 0.48% | 1.23%, 1.71% with the slice's | 1.25%, 1.73% with the slice's |
| Router and DRC faults | 0 | 0 | 0 | 0 | 0 |
| Global route overflow | 0 | 0 | - | 5, cleared by detailed routing | - |
| Cells | about 22,000 and 16,000 planned | 18,976 synthesized, 23,655 routed | 23,829 | 33,738 synthesized, 47,659 routed | 48,199 |
| Banned cells | 0 after the ECO | 75 FAx1 (L 11, R 64), 15 MAJx2 (R) | 0 | 270 MAJx2 (L 96, R 8, SL 166; FAx1 barred) | 0 |
| Projected and changed share | at most 6% projected (plan), 8% changed | 1.90% projected | 1.50% (264 added, 90 removed) | 3.22% projected | 2.31% (810 added, 270 removed, 16 resized, 5 moved) |
| SLVT share | at most 25% | 0.01% | 0.01% | 3.96% | 4.60% |
| Slice utilization | 53% | 53.37% placed, 55.14% routed | 55.27% | - | - |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 / 20 | 28 / 20 | 27 / 18 | 27 / 18 |
| Coverage, lines / branches | 90% | 100% / 99.4% | 100% / 99.4% | 100% / 99.3% | 100% / 99.3% |
| Power | - | 53.5 mW | 53.5 mW | 445.0 mW with the slices | 445.8 mW with the slices |

The RTL is the frozen RTL of commit `da12fbe` at both releases, so the
bench's figures stand as in release 1.0: 0.500 inserts a cycle into one slice,
2.000 records a cycle and at most 7,224 cycles from close to the last word.

What changed after commit `fb5855c`, each with its run record:

- The tops missed hold at FF by under 1 ps on one merge path that the flow
  read at +14.6 ps: the layout tool's own extraction read that clock branch
  lighter than the open extractor that sign-off runs. A stage now extracts
  the routed top with that extractor, repairs hold where it misses 3 ps, and
  routes only the touched nets; the top's repair on extracted parasitics aims
  25 ps of setup (run record "Hold on sign-off's extraction").
- Release 1.1 had moved 376 of the slice's 397 pins and 185 of the top's 430,
  because the pin placer reads the netlist. Every signal pin is now placed
  from a list generated from release 1.0's final DEFs (run record "Release
  1.1 pins"). With those pins the top reads +50.2 ps of setup where it had
  read +24.5.

The ECO ranks the inputs of each banned cell by slack and puts the latest on
the gate nearest the output, since the majority cells stand in compare
chains of up to 15; it legalizes, routes and extracts the rebuilt cells
before any repair. Its own count of changed cells equals sign-off's at both
levels (run record "Release 1.1 ECO"). The slice views carry the slice's 5%
derates inside their setup and hold checks (run record "Slice views at the
boundary"). The top's ECO still repairs setup to a 40 ps margin in the flow,
which sign-off reads at +18.2 ps.

## Open

- Release 1.2: the four-state reset runs of the own checks read the frozen
  RTL; the patched copy has none of its own.
- Release 1.2: the top bench reports a failed check as a `BENCH FAIL` line
  and exits 0, so only the sign-off command's reading of the text fails it.
- Release 1.2: flat timing reads hold at +0.4 ps at FF on the top's
  `cap_close_req` output, an untouched path, on the open extractor's
  parasitics; release 1.1's flat timing on the same extractor was not run.
  Flat timing takes each port budget from a reference register of its own
  pick, not from the one that sign-off uses, so its port paths and
  sign-off's are not read against the same reference; flat timing has not
  been judged again with sign-off's.
- Release 1.3, the 1.05 GHz grade (`clk` at 0.952 ns): deferred. Its
  limits stand in `signoff/` as the specification gives them; no
  configuration, flow setting or run exists for it.
- Release 1.2: the slice's worst setup reads 6.2 ps worse in the stage than
  at sign-off (+105.8 against +112.0 ps). The two timers take different
  state-dependent arcs of an OA331 on these paths (4.3 ps on `drops[5]`), as
  they did on release 1.1's ECO (-4.5 ps); 1.7 ps of the gap at
  `offsets_stored[10]` comes from the new gates' load (run record "Metal-only
  ECO").
- The GDS merge writes a new file time into every GDS, so a rebuilt slice
  needs its sign-off run again before the top's check of the levels passes.
- Only the top's last hold repair reads the open extractor. Every other stage,
  the slice and both ECOs time with the layout tool's own extraction, which
  reads some nets lighter and some heavier than sign-off's: a capture clock
  15 ps early, a long scan route 37 ps faster, and the top ECO's worst setup
  at +42.3 ps where sign-off reads +18.2 ps.
- `scan_en` in `shift` reads up to 219 ps better through the slice views than
  flat, on paths with over 3.4 ns of slack (run record "Slice views at the
  boundary").
- The release checks are not part of CI's `make check` (they need both routed
  releases).
- Five mutants of the top's draw survive and change no port in any run we
  found (Kokum-PIB verification, Not covered). A reset pulse of exactly the
  minimum is now tested (`reset_pulse`), but no port shows the core reset
  synchronizer's first stage.
- The kit gives one RC corner, so the SS, TT and FF parasitics are the same at
  both levels, in the flow and in sign-off.
- The flow picks the port budgets' reference registers when a stage reads the
  constraints, before that stage has parasitics (5 ps at the top against
  sign-off's pick).
- A narrower row halo in the seed gap would give its logic more room but was
  not run through DRC (run record "Seed gap density").

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, its lock, design and bench checks of release 1.2's patched
copy at both levels (make applies the patches in `eco/` first), the slice's flow through placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of that netlist against the RTL, the floorplan
and scan target check, the early sign-off of both levels, and the project's own
checks (four-state reset runs, cell counts and SLVT share, scan shift through
every chain, the pin check) with each check's bad inputs. It took 8 min 53 s
on a clean clone of commit `8eb27c3`.

Other targets:

| Target | Result |
|---|---|
| `make all` | both levels through placement and global route, and the pictures |
| `make route-pib_slice final-pib_slice` | the slice's clock tree, routing, fill and GDS |
| `make signoff` | both levels from a clean checkout to GDS, their whole sign-off and the own checks of the frozen release, then the kit-update ECO of both levels, their sign-off and the ECO release's checks, then release 1.2's metal-only ECO of both levels, their sign-off and its release checks, with a summary of verdicts |
| `make eco-pib_slice eco-kokum_pib` | the kit-update ECO on copies of the frozen databases |
| `make metal-pib_slice metal-views metal-kokum_pib` | release 1.2: the metal-only ECO on copies of release 1.1's ECO databases, and the slice's metal views |
| `make metal-src`, `make metal-synth-LEVEL` | the patched copy of the RTL and benches under `build/metal/src`, and its synthesis |
| `make check-release-frozen`, `-eco`, `-metal` | each release's own checks (cells, pins, scan shift, IR share, flat timing with the boundary table, and for an ECO release the layout it started from and the pin order) |
| `make handoff` | the hand-off views of the frozen, ECO and metal releases in `build/handoff/` (Kokum-PIB integration notes) |
| `make pin-places PIN_SOURCE=DIR` | the pin lists of both levels from release 1.0's final DEFs in DIR |
| `make correlate-LEVEL` | the flow's worst endpoints beside the last sign-off run's |
| `make cell-table` | the plan's table of cells by unit |
| `make flat-timing` | both levels timed together from their final netlists and parasitics, every corner and mode |
| `make boundary-table` | the 20 worst boundary paths each way, through the slice views and flat, side by side |
| `make picture-final-kokum_pib` | the picture of the finished top |
| `make check-own` | the project's own checks alone |

`build/` holds every result and is never committed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs. KLayout writes the GDS and OpenROAD draws the pictures. Verilator runs the
testbenches inside `signoff`.
