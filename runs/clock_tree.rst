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

What was not run: the clock check reads the slow corner alone. Sign-off's own clock checks cover
the other corners.
