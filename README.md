# datolite_ptw

datolite_ptw is the translation prefetcher beside one tensor DMA engine. It takes tensor descriptors in guest virtual addresses on four streams, cuts them into 4 KB and 2 MB page spans ahead of the engine, translates every span through the guest and host page tables (a two-dimensional walk with merged requests and three walk caches), and returns host physical spans in descriptor order. It is one flat ASAP7 block of about 80,000 cells and 20 SRAM macros, timed at 1.2 GHz at SS with 5% OCV, fed from a 50 um bump array on M9.

![Routed layout of release 1.0](doc/layout.png)

The picture shows metal 1 to 3 of the release 1.0 layout: queue macros on the west edge, the translation cache in two columns, the walk caches against the east edge and the host cache in the north-east corner.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at most 1.01 cycles per span | 1.00 | bench `+test=hits`, in `signoff_record` |
| Leaf-miss throughput | cycles per span times walkers at most 330 | 35.18 x 9 = 316.7 | bench `+test=leaf_miss`, in `signoff_record` |
| Walkers | 6 to 20, nearest 80,000 cells | 9 | `synth_w9` (runs/sizing.rst) |
| Synthesized cells | at most 160,000 (limits) | 79,877 by sign-off's count | `signoff_record` size |
| SLVT share | at most 25% of cells | 5.5% of 87,167 placed cells | `make check-floorplan` in `make signoff` |
| Outline and starting utilization | die 40,800 to 41,300 um2 (limits' goal), 62% | 203.04 um square (41,225 um2), fixed; 61.7% at the start, 69.3% routed | `make check-floorplan`, `signoff_record` goals |
| Setup and hold slack, routed, every mode, SS and FF | not negative | setup +24.7 ps at SS, hold +8.9 ps at FF | `signoff_record` slack, 63 of 63 |
| Clock insertion delay and skew | at most 380 ps and 60 ps at SS | SS: clk 320.3 and 29.3 ps, hclk 103.0 and 2.4, tck 188.2 and 10.9; FF: clk 194.1 and 21.9, hclk 59.9 and 2.8, tck 116.7 and 8.5 | `make clock-check` in `make signoff` |
| Clock-pin slew at TT, port-register skew | at most 60 ps, 41.65 ps | 42.7 ps, 12.6 ps | `signoff_record` clocks |
| Static drop per rail at the workload (sign-off) | 2.4% | VDD 1.50%, VSS 1.85% at 97.5 mW (estimate) | `signoff_record` ir |
| Static drop per rail at 1.25 times peak | 3% | VDD 1.750%, VSS 2.480% at 150.5 mW, macros at 3 mW each (estimate) | `make ir-report` in `make signoff` (runs/ir/) |
| Workload power | estimate | 97.5 mW, of which macros 73.4 mW | `signoff_record` power |
| DRC | no class of error beyond a stock block's | 0 violations in eight draws of 89 windows | `signoff_record`, `--seed 2` to `--seed 8` (runs/release.rst) |
| Coverage | 90% of lines and branches | 99.5% and 97.7% | `signoff_record` coverage |
| Mutants | 85% of all, 70% of control | 28 of 30, 17 of 20 (sign-off draw); after later bench cases 29 of 30 and 18 of 20, `--seed 2` 30 of 30 and 19 of 20, `--seed 3` 26 of 30 and 20 of 20 | `signoff_record` mutants; draws of commit `7fbe49d` (runs/mutants.rst) |
| LVS, equivalence, crossings, gate-level bench | pass | pass | `signoff_record` |
| Repair after routing | no violation left | nothing to repair, 0 router violations | `make eco` in `make signoff` (runs/eco.rst) |
| Hand-off constraints | the project's port slacks | within 0.009 ps on every port, SS and FF | `make views` in `make signoff` (runs/handoff_views.rst) |
| Sign-off | SIGNOFF PASS in every mode, nothing pending | SIGNOFF PASS, `signoff/pending` empty; SIGNOFF PASS under the release bars | `signoff_record`, `signoff_release` |

## Release 1.0

Release 1.0 is the layout of commit `7781290`, built from an empty build folder by `make signoff` in a fresh clone (runs/release.rst). The whole sign-off run of that layout, `signoff_record`, gave **SIGNOFF PASS** in the modes `func`, `mbist` and `shift`, with `signoff/pending` empty, and wrote runs/signoff.csv. Every project check passed on the same layout: the testbench with the RTL's assertions, scan shift through every chain, the four-state check, clock insertion and skew at SS and FF, the floorplan, scan and SLVT check, the drop of each rail at 1.25 times peak with its bump map, the netlist MBIST simulation, equivalence of the routed netlist, and the views with their check. A third fresh clone, of commit `721408f`, which holds the same layout, ran `make signoff SIGNOFF_FLAGS=--release` from an empty build folder: the run with the release bars, `signoff_release`, gave **SIGNOFF PASS** with 29 checks passed, the lock and the record among them, and nothing open, and every project check passed again (runs/release.rst, runs/signoff.rst). The same call on commit `38222b4`, which adds only bench cases for surviving mutants, gave SIGNOFF PASS under the release bars as well (`signoff_release2`). The block is one flat level, so no hierarchy needs flat timing. The figures in the table come from that layout and commit.

Closed in this release: the 2 MB span whose page is split after the cut leaves as 4 KB pieces (DR-19, with the review findings DR-20 to DR-29), a repair stage on the routed layout, the fixed outline, the clock skew of `clk` (29.3 ps against 53.4 ps), stand-alone hand-off constraints, and bench cases for the surviving mutants of three draws and the pipeline model's counterexamples.

Still open, each with its reason in the record named:

- Every mutant that survives the three draws (10, 105 and 108 of the sign-off draw, 101 of `--seed 2`, and 0, 1, 3 and 17 of `--seed 3`) is argued in runs/mutants.rst to change no output of the block, from the RTL and from runs of hand copies, not from a proof. The draw `--seed 3` passes its bar of 85% over all modules by one mutant.
- DRC ran on eight draws of 89 windows each, about 277 of the die's 441 windows in all by an estimate of where each window lies (runs/release.rst). The rest was not checked.
- The SRAM models have typical timing only and estimated power, so the power, the drop and every path through a macro are estimates. The limits' `macro_mw` of 3 mW is added to each macro's own Liberty power, where the requirements take 3 mW in all (runs/ir_drop.rst).

## RTL freeze

The RTL is frozen at commit `dada460` ("Fix the cut after a 2 MB span that ends inside a run"). A
later RTL change needs a reason from a report, a review or a failing test, named in its commit. Two
changes followed. Commit `52d6ba3` gates each macro clock by the macro's access enable, because the
sign-off drop check failed at 2.93% and 3.26% against 2.4% while every macro's clock pin drew its
Liberty energy on every cycle (runs/ir_drop.rst). Commit `25578d7` splits a span cut at 2 MB whose
translation is a 4 KB page into 4 KB pieces at the queue head, for review item DR-19 and the failing
bench case `+test=pages_2m` (runs/dr19_split.rst).

## Using the repository

You need the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Everything that names those tools stands in `tools/`. The rest of the flow is plain SDC and OpenROAD Tcl.

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the testbench with the RTL's assertions, the flow at full size through detailed routing and the repair on extracted wires, the floorplan and scan target check, a gate that fails on a router violation or negative slack after the repair that `signoff/pending` does not list, the early sign-off of the constraints on the placed layout, and the equivalence of the synthesized and the repaired netlists with the RTL. It passed on a fresh clone of commit `ed9a2a6` with an empty HOME in 30 minutes on an otherwise idle machine, the mutant check taking 7 of them, and on commit `38222b4` in 58 minutes at low priority while a whole sign-off run and DRC draws shared the machine.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and cells per unit, `build/synth/` |
| `make floorplan`, `make place` | floorplan with macros, pins, grid and scan flops, then the placed layout, with timing per mode |
| `make cts`, `make route`, `make eco`, `make final` | clock trees and repair at both corners, routing, repair on extracted wires where the routed layout misses, then fill, GDS and picture |
| `make eco-bad-input` | the repair stage and the layout gate on a routed layout with a ground wire below the minimum width, which both must fail |
| `make views`, `make views-bad-input`, `make views-sdc-bad-input` | hand-off views of the final layout in `build/views/` (abstract, timing models at SS and FF, netlist, SPEF, GDS, stand-alone constraints of each mode at SS and FF, clock arrivals at SS and FF), with a check that pins, edges and layers agree in every view and that the hand-off constraints give every port the slack of the project's constraints, and those checks on spoiled views and on a changed budget, which must fail |
| `make clock-check` | insertion delay and skew of every clock at SS and at FF, each corner in a session of its own, macro pins included |
| `make ir-report`, `make ir-report-bad-input` | static drop of each rail at 1.25 times peak with the bump map used, in `build/ir/`, and the same report on a map of one bump a rail, which must fail |
| `make readme-picture` | `doc/layout.png` from the final layout's picture, reduced with ImageMagick |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and the last layout netlist with the RTL |
| `make scan-sim`, `make xcheck`, `make mbist-netlist-sim` | scan shift through every chain with the spare flops off the chains, no unknown control output after reset (four-state), and MBIST over the TAP on the layout netlist |
| `make scan-sim-bad-input` | scan shift on a copy of the layout netlist with a spare flop stitched into a chain, which must fail on that flop (runs/scan_shift.rst) |
| `make check-floorplan`, `make check-floorplan-bad-input` | utilization, the fixed outline and the outline goal, pin sides, macro legality and orientation, taps, grid, routing layers, SLVT share and scan chains, and that check with settings whose core is not the layout's, which it must fail |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make bench-assert`, `make bench-assert-bad-input` | every testbench run in the four-state simulator with the RTL's assertions active, which the sign-off command's bench run leaves out (runs/bench_assert.rst), and the same on a copy of the RTL whose queue write is one cycle late, which must fail |
| `make bench-bad-input` | `+test=invalidation` on copies of the RTL whose region table is never written, never probed or never emptied, each of which must fail the region check |
| `make model` | the two protocol models (Murphi, with the Debian package rumur), outside CI |
| `make signoff` | every stage from synthesis to GDS, the whole sign-off run and every project check on that layout, each result printed as it comes; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and `--release` runs in a call of its own |

`build/` holds every result and is never committed. Each stage runs again only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, pipeline, walk, caches, faults, invalidation, resets, test and power grid.
- `doc/interface.rst`: ports, formats, registers, commands and what happens where requests meet.
- `doc/design_review.rst`: the review table, each finding with its covering test or run.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.
