// ============================================================================
// hrpd_clock_gate_map.v  Technology map of the clock gate to the kit ICG
// ============================================================================

module hrpd_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
