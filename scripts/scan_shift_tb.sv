// ============================================================================
// scan_shift_tb.sv  Scan shift, capture and test port timing
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  RING_CHAIN   = 15;
  localparam real PERIOD       = 10.0;
  localparam int  COMPARE      = 128;
  localparam int  MAX_CYCLES   = 8192;
  localparam int  QUIET_CYCLES = 2;
  localparam real PORT_BOUND   = 10.0;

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
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in        = '0;
  logic [15:0] scan_out;

  hrpd dut (.*);

  // Flop outputs by chain and position, written by scan_shift.tcl from the
  // chain list: MAX_LENGTH and one assign a flop onto flop_qn
  `include "scan_flops.svh"

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  // One shift period, the ring clock half a period after the core clock
  task automatic clock_cycle();
    clk = 1'b1;
    #(PERIOD / 2);
    clk      = 1'b0;
    ring_clk = 1'b1;
    #(PERIOD / 2);
    ring_clk = 1'b0;
  endtask

  // Scan inputs change and scan outputs are read between the ring_clk rise
  // and the next clk rise
  logic [15:0] sampled_out;

  task automatic shift_cycle(input logic [15:0] next_in);
    fork
      clock_cycle();
      begin
        #(PERIOD * 3 / 4);
        sampled_out = scan_out;
        scan_in     = next_in;
      end
    join
  endtask

  // A test port changes a quarter period after the last clock edge, and the
  // clocks then stay still until QUIET_CYCLES periods have passed
  task automatic settle();
    #(PERIOD * QUIET_CYCLES - PERIOD / 4);
  endtask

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
  // Test port timing
  // --------------------------------------------------------------------------

  // The flow bounds every path from scan_en and test_mode to PORT_BOUND, so
  // no edge of either clock may come within PORT_BOUND after they change
  realtime port_time      = -1.0e9;
  realtime edge_time      = -1.0e9;
  realtime clk_lead       = 1.0e9;
  realtime ring_clk_lead  = 1.0e9;
  string   port_name;
  int      port_changes   = 0;
  int      port_errors    = 0;
  bit      clk_waiting    = 1'b0;
  bit      ring_waiting   = 1'b0;

  task automatic port_changed(input string name, input logic value);
    port_changes = port_changes + 1;
    port_time    = $realtime;
    port_name    = $sformatf("%s changed to %b at %.3f ns", name, value, $realtime);
    clk_waiting  = 1'b1;
    ring_waiting = 1'b1;
    if (edge_time == $realtime) begin
      port_errors = port_errors + 1;
      $display("test ports: %s, at a clock edge", port_name);
    end
  endtask

  task automatic clock_edge(input string name);
    edge_time = $realtime;
    if ($realtime - port_time < PORT_BOUND) begin
      if (port_errors < 3) begin
        $display("test ports: %s edge %.3f ns after %s", name, $realtime - port_time, port_name);
      end
      port_errors = port_errors + 1;
    end
  endtask

  always @(scan_en)   port_changed("scan_en", scan_en);
  always @(test_mode) port_changed("test_mode", test_mode);
  always @(clk)       clock_edge("clk");
  always @(ring_clk)  clock_edge("ring_clk");

  always @(posedge clk) begin
    if (clk_waiting && $realtime - port_time < clk_lead) begin
      clk_lead = $realtime - port_time;
    end
    clk_waiting = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (ring_waiting && $realtime - port_time < ring_clk_lead) begin
      ring_clk_lead = $realtime - port_time;
    end
    ring_waiting = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Tester
  // --------------------------------------------------------------------------

  logic [CHAINS * MAX_LENGTH - 1:0] loaded_qn;
  logic [CHAINS * MAX_LENGTH - 1:0] captured_qn;
  logic [15:0] load_in [MAX_LENGTH + 1];
  int  seed = 32'h5eed_0c47;
  int  load_errors [CHAINS];
  int  unload_errors [CHAINS];
  int  changed = 0;
  int  unknown = 0;
  bit  sequence_done = 1'b0;

  // scan_out after the given number of unload shifts against the flops'
  // captured QN, with one inversion a stage
  task automatic compare_unload(input int shifts);
    int  position;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (shifts < lengths[c]) begin
        position = c * MAX_LENGTH + lengths[c] - 1 - shifts;
        expected = captured_qn[position] ^ shifts[0];
        if (sampled_out[c] !== expected) begin
          if (unload_errors[c] < 3) begin
            $display("chain %0d: unload %b after %0d shift cycles, expected %b", c, sampled_out[c], shifts, expected);
          end
          unload_errors[c] = unload_errors[c] + 1;
        end
      end
    end
  endtask

  initial begin : tester
    int position;

    #(PERIOD / 4);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    settle();

    // Shift through every chain
    while (finished < CHAINS) begin
      clock_cycle();
    end

    // Load
    for (int cycle = 0; cycle <= MAX_LENGTH; cycle++) begin
      load_in[cycle] = $random(seed);
      shift_cycle(load_in[cycle]);
    end
    loaded_qn = flop_qn;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 1; i <= lengths[c]; i++) begin
        position = c * MAX_LENGTH + i - 1;
        if (loaded_qn[position] !== (load_in[MAX_LENGTH - i][c] ^ i[0])) begin
          if (load_errors[c] < 3) begin
            $display("chain %0d: flop %0d QN %b after the load, expected %b", c, i, loaded_qn[position], load_in[MAX_LENGTH - i][c] ^ i[0]);
          end
          load_errors[c] = load_errors[c] + 1;
        end
      end
    end

    // Capture
    #(PERIOD / 4);
    scan_en = 1'b0;
    settle();
    clock_cycle();
    captured_qn = flop_qn;
    #(PERIOD / 4);
    scan_en = 1'b1;
    settle();
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < lengths[c]; i++) begin
        position = c * MAX_LENGTH + i;
        if (captured_qn[position] !== loaded_qn[position]) begin
          changed = changed + 1;
        end
        if ($isunknown(captured_qn[position])) begin
          unknown = unknown + 1;
        end
      end
    end

    // Unload
    sampled_out = scan_out;
    compare_unload(0);
    for (int cycle = 1; cycle < MAX_LENGTH; cycle++) begin
      shift_cycle($random(seed));
      compare_unload(cycle);
    end
    sequence_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  string failed_list;
  string capture_list;

  initial begin
    wait (finished == CHAINS && sequence_done);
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

    // Load, capture and unload
    for (int c = 0; c < CHAINS; c++) begin
      if (load_errors[c] || unload_errors[c]) begin
        $display("chain %0d: capture FAIL, %0d of %0d flops wrong after the load and %0d of %0d unload bits wrong",
                 c, load_errors[c], lengths[c], unload_errors[c], lengths[c]);
        capture_list = {capture_list, $sformatf(" %0d", c)};
      end
    end
    if (capture_list != "") begin
      $display("CAPTURE FAIL: chains%s", capture_list);
    end else if (changed == 0) begin
      $display("CAPTURE FAIL: no flop changed in the capture cycle");
    end else begin
      $display("CAPTURE PASS: %0d flops loaded, %0d changed in the capture cycle (%0d unknown), each unloaded as captured",
               total_flops(), changed, unknown);
    end

    // Test ports
    if (port_changes == 0) begin
      $display("TEST PORTS FAIL: no change of scan_en or test_mode was seen");
    end else if (port_errors > 0) begin
      $display("TEST PORTS FAIL: %0d clock edges within %.1f ns after %0d changes of scan_en and test_mode",
               port_errors, PORT_BOUND, port_changes);
    end else if ($realtime - port_time < PORT_BOUND) begin
      $display("TEST PORTS FAIL: the run ended %.3f ns after %s", $realtime - port_time, port_name);
    end else begin
      $display("TEST PORTS PASS: %0d changes of scan_en and test_mode checked, no clock edge within %.1f ns after any, next clk rise %.1f ns and next ring_clk rise %.1f ns after at the least",
               port_changes, PORT_BOUND, clk_lead, ring_clk_lead);
    end
    $finish;
  end

  function automatic int total_flops();
    total_flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total_flops = total_flops + lengths[c];
    end
  endfunction

  // The flush needs fewer than MAX_CYCLES shift cycles and the load and
  // unload twice the longest chain
  initial begin
    #(PERIOD * (MAX_CYCLES + 2 * MAX_LENGTH + 16));
    $display("SCAN FAIL: time-out after %0d shift cycles, %0d of %0d chains flushed", MAX_CYCLES + 2 * MAX_LENGTH + 16, finished, CHAINS);
    $finish;
  end

endmodule
