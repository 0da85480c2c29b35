Scan shift through every chain
==============================

``make scan-sim`` shifts a pattern through every scan chain of the last layout netlist, the final
one once the final stage has run and the placed one before. ``tests/scan_chains.tcl`` first follows
each chain in the netlist from ``scan_in[i]`` through the scan inputs of its flops, across any
buffers and inverters, to ``scan_out[i]``. It fails when a chain breaks, forks, loops, mixes clocks
or ends at another output, or when a scan flop stands in no chain. It keeps the spare flops
(``spare_*``) apart and fails when one stands in a chain or passes a chain on, when its clock pin is
on any net but its own ``_low`` net driven by a low tie cell, or when the netlist holds no spare
flop. It hands the length, the polarity and the clock of each chain to the bench as plusargs. Each SDFH flop drives only QN, so a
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
These rows are from release 1.0, whose netlists had no spare cells.

Spare flops in release 1.1
--------------------------

Release 1.1 inserts 51 spare groups in the floorplan stage, each with two ``SDFHx1`` flops, whose
inputs are tied low by a tie cell of their own on the net ``spare_gNN_flop_I_low`` and whose output
is open. The chain search took every ``SDFH`` cell as a scan flop, so it failed on the placed
netlist of release 1.1 before any shift:

.. code-block:: text

   scan chains: read 95906 cells, 19571 scan flops, 8 chains
   scan chains: 102 scan flops are in no chain
   scan chains: 1 faults

``tests/scan_chains.tcl`` now counts the instances named ``spare_*`` as spare flops, leaves them out
of the count of flops in no chain, and checks each of them after the chains have been followed. The
layout netlists of release 1.1 were copied into ``build/layout11/`` and run with the netlist named
on the command line, for example:

.. code-block:: sh

   make scan-sim LAYOUT_NETLIST=build/layout11/place/datolite_ptw.v
   make scan-sim-bad-input LAYOUT_NETLIST=build/layout11/place/datolite_ptw.v

.. list-table::
   :header-rows: 1

   * - Netlist, release 1.1, 9 walkers
     - Before
     - After
     - Time of the make target
   * - placed (95,906 cells)
     - failed, 102 scan flops in no chain
     - 8 passed, 0 failed, 102 spare flops off the chains
     - 31 s
   * - routed (104,230 cells)
     - not run
     - 8 passed, 0 failed, 102 spare flops off the chains
     - 28 s
   * - repaired
     - not run
     - 8 passed, 0 failed, 102 spare flops off the chains
     - 28 s
   * - final (471,284 cells with the fill cells)
     - not run
     - 8 passed, 0 failed, 102 spare flops off the chains
     - 49 s

.. code-block:: text

   scan chains: read 104230 cells, 19469 scan flops and 102 spare flops, 8 chains
   scan chains: 102 spare flops stand in no chain, each clock pin tied low on its own net
   scan chains: all 19469 scan flops stand in 8 chains
   scan shift: 8 passed, 0 failed

The chains are the same in all four netlists: seven of 2,739 or 2,740 flops on ``clk`` and one of 294
on ``hclk``, 19,469 flops in all, as the scan step of the placement printed. The repair stage changed
nothing in this layout, and its netlist is the routed one byte for byte.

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

``make scan-sim-bad-input`` runs ``scan-sim`` on a copy of the last layout netlist in which
``tests/cases/scan_spare_on_chain.awk`` stitches the first spare flop behind the thousandth scan flop.
The spare takes that flop's output on its scan input, drives the flop's old output net, and gets the
flop's clock net and scan enable, so the chain stays whole and one flop longer. The target passes
only when ``scan-sim`` fails on the spare in a chain and on its clock pin, and on nothing else. It
passed on all four netlists of release 1.1 in 23 to 37 s:

.. code-block:: text

   scan-sim-bad-input: spare flop spare_g00_flop_0 stitched behind \gen_walker[3].u_walker.host_page[4]$_DFFE_PP_ on clock net clknet_leaf_1_gen_walker_3__u_walker__0088_
   scan chains: spare flop spare_g00_flop_0 stands in chain 4
   scan chains: spare flop spare_g00_flop_0 passes a chain on to 1 scan inputs or scan outputs
   scan chains: spare flop spare_g00_flop_0 has its clock pin on clknet_leaf_1_gen_walker_3__u_walker__0088_ (BUFx12f_ASAP7_75t_L, from clk), not on its tie net spare_g00_flop_0_low
   scan chains: 3 faults
   scan-sim-bad-input: passed, scan-sim failed on the spare flop in a chain and on its clock pin alone

Only the spare check catches this copy. A hand run on the placed copy with the spare faults left out
of the count found chain 4 with 2,740 flops and shifted all eight chains (8 passed, 0 failed). On a
second hand copy of the placed netlist, with the clock pin of ``spare_g05_flop_1`` moved to ``clk``
and no other change, the chain search failed on that pin alone (``has its clock pin on clk (from
clk)``). That copy is not kept as a target.

Not covered
-----------

The run has no delays, so shift timing and hold on the chains are left to the timing of the
``shift`` mode. Capture cycles (``scan_en`` low between shifts) and the test enables of the clock
gates beyond their use in shift are not exercised.

The spare check finds spare flops by their names, and it checks their clock pins and their place in
the chains only. Their data, scan input and scan enable pins, the other spare kinds and their hold
ties are not checked here. A metal-only change that takes a spare flop into use will clock it, and
this check will then fail on that flop until it is told which spares the change uses.
