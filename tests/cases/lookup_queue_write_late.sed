# Queue write one cycle late, so that every span reaches its slot at cycle 6
s/^\( *\)q_write_\(valid\|slot\|hit\) <= /\1q_write_\2_early <= /
s/^\( *\)q_write_data\[/\1q_write_data_early[/
/^  \/\/ L4 way select/i\
  // Delay the queue write\
  logic q_write_valid_early;\
  logic [SLOT_BITS-1:0] q_write_slot_early;\
  logic q_write_hit_early;\
  logic [127:0] q_write_data_early;\
\
  always_ff @(posedge clk) begin\
    q_write_valid <= q_write_valid_early & ~rst;\
    q_write_slot <= q_write_slot_early;\
    q_write_hit <= q_write_hit_early;\
    q_write_data <= q_write_data_early;\
  end\

