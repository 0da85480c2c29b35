// Bench messages and error count
package ptw_tb_report;

  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;

  // Messages in a class, so that each call site stays small
  class report;

    static int errors = 0;
    static string test_name = "none";

    static function void info(string message);
      $display("[%10.3f ns] %s: %s", $realtime, test_name, message);
    endfunction

    // Report one mismatch; stop the run after many
    static function void fail(string message);
      errors = errors + 1;
      $display("[%10.3f ns] %s: BENCH ERROR %s", $realtime, test_name, message);
      if (errors >= 20) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

  endclass

endpackage
