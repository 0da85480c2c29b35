# Routed layout with a ground wire below the minimum width
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# Lay a short M1 wire of half the minimum width in the die's margin, clear of every other shape
# The margin outside the rows holds only the pins on M4 and M5, so the wire breaks the width and
# area rules without touching another net, and extraction still reads the layout.
set layer [[ord::get_db_tech] findLayer M1]
set width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set x [expr {[$die xMin] + [$block micronsToDbu 1.0]}]
set y [expr {[$die yMin] + [$block micronsToDbu 1.0]}]
set ground [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $ground $layer $x $y [expr {$x + $width}] [expr {$y + 10 * $width}] STRIPE
puts "eco-bad-input: ground wire of [$block dbuToMicrons $width] um on M1 at ([$block dbuToMicrons $x], [$block dbuToMicrons $y]) um"

write_db $::env(BAD_DB)
