# Change that moves a cell

# Use the high partner of revision bit 0, as metal revision 1 does
set bit_0 [eco_net {u_metal_revision.g_bit[0].g_low.u_tie/L}]
eco_disconnect {u_metal_revision.g_bit[0].g_low.u_tie/L}
eco_connect spare_revision_0/H $bit_0

# Move the partner one row up
# The database refuses to move a locked cell, so the case unlocks it first, and only the cell guard
# of the stage then stops the change.
set partner [[ord::get_db_block] findInst spare_revision_0]
lassign [$partner getLocation] x y
$partner setPlacementStatus PLACED
$partner setLocation $x [expr {$y + [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
puts "metal_eco_cell_moved: spare_revision_0 moved from ($x, $y) one row up"
