// ============================================================================
// hrpd_est_seq.sv  Estimation sequencer, iteration schedule and gate enables
// ============================================================================

module hrpd_est_seq #(
  parameter int N_LAG          = 3,
  parameter int REFERENCE_READ = 2039,
  parameter int FEEDBACK_READ  = 2048
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               adapt_enable,
  input  logic               adapt_stop,
  input  logic [10:0]        delay,
  input  logic [15:0]        capture_count,
  input  logic [15:0]        phi3_shadow,
  input  logic [15:0]        phi5_shadow,

  // Schedule
  output logic               running,
  output logic               was_idle,
  output logic               cancel,
  output logic               capture_start,
  output logic               feedback_start,
  output logic               reference_read_start,
  output logic               feedback_read_start,
  output logic               track_start,
  output logic               commit,
  output logic               snapshot_load,

  // Gate enables
  output logic               capture_enable,
  output logic               readout_enable,
  output logic               update_enable,

  // Iteration settings
  output logic               harmonic5,
  output logic [15:0]        phi,
  output logic               update_coefficients,
  output logic               update_trims,
  output logic [2:0]         on_time_slot,
  output logic [N_LAG*2-1:0] slot_shift,
  output logic [N_LAG*3-1:0] slot_phase
);

  // ==========================================================================
  // Schedule, in cycles after S + o
  // ==========================================================================

  // The correlations are final at 4106. The update datapath has no load
  // enables and settles within 14 cycles of its gate opening. The tracker
  // takes up to 12 cycles, so its estimate is ready two cycles before the
  // commit.
  localparam int CAPTURE_LAST  = 2051;
  localparam int READOUT_FIRST = ((REFERENCE_READ < FEEDBACK_READ) ? REFERENCE_READ : FEEDBACK_READ) - 1;
  localparam int UPDATE_FIRST  = 4139;
  localparam int TRACK_START   = 4146;
  localparam int COMMIT        = 4160;

  // ==========================================================================
  // State and counters
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PREPARE = 2'd1,
    RUN     = 2'd2
  } state_t;

  state_t      state;
  logic [7:0]  wait_count;
  logic        aligned_q;
  logic [12:0] tick;
  logic        aligned;
  logic        at_commit;

  // wait_count runs from S until it meets the offset, and tick counts from
  // S + o on
  assign aligned   = aligned_q || (wait_count == delay[10:3]);
  assign at_commit = (state == RUN) && (tick == 13'(COMMIT));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (adapt_enable && !adapt_stop)
            state <= PREPARE;
        end
        PREPARE: begin
          if (adapt_stop)
            state <= IDLE;
          else
            state <= RUN;
        end
        default: begin
          if (adapt_stop || (at_commit && !adapt_enable))
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state != RUN) || at_commit) begin
      wait_count <= '0;
      aligned_q  <= 1'b0;
      tick       <= '0;
    end else if (!aligned) begin
      wait_count <= wait_count + 8'd1;
    end else begin
      aligned_q  <= 1'b1;
      tick       <= tick + 13'd1;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign running              = state != IDLE;

  // A DELAY_INIT write is registered once before the LMS unit sees it, so
  // the unit judges it by the state of the cycle in which it was applied
  always_ff @(posedge clk) begin
    was_idle <= state == IDLE;
  end
  assign cancel               = running && adapt_stop;
  assign capture_start        = (state == RUN) && !aligned_q && (wait_count == 8'd0);
  assign feedback_start       = (state == RUN) && aligned && !aligned_q;
  assign reference_read_start = (state == RUN) && (tick == 13'(REFERENCE_READ));
  assign feedback_read_start  = (state == RUN) && (tick == 13'(FEEDBACK_READ));
  assign track_start          = (state == RUN) && (tick == 13'(TRACK_START)) && !adapt_stop;
  // Every register that a commit loads is cleared by the core reset first,
  // so the commit itself carries no reset term
  assign commit               = at_commit && !adapt_stop;

  // The snapshot follows the registered shadow write of the coefficient
  // bank, which lands one cycle after the commit
  logic commit_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_delayed <= 1'b0;
      snapshot_load  <= 1'b0;
    end else begin
      commit_delayed <= commit;
      snapshot_load  <= commit_delayed;
    end
  end

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  // The capture gate also opens in the commit cycle, the cycle before a
  // following capture starts.
  assign capture_enable = (state == PREPARE)
                       || ((state == RUN) && ((tick <= 13'(CAPTURE_LAST)) || (tick == 13'(COMMIT))));
  assign readout_enable = (state == RUN) && (tick >= 13'(READOUT_FIRST)) && (tick <= 13'(TRACK_START));
  assign update_enable  = (state == RUN) && (tick >= 13'(UPDATE_FIRST));

  // ==========================================================================
  // Iteration settings
  // ==========================================================================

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

  // Slots hold consecutive lags from the lowest one
  logic [1:0]        capture_residue;
  logic signed [2:0] lowest_lag;

  assign capture_residue = residue_mod3(capture_count);

  generate
    if (N_LAG == 1) begin : single_lag
      assign lowest_lag = (capture_residue == 2'd0) ? -3'sd1 : (capture_residue == 2'd1) ? 3'sd1 : 3'sd0;
    end else if (N_LAG == 2) begin : two_lags
      assign lowest_lag = capture_count[0] ? 3'sd0 : -3'sd1;
    end else if (N_LAG == 4) begin : four_lags
      assign lowest_lag = capture_count[1] ? -3'sd1 : -3'sd2;
    end else begin : symmetric_lags
      assign lowest_lag = 3'(-((N_LAG - 1) / 2));
    end
  endgenerate

  // q = f + lag, split into shift floor(q / 8) and phase q mod 8
  logic signed [4:0] slot_position [N_LAG];

  always_comb begin
    for (int slot = 0; slot < N_LAG; slot++)
      slot_position[slot] = signed'({2'b00, delay[2:0]}) + 5'(lowest_lag) + 5'(slot);
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < N_LAG; slot++) begin
      slot_shift[2*slot +: 2] <= slot_position[slot][4:3];
      slot_phase[3*slot +: 3] <= slot_position[slot][2:0];
    end
    on_time_slot        <= (N_LAG == 1) ? 3'd0 : 3'(-lowest_lag);
    update_coefficients <= (N_LAG != 1) || (lowest_lag != -3'sd1);
    update_trims        <= (N_LAG != 1) || (lowest_lag != -3'sd1);
    phi                 <= capture_count[0] ? phi5_shadow : phi3_shadow;
  end

  assign harmonic5 = capture_count[0];

endmodule
