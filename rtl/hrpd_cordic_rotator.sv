// ============================================================================
// hrpd_cordic_rotator.sv  Pipelined CORDIC vector path, two iterations a stage
// ============================================================================

module hrpd_cordic_rotator (
  input  logic               clk,
  input  logic [13:0]        magnitude,
  input  logic [1:0]         quadrant,
  input  logic [11:0]        direction,
  output logic signed [15:0] x,
  output logic signed [15:0] y
);

  localparam int LATENCY = 6;

  // Subtraction inverts the operand and carries in one. The carry enters
  // through an extra low bit, so that synthesis sees a single two-operand
  // adder instead of a three-operand sum.
  function automatic logic signed [15:0] add_or_subtract(input logic signed [15:0] base, input logic signed [15:0] operand, input logic subtract);
    logic [16:0] sum;
    sum             = {base, 1'b1} + {operand ^ {16{subtract}}, subtract};
    add_or_subtract = sum[16:1];
  endfunction

  // ==========================================================================
  // Stage 9, pre-rotation and iterations 0 and 1
  // ==========================================================================

  // After the quarter-turn pre-rotation one of x0 and y0 is zero, so
  // iteration 0 leaves each of x1 and y1 at +M or -M.
  logic signed [15:0] positive;
  logic signed [15:0] negative;
  logic               x1_positive;
  logic               y1_positive;
  logic signed [15:0] x1;
  logic signed [15:0] y1;
  logic signed [15:0] st09_x;
  logic signed [15:0] st09_y;
  logic [11:2]        st09_direction;

  assign positive    = {2'b00, magnitude};
  assign negative    = -positive;
  assign x1_positive = (quadrant == 2'd0) || (quadrant == 2'd1 && !direction[0]) || (quadrant == 2'd3 && direction[0]);
  assign y1_positive = (quadrant == 2'd1) || (quadrant == 2'd0 && direction[0]) || (quadrant == 2'd2 && !direction[0]);
  assign x1          = x1_positive ? positive : negative;
  assign y1          = y1_positive ? positive : negative;

  always_ff @(posedge clk) begin
    st09_x         <= add_or_subtract(x1, y1 >>> 1, direction[1]);
    st09_y         <= add_or_subtract(y1, x1 >>> 1, !direction[1]);
    st09_direction <= direction[11:2];
  end

  // ==========================================================================
  // Stage 10, iterations 2 and 3
  // ==========================================================================

  logic signed [15:0] x3;
  logic signed [15:0] y3;
  logic signed [15:0] st10_x;
  logic signed [15:0] st10_y;
  logic [11:4]        st10_direction;

  assign x3 = add_or_subtract(st09_x, st09_y >>> 2, st09_direction[2]);
  assign y3 = add_or_subtract(st09_y, st09_x >>> 2, !st09_direction[2]);

  always_ff @(posedge clk) begin
    st10_x         <= add_or_subtract(x3, y3 >>> 3, st09_direction[3]);
    st10_y         <= add_or_subtract(y3, x3 >>> 3, !st09_direction[3]);
    st10_direction <= st09_direction[11:4];
  end

  // ==========================================================================
  // Stage 11, iterations 4 and 5
  // ==========================================================================

  logic signed [15:0] x5;
  logic signed [15:0] y5;
  logic signed [15:0] st11_x;
  logic signed [15:0] st11_y;
  logic [11:6]        st11_direction;

  assign x5 = add_or_subtract(st10_x, st10_y >>> 4, st10_direction[4]);
  assign y5 = add_or_subtract(st10_y, st10_x >>> 4, !st10_direction[4]);

  always_ff @(posedge clk) begin
    st11_x         <= add_or_subtract(x5, y5 >>> 5, st10_direction[5]);
    st11_y         <= add_or_subtract(y5, x5 >>> 5, !st10_direction[5]);
    st11_direction <= st10_direction[11:6];
  end

  // ==========================================================================
  // Stage 12, iterations 6 and 7
  // ==========================================================================

  logic signed [15:0] x7;
  logic signed [15:0] y7;
  logic signed [15:0] st12_x;
  logic signed [15:0] st12_y;
  logic [11:8]        st12_direction;

  assign x7 = add_or_subtract(st11_x, st11_y >>> 6, st11_direction[6]);
  assign y7 = add_or_subtract(st11_y, st11_x >>> 6, !st11_direction[6]);

  always_ff @(posedge clk) begin
    st12_x         <= add_or_subtract(x7, y7 >>> 7, st11_direction[7]);
    st12_y         <= add_or_subtract(y7, x7 >>> 7, !st11_direction[7]);
    st12_direction <= st11_direction[11:8];
  end

  // ==========================================================================
  // Stage 13, iterations 8 and 9
  // ==========================================================================

  logic signed [15:0] x9;
  logic signed [15:0] y9;
  logic signed [15:0] st13_x;
  logic signed [15:0] st13_y;
  logic [11:10]       st13_direction;

  assign x9 = add_or_subtract(st12_x, st12_y >>> 8, st12_direction[8]);
  assign y9 = add_or_subtract(st12_y, st12_x >>> 8, !st12_direction[8]);

  always_ff @(posedge clk) begin
    st13_x         <= add_or_subtract(x9, y9 >>> 9, st12_direction[9]);
    st13_y         <= add_or_subtract(y9, x9 >>> 9, !st12_direction[9]);
    st13_direction <= st12_direction[11:10];
  end

  // ==========================================================================
  // Stage 14, iterations 10 and 11
  // ==========================================================================

  logic signed [15:0] x11;
  logic signed [15:0] y11;
  logic signed [15:0] st14_x;
  logic signed [15:0] st14_y;

  assign x11 = add_or_subtract(st13_x, st13_y >>> 10, st13_direction[10]);
  assign y11 = add_or_subtract(st13_y, st13_x >>> 10, !st13_direction[10]);

  always_ff @(posedge clk) begin
    st14_x <= add_or_subtract(x11, y11 >>> 11, st13_direction[11]);
    st14_y <= add_or_subtract(y11, x11 >>> 11, !st13_direction[11]);
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign x = st14_x;
  assign y = st14_y;

endmodule
