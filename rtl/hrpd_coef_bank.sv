// ============================================================================
// hrpd_coef_bank.sv  Core configuration, coefficient shadows and crossings
// ============================================================================

module hrpd_coef_bank (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_held,
  input  logic             config_rst,
  input  logic             config_rst_held,
  input  logic             scan_en,

  // Write crossing
  input  logic             write_request,
  input  logic [7:0]       held_address,
  input  logic [15:0]      held_data,
  output logic             write_acknowledge,

  // Snapshot crossing
  output logic             snapshot_request,
  input  logic             snapshot_acknowledge,
  output logic [79:0]      snapshot_trim,
  output logic [15:0]      snapshot_g3,
  output logic [15:0]      snapshot_phi3,
  output logic [15:0]      snapshot_g5,
  output logic [15:0]      snapshot_phi5,
  output logic [10:0]      snapshot_delay,
  output logic [15:0]      snapshot_iteration,

  // Forward path
  output logic [8*12-1:0]  weight_shadow,
  output logic [8*10-1:0]  trim_shadow,
  output logic [15:0]      g3_shadow,
  output logic [15:0]      phi3_shadow,
  output logic [15:0]      g5_shadow,
  output logic [15:0]      phi5_shadow,
  output logic             launch_w,
  output logic             launch_c,
  input  logic             busy_w,
  input  logic             busy_c,

  // Estimation side
  output logic             adapt_enable,
  output logic             adapt_stop,
  output logic [5:0]       step_g,
  output logic [5:0]       step_phi,
  output logic [5:0]       step_trim,
  output logic [5:0]       target_shift,
  output logic [3:0]       settle,
  output logic [15:0]      delay_thresh,
  output logic [10:0]      delay_init,
  output logic             delay_init_write,
  input  logic             lms_write,
  input  logic [8*10-1:0]  lms_trim,
  input  logic [15:0]      lms_g3,
  input  logic [15:0]      lms_phi3,
  input  logic [15:0]      lms_g5,
  input  logic [15:0]      lms_phi5,
  input  logic             snapshot_load,
  input  logic [10:0]      delay_estimate,
  input  logic [15:0]      iteration_count
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDRESS_CTRL         = 8'h00;
  localparam logic [7:0] ADDRESS_STEP_G       = 8'h02;
  localparam logic [7:0] ADDRESS_STEP_PHI     = 8'h03;
  localparam logic [7:0] ADDRESS_STEP_TRIM    = 8'h04;
  localparam logic [7:0] ADDRESS_TARGET_SHIFT = 8'h05;
  localparam logic [7:0] ADDRESS_SETTLE       = 8'h06;
  localparam logic [7:0] ADDRESS_DELAY_THRESH = 8'h07;
  localparam logic [7:0] ADDRESS_DELAY_INIT   = 8'h08;
  localparam logic [7:0] ADDRESS_SWITCH       = 8'h09;
  localparam logic [7:0] ADDRESS_G3           = 8'h20;
  localparam logic [7:0] ADDRESS_PHI3         = 8'h21;
  localparam logic [7:0] ADDRESS_G5           = 8'h22;
  localparam logic [7:0] ADDRESS_PHI5         = 8'h23;

  logic request_sync;
  logic acknowledge_sync;
  logic is_weight;
  logic is_trim;
  logic is_coefficient;
  logic is_switch;
  logic is_ctrl;
  logic is_ctrl_clear;
  logic is_step_g;
  logic is_step_phi;
  logic is_step_trim;
  logic is_target_shift;
  logic is_settle;
  logic is_delay_thresh;
  logic is_delay_init;
  logic is_g3;
  logic is_phi3;
  logic is_g5;
  logic is_phi5;
  logic [7:0] weight_select;
  logic [7:0] trim_select;
  logic write_held;
  logic apply;
  logic switch_launch_w;
  logic switch_launch_c;
  logic snapshot_take;
  logic commit_write;
  logic [79:0] commit_trim;
  logic [15:0] commit_g3;
  logic [15:0] commit_phi3;
  logic [15:0] commit_g5;
  logic [15:0] commit_phi5;
  logic [10:0] delay_estimate_previous;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Each register group below holds in most cycles, so its clock runs only
  // in cycles in which it may load. Every gate enable covers the load
  // condition of its always_ff block, with the resets ORed in. The LMS write
  // values load only through their gate.
  logic commit_clk;
  logic shadow_clk;
  logic config_clk;
  logic snapshot_clk;

  hrpd_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (lms_write | rst),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  hrpd_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (commit_write | apply | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  hrpd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (apply | config_rst | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  hrpd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take | rst),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // ==========================================================================
  // Write crossing, core side
  // ==========================================================================

  hrpd_sync u_request_sync (
    .clk (clk),
    .d   (write_request),
    .q   (request_sync)
  );

  // The held word is decoded into registers that stop loading once
  // request_sync is high, to keep the decode out of the crossing paths. The
  // ring loads the word with its request and holds it until the acknowledge
  // returns, and the one-period crossing bound settles it by the second core
  // edge after that, the first at which request_sync can be high.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      is_weight       <= held_address[7:3] == 5'b00010;
      is_trim         <= held_address[7:3] == 5'b00011;
      is_coefficient  <= held_address[7:2] == 6'b001000;
      is_switch       <= held_address == ADDRESS_SWITCH;
      is_ctrl         <= held_address == ADDRESS_CTRL;
      is_ctrl_clear   <= held_address == ADDRESS_CTRL && !held_data[0];
      is_step_g       <= held_address == ADDRESS_STEP_G;
      is_step_phi     <= held_address == ADDRESS_STEP_PHI;
      is_step_trim    <= held_address == ADDRESS_STEP_TRIM;
      is_target_shift <= held_address == ADDRESS_TARGET_SHIFT;
      is_settle       <= held_address == ADDRESS_SETTLE;
      is_delay_thresh <= held_address == ADDRESS_DELAY_THRESH;
      is_delay_init   <= held_address == ADDRESS_DELAY_INIT;
      is_g3           <= held_address == ADDRESS_G3;
      is_phi3         <= held_address == ADDRESS_PHI3;
      is_g5           <= held_address == ADDRESS_G5;
      is_phi5         <= held_address == ADDRESS_PHI5;
      for (int p = 0; p < 8; p++) begin
        weight_select[p] <= held_address == {5'b00010, 3'(p)};
        trim_select[p]   <= held_address == {5'b00011, 3'(p)};
      end
    end
  end

  // A shadow write waits while a token that copies it is in flight
  assign write_held = (is_weight && busy_w) || ((is_trim || is_coefficient) && busy_c);

  // The held resets load nothing but these terms, so that a write is stopped
  // from the synchronizer's last stage without waiting on a reset tree
  assign apply = request_sync && !write_acknowledge && !rst_held && !config_rst_held && !write_held;

  always_ff @(posedge clk) begin
    if (!request_sync)
      write_acknowledge <= 1'b0;
    else if (apply)
      write_acknowledge <= 1'b1;
  end

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  always_ff @(posedge config_clk) begin
    if (config_rst) begin
      adapt_enable <= 1'b0;
      step_g       <= 6'h14;
      step_phi     <= 6'h14;
      step_trim    <= 6'h18;
      target_shift <= 6'h04;
      settle       <= 4'h2;
      delay_thresh <= 16'h0010;
      delay_init   <= 11'h0C0;
    end else if (apply) begin
      if (is_ctrl)
        adapt_enable <= held_data[0];
      if (is_step_g)
        step_g <= held_data[5:0];
      if (is_step_phi)
        step_phi <= held_data[5:0];
      if (is_step_trim)
        step_trim <= held_data[5:0];
      if (is_target_shift)
        target_shift <= held_data[5:0];
      if (is_settle)
        settle <= held_data[3:0];
      if (is_delay_thresh)
        delay_thresh <= held_data;
      if (is_delay_init)
        delay_init <= held_data[10:0];
    end
  end

  assign adapt_stop = config_rst_held || (apply && is_ctrl_clear);

  always_ff @(posedge clk) begin
    delay_init_write <= apply && is_delay_init;
  end

  // ==========================================================================
  // Weight shadows
  // ==========================================================================

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      weight_shadow <= '0;
    end else if (apply) begin
      for (int p = 0; p < 8; p++) begin
        if (weight_select[p])
          weight_shadow[12*p +: 12] <= held_data[11:0];
      end
    end
  end

  // ==========================================================================
  // LMS write register
  // ==========================================================================

  // The LMS write is registered so that its enable has a whole cycle to reach
  // the 144 shadow flops. The values have no load enable, for the same
  // reason, and their clock gate passes only the edge after an LMS write, so
  // they are those of the commit cycle. The shadows read them only in the
  // cycle after that edge. Only the core reset clears a registered write, and
  // a cancel in the cycle after the commit leaves it.
  always_ff @(posedge clk) begin
    if (rst)
      commit_write <= 1'b0;
    else
      commit_write <= lms_write;
  end

  always_ff @(posedge commit_clk) begin
    commit_trim <= lms_trim;
    commit_g3   <= lms_g3;
    commit_phi3 <= lms_phi3;
    commit_g5   <= lms_g5;
    commit_phi5 <= lms_phi5;
  end

  // ==========================================================================
  // Trim and coefficient shadows
  // ==========================================================================

  // The ring writes these only while adaptation is off and then waits for the
  // LMS token, so the two writers never meet. The LMS write wins if they do.
  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      trim_shadow <= '0;
      g3_shadow   <= '0;
      phi3_shadow <= '0;
      g5_shadow   <= '0;
      phi5_shadow <= '0;
    end else if (commit_write) begin
      trim_shadow <= commit_trim;
      g3_shadow   <= commit_g3;
      phi3_shadow <= commit_phi3;
      g5_shadow   <= commit_g5;
      phi5_shadow <= commit_phi5;
    end else if (apply) begin
      for (int p = 0; p < 8; p++) begin
        if (trim_select[p])
          trim_shadow[10*p +: 10] <= held_data[9:0];
      end
      if (is_g3)
        g3_shadow <= held_data;
      if (is_phi3)
        phi3_shadow <= held_data;
      if (is_g5)
        g5_shadow <= held_data;
      if (is_phi5)
        phi5_shadow <= held_data;
    end
  end

  // ==========================================================================
  // Switch launch
  // ==========================================================================

  always_ff @(posedge clk) begin
    switch_launch_w <= apply && is_switch;
    switch_launch_c <= apply && is_switch && !adapt_enable;
  end

  assign launch_w = switch_launch_w;
  assign launch_c = switch_launch_c || commit_write;

  // ==========================================================================
  // Snapshot crossing, core side
  // ==========================================================================

  hrpd_sync u_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (acknowledge_sync)
  );

  // A snapshot due while the previous one is still crossing is skipped
  assign snapshot_take = snapshot_load && !snapshot_request && !acknowledge_sync;

  // A core reset alone leaves an outstanding request for the ring to
  // acknowledge, since a shorter pulse could be missed on ring_clk. Only both
  // resets together, as at power-up, clear it.
  always_ff @(posedge clk) begin
    if (acknowledge_sync)
      snapshot_request <= 1'b0;
    else if (rst && config_rst)
      snapshot_request <= 1'b0;
    else if (snapshot_take && !rst)
      snapshot_request <= 1'b1;
  end

  // The snapshot is taken two cycles after the commit, when the shadows hold
  // the LMS write. A DELAY_INIT write applied while idle can change d in the
  // cycle between, so d is taken as it stood one cycle after the commit.
  always_ff @(posedge clk) begin
    delay_estimate_previous <= delay_estimate;
  end

  // Held snapshot data has no reset, so a core reset cannot change it under a transfer
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_take) begin
      snapshot_trim      <= trim_shadow;
      snapshot_g3        <= g3_shadow;
      snapshot_phi3      <= phi3_shadow;
      snapshot_g5        <= g5_shadow;
      snapshot_phi5      <= phi5_shadow;
      snapshot_delay     <= delay_estimate_previous;
      snapshot_iteration <= iteration_count;
    end
  end

endmodule
