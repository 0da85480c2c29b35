Specification of datolite_ptw
=============================

datolite_ptw is the translation prefetcher beside one tensor DMA engine. It takes tensor descriptors in guest virtual addresses, cuts them into page spans ahead of the engine, translates every span through the guest and host page tables of its context, and hands the engine host physical spans in descriptor order. The chip holds sixteen copies, one for each engine. The block is hardened as one flat level in ASAP7 at 1.2 GHz, with about 80,000 cells and 20 SRAM macros.

What you see at the ports and registers is given in the Interface of datolite_ptw, and this document does not repeat it. Here you find how the block does it, with the floorplan, clocking and power grid derived from the data flow. Targets are the specification's limits, and each figure below that rests on an estimate says so.

Data flow
---------

A descriptor enters on the west edge and is held by its stream. The span generator serves the four streams in turn and issues at most one span a cycle. A span takes the slot at the tail of the span queue when it is generated, so its place in the output order is fixed at that moment. The span is looked up in the translation cache. A hit carries its host page to the queue slot. A miss enters the miss FIFO, whose head is compared with every walker. A match attaches the span to that walker's walk, and otherwise the lowest free walker starts a new walk. When a walk ends, its result goes out on the completion bus to the translation cache fill port, to the result table beside the queue, and to the region table. The queue head leaves on the span port once its translation is known, and it stops there when the translation faulted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module and instance
     - Function
   * - Stream front end
     - ``ptw_stream_frontend`` (``u_frontend``)
     - four stream contexts with two-deep descriptor buffers and dimension counters, the 2 MB region table, the span generator
   * - Lookup pipeline
     - ``ptw_lookup`` (``u_lookup``)
     - translation cache of eight macros, valid bits and replacement state in flops, fill port, invalidation controller and sweep
   * - Span queue
     - ``ptw_span_queue`` (``u_queue``)
     - 128 slots in two 1R1W macros, slot state in flops, result table, head checks, output stage
   * - Walker allocation
     - ``ptw_walker_alloc`` (``u_alloc``)
     - miss FIFO, merge compare against every walker, walker pick, context lookup, first guest probe, completion bus
   * - Walkers
     - ``ptw_walker`` (``gen_walker[i].u_walker``)
     - one two-dimensional walk at a time with its dependents count, ``WALKERS`` copies
   * - Walk caches
     - ``ptw_walk_cache`` (``u_gpsc``, ``u_ntlb``, ``u_hpsc``)
     - guest paging-structure cache, nested TLB and host paging-structure cache, each with its own arbiter over the walkers
   * - AXI read master
     - ``ptw_axi_read`` (``u_axi``)
     - read address arbiter, AXI registers and the entry select at the north edge
   * - Context table
     - ``ptw_context_table`` (``u_ctx``)
     - 16 contexts of VMID, ASID, guest root and host root
   * - Register block
     - ``ptw_regs`` (``u_regs``)
     - AHB-Lite slave on ``hclk``, command handshake, fault presentation, status crossings
   * - Test
     - ``ptw_tap`` (``u_tap``), ``ptw_mbist`` (``u_mbist``)
     - IEEE 1149.1 test access port on ``tck``, one March engine for each macro group
   * - Wrappers
     - ``ptw_sram_256x64``, ``ptw_sram_128x64``, ``ptw_regfile_128x64``, ``ptw_clock_gate``, ``ptw_sync``, ``ptw_reset_sync``
     - every macro, clock gate and synchronizer stands behind one of these, and each macro wrapper holds its macro as ``u_macro`` and a clock gate for each macro clock pin

The walker count is the top-level parameter ``WALKERS``. It is 16 in the planned build, and every count from 6 to 20 must build and meet the limits.

Floorplan
---------

The floorplan follows the data flow. Descriptors come in and spans go out at the west edge, table reads leave at the north edge, and the slow register and test ports sit at the south edge. The macros stand in columns whose pins face a channel of their own, so each SRAM read and its compare stay local.

Outline
~~~~~~~

The macro sizes are those of the kit's abstracts.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 16
     - 11,235.8
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 2
     - 722.3
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2
     - 561.8
   * - Total
     -
     - 20
     - 12,519.9

At about 0.125 um2 for an average cell, 80,000 cells take about 10,000 um2. Utilization counts cells and macros over the core, so the core at 62% is (12,520 + 10,000) / 0.62 = 36,323 um2, which is 190.6 um on a side. Both sides are rounded up to a multiple of 2.16 um, a whole number of rows (0.27 um) and sites (0.054 um), which gives 192.24 um (89 steps) and a starting utilization of 60.9%. A margin of 2.16 um on every side holds the pins, so the die is 196.56 um on a side (0.0386 mm2).

The outline was fixed from the synthesized netlist of the frozen RTL at 9 walkers, with the macro clock gates, which holds 79,247 cells of 11,689 um2. With the macros the core at 62% is (11,689 + 12,520) / 0.62 = 39,047 um2, which is 197.6 um on a side. Rounded up to whole 2.16 um steps, that gives a core of 92 steps, 198.72 um on a side, and a starting utilization of 61.3%. With the 2.16 um margin the die is 203.04 um on a side, 41,225 um2, within the outline goal of the limits (40,800 to 41,300 um2). The floorplan settings hold this core as a fixed figure, so a later RTL change or ECO keeps the die, and only the starting utilization moves. The floorplan check reports that utilization, and fails when the placed core differs from the fixed figure or the die leaves the goal.

A build at another walker count sizes its core from its own netlist at 62% as above, because every count from 6 to 20 must build at 62% starting utilization, and the fixed core belongs to the 9-walker netlist. At 20 walkers, about 150 um2 more for each walker would start the fixed core at about 66%. Such a build has a bump map of its own die. The cell area depends on the walker count. One walker with its share of the merge compare and of the four arbiters that it reaches comes to about 1,500 cells (an estimate). At 6 walkers the block then has about 65,000 cells (8,125 um2), and the core is (12,520 + 8,125) / 0.62 = 33,298 um2, 182.5 um, rounded to 183.6 um. At 20 walkers it has about 86,000 cells and a core of 194.4 um.

Macro placement
~~~~~~~~~~~~~~~

Every macro is placed on the manufacturing grid, flush with the core edge or with another macro, and its orientation turns its pins (all on one side, on M4) towards the logic that uses them. The halo is 1.08 um (four rows). The kit's tap cells are not placed in a row shorter than 14 um, so any strip of rows between macros, or between a macro and the core edge, is either absent or at least 14 um long between the halos. A channel between two macro columns is therefore at least 14 + 2 x 1.08 = 16.16 um wide.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Place and orientation
   * - Span queue
     - ``u_queue/u_low``, ``u_high``
     - stacked at the middle of the west edge, flush with it, mirrored so that the pins face east
   * - Translation cache
     - ``u_lookup/u_tag0`` to ``u_tag3``, ``u_data0`` to ``u_data3``
     - two columns flush with the south edge east of the west strip, tags in the mirrored west column and data in the east column, way 0 at the bottom, both facing the lookup channel
   * - Guest paging-structure cache and nested TLB
     - ``u_gpsc/u_tag0``, ``u_data0``, ``u_tag1``, ``u_data1`` and the same in ``u_ntlb``
     - two columns flush with the south edge, the nested TLB against the east edge and the guest cache mirrored west of the walk-cache channel
   * - Host paging-structure cache
     - ``u_hpsc/u_tag``, ``u_data``
     - in the north-east corner, as given below

The four macros of a column stand flush on one another, so a column is 4 x 42.0 = 168.0 um tall, and 170.16 um with a halo at each end. That fits every core above 170.16 um, which needs 170.16 x 170.16 x 0.62 - 12,520 = 5,432 um2 of cells (about 43,500). The 16-walker core (192.24 um) leaves 22.1 um above the columns, which the host cache takes over the walk-cache columns, and the 6-walker core (183.6 um) leaves 13.4 um. Rows there run the full width of a column pair, so they keep their taps.

The host paging-structure macros go above the walk-cache columns, facing the walk-cache channel, when the core is at least 168.0 + 1.08 + 21.6 = 190.68 um tall. The 16-walker core is, with 1.56 um to spare. A smaller core places the two macros stacked on each other against the north edge, flush with the west face of the guest-cache column (which has no pins), with their pins facing west to the walkers. Side by side with a channel of their own, they would come within 16 um of the translation cache at 6 walkers, which leaves rows too short for taps and too little north edge for the AXI pins.

Strips and channels
~~~~~~~~~~~~~~~~~~~

Each strip and channel is the wider of its tap bound and of the area of the logic it holds at 60% local density. The logic figures are estimates.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic held
     - Logic bound
     - Width
   * - West strip (queue macros, front end, output stage)
     - about 2,100 um2 of descriptor buffers, region table, generator, slot state and result table
     - 8.36 + 1.08 + 2,100 / (192.24 x 0.6) = 27.6 um
     - 27.6 um
   * - Lookup channel
     - L1 request registers, tag compare, way select, and room for about five hold buffers on each of the 600 macro inputs (each input needs 50 ps of hold), about 650 um2
     - 650 / (168 x 0.6) = 6.4 um
     - 16.16 um (tap bound)
   * - Walk-cache channel
     - the arbiters' outputs, compares and hold buffers of eight macros, about 650 um2
     - 6.4 um
     - 16.16 um (tap bound)

A channel of 16.16 um also routes. The heaviest cross-section of the lookup channel, at its middle, carries the read data of the far half of the ways and the shared address and fill data, about 300 wires along the channel. The vertical layers M3, M5 and M7 offer 27.8 + 20.8 + 15.6 = 64 tracks per um, so at half use the wires need 9.4 um.

The walkers, the allocation stage and the context table fill the centre between the translation cache and the walk caches, with the allocation stage at the middle of the pool. The AXI band runs along the north edge and the register block, TAP and MBIST control along the south edge between the macro columns.

Pins
~~~~

Pins on the west edge use M4, and pins on the north and south edges use M5, both with a 0.048 um track pitch and at least two tracks (0.096 um) apart. ``clk`` and ``rst_n`` enter at the middle of the west edge on M6, which crosses over the queue macros.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Edge length used (16 walkers)
     - Pitch (16 walkers)
     - Pitch (6 walkers)
   * - West, south of the queue macros
     - ``desc_*``
     - 258
     - 61.4 um
     - 0.238 um (5.0 tracks)
     - 0.221 um (4.6 tracks)
   * - West, north of the queue macros
     - ``span_*``
     - 130
     - 61.4 um
     - 0.473 um (9.8 tracks)
     - 0.439 um (9.2 tracks)
   * - West, middle
     - ``clk``, ``rst_n``
     - 2
     - on M6
     -
     -
   * - North, from the tag column to the host cache
     - ``axi_*``
     - 597
     - 115.0 um
     - 0.193 um (4.0 tracks)
     - 0.147 um (3.0 tracks)
   * - South, between the translation cache and the walk caches
     - ``hclk``, ``hresetn``, ``ahb_*``, ``fault_irq``, TAP, scan and test ports
     - 112
     - 65.4 um
     - 0.584 um (12 tracks)
     - 0.507 um (10.6 tracks)
   * - East
     - none
     - 0
     -
     -
     -

