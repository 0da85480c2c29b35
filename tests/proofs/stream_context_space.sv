// Space of a stream context

// Once reset has been seen, a waiting descriptor implies a current one, so that has_space, written as
// ~(current_valid & waiting_valid), equals ~waiting_valid
module stream_context_space_check (
  input logic clk,
  input logic rst,
  input logic current_valid,
  input logic waiting_valid,
  input logic has_space
);
  logic reset_seen = 1'b0;

  // Mark the first reset
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the buffer's order and the space flag
  always_comb begin
    if (reset_seen) begin
      assert (~waiting_valid | current_valid);
      assert (has_space == ~waiting_valid);
    end
  end
endmodule

bind ptw_stream_context stream_context_space_check u_space_check (.*);
