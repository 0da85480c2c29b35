Clock tree and macro clocks
===========================

These runs built the trees of ``clk``, ``hclk`` and ``tck`` with ``make cts``, first on the placed
layout at 16 walkers (the elaborated RTL of ``placement.rst``), then at 9. The tree is priced on M5
and built from low-threshold buffers (BUFx4, BUFx8 and BUFx12f, BUFx24 at the root), first with a
skew bound of 40 ps. The macro clock pins are taken off their nets before the tree is built and joined to the register
tree after it. Figures are at SS in the functional mode, late arrivals with the 5% derate, on wires
estimated from the placement. Every sink counts, the 22 macro clock pins included.

Macros on the nearest leaf net
------------------------------

The first run joined each macro clock pin to the leaf net whose driver stood nearest to it. The
macros then came out last, and the leaf that took both clocks of a queue macro had the slowest
edge::

    clock_check clk: FAIL (21408 sinks, insertion 350.0 ps at u_queue.u_low.u_macro/rclk,
        earliest 278.4 ps at u_hpsc.stage1_index0[2]$_DFF_P_/CLK, skew 71.6 ps)
    slew_max_rise at u_queue.u_low.u_macro/rclk = 119.1 ps

That leaf buffer stood 15.6 um from the macro, and the macro pins and their wire loaded a leaf sized
for its registers. The registers alone spread over 57 ps, since the loaded leaves also ran late.

Each macro now gets a clock buffer of its own, a copy of the nearest leaf buffer, hung on that
leaf's input net and placed just outside the macro edge that holds the clock pins. The macro is
then clocked at the level of the registers around it. These two runs were at 16 walkers.

.. list-table::
   :header-rows: 1

   * - Macro clocks
     - Insertion, clk
     - Skew, clk
     - Latest macro pin
     - Hold buffers
     - Setup WNS after repair
   * - on the nearest leaf net
     - 350.0 ps
     - 71.6 ps
     - 350.0 ps
     - 5,755
     - 17.2 ps
   * - own buffer from the leaf's input net
     - 319.5 ps
     - 38.0 ps
     - 319.5 ps
     - 5,028
     - 18.4 ps

At 9 walkers
------------

At 9 walkers, after the port buffers of ``signoff_electrical.rst`` had changed the placement, the
tree builder made some leaves one level above the others: ``clknet_leaf_12_clk`` drives registers
and further buffers. The nearest leaf of ``u_ntlb.gen_two_way.u_data1.u_macro`` was such a net, and
its copy hung two levels up::

    clocks cts clk: 18933 sinks, insertion 303.4 ps at u_mbist.u_hpsc_engine.fail[0]$_SDFFE_PP0P_/CLK,
        earliest 209.4 ps at u_ntlb.gen_two_way.u_data1.u_macro/clk, skew 93.9 ps

