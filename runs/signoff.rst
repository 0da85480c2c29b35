Whole sign-off on the routed layout
===================================

Release 1.3, release run
------------------------

``make signoff SIGNOFF_FLAGS=--release`` and, in a session of its own, ``make GRADE=1400 signoff
SIGNOFF_FLAGS=--release``, each in a fresh clone of commit ``97a4dfc``, rebuilt each base and its
metal revision 1 byte for byte and gave **SIGNOFF PASS datolite_ptw** and **SIGNOFF PASS
datolite_ptw_1400** (29 checks each), and **SIGNOFF PASS datolite_ptw_metal_eco** and **SIGNOFF PASS
datolite_ptw_1400_metal_eco** (30 checks each) under the release bars; every project check passed on
all four layouts (runs/release_1_3.rst).

Release 1.3, metal revision 1 of both grades
--------------------------------------------

Runs ``signoff_metal_eco`` and ``signoff_1400_metal_eco`` were ``signoff run
signoff/datolite_ptw_metal_eco.toml --record`` and ``signoff run
signoff/datolite_ptw_1400_metal_eco.toml --record`` on the changed layouts of metal revision 1, in the
working build folder, from commit ``1530272``. They gave **SIGNOFF PASS datolite_ptw_metal_eco** in
40.5 minutes and **SIGNOFF PASS datolite_ptw_1400_metal_eco** in 59 minutes, each with 29 checks
passed and ``signoff/pending`` empty, and appended their figures to runs/signoff.csv under those
names. The report lines, the project checks and the DRC draws are in runs/metal_eco.rst.

Release 1.2, release run
------------------------

The release run of both grades, ``make signoff SIGNOFF_FLAGS=--release`` and ``make GRADE=1400
signoff SIGNOFF_FLAGS=--release`` in one fresh clone of commit ``a8a7f4b``, rebuilt both layouts byte
for byte and gave **SIGNOFF PASS datolite_ptw** and **SIGNOFF PASS datolite_ptw_1400**, each with 29
checks passed under the release bars, the lock and the record among them. Every project check
passed on each layout. The report lines and timings are in runs/release_1_2.rst.

Release 1.2, 1.4 GHz grade
--------------------------

Run ``signoff_1400`` was ``signoff run signoff/datolite_ptw_1400.toml --record --out
build/grade1400/signoff/datolite_ptw_1400`` on the 1.4 GHz grade's layout of commit ``8ec9c89``. It
gave **SIGNOFF PASS datolite_ptw_1400** with 28 checks passed and ``signoff/pending`` empty, and
appended the grade's figures to runs/signoff.csv under the name ``datolite_ptw_1400``, beside those
of release 1.1. Its figures and the project checks on the same layout are in runs/grade_1400.rst.
The 1.2 GHz grade of release 1.2 is the layout of release 1.1 below, rebuilt byte for byte.

Release 1.1
-----------

Run ``signoff_record`` of release 1.1 was ``signoff run signoff/datolite_ptw.toml --record --out
build/signoff/datolite_ptw`` on the layout built from commit ``f980078`` (spares and the metal
revision ties in the base layers, runs/release_1_1.rst), in the working build folder. Commits up to release 1.2 changed no input of any layout stage, and
release 1.2's scripts rebuild the same layout (runs/grade_1400.rst). It took 108 minutes, 64 of them
in the clocks, constraint, exception and sdc checks after the others had ended, while seven DRC
draws and for a while a second sign-off run shared the machine. An earlier start of the same run was killed by
the kernel when memory ran out under three DRC draws and another sign-off run, and left no result.

.. code-block:: text

   PASS  size         2 of 2 items passed, 81 s
           note: the design has 79676 of the 160000 cells planned
   PASS  bench        17 of 17 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  lvs          7 of 7 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 2020 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2136 s
           all 96.667 % (at least 85), 29 of 30 caught; control 85 % (at least 70), 17 of 20 caught
   PASS  slack        63 of 63 items passed, 2160 s
           setup/func/SS 0.020818 ns (at least 0)
           hold/func/FF 0.010719 ns (at least 0)
   PASS  ir           2 of 2 items passed, 2576 s
           drop/VDD 1.491 % (at most 2.4), 9.39 mV at u_queue.u_low.u_macro (6.34, 84.768)
           drop/VSS 1.8871 % (at most 2.4), 11.9 mV at u_hpsc.gen_direct.u_data.u_macro (192.52, 189.696)
   PASS  clocks       33 of 33 items passed, 6484 s
           slew/func/TT 41.862 ps (at most 60)
   figures: synth_cells=79891 cell_area_um2=14833 power_mw=97.752 setup_slack_ns=0.020818 hold_slack_ns=0.010719
   SIGNOFF PASS datolite_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock passed, and ``signoff/pending`` was empty. The record check is not applicable under
