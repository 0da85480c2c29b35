Power grid for the 1.4 GHz grade
================================

The 1.4 GHz grade keeps the outline and the bump sites of the 1.2 GHz grade, and M8 and M9 stay
supply meshes at the widest straps their spacing rule allows. Its power is higher: at 714 ps the
logic at an activity of 0.2 draws 71.27 mW where it drew 61.18 mW, and each macro is taken at
3.5 mW. At 1.25 times peak that is 176.59 mW against 151.47 mW. On the release 1.1 grid the drop
of VSS then passes the 3.0% of ``make ir-report``, so the straps below M8 were sized again.

``make grid-study`` takes the routed layout of release 1.1, removes every shape of VDD and VSS,
and rebuilds the grid with the settings of ``flow/settings.tcl`` and one variant file of
``flow/grid_variants/``, through ``flow/pdn.tcl`` as it stands. It then runs the drop report of
``make ir-report`` (``flow/ir_report.tcl``, unchanged) on that layout with the grade's functional
constraints, 3.5 mW for each macro, an activity of 0.2, 1.25 times peak and the committed bump map.
The rebuilt grid of today's settings has exactly the shapes of the release layout, and at the
1.2 GHz power it gives the release's figures (VDD 11.45 mV, 1.818%, VSS 16.41 mV, 2.605%). Signal
wires that overlap a new strap are left in place and ignored, which does not change the solve of
the supply nets.

Cause
-----

On today's grid VSS reads 19.14 mV (3.038%) at the host-cache data macro in the north-east corner::

    ir_report: 97869 cells at 71.27 mW and 20 macros at 3.50 mW each, peak 141.27 mW, analysed at 1.25 times, 176.59 mW
    ir_report: VDD worst drop 13.36 mV, 2.120 % against 3.00 %, PASS
    ir_report: VSS worst drop 19.14 mV, 3.038 % against 3.00 %, FAIL
    drop_map:  19.14 mV at u_hpsc.gen_direct.u_data.u_macro (192.5, 189.7 um)

The drop map of VSS (worst drop in mV on 25 um tiles, ``build/grid_study/baseline/VSS.map``) shows
a bowl over the north-east corner, where the nearest VSS bumps stand about 60 um away, at
(176.5, 126.5) and (126.5, 176.5) um. The logic next to the macro reads about 16 mV, and the macro
3 mV more. VDD has a bump at (176.5, 176.5) um and reads 8.4 mV at the same macro:

.. code-block:: text

      200 |   1.6   4.6   6.4   6.5   5.6   7.7  14.9  15.9     -
      175 |   3.6   5.6   7.8   8.0   6.5   9.3  16.1  19.1  14.5
      150 |   7.8   7.4   7.8   8.0   8.9  10.7  13.9  14.8  14.3
      125 |  11.2   9.6   7.9   8.3  10.5  13.3  11.8  14.0     -
          +     0    25    50    75   100   125   150   175   200

So about half of the macro's drop is the way from the VSS bumps to the corner, and the rest is the
way down from M8 to the macro's pins. A solve of the same baseline with the solver's wire currents
written out (run by hand, not by the make target) showed which layers carry VSS into the square
above x = 150 um and y = 150 um. Of about 25 mA, M8 carries 11.8 mA and M9 8.5 mA, M7 2.9 mA, M5
1.7 mA and M6 0.5 mA. M6 carries little because its core straps stop at each macro column. Below
M8, then, only a denser M7 adds much to the way from the bumps, and the macro's own grid shortens
the way down. The solver reports each macro's voltage at one point only, (192.5, 189.7) um for
this one.

Variants
--------

