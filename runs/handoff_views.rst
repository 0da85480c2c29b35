Hand-off constraints and the views check
========================================

The mode constraints count the port budgets from the mean clock arrival through the sign-off
command's helper (``at_mean_arrival``), which names the register nearest the mean as the reference
of every port delay. The chip team cannot read that helper, so the constraints copied into the
views did not stand alone. ``make views`` now writes hand-off constraints for each mode at SS and
FF (``flow/handoff_sdc.tcl``), in which every budget is a plain number with the reference's
arrivals stated in a comment. The views check also held only names and directions, and never read
the GDS. It now holds pins, edges, layers, shapes and labels equal in the abstract and the GDS, and
names and directions in the abstract, both timing models and the netlist.

Run ``views_handoff`` was ``make views`` on the final layout that the flow of commit ``903fbd6``
builds at 9 walkers, with 4 layout threads. It took 3.6 minutes, most of it in the 18 timing
sessions (two models, two clock reports, six generator sessions and twelve port slack sessions).
The figures of this record come from that layout, except those of the section Release layout.

Reading order
-------------

The helper picks its register when the constraints are read. The timing models read the
constraints before the wires, so they picked it on unextracted wires, while sign-off reads its
extracted wires first. In a session of the functional mode at SS the reference register was
``u_frontend.u_regions.region_key[209]`` with the constraints read first, and
``u_mbist.u_gpsc_engine.mismatch[20]`` with the wires read first. Every views session now reads
the wires first.

Shared-path credit on outputs
-----------------------------

An input delay with a reference register takes that register's late arrival for setup and its
early arrival for hold, and gets no shared-path credit. An output delay takes the early arrival for
setup and the late one for hold, and the flow's timer then gives back the pessimism of the clock
path that the output's register shares with the reference, 10.98 ps on ``axi_araddr[20]`` at SS:

.. code-block:: text

   1086.24   ^ u_frontend.u_regions.region_key[209]$_DFFE_PP_/CLK
    -25.00   clock uncertainty
     10.98   clock reconvergence pessimism
   -458.00   output external delay

Plain output delays against the ideal clock edge get no such credit, so the generator subtracts
each output's credit from its delay. At SS each clock has one credit for all its outputs. At FF the
``clk`` reference sits in the output queue, and most ``span_data`` bits share 14.53 to 25.48 ps of
tree with it, so they stand on lines of their own.

Results
-------

.. code-block:: text

   handoff_sdc func slow: clk mean 271.31 ps over 18931 registers, reference u_mbist.u_gpsc_engine.mismatch[20]$_SDFF_PP0_/CLK at 249.31 early and 293.30 late
   handoff_sdc func fast: 223 outputs timed for setup, common-path credit 6.17, 6.28, 8.83, 14.53, 20.05, 25.48 ps
   port_slacks func slow: 1099 ports, 3446 slacks compared, largest difference 0.005 ps at ahb_rdata[10] slack_min_rise, tolerance 0.1 ps
   port_slacks func fast: 1099 ports, 3446 slacks compared, largest difference 0.007 ps at span_data[0] slack_max_fall, tolerance 0.1 ps
   port_slacks func slow: no port reaches an SRAM macro with no register between, so no port slack rests on the macros' typical-only timing
   check_views: datolite_ptw.gds gives every pin the layer, edge, shape and label of datolite_ptw.lef
   check_views: west edge, 390 pins (2 on M6, 388 on M4)
   check_views: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Constraints in the views
     - three mode files that source the helper
     - six files, each mode at SS and FF, with plain numbers
   * - Largest port slack difference to the project's constraints, every mode, SS and FF
     - not measured
     - 0.007 ps over 3,446 slacks of 1,099 ports
   * - Views held to one another
     - names and directions of abstract, models and netlist
     - the same, and names, layers, edges, shapes and labels of the GDS against the abstract, and the outline
   * - Bad inputs that the check must fail
     - one (a pin turned round in the abstract)
     - five (four spoiled views, and a budget changed by 5 ps)

The mbist and shift modes gave the same differences as func. The 0.007 ps is the rounding of the
plain numbers to 0.01 ps.

Bad inputs
----------

``make views-bad-input`` spoils one view in four copies, and ``make views-sdc-bad-input`` times
hand-off constraints whose first setup budget of the descriptor inputs is 5 ps longer:

.. code-block:: text

   check_views: FAIL: datolite_ptw.lef gives another direction than datolite_ptw.v: span_valid input against output (1 in all)
   check_views: FAIL: pin shapes disagree: span_valid is on the east edge in datolite_ptw.lef and on the west edge in datolite_ptw.gds (1 in all)
   check_views: FAIL: pin shapes disagree: span_valid is on M4 in datolite_ptw.lef and on M5 in datolite_ptw.gds (1 in all)
   check_views: FAIL: datolite_ptw_func_slow.sdc line 35 needs another file or the project's session: source /opt/signoff/sdc.tcl
   port_slacks func slow: 1099 ports, 3446 slacks compared, largest difference 4.998 ps at desc_data[3] slack_max_rise, tolerance 0.1 ps
   port_slacks func slow: FAIL, 488 differences

Sign-off's reading
------------------

