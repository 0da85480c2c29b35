Interface of datolite_ptw
=========================

datolite_ptw takes tensor descriptors in guest virtual addresses from the DMA engine, cuts them into page spans, translates every span through the guest and host page tables of its context, and returns host physical spans to the engine in descriptor order. This document gives what you see at the ports and registers. The internal organization is in the plan.

All addresses are byte addresses of 48 bits. A page number is an address shifted right by 12. The block has three clocks that are asynchronous to one another: ``clk`` (core), ``hclk`` (register port) and ``tck`` (test access port).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside the block
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - descriptor accepted when both are high
   * - ``desc_data``
     - in
     - 256
     - ``clk``
     - descriptor, see below
   * - ``span_valid``
     - out
     - 1
     - ``clk``
     - span valid
   * - ``span_ready``
     - in
     - 1
     - ``clk``
     - span taken when both are high
   * - ``span_data``
     - out
     - 128
     - ``clk``
     - span, see below; undefined while ``span_valid`` is low
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - AXI4 read address handshake
   * - ``axi_araddr``
     - out
     - 48
     - ``clk``
     - table read address, 64-byte aligned
   * - ``axi_arid``
     - out
     - 5
     - ``clk``
     - index of the walker that reads
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - ``clk``
     - always 0, 3'b110 and 2'b01 (one 64-byte beat, INCR)
   * - ``axi_arcache``, ``axi_arprot``
     - out
     - 4, 3
     - ``clk``
     - always 4'b0011 and 3'b011
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - AXI4 read data handshake
   * - ``axi_rdata``
     - in
     - 512
     - ``clk``
     - one 64-byte line, byte 0 in bits 7:0
   * - ``axi_rid``
     - in
     - 5
     - ``clk``
     - walker index of the response
   * - ``axi_rresp``, ``axi_rlast``
     - in
     - 2, 1
     - ``clk``
     - response code, last beat (always 1, not checked)
   * - ``hclk``
     - in
     - 1
     -
     - register port clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - register port reset, active low, deasserted in step with ``hclk``
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``, ``ahb_wdata``, ``ahb_ready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_readyout``, ``ahb_rdata``, ``ahb_resp``
     - out
     - 1, 32, 1
     - ``hclk``
     - AHB-Lite slave outputs (HREADYOUT, HRDATA, HRESP)
   * - ``fault_irq``
     - out
     - 1
     - ``hclk``
     - fault interrupt, level, high while a fault is pending and interrupts are enabled (``IRQ_ENABLE``)
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (both 0 in normal operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift clocks
     - scan chains (chain 7 on ``hclk``, chains 0 to 6 on ``clk``)

The core-domain ports obey the usual valid/ready rules: a source holds valid and its data stable until the transfer, and ready may depend on valid. While the core is in reset, or while memory BIST runs, ``desc_ready``, ``span_valid`` and ``axi_arvalid`` are low. ``axi_rready`` is high whenever the core is out of reset.

Descriptors
-----------

A descriptor moves one tensor of up to four dimensions. Dimension 0 is a contiguous run of bytes. Dimensions 1 to 3 repeat the run at their strides, with dimension 1 varying fastest.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``base``
     - guest virtual address of the first byte
   * - 63:48
     - ``vmid``
     - virtual machine identifier
   * - 79:64
     - ``asid``
     - address space identifier
   * - 81:80
     - ``stream``
     - stream number, 0 to 3
   * - 82
     - ``write``
     - 1 when the engine writes the tensor, 0 when it reads it
   * - 95:83
     - reserved
     - must be 0
   * - 111:96
     - ``count0``
     - bytes in a run, minus one
   * - 127:112, 143:128, 159:144
     - ``count1``, ``count2``, ``count3``
     - repeats of dimensions 1 to 3, minus one
   * - 191:160, 223:192, 255:224
     - ``stride1``, ``stride2``, ``stride3``
     - signed byte strides of dimensions 1 to 3, in two's complement

Run (i1, i2, i3) starts at ``base + i1*stride1 + i2*stride2 + i3*stride3``, taken modulo 2^48, and holds ``count0 + 1`` bytes. A run must not cross the top of the address space. The runs of a descriptor are generated in the order i1, then i2, then i3.

Each stream buffers two descriptors beside the one it is cutting, and processes its descriptors in the order in which they were accepted. The four streams are independent. ``desc_ready`` can be low for a cycle or more when a stream's buffer is full or the block is busy with a command, so you must not rely on it being high.

Spans
-----

Each run is cut into spans. A span never crosses a 4 KB boundary, unless it is cut at 2 MB boundaries, in which case it never crosses a 2 MB boundary. A run is cut at 2 MB boundaries, up to the first 2 MB boundary inside it, only when the region table held a 2 MB translation of the run's context and first 2 MB region when the block probed the table for that run. The table is probed for each run while the run waits behind the one before it, and the four streams take the probe in turn. The first run of a descriptor that reaches an idle stream is therefore often cut at 4 KB boundaries, and a run keeps the answer of a probe made before the table was refilled. Every other span is cut at 4 KB boundaries. Every span is translated separately, and it leaves the block on the span port with its host physical address.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``hpa``
     - host physical address of the first byte; zero when ``aborted`` is 1
   * - 63:48
     - ``length``
     - bytes in the span, minus one
   * - 65:64
     - ``stream``
     - stream number of the descriptor
   * - 66
     - ``write``
     - direction of the descriptor
   * - 67
     - ``cut_2m``
     - 1 when the span was cut at 2 MB boundaries, 0 when at 4 KB boundaries
   * - 68
     - ``aborted``
     - the span was aborted by software and carries no translation
   * - 69
     - ``last``
     - last span of its descriptor
   * - 117:70
     - ``gva``
     - guest virtual address of the first byte
   * - 127:118
     - reserved
     - 0

The spans of one stream leave in the order of their descriptors and addresses. The interleaving of spans from different streams is free. A span that was cut at 2 MB boundaries covers bytes that all lie in one 2 MB page of the host address space, so its ``hpa`` plus its offset gives every byte. The cut a span gets depends on when its run was probed, so you can see a run cut at 4 KB boundaries inside a 2 MB page. That is correct.

While ``span_valid`` is low, ``span_data`` carries no span. Its value is undefined, it can change in any cycle, and in simulation it can read as unknown. Sample it only in a cycle with ``span_valid`` high.

The block generates at most one span each cycle, and at most one span leaves each cycle. When every span hits in the translation cache, one span leaves every cycle while ``span_ready`` is high.

Page tables
-----------

Both stages use four-level tables with 4 KB pages and 512 entries of 64 bits in each table, little endian. Level 4 is the root and is indexed by address bits 47:39, level 3 by bits 38:30, level 2 by bits 29:21 and level 1 by bits 20:12. Entry ``i`` of a table lies at the table's base plus ``8*i``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``present``
     - the entry is valid
   * - 1
     - ``read``
     - reads are allowed (leaf entries only)
   * - 2
     - ``write``
     - writes are allowed (leaf entries only)
   * - 7
     - ``large``
     - at level 2, the entry maps a 2 MB page; ignored at the other levels
   * - 47:12
     - ``address``
     - page number of the next table, or of the page that a leaf maps (bits 20:12 are ignored for a 2 MB page)

All other bits are ignored. A level 1 entry that is present is always a 4 KB leaf.

The guest tables translate a guest virtual address to a guest physical address, and they lie in guest physical memory. The host tables translate a guest physical address to a host physical address, and they lie in host physical memory. Every guest table address, the guest root included, is therefore itself translated through the host tables before the guest entry is read. The context of a descriptor gives its guest root (a guest physical address) and its host root (a host physical address).

The effective page of a translation is 2 MB only when the guest leaf and the host leaf that maps the final guest physical address are both 2 MB pages. Otherwise it is 4 KB. A span's direction is allowed when the guest leaf and that host leaf both allow it. The permission bits of every other entry, and of the host leaves that translate guest table addresses, are not used.

The block reads each entry with one AXI read of the 64-byte line that holds it. Each walker has at most one read outstanding, and ``axi_arid`` carries its index, so responses can return in any order and with any latency. The block caches entries that were present in its walk caches. It reads no entry that it does not need for the walk in progress, but which entries it reads depends on what the walk caches hold.

Faults
------

A span faults for one of the reasons below. When several apply, the lowest code is reported. Codes 1 to 4 are found by the walk, in walk order: the host walk of a guest table address comes before the guest entry that it locates.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - ``guest_not_present``
     - a guest entry on the walk is not present
   * - 2
     - ``host_not_present``
     - a host entry on the walk is not present
   * - 3
     - ``bus_error``
     - a table read returned ``axi_rresp`` other than OKAY
   * - 4
     - ``no_context``
     - no valid context holds the descriptor's VMID and ASID
   * - 5
     - ``page_size``
     - reserved, never reported (a span cut at 2 MB whose translation is a 4 KB page is split, see below)
   * - 6
     - ``permission``
     - the span's direction is not allowed by its translation

Spans that ask for the same 4 KB page can share one walk, whatever their directions, so each span checks its own direction and cut. A faulted walk fills neither the translation cache nor the region table. The walk-cache entries that it read before the fault were present, and they can stay cached.

A faulted span stops the span port when it reaches the head of the queue: the fault record is loaded and ``fault_irq`` rises while up to four spans ahead of it, already in the output stage, still leave, and ``span_valid`` stays low once they have left. Spans behind it go on being generated and translated until the queue or the miss FIFO is full. You then mend the tables, invalidate what you changed, and write one of two commands:

- ``RETRY`` walks the head span's page again and then checks the span again. The spans behind it that share the walk get the new result.
- ``ABORT`` sends the head span out with ``aborted`` set. When its walk itself faulted (codes 1 to 4), every span that shares that walk also leaves with ``aborted`` set and raises no fault, wherever it waits when the abort is applied. A span of the same page generated after the walk ended, for example after its fault was presented, starts a new walk, and faults again if the tables are still wrong.

Spans split at 4 KB
~~~~~~~~~~~~~~~~~~~

A span cut at 2 MB boundaries can reach the head with a translation that is a 4 KB page. That happens when software split the 2 MB page into 4 KB pages after the span was cut, for example to mend a permission fault, and then invalidated and retried. The span is then split at the head into pieces cut at 4 KB boundaries. The pieces leave in address order, one after another and before any later span, and together they cover exactly the span's bytes. No fault is raised for the cut, so code 5 is never reported.

.. list-table::
   :header-rows: 1

   * - Field
     - A piece carries
   * - ``hpa``
     - the host physical address of the piece's first byte, from the piece's own translation; zero when ``aborted`` is 1
   * - ``length``
     - the bytes in the piece, minus one (at most 4095)
   * - ``stream``, ``write``
     - those of the span
   * - ``cut_2m``
     - 0
   * - ``aborted``
     - 1 only for a piece that was aborted
   * - ``last``
     - 1 only on the last piece, and only when the span had it
   * - ``gva``
     - the guest virtual address of the piece's first byte
   * - reserved
     - 0

The first piece takes the translation of the span's own walk. Each later piece is translated by a walk of its own 4 KB page, which starts after the piece before it has left. That walk serves only its piece and fills no cache and no region, so every piece after the first costs a walk from memory (about 320 cycles with the leaf entries missing at 150 cycles of memory latency). The spans that shared the span's own walk keep that walk's translation.

Once a span has begun to split, it leaves in 4 KB pieces to its end, whatever page size a later walk returns. A piece whose translation is a 2 MB page takes its ``hpa`` from that page and the piece's own address.

Each piece is checked like a span cut at 4 KB. A piece whose walk faults (codes 1 to 4) or whose direction is not allowed (code 6) stops the port, and the fault record gives the piece's ``gva``. ``RETRY`` then walks that piece's page again, and ``ABORT`` sends that piece out with ``aborted`` set. Either way the split goes on with the next piece, and the pieces that left before keep their translations. Only when the first piece's walk faulted does an abort also abort the spans that share that walk, as for any walk fault.

A retry or an abort completes only after ``fault_irq`` and the pending bit have been seen low on the ``hclk`` side. The next fault is presented after that, so every fault is reported once, and the record does not change while it reads as pending.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says that their order is free. Each case is covered by a testbench run or by one of the protocol models.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two spans of one 4 KB page in flight, before the first one's walk ends
     - The second span shares the first one's walk, whatever their directions and cuts, and both leave with the same translation, wherever the second one waits: in the lookup pipeline, in the miss FIFO or behind a span that waits for a free walker. This holds also after every other span of the walk has left and its walker has started another walk, with three exceptions, in which the second span walks again: once the walker has started another walk, the second span would fail the walk's translation on its direction or needs splitting at 4 KB, or the results of 16 (32 less the walker count, with more than 16 walkers) other ended walks that can still be shared filled the block's places for them when the walker started it; and once the walker has gone on to the later pieces of a span split at 4 KB (see Spans split at 4 KB), it takes no span that has not reached the allocation stage. A span counts as generated before the walk ended up to six ``clk`` cycles after the walk's last table read returns, while its fill is on its way to the translation cache. Which of the spans leaves first follows their streams' order only.
   * - A span that reaches the allocation stage in the cycle in which its page's walk ends, or later while the walk's spans still wait
     - A walk without a fault takes it, and it is ready as soon as it reaches the head. A faulted walk takes it only when it was generated before the walk ended, as in the row above. Once every span of a walk has left, a span of the page generated after the walk ended hits the translation cache or walks again. Both give the same translation while the tables do not change.
   * - Read and write spans merged on one page
     - Each span checks its own direction against the walk's combined permissions at the head. A read span can leave while a write span of the same walk faults with code 6, and a retry or abort of the write span does not affect the read span.
   * - A translation-cache fill and a lookup on the single macro port
     - The fill wins. It stops the generator for one cycle before the span would enter the pipeline, so no span that has been generated is ever delayed, and the hit bound of five cycles holds.
   * - An invalidation against a walk in flight
     - The walk is marked stale when the command is accepted. It still serves the spans that share it, but it fills no cache and writes no region. A span generated before acceptance can carry the old translation. A span generated after it never does.
   * - An invalidation against a merge or a new walk
     - From acceptance, no walker accepts new spans and no new walk starts until the command completes. Spans in the miss FIFO wait, then start walks of their own.
   * - An invalidation against a fill
     - A fill that was already on its way to a macro when the command was accepted is either written before the sweep reaches its set, so that the sweep removes it if it matches, or dropped. A walk result that arrives later is stale and fills nothing.
   * - An invalidation against the region table
     - Every invalidation command empties the region table when it is accepted. Spans cut afterwards use 4 KB cuts until a 2 MB translation that is not stale refills the table.
   * - A span split at 4 KB against the spans that shared its walk
     - The spans that shared the walk leave after the last piece. A span cut at 4 KB takes the shared walk's translation. A span cut at 2 MB is split in its turn when it reaches the head, and its first piece takes the shared walk's translation. The walks of later pieces are never shared.
   * - A span split at 4 KB against an invalidation
     - A piece's walk fills no cache in any case. A piece whose walk is in flight when the command is accepted can carry the old translation. The next piece's walk starts after the command completes.
   * - ``RETRY`` or ``ABORT`` against a new fault
     - The command acts on the fault that ``fault_irq`` presents. The next fault is presented only after the command completes, and ``fault_irq`` is low in between.
   * - A write to ``IRQ_ENABLE`` in the ``hclk`` cycle in which the fault interrupt register rises or falls (from release 1.3)
     - Both registers take their new values at the same rising edge, and ``fault_irq`` is their AND from that edge on. A write of 0 at the edge where a fault's level rises keeps ``fault_irq`` low in every cycle. A write of 1 at the edge where the level falls after a retry or abort leaves ``fault_irq`` low from that edge on. The fault is reported once in either case, in ``STATUS.fault_pending``.
   * - ``RETRY`` or ``ABORT`` while ``fault_enable`` is 0 (from release 1.3)
     - As with the enable at 1. The pending level falls, the command completes, and the next fault is presented in ``STATUS.fault_pending`` and the fault registers with ``fault_irq`` low. Writing 1 to the enable then raises ``fault_irq`` for the fault now pending.
   * - ``RETRY`` written while an invalidation runs (possible only after ``hresetn`` alone)
     - The retry waits until the invalidation completes.
   * - An AHB command during a core reset
     - The write to ``CMD`` ends with ERROR and starts nothing. A command in progress when ``rst_n`` falls is dropped, and ``cmd_busy`` falls.
   * - A write to ``CMD`` while a command is in progress
     - ERROR, and the running command is not affected.
   * - Descriptors of different streams
     - Each stream keeps its own order. The order between streams is free.
   * - Table reads of different walkers
     - Each walker has at most one read outstanding. Responses can return in any order.

Registers
---------

The register port is an AHB-Lite slave with a 12-bit address. Only 32-bit transfers (``ahb_size`` = 2) to the registers below are supported. Any other transfer, a write to a read-only register and a read of a write-only one end with the two-cycle ERROR response. Reads and writes complete without wait states, except a write to ``CMD``, which takes one. A transfer of another size to ``CMD`` ends with ERROR without the wait state. Its opcode arrives in the data phase and decides between OKAY and ERROR, and the 1.0 ns port budgets on both sides of the 2.0 ns ``hclk`` cycle leave no time to decode ``ahb_wdata`` into ``ahb_resp`` in the same cycle, so the block registers the opcode first. Right after ``hresetn`` a ``CMD`` write waits longer, until the core side has cleared its half of the command handshake (a few ``clk`` cycles).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 7:0 walker count, 11:8 metal revision (0), 15:12 version (2), 31:16 0xD47A
   * - 0x004
     - ``STATUS``
     - RO
     - 0 ``core_ready`` (the core is out of reset), 1 ``cmd_busy``, 2 ``fault_pending``
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0 ``fault_enable``, set to 1 by ``hresetn``; 31:1 read 0, writes to them are ignored (from release 1.3)
   * - 0x010 to 0x01C
     - ``ARG0`` to ``ARG3``
     - RW
     - command arguments, reset to 0 by ``hresetn``
   * - 0x020
     - ``CMD``
     - WO
     - 3:0 opcode, 31:4 ignored; a write starts the command
   * - 0x030
     - ``FAULT_INFO``
     - RO, core
     - 2:0 code, 3 write, 5:4 stream, 8 pending
   * - 0x034
     - ``FAULT_VA_LO``
     - RO, core
     - bits 31:0 of the faulted span's guest virtual address
   * - 0x038
     - ``FAULT_VA_HI``
     - RO, core
     - 15:0 bits 47:32 of that address

Bits that the table does not list read 0.

``ID[15:8]`` tells the base layers and their metal revisions apart, but not the speed grades: the 1.2 GHz and the 1.4 GHz grade of release 1.2 read the same ``ID``, and the chip knows which grade stands in which slot. The version in ``ID[15:12]`` counts base layers and the metal revision in ``ID[11:8]`` counts metal-only changes of one base. Read ``ID[11:8]`` as a metal revision only when ``ID[15:12]`` is not 0.

.. list-table::
   :header-rows: 1

   * - ``ID[15:8]``
     - Layout
   * - ``0x01``
     - release 1.0, which has no metal revision field
   * - ``0x10``
     - release 1.1, metal revision 0, which release 1.2 keeps as its 1.2 GHz grade, and the 1.4 GHz grade of release 1.2
   * - ``0x11``
     - release 1.3, metal revision 1 of either grade, which adds ``IRQ_ENABLE``
   * - ``0x20``
     - release 1.4, new base layers of both grades, with ``IRQ_ENABLE`` and the merge and fault-record corrections
   * - ``0xVR``
     - version V after metal-only change R, which is made in both grades with the same R

While ``fault_pending`` is 0 the three fault registers read as 0. While the core is in reset, a write to ``CMD`` and a read of a fault register end with ERROR. A write to ``CMD`` while ``cmd_busy`` is 1, or with an opcode that is not listed, also ends with ERROR and starts nothing. ``STATUS`` and ``ID`` can always be read.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Arguments
   * - 1
     - ``SET_CONTEXT``
     - ARG3[11:8] context index, ARG3[12] valid, ARG0[15:0] VMID, ARG0[31:16] ASID, guest root page number ARG3[3:0] & ARG1, host root page number ARG3[7:4] & ARG2
   * - 2
     - ``INV_ALL``
     - none
   * - 3
     - ``INV_VMID``
     - ARG0[15:0] VMID
   * - 4
     - ``INV_ASID``
     - ARG0[15:0] VMID, ARG0[31:16] ASID
   * - 5
     - ``INV_PAGE``
     - ARG0 VMID and ASID, guest virtual page number ARG3[3:0] & ARG1
   * - 6
     - ``RETRY``
     - none
   * - 7
     - ``ABORT``
     - none

Here ``A & B`` is the concatenation of A above B, so ARG3[3:0] & ARG1 is a 36-bit page number. ``cmd_busy`` rises in the cycle after the write to ``CMD`` and falls when the command completes. ``RETRY`` and ``ABORT`` with no fault pending complete with no effect.

Fault interrupt enable
~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 (``ID[15:8]`` 0x11 and later), ``fault_irq`` is the fault interrupt register AND ``IRQ_ENABLE.fault_enable``. The interrupt register is the pending level as ``hclk`` has seen it, and it is also the acknowledge of that level to the core, so it goes on following the pending level while the enable is 0. With the enable at 0 you poll ``STATUS.fault_pending`` and read the fault registers as usual, and ``RETRY`` and ``ABORT`` act, complete and present the next fault exactly as with the enable at 1. Every fault is still reported once, by one rise of ``STATUS.fault_pending``. ``fault_irq`` is a level: it is high in each cycle in which a fault is pending and the enable is 1, so a fault raises it again when the enable goes from 0 to 1 while that fault is pending, and a fault that is retried or aborted with the enable at 0 never raises it.

``fault_enable`` is an ``hclk`` register. A write to ``IRQ_ENABLE`` completes with OKAY and no wait state, and the new value is taken from ``ahb_wdata[0]`` at the end of the write's data phase, so ``fault_irq`` follows it from the next rising edge of ``hclk``. A read of ``IRQ_ENABLE`` whose address phase falls in the data phase of a write to it returns the value being written, as for the argument registers. A transfer to 0x008 of another size ends with the two-cycle ERROR response and leaves the enable unchanged. In release 1.0 to 1.2 every transfer to 0x008 ends with ERROR.

Both inputs of the gate in front of ``fault_irq`` are ``hclk`` registers, so ``fault_irq`` settles within the 1.0 ns output budget of each ``hclk`` cycle. When both registers change at the same edge the output can pulse briefly before it settles, so ``fault_irq`` must be sampled on ``hclk``, never taken as an edge or an asynchronous input.

The block holds 16 contexts. The context of a descriptor is the lowest-numbered valid context whose VMID and ASID equal the descriptor's, looked up when a walk starts. Contexts are cleared by ``rst_n``. You must change a context only while no stream uses it, and then invalidate its VMID. Every valid context of one VMID must hold the same host root.

Invalidation
------------

The four invalidation commands remove cached translations.

.. list-table::
   :header-rows: 1

   * - Command
     - Translation cache entries removed
     - Walk cache entries removed
   * - ``INV_ALL``
     - all
     - all
   * - ``INV_VMID``
     - of the VMID
     - of the VMID
   * - ``INV_ASID``
     - of the VMID and ASID
     - of the VMID
   * - ``INV_PAGE``
     - of the VMID and ASID that map the page (4 KB or 2 MB)
     - of the VMID

Every invalidation command also empties the region table. The page command names a guest virtual page, because the translation cache is keyed by guest virtual address. The host translations of a VMID carry no ASID and no guest virtual address, so the ASID and page commands also remove the whole VMID from the walk caches, and a change to the guest tables is covered. When you change a host mapping that other guest pages can reach, use ``INV_VMID``.

A span generated before the command was accepted can carry the old translation. A span generated after it never does. Because you cannot see when a span is generated, the rule for software is: change a mapping only while no stream uses it, write the command, wait until ``cmd_busy`` is 0, and only then hand the stream descriptors that use the new mapping. Traffic on other mappings can go on during the command. ``INV_ALL`` takes about 40 ``clk`` cycles, the other three about 300.

Resets
------

Each clock domain has its own reset, and a reset of one domain alone leaves the others running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What you see
   * - ``rst_n``
     - the whole core: descriptors, spans, walks, caches, contexts, the fault record, a command in progress
     - ``desc_ready``, ``span_valid``, ``axi_arvalid`` and ``axi_rready`` low, ``STATUS.core_ready`` 0, ERROR on ``CMD`` writes and fault reads. ``cmd_busy`` falls. A pending fault is dropped, so ``fault_irq`` falls. ``IRQ_ENABLE`` keeps its value. The engine's AXI interconnect shares ``rst_n``, so no read response survives it. A fault register read that ends in the first few ``hclk`` cycles after ``rst_n`` falls, before ``STATUS.core_ready`` reads 0, returns the record that was presented while ``STATUS.fault_pending`` still reads 1, and 0 once it reads 0. Later reads end with ERROR.
   * - ``hresetn``
     - ``ARG0`` to ``ARG3``, the ``hclk`` side of the command handshake, and from release 1.3 ``IRQ_ENABLE``, which it sets to 1
     - ``cmd_busy`` reads 0. A command that was written just before the reset either completes or is dropped, and no command is started by the reset itself. A pending fault stays pending: ``fault_irq`` rises again within a few ``hclk`` cycles and the record reads back unchanged. The first transfer after ``hresetn`` rises is accepted, and a read of ``IRQ_ENABLE`` then returns 1, so the pending fault raises ``fault_irq`` again even where the enable was 0 before the reset. A write of 0 as the first transfer masks it again from the end of its data phase, so a pending fault cannot be kept masked through ``hresetn``.
   * - ``trst_n``
     - the TAP (to Test-Logic-Reset, instruction IDCODE) and the memory BIST control and status
     - functional traffic is not disturbed, and ``IRQ_ENABLE`` keeps its value

After ``rst_n`` rises the core needs a few cycles before ``desc_ready`` and ``core_ready`` rise. A descriptor that is presented in the first cycle after the reset waits for ``desc_ready``.

Test access port and memory BIST
--------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It captures 4'b0101 in Capture-IR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - ``IDCODE`` (after reset)
     - 32 bits, 32'h1D47A0B3
   * - 4'b1000
     - ``MBIST_CTRL``
     - 1 bit; updating it with 1 starts memory BIST, and it captures 1 while BIST runs
   * - 4'b1001
     - ``MBIST_STATUS``
     - 42 bits, read only: 0 running, 1 done, 21:2 fail bit of each macro, 41:22 pass bit of each macro
   * - 4'b1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

Data registers shift in and out least significant bit first. ``tdo`` changes on the falling edge of ``tck``, and it is 0 outside the Shift-IR and Shift-DR states.

Memory BIST runs March C- on all 20 macros at the ``clk`` period, one engine for each group of macros, in about 2,600 ``clk`` cycles (2.2 us at 1.2 GHz). Start it only while the block is idle: no descriptor in the block, no span in the queue and no command in progress. While it runs, ``desc_ready`` is low. When it ends, every valid bit of every cache and of the queue is cleared, ``done`` is set, and each macro has either its pass or its fail bit set. A second start clears the result first. ``rst_n`` or ``trst_n`` during a run ends it and clears the result. The bits are numbered as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Macro instance
     - Type
   * - 0 to 3
     - ``u_lookup/u_tag0`` to ``u_tag3``
     - ``fakeram_256x64``
   * - 4 to 7
     - ``u_lookup/u_data0`` to ``u_data3``
     - ``fakeram_256x64``
   * - 8, 9, 10, 11
     - ``u_gpsc/gen_two_way/u_tag0``, ``u_data0``, ``u_tag1``, ``u_data1``
     - ``fakeram_256x64``
   * - 12, 13, 14, 15
     - ``u_ntlb/gen_two_way/u_tag0``, ``u_data0``, ``u_tag1``, ``u_data1``
     - ``fakeram_256x64``
   * - 16, 17
     - ``u_hpsc/gen_direct/u_tag``, ``u_data``
     - ``fakeram7_128x64``
   * - 18, 19
     - ``u_queue/u_low``, ``u_queue/u_high``
     - ``fakeregfile_128x64``

Each macro stands inside its wrapper as ``u_macro``, so the full name of the first is ``u_lookup/u_tag0/u_macro``. The walk caches share one module, whose macros stand in a generate scope (``gen_two_way`` or ``gen_direct``). In a simulator that prints hierarchical names with dots, the host cache's data macro is ``u_hpsc.gen_direct.u_data.u_macro``.

Scan
----

Scan flops and chains are added after synthesis. In the RTL, ``scan_in`` is unread and ``scan_out`` is 0. With ``test_mode`` at 1 the synchronized core reset is held inactive, so that the scan clock controls every flop. The TAP, its ``trst_n`` flops and the reset synchronizers are not in any chain.
