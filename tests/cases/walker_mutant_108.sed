# Rename the module, to compare it with the unchanged walker
s/^module ptw_walker$/module ptw_walker_mutant/

# Take the read bit of a host leaf on the read data path in every cycle of a host read, response or not
/^      STATE_HOST_READ: begin$/,/^      end$/s/^\( *\)if (read_response) begin$/\1if (!read_error \&\& entry_present \&\& host_leaf_next) begin\n\1  host_read_next = read_entry[1];\n\1end\n&/
