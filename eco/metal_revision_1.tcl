# Metal revision 1

# Drive revision bit 0 from its high partner
# The bit's net keeps its loads in the register read logic and changes only its driver, from the
# low tie of the revision wrapper to the high tie beside it.
set bit_0 [eco_net {u_metal_revision.g_bit[0].g_low.u_tie/L}]
eco_disconnect {u_metal_revision.g_bit[0].g_low.u_tie/L}
eco_connect spare_revision_0/H $bit_0
