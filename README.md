# datolite_ptw

datolite_ptw is the translation prefetcher beside one tensor DMA engine. It takes tensor descriptors in guest virtual addresses on four streams, cuts them into 4 KB and 2 MB page spans ahead of the engine, translates every span through the guest and host page tables (a two-dimensional walk with merged requests and three walk caches), and returns host physical spans in descriptor order. It is one flat ASAP7 block of about 80,000 cells and 20 SRAM macros, timed at 1.2 GHz at SS with 5% OCV, fed from a 50 um bump array on M9.

![Routed layout at 9 walkers](doc/layout.png)

The picture shows metal 1 to 3 of the routed layout that the whole sign-off run `signoff_final` judged (runs/signoff.rst): queue macros on the west edge, the translation cache in two columns, the walk caches against the east edge and the host cache in the north-east corner.

The whole sign-off run `signoff_final` gave **SIGNOFF PASS** in the modes `func`, `mbist` and `shift` (runs/signoff.rst). Its DRC check ran on the sign-off command's sample of 89 of the die's 441 windows. One known limitation of the function stands in `signoff/pending` as a project row (a 2 MB span whose page is split after the cut, doc/design_review.rst DR-19). The block is one flat level, so no hierarchy needs flat timing.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at most 1.01 cycles per span | 1.00 | bench `+test=hits`, in `signoff_final` |
| Leaf-miss throughput | cycles per span times walkers at most 330 | 35.18 x 9 = 316.7 | bench `+test=leaf_miss`, in `signoff_final` |
| Walkers | 6 to 20, nearest 80,000 cells | 9 (79,441 cells) | `synth_w9` (runs/sizing.rst) |
| Synthesized cells | at most 160,000 (limits) | 79,227 by sign-off's count | `signoff_final` size |
| SLVT share | at most 25% of cells | 6.6% of the final layout's cells without fill (6,224 of 94,841), 4.2% of the placed | `final_slew_free` netlist, `make check-floorplan` |
| Starting utilization, outline | 62%, near square, die 40,800 to 41,300 um2 (limits' goal) | 61.3% on the fixed 198.72 um square core, die 203.04 um square (41,225 um2) | `make check-floorplan` |
| Placed setup slack, func and mbist (SS, scan flops, clock gates, 5% OCV, 25 ps) | WNS no worse than -42 ps | +21.1 ps and +21.1 ps | placed layout of `final_slew_free`, in CI |
| Setup and hold slack, routed, every mode, SS and FF | not negative | setup +25.4 ps at SS, hold +11.1 ps at FF | `signoff_final` slack, 63 of 63 |
| Clock insertion delay and skew at SS (FF too) | at most 380 ps and 60 ps | SS: clk 318.1 ps and 37.6 ps, hclk 148.2 and 1.9, tck 161.4 and 12.3; FF: clk 191.1 and 24.8, hclk 97.8 and 2.0, tck 96.4 and 10.1 | `make clock-check` on the routed layout of `route_gate_buffer` (runs/clock_tree.rst), not yet signed off |
| Clock-pin slew at TT | at most 60 ps | 42.6 ps | `signoff_final` clocks |
| Static IR drop per rail at peak (sign-off) | 2.4% | VDD 1.51%, VSS 1.86% at 97.2 mW | `signoff_final` ir (runs/ir_drop.rst) |
| Static IR drop per rail at 1.25 times peak | 3% | VDD 1.72%, VSS 2.55% at 149.1 mW, macros at 3 mW each | `ir_report_final`, `make ir-report` (runs/ir/) |
| Workload power | estimate | 97.2 mW, of which macros 73.4 mW (Liberty and the limits' 3 mW each) | `signoff_final` power |
| DRC | no class of error beyond a stock block's | pass on 89 sampled windows | `signoff_final` drc (runs/signoff.rst) |
| LVS, equivalence, crossings, gate-level bench, coverage, mutants | pass | pass | `signoff_final` |
| Sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, runs/signoff.csv written | `signoff_final` |

## RTL freeze

The RTL is frozen at commit `dada460` ("Fix the cut after a 2 MB span that ends inside a run"). A
later RTL change needs a reason from a report, a review or a failing test, named in its commit. One
change followed: commit `52d6ba3` gates each macro clock by the macro's access enable, because the
sign-off drop check failed at 2.93% and 3.26% against 2.4% while every macro's clock pin drew its
Liberty energy on every cycle (runs/ir_drop.rst).

## Using the repository

You need the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Everything that names those tools stands in `tools/`. The rest of the flow is plain SDC and OpenROAD Tcl.

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the testbench with the RTL's assertions, the flow at full size through detailed routing and the repair on extracted wires, the floorplan and scan target check, a gate that fails on a router violation or negative slack after the repair that `signoff/pending` does not list, the early sign-off of the constraints on the placed layout, and the equivalence of the synthesized and the repaired netlists with the RTL.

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
| `make scan-sim`, `make xcheck`, `make mbist-netlist-sim` | scan shift through every chain, no unknown control output after reset (four-state), and MBIST over the TAP on the layout netlist |
| `make check-floorplan`, `make check-floorplan-bad-input` | utilization, the fixed outline and the outline goal, pin sides, macro legality and orientation, taps, grid, routing layers, SLVT share and scan chains, and that check with settings whose core is not the layout's, which it must fail |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make bench-assert`, `make bench-assert-bad-input` | every testbench run in the four-state simulator with the RTL's assertions active, which the sign-off command's bench run leaves out (runs/bench_assert.rst), and the same on a copy of the RTL whose queue write is one cycle late, which must fail |
| `make bench-bad-input` | `+test=invalidation` on copies of the RTL whose region table is never written, never probed or never emptied, each of which must fail the region check |
| `make model` | the two protocol models (Murphi, with the Debian package rumur), outside CI |
| `make signoff` | the whole sign-off run |

`build/` holds every result and is never committed. Each stage runs again only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, pipeline, walk, caches, faults, invalidation, resets, test and power grid.
- `doc/interface.rst`: ports, formats, registers, commands and what happens where requests meet.
- `doc/design_review.rst`: the review table, each finding with its covering test or run.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.
