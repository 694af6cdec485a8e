// ============================================================================
// hrpd_tb.sv  Self-checking top-level testbench of hrpd
// ============================================================================

module hrpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Case sizes and limits
  // ==========================================================================

  localparam int MAX_CORE_CYCLES = 96000;
  localparam int MAX_RING_CYCLES = MAX_CORE_CYCLES / 4;
  localparam int MAX_REPORTED    = 10;
  localparam int PHASE_COUNT     = 8;
  localparam int LATENCY         = 17;
  localparam int CORE_EDGES      = 3;
  localparam int RING_EDGES      = 2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [79:0] pa_code;
  logic [15:0] pa_phase;
  logic        pa_valid;
  logic [11:0] fb_i;
  logic [11:0] fb_q;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hrpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .pa_code        (pa_code),
    .pa_phase       (pa_phase),
    .pa_valid       (pa_valid),
    .fb_i           (fb_i),
    .fb_q           (fb_q),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] length      [0:2];
  logic [63:0] stim_core   [0:MAX_CORE_CYCLES-1];
  logic [99:0] expect_core [0:MAX_CORE_CYCLES-1];
  logic [15:0] stim_ring   [0:MAX_RING_CYCLES-1];
  logic [11:0] expect_ring [0:MAX_RING_CYCLES-1];

  string test_name;
  string case_dir;
  real   period_ns;
  int    core_cycles;
  int    ring_cycles;
  int    iteration_cycles;

  // ==========================================================================
  // Results
  // ==========================================================================

  int          mismatches;
  int          checked_core;
  int          checked_ring;
  bit          failed;

  // Forward samples, by the cycle in which they were presented
  logic [15:0] sample_phase [0:MAX_CORE_CYCLES-1];
  bit          sample_valid [0:MAX_CORE_CYCLES-1];
  bit          sample_seen  [0:MAX_CORE_CYCLES-1];
  int          pending      [$];
  logic [2:0]  rst_n_history;
  logic        core_reset;
  int          matched_samples;
  int          orphan_outputs;
  int          min_latency;
  int          max_latency;

  // Reset rules, checked from the ports alone
  bit          reset_seen   [0:MAX_CORE_CYCLES-1];
  int          last_reset;
  int          core_resets;
  int          first_samples;
  int          zero_cycles;
  bit          expect_frame [0:MAX_RING_CYCLES];
  bit          core_view    [0:MAX_RING_CYCLES];
  logic [7:0]  in_header;
  int          out_index;
  int          ring_resets;
  int          refused_writes;
  int          other_writes;
  int          reset_reads;
  int          other_reads;

  // ==========================================================================
  // Failure report
  // ==========================================================================

  event halt;

  // $finish ends the run only at the end of the time step, so the caller is parked here
  task automatic finish_fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    @(halt);
  endtask

  task automatic report_mismatch(input string domain, input int cycle, input string port,
                                 input logic [79:0] expected, input logic [79:0] got);
    mismatches++;
    failed = 1'b1;
    if (mismatches <= MAX_REPORTED) begin
      $display("MISMATCH %s cycle %0d %s expected 0x%0h got 0x%0h", domain, cycle, port, expected, got);
    end
    if (mismatches == MAX_REPORTED) begin
      finish_fail($sformatf("%0d mismatches, stopped at %s cycle %0d", mismatches, domain, cycle));
    end
  endtask

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      finish_fail("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (period_ns <= 0.0) begin
      finish_fail("period_ns must be positive");
    end
    case_dir = {"tests/cases/", test_name, "/"};

    // Marker bits in the always-zero fields expose a file that is missing or short
    length[0] = '0;
    length[1] = '0;
    length[2] = '0;
    for (int index = 0; index < MAX_CORE_CYCLES; index++) begin
      stim_core[index]   = 64'h1f;
      expect_core[index] = 100'h3;
    end
    for (int index = 0; index < MAX_RING_CYCLES; index++) begin
      stim_ring[index]   = 16'h3f;
      expect_ring[index] = 12'h3;
    end

    $readmemh({case_dir, "length.hex"}, length);
    core_cycles      = int'(length[0]);
    ring_cycles      = int'(length[1]);
    iteration_cycles = int'(length[2]);
    if (core_cycles <= 0) begin
      finish_fail({"no core cycles in ", case_dir, "length.hex"});
    end
    if (core_cycles > MAX_CORE_CYCLES) begin
      finish_fail($sformatf("%0d core cycles exceed the bench's %0d", core_cycles, MAX_CORE_CYCLES));
    end
    if (ring_cycles != core_cycles / 4) begin
      finish_fail($sformatf("ring cycles %0d do not match core cycles %0d", ring_cycles, core_cycles));
    end

    $readmemh({case_dir, "stim_core.hex"}, stim_core, 0, core_cycles - 1);
    $readmemh({case_dir, "expect_core.hex"}, expect_core, 0, core_cycles - 1);
    $readmemh({case_dir, "stim_ring.hex"}, stim_ring, 0, ring_cycles - 1);
    $readmemh({case_dir, "expect_ring.hex"}, expect_ring, 0, ring_cycles - 1);

    for (int index = 0; index < core_cycles; index++) begin
      if (stim_core[index][4:0] !== 5'h0 || expect_core[index][1:0] !== 2'h0) begin
        finish_fail($sformatf("core case files short or malformed at line %0d", index + 1));
      end
    end
    for (int index = 0; index < ring_cycles; index++) begin
      if (stim_ring[index][5:0] !== 6'h0 || expect_ring[index][1:0] !== 2'h0) begin
        finish_fail($sformatf("ring case files short or malformed at line %0d", index + 1));
      end
    end
  endtask

  // ==========================================================================
  // Core cycles, drive and check
  // ==========================================================================

  task automatic drive_core(input int cycle);
    logic [63:0] word;
    word          = stim_core[cycle];
    rst_n         = word[63];
    s_axis_tvalid = word[62];
    s_axis_tdata  = word[61:30];
    fb_i          = word[29:18];
    fb_q          = word[17:6];
    test_mode     = word[5];

    // A sample counts when the core reset is low in its cycle. That reset is
    // the port itself in test mode and the port three cycles back otherwise.
    core_reset          = test_mode ? !rst_n : !rst_n_history[2];
    rst_n_history       = {rst_n_history[1:0], rst_n};
    reset_seen[cycle]   = core_reset;
    if (cycle == 0 && rst_n !== 1'b0) begin
      finish_fail("rst_n must be low in cycle 0");
    end
    sample_valid[cycle] = s_axis_tvalid && !core_reset;
    sample_phase[cycle] = s_axis_tdata[15:0];
    sample_seen[cycle]  = 1'b0;
    if (sample_valid[cycle]) begin
      pending.push_back(cycle);
    end
  endtask

  task automatic check_core(input int cycle);
    logic [99:0] word;
    int          sample;
    int          latency;
    if (cycle > 0 && reset_seen[cycle-1]) begin
      last_reset = cycle - 1;
    end
    if (cycle > CORE_EDGES) begin
      check_forward_rule(cycle);
    end

    word = expect_core[cycle];
    if (!word[99]) begin
      return;
    end
    checked_core++;

    if (pa_valid !== word[98]) begin
      report_mismatch("core", cycle, "pa_valid", 80'(word[98]), 80'(pa_valid));
    end
    if (pa_phase !== word[97:82]) begin
      report_mismatch("core", cycle, "pa_phase", 80'(word[97:82]), 80'(pa_phase));
    end
    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      if (pa_code[10*phase +: 10] !== word[2+10*phase +: 10]) begin
        report_mismatch("core", cycle, $sformatf("pa_code[%0d]", phase),
                        80'(word[2+10*phase +: 10]), 80'(pa_code[10*phase +: 10]));
      end
    end

    // A valid output belongs to the oldest pending sample with its phase word.
    // Pending samples ahead of that one were flushed by a core reset.
    if (pa_valid === 1'b1) begin
      while (pending.size() > 0 && sample_phase[pending[0]] !== pa_phase) begin
        void'(pending.pop_front());
      end
      if (pending.size() == 0) begin
        orphan_outputs++;
      end else begin
        sample  = pending.pop_front();
        latency = cycle - sample - 1;
        sample_seen[sample] = 1'b1;
        matched_samples++;
        if (matched_samples == 1 || latency < min_latency) begin
          min_latency = latency;
        end
        if (matched_samples == 1 || latency > max_latency) begin
          max_latency = latency;
        end
      end
    end
  endtask

  // ==========================================================================
  // Forward rule
  // ==========================================================================

  // Sample n leaves in cycle n + 1 + LATENCY if it was accepted and no core
  // reset reached the pipeline while it was in flight. Every other output
  // cycle is all zero, which covers the zero outputs from E4 of a core reset
  // until the sample registered at F4 leaves.
  task automatic check_forward_rule(input int cycle);
    int sample;
    bit expected;
    sample   = cycle - 1 - LATENCY;
    expected = sample >= 0 && sample > last_reset && sample_valid[sample];
    if (sample > 0 && sample == last_reset + 1) begin
      core_resets++;
      if (sample_valid[sample]) begin
        first_samples++;
      end
    end
    if (pa_valid !== expected) begin
      report_mismatch("rule core", cycle, "pa_valid", 80'(expected), 80'(pa_valid));
    end
    if (expected && pa_phase !== sample_phase[sample]) begin
      report_mismatch("rule core", cycle, "pa_phase", 80'(sample_phase[sample]), 80'(pa_phase));
    end
    if (!expected) begin
      if (pa_phase !== '0 || pa_code !== '0) begin
        report_mismatch("rule core", cycle, "pa_code and pa_phase", '0, pa_code | 80'(pa_phase));
      end
      if (cycle - 1 <= last_reset + LATENCY) begin
        zero_cycles++;
      end
    end
  endtask

  // ==========================================================================
  // Ring rules
  // ==========================================================================

  // Each ring edge registers the node's next frame from its input and its
  // reset, and the ring's view of the core reset from its synchronizer. The
  // edge that ends ring cycle k sees test_mode of core cycle 4k + 4.
  logic [RING_EDGES-1:0] ring_rst_history = '1;
  logic [1:0]            core_view_history = '1;
  bit                    node_synced = 1'b0;
  bit                    node_was_reset = 1'b1;
  int                    ring_edge = 0;

  always @(posedge ring_clk) begin : ring_monitor
    bit node_reset;
    node_reset = test_mode ? !ring_rst_n : ring_rst_history[RING_EDGES-1];
    if (ring_edge <= MAX_RING_CYCLES) begin
      expect_frame[ring_edge] = !node_reset && node_synced && ring_in_frame;
      core_view[ring_edge]    = core_view_history[1];
    end
    if (node_reset && !node_was_reset) begin
      ring_resets++;
    end
    node_was_reset    = node_reset;
    node_synced       = !node_reset && (node_synced || !ring_in_frame);
    ring_rst_history  = {ring_rst_history[RING_EDGES-2:0], !ring_rst_n};
    core_view_history = {core_view_history[0], !rst_n};
    ring_edge++;
  end

  // ring_out_frame follows the input a cycle later once the node has read a
  // frame-low cycle outside reset, and the data is zero while it is low. A
  // write decided at an edge at which the ring sees the core reset is
  // refused for reason 0 and no other is, and reads are never refused for it.
  task automatic check_ring_rule(input int cycle);
    if (ring_out_frame !== expect_frame[cycle]) begin
      report_mismatch("rule ring", cycle, "ring_out_frame", 80'(expect_frame[cycle]), 80'(ring_out_frame));
    end
    if (ring_out_frame === 1'b0 && ring_out_data !== 8'h00) begin
      report_mismatch("rule ring", cycle, "ring_out_data", '0, 80'(ring_out_data));
    end

    if (ring_out_frame !== 1'b1) begin
      out_index = 0;
      return;
    end
    if (out_index == 0) begin
      in_header = stim_ring[cycle-1][13:6];
    end
    if (out_index == 4 && !in_header[7] && in_header[6:4] == 3'd0) begin
      if (in_header[3:2] == 2'd2) begin
        if (core_view[cycle]) begin
          refused_writes++;
          if (ring_out_data !== 8'h02) begin
            report_mismatch("rule ring", cycle, "write status in core reset", 80'h02, 80'(ring_out_data));
          end
        end else begin
          other_writes++;
          if (ring_out_data === 8'h02) begin
            report_mismatch("rule ring", cycle, "write status outside core reset", 80'h01, 80'(ring_out_data));
          end
        end
      end
      if (in_header[3:2] == 2'd1) begin
        if (core_view[cycle]) begin
          reset_reads++;
        end else begin
          other_reads++;
        end
        if (ring_out_data !== 8'h01 && ring_out_data !== 8'h0e) begin
          report_mismatch("rule ring", cycle, "read status", 80'h01, 80'(ring_out_data));
        end
      end
    end
    out_index++;
  endtask

  // ==========================================================================
  // Ring cycles, drive and check
  // ==========================================================================

  task automatic drive_ring(input int cycle);
    logic [15:0] word;
    word          = stim_ring[cycle];
    ring_rst_n    = word[15];
    ring_in_frame = word[14];
    ring_in_data  = word[13:6];
  endtask

  task automatic check_ring(input int cycle);
    logic [11:0] word;
    if (cycle > RING_EDGES) begin
      check_ring_rule(cycle);
    end
    word = expect_ring[cycle];
    if (!word[11]) begin
      return;
    end
    checked_ring++;
    if (ring_out_frame !== word[10]) begin
      report_mismatch("ring", cycle, "ring_out_frame", 80'(word[10]), 80'(ring_out_frame));
    end
    if (ring_out_data !== word[9:2]) begin
      report_mismatch("ring", cycle, "ring_out_data", 80'(word[9:2]), 80'(ring_out_data));
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Longest stretch of accepted valid inputs whose outputs fall inside the run
  task automatic report_throughput();
    int last_input;
    int stretch_start;
    int best_start;
    int best_length;
    int outputs;
    last_input    = core_cycles - 2 - max_latency;
    stretch_start = -1;
    best_start    = 0;
    best_length   = 0;
    for (int cycle = 0; cycle <= last_input; cycle++) begin
      if (sample_valid[cycle]) begin
        if (stretch_start < 0) begin
          stretch_start = cycle;
        end
        if (cycle - stretch_start + 1 > best_length) begin
          best_start  = stretch_start;
          best_length = cycle - stretch_start + 1;
        end
      end else begin
        stretch_start = -1;
      end
    end
    if (best_length == 0) begin
      finish_fail("workload has no continuous valid input");
    end
    outputs = 0;
    for (int cycle = best_start; cycle < best_start + best_length; cycle++) begin
      if (sample_seen[cycle]) begin
        outputs++;
      end
    end
    $display("NOTE forward stream of %0d cycles from input cycle %0d gave %0d valid outputs",
             best_length, best_start, outputs);
    $display("FIGURE forward_samples_per_cycle %0.4f", real'(outputs) / real'(best_length));
  endtask

  task automatic report_results();
    $display("NOTE %s: %0d core and %0d ring cycles, %0d core and %0d ring checks, %0d samples matched",
             test_name, core_cycles, ring_cycles, checked_core, checked_ring, matched_samples);
    $display("NOTE reset rules: %0d core resets, %0d first samples at F4, %0d zero output cycles in reset windows",
             core_resets, first_samples, zero_cycles);
    $display("NOTE reset rules: %0d ring resets, %0d writes refused and %0d reads served in the core reset, %0d writes and %0d reads outside it",
             ring_resets, refused_writes, reset_reads, other_writes, other_reads);
    if (failed) begin
      finish_fail($sformatf("%0d mismatches", mismatches));
    end
    if (checked_core == 0 || checked_ring == 0) begin
      finish_fail("a case without checked cycles proves nothing");
    end
    if (orphan_outputs > 0) begin
      finish_fail($sformatf("%0d valid outputs match no presented sample", orphan_outputs));
    end
    if (matched_samples > 0) begin
      if (min_latency != max_latency) begin
        finish_fail($sformatf("forward latency varies from %0d to %0d cycles", min_latency, max_latency));
      end
      $display("FIGURE forward_latency_cycles %0d", max_latency);
    end
    if (test_name == "workload") begin
      if (matched_samples == 0) begin
        finish_fail("workload streamed no samples");
      end
      report_throughput();
    end
    if (iteration_cycles != 0) begin
      $display("FIGURE iteration_cycles %0d", iteration_cycles);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Time runs in quarter core periods. clk rises at tick 4c, core inputs change
  // at 4c+1 and core outputs are checked at 4c+3. ring_clk rises at 16k+2, ring
  // inputs change at 16k+6 and ring outputs are checked at 16k+14.
  initial begin : sequencer
    real quarter;
    int  last_tick;
    int  cycle;

    clk             = 1'b0;
    ring_clk        = 1'b0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    s_axis_tvalid   = 1'b0;
    s_axis_tdata    = '0;
    fb_i            = '0;
    fb_q            = '0;
    ring_in_frame   = 1'b0;
    ring_in_data    = '0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    mismatches      = 0;
    checked_core    = 0;
    checked_ring    = 0;
    failed          = 1'b0;
    rst_n_history   = 3'b000;
    last_reset      = -1;
    core_resets     = 0;
    first_samples   = 0;
    zero_cycles     = 0;
    out_index       = 0;
    ring_resets     = 0;
    refused_writes  = 0;
    other_writes    = 0;
    reset_reads     = 0;
    other_reads     = 0;
    core_reset      = 1'b1;
    matched_samples = 0;
    orphan_outputs  = 0;
    min_latency     = 0;
    max_latency     = 0;

    load_case();
    quarter   = period_ns / 4.0;
    last_tick = 4 * core_cycles - 1;

    // Watchdog
    fork
      begin
        #(real'(core_cycles + 64) * period_ns * 1ns);
        finish_fail("watchdog: the run did not end in time");
      end
    join_none

    for (int tick = 0; tick <= last_tick; tick++) begin
      cycle = tick / 4;
      case (tick % 4)
        0: begin
          if (tick > 0) begin
            clk = 1'b1;
          end
        end
        1: begin
          drive_core(cycle);
        end
        2: begin
          clk = 1'b0;
          if (tick % 16 == 2) begin
            ring_clk = 1'b1;
          end
          if (tick % 16 == 10) begin
            ring_clk = 1'b0;
          end
          if (tick % 16 == 6 && tick / 16 < ring_cycles) begin
            drive_ring(tick / 16);
          end
          if (tick % 16 == 14 && tick / 16 < ring_cycles) begin
            check_ring(tick / 16);
          end
        end
        default: begin
          check_core(cycle);
        end
      endcase
      #(quarter * 1ns);
    end

    report_results();
  end

endmodule
