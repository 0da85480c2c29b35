Metal-only changes
==================

Metal revision 1 of release 1.3
-------------------------------

Metal revision 1 adds ``IRQ_ENABLE`` (doc/plan.rst, Metal revision 1: fault interrupt enable) to
both grades of release 1.2 by a change of M1 to M7 and their vias alone. The bases are the final
databases that ``make final`` and ``make GRADE=1400 final`` rebuilt in this session's build folder,
on 8 layout threads, from commit ``6d51f80``. The 1.2 GHz grade's DEF has the sha256 ``adf1fe0e...``
of release 1.1 and 1.2. The 1.4 GHz grade's DEF (``169ef42e...``) and netlist (``95217e6c...``)
gave the same timing lines as the grade's release run; the earlier records keep no sum of them. The
stage ran on commit ``1530272`` and later commits that changed only checks and documents.

Mapping
~~~~~~~

One script, ``eco/metal_revision_1.tcl``, serves both grades (``make metal-eco`` and ``make
GRADE=1400 metal-eco``, about one minute each). It took its inputs from the input buffers of the AHB
ports, about 50 um south of the register block, and ``ahb_wdata[0]`` from a repair buffer 3.5 um
from ``readyout_q``. No hold buffer stood in front of ``readyout_q``, ``resp_q`` or ``rdata_q[0]``,
so each new gate went in at the register's own input. Both flops hang on ``clknet_leaf_3_hclk``,
the leaf that clocks the response registers.

.. list-table::
   :header-rows: 1

   * - Grade
     - Spares used
     - Groups
     - Nets rerouted
     - Router violations
   * - 1.2 GHz
     - 9 nand2, 14 nor2, 7 inv, 5 ao22, 2 flop (37)
     - 21, 22, 23, 29
     - 104, 67 of them outside the spares' tie nets
     - 0
   * - 1.4 GHz
     - 9 nand2, 14 nor2, 7 inv, 5 ao22, 2 flop (37)
     - 21, 22, 23, 24, 29
     - 104
     - 0

Besides the spares, the change moved pins of ``u_regs.readyout_q``, ``u_regs.resp_q``,
``u_regs.rdata_q[0]``, the ``fault_irq`` output buffer and the revision tie with its partner. The
spare report of each changed layout lists the spares in use and the reach left: the farthest cell
from a free ``flop`` is 26.8 um in a straight line and from a free ``ao22`` 27.4 um in the 1.4 GHz
grade, against 19.6 and 20.3 um with every spare free.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

The stage's timing of every scene equals the release's repair stage to 0.1 ps in both grades (1.2
GHz: setup +12.7 ps at SS, hold +12.0 ps at FF; 1.4 GHz: +25.1 and +11.5 ps). Through the changed
nets alone::

    timing metal_eco changed nets func_slow: setup wns 118.9 ps, hold 61.1 ps     (1.2 GHz)
    timing metal_eco changed nets func_fast: setup wns 566.4 ps, hold 22.7 ps
    timing metal_eco changed nets func_slow: setup wns 226.9 ps, hold 39.5 ps     (1.4 GHz)
    timing metal_eco changed nets func_fast: setup wns 505.8 ps, hold 14.7 ps

The worst path of the 1.2 GHz grade runs from ``ahb_addr[7]`` through nine spare gates in groups
21, 22, 23 and 29 into ``rdata_q[0]``. Its gates take 58 to 118 ps each at SS, most of it in the
hops of about 26 um between groups, so the plan's first estimate of 30 ps a gate was low (DR-47).
The port slacks of ``make views`` on each base and each changed layout (``func``, the worse of
rise and fall, in ps):

.. list-table::
   :header-rows: 1

   * - Port
     - 1.2 GHz before
     - 1.2 GHz after
     - 1.4 GHz before
     - 1.4 GHz after
   * - ``ahb_addr[7]`` setup at SS
     - 477.1
     - 118.9
     - 413.1
     - 226.9
   * - ``hresetn`` hold at FF
     - 51.1
     - 22.7
     - 39.9
     - 14.7
   * - ``ahb_wdata[0]`` hold at FF
     - 40.5
     - 50.1
     - 28.0
     - 25.7
   * - ``fault_irq`` setup at SS
     - 695.4
     - 713.5
     - 709.1
     - 720.8
   * - ``fault_irq`` hold at FF
     - 91.8
     - 79.1
     - 89.8
     - 79.9

Sign-off
~~~~~~~~

