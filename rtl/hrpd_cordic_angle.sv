// ============================================================================
// hrpd_cordic_angle.sv  CORDIC quadrant and direction bits from the angle
// ============================================================================

module hrpd_cordic_angle (
  input  logic        clk,
  input  logic [15:0] alpha,
  output logic [1:0]  quadrant,
  output logic [11:0] direction
);

  localparam int LATENCY = 7;

  // Arctangents of iterations 1 to 10
  localparam logic signed [13:0] ARCTANGENT1  = 14'sd4836;
  localparam logic signed [13:0] ARCTANGENT2  = 14'sd2555;
  localparam logic signed [13:0] ARCTANGENT3  = 14'sd1297;
  localparam logic signed [13:0] ARCTANGENT4  = 14'sd651;
  localparam logic signed [13:0] ARCTANGENT5  = 14'sd326;
  localparam logic signed [13:0] ARCTANGENT6  = 14'sd163;
  localparam logic signed [13:0] ARCTANGENT7  = 14'sd81;
  localparam logic signed [13:0] ARCTANGENT8  = 14'sd41;
  localparam logic signed [13:0] ARCTANGENT9  = 14'sd20;
  localparam logic signed [13:0] ARCTANGENT10 = 14'sd10;

  // The residue z stays within -8192 to 8191 at every iteration, so 14 bits
  // hold it exactly and each step is one adder of a selected constant.
  function automatic logic signed [13:0] next_residue(input logic signed [13:0] residue, input logic signed [13:0] arctangent);
    next_residue = residue + (residue[13] ? arctangent : -arctangent);
  endfunction

  // ==========================================================================
  // Stage 2, quadrant and iterations 0 to 2
  // ==========================================================================

  logic signed [13:0] residue1;
  logic signed [13:0] residue2;
  logic signed [13:0] residue3;
  logic [1:0]         st02_quadrant;
  logic [2:0]         st02_direction;
  logic signed [13:0] st02_residue;

  // Iteration 0 adds or subtracts 8192, which only flips the sign bit
  assign residue1 = {!alpha[13], alpha[12:0]};
  assign residue2 = next_residue(residue1, ARCTANGENT1);
  assign residue3 = next_residue(residue2, ARCTANGENT2);

  always_ff @(posedge clk) begin
    st02_quadrant  <= alpha[15:14] + {1'b0, alpha[13]};
    st02_direction <= {!residue2[13], !residue1[13], !alpha[13]};
    st02_residue   <= residue3;
  end

  // ==========================================================================
  // Stage 3, iterations 3 and 4
  // ==========================================================================

  logic signed [13:0] residue4;
  logic signed [13:0] residue5;
  logic [1:0]         st03_quadrant;
  logic [4:0]         st03_direction;
  logic signed [13:0] st03_residue;

  assign residue4 = next_residue(st02_residue, ARCTANGENT3);
  assign residue5 = next_residue(residue4, ARCTANGENT4);

  always_ff @(posedge clk) begin
    st03_quadrant  <= st02_quadrant;
    st03_direction <= {!residue4[13], !st02_residue[13], st02_direction};
    st03_residue   <= residue5;
  end

  // ==========================================================================
  // Stage 4, iterations 5 and 6
  // ==========================================================================

  logic signed [13:0] residue6;
  logic signed [13:0] residue7;
  logic [1:0]         st04_quadrant;
  logic [6:0]         st04_direction;
  logic signed [13:0] st04_residue;

  assign residue6 = next_residue(st03_residue, ARCTANGENT5);
  assign residue7 = next_residue(residue6, ARCTANGENT6);

  always_ff @(posedge clk) begin
    st04_quadrant  <= st03_quadrant;
    st04_direction <= {!residue6[13], !st03_residue[13], st03_direction};
    st04_residue   <= residue7;
  end

  // ==========================================================================
  // Stages 5 to 8, one iteration each
  // ==========================================================================

  logic signed [13:0] residue8;
  logic [1:0]         st05_quadrant;
  logic [7:0]         st05_direction;
  logic signed [13:0] st05_residue;

  assign residue8 = next_residue(st04_residue, ARCTANGENT7);

  always_ff @(posedge clk) begin
    st05_quadrant  <= st04_quadrant;
    st05_direction <= {!st04_residue[13], st04_direction};
    st05_residue   <= residue8;
  end

  logic signed [13:0] residue9;
  logic [1:0]         st06_quadrant;
  logic [8:0]         st06_direction;
  logic signed [13:0] st06_residue;

  assign residue9 = next_residue(st05_residue, ARCTANGENT8);

  always_ff @(posedge clk) begin
    st06_quadrant  <= st05_quadrant;
    st06_direction <= {!st05_residue[13], st05_direction};
    st06_residue   <= residue9;
  end

  logic signed [13:0] residue10;
  logic [1:0]         st07_quadrant;
  logic [9:0]         st07_direction;
  logic signed [13:0] st07_residue;

  assign residue10 = next_residue(st06_residue, ARCTANGENT9);

  always_ff @(posedge clk) begin
    st07_quadrant  <= st06_quadrant;
    st07_direction <= {!st06_residue[13], st06_direction};
    st07_residue   <= residue10;
  end

  logic signed [13:0] residue11;
  logic [1:0]         st08_quadrant;
  logic [11:0]        st08_direction;

  assign residue11 = next_residue(st07_residue, ARCTANGENT10);

  always_ff @(posedge clk) begin
    st08_quadrant  <= st07_quadrant;
    st08_direction <= {!residue11[13], !st07_residue[13], st07_direction};
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign quadrant  = st08_quadrant;
  assign direction = st08_direction;

endmodule
