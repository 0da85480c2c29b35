Repair after routing
====================

These runs took the routed layout at 9 walkers, built from commit ``903fbd6``, through the new
``eco`` stage (``flow/eco.tcl``) on 4 threads. The stage extracts the routed wires with the kit's
rules and times every mode at SS and FF on them. It repairs only what misses, legalizes and routes
only what the repair changed, and then runs the router's rule check on the whole layout.

Routed layout
-------------

``make eco`` found nothing to repair, so the stage changed nothing and saved the routed layout as
it was::

    timing eco_before func_slow: setup wns 18.6 ps, tns 0.0 ps, hold 31.6 ps, hold tns 0.0 ps, slew 0, capacitance 0
    timing eco_before func_fast: setup wns 182.1 ps, tns 0.0 ps, hold 10.9 ps, hold tns 0.0 ps, slew 0, capacitance 0
    eco: changes none, since no scene misses setup or hold and no pin breaks a slew or load limit
    eco: 0 violations in the router's check

Its DEF and netlist were byte for byte those of the routing stage, and ``make final`` then wrote
the same final DEF as the flow without the stage. The stage took 4.1 minutes (``time make eco``),
of which extraction took 11 s and the router's check 3 s. Most of the rest is timing of the six
scenes before and after, each time once with the test inputs free for the limit counts and once
with the modes' constraints. A run on 8 threads was not made, because other layout runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at FF
     - Slew and load violations
   * - ``func``
     - 18.6 ps
     - 10.9 ps
     - 0 and 0
   * - ``mbist``
     - 25.1 ps
     - 10.9 ps
     - 0 and 0
   * - ``shift``
     - 2,686.0 ps
     - 10.9 ps
     - 0 and 0

The figures after the stage were those before it, and TNS was 0.0 ps for setup and hold in every
scene. The routing stage's own timing of the same
layout, which reads its extraction once for all scenes, gave 21.6 ps of setup for ``mbist`` at SS
and 179.7 ps for ``func`` at FF, where this stage gives 25.1 and 182.1 ps. Hold agreed.

Tighter constraints
-------------------

The routed layout met every limit, so the repair branch was run on the same layout with copies of
the three mode constraints in a scratch folder, the ``clk`` period cut from 833 to 808 ps and the
hold uncertainty raised from 8 to 20 ps::

    sed -e 's/^create_clock -name clk -period 833 /create_clock -name clk -period 808 /' \
        -e 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 20 /' constraints/MODE.sdc

The folder held those copies under ``constraints/`` and a link to ``flow/``, and the stage's
script ran there with the routed database and the environment that ``make eco`` gives it.

The stage found one setup end below 0 ps and two hold ends below 0 ps, repaired setup and then
hold, and routed the changed nets again without a violation::

    timing eco_before func_slow: setup wns -6.4 ps, tns -6.4 ps, hold 19.6 ps, hold tns 0.0 ps, slew 0, capacitance 0
    timing eco_before func_fast: setup wns 157.1 ps, tns 0.0 ps, hold -1.1 ps, hold tns -1.9 ps, slew 0, capacitance 0
    eco: changes 10663 cells added, 500 resized, 120 moved, 0 removed, 22510 nets rerouted, listed in .../changes.rpt
    eco: 0 violations after detailed routing
    eco: 0 violations in the router's check
    timing eco func_slow: setup wns 2.9 ps, tns 0.0 ps, hold 43.5 ps, hold tns 0.0 ps, slew 0, capacitance 0
    timing eco func_fast: setup wns 159.2 ps, tns 0.0 ps, hold 14.7 ps, hold tns 0.0 ps, slew 0, capacitance 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS, ``func`` and ``mbist``
     - -6.4 and 0.1 ps
     - 2.9 and 2.9 ps
   * - Hold WNS at FF, every mode
     - -1.1 ps
     - 14.7 ps
   * - Slew and load violations
     - 0 and 0
     - 0 and 0
   * - Cell area
     - 27,250 um2 (69%)
     - 28,070 um2 (71%)
   * - Router violations
     - 0
     - 0

Hold repair keeps the flow's 15 ps margin, so it padded every end below 15 ps and not only the two
that missed: it found 8,634 ends and added 10,661 hold buffers, which make up almost all of the
change. Only the new, resized and moved cells were free in legalization. The global router routed
the 9,431 changed nets again around an overflow of 107 and left no congestion marker, and detailed
routing took 19 s. The run took 5.1 minutes. The
layout gate passed on its log. Setup came out at 2.9 ps, positive but short of the 5 ps margin
that the repair aimed for.

Since this run the stage repairs hold with a margin of 5 ps of its own (``eco_hold_margin`` in
``flow/settings.tcl``) and starts a hold repair whenever a hold slack is under it. The tighter case
was not run again with that margin.

Faulty layout
-------------

``make eco-bad-input`` lays a VSS wire of 0.009 um, half the M1 width, at (1.0, 1.0) um in the
die's margin of a copy of the routed layout, where it touches nothing. The stage timed the layout,
found nothing to repair, and stopped at its rule check without saving a database. The layout gate
then failed on the stage's log::

    eco: FAIL: 1 router violations, see build/eco_bad_input/drc.rpt
    eco: 1 violations in the router's check
    check_route: FAIL: 1 router violations, not listed in signoff/pending
    eco-bad-input: passed, the repair stage and the layout gate failed on the narrow wire

The router's report named the fault as ``Min Width`` on M1 of net VSS. The target took 3.6
minutes.

A short or an open stops the stage earlier, in extraction, which keeps no parasitics of a layout
with such a fault. A first version of the bad input, with a VSS shape across a signal
pin and one net's wire taken off, stopped there, before the rule check, so the case was changed to
a fault that only the rule check sees.
