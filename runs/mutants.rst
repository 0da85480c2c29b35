Surviving mutants
=================

This record gives the survivors of the mutant check of the sign-off command and how each was judged, so that
they need not be worked out again at the next run, where the check reports them as survivors once more. The
first part covers the metal revision field of release 1.1. The parts after it cover the RTL that splits a span
cut at 2 MB into 4 KB pieces at the queue head, and the earlier record of the default draw on the RTL before the
split. The last part covers the default draw of the 1.4 GHz grade.

Draw on the RTL with the metal revision
---------------------------------------

Release 1.1 adds the revision wrapper ``ptw_metal_revision`` and moves the version in ``ID`` from 15:8 to
15:12, with the metal revision in 11:8. The bench now checks each field of ``ID`` after reset, during the core
reset and after ``hresetn``, and checks that writes of zeros, ones and the complement of ``ID`` end with ERROR
and leave every field as it was. The bench command of ``make bench``, run with ``-j 4``, passed all twelve runs
with ``rtl_simulation_s`` at 12.8 s, and ``make bench-assert`` passed 12 of 12 runs in 36 s. The default draw then
ran once on commit ``8aeb485``, which holds those checks:

.. code-block:: text

   signoff run signoff/datolite_ptw.toml --only mutants -j 4 --out build/signoff_mutants

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 790 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control: 90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Default draw
     - Before the revision field (``7fbe49d``)
     - With the revision field (``8aeb485``)
   * - all modules
     - 29 of 30 (96.7%), survivor 10, one set aside
     - 29 of 30 (96.7%), survivor 10, one set aside
   * - control logic
     - 18 of 20 (90%), survivors 105, 108, 5 proved equivalent
     - 18 of 20 (90%), survivors 105, 108, 5 proved equivalent
   * - time
     - 1405 s with ``-j 2``
     - 790 s with ``-j 4``

The draw is the same 56 mutants as before, with the lines of ``ptw_regs.sv`` one further down. Mutant 21 hung
before and is now caught by a failing run, and both count as caught. The survivors are mutants 10, 105 and 108,
which this record argues to change no output of the block (Mutant 10, Mutant 105 and Mutant 108 of the default
draw below). No mutant of this draw lies in ``ptw_metal_revision`` or in the read of ``ID``, so no survivor
called for a new test there.

The draw therefore says nothing about the new field. The bench cases were tried on hand copies of the RTL
outside the repository instead, with the ``resets`` run in the four-state simulator. The RTL of release 1.0
failed on the version and the revision, and a copy built with ``METAL_REVISION`` at 1 failed on the revision
alone:

.. code-block:: text

   release 1.0:       resets: BENCH ERROR ID version (15:12) 0 after reset, expected 1
                      resets: BENCH ERROR ID metal revision (11:8) 1 after reset, expected 0
   METAL_REVISION 1:  resets: BENCH ERROR ID metal revision (11:8) 1 after reset, expected 0
                      resets: BENCH ERROR ID metal revision (11:8) 1 during the core reset, expected 0
                      resets: BENCH ERROR ID metal revision (11:8) 1 after hresetn, expected 0

The revision bits are 0 in release 1.1, so a revision bit stuck at 0 changes no output, and the check would
prove it equivalent. Such a mutant becomes visible only in a revision that sets the bit.

The seed 2 and seed 3 draws ran on the release 1.1 RTL as well, with ``signoff run
signoff/datolite_ptw.toml --only mutants --seed N --out build/mutants_seedN``, side by side and beside a
sign-off run of the metal-only change. Both gave the results and the survivors of the draws on commit
``7fbe49d`` below, so the reasons given there still stand.

.. list-table::
   :header-rows: 1

   * - Draw on the release 1.1 RTL
     - All modules
     - Control logic
     - Survivors
     - Time
   * - ``--seed 2``
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 101
     - 528 s
   * - ``--seed 3``
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)
     - 0, 1, 3 and 17
     - 578 s

Draws on the split RTL
----------------------

Three draws on the split RTL left six survivors that this part answers. Four of them change the table reads,
the fills or the translations that a walk leaves behind, on one walker or in one timing, and two new cases of
the ``pages_2m`` run kill them. The other two change no output of the block, and the reasons are given below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - default, all modules
     - 28 of 30 caught, survivors 10, 28
     - 29 of 30 caught (96.7%), survivor 10, one set aside
   * - default, control logic
     - 17 of 20 caught, survivors 99, 105, 108
     - 18 of 20 caught (90%), survivors 105, 108
   * - seed 2, all modules
     - 29 of 30 caught, survivor 30
     - 30 of 30 caught (100%), one set aside
   * - seed 2, control logic
     - 16 of 20 caught, survivors 101, 107, 108, 109
     - 17 of 20 caught (85%), survivors 101, 108, 109
   * - seed 3, all modules
     - 24 of 30 caught, survivors 0, 1, 2, 3, 13, 17
     - 24 of 30 caught (80%, below the bar of 85%), the same six survivors
   * - seed 3, control logic
     - 16 of 20 caught, survivors 93, 103, 106, 110
     - 16 of 20 caught (80%), the same four survivors

The draws were run from this branch with these commands. The default and seed 2 draws ran side by side, and
the seed 2 draw started before the split-invalidation variants below were added.

.. code-block:: text

   signoff run signoff/datolite_ptw.toml --only mutants -j 3 --out build/mut_default
   signoff run signoff/datolite_ptw.toml --only mutants -j 3 --seed 2 --out build/mut_seed2
   signoff run signoff/datolite_ptw.toml --only mutants -j 3 --seed 3 --out build/mut_seed3

