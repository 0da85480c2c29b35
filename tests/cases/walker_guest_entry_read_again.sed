# Read a guest entry that is not present again, in place of ending the walk with a fault
/^      STATE_GUEST_READ: begin$/,/^      end$/{
  /fault_next = FAULT_GUEST_NOT_PRESENT;/{
    N
    N
    s/fault_next = FAULT_GUEST_NOT_PRESENT;\n *complete_request_next = 1'b1;\n *state_next = STATE_COMPLETE;/read_pending_next = 1'b1;/
  }
}
