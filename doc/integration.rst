Integration notes for datolite_ptw
==================================

datolite_ptw is a hard block that stands beside one tensor DMA engine, and the chip holds sixteen copies. At 9 walkers it is a square of 203.04 um, with its signal pins on M4 to M6, its own wiring on M1 to M7, and its power grid on M8 and M9 under the package bumps. These notes give what you need to place, clock, feed and test it. The ports and registers are specified in the Interface of datolite_ptw, and the internal design in the Specification of datolite_ptw.

Every figure below comes from a report that ``make`` writes again, and the table at the end names that report and the run that gave the figure. The figures are those of release 1.0, whose layout ``make signoff`` built at commit ``7781290`` in a fresh clone of the repository. The views, clock checks, drop reports and netlist simulations below come from that build. The whole sign-off run of that layout with its figures recorded is ``signoff_record``, and the run with the release bars is ``signoff_release`` (runs/signoff.rst).

Views
-----

The Makefile builds every view below from the final routed database into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``datolite_ptw.gds``
     - the layout, merged with the kit's cells, with every signal pin as a named shape on its metal's pin layer and a label on its label layer
   * - LEF abstract
     - ``datolite_ptw.lef``
     - outline, signal pins, an obstruction over the whole die on every layer in use, and the supply pins ``VDD`` and ``VSS`` with the shapes of the whole grid
   * - Liberty timing models
     - ``datolite_ptw_slow.lib``, ``datolite_ptw_fast.lib``
     - the functional mode at SS (0.63 V, 100 C) and at FF, each written in a session with only its corner's libraries loaded
   * - Netlist
     - ``datolite_ptw.v``
     - the routed netlist with scan flops and chains
   * - SPEF
     - ``datolite_ptw.spef``
     - the block's extracted parasitics, for flat timing of the chip
   * - Hand-off constraints
     - ``datolite_ptw_MODE_CORNER.sdc``
     - one file for each mode (``func``, ``mbist``, ``shift``) and corner (``slow``, ``fast``), with the port budgets as plain numbers and no file sourced
   * - Clock arrivals
     - ``clocks_slow.rpt``, ``clocks_fast.rpt``
     - the arrival of each clock at every register and macro clock pin
   * - Drop reports
     - ``runs/ir/VDD.rpt``, ``runs/ir/VSS.rpt``
     - the static drop of each rail at 1.25 times peak power, with the bumps that fed it

``make views`` checks the views before it writes ``build/views/views.rpt``. The abstract, both timing models, the netlist and the GDS must give the same 1,099 signal pins, and the first four the same directions. The GDS must give each pin the layer, edge and shape that the abstract gives it, one label of its name inside that shape, and the abstract's outline. The hand-off constraints must source no file. Every port's setup and hold slack, rising and falling, must be the same with the hand-off constraints as with the project's own constraints, within 0.1 ps, in every mode at SS and at FF (Port budgets). ``make views-bad-input`` shows the pin check failing on four spoiled copies (a pin turned round in the abstract, a pin moved to another edge in the abstract, a pin and its label one metal up in the GDS, and a constraint file that sources the sign-off command's helper). ``make views-sdc-bad-input`` shows the slack check failing on hand-off constraints whose descriptor inputs have 5 ps more setup budget. The run record is runs/handoff_views.rst.

Outline and pins
----------------

The die is 203.04 um on a side, with its origin at the lower-left corner, and the pins face the units that they serve. Place the block so that its west edge faces the DMA engine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``desc_*`` south of the middle, ``span_*`` north of it
     - 388
     - M4
   * - West, at the middle
     - ``clk``, ``rst_n``
     - 2
     - M6
   * - North
     - ``axi_*``
     - 597
     - M5
   * - South
     - ``hclk``, ``hresetn``, ``ahb_*``, ``fault_irq``, the test port, ``scan_*``, ``test_mode``
     - 112
     - M5
   * - East
     - none
     - 0
     -

The pins of ``axi_rdata`` are ordered by entry bit, so the eight bits among which one entry bit is selected stand side by side. Your interconnect's read data must reach them in that order. Route no chip signal across the block, because M8 and M9 above it carry its grid and M1 to M7 carry its own wiring. The GDS carries labels for the signal pins only. The supply reaches the block through its M9 straps under the bumps, and ``VDD`` and ``VSS`` are pins of the abstract alone.

Power grid and bumps
--------------------

The block is fed from the package bumps directly above it, at a 50 um pitch on M9 with VDD and VSS alternating. Its map is ``flow/datolite_ptw.bumps``, which the floorplan writes from the die and holds against the committed copy. The 203.04 um die takes four rows and four columns of bumps at 26.52 um + 50 um x n from its lower-left corner, and a bump is VDD where its row and column numbers add up to an even number.

