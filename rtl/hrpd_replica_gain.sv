// ============================================================================
// hrpd_replica_gain.sv  Replica magnitudes M3 and M5 from the gain coefficients
// ============================================================================

module hrpd_replica_gain (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] power3,
  input  logic [15:0] power5,
  input  logic        token3,
  input  logic        token5,
  input  logic [15:0] g3_shadow,
  input  logic [15:0] g5_shadow,
  output logic [13:0] magnitude3,
  output logic [13:0] magnitude5
);

  // ==========================================================================
  // Gain coefficients
  // ==========================================================================

  // g3 is used in stage 5 and g5 in stage 7. Each of these stages keeps its
  // own active copy, which follows the token as it leaves the stage before.
  logic [15:0] st05_g3;
  logic [15:0] st07_g5;
  logic [15:0] g3;
  logic [15:0] g5;

  assign g3 = token3 ? g3_shadow : st05_g3;
  assign g5 = token5 ? g5_shadow : st07_g5;

  // The active copies change only with a token or the reset
  logic gain_clk;

  hrpd_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (token3 | token5 | rst),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      st05_g3 <= 16'd0;
      st07_g5 <= 16'd0;
    end else begin
      st05_g3 <= g3;
      st07_g5 <= g5;
    end
  end

  // ==========================================================================
  // M3 = (g3 * A3) >>> 18
  // ==========================================================================

  logic [19:0] st05_gain3_slice0;
  logic [19:0] st05_gain3_slice1;
  logic [19:0] st05_gain3_slice2;
  logic [19:0] st05_gain3_slice3;

  always_ff @(posedge clk) begin
    st05_gain3_slice0 <= g3 * power3[3:0];
    st05_gain3_slice1 <= g3 * power3[7:4];
    st05_gain3_slice2 <= g3 * power3[11:8];
    st05_gain3_slice3 <= g3 * power3[15:12];
  end

  logic [31:0] gain3_product;
  logic [13:0] st06_magnitude3;
  logic [13:0] st07_magnitude3;
  logic [13:0] st08_magnitude3;

  assign gain3_product = 32'(st05_gain3_slice0) + {8'b0, st05_gain3_slice1, 4'b0} + {4'b0, st05_gain3_slice2, 8'b0} + {st05_gain3_slice3, 12'b0};

  always_ff @(posedge clk) begin
    st06_magnitude3 <= gain3_product[31:18];
    st07_magnitude3 <= st06_magnitude3;
    st08_magnitude3 <= st07_magnitude3;
  end

  // ==========================================================================
  // M5 = (g5 * A5) >>> 18
  // ==========================================================================

  logic [19:0] st07_gain5_slice0;
  logic [19:0] st07_gain5_slice1;
  logic [19:0] st07_gain5_slice2;
  logic [19:0] st07_gain5_slice3;

  always_ff @(posedge clk) begin
    st07_gain5_slice0 <= g5 * power5[3:0];
    st07_gain5_slice1 <= g5 * power5[7:4];
    st07_gain5_slice2 <= g5 * power5[11:8];
    st07_gain5_slice3 <= g5 * power5[15:12];
  end

  logic [31:0] gain5_product;
  logic [13:0] st08_magnitude5;

  assign gain5_product = 32'(st07_gain5_slice0) + {8'b0, st07_gain5_slice1, 4'b0} + {4'b0, st07_gain5_slice2, 8'b0} + {st07_gain5_slice3, 12'b0};

  always_ff @(posedge clk) begin
    st08_magnitude5 <= gain5_product[31:18];
  end

  assign magnitude3 = st08_magnitude3;
  assign magnitude5 = st08_magnitude5;

endmodule
