# Change with a ground wire below the minimum width

# Drive revision bit 0 from its high partner, as metal revision 1 does
set bit_0 [eco_net {u_metal_revision.g_bit[0].g_low.u_tie/L}]
eco_disconnect {u_metal_revision.g_bit[0].g_low.u_tie/L}
eco_connect spare_revision_0/H $bit_0

# Lay a short M1 wire of half the minimum width in the die's margin, clear of every other shape
# Only the router's rule check finds it, since it touches no other net and moves no cell.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M1]
set width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set x [expr {[$die xMin] + [$block micronsToDbu 1.0]}]
set y [expr {[$die yMin] + [$block micronsToDbu 1.0]}]
set ground [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $ground $layer $x $y [expr {$x + $width}] [expr {$y + 10 * $width}] STRIPE
puts "metal_eco_wire_narrow: ground wire of [$block dbuToMicrons $width] um on M1 at ([$block dbuToMicrons $x], [$block dbuToMicrons $y]) um"
