Release run of release 1.3
==========================

The release run of release 1.3 builds each grade's base and metal revision 1 from a fresh clone of
the release commit and judges both under the release bars. Both grades were run, each in a session of its own, from
commit ``97a4dfc``; after the bench case of mutant 99, the 1.2 GHz grade was run again from commit ``054918e``
(Release run of commit 054918e).

1.2 GHz grade
-------------

A fresh clone of commit ``97a4dfc`` in the project's folder, with the lock beside it and an empty
``build/`` (a link to a folder of its own under ``/var/cache``), ran ``make signoff
SIGNOFF_FLAGS=--release`` on 8 layout threads in 115.8 minutes. No other whole sign-off run or DRC
draw shared the machine. CI of the working folder shared its first 25 minutes, which were the
layout stages.

The base was rebuilt byte for byte: its DEF and netlist have the sums of the working build
folder's (``adf1fe0e...`` and ``269e5c87...``), the DEF that of release 1.1. So was the changed
layout: DEF ``02333b05...``, netlist ``e3960e14...`` and the patched synthesis ``8678ce2b...``
equal those that the whole sign-off runs of runs/metal_eco.rst judged.

The summary lines of the run::

    SIGNOFF PASS datolite_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: bench-assert: pass (bench-assert: 12 of 12 runs passed in 20 s)
    signoff: equiv-layout: pass (equiv: exit 0 after 19 s)
    signoff: views: pass (check_views: passed)
    signoff: metal-only change metal_revision_1
    SIGNOFF PASS datolite_ptw_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: metal-eco-bench-assert: pass (bench-assert: 12 of 12 runs passed in 22 s)
    signoff: metal-eco-scan-sim: pass (scan shift: 8 passed, 0 failed)
    signoff: metal-eco-equiv-layout: pass (equiv: exit 0 after 40 s)
    signoff: metal-eco-views: pass (check_views: passed)
    signoff: every check passed

Both sign-off runs passed the lock and their record check (every figure within its margin of
runs/signoff.csv), and every project check passed on the base and on the changed layout: the
bench with the RTL's assertions, scan shift, the four-state check, clock insertion and skew at SS
and FF, the floorplan check, the spare report, the drop at 1.25 times peak, the netlist MBIST
simulation, equivalence and the views, each on the base and then on the changed layout with the
patched sources. The base's sign-off report was written 53 minutes into the run, the change's
110.6 minutes into it, and the change's checks ended at 115.8 minutes.

Figures of the run, equal to those of runs/metal_eco.rst within 0.1 ps and 0.01 point: setup +20.8
ps at SS in both configurations, hold +10.7 ps (base) and +10.8 ps (change) at FF, drop 1.89% on
VSS, mutants 29 of 30 and 18 of 20 in both.

1.4 GHz grade
-------------

A fresh clone of the same commit, ``97a4dfc``, in the project's folder, with the lock beside it and
an empty ``build/`` (a link to a folder of its own under ``/var/cache``), ran ``make GRADE=1400
signoff SIGNOFF_FLAGS=--release`` on 8 layout threads in 136.0 minutes (06:06 to 08:22 UTC on
2026-12-24). No other whole sign-off run, DRC draw or CI run shared the machine; short reports of
four threads on the working build folder (``make metal-eco-pulse-report`` and its bad input, 10 to
20 s each) ran in its first 45 minutes.

The base was rebuilt byte for byte: its DEF and netlist have the sums of the working build folder's
(``169ef42e...`` and ``95217e6c...``). So was the changed layout: DEF ``4191dd3b...``, netlist
``572e074f...`` and the patched synthesis ``b7c78218...`` equal those that the whole sign-off run
``signoff_1400_metal_eco`` of runs/metal_eco.rst judged.

The summary lines of the run::

    SIGNOFF PASS datolite_ptw_1400: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: bench-assert: pass (bench-assert: 12 of 12 runs passed in 19 s)
    signoff: equiv-layout: pass (equiv: exit 0 after 19 s)
    signoff: views: pass (check_views: passed)
    signoff: metal-only change metal_revision_1
    SIGNOFF PASS datolite_ptw_1400_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: metal-eco-bench-assert: pass (bench-assert: 12 of 12 runs passed in 15 s)
    signoff: metal-eco-scan-sim: pass (scan shift: 8 passed, 0 failed)
    signoff: metal-eco-equiv-layout: pass (equiv: exit 0 after 30 s)
    signoff: metal-eco-views: pass (check_views: passed)
    signoff: every check passed