The block has 1,099 pins. The AXI pins bind. At 6 walkers the stacked host cache leaves 87.5 um of north edge west of it, and the edge above the walk-cache columns can take AXI pins too, since the macros of those columns stop 15.6 um below the core edge.

The 512 bits of ``axi_rdata`` are registered at the north edge, where the requesting walker's address bits [5:3] select one 64-bit entry. The pins of ``axi_rdata`` are ordered by entry bit, so that the eight bits among which one entry bit is selected stand side by side. The select then stays within a few microns of its pins, and only the 64-bit entry and its ID travel south.

Clocking
--------

The block has three clocks, and all of them enter as pins. None is generated inside.

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - ``func``
     - ``mbist``
     - ``shift``
   * - ``clk``
     - everything but the register port and the TAP
     - 833 ps
     - 833 ps
     - 10 ns
   * - ``hclk``
     - AHB-Lite slave, argument registers, ``fault_irq`` register, the ``hclk`` half of every crossing
     - 2.0 ns
     - 2.0 ns
     - 10 ns
   * - ``tck``
     - TAP and the MBIST instruction registers
     - 10 ns
     - 10 ns
     - 10 ns

The three clocks are asynchronous to one another. Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode. Memory BIST runs at the ``clk`` period, so the ``mbist`` mode times the engines' paths through the wrapper multiplexers at 833 ps. Scan shift runs every clock at 100 MHz.

Clock tree budget
~~~~~~~~~~~~~~~~~

The ``clk`` tree must keep its insertion delay within 380 ps and its skew within 60 ps, because the DMA engine beside it has a tree of the same size. The root sits at the middle of the west edge, and the farthest sinks are the host cache and the AXI registers in the north-east corner, about 190 um east and 95 um north of it.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
   * - ``clk`` pin to the root buffer
     - 20 ps
   * - Trunk to the far corner, about 285 um buffered on M5 to M7
     - 120 ps
   * - Four branch levels of about 35 ps
     - 140 ps
   * - Leaf nets to flops and macro clock pins
     - 30 ps
   * - Insertion delay
     - 310 ps, within 380 ps

Each macro clock pin is driven by a clock gate of its own in the macro wrapper, enabled in the cycles that access that port of the macro (``ce``, or the read or write enable of a queue macro, from the function or from memory BIST). The macro draws its access energy on every clock edge, accessed or not, and the macros are accessed in 7 to 21% of the cycles of the workload run, so a free clock would cost each macro its full access power in every cycle. The gate's test enable is tied low, because no macro is in a scan chain.

The 22 gated macro clock pins hang on the register tree and are balanced with the flops. After the tree is built, each macro gate is taken off the tree, given the strongest gate cell of the kit and placed beside its macro's clock pin. It hangs behind a buffer that stands beside a leaf buffer near the macro, on the net above that leaf buffer, so that the buffer and the gate stand where a leaf buffer would. The buffer keeps the gate's 5.7 fF clock pin and its wire off the net above the leaves, which would slow every register below that net, and it makes up the delay by which the gate alone is faster than a leaf buffer with its registers. The gate is a super-low-threshold cell, because the two stages stand for one. The buffer is the one, of five sizes in low and in super-low threshold, that brings the macro pin nearest the median arrival at the registers, and on the present layout every buffer came out in super-low threshold. A separate macro tree would let the four macro groups, spread over the die, arrive far apart from the flops that feed them. The tree is built with wire estimates for M5, since the clock is routed on M4 to M7. The ``hclk`` and ``tck`` trees are small, since their registers sit in the south band, and they keep the same limits.

Port budgets
~~~~~~~~~~~~

A port budget counts from the mean clock arrival at the registers of its interface, because the neighbour's tree matches this one and its insertion delay cancels. The outside delay is the share of the period that the neighbour takes. What is left inside holds the register's clock-to-output or setup time, the path to the pin, and the register's offset from the mean arrival. The registers of each interface lie within 30 ps of their mean, which the skew limit allows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside delay, max and min
     - Left inside (period less outside delay and setup uncertainty)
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

The AXI outputs are the tightest. 350 ps less at most 30 ps of offset leaves 320 ps for an output register and its buffer, so every AXI output leaves from a register in the north band, and every AXI input enters one. The test port has no budget among the limits, and its constraints give ``tms``, ``tdi`` and ``tdo`` 2.0 ns of the ``tck`` period outside.

Span pipeline
-------------

A span generated at edge 0 reaches its queue slot at edge 5. Nothing stalls a span between G and Q, so every hit meets the bound of five cycles, SRAM read included. An assertion in the RTL checks the bound on every hit. The sign-off command's testbench build of the RTL keeps the assertions (its simulator's default on this machine), and ``make bench-assert`` evaluates them in every testbench run in the four-state simulator as well. The mutant check runs netlists, which have none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - G
     - span register at the generator output, queue slot taken at the tail
   * - 1
     - L1
     - request register beside the macros, set index on its way to the macro pins
   * - 2
     - L2
     - macros capture the index, the valid flops of the set are read
   * - 3
     - L3
     - macro read, wire and four-way tag compare in one cycle, hit and way data registered
   * - 4
     - L4
     - way select and the span's own checks, queue write data registered beside the queue macros, a miss registered for the miss FIFO
   * - 5
     - Q
     - queue macro takes the write, slot state set, a miss enters the miss FIFO

The L3 cycle binds. It holds the macro's 218 ps clock-to-output with the 10% derate that a typical-only model takes (240 ps), the wire to the comparators and a 62-bit compare (a 28-bit address tag, VMID, ASID, the size bit and the valid bit).

.. list-table::
   :header-rows: 1

   * - Part of the L3 cycle
     - Time
   * - Period
     - 833 ps
   * - Setup uncertainty
     - -25 ps
   * - Macro clock-to-output with derate
     - -240 ps
   * - Offset between the macro clock pin and the L3 register, half the skew limit
     - -30 ps
   * - Setup of the L3 register (estimate)
     - -25 ps
   * - Left for the wire, the compare and the hit logic
     - 513 ps

The generator issues a span only when three conditions hold. No fill takes the next L1 slot, because a fill shares the single macro port and is registered one cycle early, so it stops the generator in the cycle whose L1 slot it takes. The miss FIFO has a free entry for the new span and for every span in L1 to L4, so a miss always has a place to go and the pipeline never stalls. The free count that the generator compares must include that edge's push and pop, or a count one push behind lets the FIFO overflow once more slots are in flight than walkers and FIFO entries together. With 16 entries the credit rule stops hits while more than 11 entries are in use. No invalidation was accepted in this cycle, because the generator's issue is gated by the acceptance itself and not by a registered flag, so a span that enters G at a later edge counts as generated after the command.

The miss is pushed into the FIFO at the edge that also writes its slot (Q). The FIFO has no bypass, so the allocation result for a slot always comes at a later edge than the slot's own write. The output stage reads a slot no earlier than the cycle after its write, because the 1R1W macro gives no read-during-write data. On hits, one span leaves each cycle while ``span_ready`` is high.

Two ways of one set can hold the same translation. That happens when a span read the set before a fill was written and then walked again, which the allocation rules allow only for a span that fails the parked result's direction check or needs a split, or when no parked entry was free. Both copies carry the same translation under the rule for software, and every invalidation that covers one covers both. The hit logic takes the lowest matching way.

Span cutting
~~~~~~~~~~~~

The region table holds 16 entries of VMID, ASID and VA[47:21] in flops, shared by the four streams. Each run is probed for its first 2 MB region while it waits in its stream's generator. The shared probe serves the streams that have a run waiting in turn, one a cycle, and each answer is kept until the run enters the cutter. When the answer matched, the run's spans up to its first 2 MB boundary are cut at the next 2 MB boundary, and every other span at the next 4 KB boundary. A run that enters the cutter before its probe has answered, as the first run of a descriptor at an idle stream often does, is cut at 4 KB boundaries, which is always correct. An invalidation drops every answer held. An entry is written by every 2 MB hit and by every 2 MB walk result that is neither stale nor faulted, and the entries are replaced in turn. Every invalidation command empties the table.

Walks
-----

A walk is named by its key, the 4 KB guest virtual page number (36 bits) with VMID and ASID, 68 bits in all. Every span that misses, and every hit that fails its own check, is served by exactly one walker.

Allocation
~~~~~~~~~~

The miss FIFO holds 16 entries, each with the span's key, slot, direction and cut. In one cycle the allocation stage compares the head key with the key of every walker that accepts merges and of every parked result (68-bit equality) and attaches the span to the lowest-numbered walker that matches, else to the lowest-numbered parked result. Without a match, the lowest free walker starts a new walk, and while no walker is free the head waits. For a new walk the stage looks up the context and issues the walk's first guest-cache probe. The probe leaves before the merge result is known and is committed a cycle later only when the walker really started a walk with a context. A second span of the same page one cycle behind sees the new key.

.. list-table::
   :header-rows: 1

   * - Rule
     - Effect
   * - A new walk starts with a dependents count of one.
     - The span that started the walk holds its walker.
   * - The count rises on attach and falls when a dependent leaves the queue head, sent or aborted. Attach and release in one cycle leave it unchanged.
     - The walker's result stays valid for every span that waits on it.
   * - A walker is free in the cycle after the edge at which its walk is done and its count is zero.
     - A release in cycle t frees the walker for the pick from cycle t + 1.
   * - At its completion grant a walker records a window of the span queue: the slots in use, and for seven cycles after the grant the slots of every span generated meanwhile. The window then shrinks by one slot each time a span leaves the queue head.
     - The window holds exactly the spans that were generated before the walk's fill reaches the translation cache four cycles after the grant, so they may have missed it. A span is in the window when its slot's distance from the queue head is smaller than the window.
   * - A walk in flight takes every span of its key. An ended walk without a fault takes every span while its count is not zero, and spans of its window after that. A faulted walk (codes 1 to 4) takes spans of its window only.
     - A span that missed during the walk shares it wherever it waits, and one generated after a walk fault was presented walks on its own and faults on its own.
   * - A walker keeps its key and accepts merges when it is free, until it starts or restarts, or an invalidation is accepted.
     - A span of the window that reaches the head after the walk's spans have left still finds it.
   * - When a free walker whose window is still open starts a new walk, its key, window, page size and permissions move to a parked entry whose count is zero, one whose window has closed if there is one, searched from the entry after the one used last, and the result table copies the walker's entry to the parked entry's identifier in the next cycle.
     - The 16 (32 less the walker count, with more than 16 walkers) parked entries (identifiers 9 to 24 with 9 walkers) hold the results for the window's spans while the walker serves another page. A parked entry counts its dependents and is released like a walker.
   * - A parked entry without a fault takes only spans of its window that pass its direction check and need no split. A faulted walk is parked only after its abort.
     - A retry and a piece walk restart the walker of the span's entry, which a parked entry does not have, so such spans walk again. Spans that share an aborted walk leave aborted whatever their direction and cut.
   * - Two walkers can accept merges for one key, a retried walker and a walker started after its fault.
     - The pick takes the lowest-numbered match.

