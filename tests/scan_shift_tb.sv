// Scan shift bench
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA_BITS = 512;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] ahb_rdata;
  logic [127:0] span_data;
  logic [47:0] axi_araddr;
  logic [4:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic desc_ready;
  logic span_valid;
  logic axi_arvalid;
  logic axi_rready;
  logic ahb_readyout;
  logic ahb_resp;
  logic fault_irq;
  logic tdo;

  // Shift clocks
  // hclk runs a quarter period behind clk, so that a chain shifted by the wrong clock is seen late.
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
  end

  datolite_ptw dut (
    .clk (clk),
    .rst_n (1'b1),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data ('0),
    .span_valid (span_valid),
    .span_ready (1'b0),
    .span_data (span_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_araddr (axi_araddr),
    .axi_arid (axi_arid),
    .axi_arlen (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot (axi_arprot),
    .axi_rvalid (1'b0),
    .axi_rready (axi_rready),
    .axi_rdata ('0),
    .axi_rid ('0),
    .axi_rresp ('0),
    .axi_rlast (1'b0),
    .hclk (hclk),
    .hresetn (1'b1),
    .ahb_sel (1'b0),
    .ahb_addr ('0),
    .ahb_trans ('0),
    .ahb_write (1'b0),
    .ahb_size ('0),
    .ahb_wdata ('0),
    .ahb_ready (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata (ahb_rdata),
    .ahb_resp (ahb_resp),
    .fault_irq (fault_irq),
    .tck (1'b0),
    .tms (1'b1),
    .tdi (1'b0),
    .tdo (tdo),
    .trst_n (1'b0),
    .scan_en (1'b1),
    .test_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  string chain_clock [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][$];
  int longest;

  // Read the chains that the netlist holds
  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: +chains=%0d must be given and equal %0d", chains, CHAINS);
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int invert;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), chain_length[i])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", i), invert)
          || !$value$plusargs($sformatf("chain_clock_%0d=%%s", i), chain_clock[i])) begin
        $fatal(1, "scan shift: chain %0d has no length, polarity or clock", i);
      end
      if (chain_clock[i] != "clk" && chain_clock[i] != "hclk") begin
        $fatal(1, "scan shift: chain %0d has the clock %s", i, chain_clock[i]);
      end
      chain_invert[i] = invert[0];
      if (chain_length[i] > longest) begin
        longest = chain_length[i];
      end
      $display("scan shift: chain %0d, %0d flops on %s, %s", i, chain_length[i], chain_clock[i],
               chain_invert[i] ? "inverting" : "not inverting");
    end
  end

  // Shift one chain at its own clock
  // Each bit is driven after a falling edge and read back at the falling edge that follows the rising
  // edge which moves it through the last flop.
  task automatic shift_chain(int chain);
    int total;
    total = longest + EXTRA_BITS;
    for (int step = 0; step < total; step++) begin
      bit value;
      if (chain_clock[chain] == "clk") begin
        @(negedge clk);
      end else begin
        @(negedge hclk);
      end
      if (step >= chain_length[chain]) begin
        logic expected;
        expected = pattern[chain][step - chain_length[chain]] ^ chain_invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $error("scan shift: chain %0d bit %0d came out as %b, expected %b", chain,
                   step - chain_length[chain], scan_out[chain], expected);
          end
        end
      end
      value = $urandom_range(0, 1);
      pattern[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  // Report progress on clk
  initial begin
    #1;
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle += 1000) begin
      $display("scan shift: %0d of %0d shift cycles", cycle, longest + EXTRA_BITS);
      repeat (1000) @(posedge clk);
    end
  end

  // Shift every chain at once
  initial begin
    int passed;
    int failed;
    #1;
    for (int i = 0; i < CHAINS; i++) begin
      automatic int chain = i;
      fork
        shift_chain(chain);
      join_none
    end
    wait fork;
    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && compared[i] > 0) begin
        passed++;
        $display("scan shift: chain %0d passed, %0d bits compared", i, compared[i]);
      end else begin
        failed++;
        $error("scan shift: chain %0d failed, %0d of %0d bits wrong", i, mismatches[i], compared[i]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1;
    #(SHIFT_PERIOD * 2 * (longest + EXTRA_BITS));
    $fatal(1, "scan shift: watchdog expired");
  end

endmodule
