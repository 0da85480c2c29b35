Release 1.1
===========

Release 1.1 is release 1.0 on a new base: the same function, with spare cells and a metal revision
field in the base layers (doc/plan.rst, Spare cells and metal revision). The RTL change is the
revision wrapper and the new layout of ``ID`` (commit ``13cbd30``). The layout was built from
synthesis with the fixed outline, from commit ``f980078``, on 8 threads in the working build folder:
synthesis 22 s, floorplan 7 s, placement 74 s, and the clock tree, routing, repair, fill and GDS
16 minutes. Later commits changed no input of any layout stage, which the stage sums confirm.

Layout
------

The flow closed on its first run. The repair stage found nothing to mend::

    timing eco_before func_slow: setup wns 12.7 ps, tns 0.0 ps, hold 30.4 ps, hold tns 0.0 ps, slew 0, capacitance 0
    timing eco_before func_fast: setup wns 169.6 ps, tns 0.0 ps, hold 12.0 ps, hold tns 0.0 ps, slew 0, capacitance 0
    eco: changes none, since no scene misses setup, no hold slack is under 5 ps and no pin breaks a slew or load limit
    eco: 0 violations in the router's check

After the repair on the global routes, 15 gcell edges stood over their adjusted capacity by 15
tracks in all, each with free tracks (release 1.0: 52 edges by 53 tracks), and detailed routing
ended with 0 violations. Setup at SS came out 4 ps below release 1.0 at sign-off and hold at FF
2 ps above it.

Release 1.0 against release 1.1
-------------------------------

The release 1.0 figures are those of runs/release.rst and runs/signoff.rst. The release 1.1 figures
come from the sign-off run ``signoff_record`` of release 1.1 and from the project checks run on the
same layout, named in the last column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
     - Run
   * - Synthesized cells, sign-off's count
     - at most 160,000
     - 79,877
     - 79,891
     - ``signoff_record`` size
   * - Cell area
     - none
     - 14,646 um2
     - 14,833 um2
     - ``signoff_record``
   * - Spares and hold ties
     - about 1 to 2% of the cell area, 25 um reach
     - none
     - 1,228 and 1,122, 186.1 um2, 1.27%, farthest cell 20.8 um
     - ``make spare-report``
   * - SLVT share of placed cells
     - at most 25%
     - 5.5% of 87,167
     - 5.5% of 89,545
     - ``make check-floorplan``
   * - Setup slack at SS, every mode
     - not negative
     - +24.7 ps
     - +20.8 ps
     - ``signoff_record`` slack
   * - Hold slack at FF, every mode
     - not negative
     - +8.9 ps
     - +10.7 ps
     - ``signoff_record`` slack
   * - ``clk`` insertion and skew at SS
     - at most 380 ps and 60 ps
     - 320.3 and 29.3 ps
     - 315.0 and 27.3 ps
     - ``make clock-check``
   * - ``clk`` insertion and skew at FF
     - the same
     - 194.1 and 21.9 ps
     - 179.5 and 15.8 ps
     - ``make clock-check``
   * - ``hclk``, ``tck`` insertion and skew at SS
     - the same
     - 103.0 and 2.4, 188.2 and 10.9 ps
     - 109.7 and 1.7, 149.9 and 7.7 ps
     - ``make clock-check``
   * - Clock-pin slew at TT
     - at most 60 ps
     - 42.7 ps
     - 41.9 ps
     - ``signoff_record`` clocks
   * - Drop per rail at the workload
     - 2.4%
     - VDD 1.50%, VSS 1.85% at 97.5 mW
     - VDD 1.49%, VSS 1.89% at 97.75 mW
     - ``signoff_record`` ir (estimate)
   * - Drop per rail at 1.25 times peak
     - 3%
     - VDD 1.750%, VSS 2.480% at 150.5 mW
     - VDD 1.818%, VSS 2.605% at 151.5 mW
     - ``make ir-report`` (estimate)
   * - Wire length
     - none
     - 723,400 um
     - 710,644 um
     - ``signoff_record``
   * - Router violations after repair
     - 0
     - 0
     - 0
     - ``make eco``
   * - Coverage, lines and branches
     - at least 90%
     - 99.5%, 97.7%
     - 99.5%, 97.7%
     - ``signoff_record`` coverage
   * - Mutants, all and control
     - 85% and 70%
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - ``signoff_record`` mutants

The drop at 1.25 times peak rose by 0.07 and 0.13 points. Peak power counts every cell at the same
activity, spares and ties included, so the 2,350 new cells add about 1 mW of that estimate, and the
logic moved. Both rails stay under 3%.

