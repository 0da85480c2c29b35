// Walker environment for property checks

// The block resets the walker first, starts a walk only on a free walker and restarts one only while it
// is idle. The memory answers a read only after its grant, and no answer outlives a reset.
module walker_environment (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic restart,
  input  logic free,
  input  logic idle,
  input  logic read_request,
  input  logic read_grant,
  input  logic read_response,
  output logic first_cycle,
  output logic read_outstanding
);
  logic first_cycle_flag = 1'b1;
  logic outstanding;

  // Mark the first cycle
  always_ff @(posedge clk) begin
    first_cycle_flag <= 1'b0;
  end

  // Track the read between its grant and its response
  always_ff @(posedge clk) begin
    if (rst || read_response) begin
      outstanding <= 1'b0;
    end else if (read_grant && read_request) begin
      outstanding <= 1'b1;
    end
  end

  assign first_cycle = first_cycle_flag;
  assign read_outstanding = outstanding;

  // Constrain the inputs
  always_comb begin
    if (first_cycle_flag) begin
      assume (rst);
    end
    if (!rst) begin
      assume (!start || free);
      assume (!restart || idle);
      assume (!read_response || outstanding);
    end
  end
endmodule
