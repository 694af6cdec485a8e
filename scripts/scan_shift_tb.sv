// ============================================================================
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  RING_CHAIN = 15;
  localparam real PERIOD     = 10.0;
  localparam int  COMPARE    = 128;
  localparam int  MAX_CYCLES = 8192;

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
  logic        scan_en        = 1'b1;
  logic        test_mode      = 1'b1;
  logic [15:0] scan_in        = '0;
  logic [15:0] scan_out;

  hrpd dut (.*);

  // Flop outputs by chain and position, written by scan_shift.tcl from the
  // chain list: MAX_LENGTH and one assign a flop onto flop_qn
  `include "scan_flops.svh"

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  // Both clocks run at the shift period, the ring clock half a period later
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  int finished = 0;
  int failures = 0;
  int lengths [CHAINS];
  bit failed [CHAINS];

  // Every SDFH stage inverts, because each scan input is taken from QN. At
  // the k-th falling edge the chain output holds the bit applied before the
  // (k - length)-th one, inverted when the length is odd.
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire shift_clk = (c == RING_CHAIN) ? ring_clk : clk;
    bit  applied [MAX_CYCLES];
    int  length;
    int  last;
    int  output_errors;
    int  flop_errors;
    bit [31:0] state;
    bit  expected;

    initial begin
      output_errors = 0;
      flop_errors   = 0;
      state         = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length) || length < 1 || length + COMPARE >= MAX_CYCLES) begin
        $display("chain %0d: no usable length", c);
        length        = 0;
        output_errors = 1;
      end
      lengths[c] = length;
      last       = length + COMPARE;

      // Shift and compare the output
      for (int k = 1; k <= last && length > 0; k++) begin
        @(negedge shift_clk);
        if (k > length) begin
          expected = applied[k - length] ^ length[0];
          if (scan_out[c] !== expected) begin
            if (output_errors < 3) begin
              $display("chain %0d: scan_out %b after %0d shift cycles, expected %b", c, scan_out[c], k - 1, expected);
            end
            output_errors = output_errors + 1;
          end
        end
        #(PERIOD / 4);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        applied[k] = state[0];
        scan_in[c] = state[0];
      end

      // Flop i from scan_in holds the bit applied i cycles before the last
      for (int i = 1; i <= length; i++) begin
        expected = applied[last - i] ^ i[0];
        if (flop_qn[c * MAX_LENGTH + i - 1] !== expected) begin
          if (flop_errors < 3) begin
            $display("chain %0d: flop %0d QN %b, expected %b", c, i, flop_qn[c * MAX_LENGTH + i - 1], expected);
          end
          flop_errors = flop_errors + 1;
        end
      end

      if (output_errors || flop_errors) begin
        $display("chain %0d: FAIL, %0d of %0d scan_out bits and %0d of %0d flops wrong",
                 c, output_errors, COMPARE, flop_errors, length);
        failed[c] = 1'b1;
        failures  = failures + 1;
      end
      finished = finished + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  string failed_list;

  initial begin
    wait (finished == CHAINS);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d", c, lengths[c]);
      if (failed[c]) begin
        failed_list = {failed_list, $sformatf(" %0d", c)};
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits through each and every flop in place", CHAINS, COMPARE);
    end else begin
      $display("SCAN FAIL: chains%s", failed_list);
    end
    $finish;
  end

  // The longest chain needs fewer than MAX_CYCLES shift cycles
  initial begin
    #(PERIOD * (MAX_CYCLES + 16));
    $display("SCAN FAIL: time-out after %0d shift cycles, %0d of %0d chains done", MAX_CYCLES + 16, finished, CHAINS);
    $finish;
  end

endmodule
