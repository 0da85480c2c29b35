Routing
=======

These runs took the layout from the clock tree through ``make route``: global routing on M2 to M7
with a quarter of each layer's capacity kept back, repair of limits, setup and hold on the global
routes, and detailed routing. M8 and M9 hold the supply meshes alone. The router's own count of
violations decides, and sign-off's routing check was run on the last layout.

Stacked macros
--------------

The first route, at 16 walkers, ended with 20 violations, none of them on a signal net of its own::

    [WARNING DRT-9910] 20 violations are left after 17 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:_06929_ inst:u_lookup.u_tag0.u_macro
        bbox = (64.4670, 44.1600) - (64.4910, 44.2080) on Layer M4
    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (6.0240, 70.0960) - (6.0560, 70.1040) on Layer V6

Twelve were M4 spacing at the lower edge of the second, third and fourth macro of each column. The
lowest output pin of a 256x64 macro (``rd_out[0]``) lies 48 nm above its edge, and the macro below
abutted it, so the wire into that pin ran 48 nm from the lower macro's obstruction, where M4 needs
72 nm beside wide metal. The other eight were V6 cuts 8 nm apart beside the queue macros, where
the power grid had put short V6 arrays on top of the full array at one M6 and M7 crossing.

The floorplan now stacks the macros of a column, and the two queue macros, one M4 track apart, and
the grid stage removes a via array that lies inside a larger one of the same cut layer and net.
The next route, at 9 walkers, had no cut spacing violation, and the grid stage found no nested
array to remove in that floorplan. It still had 12 M4 violations, now between the obstructions
of two macros 48 nm apart::

    violation type: Metal Spacing
        srcs: inst:u_lookup.u_tag0.u_macro inst:u_lookup.u_tag1.u_macro
        bbox = (47.9260, 44.1600) - (64.6460, 44.2080) on Layer M4

Two macros need the same 72 nm between their obstructions, so stacked macros now stand two M4
tracks (96 nm) apart, which keeps the pins on the M4 tracks. The column grows by 0.29 um and still
fits the core at 6 walkers. The route then closed with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Walkers
     - Gap between stacked macros
     - Router violations
     - Setup WNS, SS
     - Hold, FF
   * - ``route_w16``
     - 16
     - none
     - 20 (12 M4 spacing, 8 V6 cut spacing)
     - 25.5 ps
     - 5.6 ps
   * - ``route_gap48``
     - 9
     - 48 nm
     - 12 (M4 spacing between macros)
     - 21.6 ps
     - 8.3 ps
   * - ``route_gap96``
     - 9
     - 96 nm
     - 0
     - 32.3 ps
     - 9.2 ps

Setup and hold are the flow's, on wires extracted with the platform's rules, at SS and FF with 5%
OCV.

Global routing
--------------

No run overflowed. The global router reports the edges that exceed the capacity left after the
quarter held back, all of which still had free tracks. On ``final_w9``::

    [INFO GRT-9010] 66 gcell edges exceed the adjusted capacity by 66 tracks; all have free tracks.
    timing route_global func_slow: setup wns -21.2 ps, tns -37.2 ps, hold 0.0 ps
    timing route_repaired func_slow: setup wns 18.7 ps, tns 0.0 ps, hold 36.0 ps
    timing route_repaired func_fast: setup wns 175.6 ps, tns 0.0 ps, hold 15.0 ps

Two ends missed setup on the first global routes. Repair on the global routes met them with 18.7 ps
to spare, and added 1,499 hold buffers and 156 others, after which 40 edges stood over the adjusted
capacity, so the layout went to detailed routing with timing met. Detailed routing then took under
half a minute on 8 threads, and setup came out 5.5 ps better than on the global routes.

Sign-off's layout checks
------------------------

``signoff run signoff/datolite_ptw.toml --only placement,macros,grid,routing,antenna`` on the
filled layout of ``final_w9`` (``runs.csv``)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  macros       15 of 15 items passed, 82 s
    PASS  routing      6 of 6 items passed, 360 s
    figures: die_area_um2=41225 core_area_um2=39490 cell_area_um2=14384 wire_length_um=7.0445e+05

Sign-off counted 93,297 placed cells at 68.6% utilization, no signal wire on M8 or M9, and no router
violation. The same checks had passed on ``final_port_buffers`` and ``final_hold15``. The kit's
technology file has no antenna rules, so the flow's antenna check finds nothing, on the global
routes and after detailed routing, and no repair runs. DRC and LVS of the GDS were not run.
