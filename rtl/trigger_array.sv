// Trigger units with the broadcast registers of both word streams and the register read collect.
module trigger_array
  import usb4_decode_pkg::*;
#(
  parameter int TRIGGER_COUNT = 16
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     dn_word_valid,
  input  logic [63:0]              dn_word_data,
  input  logic [3:0]               dn_word_kind,
  input  logic [2:0]               dn_word_offset,
  input  logic                     dn_op_valid,
  input  logic [31:0]              dn_op_header,
  input  logic                     dn_result_valid,
  input  logic [31:0]              dn_result_state,

  input  logic                     up_word_valid,
  input  logic [63:0]              up_word_data,
  input  logic [3:0]               up_word_kind,
  input  logic [2:0]               up_word_offset,
  input  logic                     up_op_valid,
  input  logic [31:0]              up_op_header,
  input  logic                     up_result_valid,
  input  logic [31:0]              up_result_state,

  input  logic                     reg_write,
  input  logic                     reg_read,
  input  logic [15:0]              reg_address,
  input  logic [31:0]              reg_wdata,

  output logic [TRIGGER_COUNT-1:0] hit,
  output logic                     reg_rvalid,
  output logic [31:0]              reg_rdata
);

  // The register map has room for the largest accepted unit count, and the array answers
  // the whole of it so that the configuration port needs no parameter.
  localparam int TRIGGER_LIMIT = 24;
  localparam logic [15:0] TRIGGER_END = REG_TRIGGER_BASE + 16'(16 * TRIGGER_LIMIT);

  if (TRIGGER_COUNT < 4 || TRIGGER_COUNT > TRIGGER_LIMIT) begin : g_count_check
    $error("TRIGGER_COUNT must be 4 to 24");
  end

  logic        dn_word_payload;
  logic        up_word_payload;

  // broadcast registers, O0 + 1 for ops and words, O0 + 9 for results
  logic        dn_word_valid_q;
  logic [63:0] dn_word_data_q;
  logic        dn_word_payload_q;
  logic [2:0]  dn_word_offset_q;
  logic        dn_op_valid_q;
  logic [31:0] dn_op_header_q;
  logic        dn_result_valid_q;
  logic [31:0] dn_result_state_q;
  logic        up_word_valid_q;
  logic [63:0] up_word_data_q;
  logic        up_word_payload_q;
  logic [2:0]  up_word_offset_q;
  logic        up_op_valid_q;
  logic [31:0] up_op_header_q;
  logic        up_result_valid_q;
  logic [31:0] up_result_state_q;

  logic [31:0] unit_rdata [TRIGGER_COUNT];
  logic [31:0] rdata_collect;
  logic        read_in_range;
  logic        read_pending;

  // PAYLOAD WORD KIND
  // A payload word is framed, not a header and of link kind data.
  assign dn_word_payload = dn_word_kind[3] && !dn_word_kind[2] && dn_word_kind[1:0] == KIND_DATA;
  assign up_word_payload = up_word_kind[3] && !up_word_kind[2] && up_word_kind[1:0] == KIND_DATA;

  // BROADCAST REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      dn_word_valid_q <= 1'b0;
      dn_op_valid_q <= 1'b0;
      dn_result_valid_q <= 1'b0;
      up_word_valid_q <= 1'b0;
      up_op_valid_q <= 1'b0;
      up_result_valid_q <= 1'b0;
    end else begin
      dn_word_valid_q <= dn_word_valid;
      dn_op_valid_q <= dn_op_valid;
      dn_result_valid_q <= dn_result_valid;
      up_word_valid_q <= up_word_valid;
      up_op_valid_q <= up_op_valid;
      up_result_valid_q <= up_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    dn_word_data_q <= dn_word_data;
    dn_word_payload_q <= dn_word_payload;
    dn_word_offset_q <= dn_word_offset;
    dn_op_header_q <= dn_op_header;
    dn_result_state_q <= dn_result_state;
    up_word_data_q <= up_word_data;
    up_word_payload_q <= up_word_payload;
    up_word_offset_q <= up_word_offset;
    up_op_header_q <= up_op_header;
    up_result_state_q <= up_result_state;
  end

  // UNITS
  for (genvar i = 0; i < TRIGGER_COUNT; i++) begin : u_unit
    trigger_unit #(
      .UNIT_INDEX (i)
    ) u_unit (
      .clk             (clk),
      .reset           (reset),
      .reg_write       (reg_write),
      .reg_read        (reg_read),
      .reg_address     (reg_address),
      .reg_wdata       (reg_wdata),
      .reg_rdata       (unit_rdata[i]),
      .dn_word_valid   (dn_word_valid_q),
      .dn_word_data    (dn_word_data_q),
      .dn_word_payload (dn_word_payload_q),
      .dn_word_offset  (dn_word_offset_q),
      .dn_op_valid     (dn_op_valid_q),
      .dn_op_header    (dn_op_header_q),
      .dn_result_valid (dn_result_valid_q),
      .dn_result_state (dn_result_state_q),
      .up_word_valid   (up_word_valid_q),
      .up_word_data    (up_word_data_q),
      .up_word_payload (up_word_payload_q),
      .up_word_offset  (up_word_offset_q),
      .up_op_valid     (up_op_valid_q),
      .up_op_header    (up_op_header_q),
      .up_result_valid (up_result_valid_q),
      .up_result_state (up_result_state_q),
      .hit             (hit[i])
    );
  end

  // READ COLLECT
  // Each unit registers its read data in the cycle after reg_read and drives zero otherwise.
  assign read_in_range = reg_read && reg_address >= REG_TRIGGER_BASE && reg_address < TRIGGER_END;

  always_comb begin
    rdata_collect = '0;
    for (int i = 0; i < TRIGGER_COUNT; i++) begin
      rdata_collect = rdata_collect | unit_rdata[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      read_pending <= read_in_range;
      reg_rvalid <= read_pending;
      reg_rdata <= rdata_collect;
    end
  end

endmodule
