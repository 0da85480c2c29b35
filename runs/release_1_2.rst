Release 1.2: make signoff of both grades from a fresh clone
===========================================================

Release 1.2 is the 1.2 GHz grade (the layout of release 1.1) and the 1.4 GHz grade (the layout of
commit ``8ec9c89``'s inputs). Both were built and signed off under the release bars from one fresh
clone of commit ``a8a7f4b`` in the project's own folder, with an empty build folder and 8 layout
threads, so that the sign-off command compared the lock. The commits after ``a8a7f4b`` add the check of mutant
99 (a make target, two RTL edit scripts in tests/cases and a CI step), the metal-only stage on the
1.4 GHz grade (which ``make GRADE=1400 signoff`` now runs after the other project checks) and
documents; they change no input of a layout stage or of either sign-off run.

Calls
-----

The two layouts were built side by side (``make final`` and ``make GRADE=1400 final``), in 23 and
26 minutes, while the DRC draws ``--seed 7`` and ``--seed 8`` of the grade ran beside them. Then the
two targets ran, each with its own build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release                 126.5 minutes
   make GRADE=1400 signoff SIGNOFF_FLAGS=--release      133.7 minutes

The second target was started once the first sign-off run had passed its drop check, while the first
run's clock, constraint and exception checks and then its project checks went on. Memory fell to
1.6 GB available for about a minute at 21:03, when the first run's last checks met the second run's
layout-versus-schematic, RTL and macro checks. Both runs survived, but two whole sign-off runs must
not overlap that far again.

Every stage of both grades was rebuilt byte for byte: the synthesized netlists and the final DEFs
are the same files as in the working build folder, and the GDS files hold the same layouts by
KLayout's layout comparison (the files differ in their dates). So the release run judged the layouts
that ``signoff_record`` of release 1.1 and ``signoff_1400`` signed off.

1.2 GHz grade
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2272 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2390 s
           all 96.667 % (at least 85), 29 of 30 caught; control 85 % (at least 70), 17 of 20 caught
   PASS  slack        63 of 63 items passed, 2334 s
           setup/func/SS 0.020818 ns, hold/func/FF 0.010719 ns, setup/mbist/SS 0.027792 ns
   PASS  ir           2 of 2 items passed, 2932 s
           drop/VDD 1.491 %, drop/VSS 1.8871 % (at most 2.4)
   PASS  clocks       33 of 33 items passed, 6711 s
           slew/func/TT 41.862 ps (at most 60)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS datolite_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff: bench-assert: pass (bench-assert: 12 of 12 runs passed in 36 s)
   signoff: scan-sim: pass (scan shift: 8 passed, 0 failed)
   signoff: xcheck: pass (xcheck: 4 passed, 0 failed)
   signoff: clock-check: pass (clock_check fast: passed)
   signoff: check-floorplan: pass (24 passed, 0 failed)
   signoff: spare-report: pass (spare_report: passed)
   signoff: ir-report: pass (ir_report: every rail within 3.0 %)
   signoff: mbist-netlist-sim: pass (mbist netlist: 86 passed, 0 failed)
   signoff: equiv-layout: pass (equiv: exit 0 after 47 s)
   signoff: views: pass (check_views: passed)
   signoff: metal-eco: pass (total               79936                     11852.3)
   signoff: every check passed

The record check compared the 21 figures of runs/signoff.csv that release 1.1's ``signoff_record``
wrote, and every figure matched. The clock check read ``clk`` at 315.0 ps insertion and 27.3 ps skew
at SS, and 179.5 and 15.8 ps at FF. The drop at 1.25 times peak was 1.818% on VDD and 2.605% on VSS
at 151.47 mW. The metal-only change of ``eco/metal_revision_1.tcl`` on the release's database used
two cells and rerouted one net. The ``metal-eco`` line prints the last line of its log, the cell
count of the patched RTL's synthesis, and says nothing more about the change.
The mutant survivors were 10, 105, 108 and 113, as in runs/mutants.rst.

1.4 GHz grade
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2097 s
   PASS  mutants      2 of 2 items passed, 2190 s
           all 96.667 % (at least 85), 29 of 30 caught; control 85 % (at least 70), 17 of 20 caught
   PASS  slack        63 of 63 items passed, 1988 s
           setup/func/SS 0.029938 ns, hold/func/FF 0.010992 ns, setup/mbist/SS 0.029938 ns
   PASS  ir           2 of 2 items passed, 2458 s
           drop/VDD 1.4935 %, drop/VSS 1.8805 % (at most 2.4)
   PASS  clocks       33 of 33 items passed, 7582 s
           slew/func/TT 42.553 ps (at most 60)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS datolite_ptw_1400: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff: bench-assert: pass (bench-assert: 12 of 12 runs passed in 38 s)
   signoff: scan-sim: pass (scan shift: 8 passed, 0 failed)
   signoff: xcheck: pass (xcheck: 4 passed, 0 failed)
   signoff: clock-check: pass (clock_check fast: passed)
   signoff: check-floorplan: pass (24 passed, 0 failed)
   signoff: spare-report: pass (spare_report: passed)
   signoff: ir-report: pass (ir_report: every rail within 3.0 %)
   signoff: mbist-netlist-sim: pass (mbist netlist: 86 passed, 0 failed)
   signoff: equiv-layout: pass (equiv: exit 0 after 43 s)
   signoff: views: pass (check_views: passed)
   signoff: every check passed

The record check compared the 21 figures that ``signoff_1400`` wrote, and every figure matched. The
clock check read ``clk`` at 313.6 ps insertion and 33.5 ps skew at SS, and 199.7 and 31.1 ps at FF.
The drop at 1.25 times peak with 3.5 mW a macro was 1.985% on VDD and 2.589% on VSS at 177.27 mW. The
SLVT share was 8.18% of 99,362 cells. The mutant survivors were 10, 99, 105 and 108. Mutant 99 is
caught by ``make mutant-99-assert`` (runs/mutants.rst), which CI runs and which this target does not.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz, ``signoff_record`` (working folder)
     - 1.2 GHz, release run
     - 1.4 GHz, ``signoff_1400`` (working folder)
     - 1.4 GHz, release run
   * - Verdict
     - PASS, 28 checks, record not applicable
     - PASS, 29 checks under ``--release``
     - PASS, 28 checks, record not applicable
     - PASS, 29 checks under ``--release``
   * - Setup slack at SS, hold slack at FF
     - +20.8 ps, +10.7 ps
     - +20.8 ps, +10.7 ps
     - +29.9 ps, +11.0 ps
     - +29.9 ps, +11.0 ps
   * - Drop VDD, VSS at the workload
     - 1.49%, 1.89%
     - 1.49%, 1.89%
     - 1.49%, 1.88%
     - 1.49%, 1.88%
   * - Control mutants caught
     - 17 of 20
     - 17 of 20
     - 16 of 20
     - 17 of 20

The grade's control draw caught one mutant more in the release run: the check proved mutant 113
equivalent, where ``signoff_1400`` and a later mutant run left it undecided. The same draw on the
same files thus gives 16 or 17 of 20 from run to run.

Not run
-------

- The DRC draws ``--seed 2`` to ``--seed 8`` were not repeated on the rebuilt layouts, which are the
  same files. runs/release_1_1.rst and runs/grade_1400.rst give them.
- The metal-only change stage on the 1.4 GHz grade, which ``make GRADE=1400 signoff`` leaves out.
