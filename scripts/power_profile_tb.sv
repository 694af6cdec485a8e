// ============================================================================
// power_profile_tb.sv  Locked bench with net activity written as SAIF
// ============================================================================

module power_profile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  hrpd_tb bench ();

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $display("BENCH FAIL: no +saif=FILE given");
      $finish;
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
