// ============================================================================
// xcheck_tb.sv  Outputs known and at reset values, four-state
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb #(
  parameter int N_LAG = 1
);

  localparam real PERIOD            = 1.0;
  localparam real RING_PERIOD       = 4.0;
  localparam real RING_OFFSET       = 0.3;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_EDGES        = 4;
  localparam int  RING_EDGES        = 3;
  localparam int  ADAPT_CYCLES      = 6000;
  localparam int  SETTLE_CYCLES     = 400;

  logic [31:0] s_axis_tdata   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic [79:0] pa_code;
  logic [15:0] pa_phase;
  logic        pa_valid;
  logic [11:0] fb_i           = '0;
  logic [11:0] fb_q           = '0;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_frame  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        clk            = 1'b0;
  logic        rst_n          = 1'b1;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [15:0] scan_in        = '0;
  logic [15:0] scan_out;

  hrpd #(
    .N_LAG (N_LAG)
  ) dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The ring clock is offset so that no edge of the two clocks coincides
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each reset is held for exactly its minimum. A skipped reset leaves its
  // port high, while the checks still expect reset values from E4 of clk and
  // E3 of ring_clk.
  bit skip_core_reset;
  bit skip_ring_reset;
  bit core_known = 1'b0;
  bit ring_known = 1'b0;
  bit core_zero  = 1'b0;
  bit ring_zero  = 1'b0;

  task automatic core_reset();
    if (!skip_core_reset) begin
      rst_n = 1'b0;
    end
    fork
      begin
        repeat (CORE_EDGES) @(posedge clk);
        #(PERIOD / 4);
        core_zero  = 1'b1;
        core_known = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n     = 1'b1;
    core_zero = 1'b0;
  endtask

  task automatic ring_reset();
    if (!skip_ring_reset) begin
      ring_rst_n = 1'b0;
    end
    fork
      begin
        repeat (RING_EDGES) @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_zero  = 1'b1;
        ring_known = 1'b1;
      end
    join_none
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    ring_zero  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Forward and feedback traffic
  // --------------------------------------------------------------------------

  // Known random samples in every cycle, during resets too
  always @(posedge clk) begin
    #(PERIOD / 4);
    s_axis_tvalid = ($urandom % 4) != 0;
    s_axis_tdata  = $urandom;
    fb_i          = $urandom;
    fb_q          = $urandom;
  end

  // --------------------------------------------------------------------------
  // Ring packets
  // --------------------------------------------------------------------------

  localparam logic [7:0] HEADER_READ    = 8'h04;
  localparam logic [7:0] HEADER_WRITE   = 8'h08;
  localparam logic [7:0] HEADER_FORWARD = 8'h14;
  localparam logic [7:0] HEADER_DONE    = 8'h84;

  // Idle bytes are random, because the node must drop them
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [15:0] data);
    logic [7:0] bytes [5];
    bytes = '{header, address, data[15:8], data[7:0], 8'h00};
    for (int i = 0; i < 5; i++) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[i];
    end
    repeat (6) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4);
      ring_in_frame = 1'b0;
      ring_in_data  = $urandom;
    end
  endtask

  task automatic program_weights();
    for (int p = 0; p < 8; p++) begin
      ring_packet(HEADER_WRITE, 8'h10 + p, 16'(256 + 97 * p));
    end
    ring_packet(HEADER_WRITE, 8'h09, 16'h0000);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  localparam int SIGNALS        = 6;
  localparam int PA_CODE        = 0;
  localparam int PA_PHASE       = 1;
  localparam int PA_VALID       = 2;
  localparam int SCAN_OUT       = 3;
  localparam int RING_OUT_DATA  = 4;
  localparam int RING_OUT_FRAME = 5;

  int    executed = 0;
  int    refused  = 0;
  int    valid    = 0;
  int    nonzero  = 0;
  int    failures = 0;
  string NAMES [SIGNALS] = '{"pa_code", "pa_phase", "pa_valid", "scan_out", "ring_out_data", "ring_out_frame"};
  int    unknown [SIGNALS];
  int    wrong   [SIGNALS];

  // A value is checked for unknown bits, and against zero where zero is due
  task automatic check(input int signal, input logic [79:0] value, input bit zero_due);
    if ($isunknown(value)) begin
      unknown[signal] = unknown[signal] + 1;
    end else if (zero_due && value != '0) begin
      wrong[signal] = wrong[signal] + 1;
    end else begin
      return;
    end
    if (failures < 12) begin
      $display("%8.2f ns: %s %0h, expected %0s", $realtime, NAMES[signal], value, zero_due ? "zero" : "known");
    end
    failures = failures + 1;
  endtask

  always @(negedge clk) begin
    if (core_known) begin
      check(PA_CODE,  pa_code,  core_zero);
      check(PA_PHASE, pa_phase, core_zero);
      check(PA_VALID, pa_valid, core_zero);
      check(SCAN_OUT, scan_out, 1'b0);
      valid   = valid + (pa_valid === 1'b1);
      nonzero = nonzero + (pa_code !== '0);
    end
  end

  // Data is zero in every cycle with the frame low
  int out_index = 0;

  always @(negedge ring_clk) begin
    if (ring_known) begin
      check(RING_OUT_FRAME, ring_out_frame, ring_zero);
      check(RING_OUT_DATA,  ring_out_data,  ring_zero || ring_out_frame === 1'b0);
    end

    // Status bytes of the packets that this node executed
    if (ring_out_frame === 1'b1) begin
      if (out_index == 4) begin
        executed = executed + (ring_out_data === 8'h01);
        refused  = refused  + (ring_out_data[1:0] === 2'b10);
      end
      out_index = out_index + 1;
    end else begin
      out_index = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_ring_reset = $test$plusargs("skip_ring_reset");

    // Power-up with both resets low together, a read and a refused write
    // during the core reset, and the first ring byte read at F4
    fork
      core_reset();
      begin
        ring_reset();
        repeat (2) @(posedge ring_clk);
        ring_packet(HEADER_READ, 8'h00, 16'h0000);
        ring_packet(HEADER_WRITE, 8'h10, 16'h0123);
      end
    join

    // Weights, switch and adaptation without settling, with reads and packets
    // for other nodes
    program_weights();
    ring_packet(HEADER_READ, 8'h01, 16'h0000);
    ring_packet(HEADER_READ, 8'h13, 16'h0000);
    ring_packet(HEADER_READ, 8'h3f, 16'h0000);
    ring_packet(HEADER_FORWARD, 8'h00, 16'h5a5a);
    ring_packet(HEADER_DONE, 8'h00, 16'ha5a5);
    ring_packet(HEADER_WRITE, 8'h06, 16'h0000);
    ring_packet(HEADER_WRITE, 8'h08, 16'h00c0);
    ring_packet(HEADER_WRITE, 8'h00, 16'h0001);
    repeat (ADAPT_CYCLES) @(posedge clk);
    #(PERIOD / 4);

    // Core reset alone in mid-iteration, with ring traffic across it
    fork
      core_reset();
      repeat (4) ring_packet(HEADER_WRITE, 8'h10, 16'h0321);
    join
    ring_packet(HEADER_READ, 8'h29, 16'h0000);
    program_weights();
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Ring reset alone in mid-packet, then a read at F4
    fork
      ring_packet(HEADER_WRITE, 8'h02, 16'h0011);
      begin
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_reset();
      end
    join
    repeat (2) @(posedge ring_clk);
    ring_packet(HEADER_READ, 8'h02, 16'h0000);
    repeat (SETTLE_CYCLES) @(posedge clk);

    #(PERIOD / 2);
    $display("xcheck: %0d ring commands executed and %0d refused, pa_valid high in %0d cycles, pa_code nonzero in %0d",
             executed, refused, valid, nonzero);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] || wrong[signal]) begin
        $display("xcheck: %s unknown in %0d samples, off its reset value in %0d", NAMES[signal], unknown[signal], wrong[signal]);
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS: every output known from E4 of clk or E3 of ring_clk after its reset falls and at its reset value until the reset ends");
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown or wrong output", failures);
    end
    $finish;
  end

endmodule
