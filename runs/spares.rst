Spare cells and metal revision ties
===================================

Release 1.1 adds spare cells and the metal revision ties to the base layers (doc/plan.rst, Spare
cells and metal revision). The floorplan stage inserts them with ``flow/spares.tcl``, after the taps
and the power grid and before global placement. These runs used commit ``f980078`` and later
commits that changed only reports and checks, on 8 threads, in the build folder of the release 1.1
layout.

Synthesis
---------

The revision wrapper first stood in synthesis as a module whose ports nothing may cross. That kept
the four tie cells, but the whole netlist grew from 79,897 to 87,971 cells, because the option
changes how every kept module is built. Keeping the wrapper as an ordinary module of its own also
keeps its ties, and the register read logic still reads each bit as a real input (one load on each
tie's net in the synthesized netlist), at 79,911 cells.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
   * - Release 1.0 RTL
     - 79,897
     - 11,848.1
   * - Release 1.1 RTL, wrapper with closed ports
     - 87,971
     - 12,499.9
   * - Release 1.1 RTL, wrapper kept as a module (used)
     - 79,911
     - 11,838.2

Insertion
---------

The floorplan log of the release 1.1 layout::

    spares: 51 groups, 49 on the 30 um grid and 2 added where the grid left rows over 20.0 um from a group
    spares: metal revision bit 0 on TIELOx1_ASAP7_75t_R at 104.166 2.970, TIEHIx1_ASAP7_75t_R beside it
    spares: 1228 spare cells and 1122 hold ties, 186.1 um2, 1.57% of the netlist's standard-cell area

The 30 um in the first line is the largest pitch that the settings allow. The grid on the
198.72 um core is seven by seven points, 28.39 um apart. The first version of the script marked
each spare do-not-touch before it connected its inputs, and the layout database refused the
connection (ODB-0369), so the marks are now set last. The floorplan, placement and the later stages
ran without a change to their scripts, and the scan stitching leaves spare flops out of the chains.

Report
------

``make spare-report`` on the final layout::

    spare_report: 1228 spares (4 revision partners) and 1122 hold ties, 186.1 um2, 1.27% of the 14647.3 um2 of the other standard cells
    spare_report: SLVT 4.87% of 97869 cells, all
    spare_report: SLVT 4.99% of 95519 cells, without spares
    spare_report: metal revision bit 0 on TIELOx1_ASAP7_75t_R, partner TIEHIx1_ASAP7_75t_R 0.16 um away, loads of the nets they drive [1]
    spare_report: flop    102 spares, farthest cell  19.5 um straight ( 27.5 um along the axes) at (115.6, 200.7)
    spare_report: tiehi    51 spares, farthest cell  20.8 um straight ( 29.4 um along the axes) at (114.9, 200.7)

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares
     - Farthest cell, straight (um)
     - Farthest cell, along the axes (um)
   * - ``nand2``, ``nor2``, ``inv``
     - 204 each
     - 20.2, 20.0, 20.1
     - 28.5, 28.2, 28.3
   * - ``aoi21``, ``oai21``, ``ao22``, ``buf``
     - 102 each
     - 20.2, 20.5, 20.3, 20.5
     - 28.6, 29.0, 28.7, 29.1
   * - ``flop``
     - 102
     - 19.5
     - 27.5
   * - ``tiehi``, ``tielo``
     - 51 each
     - 20.8, 20.2
     - 29.4, 28.5

The farthest cells lie on the north edge near the middle of the die (x about 115 um) and on the
west edge (2.5, 60 um), where the rows reach beyond the grid's outer points. Every kind is within the
plan's 25 um. The picture ``doc/spares.png`` shows the groups (green) and the revision partners
(red) over the macros, with a quarter of the other cells in light blue.

``make spare-report-bad-input`` renames the seven groups of the west strip in a copy of the DEF, on
which the report failed with a cell 44.6 um from the nearest ``nand2``, and drops the partner of
revision bit 0 in another copy, on which it failed with ``metal revision bit 0 lacks its tie or its
partner``.

Checks that the spares touched
------------------------------

- The floorplan check counted the 102 spare flops as scan flops outside the chains and failed
  ``scan_coverage``. It now leaves spares out of the coverage count and fails if a spare flop
  stands in a chain (24 passed on the placed layout).
- The scan shift check did the same and now confirms that every spare flop is off the chains with
  its clock pin on its own tie net (runs/scan_shift.rst).
- The sign-off command's structure and equivalence checks passed on the placed layout with no entry
  for the spares, so the configuration lists none.

Not checked: the spare report measures from cell centres to spare centres, not along real wires,
and it does not check that every input of every spare is tied.
