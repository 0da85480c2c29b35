// AXI read master for table reads

module ptw_axi_read
  import ptw_pkg::*;
#(
  parameter int WALKERS = 16
) (
  input  logic clk,
  input  logic rst,
  // walker side
  input  logic [WALKERS-1:0] read_request,
  input  logic [WALKERS-1:0][41:0] read_line,
  input  logic [WALKERS-1:0][2:0] read_select,
  output logic [WALKERS-1:0] read_grant,
  output logic [WALKERS-1:0] read_response,
  output logic read_error,
  output logic [63:0] read_entry,
  // AXI4 read master
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [47:0] axi_araddr,
  output logic [4:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [4:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast
);

  logic [WALKERS-1:0] pointer;
  logic [WALKERS-1:0] masked_request;
  logic [WALKERS-1:0] pick_masked;
  logic [WALKERS-1:0] pick_any;
  logic [WALKERS-1:0] pick;
  logic grant_allowed;
  logic granted;
  logic [41:0] granted_line;
  logic [4:0] granted_id;
  logic address_taken;
  logic hold_valid;
  logic [41:0] hold_line;
  logic [4:0] hold_id;
  logic [41:0] address_line;
  logic [WALKERS-1:0][2:0] select_table;
  logic [511:0] beat_data;
  logic [1:0] beat_resp;
  logic [2:0] beat_select;
  logic [2:0] beat_select_next;
  logic [WALKERS-1:0] response_next;
  logic unused_last;

  // Fixed burst attributes
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b110;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b011;
  assign axi_araddr = {address_line, 6'd0};
  assign unused_last = axi_rlast;

  // Round-robin pick
  // The pointer holds ones above the last winner, so the requests at and below it wait their turn.
  assign masked_request = read_request & pointer;

  always_comb begin
    pick_masked = '0;
    pick_any = '0;
    for (int i = WALKERS - 1; i >= 0; i--) begin
      if (masked_request[i]) begin
        pick_masked = '0;
        pick_masked[i] = 1'b1;
      end
      if (read_request[i]) begin
        pick_any = '0;
        pick_any[i] = 1'b1;
      end
    end
    pick = (|masked_request) ? pick_masked : pick_any;
  end

  // Grant only while the hold register is free, so that arready stays out of the grant path
  assign grant_allowed = !hold_valid;
  assign granted = grant_allowed && (|read_request);
  assign read_grant = grant_allowed ? pick : '0;

  always_comb begin
    granted_line = '0;
    granted_id = '0;
    for (int i = 0; i < WALKERS; i++) begin
      granted_line = granted_line | ({42{pick[i]}} & read_line[i]);
      granted_id = granted_id | ({5{pick[i]}} & 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '1;
    end else if (granted) begin
      for (int i = 0; i < WALKERS; i++) begin
        pointer[i] <= i > granted_id;
      end
    end
  end

  // Entry select of each walker, kept from the grant until its response
  always_ff @(posedge clk) begin
    for (int i = 0; i < WALKERS; i++) begin
      if (read_grant[i]) begin
        select_table[i] <= read_select[i];
      end
    end
  end

  // Address output and hold registers
  // The output register takes the hold register first, then a new grant. A grant that the output
  // register cannot take waits in the hold register.
  assign address_taken = !axi_arvalid || axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (address_taken) begin
        axi_arvalid <= hold_valid || granted;
      end
      if (address_taken) begin
        hold_valid <= hold_valid && granted;
      end else if (granted) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      if (hold_valid) begin
        address_line <= hold_line;
        axi_arid <= hold_id;
      end else begin
        address_line <= granted_line;
        axi_arid <= granted_id;
      end
    end
    // Load the hold register on every grant, so that arready reaches only the output register
    if (granted) begin
      hold_line <= granted_line;
      hold_id <= granted_id;
    end
  end

  // Read data beat at the edge
  // The beat is captured as it comes. Only the walker decode and the entry select of the ID are formed
  // in front of the flops, so that the entry reaches the walkers early in the next cycle.
  always_comb begin
    beat_select_next = '0;
    for (int i = 0; i < WALKERS; i++) begin
      response_next[i] = axi_rvalid && axi_rid == 5'(i);
      if (axi_rid == 5'(i)) begin
        beat_select_next = select_table[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      read_response <= '0;
    end else begin
      axi_rready <= 1'b1;
      read_response <= axi_rready ? response_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= axi_rdata;
    beat_resp <= axi_rresp;
    beat_select <= beat_select_next;
  end

  // Select the entry of the requesting walker
  assign read_entry = beat_data[beat_select*64 +: 64];
  assign read_error = beat_resp != 2'b00;

endmodule
