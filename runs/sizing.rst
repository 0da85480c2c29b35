Walker count from trial synthesis
=================================

The walker count sets the size of the block. These runs synthesized the whole RTL with ``make synth``
(slow corner, LVT, RVT and SLVT, registers kept) at several counts, and placed the chosen one with
``make place``.

.. list-table::
   :header-rows: 1

   * - Run
     - Walkers
     - Cells
     - Walkers' cells
     - Note
   * - ``synth_first_w16``
     - 16
     - 100,472
     - 14,927
     - first synthesis of the whole RTL
   * - ``synth_first_w6``
     - 6
     - 85,442
     - 5,504
     - first synthesis at 6 walkers
   * - ``synth_w16``
     - 16
     - 90,781
     - 14,667
     - after the front end's cutting arithmetic was restructured for timing
   * - ``synth_w6``
     - 6
     - 75,630
     - 5,632
     - same RTL
   * - ``synth_w9``
     - 9
     - 79,441
     - 8,298
     - chosen count

Each walker costs about 1,515 cells with its share of the allocation compare and the arbiters. The
front end (20,400 cells, of which about 2,400 flops hold descriptors), the lookup pipeline (13,445)
and the span queue (10,103) do not depend on the count. On the first RTL even 6 walkers stayed
above 80,000 cells. On the restructured RTL, 9 walkers gives 79,441 cells and 10 would give about
80,950, so 9 comes nearest to 80,000. No function was added or removed to reach the size.

Run ``synth_w9`` per unit:

.. code-block:: text

   unit                cells    flops  macros   area_um2
   u_frontend          20400     4436       0     2896.5
   u_lookup            13445     3212       8     1940.7
   u_queue             10103     2408       2     1434.7
   walkers              8298     2637       0     1343.2
   u_ntlb               5313      871       4      728.7
   u_gpsc               4839      850       4      670.7
   u_alloc              4197     1472       0      784.3
   top                  3640        0       0      344.8
   u_mbist              2289      432       0      303.1
   u_hpsc               2062      444       2      296.2
   u_ctx                1750     1680       0      499.0
   u_regs               1541      489       0      240.8
   u_axi                1356      467       0      241.9
   u_tap                 203       55       0       34.8
   u_reset_sync            5        2       0        1.0
   total               79441                     11760.2

Run ``place_w9`` placed that netlist on a 198.7 um square core at 62% starting utilization (66.6%
after scan flops and repair). Timing at SS with scan flops, clock gates, 5% derates, 10% on the
macros and 25 ps of setup uncertainty, with ideal clocks:

.. code-block:: text

   timing func: wns 22.3 ps, tns 0.0 ps, hold -6.5 ps
   timing mbist: wns 22.3 ps, tns 0.0 ps, hold -6.5 ps
   timing shift: wns 2810.7 ps, tns 0.0 ps, hold -6.4 ps

The floorplan check passed all 22 items, and ``signoff run --early`` on the placed DEF passed
lock, placement (taps), constrained, exceptions and sdc.

With 9 walkers the bench's leaf-miss run gives 35.18 cycles per span, 316.7 cycle-walkers against
the goal of 330 (it was 19.24 x 16 = 307.9 at 16 walkers). Hits stay at 1.00 cycle per span.
