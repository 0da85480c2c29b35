# datolite_ptw

datolite_ptw is the translation prefetcher beside one tensor DMA engine. It takes tensor descriptors in guest virtual addresses on four streams, cuts them into 4 KB and 2 MB page spans ahead of the engine, translates every span through the guest and host page tables (a two-dimensional walk with merged requests and three walk caches), and returns host physical spans in descriptor order. It is one flat ASAP7 block of about 80,000 cells and 20 SRAM macros, fed from a 50 um bump array on M9. It comes in two speed grades of the same function, outline, pins and bump map: the 1.2 GHz grade (`clk` at 833 ps at SS with 5% OCV) and the 1.4 GHz grade (`clk` at 714 ps). Release 1.4 (`ID[15:8]` = 0x20) lays out both grades again from RTL that keeps release 1.3's fault interrupt enable (`IRQ_ENABLE` at 0x008) and corrects two faults: spans that miss while their page's walk runs now share that walk wherever they wait, and the fault record holds its value through a core reset until the register port has seen the pending level fall.

![Routed layout of release 1.4](doc/layout.png)

The picture shows metal 1 to 3 of the 1.2 GHz grade of release 1.4: queue macros on the west edge, the translation cache in two columns, the walk caches against the east edge and the host cache in the north-east corner. `doc/layout_1400.png` shows the 1.4 GHz grade of release 1.4, with the same macro places, and `doc/spares.png` the 51 groups of spare cells of release 1.1, whose plan release 1.4 keeps.

## Targets and results

### 1.2 GHz grade

