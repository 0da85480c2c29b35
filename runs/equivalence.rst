Equivalence of the netlists with the RTL
========================================

``make equiv`` proves the synthesized netlist equal to the RTL, and ``make equiv-layout`` proves the
last layout netlist equal to it, the final one once the final stage has run and the placed one
before. Both write a reference from the RTL at the build's walker count, copy it and the netlist
one folder below the work folder, and run the equivalence checker there with a budget of 600 s on
4 threads. The run passes only when the checker returns a proof. A difference, no answer within
the budget, a refused input or a crash fails it.

The claim is made in functional mode. ``scan_en`` and ``test_mode`` are held at 0, ``scan_out`` is
taken off both designs of a layout, because the chains drive it where the RTL ties it to 0, and fill
and tap cells are dropped from the layout copy. All three clocks are listed, so the check of pulses
on clocks and resets is off. Registers may power up in any state. The stages that synthesis writes
beside its netlist guide the search and are not trusted.

Results
-------

The runs below took the RTL at 9 walkers, and at 6 in the last row, with the layout built from it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Result
     - Time of the make target
   * - synthesized
     - 78,582
     - proved equal
     - 22 s to 25 s
   * - placed
     - 85,651 and 6,341 tap cells
     - proved equal
     - 25 s
   * - final
     - 92,556 and 393,319 fill and tap cells
     - proved equal
     - 24 s to 31 s
   * - synthesized, 6 walkers
     - 74,169
     - proved equal
     - 23 s

A placed netlist that was built before later changes to the span side of the RTL gave no answer
after 354 s, with 518 registers unpaired. The check then fails, which is what it must do when the
layout is older than the RTL.

Failing inputs
--------------

Each failing input is the good netlist with one edit, made by a script in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Input
     - Edit
     - Result
     - Time
   * - synthesized netlist
     - ``equiv_swapped_gate.awk``: the first AND2 gate of the TAP becomes an OR2 gate
     - not equal, difference seen at ``tdo``, exit 1
     - 100 s
   * - final netlist
     - the same edit
     - not equal, exit 1
     - 164 s
   * - placed netlist
     - ``scan_enable_cut.awk -v tie=1``: one scan flop (a walker's ``host_root[28]``) always shifts
     - no answer, exit 2
     - 883 s with a budget of 1200 s

You can repeat a failing run by writing the edited netlist outside the repository and naming it
on the command line, which also keeps make from rebuilding the layout:

.. code-block:: sh

   awk -f tests/cases/equiv_swapped_gate.awk build/synth/datolite_ptw.v > /tmp/swapped.v
   make equiv SYNTH_NETLIST=/tmp/swapped.v

A first choice of edit, the first AND2 gate of the whole netlist (a gate of the top level), gave no
answer after 788 s. A difference that needs many cycles to reach a port can take the checker longer
than the budget, so such a fault fails the check as no answer rather than as a difference.

Not covered
-----------

Scan shift and test mode are not compared, since the scan controls are held at 0 (the scan shift
simulation covers the chains). Glitches on clocks and resets and the crossings between the three
clocks are not judged here. Naming the three resets in the job was tried as well: the good final
netlist still passed in 32 s, and the netlist with the always-shifting flop still had no answer
after 420 s, so the job does not name them and the claim holds from any power-up state.
