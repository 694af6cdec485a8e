// ============================================================================
// hrpd_forward.sv  Forward path from input stream to phase-cell codes
// ============================================================================

module hrpd_forward (
  input  logic              clk,
  input  logic              rst_head,
  input  logic              rst_gain,
  input  logic              rst_trim,
  input  logic              rst_code,
  input  logic              scan_en,
  input  logic [31:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic [8*12-1:0]   weight_shadow,
  input  logic [8*10-1:0]   trim_shadow,
  input  logic [15:0]       g3_shadow,
  input  logic [15:0]       phi3_shadow,
  input  logic [15:0]       g5_shadow,
  input  logic [15:0]       phi5_shadow,
  input  logic              launch_w,
  input  logic              launch_c,
  output logic              busy_w,
  output logic              busy_c,
  output logic              ref_valid,
  output logic [11:0]       ref_amplitude,
  output logic [15:0]       ref_phase,
  output logic [79:0]       pa_code,
  output logic [15:0]       pa_phase,
  output logic              pa_valid
);

  // ==========================================================================
  // Switch tokens, stages 0 to 16
  // ==========================================================================

  // A token travels with the sample it tags. Each consuming stage reads the
  // token of the register ahead of it. The busy flags cover stages 0 to 16,
  // so that no shadow is written while a token may still copy it.
  logic st00_token_w;
  logic st01_token_w;
  logic st02_token_w;
  logic st03_token_w;
  logic st04_token_w;
  logic st05_token_w;
  logic st06_token_w;
  logic st07_token_w;
  logic st08_token_w;
  logic st09_token_w;
  logic st10_token_w;
  logic st11_token_w;
  logic st12_token_w;
  logic st13_token_w;
  logic st14_token_w;
  logic st15_token_w;
  logic st16_token_w;

  logic st00_token_c;
  logic st01_token_c;
  logic st02_token_c;
  logic st03_token_c;
  logic st04_token_c;
  logic st05_token_c;
  logic st06_token_c;
  logic st07_token_c;
  logic st08_token_c;
  logic st09_token_c;
  logic st10_token_c;
  logic st11_token_c;
  logic st12_token_c;
  logic st13_token_c;
  logic st14_token_c;
  logic st15_token_c;
  logic st16_token_c;

  always_ff @(posedge clk) begin
    if (rst_head) begin
      st00_token_w <= 1'b0;
      st00_token_c <= 1'b0;
      st01_token_w <= 1'b0;
      st01_token_c <= 1'b0;
      st02_token_w <= 1'b0;
      st02_token_c <= 1'b0;
      st03_token_w <= 1'b0;
      st03_token_c <= 1'b0;
      st04_token_w <= 1'b0;
      st04_token_c <= 1'b0;
      st05_token_w <= 1'b0;
      st05_token_c <= 1'b0;
      st06_token_w <= 1'b0;
      st06_token_c <= 1'b0;
      st07_token_w <= 1'b0;
      st07_token_c <= 1'b0;
      st08_token_w <= 1'b0;
      st08_token_c <= 1'b0;
      st09_token_w <= 1'b0;
      st09_token_c <= 1'b0;
      st10_token_w <= 1'b0;
      st10_token_c <= 1'b0;
      st11_token_w <= 1'b0;
      st11_token_c <= 1'b0;
      st12_token_w <= 1'b0;
      st12_token_c <= 1'b0;
      st13_token_w <= 1'b0;
      st13_token_c <= 1'b0;
      st14_token_w <= 1'b0;
      st14_token_c <= 1'b0;
      st15_token_w <= 1'b0;
      st15_token_c <= 1'b0;
      st16_token_w <= 1'b0;
      st16_token_c <= 1'b0;
    end else begin
      st00_token_w <= launch_w;
      st00_token_c <= launch_c;
      st01_token_w <= st00_token_w;
      st02_token_w <= st01_token_w;
      st03_token_w <= st02_token_w;
      st04_token_w <= st03_token_w;
      st05_token_w <= st04_token_w;
      st06_token_w <= st05_token_w;
      st07_token_w <= st06_token_w;
      st08_token_w <= st07_token_w;
      st09_token_w <= st08_token_w;
      st10_token_w <= st09_token_w;
      st11_token_w <= st10_token_w;
      st12_token_w <= st11_token_w;
      st13_token_w <= st12_token_w;
      st14_token_w <= st13_token_w;
      st15_token_w <= st14_token_w;
      st16_token_w <= st15_token_w;
      st01_token_c <= st00_token_c;
      st02_token_c <= st01_token_c;
      st03_token_c <= st02_token_c;
      st04_token_c <= st03_token_c;
      st05_token_c <= st04_token_c;
      st06_token_c <= st05_token_c;
      st07_token_c <= st06_token_c;
      st08_token_c <= st07_token_c;
      st09_token_c <= st08_token_c;
      st10_token_c <= st09_token_c;
      st11_token_c <= st10_token_c;
      st12_token_c <= st11_token_c;
      st13_token_c <= st12_token_c;
      st14_token_c <= st13_token_c;
      st15_token_c <= st14_token_c;
      st16_token_c <= st15_token_c;
    end
  end

  assign busy_w = |{st00_token_w,
                   st01_token_w,
                   st02_token_w,
                   st03_token_w,
                   st04_token_w,
                   st05_token_w,
                   st06_token_w,
                   st07_token_w,
                   st08_token_w,
                   st09_token_w,
                   st10_token_w,
                   st11_token_w,
                   st12_token_w,
                   st13_token_w,
                   st14_token_w,
                   st15_token_w,
                   st16_token_w};

  assign busy_c = |{st00_token_c,
                   st01_token_c,
                   st02_token_c,
                   st03_token_c,
                   st04_token_c,
                   st05_token_c,
                   st06_token_c,
                   st07_token_c,
                   st08_token_c,
                   st09_token_c,
                   st10_token_c,
                   st11_token_c,
                   st12_token_c,
                   st13_token_c,
                   st14_token_c,
                   st15_token_c,
                   st16_token_c};

  // ==========================================================================
  // Stage 0, input port register
  // ==========================================================================

  logic [11:0] input_amplitude;
  logic [15:0] input_phase;
  logic [15:0] input_phase3;
  logic [15:0] input_phase5;
  logic        input_valid;

  hrpd_axis_in u_axis_in (
    .clk           (clk),
    .rst           (rst_head),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .amplitude     (input_amplitude),
    .phase         (input_phase),
    .phase3        (input_phase3),
    .phase5        (input_phase5),
    .valid         (input_valid)
  );

  assign ref_valid     = input_valid;
  assign ref_amplitude = input_amplitude;
  assign ref_phase     = input_phase;

  // ==========================================================================
  // Stage 1, distribution registers and replica angles
  // ==========================================================================

  logic [11:0] head_amplitude;
  logic [15:0] head_phase;
  logic        head_valid;
  logic [15:0] alpha3;
  logic [15:0] alpha5;

  hrpd_fwd_head u_fwd_head (
    .clk                   (clk),
    .rst                   (rst_head),
    .scan_en               (scan_en),
    .amplitude             (input_amplitude),
    .phase                 (input_phase),
    .phase3                (input_phase3),
    .phase5                (input_phase5),
    .valid                 (input_valid),
    .token_c               (st00_token_c),
    .phi3_shadow           (phi3_shadow),
    .phi5_shadow           (phi5_shadow),
    .distributed_amplitude (head_amplitude),
    .distributed_phase     (head_phase),
    .distributed_valid     (head_valid),
    .alpha3                (alpha3),
    .alpha5                (alpha5)
  );

  // ==========================================================================
  // Stages 1 to 8, powers, replica magnitudes and directions
  // ==========================================================================

  logic [15:0] power2;
  logic [15:0] power3;
  logic [15:0] power4;
  logic [15:0] power5;

  hrpd_power_chain u_power_chain (
    .clk       (clk),
    .amplitude (input_amplitude),
    .power2    (power2),
    .power3    (power3),
    .power4    (power4),
    .power5    (power5)
  );

  logic [13:0] magnitude3;
  logic [13:0] magnitude5;

  hrpd_replica_gain u_replica_gain (
    .clk        (clk),
    .rst        (rst_gain),
    .scan_en    (scan_en),
    .power3     (power3),
    .power5     (power5),
    .token3     (st04_token_c),
    .token5     (st06_token_c),
    .g3_shadow  (g3_shadow),
    .g5_shadow  (g5_shadow),
    .magnitude3 (magnitude3),
    .magnitude5 (magnitude5)
  );

  logic [1:0]  quadrant3;
  logic [11:0] direction3;
  logic [1:0]  quadrant5;
  logic [11:0] direction5;

  hrpd_cordic_angle u_angle3 (
    .clk       (clk),
    .alpha     (alpha3),
    .quadrant  (quadrant3),
    .direction (direction3)
  );

  hrpd_cordic_angle u_angle5 (
    .clk       (clk),
    .alpha     (alpha5),
    .quadrant  (quadrant5),
    .direction (direction5)
  );

  // ==========================================================================
  // Stages 9 to 14, replica rotation
  // ==========================================================================

  logic signed [15:0] x3;
  logic signed [15:0] y3;
  logic signed [15:0] x5;
  logic signed [15:0] y5;

  hrpd_cordic_rotator u_rotator3 (
    .clk       (clk),
    .magnitude (magnitude3),
    .quadrant  (quadrant3),
    .direction (direction3),
    .x         (x3),
    .y         (y3)
  );

  hrpd_cordic_rotator u_rotator5 (
    .clk       (clk),
    .magnitude (magnitude5),
    .quadrant  (quadrant5),
    .direction (direction5),
    .x         (x5),
    .y         (y5)
  );

  // ==========================================================================
  // Stages 2 to 16, weight and trim products
  // ==========================================================================

  logic [8*16-1:0] product;

  hrpd_trim_mult u_trim_mult (
    .clk           (clk),
    .rst           (rst_trim),
    .scan_en       (scan_en),
    .amplitude     (head_amplitude),
    .token_w       (st13_token_w),
    .token_c       (st13_token_c),
    .weight_shadow (weight_shadow),
    .trim_shadow   (trim_shadow),
    .product       (product)
  );

  // ==========================================================================
  // Stages 15 and 16, projection on the LO phases
  // ==========================================================================

  logic [4*18-1:0] projection3;
  logic [4*18-1:0] projection5;

  hrpd_phase_project u_phase_project (
    .clk         (clk),
    .x3          (x3),
    .y3          (y3),
    .x5          (x5),
    .y5          (y5),
    .projection3 (projection3),
    .projection5 (projection5)
  );

  // ==========================================================================
  // Stage 17, output port register
  // ==========================================================================

  hrpd_code_out u_code_out (
    .clk         (clk),
    .rst         (rst_code),
    .phase       (head_phase),
    .valid       (head_valid),
    .product     (product),
    .projection3 (projection3),
    .projection5 (projection5),
    .pa_code     (pa_code),
    .pa_phase    (pa_phase),
    .pa_valid    (pa_valid)
  );

endmodule