Both sign-off runs passed the lock and their record check (21 of 21 figures within their margins
of runs/signoff.csv), and every project check passed on the base and on the changed layout, as in
the 1.2 GHz grade's run. The base's sign-off report was written 73 minutes into the run, the
change's 132 minutes into it, and the change's checks ended at 136.0 minutes.

Figures of the run: setup +29.9 ps at SS in ``func`` and ``mbist`` in both configurations, hold
+11.0 ps (base) and +11.1 ps (change) at FF, drop 1.49% on VDD and 1.88% on VSS at 114.15 mW,
coverage 99.5% of lines and 97.7% of branches, mutants 29 of 30 and 17 of 20 in both, with
survivors 10, 99, 105 and 108 as in runs/mutants.rst (mutant 113 did not survive in either), DRC 0
violations on the draw of each, and the frozen check of the change 0 base-layer changes with 110
nets rerouted. These equal the figures of ``signoff_1400`` and ``signoff_1400_metal_eco`` within
0.1 ps and 0.01 point.

Release run of commit 054918e
-----------------------------

The bench patch then gained the case that kills mutant 99 (runs/mutants.rst, Mutant 99 in the bench
patch), and both metal-only configurations were signed off again whole with ``--record`` (runs/metal_eco.rst,
Sign-off with the bench case of mutant 99). Commit ``054918e`` records those runs; it changes the testbench
of both metal-only configurations and no input of either layout. Its release run was made for the 1.2 GHz
grade in this session. The 1.4 GHz grade's release run of this commit was not made: it takes about 136
minutes, and whole sign-off runs are made one at a time.

1.2 GHz grade
~~~~~~~~~~~~~

A fresh clone of commit ``054918e`` in the project's folder, with the lock beside it and an empty
``build/`` (a link to a folder of its own under ``/var/cache``), ran ``make signoff
SIGNOFF_FLAGS=--release`` on 8 layout threads in 127.8 minutes (14:50 to 16:58 UTC on 2026-12-24).
No other whole sign-off run or DRC draw shared the machine. CI, on a fresh clone of the same commit,
shared its first 33 minutes.

The base was rebuilt byte for byte (DEF ``adf1fe0e...``, the DEF of release 1.1), and so was the changed
layout (DEF ``02333b05...``, netlist ``e3960e14...``, patched synthesis ``8678ce2b...``). The summary
lines of the run::

    SIGNOFF PASS datolite_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: bench-assert: pass (bench-assert: 12 of 12 runs passed in 20 s)
    signoff: equiv-layout: pass (equiv: exit 0 after 22 s)
    signoff: views: pass (check_views: passed)
    signoff: metal-only change metal_revision_1
    SIGNOFF PASS datolite_ptw_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: metal-eco-bench-assert: pass (bench-assert: 12 of 12 runs passed in 16 s)
    signoff: metal-eco-scan-sim: pass (scan shift: 8 passed, 0 failed)
    signoff: metal-eco-equiv-layout: pass (equiv: exit 0 after 43 s)
    signoff: metal-eco-views: pass (check_views: passed)
    signoff: every check passed

Both sign-off runs passed the lock and their record check (21 of 21 figures), and every project check
passed on the base and on the changed layout. The base's report was written 64 minutes into the run and
the change's 123 minutes into it. Figures: setup +20.8 ps at SS in both, hold +10.7 ps (base) and
+10.8 ps (change) at FF, drop 1.49% on VDD and 1.89% on VSS, coverage 99.5% and 97.7%, mutants 29 of 30
and 18 of 20 in both, DRC passed on the draw of each.

Not run
-------

Nothing of the release run of ``97a4dfc`` was left out: both grades' bases and changed layouts were built
and judged. The release run of ``054918e`` was made for the 1.2 GHz grade only; the 1.4 GHz grade's is
open. DRC in each sign-off run covers a draw of 89 of the 441 windows of each die; the other
draws are in runs/metal_eco.rst.
