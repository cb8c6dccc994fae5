// Trigger unit matching the header, path state and one payload word of every packet of its direction.
module trigger_unit
  import usb4_decode_pkg::*;
#(
  parameter int UNIT_INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,

  // register bus, straight from the array inputs
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,          // zero unless this unit answers a read

  // streams as registered once in the array
  input  logic        dn_word_valid,
  input  logic [63:0] dn_word_data,
  input  logic        dn_word_payload,    // data word of the open packet, header excluded
  input  logic [2:0]  dn_word_offset,
  input  logic        dn_op_valid,
  input  logic [31:0] dn_op_header,
  input  logic        dn_result_valid,
  input  logic [31:0] dn_result_state,
  input  logic        up_word_valid,
  input  logic [63:0] up_word_data,
  input  logic        up_word_payload,
  input  logic [2:0]  up_word_offset,
  input  logic        up_op_valid,
  input  logic [31:0] up_op_header,
  input  logic        up_result_valid,
  input  logic [31:0] up_result_state,

  output logic        hit
);

  // Slot a holds the packet whose op left the input register a + 1 cycles ago.
  // The unit input register is O0 + 2, so slot 9 is read at O0 + 12.
  localparam int SLOT_COUNT = 10;
  localparam int LAST_SLOT = SLOT_COUNT - 1;

  localparam logic [11:0] UNIT_PAGE = REG_TRIGGER_BASE[15:4] + 12'(UNIT_INDEX);

  localparam logic [3:0] OFFSET_CTRL = 4'h0;
  localparam logic [3:0] OFFSET_HEADER_VALUE = 4'h1;
  localparam logic [3:0] OFFSET_HEADER_MASK = 4'h2;
  localparam logic [3:0] OFFSET_STATE_VALUE = 4'h3;
  localparam logic [3:0] OFFSET_STATE_MASK = 4'h4;
  localparam logic [3:0] OFFSET_PAYLOAD_VALUE_LOW = 4'h5;
  localparam logic [3:0] OFFSET_PAYLOAD_VALUE_HIGH = 4'h6;
  localparam logic [3:0] OFFSET_PAYLOAD_MASK_LOW = 4'h7;
  localparam logic [3:0] OFFSET_PAYLOAD_MASK_HIGH = 4'h8;
  localparam logic [3:0] OFFSET_THRESHOLD = 4'h9;
  localparam logic [3:0] OFFSET_COUNT = 4'hA;

  // settings
  logic        enable;
  logic        direction;                 // 0 dn, 1 up
  logic [1:0]  payload_offset;            // j, word offset of the payload compare
  logic [31:0] header_value;
  logic [31:0] header_mask;
  logic [31:0] state_value;
  logic [31:0] state_mask;
  logic [63:0] payload_value;
  logic [63:0] payload_mask;
  logic [15:0] threshold;
  logic [15:0] count;

  logic        selected;
  logic        ctrl_write;
  logic        flush;                     // cycle after a CTRL write
  logic [31:0] read_value;

  // unit input register, O0 + 2 for ops and words, O0 + 10 for results
  logic        in_word_valid;
  logic [63:0] in_word_data;
  logic        in_word_payload;
  logic [2:0]  in_word_offset;
  logic        in_op_valid;
  logic [31:0] in_op_header;
  logic        in_result_valid;
  logic [31:0] in_result_state;

  logic        header_match;
  logic        payload_match;
  logic        state_match;
  logic        payload_mask_zero;
  logic        offset_zero;
  logic        word_at_offset;            // word j of the newest packet, j > 0
  logic        word_at_offset_match;

  logic [LAST_SLOT:0] slot_valid;
  logic [LAST_SLOT:0] slot_header;        // header condition
  logic [LAST_SLOT:0] slot_payload;       // payload word found and matched
  logic [LAST_SLOT:0] slot_pending;       // one hot, newest packet still waits for word j

  logic        state_match_q;             // O0 + 11
  logic        state_match_delayed;       // O0 + 12
  logic        decision_payload;
  logic        packet_match;
  logic        matched_q;                 // O0 + 13
  logic [15:0] threshold_less;            // THRESHOLD - 1, at least 0
  logic        threshold_reached;
  logic        fire;

  // REGISTER WRITES
  assign selected = reg_address[15:4] == UNIT_PAGE;
  assign ctrl_write = reg_write && selected && reg_address[3:0] == OFFSET_CTRL;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      direction <= 1'b0;
      payload_offset <= 2'd0;
      header_value <= '0;
      header_mask <= '0;
      state_value <= '0;
      state_mask <= '0;
      payload_value <= '0;
      payload_mask <= '0;
      threshold <= '0;
    end else if (reg_write && selected) begin
      case (reg_address[3:0])
        OFFSET_CTRL: begin
          enable <= reg_wdata[0];
          direction <= reg_wdata[1];
          payload_offset <= reg_wdata[3:2];
        end
        OFFSET_HEADER_VALUE: header_value <= reg_wdata;
        OFFSET_HEADER_MASK: header_mask <= reg_wdata;
        OFFSET_STATE_VALUE: state_value <= reg_wdata;
        OFFSET_STATE_MASK: state_mask <= reg_wdata;
        OFFSET_PAYLOAD_VALUE_LOW: payload_value[31:0] <= reg_wdata;
        OFFSET_PAYLOAD_VALUE_HIGH: payload_value[63:32] <= reg_wdata;
        OFFSET_PAYLOAD_MASK_LOW: payload_mask[31:0] <= reg_wdata;
        OFFSET_PAYLOAD_MASK_HIGH: payload_mask[63:32] <= reg_wdata;
        OFFSET_THRESHOLD: threshold <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // REGISTER READS
  always_comb begin
    case (reg_address[3:0])
      OFFSET_CTRL: read_value = {28'd0, payload_offset, direction, enable};
      OFFSET_HEADER_VALUE: read_value = header_value;
      OFFSET_HEADER_MASK: read_value = header_mask;
      OFFSET_STATE_VALUE: read_value = state_value;
      OFFSET_STATE_MASK: read_value = state_mask;
      OFFSET_PAYLOAD_VALUE_LOW: read_value = payload_value[31:0];
      OFFSET_PAYLOAD_VALUE_HIGH: read_value = payload_value[63:32];
      OFFSET_PAYLOAD_MASK_LOW: read_value = payload_mask[31:0];
      OFFSET_PAYLOAD_MASK_HIGH: read_value = payload_mask[63:32];
      OFFSET_THRESHOLD: read_value = {16'd0, threshold};
      OFFSET_COUNT: read_value = {16'd0, count};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || !(reg_read && selected)) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  // FLUSH
  // A CTRL write can change the direction or the offset under packets in flight, so every
  // packet the unit holds is dropped rather than matched on the settings of two directions.
  // The flush is registered to keep the bus decode off the wide clears.
  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
    end else begin
      flush <= ctrl_write;
    end
  end

  // UNIT INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      in_word_valid <= 1'b0;
      in_op_valid <= 1'b0;
      in_result_valid <= 1'b0;
    end else begin
      in_word_valid <= direction ? up_word_valid : dn_word_valid;
      in_op_valid <= direction ? up_op_valid : dn_op_valid;
      in_result_valid <= direction ? up_result_valid : dn_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word_data <= direction ? up_word_data : dn_word_data;
    in_word_payload <= direction ? up_word_payload : dn_word_payload;
    in_word_offset <= direction ? up_word_offset : dn_word_offset;
    in_op_header <= direction ? up_op_header : dn_op_header;
    in_result_state <= direction ? up_result_state : dn_result_state;
  end

  // COMPARES
  assign header_match = ((in_op_header ^ header_value) & header_mask) == '0;
  assign payload_match = ((in_word_data ^ payload_value) & payload_mask) == '0;
  assign state_match = ((in_result_state ^ state_value) & state_mask) == '0;
  assign payload_mask_zero = payload_mask == '0;
  assign offset_zero = payload_offset == 2'd0;

  // Only the newest packet can wait for its word j, because a header restarts the word offset.
  assign word_at_offset = in_word_valid && !offset_zero && in_word_offset == {1'b0, payload_offset};
  assign word_at_offset_match = word_at_offset && in_word_payload && payload_match;

  // PACKET SLOTS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      slot_valid <= '0;
      slot_header <= '0;
      slot_payload <= '0;
      slot_pending <= '0;
    end else begin
      slot_valid[0] <= in_op_valid;
      slot_header[0] <= in_op_valid && header_match;
      slot_payload[0] <= in_op_valid && offset_zero && payload_match;
      slot_pending[0] <= in_op_valid && !offset_zero;
      for (int a = 1; a < SLOT_COUNT; a++) begin
        slot_valid[a] <= slot_valid[a-1];
        slot_header[a] <= slot_header[a-1];
        slot_payload[a] <= slot_payload[a-1] || (slot_pending[a-1] && word_at_offset_match);
        slot_pending[a] <= slot_pending[a-1] && !word_at_offset && !in_op_valid;
      end
    end
  end

  // STATE CONDITION
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      state_match_q <= 1'b0;
      state_match_delayed <= 1'b0;
    end else begin
      state_match_q <= in_result_valid && state_match;
      state_match_delayed <= state_match_q;
    end
  end

  // DECISION
  // Word j may still reach the input register in the decision cycle, so it is taken from the
  // compare directly as well.
  assign decision_payload = slot_payload[LAST_SLOT] || (slot_pending[LAST_SLOT] && word_at_offset_match) || payload_mask_zero;
  assign packet_match = slot_valid[LAST_SLOT] && slot_header[LAST_SLOT] && decision_payload && state_match_delayed;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      matched_q <= 1'b0;
    end else begin
      matched_q <= packet_match;
    end
  end

  // OCCURRENCE COUNT
  // The match that brings COUNT + 1 to THRESHOLD fires. THRESHOLD - 1 is kept in a register
  // of its own so that the count loop holds only a compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_less <= '0;
    end else begin
      threshold_less <= threshold == '0 ? '0 : threshold - 16'd1;
    end
  end

  assign threshold_reached = count >= threshold_less;
  assign fire = matched_q && enable && threshold_reached;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      hit <= 1'b0;
    end else begin
      hit <= fire;
      if (flush || fire) begin
        count <= '0;
      end else if (matched_q && enable) begin
        count <= count + 16'd1;
      end
    end
  end

endmodule
