# Flow settings of the 1.4 GHz grade
# Read at the end of flow/settings.tcl when make builds with GRADE=1400. Only the values below differ
# from the 1.2 GHz grade's; doc/plan.rst, section "Speed grade at 1.4 GHz", gives the reason for each.

# Power grid
# At 1.4 GHz and 3.5 mW a macro the 1.2 GHz grid drops 3.04% on VSS at 1.25 times peak, over the 3%
# limit, at the north-east corner macro about 60 um from the nearest VSS bumps (runs/grid_1400.rst).
# Closer M7 straps over the whole core, and denser M5 and wider M6 straps over the macros, carry that
# current to the mesh; the estimate reads 2.699%. Over the rows only M7 gives up tracks, 28.5% of them
# against 22.8%; M2 to M6 over the rows keep theirs.
set strap_m7 {M7 0.544 4.32}
set macro_strap_m5 {M5 0.12 1.08}
set macro_strap_m6 {M6 0.544 4.32}
