The 1.4 GHz grade
=================

The 1.4 GHz grade is the RTL of release 1.1 laid out for ``clk`` at 714 ps in the same outline
(doc/plan.rst, Speed grade at 1.4 GHz). It is built with ``make GRADE=1400`` into
``build/grade1400`` with its own constraints, design description, sign-off configuration and flow
settings. No RTL change was needed. Every run below was made on 8 threads for layout stages and on
4 for the surveys and checks.

Synthesis and placement
-----------------------

The first build synthesized at medium effort, as the 1.2 GHz grade does. Synthesis's own estimate
missed 714 ps by 96 ps, and placement with its setup repair ended at -62.8 ps in
``func`` and ``mbist``, 8.8% of the period, on the stream contexts' 48-bit address sums::

    timing func: wns -62.8 ps, tns -2654.0 ps, hold 21.0 ps
    -62.8  u_frontend.gen_stream[3].u_context.row_address[0] -> run_address[47]

That path ran through a ripple of six ``FAx1`` carries after a short carry network (721.4 ps
against 658.6 ps required). The estimate had rated that sum with time to spare, so synthesis built
it small. At high effort, which also builds at medium and keeps the better, the same RTL and
constraints gave 81,095 cells (11,956 um2, against 81,409 and 11,988 um2 at medium) and placed at
+14.1 ps. ``SYNTH_EFFORT`` is high for the grade in the Makefile.

The grid of the grade (runs/grid_1400.rst) then changed the floorplan, and the placement of that
floorplan read -13.1 ps, 1.8% of the period and within the 5% that the closure plan allows before
the tree. The cause of the 27 ps between the two placements was not isolated; the worst path moved
from the cutter to the run address of another stream. ``make path-survey GRADE=1400`` gave the
worst path of each group that the plan names on that placement, on estimated wires with ideal
clocks:

.. list-table::
   :header-rows: 1

   * - Group
     - Placed
     - Routed and repaired
   * - Run and row address
     - -13.1 ps
     - +25.6 ps
   * - Span cutter, 48-bit address
     - +1.7 ps
     - +25.6 ps
   * - Merge compare and pick
     - +7.5 ps
     - +25.1 ps
   * - Lookup fill
     - +11.4 ps
     - +42.3 ps
   * - Walk-cache read
     - +11.6 ps
     - +35.2 ps
   * - L3 cycle, worst end
     - +43.6 ps
     - +58.9 ps
   * - AXI input, ``axi_rid``
     - +15.0 ps
     - +23.2 ps
   * - Descriptor input, ``desc_valid``
     - +63.0 ps
     - +15.4 ps
   * - Span input, ``span_ready``
     - +74.3 ps
     - +35.4 ps
   * - AXI output
     - +156.8 ps
     - +116.3 ps
   * - Crossings, worst of four bounds
     - +327.1 ps
     - +331.3 ps

The routed column is ``make path-survey GRADE=1400 SURVEY_STAGE=eco``, on the repaired layout
with its extracted wires and the propagated tree. In ``mbist`` the worst placed path is the same
as in ``func`` (-13.1 ps), and in ``shift`` setup keeps 2,760.7 ps. So the front end's address
arithmetic limits the grade, as it limits the 1.2 GHz grade, and the ports after routing come
next: the input ports lose the slack that the tree's insertion takes from them.

Layout
------

The clock tree stage took the placed layout from -151.1 ps with the tree built and no repair to
+17.3 ps at SS and +14.4 ps of hold at FF. Global routing left 89 gcell edges over their adjusted
capacity by 89 tracks, each with free tracks (the 1.2 GHz grade: 15), and detailed routing ended
with 0 violations. The repair stage found nothing to mend::

    timing eco_before func_slow: setup wns 25.1 ps, tns 0.0 ps, hold 27.4 ps, hold tns 0.0 ps, slew 0, capacitance 0
    timing eco_before func_fast: setup wns 145.0 ps, tns 0.0 ps, hold 11.5 ps, hold tns 0.0 ps, slew 0, capacitance 0
    eco: changes none, since no scene misses setup, no hold slack is under 5 ps and no pin breaks a slew or load limit
    eco: 0 violations in the router's check

The whole flow from synthesis to GDS took 18 minutes 20 seconds on 8 threads, with a peak of
14.4 GB in routing. The CI run of commit ``6feb0ba`` in a fresh clone rebuilt the synthesized
netlist and the repaired DEF byte for byte.