The result table beside the queue holds, for each walker and each parked entry, a valid bit, the host page, the page size, the combined guest and host permissions and the walk fault. A miss slot keeps only its walker's index. It is ready when it reaches the head and that walker's entry is valid, so a span that attaches after its walk has ended is ready at once. The entry is written at the same edge as the slot's walker index when both come together. A new walk clears its walker's entry in the cycle in which it starts.

Walk steps
~~~~~~~~~~

Both stages use four-level tables. The guest walk reads the guest entries of levels 4 to 1 (level 2 can be a 2 MB leaf). Each guest table lies at a guest physical address, so before a guest entry is read, its table address is translated through the host tables of levels 4 to 1. The final guest physical page is translated the same way. A walk with nothing cached reads 4 guest entries and 5 x 4 host entries, 24 reads in all, and 19 when the guest leaf is a 2 MB page.

.. list-table::
   :header-rows: 1

   * - Step
     - Cache that shortens it
     - What a hit gives
   * - Context lookup of the key's VMID and ASID
     - (16 contexts in flops)
     - guest root and host root, or fault code 4 without a read
   * - Guest levels 4 to 2, deepest first
     - guest paging-structure cache, probed from the deepest level up
     - the host address of the next guest table, so that table needs no host translation
   * - Translation of a guest table address, and of the final guest physical page
     - nested TLB, and the host paging-structure cache probed in the same cycle
     - the host page of a guest physical page (4 KB or 2 MB), or the host address of the deepest cached host table
   * - Host levels from the deepest cached table to the host leaf
     - none
     - one read for each level
   * - Guest leaf and host leaf of the final page
     - none
     - the host page, the effective page size and the combined permissions

The effective page is 2 MB only when the guest leaf and the host leaf of the final page are both 2 MB pages. A span's direction is allowed when both leaves allow it. Each walker has at most one read outstanding, with ``axi_arid`` equal to its index, so responses can return in any order. The R beat is registered at the north edge, the walker's entry is selected there, and only the entry and its ID travel south, straight into the walker's state.

A walk ends with one write on the completion bus. The bus takes one walk a cycle, and the walks that end in the same cycle take their turns. Each walk cache and the read address port choose among requesting walkers in turn. The RTL gives the exact order of each pick.

Throughput on leaf misses
~~~~~~~~~~~~~~~~~~~~~~~~~

With only the guest leaf and the host leaf missing, the guest cache hits at level 2 and gives the host address of the guest level 1 table. The walk reads the guest level 1 entry, misses the nested TLB with the final guest physical page, hits the host cache at level 2, and reads the host level 1 entry. That is two reads, 300 cycles at the testbench's 150-cycle memory latency. The rest of the walk must stay within 20 cycles, counted from the allocation of a walker to its next allocation.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Allocation (merge compare, pick, key written, first guest probe issued)
     - 1
   * - Guest-cache probe (request register, macro read and compare, result into the walker)
     - 3
   * - Read request through the read address arbiter to the port
     - 2
   * - R beat registered at the north edge, entry selected and taken by the walker
     - 2
   * - Entry check, then nested TLB and host cache probed together
     - 3
   * - Second read request to the port
     - 2
   * - Second R beat to the walker
     - 2
   * - Result on the completion bus, result-table entry valid
     - 2
   * - Head span leaves, release, walker free
     - 2
   * - Overhead in all
     - 19, within 20

The RTL can move cycles between steps while the sum stays within 20. A walk then holds its walker for at most 300 + 20 = 320 cycles, and W walkers running side by side deliver W spans in 320 cycles, one span each 320/W cycles, which is about 300/W. That is 20 cycles at 16 walkers, 53.3 at 6 and 16 at 20. The goal among the limits is W times the measured cycles per span at most 330, which leaves 10 cycles for the gaps of the testbench. The figure holds while memory answers every read with about the same latency, because the head span waits for the oldest walk and a younger walk cannot free its walker before its own span leaves.

Caches
------

.. list-table::
   :header-rows: 1

   * - Cache
     - Entries and organization
     - Macros
     - What an entry holds
     - Replacement
   * - Translation cache
     - 1,024, four ways of 256 sets
     - ``u_lookup/u_tag0`` to ``u_tag3`` and ``u_data0`` to ``u_data3``, ``fakeram_256x64``
     - tag macro with address tag, VMID, ASID and size, data macro with host page and combined permissions
     - a free way first, else pseudo-LRU, keeping a 2 MB entry in way 3 against a 4 KB fill
   * - Guest paging-structure cache
     - 512, two ways of 256 sets
     - ``u_gpsc/u_tag0``, ``u_data0``, ``u_tag1``, ``u_data1``, ``fakeram_256x64``
     - host address of the next guest table, for guest levels 4 to 2
     - chosen by the RTL
   * - Nested TLB
     - 512, two ways of 256 sets
     - ``u_ntlb/u_tag0``, ``u_data0``, ``u_tag1``, ``u_data1``, ``fakeram_256x64``
     - host page of a guest physical page, 4 KB or 2 MB, with the host leaf's permissions
     - chosen by the RTL
   * - Host paging-structure cache
     - 128, direct-mapped
     - ``u_hpsc/u_tag``, ``u_data``, ``fakeram7_128x64``
     - host address of the next host table, for host levels 4 to 2
     - none
   * - Span queue
     - 128 slots of 128 bits
     - ``u_queue/u_low``, ``u_high``, ``fakeregfile_128x64``
     - the span's fields and, for a hit, its host page
     - in order

Ways 0 to 2 of the translation cache are indexed by VA[19:12] and hold 4 KB entries. Way 3 is indexed by VA[28:21] and holds 2 MB entries, and 4 KB entries when the replacement picks it. Every span is looked up in all four ways at once, so a 2 MB entry is found whatever length its span was cut to, and hits leave at one a cycle for both page sizes. The valid bits of every cache are flops, so a command can clear them in one cycle.

The tag of every walk-cache entry holds its VMID, and the tag of a guest-cache entry holds its ASID too, beside the address bits that name the entry and its level. The RTL gives the exact tag and index fields. The walk caches take each present entry as the walk reads it. The translation cache is filled from the completion bus. No cache is filled by a walk that is stale, and a walk that faults fills neither the translation cache nor the region table.

Faults, retry and abort
-----------------------

A span faults for one of the six reasons that the Interface of datolite_ptw lists in its section Faults. Only codes 1 to 4 are walk faults. Page size and permission are checked for each span, because spans of different directions and cuts share one walk.

