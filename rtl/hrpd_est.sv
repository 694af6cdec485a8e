// ============================================================================
// hrpd_est.sv  Estimation side: capture, readout, correlation and update
// ============================================================================

module hrpd_est #(
  parameter int N_LAG = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_update,
  input  logic             scan_en,
  input  logic [11:0]      fb_i,
  input  logic [11:0]      fb_q,
  input  logic             ref_valid,
  input  logic [11:0]      ref_amplitude,
  input  logic [15:0]      ref_phase,
  input  logic             adapt_enable,
  input  logic             adapt_stop,
  input  logic [5:0]       step_g,
  input  logic [5:0]       step_phi,
  input  logic [5:0]       step_trim,
  input  logic [5:0]       target_shift,
  input  logic [3:0]       settle,
  input  logic [15:0]      delay_thresh,
  input  logic [10:0]      delay_init,
  input  logic             delay_init_write,
  input  logic [8*10-1:0]  trim_shadow,
  input  logic [15:0]      g3_shadow,
  input  logic [15:0]      phi3_shadow,
  input  logic [15:0]      g5_shadow,
  input  logic [15:0]      phi5_shadow,
  output logic             lms_write,
  output logic [8*10-1:0]  lms_trim,
  output logic [15:0]      lms_g3,
  output logic [15:0]      lms_phi3,
  output logic [15:0]      lms_g5,
  output logic [15:0]      lms_phi5,
  output logic             snapshot_load,
  output logic [10:0]      delay_estimate,
  output logic [15:0]      iteration_count
);

  // ==========================================================================
  // Readout alignment
  // ==========================================================================

  // Copies of the LATENCY localparams of hrpd_basis_gen and
  // hrpd_cubic_interp. Neither tool accepts a hierarchical parameter in a
  // constant expression, so a change there must be repeated here.
  localparam int BASIS_LATENCY  = 14;
  localparam int INTERP_LATENCY = 2;

  // The reference stream runs ahead of the feedback stream so that the basis
  // of sample n meets the interpolated window centred on n. The window of n
  // is complete three samples after n.
  localparam int FEEDBACK_READ  = 2048;
  localparam int REFERENCE_READ = FEEDBACK_READ + 3 + INTERP_LATENCY - BASIS_LATENCY;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic               running;
  logic               was_idle;
  logic               cancel;
  logic               capture_start;
  logic               feedback_start;
  logic               reference_read_start;
  logic               feedback_read_start;
  logic               track_start;
  logic               commit;
  logic               capture_enable;
  logic               readout_enable;
  logic               update_enable;
  logic               harmonic5;
  logic [15:0]        phi;
  logic               update_coefficients;
  logic               update_trims;
  logic [2:0]         on_time_slot;
  logic [N_LAG*2-1:0] slot_shift;
  logic [N_LAG*3-1:0] slot_phase;

  hrpd_est_seq #(
    .N_LAG          (N_LAG),
    .REFERENCE_READ (REFERENCE_READ),
    .FEEDBACK_READ  (FEEDBACK_READ)
  ) u_seq (
    .clk                  (clk),
    .rst                  (rst),
    .adapt_enable         (adapt_enable),
    .adapt_stop           (adapt_stop),
    .delay                (delay_estimate),
    .capture_count        (iteration_count),
    .phi3_shadow          (phi3_shadow),
    .phi5_shadow          (phi5_shadow),
    .running              (running),
    .was_idle             (was_idle),
    .cancel               (cancel),
    .capture_start        (capture_start),
    .feedback_start       (feedback_start),
    .reference_read_start (reference_read_start),
    .feedback_read_start  (feedback_read_start),
    .track_start          (track_start),
    .commit               (commit),
    .snapshot_load        (snapshot_load),
    .capture_enable       (capture_enable),
    .readout_enable       (readout_enable),
    .update_enable        (update_enable),
    .harmonic5            (harmonic5),
    .phi                  (phi),
    .update_coefficients  (update_coefficients),
    .update_trims         (update_trims),
    .on_time_slot         (on_time_slot),
    .slot_shift           (slot_shift),
    .slot_phase           (slot_phase)
  );

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  logic capture_clk;
  logic readout_clk;
  logic update_clk;
  logic update_hold;

  hrpd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  hrpd_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // The update unit also holds the delay estimate, so a DELAY_INIT write
  // opens its gate at any time.
  hrpd_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable | rst | delay_init_write | update_hold),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic [7:0]   capture_write;
  logic [15:0]  capture_address;
  logic [127:0] capture_data;

  hrpd_capture u_capture (
    .clk             (capture_clk),
    .rst             (rst),
    .cancel          (cancel),
    .reference_start (capture_start),
    .feedback_start  (feedback_start),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .ref_valid       (ref_valid),
    .ref_amplitude   (ref_amplitude),
    .ref_phase       (ref_phase),
    .ram_write       (capture_write),
    .ram_address     (capture_address),
    .ram_data        (capture_data)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macro 4g+m is ref0 to ref3 for group 0 and fb0 to fb3 for group 1. A
  // group may read one macro while it still writes another. Each macro is
  // clocked only in the cycles in which it is read or written.
  logic [7:0]   readout_read;
  logic [15:0]  readout_address;
  logic [511:0] ram_read_data;
  logic [7:0]   ram_chip_enable;
  logic [7:0]   ram_address [8];

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      ram_chip_enable[macro] = capture_write[macro] | readout_read[macro];
      ram_address[macro]     = capture_write[macro] ? capture_address[8*(macro/4) +: 8] : readout_address[8*(macro/4) +: 8];
    end
  end

  hrpd_sram_256x64 u_ref0 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .chip_enable  (ram_chip_enable[0]),
    .write_enable (capture_write[0]),
    .address      (ram_address[0]),
    .write_data   (capture_data[63:0]),
    .read_data    (ram_read_data[64*0 +: 64])
  );

  hrpd_sram_256x64 u_ref1 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .chip_enable  (ram_chip_enable[1]),
    .write_enable (capture_write[1]),
    .address      (ram_address[1]),
    .write_data   (capture_data[63:0]),
    .read_data    (ram_read_data[64*1 +: 64])
  );

  hrpd_sram_256x64 u_ref2 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .chip_enable  (ram_chip_enable[2]),
    .write_enable (capture_write[2]),
    .address      (ram_address[2]),
    .write_data   (capture_data[63:0]),
    .read_data    (ram_read_data[64*2 +: 64])
  );

  hrpd_sram_256x64 u_ref3 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .chip_enable  (ram_chip_enable[3]),
    .write_enable (capture_write[3]),
    .address      (ram_address[3]),
    .write_data   (capture_data[63:0]),
    .read_data    (ram_read_data[64*3 +: 64])
  );

  hrpd_sram_256x64 u_fb0 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .chip_enable  (ram_chip_enable[4]),
    .write_enable (capture_write[4]),
    .address      (ram_address[4]),
    .write_data   (capture_data[127:64]),
    .read_data    (ram_read_data[64*4 +: 64])
  );

  hrpd_sram_256x64 u_fb1 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .chip_enable  (ram_chip_enable[5]),
    .write_enable (capture_write[5]),
    .address      (ram_address[5]),
    .write_data   (capture_data[127:64]),
    .read_data    (ram_read_data[64*5 +: 64])
  );

  hrpd_sram_256x64 u_fb2 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .chip_enable  (ram_chip_enable[6]),
    .write_enable (capture_write[6]),
    .address      (ram_address[6]),
    .write_data   (capture_data[127:64]),
    .read_data    (ram_read_data[64*6 +: 64])
  );

  hrpd_sram_256x64 u_fb3 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .chip_enable  (ram_chip_enable[7]),
    .write_enable (capture_write[7]),
    .address      (ram_address[7]),
    .write_data   (capture_data[127:64]),
    .read_data    (ram_read_data[64*7 +: 64])
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic [11:0]     basis_amplitude;
  logic [15:0]     basis_phase;
  logic [6*12-1:0] window_i;
  logic [6*12-1:0] window_q;
  logic            window_valid;
  logic            window_first;

  hrpd_readout u_readout (
    .clk             (readout_clk),
    .rst             (rst),
    .cancel          (cancel),
    .reference_start (reference_read_start),
    .feedback_start  (feedback_read_start),
    .ram_read        (readout_read),
    .ram_address     (readout_address),
    .ram_read_data   (ram_read_data),
    .amplitude       (basis_amplitude),
    .phase           (basis_phase),
    .window_i        (window_i),
    .window_q        (window_q),
    .window_valid    (window_valid),
    .window_first    (window_first)
  );

  // ==========================================================================
  // Bases
  // ==========================================================================

  logic signed [15:0] bw_i;
  logic signed [15:0] bw_q;
  logic signed [15:0] bk_i;
  logic signed [15:0] bk_q;

  hrpd_basis_gen u_basis (
    .clk       (readout_clk),
    .amplitude (basis_amplitude),
    .phase     (basis_phase),
    .harmonic5 (harmonic5),
    .phi       (phi),
    .bw_i      (bw_i),
    .bw_q      (bw_q),
    .bk_i      (bk_i),
    .bk_q      (bk_q)
  );

  // ==========================================================================
  // Sample flags, delayed to the interpolator outputs
  // ==========================================================================

  logic [INTERP_LATENCY-1:0] valid_delay;
  logic [INTERP_LATENCY-1:0] first_delay;
  logic                      sample_valid;
  logic                      sample_first;

  always_ff @(posedge readout_clk) begin
    if (rst || cancel) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= INTERP_LATENCY'({valid_delay, window_valid});
      first_delay <= INTERP_LATENCY'({first_delay, window_first});
    end
  end

  assign sample_valid = valid_delay[INTERP_LATENCY-1];
  assign sample_first = first_delay[INTERP_LATENCY-1];

  // ==========================================================================
  // Replica lags
  // ==========================================================================

  logic signed [13:0]  lag_y_i [N_LAG];
  logic signed [13:0]  lag_y_q [N_LAG];
  logic [N_LAG*80-1:0] correlation;
  logic [N_LAG-1:0]    on_time_lag;

  // The on-time lag correlates the replica basis for the LMS unit. The other
  // lags correlate the weight basis, because the delay is tracked on the
  // fundamental, which the replicas never cancel.
  always_comb begin
    for (int slot = 0; slot < N_LAG; slot++)
      on_time_lag[slot] = (N_LAG % 2 == 1) ? (slot == (N_LAG - 1) / 2) : (on_time_slot == 3'(slot));
  end

  generate
    for (genvar slot = 0; slot < N_LAG; slot++) begin : lag
      logic signed [39:0] acc_re;
      logic signed [39:0] acc_im;
      logic signed [15:0] basis_i;
      logic signed [15:0] basis_q;

      assign basis_i = on_time_lag[slot] ? bk_i : bw_i;
      assign basis_q = on_time_lag[slot] ? bk_q : bw_q;

      hrpd_cubic_interp u_interp (
        .clk      (readout_clk),
        .phase    (slot_phase[3*slot +: 3]),
        .shift    (slot_shift[2*slot +: 2]),
        .window_i (window_i),
        .window_q (window_q),
        .y_i      (lag_y_i[slot]),
        .y_q      (lag_y_q[slot])
      );

      hrpd_correlator u_correlator (
        .clk    (readout_clk),
        .clear  (sample_first),
        .valid  (sample_valid),
        .y_i    (lag_y_i[slot]),
        .y_q    (lag_y_q[slot]),
        .b_i    (basis_i),
        .b_q    (basis_q),
        .acc_re (acc_re),
        .acc_im (acc_im)
      );

      assign correlation[80*slot +: 80] = {acc_re, acc_im};
    end
  endgenerate

  // ==========================================================================
  // Weight correlator and energies
  // ==========================================================================

  logic signed [13:0] on_time_y_i;
  logic signed [13:0] on_time_y_q;
  logic signed [39:0] weight_re;
  logic signed [39:0] weight_im;
  logic [39:0]        weight_energy;

  always_comb begin
    on_time_y_i = lag_y_i[0];
    on_time_y_q = lag_y_q[0];
    for (int slot = 1; slot < N_LAG; slot++) begin
      if (on_time_slot == 3'(slot)) begin
        on_time_y_i = lag_y_i[slot];
        on_time_y_q = lag_y_q[slot];
      end
    end
  end

  hrpd_correlator u_weight_correlator (
    .clk    (readout_clk),
    .clear  (sample_first),
    .valid  (sample_valid),
    .y_i    (on_time_y_i),
    .y_q    (on_time_y_q),
    .b_i    (bw_i),
    .b_q    (bw_q),
    .acc_re (weight_re),
    .acc_im (weight_im)
  );

  hrpd_basis_energy u_weight_energy (
    .clk    (readout_clk),
    .clear  (sample_first),
    .valid  (sample_valid),
    .b_i    (bw_i),
    .b_q    (bw_q),
    .energy (weight_energy)
  );

  // ==========================================================================
  // Delay tracker
  // ==========================================================================

  logic                clear_history;
  logic [10:0]         delay_next;
  logic                track_done;
  logic [N_LAG*80-1:0] track_correlation;

  // The tracker sees the fundamental at every lag, from the weight
  // correlator at the on-time lag
  always_comb begin
    for (int slot = 0; slot < N_LAG; slot++)
      track_correlation[80*slot +: 80] = on_time_lag[slot] ? {weight_re, weight_im} : correlation[80*slot +: 80];
  end

  hrpd_delay_track #(
    .N_LAG (N_LAG)
  ) u_track (
    .clk            (update_clk),
    .rst            (rst_update),
    .start          (track_start),
    .correlation    (track_correlation),
    .energy         (weight_energy),
    .capture        (iteration_count),
    .delay          (delay_estimate),
    .delay_thresh   (delay_thresh),
    .clear_history  (clear_history),
    .delay_next     (delay_next),
    .done           (track_done)
  );

  // ==========================================================================
  // LMS update
  // ==========================================================================

  logic [79:0] on_time_correlation;

  always_comb begin
    on_time_correlation = correlation[79:0];
    for (int slot = 1; slot < N_LAG; slot++) begin
      if (on_time_slot == 3'(slot))
        on_time_correlation = correlation[80*slot +: 80];
    end
  end

  hrpd_lms u_lms (
    .clk                 (update_clk),
    .rst                 (rst_update),
    .running             (running),
    .was_idle            (was_idle),
    .track_start         (track_start),
    .track_done          (track_done),
    .commit              (commit),
    .hold_clock          (update_hold),
    .step_g              (step_g),
    .step_phi            (step_phi),
    .step_trim           (step_trim),
    .target_shift        (target_shift),
    .settle              (settle),
    .delay_init          (delay_init),
    .delay_init_write    (delay_init_write),
    .harmonic5           (harmonic5),
    .update_coefficients (update_coefficients),
    .update_trims        (update_trims),
    .replica_re          (on_time_correlation[79:40]),
    .replica_im          (on_time_correlation[39:0]),
    .weight_re           (weight_re),
    .weight_im           (weight_im),
    .weight_energy       (weight_energy),
    .delay_next          (delay_next),
    .trim_shadow         (trim_shadow),
    .g3_shadow           (g3_shadow),
    .phi3_shadow         (phi3_shadow),
    .g5_shadow           (g5_shadow),
    .phi5_shadow         (phi5_shadow),
    .lms_write           (lms_write),
    .lms_trim            (lms_trim),
    .lms_g3              (lms_g3),
    .lms_phi3            (lms_phi3),
    .lms_g5              (lms_g5),
    .lms_phi5            (lms_phi5),
    .clear_history       (clear_history),
    .delay_estimate      (delay_estimate),
    .iteration_count     (iteration_count)
  );

endmodule
