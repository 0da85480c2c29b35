// Simulation model of the 256x64 SRAM

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  string path;
  string checked_instance;
  bit faulty;

  initial begin
    path = $sformatf("%m");
  end

  // write the word as given, read the old word one cycle later
  always @(posedge clk) begin
    refresh_fault();
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= read_word(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

  // find once per fault setting whether this instance is the faulty one
  function automatic void refresh_fault();
    if (checked_instance != ptw_macro_fault_pkg::stuck_instance) begin
      checked_instance = ptw_macro_fault_pkg::stuck_instance;
      faulty = ptw_macro_fault_pkg::instance_matches(path);
    end
  endfunction

  // apply the stuck bit to a word read from its address
  function automatic logic [63:0] read_word(logic [7:0] address);
    logic [63:0] word;
    word = memory[address];
    if (faulty && int'(address) == ptw_macro_fault_pkg::stuck_address
        && ptw_macro_fault_pkg::stuck_bit < 64) begin
      word[ptw_macro_fault_pkg::stuck_bit] = ptw_macro_fault_pkg::stuck_value;
    end
    return word;
  endfunction

endmodule