.. list-table::
   :header-rows: 1

   * - Code
     - Found by
     - Where
   * - 1 to 3
     - the walk, at the entry or the read that fails, in walk order
     - the walker, carried on the completion bus
   * - 4
     - the context lookup at the start of the walk
     - the allocation stage, carried on the completion bus
   * - 5, 6
     - the span's own check of its cut and direction against the translation (a span whose cut does not fit is split at the head, so code 5 is never reported)
     - the queue head for a miss, the lookup pipeline for a hit (L3 and L4, as soon as the way's data is read)

At the head, a walk fault comes first, then the page size, then the permission. A hit that fails its own check (the direction is not allowed, or a span cut at 2 MB found a 4 KB entry) is not written as a hit. It is sent into the miss FIFO as a miss, whose credit was reserved when the span was generated, so it owns or shares a walker that a retry can restart. The walk gives it the same translation, and at the head the span faults with its own code or, for the cut, is split.

A faulted span stops the output at the head, and the queue raises its fault level with a record that stays stable while the level is high. Walks and lookups behind it go on until the queue or the miss FIFO is full.

Fault presentation
~~~~~~~~~~~~~~~~~~

The register block presents one fault at a time. It holds its own copy of the record and a presented-pending bit in the core domain, and the ``hclk`` side reads the record only while the synchronized pending level is high. The ``fault_irq`` register on ``hclk`` also serves as the acknowledge of that level. The record is loaded only while that acknowledge is low, and the core reset clears the pending bit but not the record, because the ``hclk`` side goes on seeing the pending level for two of its cycles after the reset edge and must read the record that it presented.

After a retry or an abort has been applied, the presented-pending level stays low and the record unchanged until the ``hclk`` side acknowledges the low level. The command completes only then (``cmd_busy`` falls), and only then is the next fault taken and presented. Every fault is therefore reported once, with a rising edge of ``fault_irq`` of its own, and the record never changes while it reads as pending.

Retry and abort
~~~~~~~~~~~~~~~

A retry or an abort reaches the core only after the command before it has completed. The queue holds a retry while an invalidation is in progress, so that no walk starts during the command.

.. list-table::
   :header-rows: 1

   * - Command
     - What the queue and the walker do
   * - ``RETRY``
     - The queue clears the walker's result-table entry in the cycle in which it sends the retry, before the restarted walk can complete. The walker restarts its walk with its own key, the stale flag cleared and merges accepted again, and its dependents count stays as it was. When the result arrives the head span is checked again. A retry of a piece after the first is a piece restart (section Split at the head).
   * - ``ABORT``
     - The head span leaves with ``aborted`` set and releases its walker, except for a piece other than the last, which keeps it. When the walk itself faulted (codes 1 to 4), every span attached to that walk also leaves aborted and raises no fault. A span of the same page allocated after the fault has a walk of its own and faults on its own. After a page-size or permission fault only the head span is aborted.

Split at the head
~~~~~~~~~~~~~~~~~

A span cut at 2 MB can meet a 4 KB translation at the head after a correct change of the tables. Take a read-only 2 MB page. A write span cut at 2 MB faults on permission. Software splits the page into writable 4 KB pages, invalidates and retries, and the walk now returns a 4 KB page. Without a split the span would fault with the page-size code on every retry, and only an abort would release the stream (review item DR-19). The head therefore splits such a span into 4 KB pieces, which the Interface of datolite_ptw defines in its section Spans split at 4 KB.

A span cut at 2 MB holds at most 64 KB inside one 2 MB page, so it has at most 17 pieces, and only VA[20:0] changes from piece to piece. The split runs at the head in these steps.

.. list-table::
   :header-rows: 1

   * - Step
     - What the queue and the walker do
   * - Detect
     - The head check finds a span cut at 2 MB whose walk ended without a walk fault on a 4 KB page. In place of a fault, the head reads the slot's low word from the queue macro through the output pipeline, without sending a span, and keeps the span's VA[20:0], its last byte and its ``last`` bit in flops.
   * - First piece
     - The first piece runs from the span's first byte to the end of its 4 KB page. It takes the result-table entry of the span's walker, like any span of that walk, and is checked for the walk fault and its direction.
   * - Send
     - A piece that passes its checks goes down the output pipeline like a span, with its own address, length, ``cut_2m`` cleared and ``last`` only on the last piece. A piece other than the last, sent or aborted, leaves the slot at the head, the walker held and the dependents count unchanged. The count falls once for the span, when its last piece leaves.
   * - Next piece
     - After a piece other than the last has left, sent or aborted, the queue sends a piece restart to the span's walker with the page of the next piece, and clears the piece-result register in the same cycle. The restart takes the allocation stage's retry steps, but it is not a retry: it leaves the walker's result-table entry, its key and its dependents count as they are, sets the stale flag, so the walk fills no cache and no region, and closes merges until the walker is freed. In a piece walk, the piece's VA[20:12] replaces the key's in every walk step: the guest level 1 index, and the guest physical page under a 2 MB guest leaf, and through it the nested TLB probe and the host walk. The key serves only the merge compare, the context lookup and later retries of the dependents. The completion of a piece walk is written to the piece-result register, and the walker's result-table entry keeps the translation that its dependents use.
   * - Last piece
     - The last piece leaves like a span: the head moves on and the walker is released.

A piece that fails its checks faults like a span, with the piece's address in the record. ``RETRY`` of the first piece is an ordinary retry of the walk. ``RETRY`` of a later piece sends a piece restart with the same page. ``ABORT`` sends the piece out aborted and the split goes on. The walk-fault rule for the dependents applies to the first piece only, because only that walk is shared. The allocation stage holds a piece restart, like a retry, while an invalidation is in progress. Once split, a span stays in pieces to its end, whatever page size a later walk returns. The piece state and the piece-result register are cleared by the core reset and at the end of memory BIST.

A span cut at 2 MB that shared the split span's walk is split in its turn when it reaches the head, because the shared translation is a 4 KB page. The region-table entry of a split page stays until the next invalidation, since software must invalidate after it changes the tables. Without one, spans of that region are cut at 2 MB and split at the head, with correct pieces and the cost of their walks.

The split adds nothing to the hit path or the merge check. It lies behind the head check, which it extends by the piece state and one more result source.

Invalidation
------------

An invalidation command runs the sequence below. ``INV_ALL`` differs only in its sweep step.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - Acceptance
     - Every walker stops accepting merges, every walk in flight is marked stale, and the allocation stage starts no new walk from the acceptance cycle on until the command completes. Like the generator, it is stopped by the acceptance itself and not by a registered flag, because a walk started in the acceptance cycle would not be stale and could fill the old translation after the sweep. The generator issues no span from this cycle on.
   * - Drain
     - The lookup pipeline drains into the queue and the miss FIFO, which the credit rule guarantees. The drain includes the fill register and the fill slot in the pipeline, and each walk cache writes the fills queued before acceptance before it sweeps.
   * - Region table
     - All entries are cleared.
   * - Sweep
     - The translation cache and the three walk caches are swept set by set (about 256 cycles), and the valid bits of matching entries are cleared. ``INV_ALL`` clears every valid bit in one cycle instead of the sweep.
   * - Completion
     - When the translation cache and all three walk caches are swept, the command completes and the generator starts again.

A completion in the acceptance cycle itself is not stale, because its stale flag is set at that edge, and its fill is written before the sweep. A stale walk serves its own dependents, fills no cache and writes no region entry, and it can complete after the command has completed. A walker that stopped accepting merges because of an invalidation accepts them again only when it starts a new walk, or when it is retried after the command. The acceptance also empties every parked entry.

The translation cache loses the entries that the command names, and the walk caches lose all entries of the command's VMID (every entry for ``INV_ALL``). ``INV_PAGE`` names a guest virtual page, because the translation cache is keyed by guest virtual address. The host translations of a VMID carry no ASID and no guest virtual address, so ``INV_ASID`` and ``INV_PAGE`` also remove every entry of that VMID from the three walk caches. When a change to the host tables affects other guest virtual pages than the one you name, you must use ``INV_VMID``.

Resets
------

Each clock domain has its own reset, and a reset of one domain alone leaves the others running. No port accepts a transfer while the logic behind it is in reset. The Interface of datolite_ptw, section Resets, gives what you see. This section gives how.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the block
   * - ``rst_n``
     - ``u_reset_sync`` asserts its active-high output at once and deasserts it after two ``clk`` edges. Every core register resets synchronously from that output, because ASAP7's scan flops have no asynchronous reset. ``test_mode`` holds the output inactive. The core reset state crosses into ``hclk`` through two stages for ``STATUS.core_ready`` and the ERROR responses, and the core reset cancels a command in progress.
   * - ``hresetn``
     - The ``hclk`` registers reset synchronously and directly, with no synchronizer, because the reset is deasserted in step with ``hclk``. The first transfer after the reset is accepted. The command handshake is cleared as described below. The held copy of the last command is not reset.
   * - ``trst_n``
     - The TAP flops reset asynchronously, to Test-Logic-Reset with IDCODE selected. The MBIST control in the core domain takes ``trst_n`` through a reset synchronizer, which ``test_mode`` holds inactive.

A command crosses from ``hclk`` to ``clk`` by a toggle handshake with held data. After ``hresetn`` the ``hclk`` side clears its half of the handshake and sets its request toggle to 0 at the same edge. The request passes four synchronizer stages into ``clk`` and the ``hclk`` reset state only two, so the core always sees the reset before the changed toggle. The core then follows the toggle without taking it as a command, so a reset of ``hclk`` alone never issues a command. The handshake stays cleared until both domains have acknowledged the reset, and the core keeps following the toggle for three cycles after that, so a toggle still in its synchronizer at that moment is not taken either. A command that the core had already taken still completes. A ``CMD`` write right after ``hresetn`` waits until the core has seen the reset, because a request sent just before the reset can still be reading the held copy.

A pending fault survives ``hresetn``, because its record and level are held in the core domain. ``fault_irq`` returns within a few ``hclk`` cycles and the record reads back unchanged.

Crossings
---------

Every crossing stands behind a ``ptw_sync`` or ``ptw_reset_sync`` wrapper. Each crossing path is bounded to one ``clk`` period (833 ps), or to one ``hclk`` period between ``hclk`` and ``tck``, with no hold check, and data that crosses is held stable from before its qualifier changes until it is acknowledged. No scan chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
     - Stages
   * - ``hclk``
     - ``clk``
     - command request, with the held opcode and arguments
     - toggle handshake
     - 4
   * - ``clk``
     - ``hclk``
     - command acknowledge
     - toggle
     - 2
   * - ``hclk``
     - ``clk``
     - ``hclk`` reset state, and the echo of the core reset state
     - level
     - 2
   * - ``clk``
     - ``hclk``
     - core reset state, and the echo of the ``hclk`` reset state
     - level
     - 2
   * - ``clk``
     - ``hclk``
     - presented fault-pending level, with the held record
     - level with held data
     - 2
   * - ``hclk``
     - ``clk``
     - acknowledge of the pending level (the ``fault_irq`` register)
     - level
     - 2
   * - ``tck``
     - ``clk``
     - MBIST start, and ``trst_n``
     - level (the start pulse lasts a whole ``tck`` cycle), reset synchronizer
     - at least 2
   * - ``clk``
     - ``tck``
     - MBIST running, done, and the held pass and fail bits
     - level with held data
     - at least 2
   * - pin
     - ``clk``
     - ``rst_n``
     - asynchronous assert, synchronous deassert
     - 2

Memory BIST
-----------

Memory BIST runs March C- on all 20 macros at the ``clk`` period, with one engine for each group. The engines run side by side and apply one operation a cycle to every macro of their group. March C- makes ten operations on each word, in six elements: write 0 in any order, read 0 and write 1 upwards, read 1 and write 0 upwards, read 0 and write 1 downwards, read 1 and write 0 downwards, read 0 in any order.

.. list-table::
   :header-rows: 1

   * - Engine
     - Macros
     - Words
     - Cycles (10 for each word)
   * - translation cache
     - 8 x ``fakeram_256x64``
     - 256
     - 2,560
   * - guest paging-structure cache
     - 4 x ``fakeram_256x64``
     - 256
     - 2,560
   * - nested TLB
     - 4 x ``fakeram_256x64``
     - 256
     - 2,560
   * - host paging-structure cache
     - 2 x ``fakeram7_128x64``
     - 128
     - 1,280
   * - span queue
     - 2 x ``fakeregfile_128x64``
     - 128
     - 1,280

A run takes 2,560 cycles plus the start crossing and the read latency, about 2,600 ``clk`` cycles (2.2 us at 1.2 GHz). A macro's read data is compared one cycle after its read edge, straight from the macro output. While a run is active every wrapper drives its macro from the engine and ignores its functional inputs, and the front end holds ``desc_ready`` low. In the last cycle of the run every unit clears all its valid bits (translation cache, walk caches, queue state, result table and region table). You start a run over the TAP only while the block is idle.

Scan
----

Scan flops replace the plain flops after the floorplan (``SDFHx1``), and the chains are stitched by location after the first global placement. Each chain holds flops of one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in shift
     - Flops (estimate)
   * - ``scan_in[0]`` to ``scan_in[6]`` and the matching ``scan_out`` bits
     - ``clk``
     - about 2,600 each
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - about 300

The scan flop has only an inverted output, so a chain inverts at every stage, and the netlist gives each chain's order and parity. Clock gates of registers take ``scan_en`` on their test enable, and the macro clock gates take a constant low. ``test_mode`` holds the synchronized core reset and the synchronized test reset inactive, so the shift clocks control every chained flop. The TAP, its ``trst_n`` flops and the reset synchronizers are in no chain. Scan flops add about 0.073 um2 to each flop (0.365 against 0.292 um2), about 13% of the cell area, which the starting utilization of 62% leaves room for.

Spare cells and metal revision
------------------------------

A fault found after the base layers are fixed is mended by a change of the signal metal alone (M1 to M7 and their vias), with gates taken from spare cells that the base layers already hold. Each copy of the block on the chip also reports its metal revision in ``ID``, so that software can tell two metal revisions of one base apart.

Spare groups
~~~~~~~~~~~~

Spares come in groups, and every group holds every kind below. The cells are regular-threshold flavours of kinds that the synthesized netlist already uses, so the SLVT share does not grow. The kit has no 2:1 multiplexer cell, so an ``AO22x1`` with one of the inverters on its select serves as one.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Area in a group (um2)
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 4
     - 0.350
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 4
     - 0.350
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 4
     - 0.233
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 2
     - 0.233
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 2
     - 0.233
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - 0.262
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 2
     - 0.204
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 0.729
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 0.087
   * - hold ties
     - ``TIELOx1_ASAP7_75t_R``, one for each of the 22 spares with inputs
     - 22
     - 0.962

A group thus holds 24 spares and 22 hold ties in 3.65 um2. Groups start on a grid of seven by seven points over the 198.72 um core, 28.39 um apart, which is the fewest points that keep them within 30 um of each other. Each group goes to the point of the rows nearest to its grid point within the grid point's own square, so a grid point over a macro moves its group to the rows beside that macro. A point of the rows can then lie more than 20 um from every group, where a square is mostly macro or at the corners of the core, so groups are added at the point of the rows farthest from any group until none is more than 20 um from a group's centre. The cells of a group take the free sites nearest to its centre, within eight rows of it, which spreads a group over about 2 um up and down and 3 um along the rows. No standard cell is therefore more than about 25 um in a straight line from a spare of each kind, which is about 30 um along the axes that wires follow. Every region of rows holds groups: the west strip, the lookup and walk-cache channels, the band above the columns and the strip between the host-cache macros.

On the release 1.1 netlist (79,911 cells of 11,838 um2) the grid gives 49 groups and the farthest-point step two more, 51 groups with 1,224 spares and 1,122 hold ties, 186 um2 with the revision ties' partners. That is 1.6% of the synthesized standard-cell area and 1.27% of the other standard cells of the final layout. The spares raise the starting utilization of the netlist from 61.7% to 62.2%. They are regular-threshold cells, so they lower the SLVT share that the floorplan check judges by about a tenth of a point, and the spare report gives the share with and without them. ``make spare-report`` gives the count, the area and the farthest standard cell from a spare of each kind, and fails when a cell lies over 25 um from a kind or the area leaves 1 to 2%.

Holding spares inert
~~~~~~~~~~~~~~~~~~~~

Every input of a spare, the clock, data, scan input and scan enable of a spare flop too, is tied low by a ``TIELOx1`` of its own beside it, and every output is left open. A spare flop is therefore on no clock tree, and the scan stitching leaves every instance named ``spare_*`` out of the chains. The spares and their ties are inserted in the floorplan stage, after the taps and the power grid and before global placement, and are placed ``LOCKED``, so that no later stage moves them. Each spare but the flops, each hold tie and each hold net is marked do-not-touch, so that no repair resizes, buffers or removes them. The flops are not marked, because the clock tree builder stops on a flop that is.

Names follow ``spare_gNN_KIND_I`` for a spare, with ``_hold`` appended for its tie and ``_low`` for its tie net, and ``spare_revision_B`` for the partner of revision bit B. A query for ``spare_*`` finds them all.

Metal revision
~~~~~~~~~~~~~~

``ID[11:8]`` holds the metal revision and ``ID[15:12]`` the version, which counts base layers (2 from release 1.4). Each revision bit is driven by its own tie cell in the revision wrapper (``u_metal_revision``), chosen by the top's ``METAL_REVISION`` parameter. Synthesis keeps the wrapper as a module of its own, so no constant passes its port and the register read logic keeps a real input for each bit. Each bit is a tie cell instance of its own in the wrapper, so no two bits can share a tie. The floorplan stage places the four ties side by side near the ``ahb_rdata`` pins, ``LOCKED`` and marked do-not-touch, each with a tie cell of the other value (``spare_revision_B``) beside it, so that setting a bit to the other value moves the loads of its net from one tie to its neighbour. The spare report fails unless each bit has its tie and partner of opposite values within 1 um, both fixed, and exactly one of the two drives the read logic. That is a change of wires only. Release 1.0 read ``0x01`` in ``ID[15:8]`` and has no revision field, and release 1.1 reads metal revision 0. The interface gives the values of ``ID[15:8]`` by release.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change is a short script of rewiring commands, applied by a stage of its own to the final routed database of a release. It may connect and disconnect pins and take the free spare of a kind nearest to a given cell, and it stops with an error on any change that would add, remove, move or resize a cell. The stage removes the wires of each net whose pins changed, routes those nets again, runs the router's rule check, fills and writes the GDS, its own database and netlist. The stage takes the nearest free spare of a kind from whichever group holds one, so a change that needs more of a kind than the nearest group holds takes the next group's. A change that needs a kind which no spare provides, a new or resized cell, or gates whose timing misses on the nearest free spares, is a new base, and a new base raises the version in ``ID[15:12]``. A spare flop that a change uses stays out of the scan chains, so scan does not test it. Equivalence is judged against the RTL synthesized with the change, and sign-off compares the layout with the release database, which keeps the base layers, the pins, the outline and the supply layers M8 and M9 with their vias.

Power grid
----------

The package fixes bumps on M9 at a 50 um pitch, with VDD and VSS alternating in a checkerboard, so each VDD bump has four VSS neighbours. The array is centred on the die, and every pad lies inside the die. The 16-walker die of 196.56 um takes four columns and four rows at 23.28 um + 50 um x n, and a bump is VDD where its row and column numbers add up to an even number.

.. list-table::
   :header-rows: 1

   * - Row (y)
     - x = 23.28
     - x = 73.28
     - x = 123.28
     - x = 173.28
   * - 3 (173.28)
     - VSS
     - VDD
     - VSS
     - VDD
   * - 2 (123.28)
     - VDD
     - VSS
     - VDD
     - VSS
   * - 1 (73.28)
     - VSS
     - VDD
     - VSS
     - VDD
   * - 0 (23.28)
     - VDD
     - VSS
     - VDD
     - VSS

The flow writes the map from the die it builds and stops when it differs from the committed map.

Limit
~~~~~

Static drop is linear in load current. A drop of at most 3% of the supply at 1.25 times peak power is therefore a drop of at most 3 / 1.25 = 2.4% at peak power, and the sign-off check judges 2.4% at the workload's power. At the SS supply of 0.63 V that is 15.1 mV at peak and 18.9 mV at 1.25 times peak. The block is hardened as one level, so it takes the whole limit, counted from its bump pads. The drop in the package and the bumps comes on top and is the chip's.

Power
~~~~~

The grid is sized before placement from the bump sites and from this first estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Peak
     - 1.25 times peak
   * - 20 macros at 3 mW each, taken as accessed every cycle
     - 60 mW
     - 75 mW
   * - Logic and clock tree (estimate)
     - 70 mW
     - 87.5 mW
   * - Block
     - 130 mW
     - 162.5 mW
   * - Supply current at 0.63 V
     - 206 mA
     - 258 mA
   * - Current through each of the 8 VDD bumps
     - 26 mA
     - 32 mA

130 mW on the 0.0386 mm2 die is 3.4 W/mm2. The logic alone spreads 70 mW over the 23,800 um2 of core outside the macros (2.9 W/mm2). The macros are denser, because each draws its 3 mW over a small area: 4.3 W/mm2 for a 256x64 macro, 8.3 W/mm2 for a 128x64 macro and 10.7 W/mm2 for a queue macro. The workload run of the testbench (four streams walking transposed tensors, one row per 4 KB page, with VMIDs alternating so that the walk caches thrash) gives the activity for the real figure.

Layers
~~~~~~

M8 and M9 carry power only and signals use M2 to M7. Straps are given as width and pitch of one VDD and VSS pair.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Core grid
     - Over every macro
     - Signal tracks taken
   * - M1
     - along the rows
     - 0.018 um rails on every row
     -
     - rails only
   * - M2
     - along the rows
     - 0.018 um rails over the M1 rails, joined to M1 and to M5
     -
     - rails only
   * - M5
     - vertical
     - 0.12 um at 2.16 um
     - 0.12 um at 2.16 um, across the macro's M4 supply pins
     - 21%
   * - M6
     - horizontal
     - 0.288 um at 4.32 um
     - 0.288 um at 4.32 um
     - 19%
   * - M7
     - vertical
     - 0.544 um at 5.4 um
     - 0.544 um at 4.32 um
     - 24% (30% over macros)
   * - M8
     - horizontal
     - 1.5 um at 5.0 um, a VDD and a VSS strap across every bump row
     -
     - power only
   * - M9
     - vertical
     - 1.5 um at 5.0 um, a VDD and a VSS strap across every bump column
     -
     - power only

Sign-off feeds each rail at points on its own M9 straps within the 16 um pads of its bumps. Fed at one point for each bump, the M8 and M9 mesh alone would drop about 30 mV at 1.25 times peak in this estimate, which is over the limit, so the pad's width counts.

Drop estimate
~~~~~~~~~~~~~

The mesh was estimated as a resistive sheet fed at the pads, with the macros' and the logic's current at 1.25 times peak where the floorplan puts them. M8 and M9 have about 0.4 ohm a square, and each rail takes 40% of both layers, so the mesh acts as a sheet of 1.0 ohm a square. The layers below were estimated strap by strap from the kit's resistances, with a strap fed from both ends over one pitch of the layer above, and two cuts at each via.

.. list-table::
   :header-rows: 1

   * - Part
     - Drop at 1.25 times peak
   * - M8 and M9 mesh, from the pads to the farthest point (a die corner whose nearest bump is of the other rail)
     - 10.1 mV
   * - M7 straps and their vias to M8
     - 0.2 mV
   * - M6 straps and their vias to M7
     - 0.6 mV
   * - M5 straps and their vias to M6
     - 0.9 mV
   * - M1 rails and their via stacks to M5
     - 1.0 mV
   * - Total
     - 12.8 mV (2.0%), against 18.9 mV (3%)

At peak power that is 10.2 mV (1.6%) against the 2.4% limit, so the grid holds a peak power of up to about 130 x 15.1 / 10.2 = 190 mW. The rails and the vias between M1 and M6 grow with the square of the M5 and M6 pitches. At 10.8 um for both the layers below M7 would drop about 13.6 mV and the total would be over the limit, so those pitches stay near 4.32 um.

The grid as built differs from this estimate in three ways, each for a reason that a run showed. The M5 straps stand at 2.16 um and the M7 straps at 5.4 um, because the placed layouts estimated over 2.4% with the wider pitches (runs/grid_sizing.rst). The M8 and M9 straps are 1.5 um wide, because 2.0 um straps at a 5.0 um pitch leave less than the 1.0 um spacing that the technology asks at that width. The rails are doubled on M2, because via stacks straight from M1 to M5 broke DRC rule V1.S.3 beside the cells' pin vias (runs/signoff.rst). With free macro clocks sign-off measured 2.95% on VDD and 3.28% on VSS at the workload's power, over this estimate, because it counted each macro at about 6.4 mW and not 3 mW: the clock-pin energy of the macro's Liberty on every cycle, and 3 mW more. The macro clocks are therefore gated by their access enables (Clocks), and sign-off then measured 1.51% on VDD and 1.86% on VSS (runs/ir_drop.rst).

Straps over the macros
~~~~~~~~~~~~~~~~~~~~~~

A macro draws its current over a small area, so the straps over it are sized from its own current. A queue macro at 1.25 times peak draws 3.75 mW / 0.63 V = 5.95 mA over 8.36 um x 33.6 um. The macro grid is placed relative to each macro, so a 2.16 um pitch puts at least three VDD and three VSS M5 straps across the 8.36 um width of the narrowest macro, and a 4.32 um pitch puts at least two M7 straps of each rail over it. The via at each crossing of an M5 and an M6 strap over a queue macro then carries about 0.2 mA, and each such via array has at least four cuts to keep its step near 0.6 mV. Over a queue macro the straps add about 2 mV to the drop of the mesh at that place, which is within the margin above.

Drop reports
~~~~~~~~~~~~

``make ir-report`` gives the drop of each rail at 1.25 times peak power on the final layout, with the bump map that it used, in ``build/ir/VDD.rpt``, ``build/ir/VSS.rpt`` and ``build/ir/bumps.map``. Peak power there is each macro at 3 mW and the logic at 0.2 transitions per clock period on every input and register, which is over twice the logic power of the workload run. Each rail is fed at the crossings of its bump's own M8 and M9 straps under the pad, the same points that the sign-off configuration lists, and the report fails when a rail drops more than 3% of the 0.63 V supply.

Layout stages
-------------

Each stage below is a make target that reads the database of the stage before it and writes its own under ``build/``. A stage runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``floorplan``
     - core and die, macros, pins, power grid, spare cells with the metal revision ties, and scan flops
   * - ``place``
     - placement, scan chains stitched by location, timing in each mode
   * - ``cts``
     - clock trees with the macro clocks on the register tree, then repair of limits, setup and hold at SS and FF
   * - ``route``
     - global routing, the same repairs on the global routes, detailed routing on M2 to M7
   * - ``eco``
     - repair on extracted wires, where the routed layout misses timing or a limit
   * - ``final``
     - fill, GDS and picture
   * - ``metal-eco``
     - a metal-only change of a release, which reads the release's final database: the change script, the changed nets routed again, the router's rule check, fill, GDS and picture

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The ``eco`` stage times the routed layout on wires extracted with the kit's rules, in every mode at SS and FF. Both corners take the same parasitics, since the kit has one set of rules, and each scene reads them for itself. Slew and load violations are counted with ``scan_en`` and ``test_mode`` free, as sign-off judges them on every net. When no scene misses setup, no hold slack is under 5 ps and no pin breaks a limit, the stage changes nothing, says so in its log and saves the routed layout as it is.

Otherwise it repairs only the kinds of miss that it found: limits first, then setup, then hold, with 5 ps of setup, 5 ps of hold and a tenth of every slew and load limit. Hold keeps less than the 15 ps of the earlier stages, because the stage already times extracted wires, on which sign-off read the fast corner about 3 ps lower, and because a margin pads every endpoint under it, not only the one that missed. The cells that the repair left alone are locked while the new, resized and moved cells are legalized, so no other cell moves. The wires of every net whose pins changed or moved are removed, and those nets are routed again, first globally and then in detail. The gaps in the rows are filled. The router's rule check then runs on the whole layout, and the stage fails on any violation that it finds. Extraction also stops the stage on an open or a short.

The log gives one line for each mode and corner before the repair (``timing eco_before``) and after it (``timing eco``), with setup WNS and TNS, hold WNS and TNS, and the counts of slew and load violations. One more line counts the cells added, resized, moved and removed and the nets routed again, or says ``changes none``, and ``changes.rpt`` names each of them. CI runs the flow through this stage, and ``flow/check_route.tcl`` then fails on a router violation or a negative slack in the stage's log that ``signoff/pending`` does not list. ``make eco-bad-input`` lays a ground wire of half the minimum width on a copy of the routed layout, and the stage and that check must both fail on it.

Speed grade at 1.4 GHz
----------------------

A second grade of the block runs ``clk`` at 1.4 GHz (714 ps) for a faster part of the chip. It has the same function, cycle for cycle wherever the ports and registers show it, in the same outline (203.04 um square), with the same pins, bump map, level name, clocks, modes and ports, so the chip floorplan takes either grade in the same slot. ``ID`` reads the same in both grades, so software cannot tell them apart, and the chip knows which grade stands in which slot. The grade is a configuration of the same flow and RTL, built with ``make GRADE=1400`` into ``build/grade1400``.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
     - 1.4 GHz grade
   * - ``clk`` period, ``func`` and ``mbist``
     - 833 ps
     - 714 ps
   * - Outside delay of the descriptor and span ports (40% of the period)
     - 333 ps
     - 286 ps
   * - Outside delay of the AXI ports (55% of the period)
     - 458 ps
     - 393 ps
   * - Bound of every crossing and of ``rst_n``
     - 833 ps
     - 714 ps
   * - Power of each macro, accessed every cycle
     - 3 mW
     - 3.5 mW, the same energy a read
   * - Constraints
     - ``constraints/func.sdc``, ``mbist.sdc``
     - ``constraints/grade1400/func.sdc``, ``mbist.sdc``
   * - Design description, with the bench's period
     - ``design.json``
     - ``design_1400.json`` (``+period_ns=0.714``)
   * - Sign-off configuration and limits
     - ``signoff/datolite_ptw.toml``
     - ``signoff/datolite_ptw_1400.toml``
   * - Flow settings
     - ``flow/settings.tcl``
     - ``flow/settings.tcl``, then ``flow/grade1400.tcl``
   * - Build folder
     - ``build``
     - ``build/grade1400``

Everything else stays as in the 1.2 GHz grade: ``hclk``, ``tck`` and scan shift, the setup and hold uncertainty of 25 ps and 8 ps (jitter does not scale with the period), the AHB-Lite and ``fault_irq`` budgets of 1.0 ns, the scan constraints, the drop limit, the outline goal and the throughput goals. ``flow/grade1400.tcl`` holds only the settings that a section below gives a reason for. The testbench is the same, run at ``+period_ns=0.714``. It counts in cycles, with a memory latency of 150 cycles, so you should see the same figures as in the 1.2 GHz grade (1.00 cycle per span on hits and 316.7 cycle-walkers on leaf misses at 9 walkers).

Timing at 714 ps
~~~~~~~~~~~~~~~~

The figures below come from two timing runs on the routed database of release 1.1 with the extracted wires of its repair stage, at SS in the ``func`` mode with the propagated tree. Run ``timing_833`` (``make path-survey SURVEY_STAGE=eco``) used the 1.2 GHz constraints and run ``timing_714`` (the same with ``SURVEY_SDC=constraints/grade1400/func.sdc``) the grade's. The endpoint counts and the cell counts by threshold below came from a one-off script on the same layout, which is not in the repository. ``timing_833`` read a worst slack of +12.7 ps where sign-off (``signoff_record``) read +20.8 ps, so both runs err about 8 ps low. Paths that start or end at a macro rest on the typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst path
     - ``timing_833``
     - ``timing_714``
   * - Span cutter, 48-bit address
     - ``gen_stream[0].u_context.cut_address[23]`` to ``cut_address[47]``
     - +12.7 ps
     - -106.3 ps
   * - Run and row address
     - ``gen_stream[0].u_context.current[113]`` to ``row_address[23]``
     - +23.2 ps
     - -95.8 ps
   * - Merge compare and pick
     - ``u_alloc.ring_read[3]`` to ``head_match[2]``
     - +50.7 ps
     - -68.3 ps
   * - Walk-cache read
     - ``u_ntlb`` tag macro of way 0 to ``response_data[0]``
     - +54.2 ps
     - -64.8 ps
   * - Lookup fill
     - ``u_lookup.fill_a_key[3]`` to ``fill_b_way[3]``
     - +59.1 ps
     - -59.9 ps
   * - L3 cycle, worst end
     - ``u_lookup.u_tag3`` to ``l3_clear[3]``
     - +87.0 ps
     - -32.0 ps
   * - L3 cycle, hit
     - ``u_lookup.u_tag1`` to ``l3_hit[1]``
     - +110.0 ps
     - -9.0 ps
   * - Descriptor input
     - ``desc_valid`` to ``u_frontend.input_entry[76]``
     - +41.6 ps
     - -30.4 ps
   * - AXI input
     - ``axi_rid[4]`` to ``u_axi.beat_select[0]``
     - +27.0 ps
     - -27.0 ps
   * - Span input
     - ``span_ready`` to ``u_queue.total[2]``
     - +89.0 ps
     - +17.0 ps
   * - Descriptor and span outputs
     - ``u_reset_sync.stage[1]`` to ``desc_ready``
     - +120.7 ps
     - +48.7 ps
   * - AXI output
     - ``u_axi.address_line[18]`` to ``axi_araddr[24]``
     - +151.1 ps
     - +97.1 ps
   * - Crossings and core reset, worst of five bounds
     - ``u_regs.record_core[35]`` (``clk``) to ``rdata_q[3]`` (``hclk``)
     - +430.5 ps
     - +311.5 ps
   * - Whole block
     - 2,634 of about 40,600 endpoints miss, TNS -57.1 ns
     - +12.7 ps
     - -106.3 ps

A path inside ``clk`` loses the 119 ps by which the period shrinks. A port path loses less, because the neighbour's share shrinks with it: 475 - 403 = 72 ps for the descriptor and span ports, and 350 - 296 = 54 ps for AXI. Of the 2,634 endpoints that miss, 1,099 miss by more than 20 ps, 130 by more than 60 ps and 20 by more than 80 ps. Those 20 all lie in the front end, 17 of them in the cutter and address registers of the stream contexts and 3 in the generator's span length.

The L3 cycle keeps its macro read, wire and 62-bit tag compare in one cycle, because the hit bound of five cycles leaves no room for another stage.

.. list-table::
   :header-rows: 1

   * - Part of the L3 cycle
     - 1.2 GHz grade
     - 1.4 GHz grade
   * - Period
     - 833 ps
     - 714 ps
   * - Setup uncertainty
     - -25 ps
     - -25 ps
   * - Macro clock-to-output with its 10% derate
     - -240 ps
     - -240 ps
   * - Offset between the macro clock pin and the L3 register, as measured after the reconvergence credit
     - -41 ps
     - -41 ps
   * - Setup of the L3 register, a scan flop, as measured
     - -41 ps
     - -41 ps
   * - Left for the wire, the compare and the hit logic
     - 486 ps
     - 367 ps

The offset is not half the skew limit: two sinks of one tree can stand the whole limit apart, and
the derates widen that on the branches that they do not share. On the release 1.1 layout at
714 ps the register of way 1 was clocked 41 ps before its macro after the credit, and the scan
flop of ``l3_clear[3]`` needed 37.2 ps of setup, so both are taken at 41 ps (DR-41). The worst L3
end is way 3, whose tag macro ``u_lookup.u_tag3`` stands at the top of its column about 60 um from
its ``l3_clear[3]`` register: its path from the macro output took 413.2 ps there and missed by
32.0 ps. On the grade's routed layout the same path takes 323.7 ps and keeps +58.9 ps (``make
path-survey GRADE=1400 SURVEY_STAGE=eco``, group ``l3_tag``).

