// ============================================================================
// hrpd_reset_sync.sv  Reset synchronizer, active-high synchronous reset out
// ============================================================================

module hrpd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_sync;

  hrpd_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_sync)
  );

  // In test mode the port drives the reset directly, so the tester controls it
  assign reset = test_mode ? !reset_n : !reset_n_sync;

endmodule
