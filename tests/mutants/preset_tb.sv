// ============================================================================
// preset_tb.sv  Top-level testbench with a preset capture count
// ============================================================================

module preset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  hrpd_tb bench ();

  logic [31:0] preset [0:1];
  string       test_name;
  real         period_ns;

  // The count is forced just after the edge that ends the preset cycle and
  // released before the next edge, so the register keeps it like a load
  initial begin : force_count
    preset[0] = '1;
    preset[1] = '1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    $readmemh({"tests/cases/", test_name, "/preset.hex"}, preset);
    if (preset[0] == '1 || preset[1] > 32'hFFFF) begin
      $display("BENCH FAIL: no capture preset in tests/cases/%s/preset.hex", test_name);
      $finish;
    end
    #((real'(preset[0]) + 1.125) * period_ns * 1ns);
    force bench.dut.u_est.u_lms.iteration_count = preset[1][15:0];
    #(0.25 * period_ns * 1ns);
    release bench.dut.u_est.u_lms.iteration_count;
    $display("NOTE capture count preset to %0d at the end of core cycle %0d", preset[1], preset[0]);
  end

endmodule
