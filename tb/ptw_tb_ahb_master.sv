// AHB-Lite master for the register port
module ptw_tb_ahb_master (
  input  logic hclk,
  input  logic hresetn,
  output logic ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0] ahb_trans,
  output logic ahb_write,
  output logic [2:0] ahb_size,
  output logic [31:0] ahb_wdata,
  input  logic ahb_readyout,
  input  logic [31:0] ahb_rdata,
  input  logic ahb_resp
);

  timeunit 1ns;
  timeprecision 1ps;

  import ptw_tb_report::*;

  typedef struct {
    int id;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
  } transfer_t;

  transfer_t requests [$];
  logic [31:0] result_data [int];
  logic result_error [int];
  int next_id = 0;
  bit checking = 1'b0;
  bit idle_select = 1'b0;
  longint transfers = 0;
  int data_waits = 0;
  int cycles_since_reset = 0;

  transfer_t address_phase;
  transfer_t data_phase;
  bit address_valid = 1'b0;
  bit data_valid = 1'b0;
  bit error_first = 1'b0;
  bit stalled = 1'b0;
  logic sampled_ready = 1'b1;
  logic sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  semaphore bus = new(1);

  initial begin
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_wdata = '0;
  end

  function automatic int issue(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2);
    transfer_t entry;
    entry.id = next_id;
    entry.write = write;
    entry.address = address;
    entry.size = size;
    entry.wdata = wdata;
    next_id = next_id + 1;
    requests.push_back(entry);
    return entry.id;
  endfunction

  task automatic wait_result(int id, output logic [31:0] data, output logic error);
    while (!result_error.exists(id)) @(posedge hclk);
    data = result_data[id];
    error = result_error[id];
    result_data.delete(id);
    result_error.delete(id);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] wdata, output logic error);
    logic [31:0] data;
    int id;
    id = issue(1'b1, address, wdata);
    wait_result(id, data, error);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic error);
    int id;
    id = issue(1'b0, address, 32'd0);
    wait_result(id, data, error);
  endtask

  // Judge the wait states: one for a CMD write (more right after hresetn), none for any other transfer
  function automatic void finish_transfer(int id, logic [31:0] data, logic error, bit judge = 1'b1);
    bit command_write;
    command_write = data_phase.write && data_phase.address == 12'h020 && data_phase.size == 3'd2;
    if (judge && checking && command_write && data_waits != 1 && !(data_waits > 1 && cycles_since_reset < 40))
      report::fail($sformatf("CMD write with %0d wait states", data_waits));
    if (judge && checking && !command_write && data_waits != 0)
      report::fail($sformatf("AHB %s of %h with %0d wait states", data_phase.write ? "write" : "read",
                             data_phase.address, data_waits));
    result_data[id] = data;
    result_error[id] = error;
    transfers = transfers + 1;
    data_waits = 0;
  endfunction

  always @(negedge hclk) begin
    sampled_ready = ahb_readyout;
    sampled_resp = ahb_resp;
    sampled_rdata = ahb_rdata;
    if (checking && hresetn && !data_valid && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
      report::fail($sformatf("AHB idle outputs ready %b resp %b", ahb_readyout, ahb_resp));
  end

  always @(posedge hclk) begin
    #0.1;
    cycles_since_reset = hresetn ? cycles_since_reset + 1 : 0;
    if (!hresetn) begin
      if (data_valid) finish_transfer(data_phase.id, 32'd0, 1'b1, 1'b0);
      data_waits = 0;
      if (address_valid) requests.push_front(address_phase);
      data_valid = 1'b0;
      address_valid = 1'b0;
      error_first = 1'b0;
    end else begin

      // end or stretch the data phase
      stalled = 1'b0;
      if (data_valid) begin
        if (sampled_ready) begin
          if (sampled_resp && !error_first)
            report::fail($sformatf("AHB ERROR response on the %s of %h without its first cycle",
                                   data_phase.write ? "write" : "read", data_phase.address));
          finish_transfer(data_phase.id, sampled_rdata, sampled_resp);
          data_valid = 1'b0;
          error_first = 1'b0;
        end else if (sampled_resp) begin
          error_first = 1'b1;
        end else begin
          stalled = 1'b1;
          data_waits = data_waits + 1;
        end
      end

      // move the address phase on, hold it in a wait state, or cancel it during an error
      if (address_valid && !stalled) begin
        if (error_first) begin
          requests.push_front(address_phase);
          address_valid = 1'b0;
        end else if (sampled_ready) begin
          data_phase = address_phase;
          data_valid = 1'b1;
          address_valid = 1'b0;
        end
      end

      // start the next address phase
      if (!address_valid && !error_first && !stalled && requests.size() > 0) begin
        address_phase = requests.pop_front();
        address_valid = 1'b1;
      end
    end
    ahb_sel <= address_valid || idle_select;
    ahb_trans <= address_valid ? 2'b10 : 2'b00;
    ahb_addr <= address_valid ? address_phase.address : 12'd0;
    ahb_write <= address_valid ? address_phase.write : 1'b0;
    ahb_size <= address_valid ? address_phase.size : 3'd2;
    ahb_wdata <= data_valid ? data_phase.wdata : 32'd0;
  end

endmodule
