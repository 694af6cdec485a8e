// ============================================================================
// hrpd_correlator.sv  Complex correlator with split 40-bit accumulators
// ============================================================================

module hrpd_correlator (
  input  logic               clk,
  input  logic               clear,
  input  logic               valid,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im
);

  localparam int LATENCY = 4;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each basis component is split into a signed high byte and an unsigned
  // low byte, so every multiplier in this stage is 14 by 8 bits.
  logic signed [7:0]  bi_high;
  logic signed [8:0]  bi_low;
  logic signed [7:0]  bq_high;
  logic signed [8:0]  bq_low;

  assign bi_high = b_i[15:8];
  assign bi_low  = signed'({1'b0, b_i[7:0]});
  assign bq_high = b_q[15:8];
  assign bq_low  = signed'({1'b0, b_q[7:0]});

  logic signed [21:0] yi_bi_high;
  logic signed [21:0] yi_bi_low;
  logic signed [21:0] yq_bq_high;
  logic signed [21:0] yq_bq_low;
  logic signed [21:0] yq_bi_high;
  logic signed [21:0] yq_bi_low;
  logic signed [21:0] yi_bq_high;
  logic signed [21:0] yi_bq_low;
  logic               product_valid;
  logic               product_clear;

  always_ff @(posedge clk) begin
    yi_bi_high    <= y_i * bi_high;
    yi_bi_low     <= y_i * bi_low;
    yq_bq_high    <= y_q * bq_high;
    yq_bq_low     <= y_q * bq_low;
    yq_bi_high    <= y_q * bi_high;
    yq_bi_low     <= y_q * bi_low;
    yi_bq_high    <= y_i * bq_high;
    yi_bq_low     <= y_i * bq_low;
    product_valid <= valid;
    product_clear <= clear;
  end

  // ==========================================================================
  // Product sums
  // ==========================================================================

  logic signed [30:0] re_sum;
  logic signed [30:0] im_sum;
  logic signed [28:0] re_term;
  logic signed [28:0] im_term;
  logic               term_valid;
  logic               term_clear;

  assign re_sum = ((yi_bi_high + yq_bq_high) <<< 8) + yi_bi_low + yq_bq_low;
  assign im_sum = ((yq_bi_high - yi_bq_high) <<< 8) + yq_bi_low - yi_bq_low;

  always_ff @(posedge clk) begin
    re_term    <= re_sum[30:2];
    im_term    <= im_sum[30:2];
    term_valid <= product_valid;
    term_clear <= product_clear;
  end

  // ==========================================================================
  // Split accumulation
  // ==========================================================================

  // The low half registers its carry and the high half adds it one cycle
  // later. The high half therefore settles one cycle after the last term,
  // in a cycle without a term.
  logic [19:0] re_low;
  logic [19:0] re_high;
  logic        re_carry;
  logic [19:0] im_low;
  logic [19:0] im_high;
  logic        im_carry;
  logic [19:0] re_term_high;
  logic [19:0] im_term_high;

  assign re_term_high = {{11{re_term[28]}}, re_term[28:20]};
  assign im_term_high = {{11{im_term[28]}}, im_term[28:20]};

  always_ff @(posedge clk) begin
    if (term_valid && term_clear) begin
      {re_carry, re_low} <= {1'b0, re_term[19:0]};
      re_high            <= re_term_high;
      {im_carry, im_low} <= {1'b0, im_term[19:0]};
      im_high            <= im_term_high;
    end else if (term_valid) begin
      {re_carry, re_low} <= {1'b0, re_low} + {1'b0, re_term[19:0]};
      re_high            <= re_high + re_term_high + 20'(re_carry);
      {im_carry, im_low} <= {1'b0, im_low} + {1'b0, im_term[19:0]};
      im_high            <= im_high + im_term_high + 20'(im_carry);
    end else begin
      re_carry           <= 1'b0;
      re_high            <= re_high + 20'(re_carry);
      im_carry           <= 1'b0;
      im_high            <= im_high + 20'(im_carry);
    end
  end

  assign acc_re = {re_high, re_low};
  assign acc_im = {im_high, im_low};

endmodule
