Power grid sizing
=================

These runs sized the straps below the M8 and M9 meshes. Each was placed at 16 walkers and then
given a static drop estimate with ``make ir-estimate``, which feeds each rail at its bump pads,
takes 3 mW for each macro and lets the logic toggle at a fifth of the clock. That activity gave
184 to 193 mW, more than the plan's 130 mW. The estimates are the flow's own, with M8 and M9 at
0.4 ohm a square, and rest on typical-only macro models. Sign-off judges the drop at the
workload's power, which was not run.

Before any drop was read, the first estimate showed that the swapped scan flops drew no current::

    [WARNING PSM-9092] 22030 instances have power and draw no current from VDD: they are unplaced,
    or their supply pin isn't connected to the net that feeds it.

Flops made by the scan swap get no supply connection of their own, so ``scan_swap`` now ends with
``global_connect``, and so does the placement stage.

The plan's straps
-----------------

The first grid had the plan's straps below M8: M5 of 0.12 um and M6 of 0.288 um at 4.32 um, M7 of
0.544 um at 10.8 um. The M8 and M9 meshes use 1.5 um straps at 5.0 um, since straps of 2.0 um, as
first planned, need 1.0 um of spacing and would have left 0.5 um. The RTL was still being
written (104,705 cells).

Setting single layers to no resistance showed where the drop was. The M1 rails and their via
stacks and the M5 to M7 straps each took about as much as the meshes. The worst VSS point sat
beside the tag column of the translation cache, inside the front end.

Halving the M5 pitch to 2.16 um cut the drop most. The macro grid also lost its halo: with one, the
grids of two stacked macros cut each other's M5 straps short of the lowest supply pin, which the
estimate reported as 3.6% of every 256x64 macro's pin area left unjoined (PSM-9101).

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (estimate)
     - VDD drop
     - VSS drop
     - WNS func
   * - M5 at 4.32 um, macro grid halo 0.54 um
     - 193 mW
     - 18.8 mV (3.0%)
     - 27.5 mV (4.4%)
     - -64.1 ps
   * - M5 at 2.16 um, macro grid without halo
     - 193 mW
     - 15.9 mV (2.5%)
     - 15.3 mV (2.4%)
     - 13.8 ps

The timing figures are from the same flow and differ mostly by placement, not by the straps.

The elaborated design
---------------------

With the full RTL (100,472 cells) the die came to 213.84 um, which takes a 4 by 4 bump array. The
two corners that hold a VDD bump lie about 70 um from the nearest VSS bump, and the worst VSS point
moved to the south-west corner, in the front end's descriptor buffers. The grid was rebuilt on the
same placement for each variant.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD drop
     - VSS drop
   * - M7 at 10.8 um
     - 15.0 mV
     - 19.1 mV
   * - M8 and M9 of 2.0 um at 6.25 um
     - 14.8 mV
     - 19.1 mV
   * - M6 at 2.16 um
     - 13.8 mV
     - 17.7 mV
   * - M7 at 4.32 um
     - 12.9 mV
     - 16.6 mV
   * - M7 at 5.4 um
     - 13.2 mV
     - 17.2 mV
   * - M7 at 5.4 um, M5 of 0.216 um
     - 12.4 mV
     - 16.4 mV

A wider mesh gained nothing, so the corners are limited by their distance to the bumps and by
the layers below M8. M7 at 5.4 um was kept: it takes 22% of the M7 tracks and gains about 2 mV on
each rail. Wider M5 straps would cost M5 tracks for 0.8 mV. Placed again with that grid, the
estimate read 13.1 mV (2.1%) on VDD and 17.3 mV (2.7%) on VSS at 188 mW. At the plan's 130 mW
the VSS figure scales to 12.0 mV (1.9%), against 15.1 mV.

What was not checked: the drop at the workload's power, current density, and the drop in the
package.
