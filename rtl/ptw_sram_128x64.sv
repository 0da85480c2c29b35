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

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
