// ============================================================================
// xcheck_tb.sv  Control outputs known after both resets, four-state
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD      = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam int  RESET_CYCLES = 40;
  localparam int  CHECK_CYCLES = 400;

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
  logic        rst_n          = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [15:0] scan_in        = '0;
  logic [15:0] scan_out;

  hrpd dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Core edges at multiples of the period, ring edges half a core period later
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(PERIOD / 2);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Resets and stimulus
  // --------------------------------------------------------------------------

  // The bad cases leave one reset high from the start, so that the logic
  // behind it never leaves its power-up state
  bit skip_core_reset;
  bit skip_ring_reset;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int failures = 0;

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_ring_reset = $test$plusargs("skip_ring_reset");
    rst_n      = skip_core_reset;
    ring_rst_n = skip_ring_reset;

    // The third edge after each reset falls holds the outputs at reset values
    repeat (3) @(posedge clk);
    #(PERIOD / 4);
    core_checked = 1'b1;
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_checked = 1'b1;

    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Traffic with known values on every input
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #(PERIOD / 4);
      s_axis_tvalid = $urandom_range(1);
      s_axis_tdata  = $urandom;
      fb_i          = $urandom;
      fb_q          = $urandom;
    end

    if (failures == 0) begin
      $display("XCHECK PASS: pa_valid, ring_out_frame and scan_out known for %0d core cycles after both resets", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", failures);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (core_checked && ($isunknown(pa_valid) || $isunknown(scan_out))) begin
      if (failures < 10) begin
        $display("%t: pa_valid %b scan_out %b", $realtime, pa_valid, scan_out);
      end
      failures = failures + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && $isunknown(ring_out_frame)) begin
      if (failures < 10) begin
        $display("%t: ring_out_frame %b", $realtime, ring_out_frame);
      end
      failures = failures + 1;
    end
  end

endmodule
