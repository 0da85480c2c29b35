# Piece flag of a retry moved to a register of its own and read unchanged, which no run can tell from the RTL
/^  logic retry_piece_walk;$/a\
  logic retry_piece_walk_loaded;\
  assign retry_piece_walk = retry_piece_walk_loaded;
/^      retry_piece_walk <= retry_piece;$/d
/^  \/\/ Checks$/i\
  always_ff @(posedge clk) begin\
    if (retry_valid) retry_piece_walk_loaded <= retry_piece;\
    else retry_piece_walk_loaded <= retry_piece_walk;\
  end\

