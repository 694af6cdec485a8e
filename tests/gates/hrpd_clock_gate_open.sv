// ============================================================================
// hrpd_clock_gate_open.sv  Clock gate of the ungated miter copy
// ============================================================================

module hrpd_clock_gate_open (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The latch stays, so that both copies derive their gated clocks alike
  logic enable_latched;
  bit   held_open;

  initial held_open = gate_plan_pkg::held_open($sformatf("%m"));

  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & (enable_latched | held_open);

endmodule
