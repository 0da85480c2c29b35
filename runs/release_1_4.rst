Release 1.4: shared walks for waiting misses, the fault record at a core reset, new layouts
=====================================================================================

Release 1.4 corrects two faults of release 1.3 in the RTL and lays out both grades again. The RTL
takes metal revision 1's fault interrupt enable as its own and reads ``ID`` 0xD47A2009 (version 2,
metal revision 0). Every run below was made in the working build folder with 8 layout threads,
from the inputs of commit ``edc3ac9`` (RTL) and ``6428fba`` (views scripts).

Faults and their cause
----------------------

Misses that waited while their page's walk ran walked the page again. The allocation stage compared
only the miss FIFO's head with the walkers that accepted merges, and a walker was freed and given to
the next new walk as soon as the spans allocated to it had left the queue head. The spans of its page
that had missed the translation cache during the walk and still waited in the lookup pipeline, in the
FIFO or behind a head without a walker were not counted, so they started walks of their own; after a
walk fault they also presented faults of their own.

The core reset cleared the fault record and the core's pending bit at one edge, while the ``hclk``
side still saw the pending level for two of its cycles, so reads in those cycles returned a changed
record (``FAULT_INFO`` 0x00000100, ``FAULT_VA_LO`` 0).

Mend
----

Each walker records at its completion grant a window of the span queue: the slots in use, followed
for seven cycles by the slots of the spans generated meanwhile, since the fill is written into the
translation cache four cycles after the grant. An ended walk takes the spans of its window at the
allocation stage, and a walk without a fault also every span while its own spans wait. A free walker
keeps its key while its window is open, and when it starts a new walk, its key, window and result
move to one of 16 parked entries, which the head's compare also reads and which count and release
their spans as a walker does (doc/plan.rst, Allocation). The head's age in the queue is a register, so
the compare against a window is one compare of registers. The fault record has no reset and is loaded
only while the acknowledge from ``hclk`` is low.

