Integration notes for datolite_ptw
==================================

datolite_ptw is a hard block that stands beside one tensor DMA engine, and the chip holds sixteen copies. At 16 walkers it is a square of about 196.6 um, with signals on M1 to M7 and its power grid on M8 and M9 under the package bumps. These notes give what you need to place it, clock it, feed it and test it. The ports and registers are specified in the Interface of datolite_ptw, and the internal design in the Specification of datolite_ptw.

Views
-----

The Makefile builds every view below from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout, merged with the kit's cells and macros
   * - LEF abstract
     - outline, pins (M4 west, M5 north and south, M6 for ``clk`` and ``rst_n``), an obstruction over the whole die on every layer in use, and the supply pins with the shapes of the whole grid, M9 straps included
   * - Liberty timing models
     - one model for each corner, slow (SS, 0.63 V, 100 C) and fast (FF), written from the routed block with extracted parasitics
   * - Netlist
     - the routed netlist with scan flops and chains
   * - SPEF
     - the block's extracted parasitics, for flat timing of the chip
   * - SDC
     - one set of constraints for each mode (``func``, ``mbist``, ``shift``)
   * - Drop reports
     - the static drop of each rail at 1.25 times peak power, with the bump map they used
   * - Netlist BIST simulation
     - the log of memory BIST run on the routed netlist, with the pass bit of every macro

``make views`` writes the abstract, the two timing models, the netlist, the SPEF, the GDS and the three mode constraints into ``build/views/`` from the final database, and then checks that no view is missing or empty and that the abstract, the netlist and both models give the same signal pins with the same directions. The SPEF is extracted from the final layout with the kit's extraction rules, and both models are timed on it. Each model is written in a layout session of its own with only the cell libraries of its corner loaded, from a copy of the functional constraints without the ``set_driving_cell`` line, so it models the functional mode only. ``make views-bad-input`` shows the check failing on an abstract whose ``span_valid`` is an input.

The figures below come from ``make views`` on the final layout at 9 walkers that run ``signoff_final`` judged, built from commit ``b881a1a``. Clock-to-output delays are read at a clock slew of 0 ps and a load of 2.88 fF, over every rising and falling arc from ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow model (SS)
     - Fast model (FF)
   * - Signal pins, the same in abstract, netlist and model
     - 1,099
     - 1,099
   * - Timing arcs
     - 1,736
     - 1,736
   * - Clock-to-output from ``clk``
     - 371 to 609 ps
     - 217 to 344 ps
   * - Worst slack of the functional mode, in the model's own session
     - setup +18.6 ps
     - hold +10.9 ps

In each model the early arc of an output is the one with an ``sdf_cond``. The setup and hold tables of the inputs include the 5% derate of the constraints (about 20 ps at SS), while the clock-to-output tables include none. The 26 outputs that are tied to a constant have no arc, and neither have the 209 inputs that the functional mode does not time (``scan_en``, ``test_mode``, ``axi_rlast`` and unused data bits among them).

Until every sign-off check passes, the README says that the block is not signed off, and the views come from the best routed database.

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
     - a tree to the engine's registers with the same mean insertion delay as the block's, which is at most 380 ps with at most 60 ps of skew
   * - ``hclk``
     - 500 MHz (2.0 ns), 100 MHz in scan shift
     - asynchronous to ``clk``
     - the fabric port's clock, with the same rule for its insertion delay
   * - ``tck``
     - at most 100 MHz
     - asynchronous to both
     - the test clock

The routed layout of the present flow gives the insertion delays and skews below, as late arrivals
with the 5% derate on extracted wires (``make clock-check``, run ``route_gate_buffer``). Every
register and macro clock pin counts. This layout has not yet been through sign-off. The layout of
the signed-off views read 327.8 ps of insertion and 53.4 ps of skew on ``clk`` at SS, and 198.5 ps
and 33.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - Skew at SS
     - Insertion at FF
     - Skew at FF
   * - ``clk``
     - 318.1 ps
     - 37.6 ps
     - 191.1 ps
     - 24.8 ps
   * - ``hclk``
     - 148.2 ps
     - 1.9 ps
     - 97.8 ps
     - 2.0 ps
   * - ``tck``
     - 161.4 ps
     - 12.3 ps
     - 96.4 ps
     - 10.1 ps

Resets
------

Each domain has its own reset, and a reset of one alone leaves the others running. The Interface of datolite_ptw, section Resets, gives what each one clears.

