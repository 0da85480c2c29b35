Unknown control outputs after reset
===================================

``make xcheck`` runs a short four-state simulation of the RTL and then of the synthesized netlist,
with the macro models and the kit's cell models, in which no control output may be unknown after
reset. The bench ``tests/xcheck_tb.sv`` runs ``clk`` at 834 ps, ``hclk`` at 2 ns and ``tck`` at
10 ns, holds every other input idle, and starts with all three resets asserted. It releases them
(``hresetn`` in step with ``hclk``), then pulses ``rst_n``, ``hresetn`` and ``trst_n`` one at a time.
From the first release on it samples ``desc_ready``, ``span_valid``, ``axi_arvalid``, ``axi_rready``,
``ahb_readyout``, ``ahb_resp``, ``fault_irq`` and ``tdo`` at every falling edge of ``clk``, and each
reset is followed by a window of 300 cycles of its own clock (300 ``tck`` cycles after the first
release). A window passes when none of these outputs is X or Z in it. Samples between the windows
count too. The RTL gets the build's walker count as a parameter.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Samples
     - Result
     - Time of the make target
   * - RTL and synthesized netlist, 9 walkers
     - 8,289 each
     - 4 windows passed in each, none unknown
     - 2.3 s for both
   * - RTL and synthesized netlist, 6 walkers
     - 8,289 each
     - 4 windows passed in each, none unknown
     - about 2 s for both, not counting synthesis

Failing input
-------------

``tests/cases/xcheck_reset_sync_stuck.sed`` makes the core reset synchronizer load 0 in place of 1
when ``rst_n`` is low, so the core registers never see a reset and keep their unknown start values.
Applied to a copy of the RTL outside the repository, the RTL run fails in every window:

.. code-block:: text

   xcheck: at 201000 desc_ready x span_valid x axi_arvalid x axi_rready 1 ahb_readyout 1 ahb_resp 0 fault_irq x tdo 0
   xcheck: all resets: 3597 samples with an unknown control output
   xcheck: 8289 of 8289 control samples with an unknown value
   xcheck: 0 passed, 4 failed

The design's own assertions in the lookup pipeline, the output stage and the allocation stage fail
too. You can repeat it with:

.. code-block:: sh

   mkdir -p /tmp/rtl && cp rtl/*.sv /tmp/rtl && sed -i -f tests/cases/xcheck_reset_sync_stuck.sed /tmp/rtl/ptw_reset_sync.sv
   make xcheck XCHECK_RTL="/tmp/rtl/ptw_pkg.sv $(ls /tmp/rtl/*.sv | grep -v ptw_pkg)"

Not covered
-----------

Only idle inputs are applied, so an unknown value that needs traffic to reach an output is not
looked for here (the testbench covers traffic across each reset). The layout netlist is not run.
Values are checked for being known, not for being right.
