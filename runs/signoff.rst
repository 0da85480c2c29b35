Whole sign-off on the routed layout
===================================

Run ``signoff_full`` was ``signoff run signoff/datolite_ptw.toml -D layout=build/snap2``, the whole
sign-off in the modes ``func``, ``mbist`` and ``shift`` at SS, TT and FF, on a saved copy of the final
layout that the flow of commit ``f6fc15d`` made at 9 walkers (written at 04:52). It took about
50 minutes; the clocks check alone took about 40.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, bench, coverage, equiv, lvs, rtl,
         gatesim, crossings, macros, parasitics, electrical, slack (63 of 63), corners,
         mutants, power, routing, and the rest of the timing and project checks
   FAIL  drc          3 of 4 items passed, 862 s
           fail rule/V1.S.3: 137 of 'Min. corner-to-corner spacing between two V1 instances ...'
   FAIL  ir           0 of 2 items passed, 1091 s
           fail drop/VDD: 2.946 % (at most 2.4), 18.6 mV at u_queue.u_low.u_macro (6.34, 84.768)
           fail drop/VSS: 3.2798 % (at most 2.4), 20.7 mV at u_hpsc.gen_direct.u_data.u_macro
   FAIL  record: runs/signoff.csv has no row for datolite_ptw
   figures: bench_hit_cycles_per_span=1 bench_leaf_miss_cycles_per_span=35.184 bench_walkers=9
            synth_cells=78562 die_area_um2=41225 core_area_um2=39490 cell_area_um2=14384
            wire_length_um=7.0445e+05 power_mw=158 period_ns=0.833 setup_slack_ns=0.033355
            hold_slack_ns=0.012594 leaf_miss_walk_cycles=316.66
   SIGNOFF FAIL datolite_ptw (not signed off): 26 passed; failed: ir, drc, record;
            not applicable: frozen, antenna, rebuilt, levels, faults

The drop is taken apart in runs/ir_drop.rst.

DRC rule V1.S.3
---------------

Every marker stood on the 2.16 um pitch of the M5 straps, at a row boundary. The grid joined the M1
rails to the M5 straps with a via stack straight up, whose M2 landing is a small pad without the
5 nm end cap that the rule asks for, and it stood corner to corner with the V1 of a cell's pin. The
grid now doubles the rails on M2 and joins M1 to M2 and M2 to M5, so every V1 from a rail lands on
a continuous M2 line. On that layout (run ``drc_m2_rails``, ``signoff run --only drc`` on the same
89 windows) V1.S.3 has no marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 384 s
           fail pending/rule/V1.S.3: nothing fails under the pending row datolite_ptw:drc:rule/V1.S.3: remove the row
           note: 159407 markers lie in 15 rules that stock blocks break too, and are not judged

Routing of that layout ended with no router violation, setup +16.0 ps at SS and hold +14.0 ps at FF
in the flow's own timing. The whole sign-off was not run again on it, so its figures above belong to
the earlier grid.