In ``timing_714`` the hit path of way 1 takes 390.5 ps from the macro output to the ``l3_hit[1]`` register, 23.5 ps over the 367 ps. It misses by 9.0 ps only, because its register's setup is 26.5 ps, not 41, while its clock arrives 51 ps before the macro's (41 ps after the reconvergence credit). The compare runs through seven regular-threshold cells of the smallest size, so sizing and threshold choice can mend it.

An AXI output has 714 - 393 - 25 - 30 = 266 ps for its register and buffer, which is why every AXI output leaves from a register in the north band. ``axi_araddr[24]`` takes 172.4 ps from the clock pin of ``u_axi.address_line[18]`` to the pin (clock-to-output 82.3 ps, an inverter and the output buffer), so the AXI outputs keep 97.1 ps at 714 ps. The AXI input that misses decodes ``axi_rid`` into ``beat_select`` through its input buffer and five gates, four of them already super-low threshold, and has to be mended by sizing and placement near its pins.

The span cutter's 48-bit address arithmetic and the run address, which set the period of the 1.2 GHz grade after placement (runs/placement.rst), set this one first. The cutter path has 24 stages, 15 of them already super-low threshold, and it misses by 106.3 ps, which threshold choice can no longer give. It needs synthesis aimed at 714 ps, which builds the adder for that period, and sizing after it. The lookup fill path, which was the worst ``mbist`` path after placement, misses by 59.9 ps. The crossings keep their bound of one ``clk`` period, now 714 ps. That is still far less than the two ``hclk`` edges of their handshakes, and the worst of them keeps 311.5 ps.

