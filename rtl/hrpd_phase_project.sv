// ============================================================================
// hrpd_phase_project.sv  Replica projections on the first four LO phases
// ============================================================================

module hrpd_phase_project (
  input  logic               clk,
  input  logic signed [15:0] x3,
  input  logic signed [15:0] y3,
  input  logic signed [15:0] x5,
  input  logic signed [15:0] y5,
  output logic [4*18-1:0]    projection3,
  output logic [4*18-1:0]    projection5
);

  // 1/sqrt(2) as a fixed shift-and-add, each term truncated on its own
  function automatic logic signed [17:0] inverse_root2(input logic signed [17:0] value);
    inverse_root2 = (value >>> 1) + (value >>> 3) + (value >>> 4) + (value >>> 6) + (value >>> 8);
  endfunction

  // ==========================================================================
  // Stage 15, sum and difference
  // ==========================================================================

  logic signed [17:0] st15_sum3;
  logic signed [17:0] st15_difference3;
  logic signed [17:0] st15_sum5;
  logic signed [17:0] st15_difference5;
  logic signed [15:0] st15_x3;
  logic signed [15:0] st15_y3;
  logic signed [15:0] st15_x5;
  logic signed [15:0] st15_y5;

  always_ff @(posedge clk) begin
    st15_sum3        <= 18'(x3) + 18'(y3);
    st15_difference3 <= 18'(y3) - 18'(x3);
    st15_sum5        <= 18'(x5) + 18'(y5);
    st15_difference5 <= 18'(y5) - 18'(x5);
    st15_x3          <= x3;
    st15_y3          <= y3;
    st15_x5          <= x5;
    st15_y5          <= y5;
  end

  // ==========================================================================
  // Stage 16, scaling by 1/sqrt(2)
  // ==========================================================================

  logic signed [17:0] st16_x3;
  logic signed [17:0] st16_u3;
  logic signed [17:0] st16_y3;
  logic signed [17:0] st16_v3;
  logic signed [17:0] st16_x5;
  logic signed [17:0] st16_u5;
  logic signed [17:0] st16_y5;
  logic signed [17:0] st16_v5;

  always_ff @(posedge clk) begin
    st16_x3 <= 18'(st15_x3);
    st16_u3 <= inverse_root2(st15_sum3);
    st16_y3 <= 18'(st15_y3);
    st16_v3 <= inverse_root2(st15_difference3);
    st16_x5 <= 18'(st15_x5);
    st16_u5 <= inverse_root2(st15_sum5);
    st16_y5 <= 18'(st15_y5);
    st16_v5 <= inverse_root2(st15_difference5);
  end

  // Phases 4 to 7 are the negatives of phases 0 to 3
  assign projection3 = {st16_v3, st16_y3, st16_u3, st16_x3};
  assign projection5 = {st16_v5, st16_y5, st16_u5, st16_x5};

endmodule