.. list-table::
   :header-rows: 1

   * - Row (y)
     - x = 26.52
     - x = 76.52
     - x = 126.52
     - x = 176.52
   * - 3 (176.52)
     - VSS (B30)
     - VDD (B31)
     - VSS (B32)
     - VDD (B33)
   * - 2 (126.52)
     - VDD (B20)
     - VSS (B21)
     - VDD (B22)
     - VSS (B23)
   * - 1 (76.52)
     - VSS (B10)
     - VDD (B11)
     - VSS (B12)
     - VDD (B13)
   * - 0 (26.52)
     - VDD (B00)
     - VSS (B01)
     - VDD (B02)
     - VSS (B03)

Each bump feeds its own rail only. The eight VDD bumps (B00, B02, B11, B13, B20, B22, B31, B33) feed ``VDD`` and the eight VSS bumps feed ``VSS``, each at the nine points where the bump's own M8 and M9 straps cross under its 16 um pad, 72 points for each rail. The drop reports list these points bump by bump.

.. list-table::
   :header-rows: 1

   * - Item
     - Expectation
   * - Position
     - Place every copy so that a VDD bump lies 26.52 um right of and above its lower-left corner. Two copies keep the same map when the offset between their corners is m x 50 um in x and n x 50 um in y with m + n even, for example 300 um in x, or 250 um in both x and y. The die is wider than 200 um, so copies cannot stand on a 200 um pitch.
   * - Pads
     - The drop reports assume pads of 16 um on a side, fed at the block's M9 straps within each pad. Tell the block's owners if the package's pads differ.
   * - Drop
     - The block is one level and takes the whole limit, 3% of the supply at 1.25 times peak power, counted from its pads. The drop of the package and the bumps comes on top and is the chip's.
   * - Supply pins
     - ``VDD`` and ``VSS`` on the M9 straps under the bumps. The block has no other supply.

A change of the outline, for another walker count, gives another bump map, and ``make bumps`` writes it from the die.

Static drop and power
---------------------

The drop reports were made by ``make ir-report`` in the same build of release 1.0 and are kept in ``runs/ir/``. Peak power there is each macro at the specification's 3 mW and the logic at 0.2 transitions per clock period on every input and register, which is over twice the logic power of the workload run.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Peak power, estimate (20 macros at 3 mW, logic 60.42 mW)
     - 120.42 mW
     - 120.42 mW
   * - Analysed power, 1.25 times peak, estimate
     - 150.53 mW
     - 150.53 mW
   * - Worst drop at 1.25 times peak, estimate
     - 11.02 mV (1.750%)
     - 15.62 mV (2.480%)
   * - Worst place
     - ``clkbuf_leaf_255_clk`` (169.56, 31.05)
     - ``u_hpsc.gen_direct.u_data.u_macro`` (192.52, 189.70)
   * - Limit
     - 3%
     - 3%

Power at the workload is 97.5 mW at SS in mode ``func``, of which the macros take 73.4 mW. Sign-off's power check gave it in run ``signoff_record``, from the testbench's workload run (four streams walking transposed tensors, one row per 4 KB page, VMIDs alternating). It is an estimate, because the macro models carry only clock-pin energy and the limits add 3 mW to each macro. The same run measured a drop of 1.50% on VDD and 1.85% on VSS at that power, against 2.4%.

Clocks
------

All three clocks enter as pins, and none is generated or divided inside. A port is timed against the clock that enters beside it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Relation
     - What the chip provides
   * - ``clk``
     - 1.2 GHz (833 ps), 100 MHz in scan shift
     - the DMA engine's clock
     - a tree to the engine's registers whose mean arrival equals the block's below, within the 60 ps skew limit
   * - ``hclk``
     - 500 MHz (2.0 ns), 100 MHz in scan shift
     - asynchronous to ``clk``
     - the fabric port's clock, with the same rule for its arrival
   * - ``tck``
     - at most 100 MHz
     - asynchronous to both
     - the test clock

The tables give each clock's arrival from its pin, with the extracted wires and the 5% derates of the constraints. Insertion is the latest late arrival at a register or macro clock pin, and skew is the spread of the late arrivals. The mean is taken over the rising-edge registers without macros and clock gates, each midway between its early and late arrival, and it is the arrival that the port budgets count from. Balance your engine's and fabric port's trees to the mean of the corner at which you time them.

