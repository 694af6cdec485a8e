// ============================================================================
// hrpd_capture.sv  Feedback port register and capture word packing
// ============================================================================

module hrpd_capture (
  input  logic          clk,
  input  logic          rst,
  input  logic          cancel,
  input  logic          reference_start,
  input  logic          feedback_start,

  // Sources
  input  logic [11:0]   fb_i,
  input  logic [11:0]   fb_q,
  input  logic          ref_valid,
  input  logic [11:0]   ref_amplitude,
  input  logic [15:0]   ref_phase,

  // Writes of macro 4g+m, group 0 reference and group 1 feedback
  output logic [7:0]    ram_write,
  output logic [15:0]   ram_address,
  output logic [127:0]  ram_data
);

  // ==========================================================================
  // Feedback port register
  // ==========================================================================

  logic [11:0] feedback_i;
  logic [11:0] feedback_q;

  always_ff @(posedge clk) begin
    feedback_i <= fb_i;
    feedback_q <= fb_q;
  end

  // ==========================================================================
  // Word packing
  // ==========================================================================

  // Sample n of a group is present in the cycle n + 1 after its start
  logic [31:0] sample [2];
  logic        start  [2];

  assign sample[0] = {3'b000, ref_valid, ref_amplitude, ref_phase};
  assign sample[1] = {4'b0000, feedback_q, 4'b0000, feedback_i};
  assign start[0]  = reference_start;
  assign start[1]  = feedback_start;

  generate
    for (genvar group = 0; group < 2; group++) begin : pack
      logic        active;
      logic [10:0] index;
      logic [31:0] even_sample;
      logic [3:0]  write_next;
      logic [3:0]  write;
      logic [7:0]  address;
      logic [63:0] data;

      assign write_next = (active && index[0]) ? 4'(1 << index[10:9]) : 4'b0000;

      always_ff @(posedge clk) begin
        if (rst || cancel) begin
          active <= 1'b0;
        end else if (start[group]) begin
          active <= 1'b1;
        end else if (active && (index == 11'd2047)) begin
          active <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (start[group])
          index <= '0;
        else if (active)
          index <= index + 11'd1;
      end

      always_ff @(posedge clk) begin
        if (active && !index[0])
          even_sample <= sample[group];
      end

      // A word goes to its macro once its odd sample is present
      always_ff @(posedge clk) begin
        if (rst || cancel)
          write <= 4'b0000;
        else
          write <= write_next;
      end

      always_ff @(posedge clk) begin
        address <= index[8:1];
      end

      always_ff @(posedge clk) begin
        if (|write_next)
          data <= {sample[group], even_sample};
      end

      assign ram_write[4*group +: 4]   = write;
      assign ram_address[8*group +: 8] = address;
      assign ram_data[64*group +: 64]  = data;
    end
  endgenerate

endmodule
