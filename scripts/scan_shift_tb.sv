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

  // Each SDFH inverts, so after rising edge k the scan output holds the bit
  // applied before edge k - length + 1, inverted when the length is odd
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire shift_clk = (c == RING_CHAIN) ? ring_clk : clk;
    bit  applied [MAX_CYCLES];
    int  length;
    int  errors;
    bit [31:0] state;
    bit  expected;

    initial begin
      errors = 0;
      state  = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length) || length < 1 || length + COMPARE >= MAX_CYCLES) begin
        $display("chain %0d: no usable length", c);
        length = 0;
        errors = 1;
      end
      lengths[c] = length;

      for (int k = 1; k <= length + COMPARE && length > 0; k++) begin
        @(negedge shift_clk);
        if (k - 1 >= length) begin
          expected = applied[k - length] ^ length[0];
          if (scan_out[c] !== expected) begin
            if (errors < 5) begin
              $display("chain %0d: edge %0d scan_out %b, expected %b", c, k - 1, scan_out[c], expected);
            end
            errors = errors + 1;
          end
        end
        #(PERIOD / 4);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        applied[k] = state[0];
        scan_in[c] = state[0];
      end

      if (errors) begin
        failures = failures + 1;
      end
      finished = finished + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    wait (finished == CHAINS);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d", c, lengths[c]);
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits through each", CHAINS, COMPARE);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
