Release 1.0: make signoff from a fresh clone
============================================

Release 1.0 is the layout of commit ``7781290``, built by ``make signoff`` in a fresh clone of the
repository with an empty build folder, at 8 layout threads. The final DEF of that clone was byte for
byte the DEF that the same commit gave in the working build, so the DRC draws below judged the same
layout.

make signoff
------------

The first call, ``make signoff SIGNOFF_FLAGS="--release --record"``, built every stage from
synthesis to GDS (synthesis, floorplan, placement, clock tree, routing, the repair stage, final) and
ran every project check. The sign-off command refused the two flags together, because a release
compares its figures with the record, which must be written in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    signoff: sign-off run: FAIL (SIGNOFF ERROR: CI and releases compare figures with the record; ...)

The repair stage found nothing to mend (``eco: changes none``). Every project check passed in that
call, which took 26.8 minutes in all. The second call, ``make signoff SIGNOFF_FLAGS=--record``, in
the same clone with every stage up to date, ran the whole sign-off (run ``signoff_record``) and
every project check again. It took 94 minutes, 89 of them in the sign-off command's clocks,
constraint and exception checks, which shared the machine with two mutant draws.

.. list-table::
   :header-rows: 1

   * - Step
     - Result in the second call
   * - sign-off run ``signoff_record``
     - SIGNOFF PASS, 27 passed, runs/signoff.csv written
   * - ``bench-assert``
     - 12 of 12 runs passed in 41 s
   * - ``scan-sim``
     - 8 chains passed, 0 failed
   * - ``xcheck``
     - 4 passed, 0 failed
   * - ``clock-check``
     - passed at SS and FF
   * - ``check-floorplan``
     - 24 passed, 0 failed
   * - ``ir-report``
     - every rail within 3.0% (VDD 1.750%, VSS 2.480% at 150.53 mW)
   * - ``mbist-netlist-sim``
     - 86 passed, 0 failed
   * - ``equiv-layout``
     - equivalent, exit 0 after 58 s
   * - ``views``
     - views check passed

The target itself ended with ``signoff: FAIL`` in that call, although every step passed. It
compared the whole verdict line with ``SIGNOFF PASS``, and the line goes on with the counts. Commit
``530276e`` reads the verdict up to its colon.

A third fresh clone, of commit ``721408f``, ran the fixed target once more from an empty build
folder, with ``make signoff SIGNOFF_FLAGS=--release``. The clone stood in the project's own folder,
so the sign-off command compared the lock. Its final DEF was byte for byte the DEF of the first
clone, so this call judged the release 1.0 layout. The GDS files have the same size and differ in
1,698 bytes; the differences that were looked at are the dates that each structure record carries.
The call took 1 hour 50 minutes, with DRC and mutant draws sharing the machine: 23 minutes from
synthesis to GDS, 81 minutes in the sign-off run and 6 minutes in the project checks. The repair
stage again found nothing to mend (``eco: changes none``), and the target ended with ``signoff:
every check passed`` and exit 0.

