Testbench with the RTL's assertions
===================================

The RTL holds ten concurrent assertions. The sign-off command builds the testbench without
assertions, so none of them was evaluated in ``make bench`` or in CI. Only the short run of
``make xcheck``, with idle inputs, reached them, and the hit bound of the span pipeline rested on
the pipeline's structure alone.

.. list-table::
   :header-rows: 1

   * - Module
     - Assertions
   * - ``ptw_lookup``
     - the hit bound (a span in G at one edge is the queue write four edges later, with its slot), and no fill in L1 beside a span
   * - ``ptw_span_output``
     - no push into a full output stage
   * - ``ptw_stream_frontend``
     - no span passes the end of its run
   * - ``ptw_walker``
     - a start only on a free walker, a restart only in IDLE with dependents, a release only with dependents or an attach, a read response only in a read state
   * - ``ptw_walker_alloc``
     - the ring count stays within the ring, and at most one walker attaches, starts or restarts per cycle

``make bench-assert`` runs the testbench once for each plusargs entry of the bench in
``design.json``, with ``+period_ns`` of the first clock added last, in the four-state simulator with
the assertions active. It reads the list, the bench top and files and the RTL files from
``design.json`` when it runs, so a new test is picked up without a change to the make file. It takes
the macro models that the sign-off configuration names and the kit's clock gate model. A run fails on
a non-zero exit of the simulator (an ``$error``, a failed assertion or a crash), a log whose last
line is not ``BENCH PASS``, a ``BENCH FAIL`` line, or a time-out (``BENCH_ASSERT_TIME_LIMIT``,
120 s a run). Each run prints its result as it ends, and the target prints a summary.

Results
-------

Every run passed on the RTL of this branch, and no assertion fired:

.. code-block:: text

   bench-assert: 12 runs of datolite_ptw_tb with the RTL's assertions, +period_ns=0.833
   bench-assert: test=workload: pass in 4 s
   bench-assert: test=hits: pass in 2 s
   ...
   bench-assert: test=protocol: pass in 4 s
   bench-assert: 12 of 12 runs passed in 36 s

.. list-table::
   :header-rows: 1

   * - Run
     - Assertions evaluated
     - Result
     - Time of the make target
   * - sign-off bench run (``make bench``)
     - none
     - pass in ``signoff_final`` (runs/signoff.rst)
     - not run here
   * - ``make bench-assert``
     - all ten, in each of 12 runs
     - 12 runs pass, no assertion failed
     - 36 s and 44 s in two runs, on a machine shared with other jobs

The whole list takes well under five minutes, so ``make ci`` runs it whole in its function part,
and no shorter subset is defined. ``make signoff`` runs it as one of the project's checks.

To see that each assertion is evaluated and not vacuous, a scratch copy of the RTL was tried once by
hand, outside the repository. With each assertion but the hit bound negated in turn, ``+test=hits``
failed at that assertion. With an assertion that each antecedent never occurs, every antecedent
occurred. The hit bound's ``$past(g_valid, 4)`` held once for each span (4,871 times in
``+test=hits``), a walker restart came in five of the twelve runs, and a push into an output stage
one entry short of full came in ``+test=hits`` and both random runs.

Failing input
-------------

``tests/cases/lookup_queue_write_late.sed`` moves the queue write of the lookup pipeline behind one
more register in a copy of ``ptw_lookup.sv``, so each span reaches its queue slot at edge 6.
``make bench-assert-bad-input`` applies it to a copy of ``rtl/`` in the build folder, runs
``make bench-assert`` on the copy (``BENCH_ASSERT_RTL``), and passes only when those runs fail and
their logs name the line of the hit-bound assertion. It passed in 85 s. Every run failed, and
under each failing run the target printed the simulator's first two reports, in every run both of
the hit-bound assertion (line 654 of the copy) in ``datolite_ptw_tb.dut.u_lookup``:

.. code-block:: text

   bench-assert-bad-input: every queue write one cycle late, so each span reaches its slot at cycle 6
   bench-assert: 12 runs of datolite_ptw_tb with the RTL's assertions, +period_ns=0.833
   bench-assert: test=workload: FAIL in 5 s, simulator exit 1 (error, failed assertion or crash), see build/bench_assert_bad_input/runs/test=workload.log
   ...
   bench-assert: test=leaf_miss: FAIL in 3 s, simulator exit 1 (error, failed assertion or crash), see build/bench_assert_bad_input/runs/test=leaf_miss.log
   ...
   bench-assert: FAIL, 12 of 12 runs failed in 83 s: test=workload test=hits test=leaf_miss test=faults test=invalidation test=pages_2m test=resets test=mbist test=random,seed=1 test=random,seed=2 test=review test=protocol
   bench-assert-bad-input: passed, the hit-bound assertion (ptw_lookup.sv line 654) failed 3287 times

.. list-table::
   :header-rows: 1

   * - Runs
     - Hit-bound failures
     - Testbench's own checks
   * - ``leaf_miss``, ``pages_2m``, ``protocol``
     - 488, 531, 226
     - pass, last line ``BENCH PASS``
   * - the other nine
     - 75 to 664 each
     - fail, mostly spans still expected after the drain time, and in the random runs the watchdog

In three runs only the assertion shows the late span, since the testbench checks the order and
content of the spans but not the latency of each. Where the span port hung, the ring-count
assertion of ``ptw_walker_alloc`` failed as well.

Not covered
-----------

The assertions are evaluated only by this target. The sign-off command's bench, gate-level,
coverage and mutant runs still leave them out, so a mutant is never caught by an assertion. The
netlists carry no assertions. Each run uses one simulator seed, and the bench's own seeds come from
the plusargs. The time limit was seen to act only when set to 1 s, not on a real hang. The one-off
checks of negated assertions and of their antecedents are not kept as a target.


Assertions in the sign-off command's bench build
------------------------------------------------

In release 1.4 a hand-made copy of a mutant of the span queue, run through ``make bench``, stopped
at the queue's own assertion (``ptw_span_queue.sv``, the parked-result rule at the head). The bench
build that the sign-off command writes (``bench/compile.log.cmd`` in its output folder) passes no
option on assertions, and the simulator it runs evaluates them by default in the version on this
machine: its generated model holds the span queue's assertions. The statement at
the top of this record, that the sign-off command builds the testbench without assertions, does not
hold for that build. ``make bench-assert`` stays, because it runs the assertions in a second,
four-state simulator whatever that default is. The mutant check runs netlists, which hold no
assertions.
