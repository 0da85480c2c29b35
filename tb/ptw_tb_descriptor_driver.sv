// Descriptor source for the descriptor port
module ptw_tb_descriptor_driver (
  input  logic clk,
  input  logic rst_n,
  output logic desc_valid,
  output logic [255:0] desc_data,
  input  logic desc_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import ptw_ref_model::*;

  // settings written by the tests
  int gap_percent = 0;

  logic [255:0] queue [$];
  longint accepted = 0;
  longint last_accept_cycle = 0;
  logic sampled_taken = 1'b0;

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
  end

  function automatic void push(descriptor_t d);
    queue.push_back(reference::pack_descriptor(d));
  endfunction

  function automatic bit empty();
    return queue.size() == 0 && !desc_valid;
  endfunction

  always @(negedge clk) begin
    sampled_taken = desc_valid && desc_ready && rst_n;
    if (sampled_taken) begin
      accepted = accepted + 1;
      last_accept_cycle = ptw_tb_report::cycle;
    end
  end

  // Drop what was queued when the core reset asserts
  always @(negedge rst_n) begin
    queue.delete();
  end

  always @(posedge clk) begin
    #0.05;
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (!desc_valid || sampled_taken) begin
      if (queue.size() > 0 && !(gap_percent > 0 && reference::random_chance(gap_percent))) begin
        desc_valid <= 1'b1;
        desc_data <= queue.pop_front();
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

endmodule