``--record``, which wrote the 19 figures of runs/signoff.csv from this run. The structure and
equivalence checks needed no entry for the spares.

Release 1.0
-----------

Run ``signoff_record`` was ``signoff run signoff/datolite_ptw.toml --record``, called by ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone, on the layout of commit ``7781290`` (release 1.0,
runs/release.rst). It took 94 minutes, 89 of them in the clocks, constraint and exception checks,
while two mutant draws shared the machine.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1799 s
   PASS  electrical   19 of 19 items passed, 1781 s
   PASS  clocks       33 of 33 items passed, 5340 s
   PASS  ir           2 of 2 items passed, 2636 s
           drop/VDD 1.5005 % (at most 2.4), 9.45 mV at u_queue.u_low.u_macro (6.34, 84.768)
           drop/VSS 1.8535 % (at most 2.4), 11.7 mV at u_hpsc.gen_direct.u_data.u_macro (192.52, 189.696)
   PASS  mutants      2 of 2 items passed, 2117 s
           all 93.333 % (at least 85), 28 of 30 caught; control 85 % (at least 70), 17 of 20 caught
   PASS  drc          3 of 3 items passed, 1918 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   figures: synth_cells=79877 die_area_um2=41225 cell_area_um2=14646 power_mw=97.546
            setup_slack_ns=0.024728 hold_slack_ns=0.008868 clock_slew_ps=42.747
   SIGNOFF PASS datolite_ptw: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run ``signoff_release`` was ``signoff run signoff/datolite_ptw.toml --release``, called by ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``721408f`` with an empty build folder
(runs/release.rst). That commit holds the layout of ``7781290``: its final DEF was byte for byte the
DEF of the ``signoff_record`` clone. The clone stood in the project's own folder, so the lock check
compared the locked limits, and the record check compared the main figures with runs/signoff.csv.
The sign-off run took 81 minutes, 48 of them in the clocks, constraint, exception and sdc checks
after every other check had ended, with DRC and mutant draws sharing the machine.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 1395 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  mutants      2 of 2 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 1996 s
   PASS  clocks       33 of 33 items passed, 4865 s
   PASS  sdc          31 of 31 items passed, 4867 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS datolite_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 19 figures of runs/signoff.csv came out equal to ``signoff_record`` up to the record's rounding:
setup +24.7 ps at SS, hold +8.9 ps at FF, 97.5 mW, 79,877 synthesized cells. So did the drop, 1.85%
on VSS, the clock-pin slew, 42.7 ps, and coverage, 99.5% and 97.7%. The mutant check caught 29 of 30
and 18 of 20 in the same default draw, against 28 of 30 and 17 of 20 in ``signoff_record``, because
commit ``721408f`` holds bench cases added after the record. The report marks the run as a release
(``"release": true``).

Run ``signoff_release2`` was the same call in the same clone after it was brought to commit
``38222b4``, which adds the bench cases of runs/mutants.rst and no change to RTL, constraints or flow.
Every stage was up to date, so it judged the same layout. It gave **SIGNOFF PASS** with 29 checks
passed, the lock and the record among them, in 84 minutes while a CI run shared the machine, and
every project check passed after it. The figures were those of ``signoff_release``, with
``rtl_simulation_s`` at 16.2 s.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 1940 s
   PASS  clocks       33 of 33 items passed, 5060 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS datolite_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run ``signoff_final`` was ``signoff run signoff/datolite_ptw.toml --record``, the whole sign-off in
the modes ``func``, ``mbist`` and ``shift`` at SS, TT and FF, on the final layout that the flow of
commit ``b881a1a`` made at 9 walkers, with gated macro clocks. It took 48 minutes, 25 of them in the
clocks, constraint and exception checks. It wrote runs/signoff.csv.

.. code-block:: text

   PASS  lock, size, placement, structure, design, bench, grid, coverage, equiv, rtl, lvs,
         crossings, macros, gatesim, parasitics, electrical (19 of 19), corners,
         slack (63 of 63), drc, mutants, power, routing, ir, constrained, exceptions,
         clocks, sdc, goals
   PASS  ir           2 of 2 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 731 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
           note: 161518 markers lie in 16 rules that stock blocks break too, and are not judged
   figures: bench_hit_cycles_per_span=1 bench_leaf_miss_cycles_per_span=35.184 bench_walkers=9
            synth_cells=79227 die_area_um2=41225 core_area_um2=39490 cell_area_um2=14545
            wire_length_um=7.3442e+05 power_mw=97.196 period_ns=0.833 setup_slack_ns=0.025365
            hold_slack_ns=0.011063 leaf_miss_walk_cycles=316.66
   SIGNOFF PASS datolite_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop was 1.51% on VDD and 1.86% on VSS at 97.2 mW, and the clock pins' slew 42.6 ps at TT. The