The figures are those of release 1.4's layout of the grade, from its whole sign-off run `signoff_1200_r14b` and the project checks (runs/release_1_4.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at most 1.01 cycles per span | 1.00 | bench `+test=hits`, in `signoff_1200_r14b` |
| Leaf-miss throughput | cycles per span times walkers at most 330 | 35.18 x 9 = 316.7 | bench `+test=leaf_miss`, in `signoff_1200_r14b` |
| Walkers | 6 to 20, nearest 80,000 cells | 9 | `synth_w9` (runs/sizing.rst) |
| Synthesized cells | at most 160,000 (limits) | 89,946 by synthesis's count, 89,926 by sign-off's | `signoff_1200_r14b` size |
| SLVT share | at most 25% of cells | 5.5% of 100,870 cells, fill left out | `make check-floorplan` |
| Outline and starting utilization | die 40,800 to 41,300 um2 (limits' goal), 62% | 203.04 um square (41,225 um2), fixed; 65.4% at the start, 72.0% placed | `make check-floorplan` |
| Spare cells | about 1 to 2% of the cell area, every cell within about 25 um of each kind | 1,228 spares, 1.13%, farthest cell 20.8 um | `make spare-report` |
| Setup and hold slack, routed, every mode, SS and FF | not negative | setup +14.3 ps at SS, hold +10.1 ps at FF after the repair on extracted wires; the sign-off slack check passed 63 of 63 | flow `eco`; `signoff_1200_r14b` slack |
| Clock insertion delay and skew | at most 380 ps and 60 ps at SS | SS: clk 332.7 and 26.7 ps, hclk 149.0 and 2.1, tck 163.4 and 7.1; FF: clk 199.8 and 25.6, hclk 86.3 and 2.7, tck 96.3 and 6.1 | `make clock-check` |
| Static drop per rail at the workload (sign-off) | 2.4% | VDD 1.49%, VSS 1.91% (estimate) | `signoff_1200_r14b` ir |
| Static drop per rail at 1.25 times peak | 3% | VDD 1.832%, VSS 2.630% at 160.5 mW, macros at 3 mW each (estimate) | `make ir-report` |
| DRC | no class of error beyond a stock block's | 0 violations in the sign-off draw of 89 windows | `signoff_1200_r14b` drc |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches | `signoff_1200_r14b` coverage |
| Mutants | 85% of all, 70% of control | 27 of 30, 15 of 20 with the whole run's testbench; 29 of 30, 17 of 20 with that of `05efd43` | `signoff_1200_r14b` and `signoff_fn17b` mutants (runs/mutants.rst, Draw of release 1.4) |
| LVS, equivalence, RTL, crossings, gate-level bench, routing | pass | pass | `signoff_1200_r14b`; `make equiv-layout` |
| Clocks, constraints, goals | pass | pass; setup +14.5 ps and hold +8.7 ps by the sign-off timer, power 99.6 mW at the workload (estimate) | `signoff_1200_r14b` |
| Hand-off views | the project's port slacks | views pass their check, two port edges within their credit spread | `make views` |
| Sign-off | SIGNOFF PASS in every mode, nothing pending | **SIGNOFF PASS datolite_ptw** with 28 checks, `signoff/pending` empty, figures recorded in runs/signoff.csv; under the release bars from a fresh clone of `05efd43`, SIGNOFF PASS with 29 checks | `signoff_1200_r14b`; release run |

### 1.4 GHz grade

The figures are those of release 1.4's layout of the grade, from its whole sign-off run `signoff_1400_r14` and the project checks (runs/release_1_4.rst). Limits are those of `signoff/datolite_ptw_1400.limits.toml`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at most 1.01 cycles per span | 1.00 | bench `+test=hits +period_ns=0.714`, in `signoff_1400_r14` |
| Leaf-miss throughput | cycles per span times walkers at most 330 | 35.18 x 9 = 316.7 | bench `+test=leaf_miss +period_ns=0.714`, in `signoff_1400_r14` |
| Synthesized cells | at most 160,000 (limits) | 87,646 by sign-off's count | `signoff_1400_r14` size |
| SLVT share | at most 25% of cells | 11.0% of 98,784 cells, fill left out | `make GRADE=1400 check-floorplan` |
| Outline and utilization | die 40,800 to 41,300 um2, the 1.2 GHz grade's outline | 203.04 um square (41,225 um2); 65.3% at the start, 71.9% placed | `make GRADE=1400 check-floorplan` |
| Spare cells | as in release 1.1 | 1,228 spares, 1.12%, farthest cell 20.8 um | `make GRADE=1400 spare-report` |
| Setup and hold slack, routed, every mode, SS and FF | not negative | setup +15.4 ps at SS, hold +12.9 ps at FF after the repair on extracted wires; the sign-off slack check passed 63 of 63 | flow `eco`; `signoff_1400_r14` slack |
| Clock insertion delay and skew | at most 380 ps and 60 ps at SS | SS: clk 318.5 and 23.7 ps, hclk 150.0 and 7.8, tck 152.4 and 8.3; FF: clk 193.0 and 17.5, hclk 99.5 and 7.3, tck 91.2 and 10.5 | `make GRADE=1400 clock-check` |
| Static drop per rail at the workload (sign-off) | 2.4% | VDD 1.50%, VSS 1.94% (estimate) | `signoff_1400_r14` ir |
| Static drop per rail at 1.25 times peak | 3% | VDD 2.080%, VSS 2.763% at 191.1 mW, macros at 3.5 mW each (estimate) | `make GRADE=1400 ir-report` |
| DRC | no class of error beyond a stock block's | 0 violations in the sign-off draw of 89 windows | `signoff_1400_r14` drc |
| Coverage, mutants | 90%; 85% and 70% | 99.6% of lines and 97.8% of branches; 27 of 30 and 15 of 20 mutants with the whole run's testbench, 29 of 30 and 17 of 20 with that of `05efd43`, the same survivors as in the 1.2 GHz grade | `signoff_1400_r14` and `signoff_fn17b` coverage, mutants |
| LVS, equivalence, RTL, crossings, gate-level bench, routing | pass | pass | `signoff_1400_r14`; `make GRADE=1400 equiv-layout` |
| Clocks, constraints, goals | pass | pass; setup +19.6 ps and hold +11.6 ps by the sign-off timer, power 117.6 mW at the workload (estimate) | `signoff_1400_r14` |
| Hand-off views | the project's port slacks | views pass their check | `make GRADE=1400 views` |
| Sign-off | SIGNOFF PASS in every mode, nothing pending | **SIGNOFF PASS datolite_ptw_1400** with 28 checks, `signoff/pending` empty, figures recorded in runs/signoff.csv; under the release bars from a fresh clone of `d5c59d9`, SIGNOFF PASS with 29 checks | `signoff_1400_r14`; release run |

## Release 1.4

Release 1.4 lays out both grades again, from synthesis, in the outline, pins and bump map of release 1.2. Its RTL takes `IRQ_ENABLE` from metal revision 1 and reads `ID[15:8]` = 0x20. It mends two faults of release 1.3:

- Spans that missed the translation cache while their page's walk ran, and still waited in the lookup pipeline, the miss FIFO or behind a miss without a walker, walked the page again, and after a walk fault presented faults of their own. Each walker now records the window of spans generated before its fill, an ended walk takes the spans of its window wherever they wait, and a walker that starts another walk parks its result in one of 16 entries for them (doc/plan.rst, Allocation; the interface's section Where requests meet gives the exceptions).
- The core reset changed the fault record while the register port still read it as pending. The record now holds until the port has seen the pending level fall (the interface's section Resets).

The testbench is the locked `tb/` with `eco/metal_revision_1_bench.patch` and `tb/release_1_4.patch` applied in `build/bench/`. The new cases failed on the RTL of release 1.3's function (commit `f695f3d`) and pass on release 1.4's, in both grades (runs/release_1_4.rst). The mend costs about 10,500 cells (89,946 by synthesis's count in the 1.2 GHz grade), so the fixed outline starts at 65.4% utilization against the plan's 62%. The hand-off constraints now give each output edge its own common-path credit (doc/integration.rst, Port budgets).

Runs of this release, in the working build folder on 8 layout threads:

- 1.4 GHz grade: the whole sign-off run `signoff_1400_r14` (`signoff run signoff/datolite_ptw_1400.toml --record`, from 03:18 UTC) gave **SIGNOFF PASS datolite_ptw_1400** with 28 checks in 178 minutes, `signoff/pending` empty, and wrote the grade's figures to runs/signoff.csv. Every project check passed on the layout: the testbench with the RTL's assertions at 714 ps, scan shift, the four-state check, clock insertion and skew, the floorplan check, the spare report, the drop at 1.25 times peak, the netlist MBIST simulation, equivalence of the routed netlist and the views.
- 1.2 GHz grade: the whole sign-off run `signoff_1200_r14b` (`signoff run signoff/datolite_ptw.toml --record`, from 07:05 UTC, alone on the machine) gave **SIGNOFF PASS datolite_ptw** with 28 checks in 107 minutes, `signoff/pending` empty, and wrote the grade's figures to runs/signoff.csv. An earlier whole run, `signoff_1200_r14`, had been killed by the kernel for want of memory with the other grade's run beside it. Every project check passed on the layout: the testbench with the RTL's assertions, scan shift, the four-state check, clock insertion and skew at SS and FF, the floorplan check, the spare report, the drop at 1.25 times peak, the netlist MBIST simulation, equivalence of the routed netlist and the views.
- 1.2 GHz grade, release run: a fresh clone of commit `05efd43` ran `make signoff SIGNOFF_FLAGS=--release` and gave **SIGNOFF PASS datolite_ptw** with 29 checks under the release bars, the record check comparing all 21 figures with `signoff_1200_r14b`; it rebuilt the layout byte for byte, and every project check passed on it (runs/release_1_4.rst, Release run of the 1.2 GHz grade).
- 1.4 GHz grade, release run: a fresh clone of commit `d5c59d9` ran `make GRADE=1400 signoff SIGNOFF_FLAGS=--release`, alone on the machine, and gave **SIGNOFF PASS datolite_ptw_1400** with 29 checks under the release bars, the record check comparing all 21 figures with `signoff_1400_r14`; it rebuilt the layout byte for byte, and every project check passed on it (runs/release_1_4.rst, Release run of the 1.4 GHz grade).
- Both grades, after the cases for the parked entries: `signoff run ... --only lock,design,bench,coverage,gatesim,mutants` (runs `signoff_fn17b`, commit `05efd43`, on the layouts above) passed every check in each grade.
- CI: a fresh clone of commit `a607bcf` passed `env -i PATH=$PATH HOME= .ci/run` in 45.8 minutes, beside both grades' sign-off runs.

Closed in this release: the two faults with their cases, review rows DR-53 and DR-54, the interface's statements that were false or missing on `INV_ALL`, memory BIST, fault presentation, `CMD`, the region table, host roots and unlisted bits, both layouts, the hand-off views with the credit spread, the release run of both grades, and CI on the new RTL.

Still open:

- The whole sign-off runs with `--record` judged the testbench as it was at commit `b6876a1`; the release runs judged that of `05efd43` (the 1.2 GHz grade) and the same testbench at `d5c59d9` (the 1.4 GHz grade). Three cases for the parked entries came after them (parked 2 MB revisits, sixteen parked results at once, one parked result with 15 dependents); with them, the sign-off command's lock, design, bench, coverage, gatesim and mutant checks passed again on both layouts (runs `signoff_fn17b`), and the mutant check caught 29 of 30 and 17 of 20 in each grade. Survivor 101 (the choice of a closed parked entry first) is argued in runs/mutants.rst to need more walkers or miss FIFO entries than the block has, not proved; `make mutant-10-proof`, `mutant-105-proof` and `mutant-108-proof` stand for survivors 10, 108 and 112.
- A span that misses during a walk still walks again in the exceptions that the interface lists: it would fail a parked result's direction check or needs splitting, 16 (32 less the walker count, with more than 16 walkers) other shareable results fill the parked entries, or the walker has gone on to the pieces of a split span.
- The gate in front of `fault_irq` can pulse when the enable and the interrupt register change at one edge (DR-45), as in release 1.3. `make pulse-report` bounds the window at 45.5 ps at SS with derates in the 1.2 GHz grade and 84.2 ps in the 1.4 GHz grade (runs/release_1_4.rst); no simulation with gate delays shows the pulse.
- The starting utilization of 65.4% exceeds the plan's 62% (doc/plan.rst) by the cells of the mend; the plan's floorplan figures were not derived again.

## Release 1.3

Release 1.3 is metal revision 1 of both grades of release 1.2 (`ID[15:8]` = 0x11): the bases unchanged, and a change of M1 to M7 and their vias alone, on the spare cells of each base, that adds `IRQ_ENABLE` at 0x008 (the interface's section Fault interrupt enable). It is built and signed off at commit `9550ef6`, where `make metal-eco` (or `make GRADE=1400 metal-eco`) builds the changed layout from `eco/metal_revision_1.tcl` and the patches `eco/metal_revision_1*.patch`, and `make signoff` judges the base and then the changed layout. Its whole sign-off runs with `--record` on commit `b506cbc` gave **SIGNOFF PASS datolite_ptw_metal_eco** and **SIGNOFF PASS datolite_ptw_1400_metal_eco** with 29 checks each (runs/metal_eco.rst). The release run from fresh clones gave SIGNOFF PASS in all four configurations under the release bars at commit `97a4dfc`, and again for the 1.2 GHz grade at commit `054918e` (runs/release_1_3.rst); the 1.4 GHz grade's release run of `054918e` was not made. Its open items are listed at that commit; the DRC cover of the changed dies and the spread spares of DR-47 concern its metal-only change, which release 1.4 replaces by new base layers, while the pulse that `fault_irq` can show when the enable and the interrupt register change at one edge (DR-45) holds for release 1.4 too. Release 1.4 found two faults in its function (runs/release_1_4.rst).

## Release 1.2

Release 1.2 is commit `a8a7f4b` and the commits after it up to `6d51f80`, which changed only checks and documents. It has two grades of the same RTL (that of release 1.1), the 1.4 GHz layout built from commit `8ec9c89` and the 1.2 GHz layout from commit `f980078`, with the same outline, pins, bump map, ports, modes and `ID`. The 1.2 GHz grade is the layout of release 1.1, built with `make` as before into `build/`. The 1.4 GHz grade runs `clk` at 714 ps and is built with `make GRADE=1400` into `build/grade1400/`, from its own constraints (`constraints/grade1400/`, with `constraints/shift.sdc`), design description (`design_1400.json`, the same testbench at `+period_ns=0.714`), sign-off configuration (`signoff/datolite_ptw_1400.toml` with the locked `signoff/datolite_ptw_1400.limits.toml`) and flow settings (`flow/grade1400.tcl`, read at the end of `flow/settings.tcl`). It differs from the 1.2 GHz grade in three settings, each with its reason in doc/plan.rst (Speed grade at 1.4 GHz): synthesis at high effort, M7 straps at 4.32 um over the core, and M5 straps at 1.08 um and M6 straps 0.544 um wide over the macros. No RTL change was needed.

To build either grade, run `make signoff` (1.2 GHz) or `make GRADE=1400 signoff` (1.4 GHz) in a clone with an empty `build/`, or `make final` and `make GRADE=1400 final` for the layouts alone. Each grade's whole sign-off runs with its own configuration, and every project target takes `GRADE=1400`.

The 1.4 GHz grade's layout was built from commit `8ec9c89` in the working build folder. Its whole sign-off run, `signoff_1400` (`signoff run signoff/datolite_ptw_1400.toml --record`), gave **SIGNOFF PASS** in the modes `func`, `mbist` and `shift` with `signoff/pending` empty, and every project check passed on the same layout with `GRADE=1400`: the testbench with the RTL's assertions at 714 ps, scan shift with no spare flop on a chain, the four-state check, clock insertion and skew at SS and FF, the floorplan check with the SLVT share, the spare report, the drop at 1.25 times peak with 3.5 mW a macro, the netlist MBIST simulation at 714 ps, equivalence of the routed netlist, and the views with their check (runs/grade_1400.rst). The 1.2 GHz grade's layout, rebuilt from this release's scripts, is byte for byte that of release 1.1, whose sign-off stands.

The release run was then made for both grades from one fresh clone of commit `a8a7f4b` in the project's folder, with an empty `build/`: `make signoff SIGNOFF_FLAGS=--release` and `make GRADE=1400 signoff SIGNOFF_FLAGS=--release`. Both rebuilt their layouts byte for byte, both sign-off runs gave **SIGNOFF PASS** under the release bars with 29 checks (the lock and the record among them), and every project check passed on each layout, the metal-only change stage on the 1.2 GHz grade among them (runs/release_1_2.rst). Later commits add the check of mutant 99, the metal-only stage on the 1.4 GHz grade (which `make GRADE=1400 signoff` now runs last) and documents, and change no input of either layout or of either sign-off run.

Closed in this release: the 1.4 GHz grade's plan section with its review rows DR-41 and DR-42, its configuration of the flow, its grid (runs/grid_1400.rst), its layout and sign-off, the release run of both grades, the DRC draws `--seed 2` to `--seed 8` of the grade, a project check that catches mutant 99, the metal-only stage on the grade with its trial, and CI on the grade (passed on a fresh clone of `b2aec11` in 37 minutes).

Still open:

- DRC of the 1.4 GHz grade: eight draws of 89 windows each (the sign-off draw and `--seed 2` to `--seed 8`) covered about 280 of the die's 441 windows, by an estimate of where each window lies. Of the 161 never drawn, 31 lie wholly over macros and 130 at least partly over rows, and were not checked (runs/grade_1400.rst).
- Mutant 99 (`u_alloc.retry_piece_walk` inverted) survives the grade's draw: at 714 ps no run of the locked testbench makes the held restart wait an odd number of cycles, so the outputs never differ. `make mutant-99-assert` catches it by the span queue's assertion, which the sign-off command's mutant check does not run. A case that kills it by the outputs needs a change to the testbench (runs/mutants.rst). Mutant 113 of the same draw was proved equivalent in the release run and left undecided in two other runs; runs/mutants.rst argues that it changes no output.
- The two whole sign-off runs of the release run overlapped for a while, and memory fell to 1.6 GB available for about a minute (runs/release_1_2.rst).
- The metal-only trial on the 1.4 GHz grade's database passed nine checks of the sign-off command (frozen, equivalence, RTL, structure, routing, LVS, DRC, slack, bench), scan shift, netlist MBIST and the clock check, but the rest of the sign-off command's checks, the drop at 1.25 times peak and the views were not run on it (runs/metal_eco.rst). The release run of the grade was made before `make GRADE=1400 signoff` included the stage.
- CI builds the 1.4 GHz grade's layout only; the 1.2 GHz grade's layout is built by `make signoff` and `make final`.
- The grid of the grade was chosen on an estimate made on the 1.2 GHz placement (2.699%); the grade's own layout read 2.589% on VSS at 1.25 times peak.
- Every item still open for release 1.1 below holds for the 1.2 GHz grade.

## Release 1.1

Release 1.1 is the layout of commit `f980078`, built from synthesis with the fixed outline. Its base layers hold 51 groups of spare cells and a metal revision in `ID[11:8]`, driven by one tie cell a bit with a tie of the other value beside it, so that a fault found after the base layers are fixed can be mended, and told apart by software, with signal metal alone. Nothing else in the function changed. Release 1.2 changed two common layout scripts, so the 1.2 GHz grade's stage sums changed from synthesis's on; `make final` at commit `9855a07` in a fresh clone rebuilt a layout whose DEF and netlist are byte for byte those of release 1.1, and whose GDS holds the same layout (only the file's date differs), so the layout of release 1.1 stands. The whole sign-off run of that layout, `signoff_record`, gave **SIGNOFF PASS** in the modes `func`, `mbist` and `shift`, with `signoff/pending` empty, and wrote runs/signoff.csv. Every project check passed on the same layout: the testbench with the RTL's assertions, scan shift through every chain (with no spare flop on one), the four-state check, clock insertion and skew at SS and FF, the floorplan, scan and SLVT check, the spare report, the drop of each rail at 1.25 times peak with its bump map, the netlist MBIST simulation, equivalence of the routed netlist, and the views with their check. That layout was signed off in the working build folder, not from a fresh clone.

The metal-only change stage (`make metal-eco`) starts from the final database of the release and applies a change script in `eco/`. Its trial took release 1.1 to metal revision 1 in a build folder of its own (runs/metal_eco.rst). Release 1.1 itself reads metal revision 0.

Closed in this release: spare cells and the revision field in the base layers, the spare report, the metal-only change stage with its sign-off configuration, and the review rows DR-30 to DR-40 on the spare plan.

Still open, each with its reason in the record named:

- The metal-only trial passed every applicable check of the sign-off command but coverage and mutants, in two runs of its configuration rather than one whole run, so it has no SIGNOFF PASS of its own. Scan shift, netlist MBIST and the clock check passed on it, but not the drop at 1.25 times peak or the views (runs/metal_eco.rst). Its configuration repeats much of the release's and names the trial's build folder.
- A change that uses a spare flop leaves it out of the scan chains, and the scan shift check, which fails on a spare flop that is clocked, must then be told which spares are in use. No trial used a flop (DR-37).
- DRC ran on eight draws of 89 windows each, about 279 of the die's 441 windows by an estimate of where each window lies. Of the 162 never drawn, 46 lie wholly over macros and 116 at least partly over rows, and were not checked (runs/release_1_1.rst).
- The release 1.1 layout was signed off in the working build folder. Its run under the release bars from a fresh clone was made in release 1.2, as the 1.2 GHz grade (runs/release_1_2.rst).
- Every mutant that survives the three draws on the release 1.1 RTL (10, 105 and 108 of the sign-off draw, 101 of `--seed 2`, and 0, 1, 3 and 17 of `--seed 3`, the same as on release 1.0) is argued in runs/mutants.rst to change no output of the block, not proved. The draw `--seed 3` passes its bar of 85% over all modules by one mutant. No drawn mutant fell in the revision field, and a revision bit stuck at 0 is seen only by the metal-only trial's bench, for bit 0.
- The SRAM models have typical timing only and estimated power, so the power, the drop and every path through a macro are estimates. The limits' `macro_mw` of 3 mW is added to each macro's own Liberty power, where the requirements take 3 mW in all (runs/ir_drop.rst).

## Release 1.0

Release 1.0 is the layout of commit `7781290` (runs/release.rst), signed off by `signoff_record` and, under the release bars, by `signoff_release` of a fresh clone of commit `721408f`, which holds the same layout. It has no spares and no metal revision, and reads `0x01` in `ID[15:8]`. To build it, check out that commit in a clone of its own, with an empty `build/`, and run `make signoff` there, or `make final` for the layout alone.

## RTL freeze

The RTL is frozen at commit `dada460` ("Fix the cut after a 2 MB span that ends inside a run"). A
later RTL change needs a reason from a report, a review or a failing test, named in its commit. Three
changes followed. Commit `52d6ba3` gates each macro clock by the macro's access enable, because the
sign-off drop check failed at 2.93% and 3.26% against 2.4% while every macro's clock pin drew its
Liberty energy on every cycle (runs/ir_drop.rst). Commit `25578d7` splits a span cut at 2 MB whose
translation is a 4 KB page into 4 KB pieces at the queue head, for review item DR-19 and the failing
bench case `+test=pages_2m` (runs/dr19_split.rst). Commit `13cbd30` adds the metal revision field
to `ID` behind its own tie cells, for release 1.1, because release 1.0 had no way for software to
tell two metal revisions of one base apart. For release 1.4, commit `f695f3d` takes metal revision 1's
`IRQ_ENABLE` into the RTL, and commits `8f21d46`, `8010087` and `edc3ac9` mend the two faults that the
cases of `tb/release_1_4.patch` show in release 1.3 (runs/release_1_4.rst).

## Using the repository

You need the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Everything that names those tools stands in `tools/`. The rest of the flow is plain SDC and OpenROAD Tcl.

The test command, which `.ci/run` calls, is:

    make ci

It builds the testbench from the locked `tb/` and its patches in `build/bench/`, runs the sign-off command's lock, design, bench, coverage and mutant checks in the 1.2 GHz grade's configuration, the testbench with the RTL's assertions and the property checks of three mutants, then the lock, design and bench checks of the 1.4 GHz grade's configuration (the same testbench at 714 ps) and the check of mutant 99 at 714 ps, and then, with `GRADE=1400`, the flow at full size through detailed routing and the repair on extracted wires, the floorplan and scan target check, the spare report, a gate that fails on a router violation or negative slack after the repair that `signoff/pending` does not list, the early sign-off of the constraints on the placed layout, and the equivalence of the synthesized and the repaired netlists with the RTL. The 1.2 GHz grade's layout is not built in CI. On release 1.4 it passed on a fresh clone of commit `a607bcf` in 45.8 minutes with an emptied environment, beside both grades' sign-off runs. Earlier, it passed on a fresh clone of commit `b4d79f3` in 21.7 minutes, run with an emptied environment (`env -i PATH=$PATH HOME= .ci/run`), after a first run of that kind on commit `4145500` stopped at the cell models because `FLOW_HOME` was unset, which `.ci/run` now defaults. It had passed on commit `4aaf5a2` with an empty HOME in 23 minutes. It had passed on commit `b2aec11` (release 1.2) in 37 minutes and on commit `606e278` (release 1.1) in 33 minutes.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and cells per unit, `build/synth/` |
| `make floorplan`, `make place` | floorplan with macros, pins, grid, spare cells with the revision ties, and scan flops, then the placed layout, with timing per mode |
| `make cts`, `make route`, `make eco`, `make final` | clock trees and repair at both corners, routing, repair on extracted wires where the routed layout misses, then fill, GDS and picture |
| `make eco-bad-input` | the repair stage and the layout gate on a routed layout with a ground wire below the minimum width, which both must fail |
| `make views`, `make views-bad-input`, `make views-sdc-bad-input` | hand-off views of the final layout in `build/views/` (abstract, timing models at SS and FF, netlist, SPEF, GDS, stand-alone constraints of each mode at SS and FF, clock arrivals at SS and FF), with a check that pins, edges and layers agree in every view and that the hand-off constraints give every port the slack of the project's constraints, and those checks on spoiled views and on a changed budget, which must fail |
| `make pulse-report` | the window in which the gate in front of `fault_irq` can pulse, at SS and FF, in `build/pulse/` (a report of DR-45, not a check) |
| `make clock-check` | insertion delay and skew of every clock at SS and at FF, each corner in a session of its own, macro pins included |
| `make ir-report`, `make ir-report-bad-input` | static drop of each rail at 1.25 times peak with the bump map used, in `build/ir/`, and the same report on a map of one bump a rail, which must fail |
| `make grid-study`, `make grid-study-bad-input` | the 1.2 GHz layout with its grid rebuilt from each variant of `flow/grid_variants/` and the drop of each rail at the 1.4 GHz grade's power, in `build/grid_study/` with the track share of every strap, and the study on an M7 strap wider than the deck allows, which it must refuse (runs/grid_1400.rst) |
| `make GRADE=1400 TARGET` | any target of this table in the 1.4 GHz grade, in `build/grade1400/` with the grade's constraints, design description, configuration and settings |
| `make path-survey` | the worst path of each group that the plan names, on the placed layout or, with `SURVEY_STAGE=eco`, on the repaired one with its extracted wires; `SURVEY_SDC` times it against other constraints (runs/grade_1400.rst) |
| `make readme-picture` | `doc/layout.png` (`doc/layout_1400.png` with `GRADE=1400`) from the final layout's picture, reduced with ImageMagick |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and the last layout netlist with the RTL |
| `make scan-sim`, `make xcheck`, `make mbist-netlist-sim` | scan shift through every chain with the spare flops off the chains, no unknown control output after reset (four-state), and MBIST over the TAP on the layout netlist |
| `make scan-sim-bad-input` | scan shift on a copy of the layout netlist with a spare flop stitched into a chain, which must fail on that flop (runs/scan_shift.rst) |
| `make spare-report`, `make spare-report-bad-input` | count, area and reach of the spare cells on the final layout (`SPARE_STAGE` picks another stage), the revision ties and their partners, the SLVT share with and without spares, a picture in the stage's folder, and the same report on copies without the west strip's groups or without a revision partner, which must fail |
| `make check-floorplan`, `make check-floorplan-bad-input` | utilization, the fixed outline and the outline goal, pin sides, macro legality and orientation, taps, grid, routing layers, SLVT share and scan chains, and that check with settings whose core is not the layout's, which it must fail |
| `make bench-sources` | the testbench of the release in `build/bench/`: the locked `tb/` with `eco/metal_revision_1_bench.patch` and `tb/release_1_4.patch` applied, which both design files name; every target that runs the testbench builds it first |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make bench-assert`, `make bench-assert-bad-input` | every testbench run in the four-state simulator with the RTL's assertions active, which the sign-off command's bench run keeps only by its simulator's default (runs/bench_assert.rst), and the same on a copy of the RTL whose queue write is one cycle late, which must fail |
| `make mutant-99-assert`, `make mutant-99-assert-bad-input` | the testbench with the RTL's assertions on a copy of the RTL with mutant 99 of the mutant draw (a retry's piece flag inverted), which must fail at the span queue's stale-piece assertion, since the locked testbench's outputs miss it at 714 ps (the bench patch of metal revision 1 kills it by the outputs; runs/mutants.rst), and the same on a copy whose flag is moved but read unchanged, which the check must fail |
| `make mutant-10-proof`, `make mutant-105-proof`, `make mutant-108-proof`, each with `-bad-input` | property checks, by induction from the first reset, that mutants 10, 105 and 108 of the mutant draw change no output that the block reads (the stream context's space flag; the walker against each mutant copy, under the block's start, restart and read-response rules), and each on a copy of the RTL that breaks its argument, which it must fail (runs/mutants.rst) |
| `make bench-bad-input` | `+test=invalidation` on copies of the RTL whose region table is never written, never probed or never emptied, each of which must fail the region check |
| `make model` | the two protocol models (Murphi, with the Debian package rumur), outside CI |
| `make signoff` | every stage from synthesis to GDS, the whole sign-off run and every project check on that layout, each result printed as it comes; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and `--release` runs in a call of its own |

The metal-only change stage of release 1.3 and its checks (`make metal-eco`, `metal-eco-checks`, `metal-eco-pulse-report`, `frozen-bad-input` and their bad inputs, in `mk/metal_eco.mk`) run at commit `9550ef6`. The Makefile of release 1.4 does not include them, since metal revision 1 is part of its RTL.

`build/` holds every result and is never committed. Each stage runs again only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, pipeline, walk, caches, faults, invalidation, resets, test and power grid.
- `doc/interface.rst`: ports, formats, registers, commands and what happens where requests meet.
- `doc/design_review.rst`: the review table, each finding with its covering test or run.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.