The 1.2 GHz grade against the 1.4 GHz grade
-------------------------------------------

The 1.2 GHz figures are those of release 1.1 (``signoff_record`` and the project checks of
runs/release_1_1.rst), the 1.4 GHz figures those of ``signoff_1400`` and of the project checks
run on the same layout with ``GRADE=1400``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.4 GHz grade
     - Run
   * - Synthesized cells, sign-off's count
     - 79,891
     - 81,075
     - sign-off size
   * - Cell area, routed
     - 14,833 um2
     - 14,986 um2
     - sign-off
   * - SLVT share of placed cells
     - 5.5% of 89,545
     - 8.2% of 90,898
     - ``make check-floorplan``
   * - Utilization at the start and routed
     - 61.7%, 69.7% (27,538 um2)
     - 62.0%, 70.1% (27,691 um2)
     - ``make check-floorplan``, repair stage's design area
   * - Hold buffers in the final netlist
     - 7,213
     - 7,509
     - count of ``hold*`` cells in the final DEF
   * - Power at the workload
     - 97.75 mW
     - 114.15 mW
     - sign-off power
   * - Power at 1.25 times peak, macros at 3 and 3.5 mW
     - 151.5 mW
     - 177.3 mW
     - ``make ir-report``
   * - Drop at the workload, VDD and VSS (limit 2.4%)
     - 1.49%, 1.89%
     - 1.49%, 1.88%
     - sign-off ir
   * - Drop at 1.25 times peak, VDD and VSS (limit 3%)
     - 1.818%, 2.605%
     - 1.985%, 2.589%
     - ``make ir-report``
   * - ``clk`` insertion and skew, SS and FF (limits 380 and 60 ps)
     - 315.0 and 27.3 ps, 179.5 and 15.8 ps
     - 313.6 and 33.5 ps, 199.7 and 31.1 ps
     - ``make clock-check``
   * - ``hclk`` insertion and skew, SS and FF
     - 109.7 and 1.7 ps, 63.0 and 1.9 ps
     - 111.2 and 2.4 ps, 62.8 and 2.0 ps
     - ``make clock-check``
   * - ``tck`` insertion and skew, SS and FF
     - 149.9 and 7.7 ps, 88.0 and 5.7 ps
     - 193.7 and 16.6 ps, 122.9 and 12.0 ps
     - ``make clock-check``
   * - Clock-pin slew at TT (limit 60 ps)
     - 41.9 ps
     - 42.6 ps
     - sign-off clocks
   * - Setup WNS at SS, ``func``, ``mbist``, ``shift``
     - +20.8, +27.8, +2,739.8 ps
     - +29.9, +29.9, +2,766.4 ps
     - sign-off slack
   * - Hold WNS at FF, every mode
     - +10.7 ps
     - +11.0 ps
     - sign-off slack
   * - Wire length
     - 710,644 um
     - 734,861 um
     - sign-off

The grade used 1.7 times as many super-low-threshold cells and 3% more wire for 16.8% more power at
the workload, about the 7/6 of the clock. Its drop at 1.25 times peak is lower on VSS than the 1.2 GHz
grade's despite 17% more power, because of the denser straps of runs/grid_1400.rst (the estimate
there read 2.699% on the 1.2 GHz placement). The ``clk`` skew at FF doubled to 31.1 ps and stays
under half the limit.

Whole sign-off
--------------

``signoff_1400`` is ``signoff run signoff/datolite_ptw_1400.toml --record`` on this layout, in the
working build folder. It gave **SIGNOFF PASS datolite_ptw_1400** with 28 checks passed in the modes
``func``, ``mbist`` and ``shift``, ``signoff/pending`` empty, and appended the grade's 19 figures to
runs/signoff.csv. It took 2 hours 4 minutes, with project checks, a DRC draw and a CI run beside it::

    PASS  slack        63 of 63 items passed, 2291 s
    PASS  drc          3 of 3 items passed, 2580 s
    PASS  mutants      2 of 2 items passed, 2711 s
    PASS  ir           2 of 2 items passed, 3132 s
    PASS  clocks       33 of 33 items passed, 7413 s
    SIGNOFF PASS datolite_ptw_1400: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is the cutter's ``run_address[0]`` to ``cut_end[15]`` of stream 2
