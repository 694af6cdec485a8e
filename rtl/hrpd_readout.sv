// ============================================================================
// hrpd_readout.sv  Macro readout, sample unpacking and feedback window
// ============================================================================

module hrpd_readout (
  input  logic            clk,
  input  logic            rst,
  input  logic            cancel,
  input  logic            reference_start,
  input  logic            feedback_start,

  // Reads of macro 4g+m, group 0 reference and group 1 feedback
  output logic [7:0]      ram_read,
  output logic [15:0]     ram_address,
  input  logic [511:0]    ram_read_data,

  // Reference sample for the basis generator
  output logic [11:0]     amplitude,
  output logic [15:0]     phase,

  // Feedback window fb[n-2..n+3], oldest in element 0
  output logic [6*12-1:0] window_i,
  output logic [6*12-1:0] window_q,
  output logic            window_valid,
  output logic            window_first
);

  // ==========================================================================
  // Macro reads and unpacking
  // ==========================================================================

  // Sample r of a group is unpacked in the cycle r + 4 after its start
  logic        start        [2];
  logic [31:0] sample       [2];
  logic        sample_valid [2];

  assign start[0] = reference_start;
  assign start[1] = feedback_start;

  generate
    for (genvar group = 0; group < 2; group++) begin : unpack
      logic        active;
      logic [10:0] count;
      logic [3:0]  read_next;
      logic [3:0]  read;
      logic [7:0]  address;
      logic [3:0]  load;
      logic [63:0] loaded_word;
      logic [63:0] word;
      logic        low_half;
      logic        high_half;

      // A word every second cycle
      assign read_next = (active && !count[0]) ? 4'(1 << count[10:9]) : 4'b0000;

      always_ff @(posedge clk) begin
        if (rst || cancel) begin
          active <= 1'b0;
        end else if (start[group]) begin
          active <= 1'b1;
        end else if (active && (count == 11'd2047)) begin
          active <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (start[group])
          count <= '0;
        else if (active)
          count <= count + 11'd1;
      end

      always_ff @(posedge clk) begin
        address <= count[8:1];
      end

      // Read data is valid in the cycle after the access and registered there
      always_ff @(posedge clk) begin
        if (rst || cancel) begin
          read      <= 4'b0000;
          load      <= 4'b0000;
          low_half  <= 1'b0;
          high_half <= 1'b0;
        end else begin
          read      <= read_next;
          load      <= read;
          low_half  <= |load;
          high_half <= low_half;
        end
      end

      always_comb begin
        loaded_word = '0;
        for (int macro = 0; macro < 4; macro++) begin
          if (load[macro])
            loaded_word = loaded_word | ram_read_data[64*(4*group+macro) +: 64];
        end
      end

      always_ff @(posedge clk) begin
        if (|load)
          word <= loaded_word;
      end

      assign sample[group]       = low_half ? word[31:0] : word[63:32];
      assign sample_valid[group] = low_half || high_half;

      assign ram_read[4*group +: 4]    = read;
      assign ram_address[8*group +: 8] = address;
    end
  endgenerate

  // ==========================================================================
  // Reference sample
  // ==========================================================================

  always_ff @(posedge clk) begin
    amplitude <= sample[0][27:16];
    phase     <= sample[0][15:0];
  end

  // ==========================================================================
  // Feedback window
  // ==========================================================================

  // Correlation covers n = 2 to 2044, whose window ends at sample n + 3
  logic [10:0] feedback_count;

  always_ff @(posedge clk) begin
    if (feedback_start)
      feedback_count <= '0;
    else if (sample_valid[1])
      feedback_count <= feedback_count + 11'd1;
  end

  // Samples arrive without gaps, so the window shifts in every cycle
  always_ff @(posedge clk) begin
    window_i <= {sample[1][11:0], window_i[6*12-1:12]};
    window_q <= {sample[1][27:16], window_q[6*12-1:12]};
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
    end else begin
      window_valid <= sample_valid[1] && (feedback_count >= 11'd5);
      window_first <= sample_valid[1] && (feedback_count == 11'd5);
    end
  end

endmodule