record check is not applicable in a run that writes the record. DRC ran on a sample of 89 windows,
as the sign-off command draws them; the other windows were not checked in this run.

The run before it
-----------------

Run ``signoff_gated`` was the same whole run on the layout of commit ``a0e7014``, the first with
gated macro clocks. It failed three checks:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 732 s
           fail slew/func/SS: 24 pins over; worst u_regs.arguments[58]$_DFFE_PP_/SE 0.4345 ns (at most 0.32)
   FAIL  ir           2 of 4 items passed, 1039 s
           fail pending/drop/VDD: nothing fails under the pending row datolite_ptw:ir:drop/VDD: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row datolite_ptw:record: remove the row
   figures: power_mw=97.243 setup_slack_ns=0.041043 hold_slack_ns=0.007855

The drop passed (runs/ir_drop.rst), and the ir and record rows left ``signoff/pending``. The slew
failure lay on two nets of the scan enable's buffer tree, where an INVx1 drove 28 fF. Every mode
holds ``scan_en`` by case analysis, so the flow's timer gave those nets no slew and its repair
passed them by. The repair after the tree and after global routing now runs with ``scan_en`` and
``test_mode`` free and reads the modes again afterwards (commit ``b881a1a``). The table compares the
two layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_gated``
     - ``signoff_final``
   * - Setup slack at SS
     - +41.0 ps
     - +25.4 ps
   * - Hold slack at FF
     - +7.9 ps
     - +11.1 ps
   * - Pins over the slew limit at SS
     - 24
     - 0
   * - Cell area
     - 14,465 um2
     - 14,545 um2
   * - Power
     - 97.2 mW
     - 97.2 mW

Earlier runs
------------

Run ``signoff_full`` was ``signoff run signoff/datolite_ptw.toml -D layout=build/snap2``, the whole
sign-off in the modes ``func``, ``mbist`` and ``shift`` at SS, TT and FF, on a saved copy of the final
layout that the flow of commit ``f6fc15d`` made at 9 walkers (written at 04:52). It took about
50 minutes; the clocks check alone took about 40.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, bench, coverage, equiv, lvs, rtl,
         gatesim, crossings, macros, parasitics, electrical, slack (63 of 63), corners,
         mutants, power, routing, and the rest of the timing and project checks
   FAIL  drc          3 of 4 items passed, 862 s
           fail rule/V1.S.3: 137 of 'Min. corner-to-corner spacing between two V1 instances ...'
   FAIL  ir           0 of 2 items passed, 1091 s
           fail drop/VDD: 2.946 % (at most 2.4), 18.6 mV at u_queue.u_low.u_macro (6.34, 84.768)
           fail drop/VSS: 3.2798 % (at most 2.4), 20.7 mV at u_hpsc.gen_direct.u_data.u_macro
   FAIL  record: runs/signoff.csv has no row for datolite_ptw
   figures: bench_hit_cycles_per_span=1 bench_leaf_miss_cycles_per_span=35.184 bench_walkers=9
            synth_cells=78562 die_area_um2=41225 core_area_um2=39490 cell_area_um2=14384
            wire_length_um=7.0445e+05 power_mw=158 period_ns=0.833 setup_slack_ns=0.033355
            hold_slack_ns=0.012594 leaf_miss_walk_cycles=316.66
   SIGNOFF FAIL datolite_ptw (not signed off): 26 passed; failed: ir, drc, record;
            not applicable: frozen, antenna, rebuilt, levels, faults

The drop is taken apart in runs/ir_drop.rst.

DRC rule V1.S.3
---------------

Every marker stood on the 2.16 um pitch of the M5 straps, at a row boundary. The grid joined the M1
rails to the M5 straps with a via stack straight up, whose M2 landing is a small pad without the
5 nm end cap that the rule asks for, and it stood corner to corner with the V1 of a cell's pin. The
grid now doubles the rails on M2 and joins M1 to M2 and M2 to M5, so every V1 from a rail lands on
a continuous M2 line. On that layout (run ``drc_m2_rails``, ``signoff run --only drc`` on the same
89 windows) V1.S.3 has no marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 384 s
           fail pending/rule/V1.S.3: nothing fails under the pending row datolite_ptw:drc:rule/V1.S.3: remove the row
           note: 159407 markers lie in 15 rules that stock blocks break too, and are not judged

Routing of that layout ended with no router violation, setup +16.0 ps at SS and hold +14.0 ps at FF
in the flow's own timing. The whole sign-off was not run again on it, so its figures above belong to
the earlier grid.
