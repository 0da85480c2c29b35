Memory BIST on the layout netlist
=================================

``make mbist-netlist-sim`` runs memory BIST through the TAP on the last layout netlist, the final
one once the final stage has run and the placed one before, with the kit's cell models and the
macro models. The bench ``tests/mbist_netlist_tb.sv`` releases the three resets with the clocks at
their functional periods, reads IDCODE and the Capture-IR value, and then runs BIST once without a
fault and once for each of the 20 macros with a stuck bit (address 3, bit 37, stuck at 0) set in
that macro's model. Each run writes 1 into ``MBIST_CTRL`` and polls ``MBIST_STATUS`` until ``done``.
Every pass and fail bit is compared with the expected result: all 20 pass bits without a fault, and
with a fault the fail bit of that macro alone. The macros are named by their instance paths, as the
simulator prints the escaped names of the flat netlist with dots (for example
``u_hpsc.gen_direct.u_data.u_macro``), which the fault package of the macro models matches.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Runs
     - Result
     - Time of the make target
   * - final, 9 walkers
     - 21, each done after 4 polls
     - 86 checks passed, 0 failed
     - 18 s
   * - placed, 9 walkers
     - 21
     - 86 checks passed, 0 failed
     - 20 s

Set ``MBIST_FAULTY_MACROS`` to a list of bit numbers (for example ``0,17,18``) for a shorter run.

Failing input
-------------

``tests/cases/mbist_data_pin_cut.awk`` ties bit 63 of the write data of ``u_queue.u_low.u_macro`` to
0 in a copy of the netlist, as a broken connection would. BIST then finds that macro failing in
every run, and the run without a fault fails:

.. code-block:: text

   mbist netlist: done after 4 polls, pass bffff fail 40000
   mbist netlist: no fault: fail bits 40000, expected 00000
   mbist netlist: no fault: pass bits bffff, expected fffff
   mbist netlist: 46 passed, 40 failed

You can repeat it with:

.. code-block:: sh

   awk -f tests/cases/mbist_data_pin_cut.awk build/final/datolite_ptw.v > /tmp/cut.v
   make mbist-netlist-sim LAYOUT_NETLIST=/tmp/cut.v

Not covered
-----------

The run has no delays. BIST started while traffic is in flight, a reset during a run, and BYPASS
are left to the testbench on the RTL. Each fault is one stuck bit at one address, so the run shows
that every macro's result reaches its own status bits, not the coverage of the March test.