.. code-block:: text

   28,all,caught,test=pages_2m,rtl/ptw_walker.sv:520: gen_walker[8].u_walker.restart stuck at 1 in 'restart && start_piece'
   99,control,caught,test=pages_2m,rtl/ptw_walker_alloc.sv:245: u_alloc.retry_piece_walk inverted
   30,all,caught,test=pages_2m,rtl/ptw_walker.sv:442: the value after 'if (translate_start) begin' stuck at 0
   107,control,caught,test=pages_2m,rtl/ptw_walker.sv:351: 'hpsc_level != 2'd3' stuck at 0

The default draw took 958 s, the seed 2 draw 914 s and the seed 3 draw 1042 s. The twelve bench runs passed in ``make bench``, with
``rtl_simulation_s`` at 10.9 s while both draws were running.

Mutants 28, 30 and 107: walkers 8 and 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 28 lets walker 8 take the piece restart of any walker as its own, so a walk on walker 8 becomes stale
and closes merges when another walker starts a piece walk. Mutant 30 clears the fill flag of every nested TLB
request of walker 8, so its host leaves are sent as probes and the nested TLB never learns them. Mutant 107
sends walker 1 from a host-cache miss at level 1 straight to the host root, past the level 2 and 3 probes.
Each changes only the table reads of later walks, and the bench had no walk on walker 8 or walker 1 whose
later reads it counted.

The case ``check_walker_fills`` in the ``pages_2m`` run faults a span cut at 2 MB and splits its page. It holds
seven walks of another VMID at their guest leaf line, then a walk of a third VMID at its own leaf line, and
checks by the AR ID of that read that the walk is on walker 8. It retries the split span, whose three pieces
walk and restart while walker 8 waits, and then releases the held lines. The page walked on walker 8 must then
take no table read, and the next page of its 2 MB region, a guest 4 KB page on a host 2 MB page, must take one
read, its guest leaf. The case then holds one walk on walker 0, walks a page of the next 2 MB region on walker 1
and expects no read of the host root line or the level 3 line of that page's guest physical address. The memory
model records the AR ID of the last read of each watched line for this case.

.. code-block:: text

   reference:  walker 8's page again: 0 table reads
               next page of walker 8's page: 1 table reads
               page on walker 1 read the host root line 0 times and the level 3 line 0 times
   mutant 28:  walker 8's page again: 4 table reads
               BENCH ERROR walker 8's walk filled no translation while another walker's piece walk restarted
   mutant 30:  next page of walker 8's page: 2 table reads
               BENCH ERROR the next page of walker 8's page read more than its guest leaf, ...
   mutant 107: page on walker 1 read the host root line 1 times and the level 3 line 1 times
               BENCH ERROR walker 1 walked from the host root past a cached level 2 entry

Mutant 99: the piece flag of a retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts the output of the ``retry_piece_walk`` register, and the register's hold path takes that
inverted output back, so the stored flag toggles in every cycle after it is loaded. A restart reads the flag two
cycles after the retry when the walker is idle and no invalidation blocks it, and the flag then reads as without
the mutant. Each further cycle of waiting inverts it, so the mutant shows only when a restart waits an odd number
of extra cycles. A piece restart then starts an ordinary walk, which fills the translation cache under the
walker's key with the piece's page, and an ordinary retry starts a stale walk that fills nothing.

``check_split_invalidation`` now has variants 2 and 3. Like variant 1, each releases the third piece's held host
leaf read while a command runs, so that the fourth piece's restart waits for the command. The command is
``INV_VMID``, which also removes the first page's translation, and the release comes 200 cycles after the
command is written in variant 2 and 201 cycles in variant 3. The spans of the first page after the command then
find the fourth page's address if the fourth piece's walk filled the cache. On a copy of the RTL with the
register and its hold path changed as in the mutant, both variants fail.

.. code-block:: text

   pages_2m: BENCH ERROR span translation: stream 3 gva 0000b2026200 length 64 hpa abc000037200 ...;
             reference hpa 700003dd9200

The same copy met the queue's assertion that a piece completion is stale already in variant 1, but the sign-off
check builds the bench without assertions, and in variant 1 the first page keeps its own translation, which
hides the wrong fill.

Mutant 105
~~~~~~~~~~

This is the mutant 104 of the earlier draw on the same line. In the mutated netlist the bit is taken where the
present bit of the read entry is 0, so a guest entry that is not present clears bit 1 of walker 0's
``guest_level``. The argument given for mutant 104 below holds on the split RTL. A piece restart is a restart,
so it passes through the same start code, which sends the walker to the guest probe state, and that state writes
the level before any use. The level of a piece walk selects the index from the piece's page only through the
read address, which reaches ``axi_araddr`` only while the walker requests a read.

Mutant 101
~~~~~~~~~~

The reset value of ``stage2_probe`` in the guest cache becomes 1. The response register is held at 0 during
reset, so the only effect is one response pulse, to the walker that ``stage2_walker`` names or to none, in the
first cycle after reset. Every walker sits in its idle state in that cycle, because the reset put it there and
a start or a restart needs the head register or a pending retry, which the same reset cleared. A walker reads
``gpsc_response`` and ``gpsc_hit`` only in its guest probe state. The response data registers loaded in that
cycle are read only with a response, and every real response loads them again at the edge that raises it. No
output changes.