Each variant changes only the settings in its file. The share of a layer's tracks that a grid
takes is 2 (width + spacing) / pitch, where the spacing is the 0.072 um that the deck asks between
a wide wire and a minimum one on M5 to M7. Macro straps take tracks only over the 20 macros,
about 32% of the core. Every width is one of the layer's width table, and the gap between straps
is at least the spacing. The M6 to M7 vias keep the cut pitch of ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Changed straps and their track share (was)
     - Power analysed
     - VDD drop
     - VSS drop
   * - ``baseline``
     - none (core M5 17.8%, M6 16.7%, M7 22.8%, macro M5 17.8%, M6 16.7%, M7 28.5%)
     - 176.59 mW
     - 13.36 mV (2.120%)
     - 19.14 mV (3.038%)
   * - ``m7_pitch_4_32``
     - core M7 0.544 um at 4.32 um: 28.5% (22.8%)
     - 176.59 mW
     - 13.26 mV (2.104%)
     - 18.42 mV (2.924%)
   * - ``m6_pitch_2_16``
     - core M6 0.288 um at 2.16 um: 33.3% (16.7%)
     - 176.59 mW
     - 12.97 mV (2.059%)
     - 18.65 mV (2.960%)
   * - ``m6_width_0_544``
     - core M6 0.544 um at 4.32 um: 28.5% (16.7%)
     - 176.59 mW
     - 13.01 mV (2.065%)
     - 18.70 mV (2.968%)
   * - ``m5_width_0_216``
     - core and macro M5 0.216 um at 2.16 um: 26.7% (17.8%)
     - 176.59 mW
     - 12.84 mV (2.039%)
     - 18.27 mV (2.900%)
   * - ``macro_m5_width_0_312``
     - macro M5 0.312 um at 2.16 um: 35.6% (17.8%)
     - 176.59 mW
     - 13.04 mV (2.070%)
     - 18.34 mV (2.912%)
   * - ``macro_m5_pitch_1_08``
     - macro M5 0.12 um at 1.08 um: 35.6% (17.8%)
     - 176.59 mW
     - 13.05 mV (2.071%)
     - 18.21 mV (2.890%)
   * - ``macro_m6_width_0_544``
     - macro M6 0.544 um at 4.32 um: 28.5% (16.7%)
     - 176.59 mW
     - 12.97 mV (2.059%)
     - 18.58 mV (2.950%)
   * - ``m7_pitch_4_32_macro_m5_m6``
     - core M7 at 4.32 um: 28.5% (22.8%), macro M5 at 1.08 um: 35.6% (17.8%), macro M6 of 0.544 um: 28.5% (16.7%)
     - 176.59 mW
     - 12.53 mV (1.988%)
     - 17.00 mV (2.699%)

No single change gains more than 0.93 mV, against the 2.1 mV needed to reach 2.7% (17.01 mV). The
gains of separate parts of the path add up: core M7 at 4.32 um (0.72 mV), macro M5 at 1.08 um
(0.93 mV) and macro M6 of 0.544 um (0.56 mV) give 2.21 mV apart and 2.14 mV together.

Choice
------

The chosen grid is ``m7_pitch_4_32_macro_m5_m6``. It reaches 2.699% on VSS and 1.988% on VDD at
1.25 times peak, with 0.3% left under the limit of 3.0%. It costs tracks in the rows only on M7,
5.7 points more than today, and leaves M2 to M6 over the rows as they are. Its other two changes
take tracks only over the macros, where signals cross on M5 to M7. Of the changes in the rows,
M7 at 4.32 um gains the most for its tracks: wider M5 straps cost 8.9 points of M5, the layer
that most local wiring uses, for 0.87 mV, and either M6 change costs 11.9 points or more for under
0.5 mV. Macro M5 at 1.08 um gains more than straps of 0.312 um at the same share.

The grade's settings take these lines::

    set strap_m7 {M7 0.544 4.32}
    set macro_strap_m5 {M5 0.12 1.08}
    set macro_strap_m6 {M6 0.544 4.32}

The figures were made by::

    make grid-study LAYOUT_THREADS=4

The target takes the release layout from ``build/final`` and ``build/eco`` of the 1.2 GHz grade,
or from the files that ``GRID_STUDY_DB`` and ``GRID_STUDY_SPEF`` name, as they did for this run,
which read the release layout of another checkout of the same commit. It runs every file of
``flow/grid_variants/``, in 6 minutes for the nine. ``GRID_VARIANTS`` picks some of them. Each variant's reports, drop
maps and logs stand in ``build/grid_study/VARIANT/``, and the table in
``build/grid_study/summary.tsv``. ``make grid-study-bad-input`` gives the study an M7 strap of
0.6 um, which it refuses before it builds anything.

What this does not cover
------------------------

The figures are estimates on the 1.2 GHz grade's placement, with the logic's power at the 1.4 GHz
clock. The grade's own layout will differ in cell count, sizes, hold buffers and utilization, and
its drop must be read with ``make ir-report`` on that layout. The chosen grid meets the aim of
about 2.7% with almost nothing in hand, so a corner that draws a little more on the grade's layout
goes over the aim, though it has 0.3% left before the limit. The drop at the workload, against the sign-off limit of 2.4%,
is judged by the grade's sign-off and was not run here.

No routing was done with the new straps. The cost in routing tracks is the share given above, not
a routed result, and whether the grade routes at its utilization with them is open. The new
straps and vias were checked against the width table and the wide-metal spacing only, not by a
DRC run, and signal wires of the release layout that they overlap were not removed. The current
split by layer comes from one solve run by hand on the baseline. The macros take their power at
one point each, as in ``make ir-report``, and the SRAM models carry no power of their own, so the
macro figures are estimates.