Closure
~~~~~~~

The grade is closed by implementation first, in this order.

.. list-table::
   :header-rows: 1

   * - Step
     - What changes for 714 ps
   * - Synthesis
     - aims at 714 ps with the grade's functional constraints at high effort, which also builds at medium and keeps the better, mixes the regular, low and super-low thresholds as in the 1.2 GHz grade, and keeps the same registers and wrappers
   * - Threshold choice
     - SLVT stays at most 25% of the cells, which the floorplan check judges (5.5% of 89,545 placed cells in release 1.1)
   * - Placement
     - timing-driven, with setup repair, as in the 1.2 GHz grade
   * - Clock tree
     - the same tree and bounds, insertion at most 380 ps and skew at most 60 ps at SS, as the neighbours' trees fix them
   * - Hold
     - repaired at FF with the same margins, 15 ps after the tree and 5 ps after routing, for more fast cells

``timing_714`` found 10,587 cells on the 2,634 failing paths, 8,752 of them regular or low threshold. Even if every one of them became super-low threshold, SLVT would rise from 4.87% of the 97,869 cells of the release 1.1 layout (``make spare-report``), about 4,770 cells, to (4,770 + 8,752) / 97,869 = 13.8%, about half of the limit. The threshold limit therefore leaves synthesis and repair free to use super-low threshold on every path that needs it.