Evidence for 105 and 101
~~~~~~~~~~~~~~~~~~~~~~~~

Each was applied by hand to a copy of the RTL outside the repository and run through all twelve bench runs. Every
run passed, and every line that the runs printed, with table-read counts, cycle counts, fault records and span
checks, matched the unchanged RTL.

Not covered on the split RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 108 of the default draw (walker 2 takes a host read response as an error) and mutants 108 (walker 5's
fill block) and 109 (the nested TLB's victim toggle) of the seed 2 draw also survived, before and after this
change. They were not examined.

Seed 3 draw
~~~~~~~~~~~

The seed 3 draw fails the bar of all modules, before and after this change, with 24 of 30 caught, and its ten
survivors are open. Only mutant 17 was examined. It inverts bit 2 of the next value of the region
table's victim pointer in every cycle, so the pointer toggles between two entries while no entry is written and
the round-robin order depends on the parity of the cycles between writes. Regions can then be overwritten while
other entries stay empty, which shows as spans no longer cut at 2 MB. A case that walked 16 regions one at a time
at varying cycles failed on the unchanged RTL too, because the first run of a descriptor on an idle stream is not
probed, and it was not kept.

Earlier draw
------------

The mutant check (``signoff run signoff/datolite_ptw.toml --only mutants``, default draw) passed its bars on
the RTL before the split but left five survivors. One of them changed only which tables a walk reads, which the
testbench did not count. The invalidation run now walks a page that needs the older of two entries in one set
of the guest cache and counts the reads of its level 2 and leaf lines, and that case kills the mutant. The other
four change no output of the block in any cycle.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all modules
     - 29 of 30 caught (96.7%), survivor 10
     - 29 of 30 caught (96.7%), survivor 10
   * - control logic
     - 16 of 20 caught (80%), survivors 99, 104, 107, 112
     - 17 of 20 caught (85%), survivors 104, 107, 112

.. code-block:: text

   99,control,caught,test=invalidation,rtl/ptw_walk_cache.sv:305: u_gpsc.fill_way inverted
   invalidation: third page read its level 2 entry 1 times and its leaf 1 times
   invalidation: BENCH ERROR the guest cache lost the older of two level 2 entries in one set

The bench run time grew from 11.1 s to 11.6 s (``rtl_simulation_s``), and the check took 633 s
against 445 s.

Mutant 99
~~~~~~~~~

The fill way of the guest paging-structure cache is inverted. A fill into a set whose way 0 is free
then goes to way 1, so way 0 is never filled and a second entry of a set overwrites the first. Spans
keep their translations, and only the number of table reads grows. The case
``check_guest_cache_ways`` in the invalidation run empties the walk caches, walks two pages 512 MB
apart whose level 2 entries share a set, then walks a third page under the first one's level 2 entry.
It expects no read of that level 2 entry and one read of the leaf.

Mutant 10
~~~~~~~~~

``has_space`` of stream 1 becomes ``~waiting_valid`` in place of ``~(current_valid & waiting_valid)``.
In ``ptw_stream_context`` a descriptor goes to the waiting entry only in the branch that takes a push
while ``current_valid`` is 1, because a push with ``current_valid`` at 0 starts the generator instead.
A pop with a waiting descriptor keeps ``current_valid`` at 1, since a pop needs ``current_valid``, and
a pop without one leaves ``waiting_valid`` at 0. Reset clears both. So ``waiting_valid`` implies
``current_valid`` in every state that can be reached, and the two expressions are equal.

Mutant 104
~~~~~~~~~~

When walker 0 reads a guest entry that is not present, bit 1 of its ``guest_level`` is cleared, so a
fault at table level 4 or 3 leaves level 1 or 0 behind. The walk then ends with fault code 1, which
does not depend on the level. The level is read for the index of a guest read, in the handling of a
guest read response, and for the level of a guest-cache fill after a host translation. A new walk or a
retry either ends at once with code 4 or enters the guest probe state, which writes the level before
any of these (a hit writes the level below the hit, a miss at the root writes the root level), and the
start clears the pending read, so no read request leaves before. A walker's read address reaches ``axi_araddr`` only while that
walker requests a read, and its entry select is taken only at its grant. The wrong level is therefore
never used.

Mutant 107
~~~~~~~~~~

In the host read state, walker 2 takes the read bit of whatever entry stands on the read data path,
another walker's beat, whenever that entry is present, has no error and would be a host leaf at walker
2's level, even though no response for walker 2 arrived. Each host read phase ends with walker 2's own
response. A leaf writes its own read bit, as without the mutant. A pointer leads to the next host read.
An error or an entry that is not present ends the walk with code 3 or 2, and the span queue checks the
walk fault before the direction, while the translation cache takes no fill from a faulted walk. The
read bit is also the permission of a nested TLB fill. The fill that a host leaf requests is made after
the walker has left the host read state, and it is granted before the walker's next read leaves, so
the bit is stable while the fill can use it. A start or a retry clears the bit. No output changes.

Mutant 112
~~~~~~~~~~

The guest cache loads ``sweep_vmid`` from the command's VMID in every cycle, not only in the cycle of
``inv_start``. ``u_lookup.inv_cmd`` is written only in the idle state of the invalidation controller,
at the same edge that sets ``inv_start``, and it holds otherwise, in reset too. So it changes only into
a cycle in which ``inv_start`` is 1, and both versions hold the previous cycle's VMID from the first
command on. Argument writes during a sweep, or a ``RETRY`` written after ``hresetn`` while an
invalidation runs, change the command in the register block but not ``inv_cmd``, because the
controller takes a command only while idle and only an invalidation opcode raises its request. Before
the first command ``sweep_vmid`` is read by nothing.

Not covered
~~~~~~~~~~~

Only the default draw was run. Each of the four was also applied by hand to a copy of the RTL outside
the repository and run through all twelve bench runs and a case written to provoke it: guest entries
missing at levels 4 and 3 on walker 0 with retry and abort, host leaves without read permission read
among other walkers' beats, ``hresetn`` and a ``RETRY`` during ``INV_VMID``, and argument writes
during a sweep. A hash of every output in every cycle of its clock matched the unchanged RTL in every
run. The copies of mutants 104 and 107 took a different internal value 11 and 12 times in that case,
and the copies of mutants 10 and 112 never did. For
104 and 107 a property check of a copy of the walker against its mutant, with reset first, a read
response only after its grant and the walker's own assertions as assumptions, proved every output equal
in every cycle except the read address and entry select while no read is requested, and for 107 the
nested TLB permission outside a fill and the result's read bit outside a completion without fault.
Without those exceptions it failed. Neither the copies nor these runs are part of the repository.

Draw of seed 3
--------------

The draw of ``--seed 3`` left ten survivors: 0, 1, 2, 3, 13 and 17 over all modules, and 93, 103, 106
and 110 in control logic. Four new cases went into existing runs, each in a task of its own. After
them the draw was run again with the command below, and it still fails its bar over all modules.

.. code-block:: text

   signoff run signoff/datolite_ptw.toml --only mutants --seed 3 -j 3 --out build/mut_seed3
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   103,control,caught,test=invalidation,rtl/ptw_walk_cache.sv:450: u_lookup.inv_start stuck at 0 ...
   110,control,caught,test=mbist,rtl/ptw_mbist_engine.sv:41: 'element == ELEMENT_LAST' stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Draw of seed 3
     - Before
     - After
   * - all modules
     - 24 of 30 caught (80%), survivors 0, 1, 2, 3, 13, 17
     - 24 of 30 caught (80%), survivors 0, 1, 2, 3, 13, 17
   * - control logic
     - survivors 93, 103, 106, 110
     - survivors 93, 106

The check took 933 s. The bench stays under its limit. ``make bench`` passed all twelve runs with
``rtl_simulation_s`` at 12.0 s against 16.2 s before the change, a difference that comes from the load
of the machine rather than from the bench. The twelve runs took 13.2 s one after another on a copy.

Killed cases
~~~~~~~~~~~~

Mutant 110 makes the last March C- element of the translation cache's engine a read and a write, so
that engine runs 256 cycles longer. The mbist run now times BIST on an idle block by the cycles that
``desc_ready`` stays low, and expects ten passes of 256 addresses plus at most 16 cycles. The RTL
gives 2566 cycles and a copy with the mutant 2821.

Mutant 103 never loads ``sweep_all`` in the guest cache, so an invalidation of all entries sweeps only
entries of the command's VMID. The invalidation run walks a page of VMID 00E2, invalidates all entries
with a command VMID of 0 and walks the page again. The RTL reads the level 2 entry once, a copy with
the mutant never.

Cases that did not kill their mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This paragraph and the paragraph "Still open" give the state before the cases of "Mutants 2, 3 and 13"
and of the next part, which answer mutants 2, 3, 13, 93 and 106.

The hits run walks under a host root of page 5_5A5A_5C00 in context 9, and a copy of the RTL with bit
10 of the host root cleared for every context failed it. Mutant 13 survived the draw all the same.
It sits in one unrolled term of the context loop, which is not the term of context 9. The context it
sits in was not found in the time given, so a walk under such a root in every context is still needed.

The pages_2m run splits a 64 KB write span into 16 pieces, stalls the span port for 3300 cycles and
walks 96 pages of other streams meanwhile. A copy that loads all four piece registers in every cycle
sent a piece to another walk's page. Mutant 2 loads only ``piece_write`` in every cycle, and the other
walks complete with write permission, as the piece's own walk does. Mapping the other streams' pages
read-only should kill it and was not tried.

Survivors without a visible change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 0 writes bit 50 of the data word of way 1 of the guest cache as 1 on functional writes, where
the design writes 0. Functional reads use bits 35 to 0, 36 and 37 of that word. Only BIST reads bit 50,
and BIST holds every macro on its test path from its start to its end, while March C- writes every
address in its first element before its first read. A restart after ``rst_n`` or ``trst_n`` begins at
that element again.

Mutant 1 loads ``tdi`` into bit 41 of the TAP's shift register under every instruction, not only under
``MBIST_STATUS``. Under ``IDCODE`` bit 31 takes ``tdi`` in place of bit 32, and under every other
instruction but ``MBIST_STATUS`` bit 0 takes ``tdi`` in place of bit 1. So bits above 31, or above 0,
never reach ``tdo`` or the start bit in those instructions. The instruction changes only in
Update-IR, and Shift-DR is entered from Select-DR only through Capture-DR, which loads bit 41 from the
status. Under ``MBIST_STATUS`` both versions load ``tdi`` into bit 41.

Mutant 17 starts the region table's round-robin pointer at 4 in place of 0 after a reset or a clear.
Both clear every valid bit, no entry is cleared alone, and every write moves the pointer by one, so
the k-th write lands k places after the start in both, and overwrites the write of 16 places before.
The set of regions held is the same in every cycle, and only ``probe_match`` reads it.

Copies of the RTL with mutants 0, 1 and 17 applied by hand passed all twelve runs.

Still open
~~~~~~~~~~

Mutant 3 lets walker 1 leave the complete state before its completion is granted, mutant 93 inverts
the host-cache wait flop of walker 3, and mutant 106 makes walker 8 probe the guest cache at level 3
after a miss at level 1, skipping level 2. No case was written for them. Mutant 106 needs a walk on
walker 8, the last walker, whose level 1 probe misses while its level 2 entry is cached, so eight
other walks must be held first. The mutants of this draw other than 2 and 13 were not built from the
draw's own netlist, only from hand edits of a copy of the RTL outside the repository.

Mutants 2, 3 and 13
~~~~~~~~~~~~~~~~~~~

Two changed cases now kill mutants 2 and 13, and mutant 3 changes no output of the block. The draw was not
run again, so its figures above stand until the next run.

Mutant 13 clears bit 10 of the host root in one term of the root select of the context table, and the term,
that is the context, is not known from the netlist. The case ``check_all_contexts`` in the faults run already
walks once in each of the 16 contexts. It now builds the tables of each of its 16 machines on frames of their
own, starting at a host root of page 2_0000_0400 plus 800 (hex) per context, so every host root has bit 10
set. The case checks that bit in every context's root before it walks. Sixteen copies of the RTL, each clearing
the bit in the term of one context, all failed the run, at the host root with the bit cleared.

.. code-block:: text

   reference:   faults: all 16 contexts, written in both orders, each translating with its own roots
                BENCH PASS
   context 0:   faults: BENCH ERROR AR address 200000000000 lies in no table page
   context 1:   faults: BENCH ERROR AR address 200000800000 lies in no table page
   context 15:  faults: BENCH ERROR AR address 200007800000 lies in no table page

Mutant 2 loads the write permission of a later piece from the completion register in every cycle, so the
piece takes the write bit of whatever walk completed last. In ``check_split_piece_held`` the 96 pages that
the other streams walk while the span port is stalled are now mapped read-only. Their read walks complete
while a piece of the split write span waits at the head with its own result, so a copy with the mutant
faults that piece on permission when the port is released.

.. code-block:: text

   reference:  pages_2m: split span of 16 pieces behind a stalled span port while 96 read-only pages ...
               BENCH PASS
   mutant 2:   pages_2m: BENCH ERROR fault code 6 at stream 0 gva 0000b2034000, reference code 0, epochs 84 to 85
               pages_2m: BENCH ERROR split span at 0000b2030000: 16 pieces with 1 aborted, finished 1, expected 16 with 0

Mutant 3 lets walker 1 leave its complete state while its completion request still waits for the grant. The
request register is cleared only by the grant or by a start or a restart, so the request stays up and is
granted in the same cycle as without the mutant, with the same result registers. After the grant both
versions are in the idle state with no request. In between, the state is idle in place of complete, and it
reaches other logic only through ``idle`` and through ``free``. A restart needs ``idle`` of the retried walker
and a pending retry of walker 1. The queue asks for a retry or a piece walk only for its head span, and only
when that span's result is valid, which is set by a completion of walker 1 after its latest start or restart,
or for a later piece by the piece walk's own completion. A retry of walker 1 is therefore requested at least
three cycles after the grant of its latest completion, and none is pending in the window. ``free`` also needs a
count of zero, and the span that started or restarted the walk holds the count until it leaves, which again
needs the completion. A split span releases its count only when its last piece leaves. No output changes.

A copy of the RTL with the mutant on walker 1 alone, and with a monitor of the window, ran all twelve bench
runs and the random run with seeds 3 to 22. Every line that the runs printed matched the unchanged RTL. The
window occurred in one cycle of the workload run and in no other run, and no start or restart of walker 1
came in it, so the evidence rests on the argument more than on the runs.

The faults and pages_2m runs print the same table reads and cycles as before the change (1097 reads in 23024
cycles, and 3274 reads in 72598 cycles), so the bench takes no longer. ``make bench`` passed all twelve runs
with ``rtl_simulation_s`` at 16.7 s, on a machine with a load average of about 10, and ``make bench-assert``
passed all twelve runs in 45 s.

The copies of these three mutants were hand edits of the RTL outside the repository, run with the simulator
from the bench's file list, not the draw's own netlists. The mutant check itself was not run, and mutants 0, 1
and 17 remain the draw's other survivors, judged above.

Control-logic survivors on walkers 3, 5 and 8 and in the nested TLB
--------------------------------------------------------------------

This part answers six control-logic survivors of the draws on the split RTL: mutants 93 and 106 of the seed 3
draw, 108 and 109 of the seed 2 draw, and 108 and 113 of the default draw. Four of them change only the table
reads of later walks, and two new cases kill them. The other two are mutants of the earlier draw on the same
lines, and they change no output of the block.

.. list-table::
   :header-rows: 1

   * - Draw and mutant
     - Change
     - Answer
   * - seed 3, 93
     - walker 3 reads its ``hpsc_wait`` register inverted
     - killed in ``pages_2m``
   * - seed 3, 106
     - walker 8 probes the guest cache at level 3 after a miss at level 1
     - killed in ``pages_2m``
   * - seed 2, 108
     - walker 5 fills no walk cache except in the cycle of an invalidation start
     - killed in ``pages_2m``
   * - seed 2, 109
     - the nested TLB's victim toggle stays at 1
     - killed in ``invalidation``
   * - default, 108
     - walker 2 takes the read bit of another walker's host leaf in its host read state
     - no output changes (mutant 107 of the earlier draw)
   * - default, 113
     - the guest cache loads ``sweep_vmid`` in every cycle
     - no output changes (mutant 112 of the earlier draw)

Mutants 93 and 106 of seed 3 and 108 of seed 2: walkers 3, 8 and 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 93 inverts the output of walker 3's ``hpsc_wait`` register, so the register toggles in every cycle in
which it holds. The first host-cache probe of a translation still waits, because the nested TLB probe holds it.
After a miss at level 1 the register is set for the level 2 probe and reads as 0 in the next cycle, so the
walker takes the level 2 and level 3 probes as misses before their responses and walks from the host root.
Mutant 106 sends walker 8 from a guest-cache miss at level 1 to a probe at level 3, so a walk whose level 2
entry is cached reads the guest level 3 entry as well. Mutant 108 of seed 2 inverts ``inv_start`` in walker 5's
``fill_blocked``, so walker 5 fills none of the walk caches outside the cycle of an invalidation start. Each walk
keeps its translation, and only later walks read more. The bench had no walk on these walkers with such cache
states, because the lowest free walker takes each new walk.

The case ``check_walker_probes`` in the ``pages_2m`` run maps four 2 MB regions of a new VMID in one 1 GB, with
guest 4 KB pages on host 2 MB pages, and walks a page of the first region to fill the walk caches. It then walks
a page of each other region behind held walks, whose blocker pages share one guest leaf line that the memory
model holds: behind three walks on walker 3, five on walker 5 and eight on walker 8. The AR ID of the page's
guest leaf read gives its walker. The page on walker 3 must read neither the host root line nor the host level 3
line of its final guest physical page. The next page of walker 5's region must take one read, its guest leaf.
The page on walker 8 must not read its guest level 3 line.

.. code-block:: text

   reference:  page on walker 3 read the host root line 0 times and the level 3 line 0 times
               next page of walker 5's page: 1 table reads
               page on walker 8 read its guest level 3 line 0 times
   mutant 93:  page on walker 3 read the host root line 1 times and the level 3 line 1 times
               BENCH ERROR walker 3 walked from the host root past a cached level 2 entry
   mutant 106: page on walker 8 read its guest level 3 line 1 times
               BENCH ERROR walker 8 read a guest level 3 entry past a cached level 2 entry
   mutant 108: next page of walker 5's page: 4 table reads
               BENCH ERROR the next page of walker 5's page read more than its guest leaf, so walker 5 filled
               no walk cache

Mutant 109 of seed 2: nested TLB replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A nested TLB fill takes a free way first, and with both ways valid it takes the way that ``victim_toggle`` names
and inverts the toggle. The mutant sets the toggle to 1 at every such fill, so after the first one every fill
into a full set replaces way 1, and the entry filled just before it is lost.

The case ``check_nested_tlb_ways`` in the walk-cache part of the ``invalidation`` run empties the walk caches
with ``INV_ALL``. It maps five guest pages of a new VMID onto guest physical pages 512 MB apart, each on a host
4 KB page, so that all five share the way 0 set (guest physical page bits 7:0) and the way 1 set (bits 16:9). It
walks the five pages in turn and then translates the fourth guest physical page again through another guest
page. The RTL keeps the fourth and fifth entries whatever the toggle was before, so the last walk reads no host
leaf. The plan leaves this replacement to the RTL, and any policy that keeps the two newest entries of a set
passes the case.

.. code-block:: text

   reference:  fourth guest physical page read its host leaf 0 times
   mutant 109: fourth guest physical page read its host leaf 1 times
               BENCH ERROR the nested TLB lost the newer of its two entries of one set

Mutant 108 of the default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw names the mutant as ``u_axi.read_response[2]`` stuck at 1 as the condition of ``if (read_error)``. In
the mutated netlist the stuck signal is the select that chooses, for walker 2's ``host_read_next`` in the host
read state, between the response branch and the held value. Walker 2 then takes the read bit of whatever entry
stands on the read data path whenever that entry is present, has no error and would be a host leaf at its level.
That is mutant 107 of the earlier draw, and its argument holds on the split RTL. A host read phase ends only
with the walker's own response, which either is a leaf and writes the bit again or faults the walk, and the span
queue checks a walk fault before the direction. A piece restart
or a retry starts from the idle state and clears the bit. The nested TLB fill that a leaf requests is granted
before the walker's next read leaves, and the walker enters the host read state again only after such a read,
or after a start or a restart. A hand copy of the RTL that updates the bit in this way passed all twelve runs,
and every line that the runs printed matched the unchanged RTL.

Mutant 113 of the default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is mutant 112 of the earlier draw, and its argument holds on the split RTL. ``u_lookup.inv_cmd`` is still
written only in the idle state of the invalidation controller, at the edge that raises ``inv_start``, so a
command whose VMID changes while a sweep runs never reaches ``inv_cmd``. Loading ``sweep_vmid`` in every cycle
then gives the value that the load in the ``inv_start`` cycle gives, from the first command on, and before it
nothing reads ``sweep_vmid``. No case was written. The check proved the mutant equivalent in one default draw
and left it undecided in another.

Runs and results
~~~~~~~~~~~~~~~~

Each killed mutant was shown twice. A hand copy of the RTL outside the repository, gated on the walker index,
failed its run in the simulator, and the unchanged RTL passed. The mutated netlists of the seed 3 and seed 2
draws, which were made from this RTL, were also built with the new bench as the mutant check builds it and run
with ``+signoff_mutant=N``. Mutants 93, 106 and 108 failed ``pages_2m`` and mutant 109 failed ``invalidation``
with the lines above, and both runs passed with no mutant on.

``make bench`` passed all twelve runs with ``rtl_simulation_s`` at 18.2 s, with the machine's load average
between 6 and 8. The cases add about 1,600 cycles to ``pages_2m`` (72,896 to 74,502) and about 750 to
``invalidation``, under 1% of the 515,000 cycles of the twelve runs.

.. list-table::
   :header-rows: 1

   * - Draw, control logic
     - Survivors before
     - Survivors after, expected
   * - default
     - 105, 108, and 113 in one run
     - 105, 108 and 113, none with a visible change
   * - seed 2
     - 101, 108, 109
     - 101, which changes no output
   * - seed 3
     - 93, 106
     - none

The mutant check itself was not run after this change, so the column after is expected and not measured. The
default draw's netlist was not built with the new bench, and mutants 108 and 113 of that draw were judged by
the arguments above and by the hand copy of mutant 108.

Draws after these cases
-----------------------

The three draws ran again on commit ``7fbe49d``, which holds the cases of the two parts above, each with its
own output folder, while a whole sign-off run shared the machine.

.. code-block:: text

   signoff run signoff/datolite_ptw.toml --only mutants -j 2 --out build/mut_default
   signoff run signoff/datolite_ptw.toml --only mutants --seed 2 -j 2 --out build/mut_seed2
   signoff run signoff/datolite_ptw.toml --only mutants --seed 3 -j 2 --out build/mut_seed3

Every draw now passes both bars. Each survivor left is one that this record argues to change no output of the
block: 10, 105 and 108 of the default draw, 101 of seed 2, and 0, 1, 3 and 17 of seed 3. The draws catch
mutants 2 and 13 of seed 3 in the faults and pages_2m runs, 93 and 106 of seed 3 in pages_2m, 108 of seed 2 in
pages_2m and 109 of seed 2 in invalidation.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Survivors
     - Time
   * - default
     - 29 of 30 (96.7%), one set aside
     - 18 of 20 (90%), 5 proved equivalent
     - 10, 105, 108
     - 1405 s
   * - seed 2
     - 30 of 30 (100%), one set aside
     - 19 of 20 (95%)
     - 101
     - 1170 s
   * - seed 3
     - 26 of 30 (86.7%)
     - 20 of 20 (100%), one set aside
     - 0, 1, 3, 17
     - 1298 s

.. code-block:: text

   default  pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (5 others proved equivalent)
   seed 2   pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   seed 3   pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The check proved mutant 113 of the default draw equivalent in this run, as it did in one earlier run. Seed 3
passes its bar over all modules by one mutant: a further survivor there would fail it again. The arguments for
mutants 0, 1, 3, 17, 10, 101, 105 and 108 rest on reading the RTL and on runs of hand copies, not on a proof,
except where a property check is named above.

Draw of the 1.4 GHz grade
-------------------------

The 1.4 GHz grade runs the same RTL and the same testbench as the 1.2 GHz grade, with ``+period_ns=0.714`` in
each of its twelve bench runs. The default draw of its whole sign-off caught 29 of 30 mutants over all modules
and 16 of 20 in control logic. The survivors were 10, 105 and 108, which the parts above argue, and 99 and 113.
Mutant 99 is caught at 833 ps and survives at 714 ps because of where the bench's invalidation command falls
against ``clk``. No run that the locked testbench accepts reaches it at 714 ps, so no run was added. The
argument for mutant 113 holds unchanged.

Mutant 99 at 714 ps
~~~~~~~~~~~~~~~~~~~

The mutant is the one of the 1.2 GHz grade's draw on the same line (Mutant 99: the piece flag of a retry). The
flag reads right when the restart of a piece comes an even number of cycles after its retry, and inverted when
it comes an odd number. Only variants 1, 2 and 3 of ``check_split_invalidation`` in the ``pages_2m`` run hold a
piece restart behind a command, and the command holds restarts for 261 clk cycles from its start at both
periods. The parity of the wait is therefore set by the cycle in which the third piece's retry arrives, counted
from the start of the command.

The bench forks the command and releases the third piece's held host leaf 200 clk cycles later in variant 2 and
201 in variant 3. The retry follows the release by a fixed number of cycles. The command is written over
AHB-Lite on ``hclk`` and enters the core through the request toggle's synchronizer, so the cycle in which it
starts, counted from the fork, depends on where the fork falls in the 2 ns period of ``hclk``. At 833 ps the
command started in the same cycle after the fork in both variants, the release one cycle later moved the retry
by one cycle, and variant 3 waited an odd number of cycles. At 714 ps the request toggle came 14.80 ns after
the fork in variant 2 and 15.51 ns after it in variant 3, and the command of variant 3 started one clk cycle
later. That cancels the extra cycle of the release. Both retries then come 179 cycles after the command start
and wait 82 cycles, the mutated flag reads right, and no span gets a wrong translation.

.. list-table:: Unchanged RTL, third piece's retry and restart counted in clk cycles from the command start
   :header-rows: 1

   * - Variant
     - Retry at 833 ps
     - Wait at 833 ps
     - Retry at 714 ps
     - Wait at 714 ps
   * - 1, ``INV_PAGE``, release after 200
     - 180
     - 81, odd
     - 178
     - 83, odd
   * - 2, ``INV_VMID``, release after 200
     - 181
     - 80, even
     - 179
     - 82, even
   * - 3, ``INV_VMID``, release after 201
     - 182
     - 79, odd
     - 179
     - 82, even

Variant 1 waits an odd number of cycles at both periods, and the mutant then starts an ordinary walk for the
fourth piece. Its command invalidates only the fourth page, so the first page keeps its translation and the
wrong fill shows at no port. The queue's assertion that a piece completion is stale fails there at both
periods, but the mutant check builds the bench without assertions. The comment of ``check_split_invalidation``,
which says that variants 2 and 3 wait an even and an odd number of cycles, holds at 833 ps and not at 714 ps.

These cycles come from copies of the RTL outside the repository, built and run in the simulator as the bench
check builds it, with a monitor that prints each retry, restart, command toggle and held read. One copy has
the monitor alone. In the other the register drives its inverted output and its hold path takes that output back, as
in the mutant. The draw's own mutated netlist, run with ``+signoff_mutant=99``, gave the same results as the
copy.

.. code-block:: text

   unchanged RTL, 833 ps and 714 ps:  pages_2m: BENCH PASS
   mutant copy and draw netlist, 833 ps:
     pages_2m: BENCH ERROR span translation: stream 3 gva 0000b2026200 length 64 hpa abc000037200 ...;
               reference hpa 700003dd9200 fault 0 page_2m 0 perm r1 w1 over epochs 38 to 39
     pages_2m: BENCH ERROR span translation: stream 3 gva 0000b2226200 length 64 hpa abc000039200 ...;
               reference hpa 7000041d9200 fault 0 page_2m 0 perm r1 w1 over epochs 43 to 44
   mutant copy and draw netlist, 714 ps:  pages_2m: BENCH PASS

Why no run was added
~~~~~~~~~~~~~~~~~~~~

The testbench reads three plusargs, ``+test``, ``+seed`` and ``+period_ns``, and has no define or parameter.
The period of the grade is 0.714 ns in every run. Pieces are walked only in the ``pages_2m`` run, and that run
does not depend on ``+seed``: with seeds 2 to 10 the mutant copy printed every retry, restart and command in
the same cycle as with seed 1. In the other runs restarts occur only in ``faults``, ``resets``, ``review`` and
``protocol``, never behind a command, and with seeds 1 to 3 each came two cycles after its retry, where the flag
reads right. The ``random`` run aborts every fault and splits no page, so it restarts no walker at any seed. In
all twelve runs of the grade at 714 ps the only odd wait is that of variant 1 above. No plusargs entry of the
locked testbench therefore kills mutant 99 at 714 ps. The grade's list also holds twelve runs already, the most
that the sign-off command accepts (``design bench/runs pass 12 runs (at most 12)``), so a new run would first
take the place of an existing one, which was not done.

A case that kills the mutant at any period needs a change to the testbench, for example a release timed from
an event in the ``clk`` domain after the command starts, or releases at enough offsets that both parities
occur. The testbench is locked, so mutant 99 stays a survivor of the grade's draw.

Mutant 113
~~~~~~~~~~

The grade's design description names the same RTL files as the 1.2 GHz grade's, and the argument in Mutant 113
of the default draw depends on no period. ``u_lookup.inv_cmd`` is still written only at the edge that raises
``inv_start``, and ``sweep_vmid`` is read only by a sweep, which starts with ``inv_start``. The argument holds
unchanged for the grade. The check left the mutant undecided in the sign-off draw and again in the run below,
so it stays a survivor without a proof. No case was written, because no output can differ.

Runs and results
~~~~~~~~~~~~~~~~

Both runs were made on commit ``a8a7f4b``, whose RTL, testbench and design description are those of the
grade's sign-off draw (the same file hashes). This part adds nothing that either run reads.

.. code-block:: text

   signoff run signoff/datolite_ptw_1400.toml --only mutants -j 2 --out build/mut99_mutants
   PASS  mutants      2 of 2 items passed, 1516 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control: 80 % (at least 70), 16 of 20 caught (4 others proved equivalent)

   signoff run signoff/datolite_ptw_1400.toml --only lock,design,bench -j 1 --out build/mut99_bench
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        17 of 17 items passed, 187 s

.. list-table::
   :header-rows: 1

   * - Default draw of the 1.4 GHz grade
     - In the whole sign-off
     - This run
   * - all modules
     - 29 of 30 (96.7%), survivor 10, one set aside
     - 29 of 30 (96.7%), survivor 10, one set aside
   * - control logic
     - 16 of 20 (80%), survivors 99, 105, 108, 113, 4 proved equivalent
     - 16 of 20 (80%), survivors 99, 105, 108, 113, 4 proved equivalent
   * - time
     - 2711 s
     - 1516 s with ``-j 2``

Every mutant has the same verdict and the same catching run as in the sign-off draw. The mutant run took
25 minutes of wall time, and the bench run 190 s. The twelve bench runs printed the same FIGURE lines as in
the grade's sign-off (``hit_cycles_per_span 1.0000``, ``leaf_miss_cycles_per_span 35.184``, ``walkers 9``,
``workload_start_ns 549.3``, ``workload_end_ns 44987.7``).

Mutant 99 remains open. The grade's control bar of 70% is met with it surviving (80%), and a case that killed
it would give 85%. The copies ran in the two-state simulator only. Seeds above 10 of ``pages_2m`` and above 3 of the other runs were
not tried, and the argument above rests on the bench reading no other knob. The 1.2 GHz grade's draws were not
run again.
