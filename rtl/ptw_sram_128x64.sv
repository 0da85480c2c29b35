// Wrapper of a 128x64 SRAM

module ptw_sram_128x64 (
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [6:0]          addr,
  input  logic [63:0]         wdata,
  output logic [63:0]         rdata,
  input  ptw_pkg::mbist_req_t mbist
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        macro_clock;

  // select the test path
  always_comb begin
    if (mbist.active) begin
      macro_ce = mbist.ce;
      macro_we = mbist.we;
      macro_addr = mbist.addr[6:0];
      macro_wdata = mbist.wdata;
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  // Clock the macro only in cycles that access it
  // The macro draws its access energy on every clock edge, accessed or not, so an idle cycle with a
  // running clock costs as much as a read.
  ptw_clock_gate u_gate (
    .clk(clk),
    .enable(macro_ce),
    .test_enable(1'b0),
    .gated_clk(macro_clock)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
