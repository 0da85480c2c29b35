// Unknown control outputs after reset
module xcheck_tb #(
  parameter int WALKERS = 0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_CYCLES = 300;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic desc_ready;
  logic span_valid;
  logic [127:0] span_data;
  logic axi_arvalid;
  logic [47:0] axi_araddr;
  logic [4:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic fault_irq;
  logic tdo;
  logic [7:0] scan_out;

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int windows_passed = 0;
  int windows_failed = 0;

  // Clocks at their functional periods, clk rounded to 834 ps
  always #0.417 clk = ~clk;
  always #1.0 hclk = ~hclk;
  always #5.0 tck = ~tck;

  // Every input but clocks and resets stays idle
  logic desc_valid = 1'b0;
  logic [255:0] desc_data = '0;
  logic span_ready = 1'b1;
  logic axi_arready = 1'b1;
  logic axi_rvalid = 1'b0;
  logic [511:0] axi_rdata = '0;
  logic [4:0] axi_rid = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = 1'b1;
  logic tms = 1'b0;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  // Give the RTL its walker count; a netlist has it built in
  if (WALKERS > 0) begin : gen_rtl
    datolite_ptw #(.WALKERS(WALKERS)) dut (.*);

    initial begin
      $display("xcheck: RTL with %0d walkers", dut.WALKERS);
    end
  end else begin : gen_netlist
    datolite_ptw dut (.*);
  end

  // Sample every control output at each falling edge of the fastest clock, from the first release on
  logic [7:0] controls;
  assign controls = {desc_ready, span_valid, axi_arvalid, axi_rready, ahb_readyout, ahb_resp, fault_irq, tdo};

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls)) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $error("xcheck: at %0t desc_ready %b span_valid %b axi_arvalid %b axi_rready %b ahb_readyout %b ahb_resp %b fault_irq %b tdo %b",
                 $time, desc_ready, span_valid, axi_arvalid, axi_rready, ahb_readyout, ahb_resp, fault_irq, tdo);
        end
      end
    end
  end

  // Check a window of cycles of one clock after a reset ends
  task automatic check_window(string name, int cycles, string clock, int period_ps);
    int unknown_before;
    unknown_before = unknown_samples;
    checking = 1'b1;
    #(cycles * period_ps * 1ps);
    if (unknown_samples == unknown_before) begin
      windows_passed++;
      $display("xcheck: %s: every control output known for %0d %s cycles", name, cycles, clock);
    end else begin
      windows_failed++;
      $error("xcheck: %s: %0d samples with an unknown control output", name, unknown_samples - unknown_before);
    end
  endtask

  initial begin
    // Hold every reset from the start, then release all three
    // hresetn is released in step with hclk, as the register port requires.
    repeat (20) @(posedge tck);
    $display("xcheck: releasing every reset");
    rst_n = 1'b1;
    trst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    check_window("all resets", WINDOW_CYCLES, "tck", 10000);

    // Reset the core alone
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    check_window("rst_n alone", WINDOW_CYCLES, "clk", 834);

    // Reset the register port alone
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (10) @(posedge hclk);
    hresetn <= 1'b1;
    check_window("hresetn alone", WINDOW_CYCLES, "hclk", 2000);

    // Reset the test access port alone
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    check_window("trst_n alone", WINDOW_CYCLES, "tck", 10000);

    // Count the samples between the windows too
    if (unknown_samples != 0) begin
      $error("xcheck: %0d of %0d control samples with an unknown value", unknown_samples, samples);
    end else begin
      $display("xcheck: %0d control samples, none unknown", samples);
    end
    $display("xcheck: %0d passed, %0d failed", windows_passed, windows_failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $fatal(1, "xcheck: watchdog expired");
  end

endmodule
