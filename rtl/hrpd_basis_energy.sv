// ============================================================================
// hrpd_basis_energy.sv  Basis energy accumulator with split 40-bit sum
// ============================================================================

module hrpd_basis_energy (
  input  logic               clk,
  input  logic               clear,
  input  logic               valid,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic [39:0]        energy
);

  localparam int LATENCY = 4;

  // ==========================================================================
  // Partial squares
  // ==========================================================================

  // With b = 256 h + l, b^2 = (h h << 16) + (h l << 9) + l l, which takes
  // three 8 by 8 products in place of one 16 by 16 square.
  logic signed [7:0]  bi_high;
  logic signed [8:0]  bi_low;
  logic signed [7:0]  bq_high;
  logic signed [8:0]  bq_low;

  assign bi_high = b_i[15:8];
  assign bi_low  = signed'({1'b0, b_i[7:0]});
  assign bq_high = b_q[15:8];
  assign bq_low  = signed'({1'b0, b_q[7:0]});

  logic signed [16:0] bi_high_square;
  logic signed [16:0] bi_cross;
  logic signed [16:0] bi_low_square;
  logic signed [16:0] bq_high_square;
  logic signed [16:0] bq_cross;
  logic signed [16:0] bq_low_square;
  logic               square_valid;
  logic               square_clear;

  always_ff @(posedge clk) begin
    bi_high_square <= bi_high * bi_high;
    bi_cross       <= bi_high * bi_low;
    bi_low_square  <= bi_low * bi_low;
    bq_high_square <= bq_high * bq_high;
    bq_cross       <= bq_high * bq_low;
    bq_low_square  <= bq_low * bq_low;
    square_valid   <= valid;
    square_clear   <= clear;
  end

  // ==========================================================================
  // Square sum
  // ==========================================================================

  logic signed [32:0] square_sum;
  logic [28:0]        term;
  logic               term_valid;
  logic               term_clear;

  assign square_sum = ((bi_high_square + bq_high_square) <<< 16)
                    + ((bi_cross + bq_cross) <<< 9)
                    + bi_low_square
                    + bq_low_square;

  always_ff @(posedge clk) begin
    term       <= square_sum[31:3];
    term_valid <= square_valid;
    term_clear <= square_clear;
  end

  // ==========================================================================
  // Split accumulation
  // ==========================================================================

  // The low half registers its carry and the high half adds it one cycle
  // later, so the sum settles one cycle after the last term.
  logic [19:0] energy_low;
  logic [19:0] energy_high;
  logic        energy_carry;
  logic [19:0] term_high;

  assign term_high = 20'(term[28:20]);

  always_ff @(posedge clk) begin
    if (term_valid && term_clear) begin
      {energy_carry, energy_low} <= {1'b0, term[19:0]};
      energy_high                <= term_high;
    end else if (term_valid) begin
      {energy_carry, energy_low} <= {1'b0, energy_low} + {1'b0, term[19:0]};
      energy_high                <= energy_high + term_high + 20'(energy_carry);
    end else begin
      energy_carry               <= 1'b0;
      energy_high                <= energy_high + 20'(energy_carry);
    end
  end

  assign energy = {energy_high, energy_low};

endmodule
