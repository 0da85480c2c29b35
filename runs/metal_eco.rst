Metal revision 1
================

Metal revision 1 is the first metal-only change of release 1.1 and the trial of the ``metal-eco``
stage. It sets bit 0 of the metal revision in ``ID[11:8]`` by moving the bit's net from its low tie,
``u_metal_revision.g_bit[0].g_low.u_tie``, to the high partner beside it, ``spare_revision_0``. The
patch ``eco/metal_revision_1.patch`` sets ``METAL_REVISION`` to 1 in the RTL and in the testbench.
The base was the final database of release 1.1, whose DEF (sha256 ``adf1fe0e...``) is the DEF of the
release's own sign-off run. Its synthesis and floorplan stamps match the sources of commit
``e80dc24``. Every run below used 4 synthesis and 4 layout threads.

The stage
---------

``make metal-eco SYNTH_THREADS=4 LAYOUT_THREADS=4`` copied and patched the sources, synthesized the
copy in 47 s (79,936 cells), and ran the stage on the release database::

    metal_eco: release database build/final/datolite_ptw.odb, 471284 cells of which 367054 fill
    metal_eco: disconnect u_metal_revision.g_bit[0].g_low.u_tie/L from _07103_
    metal_eco: connect spare_revision_0/H to _07103_
    metal_eco: net rerouted _07103_ (2 pins: spare_revision_0/H, u_regs._2108_/C2)
    metal_eco: changes 2 cells used, 1 nets rerouted, listed in build/metal_revision_1/changes.rpt
    metal_eco: 0 violations after detailed routing
    metal_eco: 0 violations in the router's check
    metal_eco: every cell as in the release, 471284 cells
    timing metal_eco func_slow: setup wns 12.7 ps, tns 0.0 ps, hold 30.4 ps, hold tns 0.0 ps
    timing metal_eco func_fast: setup wns 169.6 ps, tns 0.0 ps, hold 12.0 ps, hold tns 0.0 ps
    check_route: passed

The stage took 2.1 minutes. Reading the database, the change, routing and the rule check took
13 s, extraction 21 s, and timing the six scenes and saving the rest. The GDS took 2 minutes 39 s
and the picture 19 s, 5.1 minutes in all. The timing step peaked at 11.5 GB. Every scene's figures equal those that
the release's repair stage printed for the same layout. A second run with the final scripts wrote
the same DEF and netlist byte for byte.

The first run read the mode constraints before the extracted wires and gave 9.6 ps of hold and
171.8 ps of setup at FF, against 12.0 and 169.6 ps from the repair stage. The port budgets count
from the clock arrivals that the timer has when the constraints are read, so the stage now reads
them again once the wires are in, and then the wires once more, as the repair stage does. After
that change the figures agreed. Two runs were stopped by the machine's memory limit while whole
sign-off runs of other layouts shared it: one stage run at that second reading of the constraints,
and the first sign-off run below after its frozen check had passed. Both were run again alone.

Sign-off
--------

The changed layout was judged with::

    signoff run signoff/datolite_ptw_metal_eco.toml --only frozen,equiv,rtl,structure,routing,lvs,drc,slack,bench \
        --out build/signoff_metal_eco

It gave SIGNOFF PARTIAL with 9 of 9 checks passed, in 33.0 minutes::

    PASS  structure    7 of 7 items passed, 97 s
    PASS  bench        17 of 17 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  frozen       7 of 7 items passed, 518 s
    PASS  rtl          6 of 6 items passed, 685 s
    PASS  lvs          7 of 7 items passed, 833 s
    PASS  slack        63 of 63 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1495 s
    PASS  routing      6 of 6 items passed, 1945 s

The frozen check found 0 changes in the base layers, the pins, the outline and M8, M9, V7 and V8.
Its figures give 1 net rerouted, 0 cells moved or resized, and 1 cell added and 1 removed, which the
report does not name. Equivalence took the synthesized patched RTL as its reference, and the bench
ran the patched testbench, whose checks of ``ID`` expect 1 in ``ID[11:8]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Metal revision 1
   * - Setup slack, ``func`` at SS
     - 20.818 ps
     - 20.817 ps
   * - Setup slack, ``mbist`` at SS
     - 27.792 ps
     - 27.792 ps
   * - Hold slack at FF, every mode
     - 10.719 ps
     - 10.719 ps
   * - Wire length
     - 710,644.1 um
     - 710,644.7 um
   * - Vias
     - 1,070,438
     - 1,070,452
   * - Router violations, DRC violations in 89 windows
     - 0, 0
     - 0, 0
   * - Markers in rules that stock blocks break
     - 157,688
     - 157,688