Each macro now takes, of the leaves within 60 um of its clock pins, the one whose output arrives
nearest the median of all leaves of its tree, less 0.2 ps for every um of distance. The leaves of
each tree are gathered before any macro buffer joins it. The skew fell to 43.4 ps, set by the
registers alone. ``repair_clock_tree`` after the macros joined the tree (the tool's hook) took it to
40.3 ps. A skew bound of 25 ps in place of 40 for the tree builder then gave 28.4 ps and 30.0 ps of
setup slack in place of 20.8, for 32 ps more insertion. The flow now builds the tree with that
bound.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, clk
     - Skew, clk
     - Setup WNS after repair
   * - nearest leaf, bound 40 ps
     - 303.4 ps
     - 93.9 ps
     - 23.2 ps
   * - leaf nearest the median, bound 40 ps
     - 294.9 ps
     - 43.4 ps
     - 25.7 ps
   * - the same, evened out
     - 292.0 ps
     - 40.3 ps
     - 20.8 ps
   * - bound 25 ps, evened out (``final_w9``)
     - 324.3 ps
     - 28.4 ps
     - 30.0 ps

The routed tree of ``final_w9``, on extracted wires (``make clock-check``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion delay
     - Skew
     - Latest macro pin
   * - ``clk``
     - 18,933, 22 of them macro pins
     - 313.2 ps
     - 27.1 ps
     - 313.2 ps (``u_queue.u_low.u_macro/wclk``)
   * - ``hclk``
     - 294
     - 109.3 ps
     - 1.9 ps
     -
   * - ``tck``
     - 142
     - 132.6 ps
     - 8.4 ps
     -

The specification allows 380 ps and 60 ps.

The clock check was seen to fail on a tightened limit. ``make clock-check CLOCK_SKEW_LIMIT=20`` on
the routed layout of ``final_port_buffers`` ended with exit status 2::

    clock_check clk: FAIL (18933 sinks, insertion 296.2 ps at u_mbist.u_gpsc_engine.mismatch[11]$_SDFF_PP0_/CLK,
        earliest 265.2 ps at u_axi.beat_data[92]$_DFF_P_/CLK, skew 31.0 ps, 22 macro pins, latest 295.4 ps at
        u_queue.u_low.u_macro/wclk)
    clock_check: 1 failed

Hold
----

Hold repair after the tree added 5,065 buffers at 16 walkers. Of the ends that they serve, 2,607 are
scan inputs, where a flop's output feeds the next flop's scan input directly, and 543 are data
inputs of flops. The input ports add more, since their earliest arrival is the mean clock arrival
of the registers.

What was not run in these runs: the clock check read the slow corner alone. Sign-off's own clock
checks covered the other corners.

Macro clock gates behind a buffer
---------------------------------

Once each macro clock had its own gate (``final_slew_free``), the routed ``clk`` tree read 327.8 ps
of insertion and 53.4 ps of skew at SS, against 27.1 ps for ``final_w9``. These runs are at 9
walkers on the fixed 198.72 um core, which is the core that the netlist had been given before. The
figures before the change come from ``make cts`` on that floorplan (``cts_gate_on_net``), which gave
the same clock-tree stage as the flow before it, and from the routed layout of the flow before it
(``route_gate_on_net``), which repeats the figures of ``final_slew_free``. ``make clock-check`` now
times SS and FF, each in a session of its own::

    clock_check slow clk: pass (18933 sinks, insertion 327.8 ps at u_gpsc.stage1_word[9]$_DFF_P_/CLK,
        earliest 274.4 ps at u_lookup.u_tag3.u_macro/clk, skew 53.4 ps, 22 macro pins, latest 310.6 ps
        at u_ntlb.gen_two_way.u_data1.u_macro/clk, slew at most 60.3 ps at u_axi.beat_data[411]$_DFF_P_/CLK)

Both ends of that skew came from the gates. Each gate hung on the net above a leaf buffer, so it
took the arrival at the leaf buffer's input (237 to 268 ps), and the gate itself took 35 to 40 ps
(median 36.5 ps) where a leaf buffer with its registers mostly takes 43 to 52 ps (median 48.0 ps)
and 2 ps more of leaf wire. Every macro pin came 8 to 17 ps (median 14 ps) before the registers of the leaves
beside it. The gate's clock pin of 5.7 fF, against 0.8 fF for a BUFx8 leaf buffer, and its wire to
the macro also loaded the net above the leaves. Two of those nets carried four gates each, and
the registers of their leaves came 29 and 35 ps after the registers' median on average. The
registers alone spread over 46.5 ps at the clock-tree stage and 47.8 ps once routed.

Each gate now hangs behind a buffer of its own, placed beside the leaf buffer whose input net it
shares, so the net above the leaves sees a buffer input and no long wire. The buffer is sized by
measured arrival: every buffer takes each of ten candidate cells in turn, and keeps the one that
brings its macro pin nearest the median arrival of the tree's registers. A trial on the same tree
with low-threshold cells alone, gate and buffers, left the macro pins 10 to 24 ps after the median
even with the strongest buffer, because two stages stand for one leaf buffer. The gate and the
buffers are therefore super-low-threshold cells (44 of about 101,000 cells), which took the macro
pins to 0 to 14 ps after the median::

    cts: macro_clock_delay10726 takes BUFx12f_ASAP7_75t_SL, u_gpsc.gen_two_way.u_tag1.u_macro/clk
        at 296.9 ps against the registers' median 296.6 ps, slew 29.6 ps
    cts: macro_clock_delay10727 takes BUFx6f_ASAP7_75t_SL, u_hpsc.gen_direct.u_data.u_macro/clk
        at 308.0 ps against the registers' median 296.6 ps, slew 29.7 ps

Figures of each clock, late arrivals with the 5% derate, at the clock-tree stage on wires estimated
from the placement and on the routed layout on extracted wires:

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Clock
     - Insertion before
     - Skew before
     - Insertion after
     - Skew after
   * - tree, SS
     - ``clk``
     - 332.6 ps
     - 50.0 ps
     - 313.3 ps
     - 23.1 ps
   * - tree, SS
     - ``hclk``
     - 152.5 ps
     - 1.0 ps
     - 152.5 ps
     - 0.9 ps
   * - tree, SS
     - ``tck``
     - 158.9 ps
     - 6.2 ps
     - 158.9 ps
     - 6.3 ps
   * - tree, FF
     - ``clk``
     - 205.1 ps
     - 36.5 ps
     - 199.0 ps
     - 27.6 ps
   * - tree, FF
     - ``hclk``
     - 101.3 ps
     - 1.0 ps
     - 101.4 ps
     - 1.1 ps
   * - tree, FF
     - ``tck``
     - 96.6 ps
     - 8.3 ps
     - 96.6 ps
     - 8.2 ps
   * - routed, SS
     - ``clk``
     - 327.8 ps
     - 53.4 ps
     - 318.1 ps
     - 37.6 ps
   * - routed, SS
     - ``hclk``
     - 147.8 ps
     - 2.4 ps
     - 148.2 ps
     - 1.9 ps
   * - routed, SS
     - ``tck``
     - 161.9 ps
     - 11.8 ps
     - 161.4 ps
     - 12.3 ps
   * - routed, FF
     - ``clk``
     - 198.5 ps
     - 33.2 ps
     - 191.1 ps
     - 24.8 ps
   * - routed, FF
     - ``hclk``
     - 97.6 ps
     - 2.0 ps
     - 97.8 ps
     - 2.0 ps
   * - routed, FF
     - ``tck``
     - 97.8 ps
     - 11.3 ps
     - 96.4 ps
     - 10.1 ps

The ``clk`` sinks split into registers and macro pins:

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Registers before
     - Macro pins before
     - Registers after
     - Macro pins after
   * - tree, SS
     - 286.1 to 332.6 ps
     - 282.6 to 320.1 ps
     - 290.2 to 310.2 ps
     - 297.0 to 313.3 ps
   * - tree, FF
     - 169.5 to 205.1 ps
     - 168.6 to 202.4 ps
     - 171.4 to 192.5 ps
     - 181.9 to 199.0 ps
   * - routed, SS
     - 280.0 to 327.8 ps
     - 274.4 to 310.6 ps
     - 280.5 to 318.1 ps
     - 286.0 to 308.3 ps
   * - routed, FF
     - 166.5 to 198.5 ps
     - 165.3 to 187.3 ps
     - 166.3 to 189.6 ps
     - 174.7 to 191.1 ps

Routed at SS, the macro pins now lie inside the registers' spread, and the skew is the registers'
own. Routing widened that spread from 20.0 to 37.6 ps. Its latest register is
``u_mbist.u_tcache_engine.fail[1]`` at 318.1 ps with 57.4 ps of slew, behind one of the small MBIST
clock gates, and most registers below 284 ps lie in the span queue near the root. Clock-pin slew stayed at or
below 59.6 ps at SS on every clock. Timing after repair, with the hold buffers that repair added:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, SS
     - Hold, SS
     - Hold, FF
     - Hold buffers
   * - ``cts_gate_on_net``
     - 21.6 ps
     - 32.7 ps
     - 4.6 ps
     - 5,495
   * - ``cts_gate_buffer``
     - 16.9 ps
     - 32.5 ps
     - 12.4 ps
     - 5,679
   * - ``route_gate_on_net``
     - 18.6 ps
     - 31.6 ps
     - 10.9 ps
     - 2,014 more
   * - ``route_gate_buffer``
     - 34.1 ps
     - 31.8 ps
     - 9.7 ps
     - 2,130 more

The routed layout had no router violation, and the floorplan check passed all 24 items. On 4
threads ``make cts`` took 12.2 minutes from the floorplan (10.6 minutes in the clock-tree stage),
``make route`` 6.8 minutes, and ``make clock-check`` 19 s at the clock-tree stage and 36 s on the
routed layout for both corners. ``make clock-check CLOCK_SKEW_LIMIT=30`` on the routed layout
failed ``clk`` at SS, reported FF after it and ended with exit status 2.

What was not run: fill, GDS and the sign-off command on the new layout, so sign-off's clock-pin
slew at TT (42.6 ps on ``signoff_final``), its port skew and its own slack are unchecked. The
insertion limit of 380 ps and the skew limit of 60 ps are held at FF too, although the
specification states them at SS.
