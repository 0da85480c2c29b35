Placement of the elaborated design
==================================

These runs took the RTL of the whole block, from the first time it elaborated, through
``make synth``, ``make floorplan``, ``make place`` and ``make check-floorplan``, at 16 walkers and
at 6. The RTL changed between runs while it was being finished, and the tables give the last run. Timing is
at SS with the scan flops in place, the clock gates, 5% derates early and late, 10% on the macros
and 25 ps of setup uncertainty. Clocks are ideal and wires are estimated from the placement, since
no clock tree was built. Hold is not repaired before the tree.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (16 walkers)
     - Flops
     - Area (um2)
     - Cells (6 walkers)
   * - ``u_frontend``
     - 20,042
     - 4,373
     - 2,871.3
     - 20,498
   * - walkers, all together
     - 14,667
     - 4,688
     - 2,387.2
     - 5,632
   * - ``u_lookup``
     - 14,039
     - 3,212
     - 1,984.7
     - 13,648
   * - ``u_queue``
     - 11,287
     - 2,705
     - 1,582.1
     - 9,804
   * - ``u_ntlb``
     - 5,342
     - 885
     - 737.7
     - 5,003
   * - ``u_gpsc``
     - 5,240
     - 864
     - 723.0
     - 5,034
   * - ``u_alloc``
     - 4,911
     - 1,479
     - 885.0
     - 3,930
   * - ``u_hpsc``
     - 2,382
     - 458
     - 344.5
     - 1,914
   * - ``u_mbist``
     - 2,284
     - 432
     - 303.6
     - 2,284
   * - ``u_axi``
     - 1,905
     - 502
     - 319.8
     - 1,122
   * - ``u_ctx``
     - 1,755
     - 1,680
     - 499.2
     - 1,750
   * - ``u_regs``
     - 1,492
     - 489
     - 237.6
     - 1,512
   * - ``u_tap``, ``u_reset_sync``
     - 218
     - 57
     - 36.5
     - 208
   * - logic outside the units
     - 5,217
     - 0
     - 486.5
     - 3,291
   * - Total
     - 90,781
     - 21,824
     - 13,398.5
     - 75,630

Ten walkers more add 15,151 cells, about 1,500 for each walker with its share of the allocation
compare and the arbiters. SLVT cells were 5.5% of the netlist and 5.7% after placement.

Kept wrappers
-------------

The first placement of the elaborated RTL read -39.1 ps in ``func`` and -44.7 ps in ``mbist``. In
``mbist`` the worst path ran from ``u_gpsc.stage1_index0[0]`` into the ``ce_in`` pin of
``u_gpsc.gen_two_way.u_data0.u_macro`` through 15 gates, although the case analysis holds the
test path of every wrapper. Synthesis had merged the wrapper's multiplexer into the walk cache's
enable logic, so that the functional arm still reached the pin in ``mbist``, with slower arcs
under the constant select. Synthesis now keeps the macro, clock gate and synchronizer wrappers
whole. In ``mbist`` that pin is then reached from ``u_mbist.u_gpsc_engine.ce`` alone, with
533 ps to spare, and in ``func`` the functional path had 46.6 ps.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - WNS func
     - WNS mbist
   * - wrappers merged into their units
     - 101,018
     - -39.1 ps
     - -44.7 ps
   * - wrappers kept whole
     - 100,713
     - 16.0 ps
     - 16.0 ps

The RTL also changed between the two runs, so part of the gain is its own.

Placement effort
----------------

A later RTL, with a smaller front end (91,149 cells), read -46.2 ps in both modes, on paths from
the stream contexts' descriptor and plane registers into ``run_address``. Setup repair at the
placer's normal effort stopped there. The same floorplan placed at high effort (the layout tool's
hook in ``tools/hooks/place.tcl``) read +20.1 ps, so the flow now places at high effort.

.. list-table::
   :header-rows: 1

   * - Effort
     - WNS func
     - TNS func
     - Time on 8 threads
   * - normal
     - -46.2 ps
     - -1,007 ps
     - 28 s
   * - high
     - 20.1 ps
     - 0
     - 29 s

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 walkers
     - 6 walkers
   * - Core
     - 205.20 x 205.20 um
     - 196.56 x 196.56 um
   * - Starting utilization, cells and macros
     - 61.6%
     - 61.1%
   * - Utilization after scan and repair
     - 67.2%
     - 66.1%
   * - Host cache
     - above the walk-cache columns
     - above the walk-cache columns
   * - Bumps
     - 4 x 4
     - 4 x 4
   * - Scan chains on ``clk``
     - 7 of 3,054 or 3,055 flops
     - 7 of 2,563 or 2,564 flops
   * - Scan chain on ``hclk``
     - 294 flops
     - 294 flops
   * - WNS and TNS, ``func``
     - 17.3 ps, 0
     - 22.3 ps, 0
   * - WNS and TNS, ``mbist``
     - 22.7 ps, 0
     - 22.3 ps, 0
   * - WNS, ``shift``
     - 2,700.9 ps
     - 2,809.0 ps
   * - Worst hold, before repair
     - -6.5 ps
     - -6.5 ps
   * - Floorplan checks
     - 22 passed, 0 failed
     - 22 passed, 0 failed
   * - Drop estimate, VDD and VSS
     - 1.9% and 2.3% at 168 mW
     - not run

The paths with least setup slack at 16 walkers, from ``build/place/timing_func.rpt`` and
``timing_mbist.rpt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack
     - Start
     - End
   * - func
     - 17.3 ps
     - ``u_frontend.gen_stream[3].u_context.cut_address[21]``
     - ``u_frontend.gen_stream[3].u_context.cut_address[44]``
   * - func
     - 22.7 ps
     - ``u_frontend.gen_stream[1].u_context.current[145]``
     - ``u_frontend.gen_stream[1].u_context.run_address[15]``
   * - mbist
     - 25.6 ps
     - ``u_lookup.fill_a_key[3]``
     - ``u_lookup.fill_b_way[0]``
   * - mbist
     - 26.7 ps
     - ``u_frontend.gen_stream[2].u_context.run_address[0]``
     - ``u_frontend.gen_stream[2].u_context.cut_end[46]``

The stream contexts' address arithmetic sets the period: the span cutter adds its length to a
48-bit address, and the run address takes a stride of the current descriptor, each in one cycle.
The worst hold paths run from ``axi_rdata`` into ``u_axi.beat_data`` with an ideal clock and no
buffer, and are for the hold repair after the tree.

Before the RTL was complete, the same flow read -101 ps on ``u_frontend`` (stream head to run
address) and -58 ps on ``u_queue.head_slot``, which the RTL then changed.

The floorplan check also failed once on this design: after the scan stitch had let synchronizer
first stages lead to unrelated flops, ``scan_followers`` reported 493 flops not followed by the
flop they feed, among them ``u_mbist.u_start_sync.stage[0]``. The stitch now keeps each flop that
alone feeds another flop of its clock next to it on the chain.

What was not run: clock tree, routing, extraction, hold repair, the fast corner and sign-off
timing.
