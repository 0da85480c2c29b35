# Set the waiting entry's valid flag at reset, with no current descriptor
0,/waiting_valid <= 1'b0;/s//waiting_valid <= 1'b1;/
