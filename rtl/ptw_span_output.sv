// Span port output buffer

module ptw_span_output #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic hold,

  input  logic push_valid,
  input  logic [127:0] push_data,

  output logic span_valid,
  input  logic span_ready,
  output logic [127:0] span_data,
  output logic leave
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic out_valid;
  logic [DEPTH-1:0][127:0] entry;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic stay;
  logic take;
  logic store;
  logic [127:0] refill;

  // Keep the port flops free of logic but for the reset gate
  assign span_valid = out_valid & ~hold;
  assign leave = span_valid & span_ready;

  // Only the output register's enable and the pointers wait for span_ready, which arrives late
  assign stay = out_valid & ~leave;
  assign take = ~stay & (count != '0);
  assign store = push_valid & ~(~stay & (count == '0));
  assign refill = (count != '0) ? entry[read_pointer] : push_data;

  function automatic logic [POINTER_BITS-1:0] step(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (~stay) begin
      out_valid <= (count != '0) | push_valid;
    end
    if (~stay) begin
      span_data <= refill;
    end
  end

  // skid entries
  // A push is written at the write pointer even when it goes straight to the output register, because
  // that entry is free whenever a push can arrive, and the write then waits for nothing late.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (take) begin
        read_pointer <= step(read_pointer);
      end
      if (store) begin
        write_pointer <= step(write_pointer);
      end
      count <= count + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(take);
    end
    if (push_valid) begin
      entry[write_pointer] <= push_data;
    end
  end

  // The issue credit keeps the entries from overflowing
  assert property (@(posedge clk) disable iff (rst) !(push_valid && (count == (POINTER_BITS + 1)'(DEPTH))));

endmodule
