// ============================================================================
// gate_miter_tb.sv  Gated and ungated hrpd in lock-step
// ============================================================================

// ============================================================================
// Gate census
// ============================================================================

package gate_census_pkg;
  string instances [$];
endpackage

module gate_census;
  initial gate_census_pkg::instances.push_back($sformatf("%m"));
endmodule

bind hrpd_clock_gate gate_census u_census ();

// ============================================================================
// Miter
// ============================================================================

module gate_miter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  MAX_CORE_CYCLES = 96000;
  localparam int  MAX_RING_CYCLES = MAX_CORE_CYCLES / 4;
  localparam real QUARTER_NS      = 0.25;

  // ==========================================================================
  // Ports of both copies
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [11:0] fb_i;
  logic [11:0] fb_q;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;

  logic [79:0] pa_code        [2];
  logic [15:0] pa_phase       [2];
  logic        pa_valid       [2];
  logic [7:0]  ring_out_data  [2];
  logic        ring_out_frame [2];
  logic [15:0] scan_out       [2];

  hrpd u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .pa_code        (pa_code[0]),
    .pa_phase       (pa_phase[0]),
    .pa_valid       (pa_valid[0]),
    .fb_i           (fb_i),
    .fb_q           (fb_q),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data[0]),
    .ring_out_frame (ring_out_frame[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out[0])
  );

  hrpd_open u_open (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .pa_code        (pa_code[1]),
    .pa_phase       (pa_phase[1]),
    .pa_valid       (pa_valid[1]),
    .fb_i           (fb_i),
    .fb_q           (fb_q),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data[1]),
    .ring_out_frame (ring_out_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out[1])
  );

  // ==========================================================================
  // Mismatch reports
  // ==========================================================================

  // With +open_all the idle gates open too, and only the ports are compared
  bit compare_registers;

  int miter_failures;
  int hold_failures;
  int port_failures;
  int reported;
  int report_limit;

  // Per gate, and per top clock for the ungated registers
  int miter_count [string];
  int hold_count  [string];

  `include "gate_registers.svh"

  // A broken gate can fail every register in every cycle, so the run stops
  // after a fixed number of mismatches
  localparam int MAX_FAILURES = 2000;

  function automatic bit reporting();
    reported++;
    return reported <= report_limit;
  endfunction

  task automatic miter_fail(input int cycle, input string domain, input string label,
                            input logic [VALUE_WIDTH-1:0] gated, input logic [VALUE_WIDTH-1:0] opened);
    miter_failures++;
    miter_count[domain] = miter_count.exists(domain) ? miter_count[domain] + 1 : 1;
    if (reporting()) begin
      $display("MITER MISMATCH cycle %0d %s %s gated 0x%0h ungated 0x%0h", cycle, domain, label, gated, opened);
    end
  endtask

  task automatic hold_fail(input int cycle, input int gate, input string label,
                           input logic [VALUE_WIDTH-1:0] held, input logic [VALUE_WIDTH-1:0] opened);
    hold_failures++;
    hold_count[gate_name[gate]] = hold_count.exists(gate_name[gate]) ? hold_count[gate_name[gate]] + 1 : 1;
    if (reporting()) begin
      $display("HOLD MISMATCH cycle %0d %s closed, %s held 0x%0h but ungated loads 0x%0h",
               cycle, gate_name[gate], label, held, opened);
    end
  endtask

  task automatic check_ports(input int cycle);
    if (pa_code[0] !== pa_code[1] || pa_phase[0] !== pa_phase[1] || pa_valid[0] !== pa_valid[1] ||
        ring_out_data[0] !== ring_out_data[1] || ring_out_frame[0] !== ring_out_frame[1] ||
        scan_out[0] !== scan_out[1]) begin
      port_failures++;
      if (reporting()) begin
        $display("PORT MISMATCH cycle %0d pa_valid %b/%b pa_phase 0x%0h/0x%0h pa_code 0x%0h/0x%0h ring_out 0x%0h/0x%0h",
                 cycle, pa_valid[0], pa_valid[1], pa_phase[0], pa_phase[1], pa_code[0], pa_code[1],
                 {ring_out_frame[0], ring_out_data[0]}, {ring_out_frame[1], ring_out_data[1]});
      end
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] length    [0:2];
  logic [63:0] stim_core [0:MAX_CORE_CYCLES-1];
  logic [15:0] stim_ring [0:MAX_RING_CYCLES-1];
  string       test_name;
  string       case_dir;
  int          core_cycles;
  int          ring_cycles;

  event halt;

  // $finish ends the run only at the end of the time step, so the caller is parked here
  task automatic stop(input string reason);
    $display("GATE CHECK FAIL %s: %s", test_name, reason);
    $finish;
    @(halt);
  endtask

  // Marker bits in the always-zero fields expose a missing or short file
  function automatic string load_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      return "no +test=NAME given";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    case_dir = {case_dir, "/", test_name, "/"};
    length = '{default: '0};
    for (int index = 0; index < MAX_CORE_CYCLES; index++) begin
      stim_core[index] = 64'h1f;
    end
    for (int index = 0; index < MAX_RING_CYCLES; index++) begin
      stim_ring[index] = 16'h3f;
    end

    $readmemh({case_dir, "length.hex"}, length);
    core_cycles = int'(length[0]);
    ring_cycles = int'(length[1]);
    if (core_cycles <= 0 || core_cycles > MAX_CORE_CYCLES) begin
      return $sformatf("%0d core cycles in %slength.hex", core_cycles, case_dir);
    end
    if (ring_cycles != core_cycles / 4) begin
      return $sformatf("ring cycles %0d do not match core cycles %0d", ring_cycles, core_cycles);
    end

    $readmemh({case_dir, "stim_core.hex"}, stim_core, 0, core_cycles - 1);
    $readmemh({case_dir, "stim_ring.hex"}, stim_ring, 0, ring_cycles - 1);
    for (int index = 0; index < core_cycles; index++) begin
      if (stim_core[index][4:0] !== 5'h0) begin
        return $sformatf("stim_core.hex short or malformed at line %0d", index + 1);
      end
    end
    for (int index = 0; index < ring_cycles; index++) begin
      if (stim_ring[index][5:0] !== 6'h0) begin
        return $sformatf("stim_ring.hex short or malformed at line %0d", index + 1);
      end
    end
    return "";
  endfunction

  // ==========================================================================
  // Gate statistics
  // ==========================================================================

  int edges;
  int closed_edges [GATE_COUNT];
  int hold_edges   [GATE_COUNT];
  int valid_outputs;

  task automatic count_gates();
    edges++;
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      if (!gate_latched[gate]) begin
        closed_edges[gate]++;
      end
      if (!open_enable[gate]) begin
        hold_edges[gate]++;
      end
    end
  endtask

  // Every gate instance that the simulator elaborated must be in the register map
  function automatic string census();
    string prefix;
    string suffix;
    string found;
    bit    known;
    prefix = "gate_miter_tb.u_gated.";
    suffix = ".u_census";
    if (gate_census_pkg::instances.size() != GATE_COUNT) begin
      return $sformatf("%0d gates elaborated, %0d in the register map", gate_census_pkg::instances.size(), GATE_COUNT);
    end
    foreach (gate_census_pkg::instances[index]) begin
      found = gate_census_pkg::instances[index];
      if (found.len() <= prefix.len() + suffix.len() || found.substr(0, prefix.len() - 1) != prefix) begin
        return {"gate outside the gated copy: ", found};
      end
      found = found.substr(prefix.len(), found.len() - suffix.len() - 1);
      known = 1'b0;
      for (int gate = 0; gate < GATE_COUNT; gate++) begin
        known |= gate_name[gate] == found;
      end
      if (!known) begin
        return {"gate missing from the register map: ", found};
      end
    end
    return "";
  endfunction

  task automatic report_gates();
    string role;
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      role = gate_idle[gate] ? "idle" : "hold";
      role = {role, held_open[gate] ? " open" : " real"};
      $display("GATE %s %s %0d flops, closed %0d of %0d edges, %0d registers hold-checked at %0d edges, hold fails %0d, miter fails %0d",
               gate_name[gate], role, gate_flops[gate], closed_edges[gate], edges,
               gate_hold_registers[gate], gate_hold_registers[gate] > 0 ? hold_edges[gate] : 0,
               hold_count.exists(gate_name[gate]) ? hold_count[gate_name[gate]] : 0,
               miter_count.exists(gate_name[gate]) ? miter_count[gate_name[gate]] : 0);
    end
    foreach (miter_count[domain]) begin
      $display("MITER %s %0d mismatches", domain, miter_count[domain]);
    end
  endtask

  task automatic report_results();
    string problem;
    if (compare_registers) begin
      $display("NOTE %s: %0d core cycles, %0d valid outputs, %0d registers and the ports compared in every cycle",
               test_name, core_cycles, valid_outputs, register_count);
    end else begin
      $display("NOTE %s: %0d core cycles, %0d valid outputs, every gate open, the ports compared in every cycle",
               test_name, core_cycles, valid_outputs);
    end
    report_gates();
    problem = census();
    if (problem != "") begin
      stop(problem);
    end else if (hold_failures + miter_failures + port_failures > 0) begin
      stop($sformatf("%0d hold, %0d register and %0d port mismatches", hold_failures, miter_failures, port_failures));
    end else if (valid_outputs == 0) begin
      stop("no valid output in the whole case");
    end else begin
      $display("GATE CHECK PASS %s", test_name);
      $finish;
    end
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Time runs in quarter core periods, as in the top-level testbench. clk
  // rises at tick 4c, core inputs change at 4c+1 and both copies are compared
  // at 4c+3. ring_clk rises at 16k+2 and ring inputs change at 16k+6.
  initial begin : sequencer
    string       problem;
    logic [63:0] core_word;
    logic [15:0] ring_word;
    int          cycle;

    clk            = 1'b0;
    ring_clk       = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    fb_i           = '0;
    fb_q           = '0;
    ring_in_frame  = 1'b0;
    ring_in_data   = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    miter_failures = 0;
    hold_failures  = 0;
    port_failures  = 0;
    reported       = 0;
    edges          = 0;
    valid_outputs  = 0;
    closed_edges   = '{default: 0};
    hold_edges     = '{default: 0};

    compare_registers = !$test$plusargs("open_all");
    if (!$value$plusargs("report=%d", report_limit)) begin
      report_limit = 50;
    end

    problem = load_case();
    if (problem != "") begin
      stop(problem);
    end
    if (stim_core[0][63] !== 1'b0) begin
      stop("rst_n must be low in cycle 0");
    end

    for (int tick = 0; tick < 4 * core_cycles; tick++) begin
      cycle = tick / 4;
      case (tick % 4)
        0: begin
          if (tick > 0) begin
            sample_gates();
            count_gates();
            clk = 1'b1;
          end
        end
        1: begin
          core_word     = stim_core[cycle];
          rst_n         = core_word[63];
          s_axis_tvalid = core_word[62];
          s_axis_tdata  = core_word[61:30];
          fb_i          = core_word[29:18];
          fb_q          = core_word[17:6];
          test_mode     = core_word[5];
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
            ring_word     = stim_ring[tick / 16];
            ring_rst_n    = ring_word[15];
            ring_in_frame = ring_word[14];
            ring_in_data  = ring_word[13:6];
          end
        end
        default: begin
          check_registers(cycle, tick > 3);
          check_ports(cycle);
          if (miter_failures + hold_failures + port_failures >= MAX_FAILURES) begin
            report_gates();
            stop($sformatf("%0d hold, %0d register and %0d port mismatches, stopped at the limit",
                           hold_failures, miter_failures, port_failures));
          end
          if (pa_valid[0] === 1'b1) begin
            valid_outputs++;
          end
        end
      endcase
      #(QUARTER_NS * 1ns);
    end

    report_results();
  end

endmodule
