# Keep the read bit at a host leaf, in place of taking the leaf's own
/^      STATE_HOST_READ: begin$/,/^      end$/{
  /^ *host_read_next = read_entry\[1\];$/d
}
