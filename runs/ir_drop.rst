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
