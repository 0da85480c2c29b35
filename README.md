# datolite_ptw

datolite_ptw is the translation prefetcher beside one tensor DMA engine. It takes tensor descriptors in guest virtual addresses on four streams, cuts them into 4 KB and 2 MB page spans ahead of the engine, translates every span through the guest and host page tables (a two-dimensional walk with merged requests and three walk caches), and returns host physical spans in descriptor order. It is one flat ASAP7 block of about 80,000 cells and 20 SRAM macros, timed at 1.2 GHz at SS with 5% OCV, fed from a 50 um bump array on M9.

![Placed layout at 9 walkers](doc/layout.png)

The picture shows the placed layout of run `place_w9` (runs/sizing.rst): queue macros on the west edge, the translation cache in two columns, the walk caches against the east edge and the host cache in the north-east corner.

The block is **not signed off**. What is open stands in `signoff/pending`, each row with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at most 1.01 cycles per span | 1.00 | bench `+test=hits` (sign-off bench check, 9 walkers) |
| Leaf-miss throughput | cycles per span times walkers at most 330 | 35.18 x 9 = 316.7 | bench `+test=leaf_miss` |
| Walkers | 6 to 20, nearest 80,000 cells | 9 (79,441 cells) | `synth_w9` (runs/sizing.rst) |
| Synthesized cells | at most 160,000 (limits) | 79,441 | `synth_w9` |
| SLVT share | at most 25% of cells | 4.2% | `place_w9`, floorplan check |
| Starting utilization, outline | 62%, near square | 62.0% set, 198.7 x 198.7 um core | `place_w9`, floorplan check |
| Placed setup slack, func (SS, scan flops, clock gates, 5% OCV, 25 ps) | WNS no worse than -42 ps | +22.3 ps | `place_w9` |
| Placed setup slack, mbist | WNS no worse than -42 ps | +22.3 ps | `place_w9` |
| Clock insertion delay and skew at SS | at most 380 ps and 60 ps | not measured yet | |
| Static IR drop per rail at 1.25 times peak | 3% (2.4% at peak) | not measured by sign-off yet | |
| Sign-off | SIGNOFF PASS in every mode | not run in full yet | |

## Using the repository

You need the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. Everything that names those tools stands in `tools/`. The rest of the flow is plain SDC and OpenROAD Tcl.

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow at full size through placement, the floorplan and scan target check, the early sign-off of the constraints on the placed layout, and the equivalence of the synthesized netlist with the RTL.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and cells per unit, `build/synth/` |
| `make floorplan`, `make place` | floorplan with macros, pins, grid and scan flops, then the placed layout, with timing per mode |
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
