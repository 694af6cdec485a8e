// ============================================================================
// hrpd.sv  Lodwar-HRPD harmonic-rejection predistorter, block top
// ============================================================================

module hrpd #(
  parameter int N_LAG = 1
) (
  // Forward stream, west
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,

  // Phase-cell drivers, east
  output logic [79:0] pa_code,
  output logic [15:0] pa_phase,
  output logic        pa_valid,

  // Feedback receiver, south
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,

  // Register ring, north
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Copies of the synchronized resets, one for each group of loads
  localparam int CORE_HEAD   = 0;
  localparam int CORE_GAIN   = 1;
  localparam int CORE_TRIM   = 2;
  localparam int CORE_CODE   = 3;
  localparam int CORE_EST    = 4;
  localparam int CORE_UPDATE = 5;
  localparam int CORE_BANK   = 6;
  localparam int CORE_COPIES = 7;

  localparam int CONFIG_BANK   = 0;
  localparam int CONFIG_COPIES = 1;

  logic [CORE_COPIES-1:0]   core_rst;
  logic [CONFIG_COPIES-1:0] config_rst;
  logic                     core_rst_held;
  logic                     config_rst_held;
  logic                     ring_rst;

  logic [8*12-1:0]  weight_shadow;
  logic [8*10-1:0]  trim_shadow;
  logic [15:0]      g3_shadow;
  logic [15:0]      phi3_shadow;
  logic [15:0]      g5_shadow;
  logic [15:0]      phi5_shadow;
  logic             launch_w;
  logic             launch_c;
  logic             busy_w;
  logic             busy_c;
  logic             ref_valid;
  logic [11:0]      ref_amplitude;
  logic [15:0]      ref_phase;

  logic             adapt_enable_core;
  logic             adapt_stop;
  logic [5:0]       step_g;
  logic [5:0]       step_phi;
  logic [5:0]       step_trim;
  logic [5:0]       target_shift;
  logic [3:0]       settle;
  logic [15:0]      delay_thresh;
  logic [10:0]      delay_init;
  logic             delay_init_write;
  logic             lms_write;
  logic [8*10-1:0]  lms_trim;
  logic [15:0]      lms_g3;
  logic [15:0]      lms_phi3;
  logic [15:0]      lms_g5;
  logic [15:0]      lms_phi5;
  logic             snapshot_load;
  logic [10:0]      delay_estimate;
  logic [15:0]      iteration_count;

  logic             write_request;
  logic [7:0]       held_address;
  logic [15:0]      held_data;
  logic             write_acknowledge;
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic [79:0]      snapshot_trim;
  logic [15:0]      snapshot_g3;
  logic [15:0]      snapshot_phi3;
  logic [15:0]      snapshot_g5;
  logic [15:0]      snapshot_phi5;
  logic [10:0]      snapshot_delay;
  logic [15:0]      snapshot_iteration;

  logic [7:0]       read_address;
  logic [15:0]      read_data;
  logic             read_known;
  logic             write_enable;
  logic [7:0]       write_address;
  logic [15:0]      write_data;
  logic             write_known;
  logic             write_lms_owned;
  logic             core_in_reset;
  logic             write_busy;
  logic             adapt_enable_ring;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  hrpd_reset_fanout #(
    .COPIES (CORE_COPIES)
  ) u_core_reset_sync (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .reset      (core_rst),
    .reset_held (core_rst_held)
  );

  hrpd_reset_fanout #(
    .COPIES (CONFIG_COPIES)
  ) u_config_reset_sync (
    .clk        (clk),
    .reset_n    (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (config_rst),
    .reset_held (config_rst_held)
  );

  hrpd_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_rst)
  );

  // ==========================================================================
  // Forward path
  // ==========================================================================

  hrpd_forward u_forward (
    .clk           (clk),
    .rst_head      (core_rst[CORE_HEAD]),
    .rst_gain      (core_rst[CORE_GAIN]),
    .rst_trim      (core_rst[CORE_TRIM]),
    .rst_code      (core_rst[CORE_CODE]),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .weight_shadow (weight_shadow),
    .trim_shadow   (trim_shadow),
    .g3_shadow     (g3_shadow),
    .phi3_shadow   (phi3_shadow),
    .g5_shadow     (g5_shadow),
    .phi5_shadow   (phi5_shadow),
    .launch_w      (launch_w),
    .launch_c      (launch_c),
    .busy_w        (busy_w),
    .busy_c        (busy_c),
    .ref_valid     (ref_valid),
    .ref_amplitude (ref_amplitude),
    .ref_phase     (ref_phase),
    .pa_code       (pa_code),
    .pa_phase      (pa_phase),
    .pa_valid      (pa_valid)
  );

  // ==========================================================================
  // Estimation side
  // ==========================================================================

  hrpd_est #(
    .N_LAG (N_LAG)
  ) u_est (
    .clk              (clk),
    .rst              (core_rst[CORE_EST]),
    .rst_update       (core_rst[CORE_UPDATE]),
    .scan_en          (scan_en),
    .fb_i             (fb_i),
    .fb_q             (fb_q),
    .ref_valid        (ref_valid),
    .ref_amplitude    (ref_amplitude),
    .ref_phase        (ref_phase),
    .adapt_enable     (adapt_enable_core),
    .adapt_stop       (adapt_stop),
    .step_g           (step_g),
    .step_phi         (step_phi),
    .step_trim        (step_trim),
    .target_shift     (target_shift),
    .settle           (settle),
    .delay_thresh     (delay_thresh),
    .delay_init       (delay_init),
    .delay_init_write (delay_init_write),
    .trim_shadow      (trim_shadow),
    .g3_shadow        (g3_shadow),
    .phi3_shadow      (phi3_shadow),
    .g5_shadow        (g5_shadow),
    .phi5_shadow      (phi5_shadow),
    .lms_write        (lms_write),
    .lms_trim         (lms_trim),
    .lms_g3           (lms_g3),
    .lms_phi3         (lms_phi3),
    .lms_g5           (lms_g5),
    .lms_phi5         (lms_phi5),
    .snapshot_load    (snapshot_load),
    .delay_estimate   (delay_estimate),
    .iteration_count  (iteration_count)
  );

  // ==========================================================================
  // Coefficient bank
  // ==========================================================================

  hrpd_coef_bank u_coef_bank (
    .clk                  (clk),
    .rst                  (core_rst[CORE_BANK]),
    .rst_held             (core_rst_held),
    .config_rst           (config_rst[CONFIG_BANK]),
    .config_rst_held      (config_rst_held),
    .scan_en              (scan_en),
    .write_request        (write_request),
    .held_address         (held_address),
    .held_data            (held_data),
    .write_acknowledge    (write_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_trim        (snapshot_trim),
    .snapshot_g3          (snapshot_g3),
    .snapshot_phi3        (snapshot_phi3),
    .snapshot_g5          (snapshot_g5),
    .snapshot_phi5        (snapshot_phi5),
    .snapshot_delay       (snapshot_delay),
    .snapshot_iteration   (snapshot_iteration),
    .weight_shadow        (weight_shadow),
    .trim_shadow          (trim_shadow),
    .g3_shadow            (g3_shadow),
    .phi3_shadow          (phi3_shadow),
    .g5_shadow            (g5_shadow),
    .phi5_shadow          (phi5_shadow),
    .launch_w             (launch_w),
    .launch_c             (launch_c),
    .busy_w               (busy_w),
    .busy_c               (busy_c),
    .adapt_enable         (adapt_enable_core),
    .adapt_stop           (adapt_stop),
    .step_g               (step_g),
    .step_phi             (step_phi),
    .step_trim            (step_trim),
    .target_shift         (target_shift),
    .settle               (settle),
    .delay_thresh         (delay_thresh),
    .delay_init           (delay_init),
    .delay_init_write     (delay_init_write),
    .lms_write            (lms_write),
    .lms_trim             (lms_trim),
    .lms_g3               (lms_g3),
    .lms_phi3             (lms_phi3),
    .lms_g5               (lms_g5),
    .lms_phi5             (lms_phi5),
    .snapshot_load        (snapshot_load),
    .delay_estimate       (delay_estimate),
    .iteration_count      (iteration_count)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  hrpd_ring_regs u_ring_regs (
    .clk                  (ring_clk),
    .rst                  (ring_rst),
    .core_reset_n         (rst_n),
    .read_address         (read_address),
    .read_data            (read_data),
    .read_known           (read_known),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_known          (write_known),
    .write_lms_owned      (write_lms_owned),
    .core_in_reset        (core_in_reset),
    .write_busy           (write_busy),
    .adapt_enable         (adapt_enable_ring),
    .write_request        (write_request),
    .held_address         (held_address),
    .held_data            (held_data),
    .write_acknowledge    (write_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_trim        (snapshot_trim),
    .snapshot_g3          (snapshot_g3),
    .snapshot_phi3        (snapshot_phi3),
    .snapshot_g5          (snapshot_g5),
    .snapshot_phi5        (snapshot_phi5),
    .snapshot_delay       (snapshot_delay),
    .snapshot_iteration   (snapshot_iteration)
  );

  hrpd_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_known      (read_known),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_known     (write_known),
    .write_lms_owned (write_lms_owned),
    .core_in_reset   (core_in_reset),
    .write_busy      (write_busy),
    .adapt_enable    (adapt_enable_ring)
  );

endmodule
