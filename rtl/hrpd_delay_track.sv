// ============================================================================
// hrpd_delay_track.sv  Early and late lag comparison, next delay estimate
// ============================================================================

module hrpd_delay_track #(
  parameter int N_LAG = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic [N_LAG*80-1:0] correlation,
  input  logic [39:0]         energy,
  input  logic [15:0]         capture,
  input  logic [10:0]         delay,
  input  logic [15:0]         delay_thresh,
  input  logic                clear_history,
  output logic [10:0]         delay_next,
  output logic                done
);

  // The magnitude takes six cycles from start, five more than a metric
  // register alone
  localparam int MAGNITUDE_LATENCY = 5;
  localparam int LATENCY           = ((N_LAG <= 2) ? 7 : 3) + MAGNITUDE_LATENCY;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Larger and smaller part of C, each inverted when negative. Inversion
  // leaves a negative part one LSB short and keeps an incrementer out of
  // the start stage.
  function automatic logic [79:0] fold(input logic [79:0] slot);
    logic [39:0] real_magnitude;
    logic [39:0] imag_magnitude;
    real_magnitude = slot[79:40] ^ {40{slot[79]}};
    imag_magnitude = slot[39:0] ^ {40{slot[39]}};
    if (real_magnitude >= imag_magnitude)
      return {real_magnitude, imag_magnitude};
    else
      return {imag_magnitude, real_magnitude};
  endfunction

  // Key {exponent, mantissa} of a 40-bit value, zero for zero. Keys order
  // as their values do, and exactly so against a value with at most 16
  // significant bits.
  function automatic logic [21:0] normalize(input logic [39:0] value);
    logic [5:0]  exponent;
    logic [39:0] aligned;
    exponent = '0;
    for (int position = 0; position < 40; position++) begin
      if (value[position])
        exponent = 6'(position);
    end
    aligned = value << (6'd39 - exponent);
    return {exponent, aligned[39:24]};
  endfunction

  // Value mod 3, summing base-4 digits since 4 = 1 mod 3
  function automatic logic [1:0] residue_mod3(input logic [15:0] value);
    logic [15:0] padded;
    logic [2:0]  total;
    logic [1:0]  residue;
    padded  = value;
    residue = '0;
    for (int digit = 0; digit < 8; digit++) begin
      total   = 3'(residue) + 3'(padded[2*digit +: 2]);
      residue = (total >= 3'd3) ? 2'(total - 3'd3) : 2'(total);
    end
    return residue;
  endfunction

  // clamp(delay + step, 0, 2047), with the sum in -2 to 2049 so that bit
  // 12 flags a negative and bit 11 an overflow
  function automatic logic [10:0] step_delay(input logic [10:0] current, input logic signed [2:0] step);
    logic [12:0] moved;
    moved = {2'b00, current} + 13'(step);
    return (moved[10:0] | {11{moved[11]}}) & {11{!moved[12]}};
  endfunction

  // ==========================================================================
  // Stage valid pipeline
  // ==========================================================================

  logic [LATENCY-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LATENCY-2:0], start};
  end

  assign done = stage_valid[LATENCY-1];

  // ==========================================================================
  // Lag metrics
  // ==========================================================================

  // Four rotations by atan(2^-i), i = 1 to 4, one a cycle, turn each lag's
  // vector toward the real axis. M is then 55/64 of x, which cancels their
  // gain of 1.1637 to within 0.2%, so that M follows |C| at any phase of C.
  // x stays below 2^40 and |y| below 2^39 at every step. Outside the four
  // rotation cycles both shifted terms are zero, so the vector holds.
  logic [39:0]        vector_x [N_LAG];
  logic signed [40:0] vector_y [N_LAG];
  logic [39:0]        metric   [N_LAG];
  logic [10:0]        held_delay;
  logic               late_side;
  logic [3:0]         rotation;

  assign rotation = stage_valid[3:0];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < N_LAG; slot++) begin
      logic [79:0]        folded;
      logic [39:0]        x_shifted;
      logic signed [40:0] y_shifted;
      folded    = fold(correlation[80*slot +: 80]);
      x_shifted = '0;
      y_shifted = '0;
      for (int step = 0; step < 4; step++) begin
        if (rotation[step]) begin
          x_shifted = vector_x[slot] >> (step + 1);
          y_shifted = vector_y[slot] >>> (step + 1);
        end
      end
      if (start) begin
        vector_x[slot] <= folded[79:40];
        vector_y[slot] <= signed'({1'b0, folded[39:0]});
      end else begin
        if (vector_y[slot] < 0) begin
          vector_x[slot] <= vector_x[slot] - 40'(y_shifted);
          vector_y[slot] <= vector_y[slot] + 41'(x_shifted);
        end else begin
          vector_x[slot] <= vector_x[slot] + 40'(y_shifted);
          vector_y[slot] <= vector_y[slot] - 41'(x_shifted);
        end
      end
      if (stage_valid[4])
        metric[slot] <= vector_x[slot] - (vector_x[slot] >> 3) - (vector_x[slot] >> 6);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_delay <= delay;
      late_side  <= (N_LAG == 2) ? capture[0] : capture[1];
    end
  end

  generate
    if (N_LAG >= 3) begin : direct_track

      // ======================================================================
      // Metric comparison, N_LAG 3 to 5
      // ======================================================================

      logic [39:0]       early_metric;
      logic [39:0]       late_metric;
      logic [39:0]       threshold;
      logic              threshold_met;
      logic signed [2:0] inner_step;
      logic signed [2:0] chosen_step;
      logic signed [2:0] step;

      always_ff @(posedge clk) begin
        if (start)
          threshold <= {8'd0, delay_thresh, 16'd0};
      end

      // -1 when early is larger, +1 when late is larger, else 0
      assign inner_step = 3'(late_metric > early_metric) - 3'(early_metric > late_metric);

      if (N_LAG == 3) begin : symmetric_three
        assign early_metric = metric[0];
        assign late_metric  = metric[2];
        assign chosen_step  = inner_step;
      end else if (N_LAG == 4) begin : alternating_four
        // lags -2..+1 while sigma is -1, -1..+2 while it is +1
        logic [39:0] on_time_metric;
        logic [39:0] outer_metric;
        assign early_metric   = late_side ? metric[0] : metric[1];
        assign on_time_metric = late_side ? metric[1] : metric[2];
        assign late_metric    = late_side ? metric[2] : metric[3];
        assign outer_metric   = late_side ? metric[3] : metric[0];
        // A step of two needs a live on-time peak; a converged loop leaves a null there
        assign chosen_step    = ((outer_metric > on_time_metric) && (on_time_metric >= threshold)) ? (late_side ? 3'sd2 : -3'sd2) : inner_step;
      end else begin : symmetric_five
        logic outer_early_wins;
        logic outer_late_wins;
        logic on_time_live;
        assign early_metric     = metric[1];
        assign late_metric      = metric[3];
        assign on_time_live     = metric[2] >= threshold;
        assign outer_early_wins = (metric[0] > metric[4]) && (metric[0] > metric[2]) && on_time_live;
        assign outer_late_wins  = (metric[4] > metric[0]) && (metric[4] > metric[2]) && on_time_live;
        assign chosen_step      = outer_early_wins ? -3'sd2 : (outer_late_wins ? 3'sd2 : inner_step);
      end

      assign threshold_met = (early_metric >= threshold) || (late_metric >= threshold);

      always_ff @(posedge clk) begin
        step <= threshold_met ? chosen_step : 3'sd0;
      end

      always_ff @(posedge clk) begin
        if (stage_valid[1 + MAGNITUDE_LATENCY])
          delay_next <= step_delay(held_delay, step);
      end

    end else begin : ratio_track

      // ======================================================================
      // Capture classes, N_LAG 1 and 2
      // ======================================================================

      // With one lag, captures with c mod 3 = 0 (lag -1) are kept and the
      // next ones (lag +1) compare. With two lags, even captures are kept
      // and odd ones compare. Either way the partner is the previous
      // capture, of the other harmonic, at the same d.
      logic        harmonic;
      logic        compare_capture;
      logic        store_capture;
      logic        clear_seen;
      logic [21:0] threshold_key;
      logic [21:0] energy_key;

      always_ff @(posedge clk) begin
        if (start) begin
          harmonic      <= capture[0];
          clear_seen    <= clear_history;
          threshold_key <= normalize({8'd0, delay_thresh, 16'd0});
        end
      end

      if (N_LAG == 1) begin : single_lag_class
        always_ff @(posedge clk) begin
          if (start) begin
            compare_capture <= residue_mod3(capture) == 2'd1;
            store_capture   <= residue_mod3(capture) == 2'd0;
            energy_key      <= normalize(energy);
          end
        end
      end else begin : two_lag_class
        assign compare_capture = harmonic;
        assign store_capture   = !harmonic;
        assign energy_key      = '0;
      end

      // ======================================================================
      // Current ratio
      // ======================================================================

      logic [21:0] numerator_key;
      logic [21:0] denominator_key;
      logic [21:0] current_numerator;
      logic [21:0] current_denominator;

      if (N_LAG == 1) begin : single_lag_ratio
        assign numerator_key   = normalize(metric[0]);
        assign denominator_key = energy_key;
      end else begin : two_lag_ratio
        assign numerator_key   = normalize(late_side ? metric[1] : metric[0]);
        assign denominator_key = normalize(late_side ? metric[0] : metric[1]);
      end

      always_ff @(posedge clk) begin
        current_numerator   <= numerator_key;
        current_denominator <= denominator_key;
      end

      // ======================================================================
      // Stored partners, one for each harmonic
      // ======================================================================

      // A capture's ratio is held as pending and only becomes the partner of
      // its harmonic when the next start shows a new capture number, because
      // capture numbers advance only at a commit. A cancelled iteration that
      // runs again under the same number so leaves no partner behind.
      logic [21:0] pending_numerator;
      logic [21:0] pending_denominator;
      logic        pending_harmonic;
      logic        pending_valid;
      logic [21:0] stored_numerator   [2];
      logic [21:0] stored_denominator [2];
      logic [1:0]  stored_valid;

      logic [1:0] promote;

      assign promote[0] = start && pending_valid && !pending_harmonic && capture[0];
      assign promote[1] = start && pending_valid && pending_harmonic && !capture[0];

      always_ff @(posedge clk) begin
        if (rst || clear_history) begin
          pending_valid <= 1'b0;
          stored_valid  <= 2'b00;
        end else begin
          stored_valid <= stored_valid | promote;
          if (stage_valid[MAGNITUDE_LATENCY] && store_capture && !clear_seen)
            pending_valid <= 1'b1;
          else if (start)
            pending_valid <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
          if (promote[h]) begin
            stored_numerator[h]   <= pending_numerator;
            stored_denominator[h] <= pending_denominator;
          end
        end
        if (stage_valid[MAGNITUDE_LATENCY] && store_capture) begin
          pending_numerator   <= numerator_key;
          pending_denominator <= denominator_key;
          pending_harmonic    <= harmonic;
        end
      end

      // ======================================================================
      // Ratio comparison
      // ======================================================================

      // The comparison runs on the partner and the current ratio, and only
      // the step maps them to early and late, so no operand waits for that
      // choice.
      logic        current_is_late;
      logic        partner_valid;
      logic [21:0] partner_numerator;
      logic [21:0] partner_denominator;

      assign current_is_late     = (N_LAG == 1) || late_side;
      assign partner_valid       = harmonic ? stored_valid[0] : stored_valid[1];
      assign partner_numerator   = harmonic ? stored_numerator[0] : stored_numerator[1];
      assign partner_denominator = harmonic ? stored_denominator[0] : stored_denominator[1];

      // One multiplier serves both mantissa products, the partner's
      // m(N) m(D current) first and the current m(N) m(D partner) one cycle
      // later. Its operands are registered so that no select sits in front
      // of it, and the first pair takes the current denominator straight
      // from the normalizer.
      logic [15:0] multiplicand;
      logic [15:0] multiplier;
      logic [23:0] partial_low;
      logic [23:0] partial_high;
      logic [31:0] product;
      logic [31:0] partner_product;
      logic [31:0] current_product;

      always_ff @(posedge clk) begin
        if (stage_valid[MAGNITUDE_LATENCY]) begin
          multiplicand <= partner_numerator[15:0];
          multiplier   <= denominator_key[15:0];
        end else begin
          multiplicand <= current_numerator[15:0];
          multiplier   <= partner_denominator[15:0];
        end
      end

      always_ff @(posedge clk) begin
        partial_low  <= multiplicand * multiplier[7:0];
        partial_high <= multiplicand * multiplier[15:8];
        product      <= {partial_high, 8'd0} + 32'(partial_low);
      end

      always_ff @(posedge clk) begin
        if (stage_valid[3 + MAGNITUDE_LATENCY])
          partner_product <= product;
      end

      // The shared product holds the current one in the decision cycle
      assign current_product = product;

      // Exponents and special cases
      logic [6:0] partner_exponent;
      logic [6:0] current_exponent;
      logic       undecided;
      logic       partner_zero;
      logic       current_zero;
      logic       threshold_met;

      always_ff @(posedge clk) begin
        partner_exponent <= 7'(partner_numerator[21:16]) + 7'(current_denominator[21:16]);
        current_exponent <= 7'(current_numerator[21:16]) + 7'(partner_denominator[21:16]);
        undecided        <= !compare_capture || !partner_valid || (partner_denominator[15:0] == '0) || (current_denominator[15:0] == '0);
        partner_zero     <= partner_numerator[15:0] == '0;
        current_zero     <= current_numerator[15:0] == '0;
        threshold_met    <= (partner_numerator >= threshold_key) || (current_numerator >= threshold_key);
      end

      logic signed [7:0] exponent_difference;
      logic              step_allowed;

      always_ff @(posedge clk) begin
        exponent_difference <= signed'({1'b0, partner_exponent}) - signed'({1'b0, current_exponent});
        step_allowed        <= !undecided && threshold_met;
      end

      // Mantissa decision
      logic partner_larger;
      logic current_larger;

      always_comb begin
        partner_larger = 1'b0;
        current_larger = 1'b0;
        case (exponent_difference)
          8'sd1: begin
            partner_larger = {partner_product, 1'b0} > {1'b0, current_product};
            current_larger = {1'b0, current_product} > {partner_product, 1'b0};
          end
          8'sd0: begin
            partner_larger = partner_product > current_product;
            current_larger = current_product > partner_product;
          end
          -8'sd1: begin
            partner_larger = {1'b0, partner_product} > {current_product, 1'b0};
            current_larger = {current_product, 1'b0} > {1'b0, partner_product};
          end
          default: begin
            partner_larger = exponent_difference > 8'sd0;
            current_larger = exponent_difference < 8'sd0;
          end
        endcase
      end

      // A zero numerator loses to any other
      logic              partner_wins;
      logic              current_wins;
      logic signed [2:0] toward_current;
      logic signed [2:0] step;

      assign partner_wins   = !partner_zero && (current_zero || partner_larger);
      assign current_wins   = !current_zero && (partner_zero || current_larger);
      assign toward_current = current_is_late ? 3'sd1 : -3'sd1;

      always_ff @(posedge clk) begin
        if (!step_allowed)
          step <= 3'sd0;
        else if (current_wins)
          step <= toward_current;
        else if (partner_wins)
          step <= -toward_current;
        else
          step <= 3'sd0;
      end

      always_ff @(posedge clk) begin
        if (stage_valid[5 + MAGNITUDE_LATENCY])
          delay_next <= step_delay(held_delay, step);
      end

    end
  endgenerate

endmodule
