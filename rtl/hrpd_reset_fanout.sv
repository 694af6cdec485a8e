// ============================================================================
// hrpd_reset_fanout.sv  Reset synchronizer with registered copies per unit
// ============================================================================

module hrpd_reset_fanout #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset,
  output logic              reset_held
);

  logic reset_n_sync;

  hrpd_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_sync)
  );

  // Each unit gets its own copy of the last stage, so that every unit leaves
  // reset on the same cycle and no tree spans the block. keep stops synthesis
  // from merging the equal copies back into one register.
  for (genvar i = 0; i < COPIES; i++) begin : copy
    logic active;

    (* keep *)
    always_ff @(posedge clk) begin
      active <= !reset_n_sync;
    end

    // In test mode the port drives every copy's load directly
    assign reset[i] = test_mode ? !reset_n : active;
  end

  // Control terms that must stop at once read the last stage directly, and
  // are held until the copies release, so that they never act in a cycle
  // the copies clear
  logic held;

  (* keep *)
  always_ff @(posedge clk) begin
    held <= !reset_n_sync;
  end

  assign reset_held = test_mode ? !reset_n : (!reset_n_sync || held);

endmodule
