// ============================================================================
// hrpd_fwd_head.sv  Stage-1 distribution registers and replica angles
// ============================================================================

module hrpd_fwd_head (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [11:0] amplitude,
  input  logic [15:0] phase,
  input  logic [15:0] phase3,
  input  logic [15:0] phase5,
  input  logic        valid,
  input  logic        token_c,
  input  logic [15:0] phi3_shadow,
  input  logic [15:0] phi5_shadow,
  output logic [11:0] distributed_amplitude,
  output logic [15:0] distributed_phase,
  output logic        distributed_valid,
  output logic [15:0] alpha3,
  output logic [15:0] alpha5
);

  // ==========================================================================
  // Replica phase coefficients
  // ==========================================================================

  // The sample that carries the token already uses the shadow value, and the
  // active copy takes it at the same edge.
  logic [15:0] st01_phi3;
  logic [15:0] st01_phi5;
  logic [15:0] phi3;
  logic [15:0] phi5;

  assign phi3 = token_c ? phi3_shadow : st01_phi3;
  assign phi5 = token_c ? phi5_shadow : st01_phi5;

  // The active copies change only with the token or the reset
  logic phi_clk;

  hrpd_clock_gate u_phi_gate (
    .clk         (clk),
    .enable      (token_c | rst),
    .test_enable (scan_en),
    .gated_clk   (phi_clk)
  );

  always_ff @(posedge phi_clk) begin
    if (rst) begin
      st01_phi3 <= 16'd0;
      st01_phi5 <= 16'd0;
    end else begin
      st01_phi3 <= phi3;
      st01_phi5 <= phi5;
    end
  end

  // ==========================================================================
  // Stage 1, replica angles and distribution registers
  // ==========================================================================

  logic [15:0] st01_alpha3;
  logic [15:0] st01_alpha5;
  logic [11:0] st01_amplitude;
  logic [15:0] st01_phase;
  logic        st01_valid;

  always_ff @(posedge clk) begin
    st01_alpha3    <= phase3 + phi3;
    st01_alpha5    <= phase5 + phi5;
    st01_amplitude <= amplitude;
    st01_phase     <= phase;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st01_valid <= 1'b0;
    end else begin
      st01_valid <= valid;
    end
  end

  assign distributed_amplitude = st01_amplitude;
  assign distributed_phase     = st01_phase;
  assign distributed_valid     = st01_valid;
  assign alpha3                = st01_alpha3;
  assign alpha5                = st01_alpha5;

endmodule