.. list-table:: Clock arrivals at SS
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean
     - Earliest
     - Insertion (latest)
     - Skew
   * - ``clk``
     - 19,201, 22 of them macro clock pins
     - 281.2 ps
     - 291.0 ps
     - 320.3 ps
     - 29.3 ps
   * - ``hclk``
     - 294
     - 94.3 ps
     - 100.6 ps
     - 103.0 ps
     - 2.4 ps
   * - ``tck``
     - 142
     - 174.5 ps
     - 177.2 ps
     - 188.2 ps
     - 10.9 ps

.. list-table:: Clock arrivals at FF
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean
     - Earliest
     - Insertion (latest)
     - Skew
   * - ``clk``
     - 19,201, 22 of them macro clock pins
     - 168.5 ps
     - 172.2 ps
     - 194.1 ps
     - 21.9 ps
   * - ``hclk``
     - 294
     - 54.4 ps
     - 57.1 ps
     - 59.9 ps
     - 2.8 ps
   * - ``tck``
     - 142
     - 105.9 ps
     - 108.2 ps
     - 116.7 ps
     - 8.5 ps

The earliest and latest arrivals are late arrivals, and the mean lies between early and late, so a mean can be below the earliest late arrival. The figures at both corners equal those that ``make clock-check`` gave on the same layout (``build/eco/clock_check_slow.log`` and ``clock_check_fast.log``). The latest macro clock pin is reached at 314.7 ps at SS and 193.9 ps at FF, so the macros are clocked within the register tree's spread.

Port budgets
------------

The specification's budgets give the neighbour a share of the period outside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside delay, max and min
   * - Descriptor and span
     - ``desc_*``, ``span_*``
     - ``clk``
     - 333 ps, 0 ps
   * - AXI4 read
     - ``axi_*``
     - ``clk``
     - 458 ps, 0 ps
   * - AHB-Lite and interrupt
     - ``ahb_*``, ``hresetn``, ``fault_irq``
     - ``hclk``
     - 1.0 ns, 0 ps
   * - Test port
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 2.0 ns, 0 ps
   * - Scan chains in ``func`` and ``mbist``
     - ``scan_in``, ``scan_out``
     - ``clk`` (chain 7 ``hclk``)
     - as the interface of their clock
   * - Every port in ``shift``
     - all
     - its shift clock
     - 2.0 ns, 0 ps

Each budget counts from the mean clock arrival at the block's registers of that clock. The project's constraints take it as the arrival at the register nearest that mean, which the timer picks when it reads them, and they need the sign-off command's helper to do so. The hand-off constraints state that register and its arrivals in a comment and add them into plain numbers. An input delay is its budget plus the reference's late arrival (``-max``) or early arrival (``-min``). An output delay is its budget less the reference's early arrival (``-max``) or late arrival (``-min``), and less the credit for the clock path that the output's register shares with the reference, which the project's timer gives back. Outputs whose registers share another part of the tree with the reference stand on lines of their own. Each edge of an output takes its own credit, on a line with ``-rise`` or ``-fall`` where the two differ. Where the paths to one edge start at registers with different credits, as the core reset's path and the output register's path to ``span_valid`` do, the edge takes the credit of its ten worst paths that leaves the least slack, so the hand-off constraints are the more pessimistic there, by at most the spread of those credits. The views list each such edge and its spread in ``datolite_ptw_MODE_CORNER.spread``, and their check accepts a lower slack there only within that spread.

.. list-table:: Reference arrivals
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register
     - Early
     - Late
     - Output credit
   * - ``clk``
     - SS
     - ``u_queue.u_output.span_data[61]$_DFFE_PP_``
     - 259.40 ps
     - 302.90 ps
     - 11.63 ps, and 18.01 to 43.49 ps on the descriptor and span outputs and ``scan_out[1]``
   * - ``clk``
     - FF
     - ``u_queue.slot[34][3]$_SDFFE_PP0P_``
     - 156.48 ps
     - 180.47 ps
     - 6.76 ps, and 10.72 to 14.11 ps on the descriptor and span outputs and ``scan_out[1]``
   * - ``hclk``
     - SS
     - ``u_regs.command_held[100]$_DFFE_PP_``
     - 86.78 ps
     - 101.73 ps
     - 7.96 ps
   * - ``hclk``
     - FF
     - ``u_regs.arguments[74]$_DFFE_PP_``
     - 50.30 ps
     - 58.52 ps
     - 4.27 ps
   * - ``tck``
     - SS
     - ``u_tap.dr_shift[17]$_DFFE_PN0P_``
     - 162.04 ps
     - 186.94 ps
     - 9.93 ps
   * - ``tck``
     - FF
     - ``u_tap.dr_shift[26]$_DFFE_PN0P_``
     - 98.99 ps
     - 113.55 ps
     - 5.69 ps

