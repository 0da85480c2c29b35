Static drop on the first routed layout
======================================

Run ``signoff_mid`` took sign-off's power and drop checks (``signoff run --only
equiv,rtl,power,ir,goals``) on the first routed layout at 9 walkers (layout of 04:01, the one saved
as ``build/snap1``). The workload is the bench run ``+test=workload`` on the final netlist, at SS in
mode ``func``, with each rail fed at the 72 points under its bumps that ``[power] sources`` lists.

.. code-block:: text

   PASS  power        5 of 5 items passed, 488 s
   FAIL  ir           0 of 2 items passed, 606 s
           fail drop/VDD: 2.9417 % (at most 2.4), 18.5 mV at u_queue.u_low.u_macro (6.34, 84.768)
           fail drop/VSS: 3.2762 % (at most 2.4), 20.6 mV at u_hpsc.gen_direct.u_data.u_macro (192.52, 189.696)
   figures: power_mw=157.36

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - macros
     - 133.9
   * - sequential
     - 15.8
   * - clock
     - 6.2
   * - combinational
     - 1.5
   * - leakage
     - 3.1
   * - total
     - 157.4

Diagnosis
---------

The macros draw 85% of the power. ``power/instances.tsv`` gives each 256x64 macro 3.23 mW of
internal power and 0.13 mW of leakage from the kit's Liberty (1.345 pJ on each clock edge at
1.2 GHz), and the limits' ``macro_mw`` adds 3.0 mW on top, so sign-off counts about 6.4 mW for each
macro. The requirements take 3 mW for each macro as if it were accessed every cycle, and say that
the models carry no power. The kit's fakeram Liberty does carry clock power, so the macros are
counted twice, at about 127 mW against the 60 mW of the requirements. With 3 mW for each macro the
total would be about 90 mW.

Both worst points sit on macros at the edge of the die, where the nearest bump of the rail is
furthest away: the west queue macro is flush with the west edge, 20 um from the nearest VDD bump,
and the host-cache data macro is in the north-east corner, about 55 um from the nearest VSS bumps.
The drop is linear in current, so with the macros at the requirements' 3 mW the worst drop would be
roughly 3.28% x 90 / 157, about 1.9%, within 2.4%. That is an estimate, not a sign-off figure.

What follows
------------

The locked ``macro_mw`` adds to the macros' Liberty power, which states the requirement's 3 mW a
second time. The item stands in ``signoff/pending``. The grid is still to be strengthened over the
edge macros (more M5 and M7 straps across their pins, and M8 and M9 straps that reach the die edge
beyond the outer bump rows), so that the drop passes even with the power that sign-off counts.
Not run: the drop with macros at 3 mW alone, since the locked file cannot be changed.

After the M2 rails
------------------

Run ``ir_m2_rails`` repeated ``signoff run --only power,ir`` on the layout with the rails doubled on
M2 (runs/signoff.rst). The drop barely moved, as expected for a change below the straps, because
the drop lies in the mesh and straps between the bumps and the edge macros:

.. code-block:: text

   PASS  power        5 of 5 items passed, 528 s
   OPEN  ir           0 of 2 items passed, 744 s
           fail drop/VDD: 2.9297 % (at most 2.4), 18.5 mV at u_queue.u_low.u_macro (6.34, 84.768)
           fail drop/VSS: 3.2632 % (at most 2.4), 20.6 mV at u_hpsc.gen_direct.u_data.u_macro (192.52, 189.696)
   figures: power_mw=157.95

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - ``signoff_full``
     - 2.95%
     - 3.28%
   * - ``ir_m2_rails``
     - 2.93%
     - 3.26%

Macro clock gates
-----------------

The worst points sat on the macros, and most of the macros' power was the clock-pin energy of the
kit's Liberty (1.345 pJ on each edge), which sign-off counts on every cycle of a free clock. The
workload run enables the macros in only 7 to 21% of its cycles (``ce_in`` high 6.7% of the time for
the guest-cache macros, 21% for the translation cache, 19% for each queue port). Two other causes
were tried first by solving the drop of VSS with sign-off's own instance powers and feed points on
the layout of run ``ir_m2_rails`` (run ``ir_explore``, not sign-off figures):

.. list-table::
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - As sign-off counts it (checks the solve against sign-off)
     - 2.93%
     - 3.26%
   * - Each rail fed over the whole pad, 264 points in place of 72
     - 2.84%
     - 3.19%
   * - Macro Liberty power at a quarter, as with a clock gated by the access enable
     - 1.57%
     - 2.01%

A feed over the whole pad gains 2%, and the M8 and M9 meshes already take 30% of their layers for
each rail, against at most 33% that the width and spacing rules allow, so no grid change within
the rules closes a gap of 27%. The macro clocks were therefore gated: each macro wrapper clocks its
macro through a clock gate enabled by the macro's own access enable, and the tree step hangs each
such gate on the tree where a leaf buffer would stand (doc/plan.rst, Clocks).

Run ``signoff_gated`` was the whole sign-off on the layout with gated macro clocks (commit
``a0e7014``):

.. code-block:: text

   PASS  power        5 of 5 items passed, 884 s
   FAIL  ir           2 of 4 items passed, 1039 s
           fail pending/drop/VDD: nothing fails under the pending row datolite_ptw:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row datolite_ptw:ir:drop/VSS: remove the row

   VDD: Total power 9.72e-02 W, Worstcase IR drop 9.52e-03 V, Percentage drop 1.51 %
   VSS: Total power 9.72e-02 W, Worstcase IR drop 1.17e-02 V, Percentage drop 1.86 %

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - Macros (Liberty and 3 mW each)
     - VDD
     - VSS
   * - ``ir_m2_rails``, free macro clocks
     - 157.95 mW
     - 133.9 mW
     - 2.93%
     - 3.26%
   * - ``signoff_gated``, gated macro clocks
     - 97.2 mW
     - 73.4 mW
     - 1.51%
     - 1.86%

Both rails now pass the 2.4% at the workload's power, and the ir rows left ``signoff/pending``.
The final layout (run ``signoff_final``, after the scan enable's slew repair) gave the same 1.51%
and 1.86% at 97.2 mW.
The locked ``macro_mw`` still adds 3 mW to each macro on top of its Liberty power, so sign-off
counts each macro at 3.35 to 4.39 mW, not the 3 mW of the specification.

Drop at 1.25 times peak
-----------------------

``make ir-report`` solves each rail on the final layout at 1.25 times a peak power of its own: each
macro at the specification's 3 mW, and the logic at 0.2 transitions per clock period on every input
and register with the extracted wires, which gives 59.2 mW of logic against the 23.8 mW that the
workload run gives it. Run ``ir_report_final`` on the layout of ``signoff_final``, whose two
reports are kept in runs/ir/ with the bumps that fed each rail:

.. code-block:: text

   ir_report: 94841 cells at 59.25 mW and 20 macros at 3.00 mW each, peak 119.25 mW, analysed at 1.25 times, 149.06 mW
   ir_report: VDD worst drop 10.80 mV, 1.715 % against 3.00 %, PASS
   ir_report: VSS worst drop 16.05 mV, 2.548 % against 3.00 %, PASS

The layout of ``signoff_gated`` gave the same figures within 0.01 mV (run ``ir_report_gated``).

The layout tool's own solver was used for this report. On the same powers and feed points it reads
about 12% more drop than the solver that sign-off runs (3.65% against 3.26% on VSS in run
``ir_explore``), so the report errs high. ``make ir-report-bad-input`` feeds it a map of one bump a
rail, which it fails with 35.8% on VDD and 25.4% on VSS.
