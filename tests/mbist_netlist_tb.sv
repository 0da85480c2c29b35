// Memory BIST bench of the netlist
module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 20;
  localparam logic [31:0] IDCODE = 32'h1D47A0B3;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int POLL_LIMIT = 400;

  // Macro instances in the order of the status bits
  localparam string MACRO_NAMES [MACROS] = '{
    "u_lookup.u_tag0.u_macro", "u_lookup.u_tag1.u_macro", "u_lookup.u_tag2.u_macro",
    "u_lookup.u_tag3.u_macro", "u_lookup.u_data0.u_macro", "u_lookup.u_data1.u_macro",
    "u_lookup.u_data2.u_macro", "u_lookup.u_data3.u_macro",
    "u_gpsc.gen_two_way.u_tag0.u_macro", "u_gpsc.gen_two_way.u_data0.u_macro",
    "u_gpsc.gen_two_way.u_tag1.u_macro", "u_gpsc.gen_two_way.u_data1.u_macro",
    "u_ntlb.gen_two_way.u_tag0.u_macro", "u_ntlb.gen_two_way.u_data0.u_macro",
    "u_ntlb.gen_two_way.u_tag1.u_macro", "u_ntlb.gen_two_way.u_data1.u_macro",
    "u_hpsc.gen_direct.u_tag.u_macro", "u_hpsc.gen_direct.u_data.u_macro",
    "u_queue.u_low.u_macro", "u_queue.u_high.u_macro"
  };

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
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
  logic [7:0] scan_out;

  int failures = 0;
  int checks = 0;

  // Clocks at their functional periods, clk from +period_ns (834 ps when not given)
  real clk_period_ns = 0.834;
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("mbist netlist: clk period %0.3f ns", clk_period_ns);
  end
  always #(clk_period_ns / 2.0) clk = ~clk;
  always #1.0 hclk = ~hclk;
  always #5.0 tck = ~tck;

  datolite_ptw dut (
    .clk (clk),
    .rst_n (rst_n),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data ('0),
    .span_valid (span_valid),
    .span_ready (1'b1),
    .span_data (span_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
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
    .hresetn (hresetn),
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
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo),
    .trst_n (trst_n),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in ('0),
    .scan_out (scan_out)
  );

  // Compare one result
  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("mbist netlist: %s", message);
    end
  endfunction

  // Drive on the falling edge of tck, sample tdo on the rising edge
  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Shift an instruction, from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Shift a data register, least significant bit first
  task automatic shift_dr(int width, logic [63:0] data, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Run memory BIST once and compare every pass and fail bit
  task automatic run_mbist(int faulty);
    logic [3:0] ir_captured;
    logic [63:0] captured;
    logic [MACROS-1:0] expected_fail;
    logic [MACROS-1:0] pass_bits;
    logic [MACROS-1:0] fail_bits;
    int polls;
    string label;

    // Set the stuck bit, or clear it
    expected_fail = '0;
    if (faulty >= 0) begin
      expected_fail[faulty] = 1'b1;
      ptw_macro_fault_pkg::stuck_instance = MACRO_NAMES[faulty];
      label = $sformatf("stuck bit in %s", MACRO_NAMES[faulty]);
    end else begin
      ptw_macro_fault_pkg::stuck_instance = "";
      label = "no fault";
    end
    $display("mbist netlist: run with %s", label);

    // Start through MBIST_CTRL
    shift_ir(IR_MBIST_CTRL, ir_captured);
    shift_dr(1, 64'd1, captured);

    // Poll MBIST_STATUS until done
    shift_ir(IR_MBIST_STATUS, ir_captured);
    polls = 0;
    do begin
      repeat (20) @(posedge tck);
      shift_dr(42, 64'd0, captured);
      polls++;
    end while (captured[1] !== 1'b1 && polls < POLL_LIMIT);
    fail_bits = captured[21:2];
    pass_bits = captured[41:22];
    $display("mbist netlist: done after %0d polls, pass %05h fail %05h", polls, pass_bits, fail_bits);
    check(captured[1] === 1'b1, $sformatf("%s: BIST did not finish after %0d polls", label, polls));
    check(captured[0] === 1'b0, $sformatf("%s: BIST still running when done", label));
    check(fail_bits === expected_fail,
          $sformatf("%s: fail bits %05h, expected %05h", label, fail_bits, expected_fail));
    check(pass_bits === ~expected_fail,
          $sformatf("%s: pass bits %05h, expected %05h", label, pass_bits, ~expected_fail));
  endtask

  initial begin
    string fault_list;
    int faulty_macros [$];
    logic [3:0] ir_captured;
    logic [63:0] captured;

    // Choose the macros that get a stuck bit, by status bit number
    if (!$value$plusargs("faulty_macros=%s", fault_list)) begin
      fault_list = "all";
    end
    if (fault_list == "all") begin
      fault_list = "";
      for (int i = 0; i < MACROS; i++) begin
        fault_list = {fault_list, $sformatf("%0d,", i)};
      end
    end
    for (int start = 0, i = 0; i <= fault_list.len(); i++) begin
      if (i == fault_list.len() || fault_list[i] == ",") begin
        if (i > start) begin
          faulty_macros.push_back(fault_list.substr(start, i - 1).atoi());
        end
        start = i + 1;
      end
    end
    ptw_macro_fault_pkg::stuck_address = 3;
    ptw_macro_fault_pkg::stuck_bit = 37;
    ptw_macro_fault_pkg::stuck_value = 1'b0;

    // Release the resets, hresetn in step with hclk
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (100) @(posedge clk);
    $display("mbist netlist: resets released");

    // Read IDCODE, the instruction after reset
    tap_step(1'b0, 1'b0, captured[0]);
    shift_dr(32, 64'd0, captured);
    check(captured[31:0] === IDCODE, $sformatf("IDCODE read %08h, expected %08h", captured[31:0], IDCODE));
    shift_ir(IR_IDCODE, ir_captured);
    check(ir_captured === IR_CAPTURE, $sformatf("Capture-IR gave %b, expected %b", ir_captured, IR_CAPTURE));
    $display("mbist netlist: IDCODE %08h", captured[31:0]);

    // One run without a fault, then one run for each faulty macro
    run_mbist(-1);
    foreach (faulty_macros[i]) begin
      if (faulty_macros[i] < 0 || faulty_macros[i] >= MACROS) begin
        $fatal(1, "mbist netlist: no macro %0d", faulty_macros[i]);
      end
      run_mbist(faulty_macros[i]);
    end

    $display("mbist netlist: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $fatal(1, "mbist netlist: watchdog expired");
  end

endmodule