.. list-table:: Plain port delays of the functional mode, from the ideal clock edge at the block's clock pin
   :header-rows: 1

   * - Ports
     - SS, max and min
     - FF, max and min
   * - Descriptor and span inputs
     - 635.90 ps, 259.40 ps
     - 513.47 ps, 156.48 ps
   * - Descriptor and span outputs
     - 55.59 ps, -284.89 ps (30.11 to 40.14 ps and -259.41 to -269.44 ps on 50 ``span_data`` bits)
     - 165.80 ps, -169.75 ps (162.41 ps and -166.36 ps on 78 ``span_data`` bits)
   * - AXI inputs
     - 760.90 ps, 259.40 ps
     - 638.47 ps, 156.48 ps
   * - AXI outputs
     - 186.97 ps, -291.27 ps
     - 294.76 ps, -173.71 ps
   * - AHB-Lite inputs
     - 1101.73 ps, 86.78 ps
     - 1058.52 ps, 50.30 ps
   * - AHB-Lite outputs and ``fault_irq``
     - 905.26 ps, -93.77 ps
     - 945.43 ps, -54.25 ps
   * - ``tms``, ``tdi``
     - 2186.94 ps, 162.04 ps
     - 2113.55 ps, 98.99 ps
   * - ``tdo``
     - 1828.03 ps, -177.01 ps
     - 1895.32 ps, -107.86 ps

Use the file of the corner that you time. Read with its own corner's libraries and the block's SPEF, each file gives every port the slack that the project's constraints give it in the flow's timer, within 0.01 ps (runs/handoff_views.rst). No port reaches an SRAM macro without a register between, so no port slack and no arc of the timing models rests on the macros' typical-only timing.

.. list-table:: Worst port slacks in the functional mode
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - Input, setup
     - 39.7 ps (``axi_rid[1]``)
     - 171.1 ps (``axi_rid[1]``)
   * - Input, hold
     - 38.4 ps (``scan_in[7]``)
     - 15.3 ps (``axi_rdata[279]``)
   * - Output, setup
     - 114.4 ps (``axi_arid[1]``)
     - 238.6 ps (``axi_arid[1]``)
   * - Output, hold
     - 74.7 ps (``axi_araddr[39]``)
     - 32.6 ps (``axi_araddr[39]``)

Note that sign-off's timer reads the project's output budgets more loosely than the flow's timer and the hand-off constraints. It counts an output's setup budget from the reference register's late arrival and its hold budget from the early arrival, with no shared-path credit, so in a run of the functional mode by hand on the earlier layout of run ``signoff_final`` most ``clk`` outputs had about 34 ps more slack at SS than the hand-off constraints give them (19 ps at FF), every ``hclk`` output about 7 ps (4 ps) and ``tdo`` about 10 ps (5 ps). The same run read the plain hand-off constraints within 1 ps of the flow's timer on most ports, but up to 17.5 ps apart on the hold of a few inputs (runs/handoff_views.rst). That run was not repeated on the layout of release 1.0. The hand-off constraints keep the flow's stricter reading of the output budgets.

Resets
------

Each domain has its own reset, and a reset of one alone leaves the others running. No order between the domains is required. The Interface of datolite_ptw, section Resets, gives what each one clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - To enter
     - To leave
     - After it
   * - ``rst_n``
     - Pull it low at any time. Keep ``clk`` running while it is low, because the core registers reset synchronously from its synchronizer. Reset the engine's AXI interconnect with the same ``rst_n``, because the block keeps no read response across a core reset.
     - Raise it at any time. It takes effect two ``clk`` edges later, through the synchronizer.
     - ``desc_ready`` and ``STATUS.core_ready`` rise a few cycles later. A descriptor presented in the first cycle waits for ``desc_ready``. Poll ``core_ready`` before you write ``CMD`` or set contexts, because the core reset clears the contexts.
   * - ``hresetn``
     - Pull it low with ``hclk`` running, because the ``hclk`` registers reset synchronously without a synchronizer. It is timed as an AHB-Lite input of ``hclk``.
     - Raise it in step with ``hclk``, as the AMBA 3 AHB-Lite Protocol Specification requires.
     - The first transfer is accepted. A ``CMD`` write right after it takes extra wait states until the core has seen the reset. A pending fault stays pending and ``fault_irq`` rises again within a few ``hclk`` cycles.
   * - ``trst_n``
     - Pull it low at any time. The TAP resets asynchronously to Test-Logic-Reset with IDCODE selected.
     - Raise it only to use the test port. Hold it low in functional use and during scan shift.
     - Functional traffic is not disturbed. A ``trst_n`` during memory BIST ends the run and clears its result, as ``rst_n`` does.

