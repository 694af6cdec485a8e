// ============================================================================
// hrpd_clock_gate_pass.sv  Clock gate replaced by a wire, for the proofs
// ============================================================================

module hrpd_clock_gate_pass (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
