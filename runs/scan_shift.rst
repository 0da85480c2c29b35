Scan shift through every chain
==============================

``make scan-sim`` shifts a pattern through every scan chain of the last layout netlist, the final
one once the final stage has run and the placed one before. ``tests/scan_chains.tcl`` first follows
each chain in the netlist from ``scan_in[i]`` through the scan inputs of its flops, across any
buffers and inverters, to ``scan_out[i]``. It fails when a chain breaks, forks, loops, mixes clocks
or ends at another output, or when a scan flop stands in no chain. It hands the length, the
polarity and the clock of each chain to the bench as plusargs. Each SDFH flop drives only QN, so a
chain inverts once for each flop and once for each inverter on its path.

The bench ``tests/scan_shift_tb.sv`` runs the netlist in four states from an unknown start, with the
kit's cell models (copied for the three threshold flavours at run time) and the macro models.
``test_mode`` and ``scan_en`` are high, ``rst_n`` and ``hresetn`` are inactive and the TAP is held
in reset. Both shift clocks run at 10 ns, ``hclk`` a quarter period behind ``clk``. Every chain
shifts a random pattern at its own clock for the length of the longest chain and 512 bits more. Each
bit read at ``scan_out`` after the chain's length must equal the bit shifted in that many cycles
before, inverted where the chain inverts, and must not be unknown.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
     - Time of the make target
   * - final, 9 walkers
     - 7 chains of 2,701 flops on ``clk``, 1 of 294 on ``hclk``, 19,201 flops in all
     - 8 passed, 0 failed
     - 22 s
   * - placed, 9 walkers
     - the same chains
     - 8 passed, 0 failed
     - 13 s
   * - placed, 16 walkers
     - 7 chains of 3,054 or 3,055 flops on ``clk``, 1 of 294 on ``hclk``
     - 8 passed, 0 failed
     - 15 s

The chain lengths found in the netlist equal those that the scan step of the flow printed.
The 16-walker row was run by hand from the same scripts before the walker count changed.

Failing input
-------------

``tests/cases/scan_enable_cut.awk`` ties the scan enable of the thousandth scan flop of the netlist
to 0, so that flop loads its functional input during shift while every connection of the chain
stays in place. The chain search passes and the shift fails:

.. code-block:: text

   scan shift: chain 5 bit 0 came out as x, expected 1
   scan shift: chain 5 failed, 503 of 512 bits wrong
   scan shift: 7 passed, 1 failed

You can repeat it with:

.. code-block:: sh

   awk -v tie=0 -f tests/cases/scan_enable_cut.awk build/final/datolite_ptw.v > /tmp/cut.v
   make scan-sim LAYOUT_NETLIST=/tmp/cut.v

Not covered
-----------

The run has no delays, so shift timing and hold on the chains are left to the timing of the
``shift`` mode. Capture cycles (``scan_en`` low between shifts) and the test enables of the clock
gates beyond their use in shift are not exercised.