The tree does not depend on the period. Release 1.1 gave 315.0 ps of insertion and 27.3 ps of skew at SS, and 179.5 ps and 15.8 ps at FF (``make clock-check``), and the grade builds it with the same bound of 25 ps for the tree builder and the same macro clock gates. Only the share of the period that the skew takes grows, from 3.3% to 3.8%.

Hold does not depend on the period either, but faster cells shorten the short paths too. Release 1.1 held +10.7 ps at FF (``signoff_record``) with 7,213 hold buffers in its final netlist (4,681 ``BUFx2`` and 2,532 ``BUFx4``, both regular threshold, 599 um2). The grade is planned with up to half as many again.

An RTL change is made only for a path that a timing report shows no implementation step can mend. The change must keep the hit within five cycles of its generation and the merge check in one cycle, keep the throughput goals and leave ``ID`` unchanged. Of the paths above, only the cutter and the run address lie ahead of G, where a stage of their own would not lengthen the hit bound. The merge compare and the L3 cycle have no such room. Because both grades share the RTL, both are then built again and signed off.

Power and grid
~~~~~~~~~~~~~~

Power scales with the clock. The macros' allowance and the dynamic power of the libraries grow by 1400 / 1200 = 7/6, and leakage stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade, measured
     - 1.4 GHz grade, derived
   * - Macro allowance of the limits, 20 macros
     - 60.0 mW
     - 70.0 mW
   * - Dynamic library power at the workload, macros and logic
     - 34.48 mW
     - 40.23 mW
   * - Leakage
     - 3.27 mW
     - 3.27 mW
   * - Workload (``signoff_record`` power)
     - 97.75 mW
     - 113.5 mW
   * - Peak logic, 0.2 transitions per clock period (``make ir-report``)
     - 61.18 mW
     - 71.38 mW
   * - 1.25 times peak with the macros
     - 151.47 mW
     - 176.7 mW

The larger and faster cells of the grade add leakage, upsized loads and hold buffers. With about 5% more logic power the workload comes near 115 mW and 1.25 times peak near 181 mW, and the drop below is taken at those figures. Peak logic is scaled whole, leakage with it, which errs high.

Macros and logic scale by the same factor, so the current keeps its map over the die and the drop scales with the total power.

.. list-table::
   :header-rows: 1

   * - Rail and case
     - 1.2 GHz grade, measured
     - 1.4 GHz grade on the 1.2 GHz grid
     - Limit
   * - VSS at 1.25 times peak (``make ir-report``)
     - 16.41 mV, 2.605% at 151.47 mW
     - 19.63 mV, 3.12% at 181 mW
     - 3%, 18.9 mV
   * - VDD at 1.25 times peak
     - 11.45 mV, 1.818%
     - 13.70 mV, 2.17%
     - 3%
   * - VSS at the workload (``signoff_record`` ir)
     - 11.89 mV, 1.887% at 97.75 mW
     - 13.99 mV, 2.22% at 115 mW
     - 2.4%, 15.1 mV
   * - VDD at the workload
     - 9.39 mV, 1.491%
     - 11.05 mV, 1.75%
     - 2.4%

At 176.7 mW alone the VSS drop already reaches 2.605 x 7/6 = 3.04%. The worst point is the host-cache data macro in the north-east corner, about 55 um from its nearest VSS bumps. The grid must cut the drop there by at least 3.7% (from 19.63 to 18.9 mV), and it is sized for about 10% (17.6 mV, 2.8%) to leave room for the grade's measured power. The sign-off check at the workload keeps its limit of 2.4% per rail, and the project's drop report keeps 3% at 1.25 times peak.

The bumps stay where the package puts them, and the feed points with them. The M8 and M9 meshes already take 30% of their layers for each rail, against the 33% that the spacing rules allow, and a wider mesh gained nothing in runs/grid_sizing.rst. The change is therefore below M8, in straps that take signal tracks on M5 to M7. The gains below were estimated on the 213.84 um die of the elaborated design, whose worst point lay in the south-west corner, so they are only a guide to this die.

.. list-table::
   :header-rows: 1

   * - Change below M8
     - Signal tracks taken
     - Gain in runs/grid_sizing.rst
   * - M7 straps of the core grid at 4.32 um in place of 5.4 um
     - M7 from 24% to 30%, vertical
     - VSS 17.2 to 16.6 mV (3.5%), VDD 13.2 to 12.9 mV
   * - M5 straps 0.216 um wide in place of 0.12 um, at 2.16 um
     - M5 from 21% to about 30%, vertical
     - 0.8 mV on each rail (VSS 4.7%, VDD 6%)
   * - M6 straps at 2.16 um in place of 4.32 um
     - M6 from 19% to 38%, horizontal
     - VSS 19.1 to 17.7 mV (7%), VDD 15.0 to 13.8 mV
   * - More M5 and M7 straps over the macros at the die edge
     - M5 and M7 over those macros only
     - not measured (runs/ir_drop.rst)
   * - M8 and M9 straps of 2.0 um at 6.25 um
     - none
     - none

The vertical options come first. After repair, release 1.1 left 15 gcell edges over their adjusted capacity, every one of them horizontal and beside the translation-cache columns (x near 63 um and 85 um), so M6 is the costliest layer to take tracks from. The straps over a macro grow with its current. A queue macro at 1.25 times peak now draws 4.375 mW / 0.63 V = 6.94 mA in place of 5.95 mA, and each via array of an M5 and M6 crossing over it carries about 0.23 mA in place of 0.2 mA, which its four cuts still carry. The options are measured on the placement of the 1.2 GHz grade.

The options were then measured on this die (runs/grid_1400.rst, ``make grid-study``): the grid of
release 1.1 was rebuilt with each variant on the routed layout of release 1.1 and solved at the
grade's power, 176.59 mW at 1.25 times peak. No single change gained more than 0.93 mV on VSS, and
about 2.1 mV are needed, so the grade takes three changes whose gains add.

.. list-table::
   :header-rows: 1

   * - Straps
     - 1.2 GHz grade
     - 1.4 GHz grade
     - Tracks taken
   * - M7 of the core grid
     - 0.544 um at 5.4 um
     - 0.544 um at 4.32 um
     - 28.5% of M7 in place of 22.8%, over the whole core
   * - M5 of the macro grid
     - 0.12 um at 2.16 um
     - 0.12 um at 1.08 um
     - 35.6% of M5 in place of 17.8%, over the macros only
   * - M6 of the macro grid
     - 0.288 um at 4.32 um
     - 0.544 um at 4.32 um
     - 28.5% of M6 in place of 16.7%, over the macros only
   * - Drop at 1.25 times peak, VDD and VSS
     - 13.36 mV (2.120%), 19.14 mV (3.038%)
     - 12.53 mV (1.988%), 17.00 mV (2.699%)
     -

