Design review of datolite_ptw
=============================

The plan of datolite_ptw was checked against its requirements by working concrete cases through it step by step, with its budgets recomputed. Each row below gives a failing case that the check showed, its severity, the fix now in the Specification of datolite_ptw (or the reason for none), and the testbench run or check that covers it. A testbench run is named by its plusargs. Every bench run named here passes in the sign-off command's bench check at 9 walkers. Figures name the run that gave them.

Rows DR-15 to DR-19 come from a second pass over the fixed plan. Rows DR-20 to DR-28 come from a review of the split at the head (DR-19) made apart from its design, and DR-29 from the testbench written for that change. Rows DR-30 to DR-40 come from a review of the plan's section on spare cells and the metal revision, made apart from its design, before the release 1.1 layout was signed off. Rows DR-41 and DR-42 come from a review of the plan's section on the 1.4 GHz grade, made apart from its design, on the release 1.1 layout timed at 714 ps and on the grade's first routed layout. Rows DR-43 to DR-52 come from a review of the plan's section on metal revision 1 (the fault interrupt enable), made apart from its design on the patched RTL in a register-block bench of its own and on the spare places of the 1.2 GHz grade's tree database, and from the testbench written for that change from the interface alone. Their bench runs are those of the patched testbench in the metal-only configurations of both grades.

