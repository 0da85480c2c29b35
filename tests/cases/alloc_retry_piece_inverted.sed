# Piece flag of a retry inverted, as mutant 99 of the mutant draw, so that it turns over every cycle after its load
/^  logic retry_piece_walk;$/a\
  logic retry_piece_walk_loaded;\
  assign retry_piece_walk = ~retry_piece_walk_loaded;
/^      retry_piece_walk <= retry_piece;$/d
/^  \/\/ Checks$/i\
  always_ff @(posedge clk) begin\
    if (retry_valid) retry_piece_walk_loaded <= retry_piece;\
    else retry_piece_walk_loaded <= retry_piece_walk;\
  end\

