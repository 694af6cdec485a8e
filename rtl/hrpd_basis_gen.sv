// ============================================================================
// hrpd_basis_gen.sv  Weight and replica basis from one reference sample
// ============================================================================

module hrpd_basis_gen (
  input  logic               clk,
  input  logic [11:0]        amplitude,
  input  logic [15:0]        phase,
  input  logic               harmonic5,
  input  logic [15:0]        phi,
  output logic signed [15:0] bw_i,
  output logic signed [15:0] bw_q,
  output logic signed [15:0] bk_i,
  output logic signed [15:0] bk_q
);

  // Forward-path unit latencies
  localparam int ANGLE_LATENCY   = 7;
  localparam int ROTATOR_LATENCY = 6;

  localparam int LATENCY = 1 + ANGLE_LATENCY + ROTATOR_LATENCY;

  // ==========================================================================
  // Input stage: replica angle
  // ==========================================================================

  // (k theta + phi) mod 2^16 as one three-input sum, with k theta formed as
  // theta + 2 theta or theta + 4 theta
  logic [15:0] theta_multiple;
  logic [15:0] weight_angle;
  logic [15:0] replica_angle;
  logic [11:0] amplitude_held;
  logic        harmonic5_held;

  assign theta_multiple = harmonic5 ? {phase[13:0], 2'b00} : {phase[14:0], 1'b0};

  always_ff @(posedge clk) begin
    weight_angle   <= phase;
    replica_angle  <= phase + theta_multiple + phi;
    amplitude_held <= amplitude;
    harmonic5_held <= harmonic5;
  end

  // ==========================================================================
  // Rotation angles
  // ==========================================================================

  logic [1:0]  weight_quadrant;
  logic [11:0] weight_direction;
  logic [1:0]  replica_quadrant;
  logic [11:0] replica_direction;

  hrpd_cordic_angle u_weight_angle (
    .clk       (clk),
    .alpha     (weight_angle),
    .quadrant  (weight_quadrant),
    .direction (weight_direction)
  );

  hrpd_cordic_angle u_replica_angle (
    .clk       (clk),
    .alpha     (replica_angle),
    .quadrant  (replica_quadrant),
    .direction (replica_direction)
  );

  // ==========================================================================
  // Replica magnitude
  // ==========================================================================

  // A3 leaves the power chain two cycles before A5 and waits for it, so the
  // harmonic select sits in the last cycle before the rotator.
  logic [15:0] power3;
  logic [15:0] power5;
  logic [13:0] power3_delay [2];
  logic [5:0]  harmonic5_delay;
  logic [13:0] replica_magnitude;

  hrpd_power_chain u_power_chain (
    .clk       (clk),
    .amplitude (amplitude_held),
    .power2    (),
    .power3    (power3),
    .power4    (),
    .power5    (power5)
  );

  always_ff @(posedge clk) begin
    power3_delay[0]   <= power3[15:2];
    power3_delay[1]   <= power3_delay[0];
    harmonic5_delay   <= {harmonic5_delay[4:0], harmonic5_held};
    replica_magnitude <= harmonic5_delay[5] ? power5[15:2] : power3_delay[1];
  end

  // ==========================================================================
  // Weight magnitude
  // ==========================================================================

  logic [11:0] amplitude_delay [ANGLE_LATENCY];

  always_ff @(posedge clk) begin
    amplitude_delay[0] <= amplitude_held;
    for (int stage = 1; stage < ANGLE_LATENCY; stage++)
      amplitude_delay[stage] <= amplitude_delay[stage-1];
  end

  // ==========================================================================
  // Rotators
  // ==========================================================================

  hrpd_cordic_rotator u_weight_rotator (
    .clk       (clk),
    .magnitude ({amplitude_delay[ANGLE_LATENCY-1], 2'b00}),
    .quadrant  (weight_quadrant),
    .direction (weight_direction),
    .x         (bw_i),
    .y         (bw_q)
  );

  hrpd_cordic_rotator u_replica_rotator (
    .clk       (clk),
    .magnitude (replica_magnitude),
    .quadrant  (replica_quadrant),
    .direction (replica_direction),
    .x         (bk_i),
    .y         (bk_q)
  );

endmodule
