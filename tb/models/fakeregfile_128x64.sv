// Simulation model of the 128x64 register file

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] memory [128];
  string path;
  string checked_instance;
  bit faulty;

  initial begin
    path = $sformatf("%m");
  end

  // write the unmasked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read one cycle later; a read of the word written at the same edge is undefined
  always @(posedge rclk) begin
    refresh_fault();
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= read_word(raddr_in);
    end else begin
      rdata_out <= 'x;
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
  function automatic logic [63:0] read_word(logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    if (faulty && int'(address) == ptw_macro_fault_pkg::stuck_address
        && ptw_macro_fault_pkg::stuck_bit < 64) begin
      word[ptw_macro_fault_pkg::stuck_bit] = ptw_macro_fault_pkg::stuck_value;
    end
    return word;
  endfunction

endmodule
