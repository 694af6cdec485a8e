// ============================================================================
// hrpd_ring_regs.sv  Ring register file and ring side of the crossings
// ============================================================================

module hrpd_ring_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset_n,

  // Ring node access
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,
  output logic        read_known,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  output logic        write_known,
  output logic        write_lms_owned,
  output logic        core_in_reset,
  output logic        write_busy,
  output logic        adapt_enable,

  // Write crossing
  output logic        write_request,
  output logic [7:0]  held_address,
  output logic [15:0] held_data,
  input  logic        write_acknowledge,

  // Snapshot crossing
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  input  logic [79:0] snapshot_trim,
  input  logic [15:0] snapshot_g3,
  input  logic [15:0] snapshot_phi3,
  input  logic [15:0] snapshot_g5,
  input  logic [15:0] snapshot_phi5,
  input  logic [10:0] snapshot_delay,
  input  logic [15:0] snapshot_iteration
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDRESS_CTRL         = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h01;
  localparam logic [7:0] ADDRESS_STEP_G       = 8'h02;
  localparam logic [7:0] ADDRESS_STEP_PHI     = 8'h03;
  localparam logic [7:0] ADDRESS_STEP_TRIM    = 8'h04;
  localparam logic [7:0] ADDRESS_TARGET_SHIFT = 8'h05;
  localparam logic [7:0] ADDRESS_SETTLE       = 8'h06;
  localparam logic [7:0] ADDRESS_DELAY_THRESH = 8'h07;
  localparam logic [7:0] ADDRESS_DELAY_INIT   = 8'h08;
  localparam logic [7:0] ADDRESS_SWITCH       = 8'h09;
  localparam logic [7:0] ADDRESS_G3           = 8'h20;
  localparam logic [7:0] ADDRESS_PHI3         = 8'h21;
  localparam logic [7:0] ADDRESS_G5           = 8'h22;
  localparam logic [7:0] ADDRESS_PHI5         = 8'h23;
  localparam logic [7:0] ADDRESS_DELAY        = 8'h28;
  localparam logic [7:0] ADDRESS_ITER         = 8'h29;

  // Configuration copies
  logic [5:0]        step_g;
  logic [5:0]        step_phi;
  logic [5:0]        step_trim;
  logic [5:0]        target_shift;
  logic [3:0]        settle;
  logic [15:0]       delay_thresh;
  logic [10:0]       delay_init;
  logic [7:0][11:0]  weight;

  // Snapshot read registers
  logic [7:0][9:0]   trim_read;
  logic [15:0]       g3_read;
  logic [15:0]       phi3_read;
  logic [15:0]       g5_read;
  logic [15:0]       phi5_read;
  logic [10:0]       delay_read;
  logic [15:0]       iteration_read;

  logic              core_reset_n_sync;
  logic              acknowledge_sync;
  logic              request_sync;
  logic              capture;

  // ==========================================================================
  // Core reset status
  // ==========================================================================

  hrpd_sync u_core_status_sync (
    .clk (clk),
    .d   (core_reset_n),
    .q   (core_reset_n_sync)
  );

  assign core_in_reset = !core_reset_n_sync;

  // ==========================================================================
  // Write address decode
  // ==========================================================================

  always_comb begin
    write_known     = 1'b0;
    write_lms_owned = 1'b0;
    casez (write_address)
      ADDRESS_CTRL, ADDRESS_STEP_G, ADDRESS_STEP_PHI, ADDRESS_STEP_TRIM,
      ADDRESS_TARGET_SHIFT, ADDRESS_SETTLE, ADDRESS_DELAY_THRESH,
      ADDRESS_DELAY_INIT, ADDRESS_SWITCH: begin
        write_known = 1'b1;
      end
      8'b0001_0???: begin
        write_known = 1'b1;
      end
      8'b0001_1???, 8'b0010_00??: begin
        write_known     = 1'b1;
        write_lms_owned = 1'b1;
      end
      default: begin
        write_known = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Configuration and weight copies
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_enable <= 1'b0;
      step_g       <= 6'h14;
      step_phi     <= 6'h14;
      step_trim    <= 6'h18;
      target_shift <= 6'h04;
      settle       <= 4'h2;
      delay_thresh <= 16'h0010;
      delay_init   <= 11'h0C0;
      weight       <= '0;
    end else if (write_enable) begin
      case (write_address)
        ADDRESS_CTRL:         adapt_enable <= write_data[0];
        ADDRESS_STEP_G:       step_g       <= write_data[5:0];
        ADDRESS_STEP_PHI:     step_phi     <= write_data[5:0];
        ADDRESS_STEP_TRIM:    step_trim    <= write_data[5:0];
        ADDRESS_TARGET_SHIFT: target_shift <= write_data[5:0];
        ADDRESS_SETTLE:       settle       <= write_data[3:0];
        ADDRESS_DELAY_THRESH: delay_thresh <= write_data;
        ADDRESS_DELAY_INIT:   delay_init   <= write_data[10:0];
        default: begin
          for (int p = 0; p < 8; p++) begin
            if (write_address[7:3] == 5'b00010 && write_address[2:0] == 3'(p))
              weight[p] <= write_data[11:0];
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Write crossing, ring side
  // ==========================================================================

  hrpd_sync u_acknowledge_sync (
    .clk (clk),
    .d   (write_acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (acknowledge_sync)
      write_request <= 1'b0;
    else if (rst)
      write_request <= 1'b0;
    else if (write_enable)
      write_request <= 1'b1;
  end

  // Held address and data have no reset, so a ring reset cannot change them under a transfer
  always_ff @(posedge clk) begin
    if (write_enable) begin
      held_address <= write_address;
      held_data    <= write_data;
    end
  end

  assign write_busy = write_request | acknowledge_sync;

  // ==========================================================================
  // Snapshot crossing, ring side
  // ==========================================================================

  hrpd_sync u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  assign capture = request_sync && !snapshot_acknowledge && !rst;

  always_ff @(posedge clk) begin
    if (!request_sync)
      snapshot_acknowledge <= 1'b0;
    else if (capture)
      snapshot_acknowledge <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trim_read      <= '0;
      g3_read        <= '0;
      phi3_read      <= '0;
      g5_read        <= '0;
      phi5_read      <= '0;
      delay_read     <= '0;
      iteration_read <= '0;
    end else if (capture) begin
      trim_read      <= snapshot_trim;
      g3_read        <= snapshot_g3;
      phi3_read      <= snapshot_phi3;
      g5_read        <= snapshot_g5;
      phi5_read      <= snapshot_phi5;
      delay_read     <= snapshot_delay;
      iteration_read <= snapshot_iteration;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    read_data  = 16'd0;
    read_known = 1'b1;
    casez (read_address)
      ADDRESS_CTRL:         read_data = {15'd0, adapt_enable};
      ADDRESS_STATUS:       read_data = {14'd0, write_busy, core_in_reset};
      ADDRESS_STEP_G:       read_data = {10'd0, step_g};
      ADDRESS_STEP_PHI:     read_data = {10'd0, step_phi};
      ADDRESS_STEP_TRIM:    read_data = {10'd0, step_trim};
      ADDRESS_TARGET_SHIFT: read_data = {10'd0, target_shift};
      ADDRESS_SETTLE:       read_data = {12'd0, settle};
      ADDRESS_DELAY_THRESH: read_data = delay_thresh;
      ADDRESS_DELAY_INIT:   read_data = {5'd0, delay_init};
      8'b0001_0???:         read_data = {4'd0, weight[read_address[2:0]]};
      8'b0001_1???:         read_data = {6'd0, trim_read[read_address[2:0]]};
      ADDRESS_G3:           read_data = g3_read;
      ADDRESS_PHI3:         read_data = phi3_read;
      ADDRESS_G5:           read_data = g5_read;
      ADDRESS_PHI5:         read_data = phi5_read;
      ADDRESS_DELAY:        read_data = {5'd0, delay_read};
      ADDRESS_ITER:         read_data = iteration_read;
      default:              read_known = 1'b0;
    endcase
  end

endmodule
