# Rename the module, to compare it with the unchanged walker
s/^module ptw_walker$/module ptw_walker_mutant/

# Clear bit 1 of the next guest level when a guest entry is not present
/^      STATE_GUEST_READ: begin$/,/^      end$/s/^\( *\)end else if (!entry_present) begin$/&\n\1  guest_level_next[1] = 1'b0;/
