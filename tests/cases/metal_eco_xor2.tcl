# Change that needs an exclusive-or gate

# Take an xor2 spare beside the revision ties
# No spare group holds an exclusive-or gate, so the stage must stop here.
set gate [eco_spare xor2 {u_metal_revision.g_bit[0].g_low.u_tie}]
eco_connect $gate/Y [eco_create_net revision_parity]