Sign-off times each mode in openroad. Run ``handoff_openroad`` was done by hand: the functional mode
at SS and at FF in openroad, read from the final DEF with the views' SPEF, once with the project's
constraints and once with the hand-off constraints, and compared with the flow's timer port by
port. Its scripts were not kept, and ``make`` does not repeat it.

openroad's helper picked other reference registers (``u_ntlb.stage2_index0[2]`` for ``clk`` at SS),
whose arrivals lie within 0.8 ps of those of the flow's timer. It also reads output delays against
a reference register the other way round: setup against the late arrival and hold against the
early one, with no shared-path credit.

.. code-block:: text

   1127.02   ^ u_ntlb.stage2_index0[2]$_DFF_P_/CLK     (late arrival, setup of axi_araddr[20])
    -25.00   clock uncertainty
      0.00   clock reconvergence pessimism
   -458.00   output external delay

.. list-table:: Output slack in openroad with the project's constraints, less the hand-off slack in the flow's timer
   :header-rows: 1

   * - Outputs
     - SS
     - FF
   * - ``clk`` (descriptor, span, AXI, scan chains 0 to 6)
     - +32.9 to +33.9 ps
     - +18.3 to +18.9 ps, ``span_data`` -0.5 to +10.5 ps
   * - ``hclk`` (AHB-Lite, ``fault_irq``, scan chain 7)
     - +6.6 to +7.2 ps
     - +3.9 to +4.2 ps
   * - ``tdo``
     - +9.6 to +10.0 ps
     - +5.3 to +5.4 ps

So sign-off reads every output budget looser than the flow's timer and the hand-off constraints,
by about the reference's spread between early and late arrival less the credit. The hand-off
constraints follow the flow's timer. With the hand-off constraints alone, the two timers agreed
within 0.8 ps on most ports, but openroad gave up to 17.5 ps more hold slack at SS (9.1 ps at FF)
on a few inputs (``ahb_wdata[1]``, ``span_ready``, ``axi_arready``). On the path from
``span_ready`` the two timers gave the last gate before the flop, ``AO32x1_ASAP7_75t_R``, 34.8 ps
and 52.0 ps for the same early transition. That difference is not diagnosed.

Release layout
--------------

``make signoff`` built the layout of release 1.0 at commit ``7781290`` in a fresh clone and ran
``make views`` on it, with the generator and checks above. At SS the ``clk`` reference now also
sits in the output queue, so the descriptor and span outputs and ``scan_out[1]`` stand on lines of
their own at both corners. The hand-off constraints again gave every port the slack of the
project's constraints in every mode at SS and FF.

.. code-block:: text

   handoff_sdc func slow: clk mean 281.15 ps over 19199 registers, reference u_queue.u_output.span_data[61]$_DFFE_PP_/CLK at 259.40 early and 302.90 late
   handoff_sdc func slow: 223 outputs timed for setup, common-path credit 7.96, 9.93, 11.63, 18.01, 24.11, 33.46, 42.98, 43.49 ps
   handoff_sdc func fast: clk mean 168.47 ps over 19199 registers, reference u_queue.slot[34][3]$_SDFFE_PP0P_/CLK at 156.48 early and 180.47 late
   handoff_sdc func fast: 223 outputs timed for setup, common-path credit 4.27, 5.69, 6.76, 10.72, 14.11 ps
   port_slacks func slow: 1099 ports, 3446 slacks compared, largest difference 0.009 ps at desc_ready slack_min_fall, tolerance 0.1 ps
   port_slacks func fast: 1099 ports, 3446 slacks compared, largest difference 0.005 ps at span_data[23] slack_max_fall, tolerance 0.1 ps
   check_views: datolite_ptw.gds gives every pin the layer, edge, shape and label of datolite_ptw.lef
   check_views: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of commit ``903fbd6``
     - Layout of release 1.0
   * - ``clk`` reference at SS, early and late
     - ``u_mbist.u_gpsc_engine.mismatch[20]``, 249.31 and 293.30 ps
     - ``u_queue.u_output.span_data[61]``, 259.40 and 302.90 ps
   * - ``clk`` reference at FF, early and late
     - ``u_queue.u_output.entry[118]``, 152.18 and 177.98 ps
     - ``u_queue.slot[34][3]``, 156.48 and 180.47 ps
   * - Output credits at SS
     - 10.82, 10.98 and 13.68 ps, one for each clock
     - 7.96 to 43.49 ps, eight values
   * - Output credits at FF
     - 6.17 to 25.48 ps, six values
     - 4.27 to 14.11 ps, five values
   * - Largest port slack difference, every mode, SS and FF
     - 0.007 ps
     - 0.009 ps

``make views-bad-input``, ``make views-sdc-bad-input`` and the comparison in openroad were not run
on the release layout. ``make signoff`` runs neither target, and the comparison has no target.

Not checked
-----------

The comparison is between the flow's timer with the project's constraints and the same timer with
the hand-off constraints, on the views' own extraction. It does not show that sign-off, with its
own extraction and timer, gives the same port slacks, and the run above shows that it does not for
outputs. The GDS carries no supply label, so the supply pins are held only in the abstract. The
timing models are not compared with the layout's timing beyond their pins and arc counts.