Over the rows only M7 gives up tracks, and M2 to M6 keep theirs, so the horizontal M6 over the
translation-cache columns is untouched there. The estimate was solved at 176.59 mW. Scaled to the
181 mW that this section takes for the grade, it reads 17.00 x 181 / 176.59 = 17.42 mV (2.77%),
within the 17.6 mV aimed at and 0.23 points under the 3% limit, so the grade's own layout is judged
by ``make ir-report`` and by sign-off at the workload. The chosen straps go into ``flow/grade1400.tcl``, so the 1.2 GHz grade
keeps its own grid.

Area and routing
~~~~~~~~~~~~~~~~

The outline is the 1.2 GHz grade's, so upsized cells, hold buffers and straps must fit in the same core of 198.72 um (39,490 um2). The straps take no sites, only tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade, release 1.1
     - 1.4 GHz grade, expected
   * - Macros
     - 12,520 um2
     - 12,520 um2
   * - Synthesized cells at the floorplan
     - 11,838 um2, 61.7% starting utilization
     - about 12,190 um2, 62.6%
   * - Repair of the paths that miss 714 ps
     -
     - about 500 um2
   * - Hold buffers
     - 599 um2
     - about 900 um2
   * - Routed standard cells
     - 15,018 um2
     - about 16,170 um2
   * - Routed utilization
     - 27,538 um2, 69.7%
     - about 28,690 um2, 72.6%
   * - Standard cells over the core outside the macros
     - 55.7%
     - about 60%

The 1.2 GHz grade grew by 3,180 um2 from its start to the routed layout, with scan flops, spares, taps, the tree, repair and hold buffers. Those stay the same in the grade except for three estimates. Synthesis at 714 ps adds about 3% (350 um2). Sizing and buffering of the 10,587 cells on the failing paths, about 1,320 um2 at 0.125 um2 a cell, adds about 40% of their area (500 um2). Hold buffers grow by half (300 um2). That is about 1,150 um2, so the grade is expected to route at about 73%. At about 60% outside the macros, the standard cells reach on average the local density for which the west strip was sized (Strips and channels). The west strip holds the front end, where most of the repair falls, so it is the first place to watch. The measured utilization comes from the grade's runs and goes into runs/.

Routing demand is taken to grow with the cell area, by 8%. The table gives the signal wire of release 1.1 (``signoff_record`` routing) as a share of the tracks that the straps leave free over the whole core.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks per um
     - Straps
     - Release 1.1
     - Grade, straps as today
     - Grade, with the option on that layer
   * - M5
     - 20.8
     - 21%
     - 132,667 um, 20.4%
     - 22.1%
     - 24.9% (0.216 um straps)
   * - M6
     - 15.6
     - 19%
     - 88,494 um, 17.7%
     - 19.2%
     - 25.0% (2.16 um pitch)
   * - M7
     - 15.6
     - 24%, 30% over the macros
     - 62,375 um, 13.7%
     - 14.8%
     - 15.6% (4.32 um pitch)

Global routing keeps back a quarter of every layer, so on average every option leaves room to spare. The limit is local, in the channels. The lookup channel carries about 300 wires along it on M3, M5 and M7. With 0.216 um M5 straps and M7 at 4.32 um those layers leave 27.8 + 14.6 + 10.9 = 53.3 tracks per um free, so 8% more wires at half use need 324 / 26.7 = 12.2 um of the channel's 16.16 um.

Spares and metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has the spares and the metal revision ties of release 1.1, inserted by the same floorplan stage on the same outline: 51 groups with 1,228 spares and 1,122 hold ties (186.1 um2) and the four revision ties beside the ``ahb_rdata`` pins. The spares are regular-threshold cells, so they lower the SLVT share. A metal-only change runs on the grade's own final database in ``build/grade1400``. Since ``ID`` does not tell the grades apart, a change is made in both grades with the same revision number, so that one value of ``ID[15:8]`` names one function in either grade. A spare gate is slower than the cell that repair would choose, and a path at 714 ps has less slack to give, so a change whose timing misses on the nearest free spares is a new base, as in the 1.2 GHz grade.

Metal revision 1: fault interrupt enable
----------------------------------------

Release 1.3 adds ``IRQ_ENABLE`` (doc/interface.rst, Fault interrupt enable), so that software can poll ``STATUS`` for faults with ``fault_irq`` held low, for example while it mends the tables of several streams. The base layers of release 1.2 are fixed in both grades, so the change is made in signal metal alone, on the spare cells of each grade's base, and both grades read ``ID[15:8]`` = 0x11. Nothing else in the function changes.

Logic
~~~~~

Release 1.3 made the change as RTL in ``eco/metal_revision_1.patch``, which make applied to a copy of ``rtl/``; release 1.4 holds it in the RTL. The mask acts at the port: ``fault_irq`` is ``fault_irq_q`` AND ``fault_enable``. ``fault_irq_q`` stays as it is, because it is also the acknowledge of the pending level that the core synchronizes back. Gating its input would hold that acknowledge low, so a retry or abort with the enable at 0 would never complete. ``STATUS``, the fault registers, retry, abort and the rule that every fault is reported once are unchanged. The gate can pulse briefly when both registers change at the same edge, because the enable's output comes straight from its flop and the interrupt register's through the released inverters. The chip samples ``fault_irq`` on ``hclk`` and the port's 1.0 ns budget covers the settled level, so the interface requires it to be sampled on ``hclk``. A third flop that registers the AND would remove the pulse, at the cost of a third spare flop and a register that the plan does not otherwise need.

The register port decodes the address phase and registers its response, read data and write strobes, and it keeps no copy of the address. A write to ``IRQ_ENABLE`` therefore needs a register of its own that marks the data phase (``irq_enable_write``), as ``argument_write`` does for the arguments, besides ``fault_enable`` itself. The change uses two flops.

.. list-table::
   :header-rows: 1

   * - Register or pin
     - Next state or value
   * - ``irq_enable_write``
     - ``hresetn`` AND ``readyout_q`` AND NOT ``command_wait`` AND a 32-bit write transfer to 0x008
   * - ``fault_enable``
     - 1 while ``hresetn`` is low, else ``ahb_wdata[0]`` when ``irq_enable_write``, else itself
   * - ``readyout_q``, ``resp_q``
     - as before, except OKAY with no wait state for a 32-bit transfer to 0x008
   * - ``rdata_q[0]``
     - as before, OR ``fault_enable`` (or ``ahb_wdata[0]`` during the data phase of a write to it) on a read of 0x008
   * - ``fault_irq``
     - ``fault_irq_q`` AND ``fault_enable``

For a 32-bit transfer to 0x008 the released logic gives ERROR, so its ``readyout_q`` input is 0 and its ``resp_q`` input is 1, and its read data is 0. The change therefore ORs the acceptance into the first, masks the second with it and ORs the enable into ``rdata_q[0]``, in front of the three flops, and leaves the released logic as it is. The spare flops are SDFHx1 scan flops without reset, so the value that ``hresetn`` gives ``fault_enable`` is formed in logic, synchronously, as every ``hclk`` register of the block takes ``hresetn``.

Spare mapping
~~~~~~~~~~~~~

The change script, ``eco/metal_revision_1.tcl``, serves both grades. It finds its nets by query: the ports, the register instances of ``u_regs`` and their pins, the buffer trees that the ports and ``hclk`` drive, and the driver of ``fault_irq``. It never names a synthesized net. It builds the logic above from the spare kinds that the base holds (``nand2``, ``nor2``, ``inv``, ``ao22`` and ``flop``; an ``ao22`` with its second pair left on its tie serves as an AND, and one with each pair on one net as an OR), taking for each gate the nearest free spare to the register that the gate feeds. The stage refuses a change that adds, removes, moves or resizes a cell or needs a spare that the base lacks (Metal-only changes). The decode of the address phase is an AND of 22 terms of the AHB inputs and of the response registers, so most of the spares are its tree. The counts of each grade and the places of its spares are in runs/metal_eco.rst.

Each input is taken from the net of its buffer tree whose driver is nearest to the register logic, so that the new gates get the delay that hold repair gave the released paths from the same port. The data path from the AHB inputs to the five flops is then the released path or a few spare gates longer.

Clock and test
~~~~~~~~~~~~~~

The two flops' clock pins join the ``hclk`` tree at the leaf net whose driver is nearest to each flop, so their arrival is within a few picoseconds of the other ``hclk`` registers around them. ``fault_enable`` becomes a port register of ``fault_irq``, and its skew to the other port registers of ``hclk`` is judged by the sign-off command. Hold is judged at FF on the changed layout.

Their scan enable and scan input stay on their ties, and they stay off the scan chains, so scan does not test the two flops, the gates in front of them or the gate at ``fault_irq``. The gates in front of ``readyout_q``, ``resp_q`` and ``rdata_q[0]`` feed scan flops and are tested with them. The scan shift check is told which spare flops the change uses, and fails on any other spare flop that is clocked. Memory BIST does not use the ``hclk`` registers, so its function is unchanged, and the ``mbist`` mode times the new paths as ``func`` does.

Timing
~~~~~~

The new paths are on ``hclk`` at 2.0 ns, with the 1.0 ns budgets of the AHB-Lite ports and ``fault_irq``. The longest starts at an AHB input, 1.0 ns after the edge, and runs from the input buffer at the south edge through the decode tree into ``rdata_q[0]``, ``readyout_q``, ``resp_q`` or ``irq_enable_write``. The tree of 18 terms is five two-input levels deep, and with the inverters that join terms of unlike sense, the size and read terms and the final ``ao22`` a path passes about nine spare gates. The nearest groups hold four ``nand2`` and four ``nor2`` each, so the tree spreads over three or four groups about 26 um apart. A spare ``NAND2x1`` or ``NOR2x1`` driving such a hop takes about 80 to 120 ps at SS, so the path takes about 0.8 ns of the 0.975 ns left after the uncertainty, the input buffer and the clock insertion, and its slack is under 0.2 ns rather than the 0.6 ns that a gate delay without the wire would suggest. ``fault_irq`` adds one ``nor2`` to the released path from ``fault_irq_q``, whose ``hclk`` insertion of about 110 ps and clock-to-output take a fraction of its 1.0 ns budget. runs/metal_eco.rst gives the slack of each path at SS and FF in both grades.