At power-up you can hold all three low with the clocks running, then raise ``rst_n`` and ``hresetn`` in either order and leave ``trst_n`` low. ``test_mode`` and ``scan_en`` are 0 in normal operation and in memory BIST.

Memory BIST and test access
---------------------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register, which captures 4'b0101 in Capture-IR. Data registers shift least significant bit first, and ``tdo`` changes on the falling edge of ``tck``. Every copy has the same IDCODE, so your chip's test controller tells the sixteen copies apart by their place in the chain, and sixteen copies in one chain give 64 instruction bits. The block has no output enable for ``tdo``, so a chip that needs one makes it from its own TAP state.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Expected result
   * - 4'b0001
     - ``IDCODE``, selected after reset
     - 32 bits
     - 32'h1D47A0B3
   * - 4'b1000
     - ``MBIST_CTRL``
     - 1 bit, Update-DR with 1 starts memory BIST
     - captures 1 while BIST runs
   * - 4'b1001
     - ``MBIST_STATUS``
     - 42 bits, read only: 0 running, 1 done, 21:2 fail bit of each macro, 41:22 pass bit of each macro
     - 42'h3FFFFC00002 after a clean run (done, all 20 pass bits, no fail bit)
   * - every other code
     - ``BYPASS``
     - 1 bit
     - captures 0

To run memory BIST on a copy, keep it idle (no descriptor in it, no span in its queue, no command in progress). Load ``MBIST_CTRL`` and update it with 1, then load ``MBIST_STATUS`` and shift it until bit 1 (done) is 1. A run takes about 2,600 ``clk`` cycles (2.2 us at 1.2 GHz), and ``desc_ready`` is low meanwhile. Each macro then has either its pass bit or its fail bit set, numbered as the Interface gives them. A failing macro n shows fail bit 2 + n set and pass bit 22 + n clear. A run empties every cache of the block but keeps its contexts, so the traffic after a run walks its translations again.

``make mbist-netlist-sim`` ran this sequence on the routed netlist of the views. It read IDCODE 32'h1D47A0B3, found done after 4 polls with every pass bit set and no fail bit, and in 20 further runs with one stuck bit in one macro each found exactly that macro failing (86 checks passed, 0 failed, ``build/checks/mbist/simulation.log``). The run has no delays.

Scan
----

The block has eight scan chains, stitched by location in the routed netlist. Each chain holds flops of one clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input and output
     - Shift clock
     - Flops
     - Output against input
   * - 0, 1, 2, 4, 5
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 2,739 each
     - inverted
   * - 3, 6
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 2,740 each
     - as shifted in
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 294
     - as shifted in

That is 19,469 flops in all. Shift at 100 MHz or slower on both clocks, which is the rate that the ``shift`` constraints time (10 ns, with 2.0 ns outside on every port).

.. list-table::
   :header-rows: 1

   * - Pin
     - During scan shift
   * - ``scan_en``
     - 1
   * - ``test_mode``
     - 1, which holds the synchronized core reset and the synchronized test reset inactive
   * - ``clk``, ``hclk``
     - the shift clocks, at most 100 MHz
   * - ``hresetn``
     - 1, because it resets the ``hclk`` registers directly
   * - ``trst_n``
     - 0, because the TAP is in no chain

The scan flops have only an inverted output, so a chain inverts at each stage, and the netlist gives each chain's order. The TAP, its ``trst_n`` flops and the reset synchronizers are in no chain. Capture at the shift period is covered by the functional timing, which is faster. ``make scan-sim`` found the chains above in the routed netlist of the views and shifted a pattern through each (8 passed, 0 failed, ``build/checks/scan/simulation.log``), without delays.

Spare cells and metal revisions
-------------------------------

From release 1.1 the base layers hold spare cells, so that a fault found after the base masks are made can be mended by a change of M1 to M7 and their vias alone. Each copy also reports its metal revision in ``ID[11:8]`` (the Interface of datolite_ptw, section Registers), so that your software can tell two metal revisions of one base apart. Release 1.1 reads metal revision 0, which gives an ``ID`` of 0xD47A1009 at 9 walkers.

Release 1.3 is metal revision 1 of both grades, ``ID`` 0xD47A1109. It adds ``IRQ_ENABLE`` at 0x008 (the Interface of datolite_ptw, section Fault interrupt enable), so that your software can poll ``STATUS`` for faults with ``fault_irq`` held low. The enable is 1 after ``hresetn``, so software that never writes it sees release 1.2. ``fault_irq`` is then the AND of two ``hclk`` registers and can pulse briefly when both change at one edge, so sample it on ``hclk`` only, as the chip does. Of the hand-off views, the GDS, the netlist, the SPEF and both timing models change: the models gain the paths from the AHB inputs through the new decode and the arc to ``fault_irq`` from the enable's register. The abstract's pins, the outline, the bump map and the hand-off constraints are those of release 1.2, and the views' check compares them as before.

