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

Release 1.1 is the design closed on the kit as it stood before the update,
with the full-adder and majority cells that synthesis found worth their cost,
and a kit-update ECO that rebuilds every one of them (Kokum-PIB plan, Kit
update ECO). It is **not signed off**. Both tops miss hold at FF by under
1 ps on one path, which stands as pending rows in `signoff/pending`, and the
frozen top keeps 13.2 ps of setup at SS where the plan asks for 20 ps. The
slice's ECO, which release 1.0 could not show to sign-off, rebuilds 75 full
adders and 15 majority cells in 1.48% of the slice and ends SIGNOFF PASS,
its frozen check measuring it. The two 'tool:' rows of release 1.0 are gone.

The layouts of release 1.1 come from the flow of commit `e8bd11a`, and
commit `832fab7` holds their recorded figures (partial sign-off runs with
`--record`: `rec_slice`, `rec_slice_eco`, `rec_top`, `rec_top_eco`). A
clean-checkout `make signoff` of `832fab7` (run `clean_832fab7`, from 18:16
UTC on 8 threads) rebuilt both frozen levels with the same final DEFs
(SHA-256 `943a4170...` slice, `4a3dbcff...` top). To finish inside the
session, the ECO half ran at once in a second clone of `832fab7` on a copy of
that run's frozen build (`make eco-pib_slice signoff-pib_slice_eco
eco-kokum_pib signoff-kokum_pib_eco`), and gave the slice ECO's DEF of the
development build again (`af67323b...`). Verdicts so far:

| Step | Verdict in `clean_832fab7` |
|---|---|
| `pib_slice`, frozen | SIGNOFF PASS, 28 checks |
| `pib_slice_eco` | SIGNOFF PASS, 29 checks |
| `kokum_pib`, frozen | SIGNOFF FAIL, 27 checks pass: slack OPEN on the pending hold rows, and record fails on the power row, which the partial runs wrote without the slices (439.8 mW against 17.1 mW) |
| `kokum_pib_eco` | slack OPEN on the pending hold rows; the run had not ended |
| own checks (`check-own`) | pass |
| frozen release checks | fail on the cell check alone, which also failed on the frozen netlists' banned cells; mended in `28d9c0c`. Scan shift through every chain, the IR share (2.05% VDD, 1.91% VSS of 3%), flat timing and the boundary table pass |
| ECO release checks | not reached |

CI (`.ci/run`) passed on a clean clone of `832fab7` in 16 min 32 s.

Release 1.0 stays buildable from commit `e139591`, whose clean-checkout run
`clean_e139591` signed off both frozen levels and left both ECOs open on the
'tool:' rows. It had barred every cell that the update bans ahead of the
update, so its ECO had nothing to replace and sign-off could not compare the
slice's unchanged layout with itself; release 1.1 gives the ECO its work.

Setup is at SS and hold at FF, by sign-off. The SRAMs have a typical timing
view only, so every figure that rests on them is an estimate.

| Target | Specification | Slice, frozen | Slice, ECO | Top, frozen | Top, ECO |
|---|---|---|---|---|---|
| Setup and hold, routed and extracted | met | +119.2 / +4.3 ps | +113.9 / +4.2 ps | +13.2 / **-0.9** ps | +14.4 / **-0.7** ps |
| Flat timing, setup / hold | met | - | - | +0.5 / +6.1 ps (the layout tool's timer and extraction) | not run |
| Views against flat, 20 worst boundary paths each way | within 10 ps | - | - | none over 10 ps in func | not run |
| Setup kept inside a frozen level | 20 ps (plan) | +119.2 ps | - | **+13.2 ps** | - |
| Die area | slice at most 17,940 um2, top at most 175,050 um2 | 17,937.9 um2 | 17,937.9 um2 | 175,043 um2 | 175,043 um2 |
| Static IR drop | 1% slice, 2% top, 3% in all | 0.81% | 0.82% | 1.25%, 2.05% with the slice's | not read |
| Router and DRC faults | 0 | 0 | 0 | 0 | 0 (router) |
| Global route overflow | 0 | 0 | - | 4, cleared by detailed routing | - |
| Cells | about 22,000 and 16,000 planned | 18,976 synthesized, 23,920 routed | 24,094 | 33,738 synthesized, 45,311 routed | 45,783 |
| Banned cells | 0 after the ECO | 75 FAx1, 15 MAJx2 | 0 | 236 MAJx2 (FAx1 barred) | 0 |
| Projected and changed share | at most 6% projected (plan), 8% changed | 1.90% projected | 1.48% (264 added, 90 removed) | 3.22% projected | 2.15% (708 added, 236 removed, 29 resized) |
| SLVT share | at most 25% | 0.04% | 0.05% | 3.92% | 4.75% |
| Slice utilization | 53% | 53.47% placed, 55.17% routed | 55.30% | - | - |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 / 20 | 28 / 20 | 27 / 18 | not read |
| Coverage, lines / branches | 90% | 100% / 99.4% | 100% / 99.4% | 100% / 99.3% | not read |
| Power | - | 52.8 mW | 52.9 mW | 439.8 mW | 17.6 mW of own cells (partial run) |

The RTL is the frozen RTL of commit `da12fbe` at both releases, so the
bench's figures stand as in release 1.0: 0.500 inserts a cycle into one slice,
2.000 records a cycle and at most 7,224 cycles from close to the last word.

The ECO ranks the inputs of each banned cell by slack and puts the latest on
the gate nearest the output, since the majority cells stand in compare
chains of up to 15; it legalizes, routes and extracts the rebuilt cells
before any repair. Its own count of changed cells equals sign-off's at both
levels (run record "Release 1.1 ECO"). The slice views now carry the
slice's 5% derates inside their setup and hold checks; on release 1.0's
layouts they read the 20 worst boundary paths each way within 1.5 ps of flat
timing, where they had read up to 22.5 ps better (run record "Slice views at
the boundary"). The top's ECO still repairs setup to a 40 ps margin.

## Open

- Both tops miss hold at FF by 0.9 ps (frozen) and 0.7 ps (ECO) on one path
  between two clock-gated merge registers
  (`u_merge_east2.out_word[75]` to `u_merge_final.u_buffer_b.entry2[75]`).
  The flow reads it at +14.6 ps; sign-off reads the capture clock 15 ps later.
  The layout tool's own extraction, which every stage times with, reads that
  branch's clock nets lighter than sign-off's extraction, though it reads
  more capacitance overall: by net, sign-off's clock-net capacitance is 0.55
  to 1.16 times the flow's, 0.92 in all, and 0.93 on other nets (final top,
  FF). Read with sign-off's own parasitics, the flow's timer gives the same
  miss (-0.83 ps), which confirms the cause; its hold repair then inserted
  nothing, because that reading also shows setup misses that the flow's
  timer and sign-off's do not share (-35.5 ps against sign-off's +13.2 ps),
  not yet explained. Via resistance was ruled out: a trial that set each cut's resistance
  as sign-off sets it rebuilt the slice byte for byte. One attempt so far;
  the next is a hold repair on the routed top that reads parasitics extracted
  as sign-off extracts them.
- The frozen top keeps +13.2 ps of setup at SS (slice 7's posting output into
  the merge compare), under the plan's 20 ps (review finding W5).
- The top's power row in `runs/signoff.csv` is now recorded with the slices
  (439.8 mW, `--only power,levels --record` in the clean run's build); the
  top ECO's row still holds its own cells alone (17.6 mW).
- The release checks of 1.1 (flat timing, the IR share, scan shift through
  the final netlists, the boundary table) and its hand-off views had not run
  when the session ended its work.
- The views' agreement with flat timing was measured on release 1.0's
  layouts; `scan_en` in `shift` still reads 74 to 112 ps better through the
  views, on paths with over 4.2 ns of slack (run record "Slice views at the
  boundary").
- The release checks are not part of CI's `make check` (they need both routed
  releases).
- Five mutants of the top's draw survive and change no port in any run we
  found (Kokum-PIB verification, Not covered). A reset pulse of exactly the
  minimum is now tested (`reset_pulse`), but no port shows the core reset
  synchronizer's first stage.
- The kit gives one RC corner, so the SS, TT and FF parasitics are the same at
  both levels, in the flow and in sign-off.
- The layout tool's extraction reads about 8% more net capacitance than
  sign-off's on long signal wires, so the flow reads those paths 13 to 23 ps
  worse; we keep the margin rather than change extractors.
- The flow picks the port budgets' reference registers when a stage reads the
  constraints, before that stage has parasitics (5 ps at the top against
  sign-off's pick).
- A narrower row halo in the seed gap would give its logic more room but was
  not run through DRC (run record "Seed gap density").

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the slice's flow through placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of that netlist against the RTL, the floorplan
and scan target check, the early sign-off of both levels, and the project's own
checks (four-state reset runs, cell counts and SLVT share, scan shift through
every chain) with each check's bad inputs. It took 16 min 32 s on a clean
clone of commit `832fab7`, beside a sign-off run.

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
