// ============================================================================
// hrpd_code_out.sv  Code sum, rounding and saturation into the output register
// ============================================================================

module hrpd_code_out (
  input  logic            clk,
  input  logic            rst,
  input  logic [15:0]     phase,
  input  logic            valid,
  input  logic [8*16-1:0] product,
  input  logic [4*18-1:0] projection3,
  input  logic [4*18-1:0] projection5,
  output logic [79:0]     pa_code,
  output logic [15:0]     pa_phase,
  output logic            pa_valid
);

  // ==========================================================================
  // Phase word and valid delay line, stages 2 to 16
  // ==========================================================================

  logic [15:0] st02_phase;
  logic [15:0] st03_phase;
  logic [15:0] st04_phase;
  logic [15:0] st05_phase;
  logic [15:0] st06_phase;
  logic [15:0] st07_phase;
  logic [15:0] st08_phase;
  logic [15:0] st09_phase;
  logic [15:0] st10_phase;
  logic [15:0] st11_phase;
  logic [15:0] st12_phase;
  logic [15:0] st13_phase;
  logic [15:0] st14_phase;
  logic [15:0] st15_phase;
  logic [15:0] st16_phase;

  always_ff @(posedge clk) begin
    st02_phase <= phase;
    st03_phase <= st02_phase;
    st04_phase <= st03_phase;
    st05_phase <= st04_phase;
    st06_phase <= st05_phase;
    st07_phase <= st06_phase;
    st08_phase <= st07_phase;
    st09_phase <= st08_phase;
    st10_phase <= st09_phase;
    st11_phase <= st10_phase;
    st12_phase <= st11_phase;
    st13_phase <= st12_phase;
    st14_phase <= st13_phase;
    st15_phase <= st14_phase;
    st16_phase <= st15_phase;
  end

  logic st02_valid;
  logic st03_valid;
  logic st04_valid;
  logic st05_valid;
  logic st06_valid;
  logic st07_valid;
  logic st08_valid;
  logic st09_valid;
  logic st10_valid;
  logic st11_valid;
  logic st12_valid;
  logic st13_valid;
  logic st14_valid;
  logic st15_valid;
  logic st16_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      st02_valid <= 1'b0;
      st03_valid <= 1'b0;
      st04_valid <= 1'b0;
      st05_valid <= 1'b0;
      st06_valid <= 1'b0;
      st07_valid <= 1'b0;
      st08_valid <= 1'b0;
      st09_valid <= 1'b0;
      st10_valid <= 1'b0;
      st11_valid <= 1'b0;
      st12_valid <= 1'b0;
      st13_valid <= 1'b0;
      st14_valid <= 1'b0;
      st15_valid <= 1'b0;
      st16_valid <= 1'b0;
    end else begin
      st02_valid <= valid;
      st03_valid <= st02_valid;
      st04_valid <= st03_valid;
      st05_valid <= st04_valid;
      st06_valid <= st05_valid;
      st07_valid <= st06_valid;
      st08_valid <= st07_valid;
      st09_valid <= st08_valid;
      st10_valid <= st09_valid;
      st11_valid <= st10_valid;
      st12_valid <= st11_valid;
      st13_valid <= st12_valid;
      st14_valid <= st13_valid;
      st15_valid <= st14_valid;
      st16_valid <= st15_valid;
    end
  end

  // ==========================================================================
  // Code sum, rounding and saturation
  // ==========================================================================

  // Phases 4 to 7 subtract the projections. Each is added inverted, and the
  // two missing ones join the rounding constant, which becomes 10.
  logic signed [19:0] term3 [8];
  logic signed [19:0] term5 [8];
  logic signed [19:0] offset [8];
  logic signed [19:0] code_sum [8];
  logic [9:0]         code [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      term3[p]    = 20'(signed'(projection3[18*(p%4) +: 18]));
      term5[p]    = 20'(signed'(projection5[18*(p%4) +: 18]));
      offset[p]   = 20'sd8;
      if (p >= 4) begin
        term3[p]  = ~term3[p];
        term5[p]  = ~term5[p];
        offset[p] = 20'sd10;
      end
      code_sum[p] = 20'(signed'(product[16*p +: 16])) + term3[p] + term5[p] + offset[p];
      if (code_sum[p][19]) begin
        code[p] = 10'd0;
      end else if (code_sum[p][18:14] != 5'd0) begin
        code[p] = 10'd1023;
      end else begin
        code[p] = code_sum[p][13:4];
      end
    end
  end

  // ==========================================================================
  // Stage 17, output port register
  // ==========================================================================

  logic [79:0] st17_code;
  logic [15:0] st17_phase;
  logic        st17_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      st17_code  <= 80'd0;
      st17_phase <= 16'd0;
      st17_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        st17_code[10*p +: 10] <= code[p];
      end
      st17_phase <= st16_phase;
      st17_valid <= st16_valid;
    end
  end

  assign pa_code  = st17_code;
  assign pa_phase = st17_phase;
  assign pa_valid = st17_valid;

endmodule