The release figures are those of the release's own sign-off run on the same base DEF.

Refused changes
---------------

``make metal-eco-bad-input`` ran the stage on four changes, and each stopped it before it saved a
database, in 37 s in all::

    metal_eco: FAIL: no spare of kind xor2 in this base, so the change needs a new base
    metal_eco: FAIL: the change adds, removes, moves or resizes 1 cells, which a metal-only change cannot
    metal_eco: FAIL: net _07103_ has 2 drivers for 1 loads
    metal_eco: FAIL: router violations, see .../drc_route.rpt and .../drc.rpt
    metal-eco-bad-input: passed, the stage refused every change

The first version of the moved-cell case moved the locked partner, which the database itself
refused, so the case unlocks it first and only the stage's cell guard stops it. The narrow wire
gave ``Min Width`` on M1 of ``VSS`` in both of the router's reports.

``make frozen-bad-input`` moved ``spare_revision_3`` one site east in a copy of the changed DEF,
and the frozen check failed on it in 5.2 minutes::

    base_layers: 2 changes: spare_revision_3 (TIEHIx1_ASAP7_75t_R gone from 106.272 2.97 MX), spare_revision_3 (TIEHIx1_ASAP7_75t_R new at 106.326 2.97 MX)
    frozen-bad-input: passed, the frozen check failed on the moved cell

More checks on the changed layout
---------------------------------

The stage was built again in the working build folder of the release with ``make metal-eco
SYNTH_THREADS=4 LAYOUT_THREADS=4`` in 5.7 minutes, and wrote the same DEF byte for byte (sha256
``3af31aab...``). The other checks of the sign-off command then ran on it in 69 minutes, 38 of them
in the clocks, constraint, exception and sdc checks, while CI and two mutant draws shared the
machine, with::

    signoff run signoff/datolite_ptw_metal_eco.toml --only design,size,bench,goals,placement,grid,macros,crossings,gatesim,corners,parasitics,electrical,power,ir,clocks,sdc,constrained,exceptions \
        --out build/signoff_metal_eco_more

.. code-block:: text

   PASS  size         2 of 2 items passed, 73 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  bench        17 of 17 items passed, 191 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  crossings    10 of 10 items passed, 248 s
   PASS  macros       15 of 15 items passed, 762 s
   PASS  gatesim      24 of 24 items passed, 764 s
   PASS  electrical   19 of 19 items passed, 1149 s
   PASS  parasitics   3 of 3 items passed, 1151 s
   PASS  corners      14 of 14 items passed, 1155 s
   PASS  power        5 of 5 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1851 s
           drop/VDD 1.491 % (at most 2.4), drop/VSS 1.8871 % (at most 2.4)
   PASS  exceptions   3 of 3 items passed, 4148 s
   PASS  clocks       33 of 33 items passed, 4148 s
           slew/func/TT 41.862 ps (at most 60)
   PASS  constrained  26 of 26 items passed, 4148 s
   PASS  sdc          31 of 31 items passed, 4150 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PARTIAL datolite_ptw_metal_eco (not signed off): 18 passed; not run: lock, coverage, mutants, equiv, rtl, structure, frozen, routing, antenna, drc, lvs, slack, rebuilt, levels, faults, record

Three project checks ran on the changed netlist or database as well, with the make variables that
name another layout:

.. code-block:: text

   make scan-sim LAYOUT_NETLIST=build/metal_revision_1/datolite_ptw.v SCAN_DIR=build/checks/scan_metal_eco
       scan shift: 8 passed, 0 failed
   make mbist-netlist-sim LAYOUT_NETLIST=build/metal_revision_1/datolite_ptw.v
       mbist netlist: 86 passed, 0 failed
   make clock-check CLOCK_CHECK_STAGE=metal_revision_1
       clock_check slow clk: pass (19201 sinks, insertion 315.0 ps ..., skew 27.3 ps, ...)
       clock_check fast: passed

The clock figures equal those of the release.

The 1.4 GHz grade
-----------------

