# datolite_ptw

datolite_ptw is the translation prefetcher beside one tensor DMA engine. It takes tensor descriptors in guest virtual addresses on four streams, cuts them into 4 KB and 2 MB page spans ahead of the engine, translates every span through the guest and host page tables (a two-dimensional walk with merged requests and three walk caches), and returns host physical spans in descriptor order. It is one flat ASAP7 block of about 80,000 cells and 20 SRAM macros, timed at 1.2 GHz at SS with 5% OCV, fed from a 50 um bump array on M9.

![Routed layout at 9 walkers](doc/layout.png)

The picture shows metal 1 to 3 of the routed layout that the whole sign-off run `signoff_full` judged (runs/signoff.rst): queue macros on the west edge, the translation cache in two columns, the walk caches against the east edge and the host cache in the north-east corner.

The block is **not signed off**. The whole sign-off run failed on the static IR drop, one DRC rule and the missing record of its figures. The DRC rule was then cleared by a change to the grid, on which the whole run was not repeated. The open items stand in `signoff/pending` with their figures and causes. The block is one flat level, so no hierarchy needs flat timing.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at most 1.01 cycles per span | 1.00 | bench `+test=hits`, in `signoff_full` |
| Leaf-miss throughput | cycles per span times walkers at most 330 | 35.18 x 9 = 316.7 | bench `+test=leaf_miss`, in `signoff_full` |
| Walkers | 6 to 20, nearest 80,000 cells | 9 (79,441 cells) | `synth_w9` (runs/sizing.rst) |
| Synthesized cells | at most 160,000 (limits) | 78,394 by sign-off's count | `signoff_full` size |
| SLVT share | at most 25% of cells | 2.9% of the final layout | `final_w9` (runs/routing.rst) |
| Starting utilization, outline | 62%, near square | 62.0%, 198.72 um square core | `place_w9`, floorplan check |
| Placed setup slack, func and mbist (SS, scan flops, clock gates, 5% OCV, 25 ps) | WNS no worse than -42 ps | +25.7 ps and +26.1 ps | `place_w9` in CI |
| Setup and hold slack, routed, every mode, SS and FF | not negative | setup +33.4 ps at SS, hold +12.6 ps at FF | `signoff_full` slack, 63 of 63 |
| Clock insertion delay and skew at SS | at most 380 ps and 60 ps | clk 313 ps and 27 ps, hclk 109 and 2, tck 133 and 8 | `make clock-check` on `final_w9` |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps | `signoff_full` clocks |
| Static IR drop per rail at 1.25 times peak | 3% (2.4% at peak) | VDD 2.93%, VSS 3.26% at peak, **fails** | `ir_m2_rails` (runs/ir_drop.rst) |
| Workload power | estimate | 157.4 mW, of which macros 133.9 mW | `signoff_full` power |
| DRC | no class of error beyond a stock block's | V1.S.3 with 137 markers on the earlier grid; none once the rails were doubled on M2 | `signoff_full` drc, then `drc_m2_rails` (runs/signoff.rst) |
| LVS, equivalence, crossings, gate-level bench, coverage, mutants | pass | pass | `signoff_full` |
| Sign-off | SIGNOFF PASS in every mode | not signed off: ir open, record not written | `signoff_full` |

## RTL freeze

The RTL is frozen at commit `dada460` ("Fix the cut after a 2 MB span that ends inside a run"). The
runs since then (the whole sign-off, the netlist checks and the back end) called for no RTL change:
the open items are in the power grid. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Using the repository

You need the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Everything that names those tools stands in `tools/`. The rest of the flow is plain SDC and OpenROAD Tcl.

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing, the floorplan and scan target check, a gate that fails on a router violation or negative slack that `signoff/pending` does not list, the early sign-off of the constraints on the placed layout, and the equivalence of the synthesized and the routed netlists with the RTL. It took 16 minutes on a clean checkout.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and cells per unit, `build/synth/` |
| `make floorplan`, `make place` | floorplan with macros, pins, grid and scan flops, then the placed layout, with timing per mode |
| `make cts`, `make route`, `make final` | clock trees and repair at both corners, routing, then fill, GDS and picture |
| `make views`, `make views-bad-input` | hand-off views of the final layout in `build/views/` (abstract, timing models at SS and FF, netlist, SPEF, GDS, mode constraints) with a check that their pins agree, and that check on a copy with one pin turned round, which must fail |
| `make clock-check` | insertion delay and skew of every clock at SS, macro pins included |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized and the last layout netlist with the RTL |
| `make scan-sim`, `make xcheck`, `make mbist-netlist-sim` | scan shift through every chain, no unknown control output after reset (four-state), and MBIST over the TAP on the layout netlist |
| `make check-floorplan` | utilization, outline, pin sides, macro legality and orientation, taps, grid, routing layers, SLVT share and scan chains |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make model` | the two protocol models (Murphi, with the Debian package rumur), outside CI |
| `make signoff` | the whole sign-off run |

`build/` holds every result and is never committed. Each stage runs again only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, pipeline, walk, caches, faults, invalidation, resets, test and power grid.
- `doc/interface.rst`: ports, formats, registers, commands and what happens where requests meet.
- `doc/design_review.rst`: the review table, each finding with its covering test or run.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.