Sign-off
--------

``signoff_record`` gave **SIGNOFF PASS** with 28 checks passed in the modes ``func``, ``mbist`` and
``shift``, with ``signoff/pending`` empty (runs/signoff.rst). Every project check then passed on
the same layout, each with its make target:

.. code-block:: text

   signoff: bench-assert: pass (bench-assert: 12 of 12 runs passed in 93 s)
   signoff: scan-sim: pass (scan shift: 8 passed, 0 failed)
   signoff: xcheck: pass (xcheck: 4 passed, 0 failed)
   signoff: clock-check: pass (clock_check fast: passed)
   signoff: check-floorplan: pass (24 passed, 0 failed)
   signoff: spare-report: pass (spare_report: passed)
   signoff: ir-report: pass (ir_report: every rail within 3.0 %)
   signoff: mbist-netlist-sim: pass (mbist netlist: 86 passed, 0 failed)
   signoff: equiv-layout: pass (equiv: exit 0 after 46 s)
   signoff: views: pass (check_views: passed)

In the views check, the hand-off constraints gave every port's slack within 0.010 ps of the
project's constraints, in every mode at SS and FF (``port_slacks func fast: 1099 ports, 3446 slacks
compared, largest difference 0.010 ps at ahb_rdata[0] slack_min_fall, tolerance 0.1 ps``).

The first pass of these checks failed in ``check-floorplan``, whose scan coverage counted the 102
spare flops as flops outside the chains. The check now leaves spares out of the count and fails if
one stands in a chain, and it passed on the same layout, as did ``scan-sim`` with the spare check of
commit ``3dde847``. The scan shift check confirms that no spare flop is on a chain
(runs/scan_shift.rst).

DRC draws
---------

The sign-off command checks a sample of 89 of the die's 441 windows (a 21 by 21 grid) with the kit's
deck. Seven further draws ran on the release 1.1 GDS with ``signoff run signoff/datolite_ptw.toml
--only drc --seed N --out build/drc_seedN`` for N from 2 to 8, as many draws as release 1.0 had.
Every draw passed with 0 violations. The times differ with the load on the machine: the first six
shared it with sign-off runs, the last two did not. Seeds 7 and 8 were first started beside another
sign-off run, stopped to leave it memory, and started again.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Time
     - Markers in rules that stock blocks break too (not judged)
   * - default (``signoff_record``)
     - 89
     - pass, 0 violations
     - 2020 s
     - 157,688 in 15 rules
   * - ``--seed 2``
     - 89
     - pass, 0 violations
     - 2151 s
     - 156,674 in 15 rules
   * - ``--seed 3``
     - 89
     - pass, 0 violations
     - 2122 s
     - 156,110 in 16 rules
   * - ``--seed 4``
     - 89
     - pass, 0 violations
     - 2141 s
     - 157,789 in 15 rules
   * - ``--seed 5``
     - 89
     - pass, 0 violations
     - 2056 s
     - 156,723 in 16 rules
   * - ``--seed 6``
     - 89
     - pass, 0 violations
     - 2042 s
     - 153,156 in 14 rules
   * - ``--seed 7``
     - 89
     - pass, 0 violations
     - 930 s
     - 155,145 in 16 rules
   * - ``--seed 8``
     - 89
     - pass, 0 violations
     - 828 s
     - 156,601 in 16 rules

``flow/drc_window_count.py``, run with KLayout's Python module on the eight run folders in order
with the final DEF and the macros' abstracts, places each drawn window on the grid by the median
centre of its shapes::

    drc_window_count: build/drc_seed8: 89 files, 89 windows, 279 in all so far
    drc_window_count: 279 of 441 windows
    drc_window_count: 162 windows never drawn, 46 of them wholly over the 20 macros

So about 279 windows were drawn and 162 never were. Of the 162, 46 lie wholly over macros, which
the GDS holds only as pins, and 116 lie at least partly over rows. Only 3 of the 49 windows wholly over macros
were drawn, so the draw favours windows with cells. Each later draw added fewer new windows (24, 16,
13 and 7 for seeds 5 to 8). Both figures are estimates made outside the sign-off command.

Not checked
-----------

- The 116 windows at least partly over rows that no DRC draw reached (above). The 46 windows wholly over
  macros hold only the macros' pins, because the SRAM models have no layout.
- The figures that rest on the SRAM models are estimates: paths through a macro, power and drop.
- The release 1.1 layout was signed off in the working build folder, not from a fresh clone. The
  stage sums show that the committed scripts and RTL of the release commit rebuild it.