The stage ran unchanged on the 1.4 GHz grade's final database (``make GRADE=1400 metal-eco``, into
``build/grade1400/metal_revision_1``), with the same change script and patch. Its configuration now
follows the grade: ``signoff/datolite_ptw_1400_metal_eco.toml`` is the grade's sign-off configuration
with the frozen section of ``signoff/datolite_ptw_metal_eco.toml``, and the patched sources take the
grade's design description, so that the bench runs at 714 ps. The 1.2 GHz grade's stamps of the
patched sources and of its synthesis read the same as before.

.. code-block:: text

   metal_eco: disconnect u_metal_revision.g_bit[0].g_low.u_tie/L from _06859_
   metal_eco: connect spare_revision_0/H to _06859_
   metal_eco: changes 2 cells used, 1 nets rerouted, listed in build/grade1400/metal_revision_1/changes.rpt
   metal_eco: 0 violations after detailed routing
   metal_eco: every cell as in the release, 468312 cells
   timing metal_eco func_slow: setup wns 25.1 ps, tns 0.0 ps, hold 27.4 ps, hold tns 0.0 ps
   timing metal_eco func_fast: setup wns 145.0 ps, tns 0.0 ps, hold 11.5 ps, hold tns 0.0 ps
   check_route: passed

The layout stage took 5.3 minutes with the synthesis of the patched RTL. The grade's netlist names the
revision net differently, and on the grade it drives two pins of one gate. The changed layout was
then judged with the same checks as the 1.2 GHz grade's first run::

    signoff run signoff/datolite_ptw_1400_metal_eco.toml --only frozen,equiv,rtl,structure,routing,lvs,drc,slack,bench \
        --out build/grade1400/signoff_metal_eco

It gave SIGNOFF PARTIAL with 9 of 9 checks passed, in 30.2 minutes, while a CI run shared the
machine::

    PASS  structure    7 of 7 items passed, 79 s
    PASS  bench        17 of 17 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  frozen       7 of 7 items passed, 582 s
    PASS  rtl          6 of 6 items passed, 637 s
    PASS  lvs          7 of 7 items passed, 848 s
    PASS  slack        63 of 63 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1342 s
    PASS  routing      6 of 6 items passed, 1778 s

The frozen check found 0 changes in the base layers, the pins, the outline and M8, M9, V7 and V8, with
1 net rerouted, 0 cells moved or resized, and 1 cell added and 1 removed. Setup slack at SS was
+29.9 ps and hold slack at FF +11.0 ps, as in the grade's release. The router's check and the routing
check found 0 violations, and the DRC deck 0 violations on its 89 windows.
``make GRADE=1400 frozen-bad-input`` made the frozen check of the grade's configuration fail on the
base layers, with one revision tie moved by 0.054 um.

.. code-block:: text

   make GRADE=1400 scan-sim LAYOUT_NETLIST=build/grade1400/metal_revision_1/datolite_ptw.v SCAN_DIR=build/grade1400/checks/scan_metal_eco
       scan shift: 8 passed, 0 failed
   make GRADE=1400 mbist-netlist-sim LAYOUT_NETLIST=build/grade1400/metal_revision_1/datolite_ptw.v
       mbist netlist: clk period 0.714 ns
       mbist netlist: 86 passed, 0 failed
   make GRADE=1400 clock-check CLOCK_CHECK_STAGE=metal_revision_1
       clock_check slow clk: pass (19201 sinks, insertion 313.6 ps ..., skew 33.5 ps, ...)
       clock_check fast: passed

The second run of the 1.2 GHz grade's trial (design, size, clocks, constraints, drop and the rest)
was not made on the grade, and neither were the project's drop at 1.25 times peak and the views.
The release run of the grade (runs/release_1_2.rst) was made before ``make GRADE=1400 signoff``
included the stage.

Not run or not checked
----------------------

With the two runs above, every check of the sign-off command but lock, coverage, mutants, antenna
(the kit has no antenna rules) and the record ran on the changed layout, in two runs rather than one
whole run, so the layout has no SIGNOFF PASS of its own. Coverage and mutants judge the RTL and the
bench, which the patch changes in one constant each. DRC ran on 89 of the die's 441 windows. The
project's drop at 1.25 times peak, equivalence of the layout netlist against the unpatched RTL and
the hand-off views were not run on the changed layout, and no views were written for it. CI does
not build the change; ``make signoff`` builds it and its layout gate after the release's checks. The
stage's refusal of a database without fill has no bad input. The stage was first exercised on the
release 1.0 database, which has no spares, with an input swap of one gate (2 nets rerouted, 0
violations, 45 s), and that run is not kept.
