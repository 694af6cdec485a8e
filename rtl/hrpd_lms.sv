// ============================================================================
// hrpd_lms.sv  LMS update, settle count and delay estimate
// ============================================================================

module hrpd_lms (
  input  logic               clk,
  input  logic               rst,

  // Schedule
  input  logic               running,
  input  logic               was_idle,
  input  logic               track_start,
  input  logic               track_done,
  input  logic               commit,
  output logic               hold_clock,

  // Configuration
  input  logic [5:0]         step_g,
  input  logic [5:0]         step_phi,
  input  logic [5:0]         step_trim,
  input  logic [5:0]         target_shift,
  input  logic [3:0]         settle,
  input  logic [10:0]        delay_init,
  input  logic               delay_init_write,

  // Iteration results
  input  logic               harmonic5,
  input  logic               update_coefficients,
  input  logic               update_trims,
  input  logic signed [39:0] replica_re,
  input  logic signed [39:0] replica_im,
  input  logic signed [39:0] weight_re,
  input  logic signed [39:0] weight_im,
  input  logic [39:0]        weight_energy,
  input  logic [10:0]        delay_next,

  // Shadows and commit
  input  logic [8*10-1:0]    trim_shadow,
  input  logic [15:0]        g3_shadow,
  input  logic [15:0]        phi3_shadow,
  input  logic [15:0]        g5_shadow,
  input  logic [15:0]        phi5_shadow,
  output logic               lms_write,
  output logic [8*10-1:0]    lms_trim,
  output logic [15:0]        lms_g3,
  output logic [15:0]        lms_phi3,
  output logic [15:0]        lms_g5,
  output logic [15:0]        lms_phi5,
  output logic               clear_history,
  output logic [10:0]        delay_estimate,
  output logic [15:0]        iteration_count
);

  // ==========================================================================
  // Delay estimate, capture number and settle count
  // ==========================================================================

  logic       init_pending;
  logic       init_apply;
  logic [3:0] settle_count;
  logic       track_busy;

  // A DELAY_INIT write applied while the sequencer runs waits for the commit
  assign init_apply    = (delay_init_write || init_pending) && (!running || was_idle || commit);
  assign clear_history = init_apply;

  always_ff @(posedge clk) begin
    if (rst)
      init_pending <= 1'b0;
    else
      init_pending <= (delay_init_write || init_pending) && !init_apply;
  end

  always_ff @(posedge clk) begin
    if (rst || init_apply)
      delay_estimate <= delay_init;
    else if (commit)
      delay_estimate <= delay_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      iteration_count <= '0;
    else if (commit)
      iteration_count <= iteration_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || init_apply)
      settle_count <= settle;
    else if (commit && (settle_count != 4'd0))
      settle_count <= settle_count - 4'd1;
  end

  // The gate stays open until the tracker is done, also after a cancel
  always_ff @(posedge clk) begin
    if (rst)
      track_busy <= 1'b0;
    else if (track_start)
      track_busy <= 1'b1;
    else if (track_done)
      track_busy <= 1'b0;
  end

  assign hold_clock = init_pending || track_busy;

  // ==========================================================================
  // Replica coefficient
  // ==========================================================================

  // The datapath below has no load enables. Its inputs are final well before
  // the update gate opens, and every result has settled by the commit.
  logic signed [39:0] gain_shifted;
  logic signed [17:0] gain_step;
  logic [15:0]        phase_step;
  logic [15:0]        gain_old;
  logic [15:0]        phase_old;
  logic signed [18:0] gain_difference;
  logic [15:0]        gain_new;
  logic [15:0]        phase_new;

  // A step beyond 18 bits clamps the gain anyway, so it is saturated there
  assign gain_shifted = replica_re >>> step_g;

  always_ff @(posedge clk) begin
    if (gain_shifted > 40'sd131071)
      gain_step <= 18'sd131071;
    else if (gain_shifted < -40'sd131072)
      gain_step <= -18'sd131072;
    else
      gain_step <= gain_shifted[17:0];
    phase_step <= 16'(replica_im >>> step_phi);
  end

  assign gain_old        = harmonic5 ? g5_shadow : g3_shadow;
  assign phase_old       = harmonic5 ? phi5_shadow : phi3_shadow;
  assign gain_difference = signed'({3'd0, gain_old}) - 19'(gain_step);

  always_ff @(posedge clk) begin
    if (gain_difference < 0)
      gain_new <= 16'd0;
    else if (gain_difference > 19'sd65535)
      gain_new <= 16'hFFFF;
    else
      gain_new <= gain_difference[15:0];
    phase_new <= phase_old - phase_step;
  end

  // ==========================================================================
  // Weight error
  // ==========================================================================

  // The error needs 42 bits and its sums 43, so both stay at full width
  logic [39:0]        energy_target;
  logic signed [42:0] error_re;
  logic signed [42:0] error_im;

  assign error_im = 43'(weight_im);

  always_ff @(posedge clk) begin
    energy_target <= weight_energy >> target_shift;
    error_re      <= 43'(weight_re) - signed'({3'd0, energy_target});
  end

  // ==========================================================================
  // Trims, one phase a cycle
  // ==========================================================================

  // The phase counter runs freely, so every trim is rewritten every eighth
  // cycle. Phases 0 to 3 project on x, u = c(x + y), y and v = c(y - x), and
  // one adder and one c() serve u and v in turn. Phases 4 to 7 use the
  // negated projections, and (-x) >>> s is formed as -((x >>> s) + sticky),
  // with sticky set when any bit shifted out of x is one.
  logic [2:0]         phase_counter;
  logic signed [42:0] error_pair;
  logic [2:0]         pair_index;
  logic signed [42:0] projection;
  logic [2:0]         project_index;
  logic signed [42:0] projection_shifted;
  logic [42:0]        shifted_out;
  logic signed [11:0] scaled;
  logic               scaled_sticky;
  logic [2:0]         scaled_index;
  logic signed [9:0]  trim_old;
  logic signed [13:0] trim_difference;
  logic [9:0]         trim_clamped;
  logic [9:0]         trim_new [8];

  // 1/sqrt(2) as the shift-and-add of the projection
  function automatic logic signed [42:0] inverse_root2(input logic signed [42:0] value);
    return (value >>> 1) + (value >>> 3) + (value >>> 4) + (value >>> 6) + (value >>> 8);
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      phase_counter <= '0;
    else
      phase_counter <= phase_counter + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (phase_counter[1])
      error_pair <= error_im - error_re;
    else
      error_pair <= error_im + error_re;
    pair_index <= phase_counter;
  end

  always_ff @(posedge clk) begin
    case (pair_index[1:0])
      2'd0:    projection <= error_re;
      2'd2:    projection <= error_im;
      default: projection <= inverse_root2(error_pair);
    endcase
    project_index <= pair_index;
  end

  // A scaled value beyond 12 bits saturates the trim anyway
  assign projection_shifted = projection >>> step_trim;
  assign shifted_out        = projection & ~({43{1'b1}} << step_trim);

  always_ff @(posedge clk) begin
    if (projection_shifted > 43'sd2047)
      scaled <= 12'sd2047;
    else if (projection_shifted < -43'sd2048)
      scaled <= -12'sd2048;
    else
      scaled <= projection_shifted[11:0];
    scaled_sticky <= |shifted_out;
    scaled_index  <= project_index;
  end

  always_comb begin
    trim_old = signed'(trim_shadow[9:0]);
    for (int p = 1; p < 8; p++) begin
      if (scaled_index == 3'(p))
        trim_old = signed'(trim_shadow[10*p +: 10]);
    end
  end

  always_comb begin
    if (scaled_index[2])
      trim_difference = 14'(trim_old) + 14'(scaled) + 14'(scaled_sticky);
    else
      trim_difference = 14'(trim_old) - 14'(scaled);
  end

  always_comb begin
    if (trim_difference < -14'sd512)
      trim_clamped = 10'h200;
    else if (trim_difference > 14'sd511)
      trim_clamped = 10'h1FF;
    else
      trim_clamped = trim_difference[9:0];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (scaled_index == 3'(p))
        trim_new[p] <= trim_clamped;
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  assign lms_write = commit && (settle_count == 4'd0);

  // A capture at lag -1 with one lag leaves the loop gain of its partner
  always_comb begin
    for (int p = 0; p < 8; p++)
      lms_trim[10*p +: 10] = update_trims ? trim_new[p] : trim_shadow[10*p +: 10];
  end

  assign lms_g3   = (update_coefficients && !harmonic5) ? gain_new : g3_shadow;
  assign lms_phi3 = (update_coefficients && !harmonic5) ? phase_new : phi3_shadow;
  assign lms_g5   = (update_coefficients && harmonic5) ? gain_new : g5_shadow;
  assign lms_phi5 = (update_coefficients && harmonic5) ? phase_new : phi5_shadow;

endmodule