Each changed layout had one whole run of its grade's metal-only configuration with ``--record``,
which wrote its figures to runs/signoff.csv. ``signoff run signoff/datolite_ptw_metal_eco.toml
--record --out build/signoff/datolite_ptw_metal_eco`` took 40.5 minutes::

    PASS  frozen       7 of 7 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 809 s
    PASS  rtl          6 of 6 items passed, 764 s
    PASS  slack        63 of 63 items passed, 635 s
    PASS  clocks       (port skew of hclk 1.6 ps at SS, the latest port register spare_g22_flop_0)
    SIGNOFF PASS datolite_ptw_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in the base layers, pins, outline and the layers M8, M9, V7 and
V8, and gave 105 nets rerouted. Its figures also count 1 cell added and 1 removed, which the check's
own lists of instances do not show: in this session its start and final lists (``frozen/start.txt``
and ``frozen/final.txt`` of the run's folder) held the same 471,284 instances with the same masters,
places and orientations, and its start and final netlists the same instance names and masters. Their
source inside the command was not traced. Setup +20.8 ps at SS and hold
+10.8 ps at FF, the drop 1.49% on VDD and 1.89% on VSS at 97.75 mW, and coverage 99.5% of lines and
97.7% of branches are those of the release within 0.1 ps and 0.01 point. Mutants gave 29 of 30 and
18 of 20 (17 of 20 in the release's draw), with survivors 10, 105 and 108, as on the release RTL. DRC passed on 89 windows with 0
violations.

``signoff run signoff/datolite_ptw_1400_metal_eco.toml --record --out
build/grade1400/signoff/datolite_ptw_1400_metal_eco`` took 59 minutes, the last 20 beside four DRC
draws::

    PASS  frozen       7 of 7 items passed, 402 s
    PASS  rtl          6 of 6 items passed, 644 s
    PASS  equiv        6 of 6 items passed, 835 s
    PASS  sdc          31 of 31 items passed, 3509 s
    SIGNOFF PASS datolite_ptw_1400_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in the base layers, pins, outline and supply layers, with 110 nets
rerouted and again 1 cell added and 1 removed in its figures. Setup +29.9 ps at SS in ``func`` and
``mbist``, hold +11.1 ps at FF, port-register skew 12.7 ps, clock-pin slew 42.6 ps, the drop 1.49%
on VDD and 1.88% on VSS at 114.15 mW, coverage 99.5% and 97.7%, and mutants 29 of 30 and 17 of 20
(survivors 10, 99, 105 and 108, as in the grade's release run) match the grade's release 1.2
figures within 0.1 ps and 0.01 point. No drawn mutant fell in the lines that the patch adds in either grade. DRC passed on 89
windows with 0 violations. ``signoff/pending`` was empty for both runs.

Sign-off with the bench case of mutant 99
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench patch then gained the case that kills mutant 99 by the outputs at both periods (runs/mutants.rst,
Mutant 99 in the bench patch), which changes the testbench of both metal-only configurations and nothing
that either layout reads. Each configuration had a new whole run with ``--record`` on the same changed
layouts, one at a time with nothing heavy beside it, on commit ``b506cbc``.

``signoff run signoff/datolite_ptw_metal_eco.toml --record --out build/signoff/datolite_ptw_metal_eco``
took 42.4 minutes::

    PASS  bench        17 of 17 items passed, 182 s
    PASS  frozen       7 of 7 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 1087 s
    PASS  sdc          31 of 31 items passed, 2538 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS datolite_ptw_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure that it wrote to runs/signoff.csv equals the earlier run's. Setup +20.8 ps at SS, hold +10.8
ps at FF, the drop at 97.75 mW, coverage 99.5% and 97.7%, port-register skew 6.5 ps on ``clk`` and 1.6 ps
on ``hclk``, clock-pin slew 41.9 ps, and the frozen figures (0 base-layer changes, 105 nets rerouted) are
unchanged. Mutants gave 29 of 30 and 18 of 20, with survivors 10, 105 and 108; mutant 99 was caught by
``pages_2m``, as before at this period.

``signoff run signoff/datolite_ptw_1400_metal_eco.toml --record --out
build/grade1400/signoff/datolite_ptw_1400_metal_eco`` took 49.7 minutes::

    PASS  bench        17 of 17 items passed, 146 s
    PASS  frozen       7 of 7 items passed, 359 s
    PASS  mutants      2 of 2 items passed, 925 s
    PASS  sdc          31 of 31 items passed, 2980 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS datolite_ptw_1400_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure that it wrote to runs/signoff.csv equals the earlier run's: setup +29.9 ps at SS, hold +11.1
ps at FF, 114.15 mW. Coverage is 99.5% and 97.7%, and the frozen check again found 0 base-layer changes
with 110 nets rerouted. Mutants gave 29 of 30 and 18 of 20, where the earlier run gave 17 of 20: mutant
99 was caught by ``pages_2m`` at 714 ps, and 10, 105 and 108 survived. ``signoff/pending`` was empty for
both runs. Mutants 10, 105 and 108 have property checks that prove they change no output that the block
reads (runs/mutants.rst), which the sign-off command's draw does not read. The project checks below were
not made again, since none reads the testbench but ``metal-eco-bench-assert``, which passed 12 of 12 runs
in each grade with the new patch.

Project checks
~~~~~~~~~~~~~~

``make metal-eco-checks`` and ``make GRADE=1400 metal-eco-checks`` run every project check on the
changed layout. On both grades every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2 GHz
     - 1.4 GHz
   * - ``bench-assert``, patched bench with the RTL's assertions
     - 12 of 12 at 833 ps
     - 12 of 12 at 714 ps
   * - ``scan-sim``, told of the two flops in use
     - 8 chains passed
     - 8 chains passed
   * - ``xcheck``, patched RTL and changed netlist
     - 4 passed
     - 4 passed
   * - ``clock-check``, ``hclk`` at SS and FF
     - 110.7 and 63.4 ps insertion, 2.6 and 2.3 ps skew
     - 112.4 and 63.7 ps, 3.6 and 2.9 ps
   * - ``check-floorplan`` on the changed database, fill left out
     - 24 passed
     - 24 passed
   * - ``spare-report`` with the spares in use
     - passed, 37 in use
     - passed, 37 in use
   * - ``ir-report`` at 1.25 times peak
     - VDD 1.818%, VSS 2.605%
     - VDD 1.985%, VSS 2.589%
   * - ``mbist-netlist-sim``
     - 86 passed
     - 86 passed
   * - ``equiv-layout``, two proofs
     - 17 s and 40 s
     - 16 s and 35 s
   * - ``views`` with their check
     - passed
     - passed

The first form of ``equiv-layout`` proved the changed netlist against the patched RTL in one step,
guided by the patched synthesis's stages. On the 1.4 GHz grade it gave no answer within its 600 s
(``INCONCLUSIVE``, 502 registers without a partner), and also not with the release's stages or with
both. The changed layout descends from the release's synthesis, so no stages guide that step. The
check now makes two proofs, the patched RTL against its synthesized netlist and that netlist
against the changed netlist, and passes. ``make metal-eco-equiv-bad-input`` turns the gate at
``fault_irq`` into a nand2 and the second proof fails (``NOT-EQUIVALENT``). ``make
metal-eco-checks-bad-input`` shows scan-sim failing when told of only one of the two flops and the
spare report failing on spares that the layout lacks. The stage's check of the changed nets' slack
fails on a log line with -1.0 ps of setup.

While the project's equivalence was tried, a sub-make given the patched RTL in ``RTL`` took it for
new sources and removed the patched copy of the 1.4 GHz grade while its sign-off run was reading it.
The copy was rebuilt at once, with the same content. Its bench, coverage and rtl checks
had passed before then. Its mutant check ran across that moment and passed; whether it read the copy in
those seconds was not traced. The targets now pass the patched files in ``EQUIV_RTL``.

Window of a pulse at fault_irq
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DR-45 finds that the gate in front of ``fault_irq`` can pulse when the enable and the interrupt
register change the other way at one ``hclk`` edge. ``make metal-eco-pulse-report`` and ``make
GRADE=1400 metal-eco-pulse-report`` (``flow/pulse_report.tcl``, one session a corner, wires
extracted from the changed layout, the ``func`` constraints) find the ``NOR2`` that drives
``fault_irq``'s buffer and bound the time in which both of its inputs can be low: the later input at
its late arrival less the earlier input at its early arrival, first with the constraints' 5% derates
and then with none. Both inputs come straight from a flop's QN: ``A`` from ``u_regs.fault_irq_q``
and ``B`` from the enable's spare flop (``spare_g22_flop_0``) in both grades. The runs of this
session printed:

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - A falls, B rises (write of 0 as the level rises)
     - B falls, A rises (write of 1 as the level falls)
     - Widest without derates
   * - 1.2 GHz, SS
     - 24.8 ps
     - 44.3 ps
     - 21.2 ps
   * - 1.2 GHz, FF
     - 13.0 ps
     - 23.8 ps
     - 11.9 ps
   * - 1.4 GHz, SS
     - 27.9 ps
     - 39.6 ps
     - 16.7 ps
   * - 1.4 GHz, FF
     - 15.4 ps
     - 21.2 ps
     - 9.4 ps

Each window is an upper bound on how long both inputs can be low, not a pulse at the port: the derates
act on the whole clock path that both flops share, and even without them each input's early and late
arrivals differ by about 10 ps at SS, since the early and late analyses take different loads along
the ``hclk`` tree (at SS in the 1.2 GHz grade, 12.9 against 16.1 fF on ``clkbuf_leaf_3_hclk``, in
``report_checks`` through the gate's input ``A`` with the derates removed). The wider order is a
write of 1 at the edge where the pending level falls, since the enable's flop is the earlier of the
two by about 11 ps at SS in the 1.2 GHz grade. A pulse, if the gate passes one, ends within 45 ps of the inputs'
arrival, while the port's settled level has 713.5 ps (1.2 GHz) and 720.8 ps (1.4 GHz) to spare
against its 1.0 ns budget at SS, so a receiver that samples ``fault_irq`` on ``hclk``, as the
interface requires, does not see it. No simulation with gate delays was run: the report bounds the
window and does not show the waveform at the port. ``make metal-eco-pulse-report-bad-input`` runs
the report on the base layout, where an inverter drives the port's buffer, and must see it fail; it
did.

DRC
~~~

The sign-off draw of each whole run and the draws ``--seed 2`` to ``--seed 4`` (``signoff run
CONFIG --only drc --seed N -j 2``, each with its own ``--out``) passed with 0 violations on 89
windows each, in 26 to 28 minutes, with 156,142 to 157,794 (1.2 GHz) and 187,644 to 188,557 (1.4
GHz) markers in 15 to 17 rules that stock blocks break too, which the check does not judge.
``flow/drc_window_count.py`` on the four folders of each grade, with ``--box`` around the cells that
the change uses::

    drc_window_count: 219 of 441 windows                                              (1.2 GHz)
    drc_window_count: 222 windows never drawn, 48 of them wholly over the 20 macros
    drc_window_count: 22 of the 32 windows that touch 101.9 2.1 129.1 74 were drawn
    drc_window_count: 219 of 441 windows                                              (1.4 GHz)
    drc_window_count: 222 windows never drawn, 31 of them wholly over the 20 macros
    drc_window_count: 34 of the 44 windows that touch 102.7 2.1 129.8 101 were drawn

The count places each window by the median of its shapes, so it is an estimate.

In a later session, with the release runs done, the draws ``--seed 5`` to ``--seed 10`` (1.2 GHz)
and ``--seed 5`` to ``--seed 9`` (1.4 GHz) were run the same way, four at a time, each with its own
``--out``. Each passed with 0 violations on 89 windows, in 25 to 31 minutes, with 153,206 to
158,851 (1.2 GHz) and 184,967 to 189,164 (1.4 GHz) markers in rules that stock blocks break too.
The count on the ten and nine folders::

    drc_window_count: 290 of 441 windows                                              (1.2 GHz)
    drc_window_count: 151 windows never drawn, 46 of them wholly over the 20 macros
    drc_window_count: 26 of the 32 windows that touch 101.9 2.1 129.1 74 were drawn
    drc_window_count: 289 of 441 windows                                              (1.4 GHz)
    drc_window_count: 152 windows never drawn, 31 of them wholly over the 20 macros
    drc_window_count: 39 of the 44 windows that touch 102.7 2.1 129.8 101 were drawn

Each further draw added fewer new windows (24 to 4 for the 1.2 GHz grade). The rest of each die,
and 6 (1.2 GHz) and 5 (1.4 GHz) windows around the change, were not checked.

Not run
~~~~~~~

The release run from a fresh clone is recorded in runs/release_1_3.rst for both grades.
The glitch that DR-45 describes at ``fault_irq`` was not simulated, since no simulation of the
project has gate delays; its window is bounded by timing above.

Trial of the stage
------------------

The trial of the ``metal-eco`` stage was the first metal-only change of release 1.1, made before
release 1.3 gave metal revision 1 its function. It kept the name metal revision 1 and was never released. It sets bit 0 of the metal revision in ``ID[11:8]`` by moving the bit's net from its low tie,
``u_metal_revision.g_bit[0].g_low.u_tie``, to the high partner beside it, ``spare_revision_0``. Its
patch, the version of ``eco/metal_revision_1.patch`` before release 1.3, set ``METAL_REVISION`` to 1
in the RTL and in the testbench.
The base was the final database of release 1.1, whose DEF (sha256 ``adf1fe0e...``) is the DEF of the
release's own sign-off run. Its synthesis and floorplan stamps match the sources of commit
``e80dc24``. Every run below used 4 synthesis and 4 layout threads.

The stage
~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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
