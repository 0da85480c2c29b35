Early sign-off of the constraints
=================================

``signoff run signoff/datolite_ptw.toml --early`` was run on placed DEFs of the flow, in a copy of
the project with a ``design.json`` of its own, since the project had none yet. The first run was on
the RTL while it was being written, the last on the elaborated design of ``placement.rst``.

First run
---------

The first run failed two checks::

    FAIL  exceptions   2 of 3 items passed
          fail paths: 12 of 54 exceptions match no path in any mode: set_max_delay at
          constraints/func.sdc:122, set_false_path at constraints/func.sdc:124, ...
    FAIL  sdc          19 of 31 items passed
          fail input_delay/func: hresetn, scan_in[7]: no [[timing.port]] gives input_ns ...
          fail driver/func: ahb_addr[0], ... driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
          fail load/func: ahb_rdata[0], ... no [[timing.port]] gives load_ff (the SDC has 2)

No path runs between ``hclk`` and ``tck``, so their four crossing exceptions in each mode were
removed. The other failures came from ports whose budgets the limits leave open: ``hresetn``, the
TAP, the scan ports, every port in ``shift``, and the drive and load of the neighbours. The
constraints now give every input the same driver (``BUFx4_ASAP7_75t_R``, clocks included) and
every output 2 fF, and in ``shift`` every port a fifth of the 10 ns period. The configuration needs
entries for these ports, listed below; with them added to the copy, the checks passed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input
     - Output
   * - ``hresetn``
     - func, mbist
     - 0 to 1.0 ns
     -
   * - ``tms``, ``tdi``
     - func, mbist
     - 0 to 2.0 ns
     -
   * - ``tdo``
     - func, mbist
     -
     - 0 to 2.0 ns
   * - ``scan_*``
     - func, mbist
     - 0 to 0.333 ns
     - 0 to 0.333 ns
   * - every port
     - shift
     - 0 to 2.0 ns
     - 0 to 2.0 ns
   * - every port
     - all
     - driver ``BUFx4_ASAP7_75t_R``
     - load 2 fF

Last run
--------

On the elaborated design, placed at 16 walkers and at high effort (row full_effort_high of ``runs.csv``)::

    PASS  placement    2 of 2 items passed
    PASS  constrained  26 of 26 items passed
          note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          31 of 31 items passed
    figures: timed_endpoints=1.3558e+05 exceptions=43 excepted_endpoints=1542 max_delays_ns=10.833
    SIGNOFF PARTIAL datolite_ptw (not signed off): 4 passed

The early run leaves out slack, clock latencies, reference pins and crossings, which need the
routed layout.
