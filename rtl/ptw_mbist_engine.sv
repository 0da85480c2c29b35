// March C- engine for one macro group

module ptw_mbist_engine #(
  parameter int ADDRESS_BITS = 8,
  parameter int MACROS = 1
) (
  input  logic                   clk,
  input  logic                   clear,
  input  logic                   start,
  input  logic [MACROS-1:0][63:0] rdata,
  output logic                   ce,
  output logic                   we,
  output logic [7:0]             addr,
  output logic                   data,
  output logic                   busy,
  output logic [MACROS-1:0]      fail
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = '1;

  // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic                    running;
  logic [2:0]              element;
  logic                    second;
  logic [ADDRESS_BITS-1:0] address;
  logic                    compare_pending;
  logic                    compare_data;
  logic                    gather_pending;
  logic [MACROS-1:0][7:0]  mismatch;

  // operation of the current step
  logic single;
  logic down;
  logic write;
  logic value;
  logic element_end;

  assign single = (element == ELEMENT_FIRST) | (element == ELEMENT_LAST);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign write = (element == ELEMENT_FIRST) | second;
  assign value = write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign element_end = down ? (address == '0) : (address == LAST_ADDRESS);

  // step through the elements
  always_ff @(posedge clk) begin
    if (clear) begin
      running <= 1'b0;
      element <= ELEMENT_FIRST;
      second <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= ELEMENT_FIRST;
      second <= 1'b0;
      address <= '0;
    end else if (running) begin
      if (!single && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!element_end) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element == ELEMENT_LAST) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          // elements 3 and 4 run downwards
          address <= (element == 3'd2) | (element == 3'd3) ? LAST_ADDRESS : '0;
        end
      end
    end
  end

  // request register to the wrappers
  always_ff @(posedge clk) begin
    if (clear) begin
      ce <= 1'b0;
      we <= 1'b0;
      addr <= '0;
      data <= 1'b0;
    end else begin
      ce <= running;
      we <= running & write;
      addr <= 8'(address);
      data <= value;
    end
  end

  // Compare the read data in byte groups one cycle after the macro captured the read, and gather the
  // groups a cycle later, because the data arrives late from macros across the die.
  always_ff @(posedge clk) begin
    if (clear | start) begin
      compare_pending <= 1'b0;
      compare_data <= 1'b0;
      gather_pending <= 1'b0;
      mismatch <= '0;
      fail <= '0;
    end else begin
      compare_pending <= ce & ~we;
      compare_data <= data;
      gather_pending <= compare_pending;
      for (int m = 0; m < MACROS; m++) begin
        for (int b = 0; b < 8; b++) begin
          mismatch[m][b] <= compare_pending & (rdata[m][8*b +: 8] != {8{compare_data}});
        end
        if (gather_pending & (|mismatch[m])) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

  assign busy = running | ce | compare_pending | gather_pending;

endmodule
