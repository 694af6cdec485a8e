// ============================================================================
// hrpd_trim_mult.sv  Amplitude times weight plus trim for the eight phases
// ============================================================================

module hrpd_trim_mult (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [11:0]         amplitude,
  input  logic                token_w,
  input  logic                token_c,
  input  logic [8*12-1:0]     weight_shadow,
  input  logic [8*10-1:0]     trim_shadow,
  output logic [8*16-1:0]     product
);

  // ==========================================================================
  // Amplitude delay line, stages 2 to 14
  // ==========================================================================

  logic [11:0] st02_amplitude;
  logic [11:0] st03_amplitude;
  logic [11:0] st04_amplitude;
  logic [11:0] st05_amplitude;
  logic [11:0] st06_amplitude;
  logic [11:0] st07_amplitude;
  logic [11:0] st08_amplitude;
  logic [11:0] st09_amplitude;
  logic [11:0] st10_amplitude;
  logic [11:0] st11_amplitude;
  logic [11:0] st12_amplitude;
  logic [11:0] st13_amplitude;

  always_ff @(posedge clk) begin
    st02_amplitude <= amplitude;
    st03_amplitude <= st02_amplitude;
    st04_amplitude <= st03_amplitude;
    st05_amplitude <= st04_amplitude;
    st06_amplitude <= st05_amplitude;
    st07_amplitude <= st06_amplitude;
    st08_amplitude <= st07_amplitude;
    st09_amplitude <= st08_amplitude;
    st10_amplitude <= st09_amplitude;
    st11_amplitude <= st10_amplitude;
    st12_amplitude <= st11_amplitude;
    st13_amplitude <= st12_amplitude;
  end

  // ==========================================================================
  // Stage 14 amplitude, one copy per phase pair
  // ==========================================================================

  // One register reaching all eight multipliers across the east half missed
  // setup, so each pair of phases gets its own copy. keep on the block puts
  // the attribute on the flops, which stops opt_merge from folding the copies
  // back into one. A register array would become a memory and lose it.
  logic [11:0] st14_amplitude_pair0;
  logic [11:0] st14_amplitude_pair1;
  logic [11:0] st14_amplitude_pair2;
  logic [11:0] st14_amplitude_pair3;
  logic [11:0] phase_amplitude [8];

  (* keep *)
  always_ff @(posedge clk) begin
    st14_amplitude_pair0 <= st13_amplitude;
    st14_amplitude_pair1 <= st13_amplitude;
    st14_amplitude_pair2 <= st13_amplitude;
    st14_amplitude_pair3 <= st13_amplitude;
  end

  assign phase_amplitude[0] = st14_amplitude_pair0;
  assign phase_amplitude[1] = st14_amplitude_pair0;
  assign phase_amplitude[2] = st14_amplitude_pair1;
  assign phase_amplitude[3] = st14_amplitude_pair1;
  assign phase_amplitude[4] = st14_amplitude_pair2;
  assign phase_amplitude[5] = st14_amplitude_pair2;
  assign phase_amplitude[6] = st14_amplitude_pair3;
  assign phase_amplitude[7] = st14_amplitude_pair3;

  // ==========================================================================
  // Weights and trims
  // ==========================================================================

  // Both are used in stage 14, so the active copies live there and follow
  // the token as it leaves stage 13.
  logic [11:0]        st14_weight [8];
  logic signed [9:0]  st14_trim [8];
  logic [11:0]        weight [8];
  logic signed [9:0]  trim [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      weight[p] = token_w ? weight_shadow[12*p +: 12] : st14_weight[p];
      trim[p]   = token_c ? trim_shadow[10*p +: 10] : st14_trim[p];
    end
  end

  // The active copies and their sum change only with a token, in the reset
  // and in the cycle after it, when the sum takes the cleared copies
  logic rst_previous;
  logic scale_load;
  logic scale_clk;

  always_ff @(posedge clk) begin
    rst_previous <= rst;
  end

  assign scale_load = token_w | token_c | rst | rst_previous;

  hrpd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst) begin
        st14_weight[p] <= 12'd0;
        st14_trim[p]   <= 10'sd0;
      end else begin
        st14_weight[p] <= weight[p];
        st14_trim[p]   <= trim[p];
      end
    end
  end

  // ==========================================================================
  // Stage 14, weight plus trim
  // ==========================================================================

  logic signed [13:0] st14_scale [8];

  // The sums load only through their gate, since a load enable here would
  // put one more mux after the adder of this stage
  always_ff @(posedge scale_clk) begin
    for (int p = 0; p < 8; p++) begin
      st14_scale[p] <= signed'({2'b00, weight[p]}) + 14'(trim[p]);
    end
  end

  // ==========================================================================
  // Stage 15, partial products
  // ==========================================================================

  logic signed [17:0] st15_product_slice0 [8];
  logic signed [17:0] st15_product_slice1 [8];
  logic signed [17:0] st15_product_slice2 [8];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      st15_product_slice0[p] <= st14_scale[p] * signed'({1'b0, phase_amplitude[p][3:0]});
      st15_product_slice1[p] <= st14_scale[p] * signed'({1'b0, phase_amplitude[p][7:4]});
      st15_product_slice2[p] <= st14_scale[p] * signed'({1'b0, phase_amplitude[p][11:8]});
    end
  end

  // ==========================================================================
  // Stage 16, product sum and truncation
  // ==========================================================================

  logic signed [25:0] full_product [8];
  logic signed [15:0] st16_product [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      full_product[p] = 26'(st15_product_slice0[p]) + (26'(st15_product_slice1[p]) <<< 4) + (26'(st15_product_slice2[p]) <<< 8);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      st16_product[p] <= full_product[p][25:10];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      product[16*p +: 16] = st16_product[p];
    end
  end

endmodule
