// ============================================================================
// hrpd_cubic_interp.sv  Catmull-Rom interpolator on complex feedback samples
// ============================================================================

module hrpd_cubic_interp (
  input  logic               clk,
  input  logic [2:0]         phase,
  input  logic signed [1:0]  shift,
  input  logic [6*12-1:0]    window_i,
  input  logic [6*12-1:0]    window_q,
  output logic signed [13:0] y_i,
  output logic signed [13:0] y_q
);

  localparam int LATENCY = 2;

  // ==========================================================================
  // Tap table
  // ==========================================================================

  // The outer taps are never positive and the inner taps never negative, so
  // the table holds magnitudes and the outer products are subtracted later.
  localparam logic [35:0] TAP_TABLE [8] = '{
    {7'd0,  11'd1024, 11'd0,   7'd0 },
    {7'd49, 11'd987,  11'd93,  7'd7 },
    {7'd72, 11'd888,  11'd232, 7'd24},
    {7'd75, 11'd745,  11'd399, 7'd45},
    {7'd64, 11'd576,  11'd576, 7'd64},
    {7'd45, 11'd399,  11'd745, 7'd75},
    {7'd24, 11'd232,  11'd888, 7'd72},
    {7'd7,  11'd93,   11'd987, 7'd49}
  };

  logic [35:0] tap_weights;
  logic [6:0]  outer_early_weight;
  logic [10:0] inner_early_weight;
  logic [10:0] inner_late_weight;
  logic [6:0]  outer_late_weight;

  assign tap_weights        = TAP_TABLE[phase];
  assign outer_early_weight = tap_weights[35:29];
  assign inner_early_weight = tap_weights[28:18];
  assign inner_late_weight  = tap_weights[17:7];
  assign outer_late_weight  = tap_weights[6:0];

  // ==========================================================================
  // Tap selection
  // ==========================================================================

  // Four samples fb[n+i-1] to fb[n+i+2] of each component, oldest lowest,
  // starting at window element i + 1
  logic [1:0]  first_tap;
  logic [47:0] taps [2];

  assign first_tap = 2'(shift + 2'sd1);
  assign taps[0]   = 48'(window_i >> (12 * first_tap));
  assign taps[1]   = 48'(window_q >> (12 * first_tap));

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The inner weights are split into 6-bit low and 5-bit high parts so that
  // each product stays within one stage.
  logic signed [18:0] outer_early_product [2];
  logic signed [17:0] inner_early_low     [2];
  logic signed [16:0] inner_early_high    [2];
  logic signed [17:0] inner_late_low      [2];
  logic signed [16:0] inner_late_high     [2];
  logic signed [18:0] outer_late_product  [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      outer_early_product[c] <= signed'(taps[c][11:0])  * signed'({1'b0, outer_early_weight});
      inner_early_low[c]     <= signed'(taps[c][23:12]) * signed'({1'b0, inner_early_weight[5:0]});
      inner_early_high[c]    <= signed'(taps[c][23:12]) * signed'({1'b0, inner_early_weight[10:6]});
      inner_late_low[c]      <= signed'(taps[c][35:24]) * signed'({1'b0, inner_late_weight[5:0]});
      inner_late_high[c]     <= signed'(taps[c][35:24]) * signed'({1'b0, inner_late_weight[10:6]});
      outer_late_product[c]  <= signed'(taps[c][47:36]) * signed'({1'b0, outer_late_weight});
    end
  end

  // ==========================================================================
  // Sum and scale
  // ==========================================================================

  logic signed [23:0] tap_sum [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      tap_sum[c] = ((inner_early_high[c] + inner_late_high[c]) <<< 6)
                 + inner_early_low[c]
                 + inner_late_low[c]
                 - outer_early_product[c]
                 - outer_late_product[c];
    end
  end

  always_ff @(posedge clk) begin
    y_i <= tap_sum[0][23:10];
    y_q <= tap_sum[1][23:10];
  end

endmodule
