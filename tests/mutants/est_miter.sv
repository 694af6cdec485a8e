// ============================================================================
// est_miter.sv  Estimation side against its mutant, at its outputs
// ============================================================================

module est_miter (
  input logic            clk,
  input logic            rst,
  input logic [11:0]     fb_i,
  input logic [11:0]     fb_q,
  input logic            ref_valid,
  input logic [11:0]     ref_amplitude,
  input logic [15:0]     ref_phase,
  input logic            adapt_enable,
  input logic            adapt_stop,
  input logic [5:0]      step_g,
  input logic [5:0]      step_phi,
  input logic [5:0]      step_trim,
  input logic [5:0]      target_shift,
  input logic [3:0]      settle,
  input logic [15:0]     delay_thresh,
  input logic [10:0]     delay_init,
  input logic            delay_init_write,
  input logic [8*10-1:0] trim_shadow,
  input logic [15:0]     g3_shadow,
  input logic [15:0]     phi3_shadow,
  input logic [15:0]     g5_shadow,
  input logic [15:0]     phi5_shadow,
  input logic [511:0]    ram_data_in
);

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================

  logic            lms_write         [2];
  logic [8*10-1:0] lms_trim          [2];
  logic [15:0]     lms_g3            [2];
  logic [15:0]     lms_phi3          [2];
  logic [15:0]     lms_g5            [2];
  logic [15:0]     lms_phi5          [2];
  logic            snapshot_load     [2];
  logic [10:0]     delay_estimate    [2];
  logic [15:0]     iteration_count   [2];
  logic [7:0]      macro_chip_enable [2];
  logic [7:0]      macro_write       [2];
  logic [63:0]     macro_address     [2];
  logic [127:0]    macro_data        [2];

  // Scan shift is off, as in every functional run. Both reset copies of the
  // design change on the same edge, so one input drives them.
  hrpd_est_cut #(.N_LAG(1)) u_design (
    .clk               (clk),
    .rst               (rst),
    .rst_update        (rst),
    .scan_en           (1'b0),
    .fb_i              (fb_i),
    .fb_q              (fb_q),
    .ref_valid         (ref_valid),
    .ref_amplitude     (ref_amplitude),
    .ref_phase         (ref_phase),
    .adapt_enable      (adapt_enable),
    .adapt_stop        (adapt_stop),
    .step_g            (step_g),
    .step_phi          (step_phi),
    .step_trim         (step_trim),
    .target_shift      (target_shift),
    .settle            (settle),
    .delay_thresh      (delay_thresh),
    .delay_init        (delay_init),
    .delay_init_write  (delay_init_write),
    .trim_shadow       (trim_shadow),
    .g3_shadow         (g3_shadow),
    .phi3_shadow       (phi3_shadow),
    .g5_shadow         (g5_shadow),
    .phi5_shadow       (phi5_shadow),
    .lms_write         (lms_write[0]),
    .lms_trim          (lms_trim[0]),
    .lms_g3            (lms_g3[0]),
    .lms_phi3          (lms_phi3[0]),
    .lms_g5            (lms_g5[0]),
    .lms_phi5          (lms_phi5[0]),
    .snapshot_load     (snapshot_load[0]),
    .delay_estimate    (delay_estimate[0]),
    .iteration_count   (iteration_count[0]),
    .ram_data_in       (ram_data_in),
    .macro_chip_enable (macro_chip_enable[0]),
    .macro_write       (macro_write[0]),
    .macro_address     (macro_address[0]),
    .macro_data        (macro_data[0])
  );

  hrpd_est_cut_mutant #(.N_LAG(1)) u_mutant (
    .clk               (clk),
    .rst               (rst),
    .rst_update        (rst),
    .scan_en           (1'b0),
    .fb_i              (fb_i),
    .fb_q              (fb_q),
    .ref_valid         (ref_valid),
    .ref_amplitude     (ref_amplitude),
    .ref_phase         (ref_phase),
    .adapt_enable      (adapt_enable),
    .adapt_stop        (adapt_stop),
    .step_g            (step_g),
    .step_phi          (step_phi),
    .step_trim         (step_trim),
    .target_shift      (target_shift),
    .settle            (settle),
    .delay_thresh      (delay_thresh),
    .delay_init        (delay_init),
    .delay_init_write  (delay_init_write),
    .trim_shadow       (trim_shadow),
    .g3_shadow         (g3_shadow),
    .phi3_shadow       (phi3_shadow),
    .g5_shadow         (g5_shadow),
    .phi5_shadow       (phi5_shadow),
    .lms_write         (lms_write[1]),
    .lms_trim          (lms_trim[1]),
    .lms_g3            (lms_g3[1]),
    .lms_phi3          (lms_phi3[1]),
    .lms_g5            (lms_g5[1]),
    .lms_phi5          (lms_phi5[1]),
    .snapshot_load     (snapshot_load[1]),
    .delay_estimate    (delay_estimate[1]),
    .iteration_count   (iteration_count[1]),
    .ram_data_in       (ram_data_in),
    .macro_chip_enable (macro_chip_enable[1]),
    .macro_write       (macro_write[1]),
    .macro_address     (macro_address[1]),
    .macro_data        (macro_data[1])
  );

  // ==========================================================================
  // Sequencer invariant for induction
  // ==========================================================================

  // The tick counts only once the capture is aligned, so a running tick
  // above zero has counted every cycle since it left zero
  always_comb begin
    if (u_design.u_seq.state == 2'd2 && u_design.u_seq.tick != 13'd0)
      assert (u_design.u_seq.aligned_q);
  end

  // The feedback readout is idle outside ticks 2048 to 4110 of a running
  // iteration and counts from 2049, so its first window and the
  // correlators' clear come at fixed ticks
  logic        running;
  logic [12:0] tick;
  logic        feedback_idle;

  assign running       = u_design.u_seq.state == 2'd2;
  assign tick          = u_design.u_seq.tick;
  assign feedback_idle = !u_design.u_readout.unpack[1].active
                      && (u_design.u_readout.unpack[1].read == 4'd0)
                      && (u_design.u_readout.unpack[1].load == 4'd0)
                      && !u_design.u_readout.unpack[1].low_half
                      && !u_design.u_readout.unpack[1].high_half;

  always_comb begin
    if (!running || (tick < 13'd2048) || (tick >= 13'd4110))
      assert (feedback_idle);
    if (running && (tick >= 13'd2049) && (tick <= 13'd4096)) begin
      assert (u_design.u_readout.unpack[1].active);
      assert (u_design.u_readout.unpack[1].count == 11'(tick - 13'd2049));
    end
  end

  // ==========================================================================
  // What the coefficient bank and the macros take
  // ==========================================================================

  // The bank registers the LMS values in every cycle but uses them only
  // with the write. Read data are shared, which holds while both copies
  // give the macros the same pins.
  always_comb begin
    assert (lms_write[0] == lms_write[1]);
    assert (snapshot_load[0] == snapshot_load[1]);
    assert (delay_estimate[0] == delay_estimate[1]);
    assert (iteration_count[0] == iteration_count[1]);
    if (lms_write[0]) begin
      assert (lms_trim[0] == lms_trim[1]);
      assert (lms_g3[0] == lms_g3[1]);
      assert (lms_phi3[0] == lms_phi3[1]);
      assert (lms_g5[0] == lms_g5[1]);
      assert (lms_phi5[0] == lms_phi5[1]);
    end
    assert (macro_chip_enable[0] == macro_chip_enable[1]);
    assert (macro_write[0] == macro_write[1]);
    for (int macro = 0; macro < 8; macro++) begin
      if (macro_chip_enable[0][macro])
        assert (macro_address[0][8*macro +: 8] == macro_address[1][8*macro +: 8]);
      if (macro_write[0][macro])
        assert (macro_data[0][64*(macro/4) +: 64] == macro_data[1][64*(macro/4) +: 64]);
    end
  end

endmodule
