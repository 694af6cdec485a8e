// ============================================================================
// hrpd_ring_node.sv  Register ring node, packet parsing and execution
// ============================================================================

module hrpd_ring_node (
  input  logic        clk,
  input  logic        rst,

  // Ring ports
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Register file access
  output logic [7:0]  read_address,
  input  logic [15:0] read_data,
  input  logic        read_known,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  input  logic        write_known,
  input  logic        write_lms_owned,
  input  logic        core_in_reset,
  input  logic        write_busy,
  input  logic        adapt_enable
);

  // ==========================================================================
  // Packet layout
  // ==========================================================================

  localparam logic [2:0] BYTE_HEADER    = 3'd0;
  localparam logic [2:0] BYTE_ADDRESS   = 3'd1;
  localparam logic [2:0] BYTE_DATA_HIGH = 3'd2;
  localparam logic [2:0] BYTE_DATA_LOW  = 3'd3;
  localparam logic [2:0] BYTE_STATUS    = 3'd4;
  localparam logic [2:0] BYTE_TRAILER   = 3'd5;

  localparam logic [1:0] COMMAND_READ   = 2'd1;
  localparam logic [1:0] COMMAND_WRITE  = 2'd2;

  localparam logic [1:0] REASON_CORE_RESET = 2'd0;
  localparam logic [1:0] REASON_BUSY       = 2'd1;
  localparam logic [1:0] REASON_ADAPTING   = 2'd2;
  localparam logic [1:0] REASON_ADDRESS    = 2'd3;

  logic        synced;
  logic [2:0]  byte_index;
  logic        execute;
  logic [1:0]  command;
  logic [15:0] read_value;
  logic        read_ok;

  logic        framed;
  logic        header_done;
  logic [2:0]  header_hop;
  logic [7:0]  header_out;
  logic        refused;
  logic [1:0]  reason;
  logic [7:0]  status;
  logic [7:0]  byte_out;

  // A node out of reset reads nothing until its input has shown frame low
  assign framed = ring_in_frame & synced;

  // ==========================================================================
  // Byte position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      synced     <= 1'b0;
      byte_index <= BYTE_HEADER;
    end else if (!ring_in_frame) begin
      synced     <= 1'b1;
      byte_index <= BYTE_HEADER;
    end else if (synced && byte_index != BYTE_TRAILER) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // ==========================================================================
  // Header
  // ==========================================================================

  assign header_done = ring_in_data[7];
  assign header_hop  = ring_in_data[6:4];

  always_comb begin
    if (header_done)
      header_out = ring_in_data;
    else if (header_hop == 3'd0)
      header_out = {1'b1, ring_in_data[6:0]};
    else
      header_out = {1'b0, header_hop - 3'd1, ring_in_data[3:0]};
  end

  always_ff @(posedge clk) begin
    if (framed && byte_index == BYTE_HEADER) begin
      execute <= !header_done && header_hop == 3'd0;
      command <= ring_in_data[3:2];
    end
  end

  // ==========================================================================
  // Address and data capture
  // ==========================================================================

  assign read_address = ring_in_data;

  always_ff @(posedge clk) begin
    if (framed && byte_index == BYTE_ADDRESS) begin
      write_address <= ring_in_data;
      read_value    <= read_data;
      read_ok       <= read_known;
    end
    if (framed && byte_index == BYTE_DATA_HIGH)
      write_data[15:8] <= ring_in_data;
    if (framed && byte_index == BYTE_DATA_LOW)
      write_data[7:0] <= ring_in_data;
  end

  // ==========================================================================
  // Refusal rules
  // ==========================================================================

  always_comb begin
    refused = 1'b1;
    reason  = REASON_ADDRESS;
    if (command == COMMAND_READ) begin
      refused = !read_ok;
    end else if (command == COMMAND_WRITE) begin
      if (core_in_reset) begin
        reason = REASON_CORE_RESET;
      end else if (write_busy) begin
        reason = REASON_BUSY;
      end else if (write_lms_owned && adapt_enable) begin
        reason = REASON_ADAPTING;
      end else if (write_known) begin
        refused = 1'b0;
      end
    end
  end

  assign status = refused ? {4'd0, reason, 2'b10} : 8'h01;

  assign write_enable = framed && byte_index == BYTE_STATUS && execute
                        && command == COMMAND_WRITE && !refused;

  // ==========================================================================
  // Outgoing byte
  // ==========================================================================

  always_comb begin
    byte_out = ring_in_data;
    case (byte_index)
      BYTE_HEADER: begin
        byte_out = header_out;
      end
      BYTE_DATA_HIGH: begin
        if (execute && command == COMMAND_READ)
          byte_out = read_value[15:8];
      end
      BYTE_DATA_LOW: begin
        if (execute && command == COMMAND_READ)
          byte_out = read_value[7:0];
      end
      BYTE_STATUS: begin
        if (execute)
          byte_out = status;
      end
      default: begin
        byte_out = ring_in_data;
      end
    endcase
  end

  // Data is driven low whenever the frame is low, so dropped bytes leave nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= framed;
      ring_out_data  <= framed ? byte_out : 8'd0;
    end
  end

endmodule
