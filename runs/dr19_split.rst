Split of a 2 MB span at the head
================================

A span cut at 2 MB whose walk returned a 4 KB page faulted with the page-size code on every retry
(review item DR-19), so after software split a read-only 2 MB page to mend a permission fault, only
an abort released the stream. ``+test=pages_2m`` showed it, with the fault, the retry and the abort.
The change after the freeze (commit ``25578d7``) splits such a span at the queue head into 4 KB
pieces, each translated by a walk of its own page, as the Specification of datolite_ptw describes in
its section Split at the head. Code 5 is no longer reported.

Bench
-----

The testbench's reference model predicts the pieces from the interface alone, and
``+test=pages_2m`` now expects the span to leave as pieces after the split, the invalidation and the
retry. On the RTL before the change it fails at the first retry::

    fault code 5 reported at stream 1 gva 0000b01fb800, which is never reported

On the changed RTL all 12 bench runs pass in the sign-off command's bench check (``make bench``,
17 of 17 items). The review of the change (doc/design_review.rst, DR-20 to DR-29) added cases for a
later piece that faults and is retried or aborted, an abort while every walker is busy, a host page
split under a 2 MB guest page and its mirror, two spans cut at 2 MB on one first page, retries that
return a 2 MB page, 17 pieces on scattered host pages, and a split without an invalidation. Each was
seen to fail on a copy of the RTL with the fault that its review row describes, made by hand outside
the repository. ``make bench-assert`` runs the same 12 runs with the RTL's assertions, four of them
new with the split (a piece stays inside its 4 KB page, a split span inside its 2 MB page, a piece
walk is pending only while splitting, and its completion is stale).

The testbench also showed that the plan promised a 2 MB cut for every run of a held region, while a
run follows the answer of a probe made while it waits. The texts were brought to the design (DR-29),
and ``+test=invalidation`` checks the cut where the interface promises it. ``make bench-bad-input``
runs that check on three copies of the RTL whose region table is never written, never probed or
never emptied, and each fails it.

Size and timing
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``b881a1a``)
     - After (``25578d7``)
   * - Cells, sign-off's count of the synthesized netlist
     - 79,227
     - 79,877
   * - Equivalence of the synthesized netlist (``make equiv``)
     - pass
     - pass
   * - Four-state check (``make xcheck``)
     - pass
     - pass
   * - Routed setup WNS at SS, func (flow before the outline and clock changes)
     - +18.6 ps
     - +20.8 ps
   * - Routed hold WNS at FF
     - +10.9 ps
     - +9.7 ps

The queue grew by 713 cells and 176 flops (piece state, piece-result register, stage flags), the
allocation stage by 121 cells, and the walkers by 81 flops (a 9-bit walk page each). Hit and
leaf-miss figures are unchanged at 1 and 35.184 cycles per span.

Not covered
-----------

Bench runs are made at 9 walkers only. That every other walker was busy in the DR-22 case follows
from how the case is built and is not observed. Walk sharing in the DR-20, DR-21 and DR-25 cases is
set up, not seen at the ports. The split is checked in directed cases, not in the random runs.
