# Change that leaves two drivers on a net

# Connect the high partner of revision bit 0 without taking the low tie off
# The bit's net then has both ties as drivers, which would short them.
set bit_0 [eco_net {u_metal_revision.g_bit[0].g_low.u_tie/L}]
eco_connect spare_revision_0/H $bit_0