(+29.9 ps), and the worst hold path at FF a scan input (+11.0 ps). The mutant draw of this
configuration caught 29 of 30 and 16 of 20 control mutants. Its survivors are 10, 105 and 108, as
on release 1.1 (runs/mutants.rst), and two new ones, 99 (``u_alloc.retry_piece_walk`` inverted) and
113 (``u_lookup.inv_start`` stuck at 1 into ``u_gpsc.sweep_vmid``). runs/mutants.rst (Draw of the 1.4 GHz
grade) gives the cause of 99, which the bench's outputs miss at 714 ps and ``make mutant-99-assert`` catches
by the RTL's assertions, and finds the argument for 113 of the default draw unchanged for the grade.

Every project check then passed on the same layout with ``GRADE=1400``:

.. code-block:: text

   spare-report: pass (spare_report: passed)
   bench-assert: pass (bench-assert: 12 of 12 runs passed in 45 s), +period_ns=0.714
   scan-sim: pass (scan shift: 8 passed, 0 failed)
   xcheck: pass (xcheck: 4 passed, 0 failed)
   mbist-netlist-sim: pass (mbist netlist: 86 passed, 0 failed), clk period 0.714 ns
   equiv-layout: pass (equiv: exit 0 after 50 s)
   clock-check: clock_check slow: passed, clock_check fast: passed
   check-floorplan: 24 passed, 0 failed (slvt_share 8.2% of 90898 cells)
   ir-report: every rail within 3.0 % (VDD 1.985 %, VSS 2.589 % at 177.27 mW)
   views: check_views: passed, every port's slack within 0.009 ps of the project's constraints

These were run one by one, as ``make signoff`` runs them, not by ``make GRADE=1400 signoff``
itself, which would have run the whole sign-off again.

DRC
---

The sign-off draw and the draws ``--seed 2`` to ``--seed 8`` (``signoff run
signoff/datolite_ptw_1400.toml --only drc --seed N``, ``-j 3`` for seeds 2 to 6 and ``-j 2`` for 7
and 8, each with its own ``--out``) each passed on 89 windows with 0 violations, with 184,943 to
189,131 markers in 15 to 17 rules that stock blocks break too, which the check does not judge. A
first start of ``--seed 2`` beside the whole sign-off was stopped when memory ran low and was run
again. A first start of ``--seed 7`` and ``--seed 8`` was stopped unfinished after 37 minutes to
leave the machine to CI. Both ran again to their end in a later session, beside the release run of
both grades, in 70 and 66 minutes::

    PASS  drc          3 of 3 items passed, 4173 s     (--seed 7)
            note: 184943 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 3983 s     (--seed 8)
            note: 189131 markers lie in 16 rules that stock blocks break too, and are not judged

``flow/drc_window_count.py`` on the eight folders in order, with the final DEF and the macros'
abstracts::

    drc_window_count: build/grade1400/drc_seed6: 89 files, 89 windows, 260 in all so far
    drc_window_count: build/grade1400/drc_seed7: 89 files, 89 windows, 271 in all so far
    drc_window_count: build/grade1400/drc_seed8: 89 files, 89 windows, 280 in all so far
    drc_window_count: 280 of 441 windows
    drc_window_count: 161 windows never drawn, 31 of them wholly over the 20 macros

So about 280 windows were drawn, and of the 161 never drawn 130 lie at least partly over rows and
were not checked. The count places each window by the median centre of its shapes, so it is an
estimate.

The 1.2 GHz grade
-----------------

Release 1.2 changed two common scripts of the layout stages (``flow/settings.tcl`` reads the grade's
settings file, ``flow/scenes.tcl`` takes the mode constraints from make), so the 1.2 GHz grade's
stage sums changed. ``make final`` in a fresh clone of commit ``9855a07`` rebuilt the 1.2 GHz grade:
its routed, repaired and final DEF and its final netlist are byte for byte those of release 1.1, and
its GDS holds the same layout by KLayout's layout comparison (the files differ only in their date).
The release 1.1 layout and its sign-off therefore stand for the 1.2 GHz grade of release 1.2.

Not run
-------

- ``make GRADE=1400 signoff`` as one target, and the ``--release`` run from a fresh clone, in this
  record's sessions. Both were made later, and passed (runs/release_1_2.rst).
- The whole set of the metal-only trial's checks on the grade: runs/metal_eco.rst (The 1.4 GHz
  grade) gives the nine sign-off checks and the project checks that ran, and what did not.
- A bench case that kills mutant 99 by the outputs at 714 ps, which needs a change to the locked
  testbench, and a proof for mutant 113, which the check left undecided.
- DRC on the 161 windows that no draw reached.