.. code-block:: text

   signoff: sign-off run: pass (SIGNOFF PASS datolite_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
   signoff: bench-assert: pass (bench-assert: 12 of 12 runs passed in 25 s)
   signoff: scan-sim: pass (scan shift: 8 passed, 0 failed)
   signoff: xcheck: pass (xcheck: 4 passed, 0 failed)
   signoff: clock-check: pass (clock_check fast: passed)
   signoff: check-floorplan: pass (24 passed, 0 failed)
   signoff: ir-report: pass (ir_report: every rail within 3.0 %)
   signoff: mbist-netlist-sim: pass (mbist netlist: 86 passed, 0 failed)
   signoff: equiv-layout: pass (equiv: exit 0 after 35 s)
   signoff: views: pass (check_views: passed)
   signoff: every check passed

The clock insertion delays and skews, the drop of each rail at 1.25 times peak (VDD 1.750%, VSS
2.480% at 150.53 mW) and the netlist MBIST results were the same as in the second call.

The same clone, brought to commit ``38222b4`` with the bench cases of runs/mutants.rst, ran ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff_release2`` once more in 1 hour 28 minutes.
No stage was rebuilt. The sign-off run ``signoff_release2`` gave SIGNOFF PASS with 29 checks passed
and every project check passed. The views were up to date, so ``make views`` ran nothing and printed
nothing, and the target showed ``views: pass ()``; the views check had passed on the same files in
the call before. The ``views`` target now prints the last line of the check's report, which the
rule writes only when the check passes.

Sign-off
--------

``signoff_record`` judged the modes ``func``, ``mbist`` and ``shift`` at SS, TT and FF:

.. code-block:: text

   PASS  size, placement, structure, design, bench, coverage, crossings, equiv, grid, lvs, rtl,
         gatesim, macros, parasitics, electrical (19 of 19), slack (63 of 63), corners, drc,
         mutants, power, routing, ir, exceptions, constrained, clocks (33 of 33), sdc, goals
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS datolite_ptw: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_final`` (``b881a1a``)
     - ``signoff_record`` (``7781290``)
   * - Setup slack, SS
     - +25.4 ps
     - +24.7 ps
   * - Hold slack, FF
     - +11.1 ps
     - +8.9 ps
   * - Synthesized cells
     - 79,227
     - 79,877
   * - Die
     - 203.04 um square (sized from the netlist)
     - 203.04 um square (fixed), 41,225 um2
   * - Drop VDD, VSS at the workload
     - 1.51%, 1.86%
     - 1.50%, 1.85%
   * - Workload power (estimate)
     - 97.2 mW
     - 97.5 mW
   * - Clock-pin slew at TT
     - 42.6 ps
     - 42.7 ps
   * - Coverage, lines and branches
     - above 90%
     - 99.5%, 97.7%
   * - Mutants, all and control
     - pass
     - 28 of 30, 17 of 20

The lock check is not applicable in a clone outside the project's own folder, where the sign-off
command finds no lock to compare. The lock was compared in the working folder (``make bench``,
lock passed).

The run ``signoff_release``, ``signoff run signoff/datolite_ptw.toml --release`` in the third call
above, gave **SIGNOFF PASS** with 29 checks passed, the lock and the record among them, and nothing
open (runs/signoff.rst). An earlier attempt of the same run in a second clone, at commit
``1495549``, ended unfinished with its session, after every check but the clocks, constraint,
exception and sdc checks had passed.

DRC draws
---------

The sign-off command checks a sample of 89 of the die's 441 windows (a 21 by 21 grid) with the kit's
deck. Seven further draws ran on the release layout with ``signoff run signoff/datolite_ptw.toml --only
drc --seed N`` for N from 2 to 8, each with its own ``--out``. Seeds 4 to 8 ran in the build folder of
the first clone, at commit ``7781290``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - default (``signoff_record``)
     - 89
     - pass, 0 violations
     - 159,053
   * - ``--seed 2``
     - 89
     - pass, 0 violations
     - 156,300 in 15 rules
   * - ``--seed 3``
     - 89
     - pass, 0 violations
     - 155,287 in 16 rules
   * - ``--seed 4``
     - 89
     - pass, 0 violations
     - 158,048 in 15 rules
   * - ``--seed 5``
     - 89
     - pass, 0 violations
     - 156,952 in 15 rules
   * - ``--seed 6``
     - 89
     - pass, 0 violations
     - 154,744 in 16 rules
   * - ``--seed 7``
     - 89
     - pass, 0 violations
     - 156,837 in 16 rules
   * - ``--seed 8``
     - 89
     - pass, 0 violations
     - 155,574 in 15 rules

The drawn windows are the ``drc/window*.gds`` files of each run folder. The first record placed each
window by the centre of its shapes and counted 185 distinct windows over the first three draws. A
second count placed each window on the grid by the median centre of its shapes, leaving out shapes
wider or taller than three windows, and found 189 distinct windows after three draws and 277 after
all eight, about 63% of the die. Each of the last two draws added fewer than ten new windows, so
further draws were not run. Both counts are estimates made outside the sign-off command. The second
is ``flow/drc_window_count.py``, run with KLayout's Python module on the eight run folders in order;
given a folder with no window files it fails. The other windows were not checked. No marker
fell in a judged rule, so nothing was mended. The unjudged markers are mostly via enclosure
rules of the power grid (V7.M8.AUX.2 about 81,000, V4.M5.AUX.2 about 26,000), with M1 and LIG
spacing of the cells. The same two draws ran earlier on the layout of commit ``903fbd6``, also with
no judged marker, but the second of them overlapped a rebuild of the layout in the same folder, so
only the draws above are recorded.