.. list-table::
   :header-rows: 1

   * - Pin
     - Rule at the boundary
   * - ``rst_n``
     - You can assert it at any time, and it is synchronized inside. The engine's AXI interconnect must be reset by the same ``rst_n``, because the block keeps no read response across a core reset.
   * - ``hresetn``
     - It must be deasserted in step with ``hclk``, as the AMBA 3 AHB-Lite Protocol Specification requires, because it is used without a synchronizer.
   * - ``trst_n``
     - It is asynchronous, as in IEEE 1149.1. Hold it low when the test port is not in use, so that the TAP stays in Test-Logic-Reset.
   * - ``test_mode``, ``scan_en``
     - Both are 0 in normal operation and in memory BIST.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers of that interface. The chip must deliver its clock to the neighbour's registers at the same mean arrival, within the skew limit, so that the insertion delays cancel. The neighbour may take up to the outside delay and must hold its data for at least 0 ps after the mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside delay, max and min
     - Left inside the block
   * - Descriptor and span
     - ``desc_*``, ``span_*``
     - ``clk``
     - 333 ps, 0 ps
     - 475 ps
   * - AXI4 read
     - ``axi_*``
     - ``clk``
     - 458 ps, 0 ps
     - 350 ps
   * - AHB-Lite and interrupt
     - ``ahb_*``, ``hresetn``, ``fault_irq``
     - ``hclk``
     - 1.0 ns, 0 ps
     - 975 ps

The test port's constraints take 2.0 ns of the ``tck`` period outside, and ``tdo`` changes on the falling edge of ``tck``. Every port of an interface is driven from or taken by a register within 30 ps of the interface's mean clock arrival.

Placement
---------

The pins face the units they serve. Place the block so that its west edge faces the DMA engine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``desc_*`` south of the middle, ``span_*`` north of it, ``clk`` and ``rst_n`` at the middle
     - 390
   * - North
     - ``axi_*``
     - 597
   * - South
     - ``hclk``, ``hresetn``, ``ahb_*``, ``fault_irq``, the test port, ``scan_*``, ``test_mode``
     - 112
   * - East
     - none
     - 0

The pins of ``axi_rdata`` are ordered by entry bit, so the eight bits among which one entry bit is selected stand side by side. Your interconnect's read data must reach them in that order. Route no chip signal across the block, because M8 and M9 above it carry its grid and M1 to M7 carry its own wiring.

Power grid and bumps
--------------------

The block is fed from the package bumps directly above it, at a 50 um pitch on M9 with VDD and VSS alternating. Its bump array is centred on its die. At 16 walkers the die takes four columns and four rows of bumps at 23.28 um + 50 um x n from its lower-left corner, and the bump at that corner is VDD.

.. list-table::
   :header-rows: 1

   * - Item
     - Expectation
   * - Position
     - Place the block so that a VDD bump lies 23.28 um right of and above its lower-left corner, counted modulo 100 um in each direction, since the checkerboard repeats every 100 um. Blocks on a 200 um pitch then all keep the same map.
   * - Pads
     - The drop reports assume pads of 16 um on a side, fed at the block's M9 straps within each pad. Tell the block's owners if the package's pads differ.
   * - Drop
     - The block is one level and takes the whole limit, 3% of the supply at 1.25 times peak power, counted from its pads. The drop of the package and the bumps comes on top and is the chip's.
   * - Current
     - About 26 mA through each of the eight VDD bumps at peak power, and 32 mA at 1.25 times peak (estimates).
   * - Supply pins
     - VDD and VSS on the M9 straps under the bumps. The block has no other supply.

A change of the outline, for another walker count, gives another bump map, and the block's flow writes it from the die.

Memory BIST and test access
---------------------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register, and its instructions and data registers are given in the Interface of datolite_ptw, section Test access port and memory BIST. Every copy has the same IDCODE, so your chip's test controller tells the sixteen copies apart by their place in the chain. Sixteen copies in one chain give 64 instruction bits. The block has no output enable for ``tdo``, so a chip that needs one makes it from its own TAP state.

To run memory BIST on a copy, keep it idle (no descriptor in it, no span in its queue, no command in progress), load ``MBIST_CTRL`` and update it with 1, and then shift ``MBIST_STATUS`` until its done bit is 1. A run takes about 3,000 ``clk`` cycles (2.5 us at 1.2 GHz). Each macro then has either its pass bit or its fail bit set. A run empties every cache of the block but keeps its contexts, so the traffic after a run walks its translations again.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``.

.. list-table::
   :header-rows: 1

   * - Pin
     - During scan shift
   * - ``scan_en``
     - 1
   * - ``test_mode``
     - 1, which holds the synchronized core reset and the synchronized test reset inactive
   * - ``clk``, ``hclk``
     - the shift clock, at most 100 MHz
   * - ``hresetn``
     - 1, because it resets the ``hclk`` registers directly
   * - ``trst_n``
     - 0, because the TAP is in no chain

The scan flops have only an inverted output, so every chain inverts at each stage. Take the order and parity of each chain from the delivered netlist. The TAP, its ``trst_n`` flops and the reset synchronizers are in no chain. Capture at the shift period is covered by the functional timing, which is faster.

Estimates
---------

The figures below rest on estimates and are replaced by measured figures as the block is signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Basis
   * - Power, 130 mW at peak
     - 3 mW for each of the 20 macros as if accessed every cycle, because the macro models carry no power, and an estimate of the logic until the workload run of the testbench gives the activity
   * - Static drop
     - the macro abstracts, the assumed pads and the kit's resistances
   * - Macro timing
     - typical-only macro models, derated by 10% at both corners
   * - Cell count and outline at other walker counts
     - about 1,500 cells for each walker before synthesis
   * - Scan chain lengths
     - the flop count before synthesis
