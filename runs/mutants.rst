Surviving mutants
=================

The mutant check of the sign-off command (``signoff run signoff/datolite_ptw.toml --only mutants``,
default draw) passed its bars but left five survivors. One of them changed only which tables a walk
reads, which the testbench did not count. The invalidation run now walks a page that needs the older
of two entries in one set of the guest cache and counts the reads of its level 2 and leaf lines, and
that case kills the mutant. The other four change no output of the block in any cycle. The reasons are
given below, so that they need not be worked out again at the next run, where the check reports them
as survivors once more.

Results
-------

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
---------

The fill way of the guest paging-structure cache is inverted. A fill into a set whose way 0 is free
then goes to way 1, so way 0 is never filled and a second entry of a set overwrites the first. Spans
keep their translations, and only the number of table reads grows. The case
``check_guest_cache_ways`` in the invalidation run empties the walk caches, walks two pages 512 MB
apart whose level 2 entries share a set, then walks a third page under the first one's level 2 entry.
It expects no read of that level 2 entry and one read of the leaf.

Mutant 10
---------

``has_space`` of stream 1 becomes ``~waiting_valid`` in place of ``~(current_valid & waiting_valid)``.
In ``ptw_stream_context`` a descriptor goes to the waiting entry only in the branch that takes a push
while ``current_valid`` is 1, because a push with ``current_valid`` at 0 starts the generator instead.
A pop with a waiting descriptor keeps ``current_valid`` at 1, since a pop needs ``current_valid``, and
a pop without one leaves ``waiting_valid`` at 0. Reset clears both. So ``waiting_valid`` implies
``current_valid`` in every state that can be reached, and the two expressions are equal.

Mutant 104
----------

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
----------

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
----------

The guest cache loads ``sweep_vmid`` from the command's VMID in every cycle, not only in the cycle of
``inv_start``. ``u_lookup.inv_cmd`` is written only in the idle state of the invalidation controller,
at the same edge that sets ``inv_start``, and it holds otherwise, in reset too. So it changes only into
a cycle in which ``inv_start`` is 1, and both versions hold the previous cycle's VMID from the first
command on. Argument writes during a sweep, or a ``RETRY`` written after ``hresetn`` while an
invalidation runs, change the command in the register block but not ``inv_cmd``, because the
controller takes a command only while idle and only an invalidation opcode raises its request. Before
the first command ``sweep_vmid`` is read by nothing.

Not covered
-----------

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
