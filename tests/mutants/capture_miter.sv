// ============================================================================
// capture_miter.sv  Capture unit against its mutant, as the macros see it
// ============================================================================

module capture_miter (
  input logic        clk,
  input logic        rst,
  input logic        cancel,
  input logic        reference_start,
  input logic        feedback_start,
  input logic [11:0] fb_i,
  input logic [11:0] fb_q,
  input logic        ref_valid,
  input logic [11:0] ref_amplitude,
  input logic [15:0] ref_phase
);

  logic [7:0]   write [2];
  logic [15:0]  address [2];
  logic [127:0] data [2];

  hrpd_capture u_design (
    .clk             (clk),
    .rst             (rst),
    .cancel          (cancel),
    .reference_start (reference_start),
    .feedback_start  (feedback_start),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .ref_valid       (ref_valid),
    .ref_amplitude   (ref_amplitude),
    .ref_phase       (ref_phase),
    .ram_write       (write[0]),
    .ram_address     (address[0]),
    .ram_data        (data[0])
  );

  hrpd_capture_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .cancel          (cancel),
    .reference_start (reference_start),
    .feedback_start  (feedback_start),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .ref_valid       (ref_valid),
    .ref_amplitude   (ref_amplitude),
    .ref_phase       (ref_phase),
    .ram_write       (write[1]),
    .ram_address     (address[1]),
    .ram_data        (data[1])
  );

  // hrpd_est passes the capture address to a macro only while the capture
  // writes that macro, so the address is compared only then
  always_comb begin
    assert (write[0] == write[1]);
    assert (data[0] == data[1]);
    for (int macro = 0; macro < 8; macro++) begin
      if (write[0][macro])
        assert (address[0][8*(macro/4) +: 8] == address[1][8*(macro/4) +: 8]);
    end
  end

endmodule
