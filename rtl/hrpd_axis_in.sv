// ============================================================================
// hrpd_axis_in.sv  Input port register with bubble zeroing and pre-adds
// ============================================================================

module hrpd_axis_in (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic [11:0] amplitude,
  output logic [15:0] phase,
  output logic [15:0] phase3,
  output logic [15:0] phase5,
  output logic        valid
);

  // ==========================================================================
  // Pre-adds and bubble zeroing
  // ==========================================================================

  logic        accept;
  logic [15:0] theta;
  logic [15:0] theta3;
  logic [15:0] theta5;

  assign accept = s_axis_tvalid && !rst;
  assign theta  = s_axis_tdata[15:0];
  assign theta3 = theta + {theta[14:0], 1'b0};
  assign theta5 = theta + {theta[13:0], 2'b00};

  // ==========================================================================
  // Stage 0, input port register
  // ==========================================================================

  logic [11:0] st00_amplitude;
  logic [15:0] st00_phase;
  logic [15:0] st00_phase3;
  logic [15:0] st00_phase5;
  logic        st00_valid;

  always_ff @(posedge clk) begin
    st00_amplitude <= accept ? s_axis_tdata[27:16] : 12'd0;
    st00_phase     <= accept ? theta : 16'd0;
    st00_phase3    <= accept ? theta3 : 16'd0;
    st00_phase5    <= accept ? theta5 : 16'd0;
    st00_valid     <= accept;
  end

  assign amplitude = st00_amplitude;
  assign phase     = st00_phase;
  assign phase3    = st00_phase3;
  assign phase5    = st00_phase5;
  assign valid     = st00_valid;

endmodule