.. list-table::
   :header-rows: 0

   * - high
     - The case gives a wrong translation, loses a fault or a command, or hangs the block.
   * - medium
     - The case misses a target, or stops a stream until software clears it, with no wrong data.
   * - none
     - The case shows no fault, and the row records why.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A fill took the single macro port in the cycle after a span entered G, so that span reached its queue slot at cycle 6 and broke the hit bound of five cycles.
     - high
     - A fill is registered one cycle early and stops the generator in the cycle whose L1 slot it takes. Nothing stalls a span between G and Q.
     - The hit-bound assertion in the RTL, evaluated by ``make bench-assert`` in every testbench run, among them ``+test=hits``, ``+test=leaf_miss`` and ``+test=random +seed=1``, where fills meet hits.
   * - DR-2
     - A span attached to a walk in its completion cycle, or after it, waited for a completion that had already passed, so it never became ready and the span port hung.
     - high
     - A miss slot keeps only its walker's index, and the head reads readiness from that walker's entry in the result table. The entry is written at the same edge as a walker index that comes with it.
     - ``+test=review``, with a second span attached in the completion cycle, one cycle after it and ten cycles after it.
   * - DR-3
     - The dependents count did not include the span that started a walk. A short walk then freed its walker while that span still waited, a new walk reused the walker, and the span left with another page's host address.
     - high
     - A new walk starts with a count of one. A walker is free only when its walk is done and its count is zero.
     - The scoreboard in every run, and ``+test=review`` with a two-read walk that ends behind a ten-read walk.
   * - DR-4
     - A 2 MB translation was found only through an untagged hint kept for each stream. A 2 MB region read in another order walked every span again, and a new descriptor of another ASID at the same address took a false page-size fault.
     - high
     - Way 3 of the translation cache is indexed by VA[28:21] and holds 2 MB entries. The cut comes from a 16-entry region table tagged with VMID and ASID, written only by translations that are not stale and cleared by every invalidation.
     - ``+test=pages_2m``, with rows at a stride of 2 MB + 4 KB read twice (the second pass hits at one span a cycle), and two descriptors at one address with different ASIDs and page sizes.
   * - DR-5
     - A full miss FIFO stalled the lookup pipeline. With a fault at the head and every walker held by queued dependents, an invalidation then waited for a drain that never came.
     - high
     - The generator issues a span only while the miss FIFO has a free entry for it and for every span in L1 to L4, so the pipeline always drains.
     - ``+test=review``, with a fault at the head, every walker held, an invalidation and then a retry, and the pipeline model under ``make model`` for deadlock.
   * - DR-6
     - Merging ignored the direction. A write span merged into a read walk left with a read-only page, and a read span merged into a write walk that faulted on permission faulted too.
     - high
     - A walk returns the combined permissions and faults only on codes 1 to 4. Each span checks its own direction.
     - ``+test=faults``, with a read stream and a write stream to one read-only page, in both orders.
   * - DR-7
     - A walk that started while an invalidation ran was not marked stale. It filled the old translation after the sweep had passed its set, and a later span used it.
     - high
     - From the acceptance of a command to its completion no new walk starts, and every walk in flight is stale and fills nothing.
     - The message model under ``make model``, and ``+test=invalidation`` with a miss in L3 when the command is accepted.
   * - DR-8
     - An aborted walker still matched its key, so a later span of that page attached to it and left aborted with no fault raised.
     - high
     - A walker stops accepting merges when its walk faults, and a free walker never matches.
     - ``+test=faults``, with an abort and then a new span of the same page, which faults again with a new record and interrupt.
   * - DR-9
     - The first AHB transfer after ``hresetn`` and the first ``tms`` edge after ``trst_n`` were lost in a two-flop reset synchronizer.
     - high
     - ``hresetn`` resets the ``hclk`` registers directly, since it is deasserted in step with ``hclk``. The TAP resets asynchronously on ``trst_n`` and stays out of scan.
     - ``+test=resets``, with an AHB write in the first ``hclk`` cycle after ``hresetn`` rises and a reset and IDCODE shift right after ``trst_n`` rises.
   * - DR-10
     - A reset of ``hclk`` alone while a fault was pending cleared the record and ``fault_irq``. The span port stayed stopped with nothing left to tell software.
     - high
     - The fault record and its pending level stay in the core domain. The synchronized level drives ``fault_irq`` and qualifies reads of the record.
     - ``+test=resets``, with ``hresetn`` pulsed while a fault is pending, after which ``fault_irq`` returns, the record reads back and a retry completes.
   * - DR-11
     - Each east column of five walk-cache macros was 189.6 um tall in a core of 190.6 um, and no longer fitted once fewer walkers shrank the core.
     - high
     - The east columns hold four 256x64 macros each (168 um), facing one channel. The host-cache macros go above them only where the core is at least 190.68 um tall, and otherwise stand stacked west of them. Every column must fit at 6 walkers.
     - The floorplan check at 16 and at 6 walkers, with legal macros (runs ``full_effort_high`` and ``full_6_walkers`` in runs/placement.rst, 22 of 22 items) and at 9 walkers (``place_w9``).
   * - DR-12
     - With a clock tree of 380 ps, the AXI outputs seemed to keep only 833 - 458 - 25 = 350 ps less the insertion delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the registers, because the neighbours' trees match this one and the insertion delay cancels. The skew limit holds the port registers near the mean.
     - Sign-off timing of every port budget and of the skew at port registers, at the slow and fast corners in every mode. The slack and clocks checks passed on the routed layout of 9 walkers (runs/routing.rst).
   * - DR-13
     - The walk overhead beyond the two memory reads came to about 28 cycles, which left almost no margin on one span each 300/W cycles.
     - medium
     - The nested TLB and the host cache are probed together, the allocation stage issues the first guest probe, and a read entry goes straight into its walker. The overhead must stay within 20 cycles.
     - ``+test=leaf_miss``, whose figures of cycles per span and walkers are held to the goal of at most 330 cycles for each walker: 35.18 x 9 = 316.7.
   * - DR-14
     - Each macro draws 3 mW on a small footprint, up to 10.7 W/mm2 for a queue macro, so a grid sized on the average density drops most near the queue and host-cache macros.
     - medium
     - The straps over each macro are sized from its own current, with at least two VDD and two VSS straps on M5 and M7 across every macro and multi-cut vias over the queue macros. Each macro clock is gated by the macro's access enable, because a macro draws its access energy on every clock edge.
     - The sign-off drop check on each rail at the workload's power with its bump map, and ``make ir-report`` at 1.25 times peak. With free macro clocks sign-off failed at 2.94% on VDD and 3.28% on VSS against 2.4%. With gated macro clocks it passed at 1.51% and 1.86% (run ``signoff_gated``), and the report at 1.25 times peak gave 1.72% and 2.55% against 3% (run ``ir_report_final``, runs/ir_drop.rst).
   * - DR-15
     - Software changed the host mapping of a guest physical page and wrote ``INV_PAGE`` for the guest virtual page above it. The nested TLB entry of that guest physical page carries no guest virtual address, so it survived, and a walk of another guest page that reaches the same guest physical page used the old host page.
     - high
     - ``INV_PAGE`` is defined by guest virtual page. ``INV_PAGE`` and ``INV_ASID`` also remove every entry of their VMID from the three walk caches. When a host change affects other guest virtual pages, software uses ``INV_VMID``.
     - ``+test=invalidation``, with a host mapping changed under two guest pages, ``INV_PAGE`` of one and ``INV_VMID``, and the message model under ``make model``.
   * - DR-16
     - A hit on a read-only page by a write span faulted on permission without a walker. Software mended the page, invalidated and retried, but the retry had no walk to restart, so the span port stayed stopped.
     - high
     - A hit that fails its own check (direction not allowed, or a span cut at 2 MB on a 4 KB entry) is sent into the miss FIFO as a miss, whose credit is already reserved, so it owns or shares a walker that a retry can restart.
     - ``+test=faults``, with a write span that hits a read-only page, is mended, invalidated and retried, and leaves with the new translation, and the message model under ``make model``.
   * - DR-17
     - A retry completed and the next span faulted at once. The pending level fell and rose again within the synchronizer's delay, so ``fault_irq`` never fell, the second fault looked like the first, and software read a record that changed under it.
     - high
     - After a retry or abort, the presented pending level stays low and the record unchanged until the ``hclk`` side acknowledges the low level. The command completes only then, and the next fault is presented afterwards.
     - ``+test=review``, with two faulting spans in a row, each of which raises its own interrupt with a stable record, and the message model under ``make model``.
   * - DR-18
     - ``hresetn`` alone set the request toggle of the command handshake back to 0. The core saw a change of the toggle and ran the held command a second time.
     - high
     - The command request from ``hclk`` passes more synchronizer stages (four) than the ``hclk`` reset state (two), so a reset of ``hclk`` alone always clears the handshake first and never issues a command. The handshake stays cleared until both domains acknowledge the reset.
     - ``+test=resets``, with ``hresetn`` pulsed after a completed command and during one, in mid-traffic, and no command run twice.
   * - DR-19
     - A write span cut at 2 MB faults on permission on a read-only 2 MB page. Software splits the page into writable 4 KB pages, invalidates and retries. The walk returns a 4 KB page, so the span faulted with the page-size code on every retry, and only an abort released the stream.
     - medium
     - The head splits such a span into 4 KB pieces, each translated by a walk of its own page (Specification of datolite_ptw, section Split at the head). Code 5 is never reported.
     - ``+test=pages_2m``, with the split after a permission fault, an invalidation and a retry, and the span leaving as pieces that cover it exactly, each with its own host page.
   * - DR-20
     - A piece restart was to go through the retry path, which clears the walker's result-table entry and its stale flag. A span of the first page that shared the walk then waited for good, or the translation cache was filled under the first page's key with a later piece's host page.
     - high
     - A piece restart is an operation of its own. It leaves the result-table entry, the key and the dependents count as they are, sets the stale flag and closes merges, and its completion goes to a piece-result register.
     - ``+test=pages_2m``, with a sharer of the first page, a later piece that faults and is retried, and a later span of the first page.
   * - DR-21
     - A piece restart reopened merges on a walker whose first walk had faulted and been aborted, so a new span of the first page attached to it and left aborted with no fault of its own.
     - high
     - A walker that has begun a piece walk accepts no merges until it is freed.
     - ``+test=pages_2m``, with the first piece's walk faulting, an abort, and a new span of the first page that faults on its own.
   * - DR-22
     - An aborted piece other than the last released the walker, which a new walk could then take while the split still needed it.
     - high
     - A piece other than the last, sent or aborted, keeps the slot at the head, the walker and the dependents count. The count falls once, when the last piece leaves.
     - ``+test=pages_2m``, with a piece aborted while the other walkers are busy.
   * - DR-23
     - Nothing cleared the piece-result register, so a piece could leave with the page of the piece before it.
     - high
     - The register is cleared in the cycle in which a piece restart is sent, by the core reset and at the end of memory BIST.
     - ``+test=pages_2m``, with 17 pieces on scattered host pages.
   * - DR-24
     - A piece walk took the key's VA[20:12] for the guest physical page under a 2 MB guest leaf, so with the host page split every later piece got the first piece's page.
     - high
     - In a piece walk the piece's VA[20:12] replaces the key's in every walk step.
     - ``+test=pages_2m``, with a host page split under a 2 MB guest page, and the mirror case.
   * - DR-25
     - The interface said that a span that shared the split walk leaves with the shared translation, which is wrong for a span that is itself cut at 2 MB.
     - medium
     - A sharer cut at 2 MB is split in its turn at the head, and its first piece takes the shared translation.
     - ``+test=pages_2m``, with two spans cut at 2 MB on one first page.
   * - DR-26
     - Neither text said what happens when a retry inside a split returns a 2 MB page.
     - medium
     - Once split, a span leaves in pieces to its end, and a piece on a 2 MB page takes its host address from that page.
     - ``+test=pages_2m``, with retries onto a 2 MB page of the first and of a later piece.
   * - DR-27
     - The piece table gave an aborted piece a host address and left out the reserved bits.
     - none
     - The table says that ``hpa`` is zero for an aborted piece and that the reserved bits are 0.
     - ``+test=pages_2m``, with aborted pieces.
   * - DR-28
     - After a split without an invalidation the region entry stays, so every span of the region that is cut at 2 MB splits again, at the cost of a walk for each piece.
     - none
     - Software must invalidate after it changes the tables. The pieces are correct, so the block keeps the entry until the next command.
     - ``+test=pages_2m``, with a split and no invalidation.
   * - DR-29
     - The plan said that a span whose region is held in the region table is cut at 2 MB, but the table is probed for each run while it waits, so the first run of a descriptor at an idle stream, or a run probed before a refill, is cut at 4 KB boundaries.
     - none
     - The texts now say that a run follows the answer of its own probe. A 4 KB cut is always correct, and it costs spans only.
     - ``+test=invalidation``, with a refill and, on every stream, a run probed after it that must be cut at 2 MB.
   * - DR-30
     - The plan placed groups on a 30 um grid, whose squares leave points of the rows 21.2 um from every grid point, so its farthest-point step would add many more than the two groups it stated, with about 2.2% of the cell area in spares.
     - medium
     - The grid is seven by seven points, 28.39 um apart, and the plan states the figures of the release 1.1 floorplan: 49 grid groups and 2 added, 1.27% of the other standard cells, with the reach given in a straight line and along the axes.
     - ``make spare-report`` on the release 1.1 layout: 51 groups, farthest cell 19.5 to 20.8 um in a straight line (27.5 to 29.4 um along the axes) from each kind.
   * - DR-31
     - A change that needs three flops, or a mux where an earlier revision used both of the nearest group's, was a new base, because the plan allowed spares from the nearest group only.
     - medium
     - The stage takes the nearest free spare of a kind from any group, and sign-off of the changed layout judges its timing.
     - Not covered by a kept run. The stage's spare command was tried once by hand with five ``nand2`` taken near one cell, and the fifth came from the next group, 60 um away. No make target repeats it.
   * - DR-32
     - The metal-only stage checked only the router's rules, so a change that loads a clock leaf or a slow path could leave negative hold or setup slack unseen until later.
     - high
     - The stage times every mode at SS and FF on extracted wires and fails on negative slack, and the change has a sign-off configuration of its own with the block's limits, whose slack, electrical and frozen checks run on the changed layout.
     - ``make metal-eco`` and the run ``signoff_metal_eco`` (runs/metal_eco.rst).
   * - DR-33
     - A do-not-touch spare or hold net cannot be rewired (the layout database refuses the connection), so every change, the revision change too, would stop at its first connection.
     - medium
     - The stage clears the mark only on the spares and nets that the change rewires, and marks them again.
     - ``make metal-eco``, which takes revision bit 0 to 1 through ``spare_revision_0``.
   * - DR-34
     - Nothing held each revision bit to a tie of its own or kept a revision tie beside its partner, so a shared tie or a moved tie would turn a one-bit change into a wrong value or a longer wire.
     - medium
     - Each bit is its own tie instance in the wrapper, the ties are placed ``LOCKED`` and marked, and the spare report fails unless each bit has a fixed tie and partner of opposite values within 1 um and exactly one of them drives the read logic.
     - ``make spare-report`` and ``make spare-report-bad-input``, whose second case drops the partner of bit 0.
   * - DR-35
     - The interface gave the fields of ``ID`` but no rule to tell release 1.0 (``0x01`` in 15:8) from a release 1.1 layout, and software reading 11:8 alone would take release 1.0 for metal revision 1.
     - medium
     - The interface gives ``ID[15:8]`` by release and the rule that 11:8 is a revision only when 15:12 is not 0. A new base raises the version.
     - The testbench checks every field of ``ID`` in the register and reset runs (``+test=faults``, ``+test=resets``) and after writes to it, and reads revision 1 on the metal-only trial.
   * - DR-36
     - Groups whose grid point falls on a macro move to the rows at the macro's halo, some beside pin faces of the lookup and walk-cache channels, where the plan keeps room for hold buffers and pin escapes.
     - medium
     - None in release 1.1. The layout routed with no overflow and no router violation, and hold and setup are met at sign-off, so the sites taken did not block the channels (runs/release_1_1.rst).
     - The release 1.1 layout and its sign-off run ``signoff_record``.
   * - DR-37
     - A spare flop that a change uses stays out of the scan chains, so scan does not test the new register, and its name does not match the register of the changed RTL.
     - medium
     - None in the base. The plan and the integration notes state the loss of scan coverage, and the sign-off command's equivalence matches renamed registers.
     - Not covered: the metal-only trial uses no spare flop.
   * - DR-38
     - 2,350 regular-threshold spares and ties lower the SLVT share that the floorplan check judges, so a netlist over 25% could read under it.
     - medium
     - The spare report gives the share with and without the spares (4.87% and 4.99% on release 1.1), far under 25%.
     - ``make spare-report``.
   * - DR-39
     - A spare that a later placement, legalization or repair moves, resizes or removes would leave a hole where the plan counts a spare.
     - none
     - The spares and their ties are placed ``LOCKED`` before global placement, which every later placement keeps, and all but the flops are marked do-not-touch, so no repair resizes, buffers or removes them. The flops have no clock and no timed path, so no repair reaches them.
     - ``make spare-report`` on the final layout, which finds every spare and tie fixed at its place, and the sign-off command's frozen check of the metal-only trial, which found no base-layer change.
   * - DR-40
     - A spare flop on a scan chain or on a clock net would shift or clock a register that no function uses.
     - none
     - Every input of a spare flop, its clock too, is tied low by a tie of its own, and scan stitching leaves every ``spare_*`` instance out of the chains.
     - ``make scan-sim``, which fails on a spare flop in a chain or with its clock off its tie net, and ``make scan-sim-bad-input``, and the floorplan check's scan coverage (102 spare flops out of the chains).
   * - DR-41
     - An L3 read from the farthest tag macro of its column (``u_lookup.u_tag3``, at the top, about 60 um from its ``l3_clear[3]`` register) missed 714 ps by 32.0 ps on the release 1.1 layout at SS. Its path from the macro output took 413.2 ps, 19.2 ps over the 394 ps that the L3 budget leaves, and both estimates of the budget fell short. The register was clocked 40.9 ps before the macro, 30.8 ps after the reconvergence credit (41 ps for way 1), against the 30 ps of half the skew limit, and its scan flop needed 37.2 ps of setup against 25 ps. Two sinks of one tree can stand the whole skew limit apart, and the derates widen that on the branches that they do not share. The section explained only the hit path of way 1.
     - medium
     - The section's L3 budget now takes the offset and the setup as measured, 41 ps each, which leaves 714 - 25 - 240 - 41 - 41 = 367 ps for the wire, the compare and the hit logic (486 ps at 833 ps), and names way 3 as the worst end. The grade's first routed layout meets that: way 3 takes 323.7 ps from the macro output and keeps +58.9 ps, with an offset of 37.4 ps after the credit and 29.3 ps of setup.
     - ``make path-survey GRADE=1400 SURVEY_STAGE=eco`` (groups ``l3_tag`` and ``l3_hit``) and the sign-off slack check of the grade's configuration (setup in ``func`` at SS).
   * - DR-42
     - The section takes the grade's drop at 181 mW, 1.25 times its expected peak, but judged the chosen grid by the study's solve at 176.59 mW. It said that the estimate left 0.3 points under the 3% limit, a little less than the 10% cut aimed at. At 181 mW the estimate reads 17.00 x 181 / 176.59 = 17.42 mV (2.77%), 0.23 points under the limit, and the cut from 19.14 to 17.00 mV is 11.2%.
     - none
     - The section now gives the estimate at 181 mW, within the 17.6 mV aimed at. No limit is missed. On the grade's first routed layout the script of ``make ir-report`` read VSS 16.31 mV (2.589%) at the host-cache data macro and VDD 12.51 mV (1.985%) at 177.27 mW.
     - ``make ir-report GRADE=1400`` against 3% at 1.25 times peak, and the sign-off drop check of the grade's configuration against 2.4% at the workload, which this review did not run.
   * - DR-43
     - With the RTL patch applied and the released testbench, every bench run failed on ``ID`` (metal revision 1 against 0) and ``+test=faults`` on the read of 0x008 (OKAY against ERROR), and no case tested the enable.
     - high
     - The testbench patch, written from the interface alone, expects ``ID[15:8]`` = 0x11, gives the reference model the enable, checks ``fault_irq`` against the pending level AND the enable in every ``hclk`` cycle, and adds the cases of the issue: reset value, mask and unmask with a fault pending, ``STATUS`` and the fault registers while masked, ``RETRY`` and ``ABORT`` while masked, each reset alone with the enable at 0, the first access after ``hresetn``, other sizes, bits 31:1 and reads in a write's data phase. Ten edits of the patched RTL each failed at least one run.
     - ``+test=faults``, ``+test=resets``, ``+test=review`` and ``+test=protocol`` of the patched bench at 833 and 714 ps (``make metal-eco-bench-assert`` and the sign-off bench check of each metal-only configuration).
   * - DR-44
     - With one fault pending, writes of 1, 0, 1 to ``IRQ_ENABLE`` raised ``fault_irq`` twice for that fault, where the interface said that a fault raises it once.
     - medium
     - The interface now counts a fault once by ``STATUS.fault_pending`` and gives ``fault_irq`` as a level that rises again when the enable goes from 0 to 1 while a fault is pending.
     - ``+test=faults`` (mask and unmask twice with one fault pending).
   * - DR-45
     - A write of 1 that lands at the edge where the pending level falls: one input of the gate in front of the port can reach its active level before the other leaves it, so ``fault_irq`` can pulse high for a few tens of picoseconds. The gate is an ``and2`` of the two registers in release 1.4 and was a ``nor2`` of their inverted outputs in the metal-only change of release 1.3. Release 1.2's port came from a register through an inverter and the port's buffer.
     - medium
     - None in the logic. The plan keeps the gate, because the chip samples ``fault_irq`` on ``hclk`` and the 1.0 ns budget covers the settled level. The interface now requires ``fault_irq`` to be sampled on ``hclk`` and never taken as an edge or an asynchronous input. A registered AND needs a third spare flop.
     - The sign-off slack check of ``fault_irq`` against its 1.0 ns output budget, and ``make pulse-report`` of each grade, which bounds the time in which both of the gate's inputs are at their active level. On the release 1.4 layouts it gave 45.5 ps at SS with derates (19.8 ps without) and 24.4 ps at FF in the 1.2 GHz grade, and 84.2 ps (57.8 ps) and 41.3 ps in the 1.4 GHz grade (runs/release_1_4.rst, Pulse window at fault_irq). The metal-only layouts of release 1.3 gave 44.3 ps and 39.6 ps at SS with derates (runs/metal_eco.rst). The pulse itself is not simulated (the bench and the netlist runs have no gate delays).
   * - DR-46
     - A byte or halfword read of 0x008 with the enable at 1: the patched RTL answers ERROR with ``ahb_rdata`` = 1, since read data ignores the size. A change script that built the read decode from the size-qualified acceptance would read 0 there and fail equivalence at ``rdata_q[0]``.
     - none
     - The change script builds the read select from the decode without the size terms, as the RTL has it, and the size terms only for the acceptance.
     - The sign-off equivalence check of each metal-only configuration and ``make metal-eco-equiv-layout``.
   * - DR-47
     - The section gave the longest new path as about ten gates at about 30 ps and 10 ps a hop, about 0.4 ns. At SS a spare ``NAND2x1`` or ``NOR2x1`` driving 30 um takes about 77 ps in a chain, and the decode needs about 30 two-input gates, more than three groups hold near the register block, so the path takes about 0.8 ns of the 0.975 ns.
     - medium
     - The section now budgets from the measured path. The changed layouts keep +118.9 ps (1.2 GHz grade, from ``ahb_addr[7]`` through nine spare gates over groups 21, 22, 23 and 29 into ``rdata_q[0]``) and +226.9 ps (1.4 GHz grade) of setup through the changed nets at SS.
     - The stage's timing of the changed nets (``timing metal_eco changed nets``) and the sign-off slack check of each metal-only configuration.
   * - DR-48
     - Registers stored in spare flops carry the spares' names (``spare_g22_flop_0`` and ``_1``) and have only an inverted output, where the patched RTL has ``u_regs.fault_enable`` and ``u_regs.irq_enable_write``. An equivalence check that pairs registers by name would leave them unpaired.
     - medium
     - The flops store the registers' own values (their inputs are the next states, the inverted outputs feed the logic), so they can be paired by function. The sign-off equivalence check matches renamed registers.
     - The sign-off equivalence check of each metal-only configuration and ``make metal-eco-equiv-layout``.
   * - DR-49
     - The README, the integration notes and the record of the metal-only trial give metal revision 1 (``ID[15:8]`` = 0x11) as the trial that only moved the revision bit, so one value of ``ID`` would name two functions.
     - medium
     - The trial was never released and stays in the records as history. Metal revision 1 is now the fault interrupt enable with the revision bit, and the README, the interface and the integration notes say so.
     - ``+test=protocol`` and every other run of the patched bench check ``ID`` at 0x11.
   * - DR-50
     - The section said that scan tests none of the gates of the change and that memory BIST is unchanged.
     - none
     - The gates in front of ``readyout_q``, ``resp_q`` and ``rdata_q[0]`` feed scan flops and are tested with them, and the ``mbist`` mode times the new ``hclk`` paths as ``func`` does. The section now says so.
     - ``make metal-eco-scan-sim`` (chains and the two flops in use) and the sign-off slack check in ``mbist``.
   * - DR-51
     - After ``hresetn`` alone the enable is 1, so a fault that was kept masked before the reset drives ``fault_irq`` high for at least one ``hclk`` cycle before software can write 0 again.
     - none
     - The interface now says that a pending fault cannot be kept masked through ``hresetn``, as the plan decides (``hresetn`` sets the enable so that software that never writes it sees release 1.2).
     - ``+test=resets`` (``hresetn`` with a masked fault pending, then a first write of 0).
   * - DR-52
     - The spare flops' clock pins join ``clknet_leaf_3_hclk``, whose 24 sinks include the port registers of ``ahb_readyout`` and ``ahb_resp``. An added sink moves that leaf by a few picoseconds against the skew limit of the port registers, and the stage reroutes the whole leaf net.
     - none
     - Both flops take the leaf nearest to them, about 8 and 10 um from its buffer. On the changed layout of the 1.4 GHz grade ``hclk`` has 296 sinks with 3.6 ps of skew and 112.4 ps of insertion at SS (2.9 and 63.7 ps at FF), the latest sink being a spare flop.
     - ``make metal-eco-clock-check`` in each grade and the sign-off clocks check of each metal-only configuration.
   * - DR-53
     - Release 1.3 freed a walker as soon as the spans allocated to it had left the queue head. Spans of its page that had missed the translation cache during the walk and still waited in front of the allocation stage walked the page again, and after a walk fault presented faults of their own, against the interface's rows on requests that meet.
     - high
     - Each walker records the window of spans generated before its walk's fill, an ended walk takes the spans of its window wherever they wait, and a walker given to a new walk parks its result in one of 16 entries for them (doc/plan.rst, Allocation). The interface names the exceptions.
     - ``+test=review``: the revisit cases with more pages than walkers, the walk-end sweep with ``span_ready`` low with and without a present host leaf, and the parked and faulted revisit episodes, each counting the reads of every leaf line.
   * - DR-54
     - Release 1.3 cleared the fault record at the core reset edge, two ``hclk`` cycles before the register port saw the pending level fall, so a fault register read in those cycles returned a changed record, across a crossing whose waiver assumed the record held.
     - high
     - The record has no reset and is loaded only while the acknowledge from ``hclk`` is low, so it holds until the register port has seen the pending level fall. The crossing's reason and the interface's section Resets say so.
     - ``+test=resets``: the fault registers read in every ``hclk`` cycle across ``rst_n`` falling at eight phases of ``hclk``.
