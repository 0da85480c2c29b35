// Wrapper of a 128x64 register file

module ptw_regfile_128x64 (
  input  logic                clk,
  input  logic                read_enable,
  input  logic [6:0]          read_addr,
  output logic [63:0]         rdata,
  input  logic                write_enable,
  input  logic [6:0]          write_addr,
  input  logic [63:0]         wdata,
  input  ptw_pkg::mbist_req_t mbist
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_wdata;
  logic        read_clock;
  logic        write_clock;

  // select the test path, one access per cycle
  always_comb begin
    if (mbist.active) begin
      macro_read_enable = mbist.ce & ~mbist.we;
      macro_read_addr = mbist.addr[6:0];
      macro_write_enable = mbist.ce & mbist.we;
      macro_write_addr = mbist.addr[6:0];
      macro_wdata = mbist.wdata;
    end else begin
      macro_read_enable = read_enable;
      macro_read_addr = read_addr;
      macro_write_enable = write_enable;
      macro_write_addr = write_addr;
      macro_wdata = wdata;
    end
  end

  // Clock each port of the macro only in cycles that use it
  // The macro draws its access energy on every edge of each port clock, used or not, so an idle
  // cycle with a running clock costs as much as an access.
  ptw_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_read_enable),
    .test_enable(1'b0),
    .gated_clk(read_clock)
  );

  ptw_clock_gate u_write_gate (
    .clk(clk),
    .enable(macro_write_enable),
    .test_enable(1'b0),
    .gated_clk(write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_addr),
    .rdata_out (rdata),
    .wclk      (write_clock),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
