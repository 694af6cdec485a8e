// ============================================================================
// hrpd_sram_256x64.sv  Capture macro, clocked only when accessed
// ============================================================================

module hrpd_sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  hrpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (chip_enable)
  );

endmodule