The mend costs 9.6% more cells, mostly in the allocation stage (4,197 to 8,941 cells in the first
synthesis) and in the span queue's result table (10,103 to 13,119):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 1.2 GHz
     - Release 1.4, 1.2 GHz
     - Release 1.4, 1.4 GHz
   * - Synthesized cells (synthesis's count)
     - 79,441 (release 1.1)
     - 89,946
     - 87,666
   * - Starting utilization
     - 61.7%
     - 65.4%
     - 65.3%
   * - Placed utilization
     - 66.6%
     - 72.0%
     - 71.9%

Testbench
---------

The locked testbench is extended by ``tb/release_1_4.patch``, applied after metal revision 1's bench
patch in ``build/bench``. It adds to ``+test=review`` the revisit case of the fault report (one
stream of walkers + 1 pages and four streams of three rows, each page visited twice 0x80 apart with a
memory latency of 150 cycles, every guest and host leaf line to be read once), the walk-end sweep with
``span_ready`` low (a second descriptor of the page accepted 0 to 8 cycles before the host leaf's R
beat, with and without a present host leaf, one fault and both spans aborted in the faulting
variant), nine revisit episodes of 15 pages that park 54 results over every walker and every parked
entry with both directions on the second visits, and eighteen faulted revisit episodes that park an
aborted walk in every entry. It adds to ``+test=resets`` the fault registers read in every ``hclk``
cycle across ``rst_n`` falling at eight phases of ``hclk``, and to ``+test=pages_2m`` a run across a
2 MB boundary between held regions on every stream.

On the RTL of commit ``f695f3d`` (release 1.3's function, before the mend) the patched testbench
failed ``review`` and ``resets`` with 13 errors each, and every other run passed::

    review: BENCH ERROR revisit, one stream of 10 pages: 30 table reads, expected 20 (one walk per page); 10 pages walked again ...
    review: BENCH ERROR walk end with the host leaf not present, k = 0, ... a second fault after ABORT ..., fault_irq rose 2 times for one faulted walk
    resets: BENCH ERROR record at core reset, phase 0 (rst_n falls 0.10 ns after hclk rose): FAULT_INFO read 8 returned OKAY 00000100 with the fault pending, presented 00000129

With the mend all twelve runs pass, in both grades' configurations::

    review: revisit, one stream of 10 pages: 20 table reads in 666 cycles, 0 pages with a leaf line read more than once
    review: walk end with the host leaf not present, k = 6: guest leaf line read 1 times, host leaf line 1 times, 1 faults
    resets: record at core reset, phase 3: 11 reads returned the record, 0 read 0, 13 ERROR

The hit and leaf-miss figures of the testbench are unchanged: 1.00 and 35.184 cycles per span.

After both grades' whole sign-off runs, three cases for the parked entries were added to
``+test=review``, because mutants 95, 23, 24 and 93 of the draw survived the testbench (runs/mutants.rst,
Draw of release 1.4):

- parked 2 MB revisits, once in each direction: 17 pages of 2 MB, of which the first 8 are visited
  again by a run that crosses 4 KB boundaries inside the page while the other pages' first visits
  wait, so the second visits share parked 2 MB results. Each must leave as one span cut at 2 MB with
  its translation, and each guest leaf line must be read once.
- sixteen parked results needed at once, in six episodes of 26 pages with ``span_ready`` held low,
  so that every parked entry is used in each episode after its earlier release. No page may be walked
  twice.
- one parked result with 15 dependents while 8 more results are parked.

The review run then reads::

    review: parked 2 MB revisits, read, then written: 26 table reads in 548 cycles, 0 pages walked again, 8 of 8 crossing second visits left whole and cut at 2 MB
    review: sixteen parked 0: 26 pages read, then written, 9 of 9 third-group walks started with the port stopped, 52 table reads in 989 cycles, 0 pages walked again
    review: crowded parked result, read, then written: 36 table reads in 679 cycles, 0 pages walked again

The review run grew from 63 to 76 us of simulated time. Hand-made copies of mutants 95, 23, 24 and 93
in the RTL failed the new cases, and a copy of mutant 101 passed them. Sixteen dependents on one parked
entry, which mutant 23 also changes, were not reached: a result is parked only when a miss at the
FIFO head starts a new walk, and the FIFO's 16 entries, that miss among them, bound the spans that
can still attach. Writing the patch again lost the run across a 2 MB boundary of ``+test=pages_2m``
for one commit (``79e83de``); a mutant check of that bench showed mutant 17 surviving, and commit
``05efd43`` restores the run.

The testbench's ``MERGE_STOPS_AT_FAULT`` case of ``+test=protocol`` requires that a span of a
descriptor accepted after a walk fault was presented walks on its own and faults on its own. The
window keeps that: a faulted walk takes only the spans generated before it ended.

Layouts
-------

Both grades were built from synthesis with the settings of release 1.2. Timing after each stage, at
SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.2 GHz
     - 1.4 GHz
   * - Placement
     - -201.4 ps (stream context sum)
     - -40.2 ps
   * - Clock tree and repair
     - +23.3 ps
     - +7.2 ps
   * - Routing
     - +9.4 ps, 0 violations
     - +15.4 ps, 0 violations
   * - Repair on extracted wires
     - +14.3 ps setup, +10.1 ps hold at FF
     - +15.4 ps setup, +12.9 ps hold at FF

A first build of the 1.4 GHz grade missed 53.0 ps after the clock tree, from the FIFO head's slot
through the subtraction of its age to the walkers' context gates. The age register removed that path.

Hand-off views
--------------

The views' check of the 1.2 GHz grade found ``span_valid``'s setup slack at SS 2.4 ps higher with
the hand-off constraints than with the project's. Its rising edge has paths from the core reset
synchronizer (9.81 ps of common clock path with the reference) and from the output register
(19.91 ps), and one plain output delay with the worst path's credit cannot give each path its own.
Each output edge now takes the credit of its ten worst paths that leaves the least slack, and the
views list the spread, within which the check accepts a lower hand-off slack. ``span_valid`` is 7.7
and 10.1 ps lower at SS, ``desc_ready`` within its 21.2 ps spread, and ``views-sdc-bad-input`` fails
on spreads cut to a tenth.

Sign-off
--------

1.2 GHz grade: ``signoff run signoff/datolite_ptw.toml --record`` (run ``signoff_1200_r14``) started
at 02:46 UTC, while the layout-free checks of the 1.4 GHz grade and views ran beside it, and passed
21 checks in its first 38 minutes::

    PASS  bench        17 of 17 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  rtl          6 of 6 items passed, 985 s
    PASS  lvs          7 of 7 items passed, 1110 s
    PASS  slack        63 of 63 items passed, 1599 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  mutants      2 of 2 items passed, 2216 s
    PASS  power        5 of 5 items passed, 2266 s

The kernel then killed it for want of memory (``Out of memory: Killed process ... (python3)
total-vm:15907848kB``), when its drop check met the 1.4 GHz grade's run, started at 03:18, and its
constraint audits were left running. A second whole run, started when the first was found dead, was
stopped after 8 minutes because memory fell to 6 GB with the other run's audits, and its start emptied
the first run's folder, so only the log of the first run holds its results. The checks that the first
run did not reach were run as ``signoff_1200_r14_rest`` (``--only bench,ir,routing,clocks,sdc,constrained,exceptions,gatesim,goals``, from 05:12 UTC), once CI had ended::

    PASS  bench        17 of 17 items passed, 208 s
    PASS  gatesim      24 of 24 items passed, 876 s
    PASS  ir           2 of 2 items passed, 1839 s
    PASS  routing      6 of 6 items passed, 2163 s

The drop at the workload was 1.49% on VDD and 1.91% on VSS. That run was stopped in its constraint
audit at the end of the session.

A third whole run, ``signoff run signoff/datolite_ptw.toml --record`` (run ``signoff_1200_r14b``),
started at 07:05 UTC on the same layout and commit ``b6876a1``, with no other sign-off run on the
machine and only short testbench runs beside it. It passed every check and ended in 107 minutes::

    PASS  bench        17 of 17 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 891 s
    PASS  gatesim      24 of 24 items passed, 1441 s
    PASS  slack        63 of 63 items passed, 1526 s
    PASS  ir           2 of 2 items passed, 2079 s
    PASS  mutants      2 of 2 items passed, 2091 s
    PASS  routing      6 of 6 items passed, 2227 s
    PASS  constrained  26 of 26 items passed, 6415 s
    PASS  clocks       33 of 33 items passed, 6416 s
    PASS  sdc          31 of 31 items passed, 6418 s
    SIGNOFF PASS datolite_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the grade's 19 figures to runs/signoff.csv in place of release 1.1's: setup +14.5 ps and hold
+8.7 ps, power 99.6 mW at the workload, 89,926 synthesized cells, cell area 16,606 um2. The mutant
check caught 27 of 30 and 15 of 20, with the survivors of the 1.4 GHz grade's run.

1.4 GHz grade: ``signoff run signoff/datolite_ptw_1400.toml --record`` (run ``signoff_1400_r14``)
started at 03:18 UTC and passed 25 checks::

    PASS  bench        17 of 17 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  lvs          7 of 7 items passed, 1231 s
    PASS  rtl          6 of 6 items passed, 1317 s
    PASS  gatesim      24 of 24 items passed, 1656 s
    PASS  slack        63 of 63 items passed, 1957 s
    PASS  drc          3 of 3 items passed, 2112 s
    PASS  ir           2 of 2 items passed, 2252 s
    PASS  mutants      2 of 2 items passed, 2383 s
    PASS  routing      6 of 6 items passed, 2783 s

with lock, design, size, equivalence, structure, crossings, placement, macros, grid, parasitics,
corners, electrical and power passed too, the drop at the workload 1.50% on VDD and 1.94% on VSS,
and mutants 27 of 30 and 15 of 20 with the survivors of the 1.2 GHz grade. Its constraint audit then
passed clocks (33 of 33), sdc (31), constrained (26), exceptions (3) and goals (4), and the run ended
in 178 minutes with::

    SIGNOFF PASS datolite_ptw_1400: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the grade's 19 figures to runs/signoff.csv: setup +19.6 ps and hold +11.6 ps, power 117.6
mW at the workload, 87,646 synthesized cells, coverage 99.6% of lines and 97.8% of branches.

The sign-off command's constraint audit (the ``sdc``, ``constrained`` and ``exceptions`` checks) is
the longest part of a whole run on these layouts, most of it on the 512 ``axi_rdata`` inputs, each of
which reaches every walker's read data. Alone on the machine it ended 70 minutes after the last other
check of the 1.2 GHz grade. With a second run beside it, it took about 85 minutes for each mode.


Release run of the 1.2 GHz grade
--------------------------------

A fresh clone of commit ``ea9d833`` in the project's folder, with the lock beside it and an empty
``build/`` (a link to a folder of its own under ``/var/cache``), started ``make signoff
SIGNOFF_FLAGS=--release`` on 8 layout threads at 09:13 UTC. It was stopped in the clock-tree stage at
09:27, because that commit's testbench patch lacked the run across a 2 MB boundary, pulled to commit
``05efd43`` and started again in the same folder. Only ``tb/release_1_4.patch`` differs between the
two commits, so the stage sums kept synthesis, floorplan and placement, and the rest was built
again. The rebuilt layout is byte for byte the working folder's: DEF ``fc5bc666...`` and netlist
``5cba41e0...`` in both. The function checks of ``signoff_fn17b`` ran beside its layout stages, and
CI's function part beside its first 25 minutes of sign-off; no other whole sign-off run shared the
machine.

The sign-off run (from 09:53 UTC, 111 minutes) ended with::

    PASS  mutants      2 of 2 items passed, 1921 s
    PASS  sdc          31 of 31 items passed, 6635 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS datolite_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the release bars (``"release": true`` in its report), the record check comparing all 21 figures
with those of ``signoff_1200_r14b``, and survivors 10, 101, 108 and 112 in the mutant check. Every
project check then passed on that layout: bench-assert (12 of 12), scan-sim, xcheck, clock-check,
check-floorplan, spare-report, ir-report, mbist-netlist-sim, equiv-layout and views. The target
ended at 11:57 UTC.


Release run of the 1.4 GHz grade
--------------------------------

A fresh clone of commit ``d5c59d9`` in the project's folder, with the lock beside it and an empty
``build/`` (a link to a folder of its own under ``/var/cache``), started ``make GRADE=1400 signoff
SIGNOFF_FLAGS=--release`` on 8 layout threads at about 13:05 UTC, alone on the machine throughout.
That commit changes only documents after ``05efd43``, so its testbench is the one the 1.2 GHz grade's
release run judged. The layout stages ended at 13:25, and the rebuilt layout is byte for byte the
working folder's: DEF ``93caed0f...`` and netlist ``352386da...`` in both.

The sign-off run (from 13:25 UTC, 162 minutes) ended with::

    PASS  mutants      2 of 2 items passed, 1983 s
    PASS  sdc          31 of 31 items passed, 9718 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS datolite_ptw_1400: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the release bars (``"release": true`` in its report), the record check comparing all 21 figures
with those of ``signoff_1400_r14``, and survivors 10, 101, 108 and 112 in the mutant check. The
constraint audit took 9718 s here, against 6635 s on the 1.2 GHz grade's layout. Every project check
then passed on that layout: bench-assert (12 of 12), scan-sim, xcheck, clock-check, check-floorplan,
spare-report, ir-report, mbist-netlist-sim, equiv-layout and views. The target ended at 16:13 UTC.


Pulse window at fault_irq
-------------------------

``make pulse-report`` (and ``GRADE=1400``) times the gate in front of ``fault_irq`` on each final
layout, at SS and FF in sessions of their own, with the sign-off constraints' derates and without. In
release 1.4 the gate is an ``and2`` of ``fault_irq_q`` and the enable, so the window opens when one
input rises and closes when the other falls. ``flow/pulse_report.tcl`` took the ``nor2`` of the
metal-only change before and now takes either gate. The widest windows::

    grade     SS derated   SS nominal   FF derated   FF nominal
    1.2 GHz   45.5 ps      19.8 ps      24.4 ps      10.8 ps
    1.4 GHz   84.2 ps      57.8 ps      41.3 ps      26.5 ps

In the 1.4 GHz grade one input comes through a repair buffer and arrives about 45 ps after the other,
so the order in which the earlier input rises and the later one falls gives the wide window. This is a report, not a check: the interface
requires ``fault_irq`` to be sampled on ``hclk``. No run with gate delays shows the pulse itself, and
the script's refusal of another gate was seen only on release 1.2's layout (at commit ``9550ef6``).


Not run
-------

- DRC beyond the sign-off command's draw of 89 windows in each grade.