Release 1.4 has new base layers in both grades, ``ID`` 0xD47A2009. It keeps ``IRQ_ENABLE`` as part of its RTL and corrects two faults of release 1.3: spans that miss while their page's walk runs now share that walk wherever they wait (the Interface of datolite_ptw, section Where requests meet), and a read of a fault register just after ``rst_n`` falls returns the presented record, 0 or ERROR (section Resets). Its spares, revision field and hand-off views are built as in release 1.1. A later metal-only change of release 1.4 starts again from the change stage described below. That stage, its scripts and metal revision 1's patches stay in the repository (``mk/metal_eco.mk``, ``flow/metal_eco.tcl``, ``flow/metal_eco_commands.tcl``, ``eco/``, ``signoff/*_metal_eco.toml``), but the Makefile of release 1.4 does not include them, since metal revision 1 is already part of the RTL. They run as written at commit ``9550ef6``, which builds release 1.3.

Spares
~~~~~~

The spares stand in 51 groups spread over the rows, so that no standard cell is more than about 25 um in a straight line from a spare of each kind, and every group holds every kind below. All are regular-threshold cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 4
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 4
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 4
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 2
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 2
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``, which also serves as a 2:1 multiplexer with an inverter on its select
     - 2
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 2
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each

A spare is named ``spare_gNN_KIND_I`` for group NN. Each spare with inputs has a tie cell of its own, ``spare_gNN_KIND_I_hold``, which holds every input low through the net ``spare_gNN_KIND_I_low``, and every output is left open. The spare flops are thus on no clock tree and in no scan chain. The spares and their ties are placed ``LOCKED`` and, but for the flops, marked do-not-touch, as are the tie nets.

Each bit B of the metal revision is driven by a tie cell in the revision wrapper, and a tie of the other value stands beside it with its output open.

.. list-table::
   :header-rows: 1

   * - ``ID`` bit
     - Driver in release 1.1
     - Partner beside it
   * - 8 + B, for B = 0 to 3
     - ``u_metal_revision.g_bit[B].g_low.u_tie`` (``TIELOx1_ASAP7_75t_R``, output ``L``)
     - ``spare_revision_B`` (``TIEHIx1_ASAP7_75t_R``, output ``H``)

To set a bit to 1 in a metal revision, you move its net from the tie to the partner, which changes one short net.

Writing a change
~~~~~~~~~~~~~~~~

A metal-only change is a Tcl script, ``eco/NAME.tcl``, of the commands below. The stage applies it to the final database of the release. It names a pin as ``INSTANCE/PIN``, with the instance as the netlist writes it. Put the name in braces, and write its brackets with or without backslashes. The commands lift and restore the do-not-touch marks of the spares and ties themselves.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``eco_net PIN``
     - returns the name of the net on the pin
   * - ``eco_create_net NAME``
     - makes a new signal net and returns its name
   * - ``eco_disconnect PIN``
     - takes the pin off its net
   * - ``eco_connect PIN NET``
     - puts a pin that is on no net onto the net
   * - ``eco_spare KIND CELL``
     - returns the name of the free spare of the kind nearest to the cell, measured along the axes, from whichever group holds it
   * - ``eco_gate KIND CELL NET INPUTS``
     - takes the nearest free spare of the kind, moves the inputs named in the dictionary INPUTS (pin and net) off its tie, puts its output on a new net NET and returns it
   * - ``eco_register PATTERN``
     - returns the one register whose name, without escapes, matches the regular expression
   * - ``eco_port_net PORT``, ``eco_port_tap PORT CELL``
     - return the net of a port, and the net of its buffer tree whose driver is nearest to the cell
   * - ``eco_clock_leaf CLOCK CELL``
     - returns the leaf net of the clock's tree whose driver is nearest to the cell
   * - ``eco_chain_head PIN``
     - returns the first pin of the buffer chain that ends at the pin, so that a gate put there keeps hold repair's buffers on its path

A spare is free while none of its outputs is on a net and no earlier ``eco_spare`` of the change took it, so a change that needs more of a kind than the nearest group holds takes the next group's. To use a spare with inputs, disconnect each input from its ``_low`` net before you connect it. Plain Tcl may stand between the commands. A change that sets bit 0 of the revision, as every metal revision 1 must, reads:

.. code-block:: tcl

   set bit_0 [eco_net {u_metal_revision.g_bit[0].g_low.u_tie/L}]
   eco_disconnect {u_metal_revision.g_bit[0].g_low.u_tie/L}
   eco_connect spare_revision_0/H $bit_0

The RTL and testbench change that the metal change stands for is a patch, ``eco/NAME.patch``, which applies with ``patch -p1`` to ``rtl/`` and ``tb/``. Every patch ``eco/NAME*.patch`` applies, in name order. Metal revision 1 has two: ``eco/metal_revision_1.patch`` adds ``IRQ_ENABLE`` to the register block and sets ``METAL_REVISION`` to 1, and ``eco/metal_revision_1_bench.patch`` gives the testbench and its reference model the enable, its cases and ``ID`` 0x11. Its change script, ``eco/metal_revision_1.tcl``, serves both grades and maps the change onto 37 spares of each (doc/plan.rst, Metal revision 1). Make applies it to a copy in ``build/NAME/src/``, so ``rtl/`` and ``tb/`` keep the release's source and make can still rebuild its database.

``make metal-eco`` builds metal revision 1 in ``build/metal_revision_1/``, and ``make metal-eco METAL_ECO=NAME`` builds another change in ``build/NAME/``. The target copies and patches the sources, synthesizes the copy as ``make synth`` does the RTL, and runs the stage on ``build/final/datolite_ptw.odb``. The stage lists every pin change, every cell used and every net routed again in its log and in ``changes.rpt``. It removes the wires of each changed net, routes those nets again on M2 to M7, runs the router's rule check, fills the rows and times every mode at SS and FF on extracted wires. It writes its own database, DEF, netlist, SPEF and timing report, and make adds the GDS and a picture. The release database is taken as it stands and is built only when it is missing, because its base layers are fixed.

What the stage refuses
~~~~~~~~~~~~~~~~~~~~~~

The stage stops with ``metal_eco: FAIL`` and saves no database in each case below. Such a change needs a new base, or a correction of the script.

.. list-table::
   :header-rows: 1

   * - Case
     - Reason
   * - A database without fill
     - only the final database of a release holds fill, so any other is an earlier stage
   * - A cell added, removed, moved, resized or turned
     - the base layers would change. Every cell's master, place and orientation is compared before and after the script, and again after routing and fill
   * - A kind that no spare provides, such as an exclusive-or gate
     - the base has no such cell
   * - Every spare of the kind in use
     - the base has no more such cells
   * - A pin that is already on a net, or a supply pin
     - each move is written as a disconnection and a connection, so the script shows it
   * - A changed net with loads and not exactly one driver
     - two drivers would short, and none would leave the loads floating
   * - A net removed, or no net changed
     - the script did something other than rewiring
   * - A router violation after detailed routing or in the rule check
     - the change does not route clean

``make metal-eco-bad-input`` runs the stage on two changes that it must refuse, one that asks for an xor2 spare (``tests/cases/metal_eco_xor2.tcl``) and one that moves the partner of revision bit 0 (``tests/cases/metal_eco_cell_moved.tcl``), and passes only when the stage fails on each for that reason.

Signing off a change
~~~~~~~~~~~~~~~~~~~~

A changed layout has a sign-off configuration of its own, with the same limits. For metal revision 1 it is ``signoff/datolite_ptw_metal_eco.toml`` (``signoff/datolite_ptw_1400_metal_eco.toml`` for the 1.4 GHz grade). ``make signoff`` runs it whole after the release's own run and checks, and then runs every project check on the changed layout (``make metal-eco-checks``, each check also as ``make metal-eco-CHECK``). While you work, run it with ``--only`` and a folder of its own, for example:

.. code-block:: sh

   signoff run signoff/datolite_ptw_metal_eco.toml --only frozen,equiv,rtl,structure,routing,lvs,drc,slack,bench \
       --out build/signoff_metal_eco

Its ``[frozen]`` table compares the changed layout with the release's final DEF. The base layers (every cell in its place, fill too), the pins, the outline, and the supply layers M8 and M9 with the vias V7 and V8 must be unchanged, so only M1 to M7 and their vias can differ. Equivalence takes the synthesized patched RTL as its reference, and the RTL check and the testbench use the patched copy through ``build/metal_revision_1/src/design.json``. The modes, macros, scan, ports, supply feed points, allowed structures and crossings repeat those of ``signoff/datolite_ptw.toml``, so a change to one of them there must be made in both. ``make frozen-bad-input`` moves one cell in a copy of the changed DEF and passes only when the frozen check fails on the base layers. Another change needs a copy of the configuration that names its own folder. The trial of metal revision 1 on release 1.1, with its sign-off run, is recorded in runs/metal_eco.rst.

Speed grades
------------

Release 1.2 comes in two grades of the same block: the 1.2 GHz grade, whose layout is that of
release 1.1, and the 1.4 GHz grade, which runs ``clk`` at 714 ps for a faster part of the chip. Both
have the same outline of 203.04 um, the same 1,099 signal pins on the same edges and layers, the same
bump map and supply pins, the same ports, modes and clocks, and the same function cycle for cycle, so
your floorplan takes either grade in the same slot. ``ID`` reads the same in both, so the chip must
know which grade stands in which slot (Interface of datolite_ptw, register ``ID``).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
     - 1.4 GHz grade
   * - ``clk`` period in ``func`` and ``mbist``
     - 833 ps
     - 714 ps
   * - Descriptor, span and ``clk`` scan port budgets
     - 333 ps
     - 286 ps
   * - AXI port budgets
     - 458 ps
     - 393 ps
   * - ``hclk``, ``tck``, scan shift, AHB-Lite and ``fault_irq``
     - as in this document
     - the same
   * - Views
     - ``build/views/``, from ``make views``
     - ``build/grade1400/views/``, from ``make GRADE=1400 views``
   * - Sign-off configuration
     - ``signoff/datolite_ptw.toml``
     - ``signoff/datolite_ptw_1400.toml``
   * - Each macro's power in the drop reports
     - 3 mW
     - 3.5 mW, the same energy a read

Take every view of a grade from that grade's build folder: the timing models, the hand-off
constraints, the SPEF and the clock arrivals differ, and the GDS and netlist differ inside the
outline, since the grade was synthesized and laid out for 714 ps with denser M7 straps over the
core and denser M5 and wider M6 straps over the macros. The pins and the abstract's outline are the
same, and the supply pins on M8 and M9 under the bumps are the same. Give a slot the budgets of the
grade that you place in it: a 1.2 GHz grade in a slot timed for 714 ps misses.

The figures of this document are those of the 1.2 GHz grade. The 1.4 GHz grade's figures, with a
table of both grades, are in runs/grade_1400.rst.

Estimates
---------

The figures below rest on estimates and are marked as such where they appear.

.. list-table::
   :header-rows: 1

   * - Figure
     - Basis
   * - Workload power, 97.5 mW, and its 73.4 mW of macros
     - the macro models carry only clock-pin energy, and the limits add 3 mW to each macro
   * - Peak power and the drop reports
     - each macro at the specification's 3 mW as if accessed every cycle, the logic at an assumed activity of 0.2, the assumed pads and the kit's resistances
   * - Slack of any path through an SRAM macro
     - typical-only macro models, derated by 10% at both corners. No port path and no timing-model arc passes a macro, and the worst setup and hold paths inside the block at SS and FF pass none either (``build/views/views.rpt``), but the paths between registers and macros inside the block do.
   * - Arrival at the 22 macro clock pins
     - the clock pin capacitance of the typical-only macro models

Where the figures come from
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Report
     - Make target
     - Run
   * - Outline, pins by edge and layer, view check
     - ``build/views/views.rpt``
     - ``make views``
     - release 1.0, ``make signoff`` at commit ``7781290``
   * - Reference arrivals, plain port delays
     - ``build/views/datolite_ptw_MODE_CORNER.sdc`` and ``views.rpt``
     - ``make views``
     - the same
   * - Port slacks and their comparison
     - ``build/views/port_slacks/MODE_CORNER.rpt`` and ``views.rpt``
     - ``make views``
     - the same
   * - Clock arrivals at SS and FF
     - ``build/views/clocks_slow.rpt``, ``clocks_fast.rpt`` and ``views.rpt``
     - ``make views``, also ``make clock-check``
     - the same
   * - Bump map
     - ``flow/datolite_ptw.bumps``
     - ``make bumps``, held by ``make floorplan``
     - the committed map
   * - Drop of each rail at 1.25 times peak
     - ``build/ir/VDD.rpt``, ``VSS.rpt``, kept as ``runs/ir/``
     - ``make ir-report``
     - release 1.0, ``make signoff`` at commit ``7781290``
   * - Workload power and drop at the workload
     - ``build/signoff/datolite_ptw/report.json`` and ``power/instances.tsv``
     - ``make signoff``
     - ``signoff_record`` (runs/signoff.rst), release 1.0 at commit ``7781290``
   * - MBIST over the TAP
     - ``build/checks/mbist/simulation.log``
     - ``make mbist-netlist-sim``
     - release 1.0, on the netlist of the views
   * - Scan chains
     - ``build/checks/scan/simulation.log``
     - ``make scan-sim``
     - release 1.0, on the netlist of the views
