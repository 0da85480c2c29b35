Sign-off timing of the routed layout
====================================

These runs read the routed and filled layout at 9 walkers with
``signoff run signoff/datolite_ptw.toml --only slack,electrical,clocks``. Sign-off extracts the
wires afresh and times every mode at SS, TT and FF, one corner to a session. The macros have
typical views only, so every path that touches them is an estimate.

Port buffers and slew
---------------------

The first run, on layout ``route_gap96`` (``runs.csv``), met slack and the clock checks and failed
on electrical limits::

    FAIL  electrical   15 of 19 items passed, 586 s
          fail slew/func/SS: 2 pins over; worst rebuffer451/A 0.3223 ns (at most 0.32), rebuffer757/A 0.3211 ns (at most 0.32)
          fail port_buffers: 266 ports meet logic with no buffer or pad between: ahb_addr[0], ahb_addr[10], ...
    PASS  slack        63 of 63 items passed, 588 s
    PASS  clocks       33 of 33 items passed, 2843 s

The flow had put no buffer on these ports. The placement stage now runs ``buffer_ports`` ahead of its repair of limits, and the
repairs after the tree and on the global routes keep a tenth of each slew and capacitance limit in
hand for the wires that detailed routing adds. The second run, on ``final_hold15``, had no slew
violation and three unbuffered ports::

    FAIL  electrical   18 of 19 items passed, 504 s
          fail port_buffers: 3 ports meet logic with no buffer or pad between: axi_rid[1], axi_rid[3], rst_n
    PASS  slack        63 of 63 items passed, 505 s

Setup repair had taken out the buffers of ``axi_rid[1]`` and ``axi_rid[3]``, where they gained no
time, and ``rst_n``, which feeds only the asynchronous set pins of the reset synchronizer, had got
no buffer. The layout tool's placement hook now keeps every port buffer, and on
``final_w9`` all three ports had one::

    PASS  electrical   19 of 19 items passed, 494 s
    PASS  slack        63 of 63 items passed, 496 s
    PASS  clocks       33 of 33 items passed, 2329 s
    figures: period_ns=0.833 setup_slack_ns=0.033355 hold_slack_ns=0.012594

Margins
-------

The ``final_port_buffers`` layout met setup by 4.8 ps at SS and hold by 5.2 ps at FF on the flow's
extraction. Its worst setup path ran from ``desc_valid`` through the new input buffer and the
descriptor buffer's write enable into ``u_frontend.input_entry[17]``, with four hold buffers ahead
of the flop that served the short path from ``desc_data[17]`` into the same gate. Sign-off had read
the fast corner's hold 3 ps below the flow's on the layout before, and a block timed flat with its
neighbours loses another 4 to 6 ps of hold. The repairs therefore keep 15 ps of hold in place of
10, and a second round of setup repair follows hold repair after the tree and on the global routes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS, flow
     - Setup SS, sign-off
     - Hold FF, flow
     - Hold FF, sign-off
     - Hold buffers
   * - ``route_gap96``
     - 32.3 ps
     - 38.7 ps
     - 9.2 ps
     - 6.1 ps
     - not counted
   * - ``final_port_buffers``
     - 4.8 ps
     - not run
     - 5.2 ps
     - not run
     - 6,601
   * - ``final_hold15``
     - 18.4 ps
     - 21.7 ps
     - 10.4 ps
     - 8.9 ps
     - 7,240
   * - ``final_w9``
     - 24.2 ps
     - 33.4 ps
     - 13.6 ps
     - 12.6 ps
     - 6,754

Setup is the worst of every mode at SS and hold the worst at FF. ``final_w9`` also has the skew
bound of ``clock_tree.rst``. The hold column of ``runs.csv`` gives the flow's worst hold at FF for
these runs. Sign-off's clocks check passed on ``route_gap96``, ``final_hold15`` and ``final_w9``
(33 of 33 items).

.. list-table::
   :header-rows: 1

   * - Sign-off clock figure
     - ``route_gap96``
     - ``final_w9``
   * - mean arrival of ``clk`` at SS
     - 248.9 ps
     - 269.2 ps
   * - clock skew
     - 31.4 ps
     - 19.2 ps
   * - spread of the port registers
     - 7.5 ps
     - 7.8 ps
   * - clock pin slew at TT (limit 60 ps)
     - 31.0 ps
     - 43.2 ps

The clocks check of this sign-off command took 39 to 47 minutes on its own, most of it in one pass
over the ports for each mode. Nothing else of sign-off was run on these layouts here but the
layout checks of ``routing.rst``.
