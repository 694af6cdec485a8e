// ============================================================================
// hrpd_power_chain.sv  Amplitude powers A2 to A5, truncated to 16 bits
// ============================================================================

module hrpd_power_chain (
  input  logic        clk,
  input  logic [11:0] amplitude,
  output logic [15:0] power2,
  output logic [15:0] power3,
  output logic [15:0] power4,
  output logic [15:0] power5
);

  localparam int LATENCY_POWER2 = 2;
  localparam int LATENCY_POWER3 = 4;
  localparam int LATENCY_POWER4 = 4;
  localparam int LATENCY_POWER5 = 6;

  // ==========================================================================
  // A2 = (A * A) >>> 8
  // ==========================================================================

  // Each product is cut into four-bit slices of one operand, so the first
  // stage reduces four partial products and the second adds the slices.
  logic [15:0] st01_square_slice0;
  logic [15:0] st01_square_slice1;
  logic [15:0] st01_square_slice2;
  logic [11:0] st01_amplitude;

  always_ff @(posedge clk) begin
    st01_square_slice0 <= amplitude * amplitude[3:0];
    st01_square_slice1 <= amplitude * amplitude[7:4];
    st01_square_slice2 <= amplitude * amplitude[11:8];
    st01_amplitude     <= amplitude;
  end

  logic [23:0] square;
  logic [15:0] st02_power2;
  logic [11:0] st02_amplitude;

  assign square = 24'(st01_square_slice0) + {4'b0, st01_square_slice1, 4'b0} + {st01_square_slice2, 8'b0};

  always_ff @(posedge clk) begin
    st02_power2    <= square[23:8];
    st02_amplitude <= st01_amplitude;
  end

  // ==========================================================================
  // A3 = (A2 * A) >>> 12 and A4 = (A2 * A2) >>> 16
  // ==========================================================================

  logic [19:0] st03_cube_slice0;
  logic [19:0] st03_cube_slice1;
  logic [19:0] st03_cube_slice2;
  logic [19:0] st03_fourth_slice0;
  logic [19:0] st03_fourth_slice1;
  logic [19:0] st03_fourth_slice2;
  logic [19:0] st03_fourth_slice3;
  logic [11:0] st03_amplitude;

  always_ff @(posedge clk) begin
    st03_cube_slice0   <= st02_power2 * st02_amplitude[3:0];
    st03_cube_slice1   <= st02_power2 * st02_amplitude[7:4];
    st03_cube_slice2   <= st02_power2 * st02_amplitude[11:8];
    st03_fourth_slice0 <= st02_power2 * st02_power2[3:0];
    st03_fourth_slice1 <= st02_power2 * st02_power2[7:4];
    st03_fourth_slice2 <= st02_power2 * st02_power2[11:8];
    st03_fourth_slice3 <= st02_power2 * st02_power2[15:12];
    st03_amplitude     <= st02_amplitude;
  end

  logic [27:0] cube;
  logic [31:0] fourth;
  logic [15:0] st04_power3;
  logic [15:0] st04_power4;
  logic [11:0] st04_amplitude;

  assign cube   = 28'(st03_cube_slice0) + {4'b0, st03_cube_slice1, 4'b0} + {st03_cube_slice2, 8'b0};
  assign fourth = 32'(st03_fourth_slice0) + {8'b0, st03_fourth_slice1, 4'b0} + {4'b0, st03_fourth_slice2, 8'b0} + {st03_fourth_slice3, 12'b0};

  always_ff @(posedge clk) begin
    st04_power3    <= cube[27:12];
    st04_power4    <= fourth[31:16];
    st04_amplitude <= st03_amplitude;
  end

  // ==========================================================================
  // A5 = (A4 * A) >>> 12
  // ==========================================================================

  logic [19:0] st05_fifth_slice0;
  logic [19:0] st05_fifth_slice1;
  logic [19:0] st05_fifth_slice2;

  always_ff @(posedge clk) begin
    st05_fifth_slice0 <= st04_power4 * st04_amplitude[3:0];
    st05_fifth_slice1 <= st04_power4 * st04_amplitude[7:4];
    st05_fifth_slice2 <= st04_power4 * st04_amplitude[11:8];
  end

  logic [27:0] fifth;
  logic [15:0] st06_power5;

  assign fifth = 28'(st05_fifth_slice0) + {4'b0, st05_fifth_slice1, 4'b0} + {st05_fifth_slice2, 8'b0};

  always_ff @(posedge clk) begin
    st06_power5 <= fifth[27:12];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign power2 = st02_power2;
  assign power3 = st04_power3;
  assign power4 = st04_power4;
  assign power5 = st06_power5;

endmodule
