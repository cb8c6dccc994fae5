// Transport packet framing, header check and path-configuration decode of one direction.
module packet_parser
  import usb4_decode_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        drop,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_kind,
  input  logic        in_break,
  input  logic [47:0] time_now,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [3:0]  word_kind,
  output logic [2:0]  word_offset,
  output logic [47:0] word_time,
  output logic        op_valid,
  output logic        op_config,
  output logic [9:0]  op_hopid,
  output logic [31:0] op_header,
  output logic [31:0] op_payload,
  output logic [47:0] op_time,
  output logic        framed
);

  localparam logic [7:0] HEC_POLYNOMIAL = 8'h07;
  localparam logic [7:0] HEC_XOR = 8'h55;

  // Header bits [31:8] that feed each HEC bit, from the serial CRC of each single bit
  function automatic logic [7:0][23:0] hec_masks();
    logic [7:0][23:0] masks;
    logic [7:0] crc;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      crc = 8'd0;
      for (int i = 23; i >= 0; i--) begin
        if (crc[7] ^ (i == bit_index)) begin
          crc = {crc[6:0], 1'b0} ^ HEC_POLYNOMIAL;
        end else begin
          crc = {crc[6:0], 1'b0};
        end
      end
      for (int j = 0; j < 8; j++) begin
        masks[j][bit_index] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][23:0] HEC_MASKS = hec_masks();
  localparam logic [3:0] CONFIG_PDF = 4'h2;
  localparam logic [7:0] CONFIG_LENGTH = 8'd4;

  // FRAMED is bit 1 alone, so the framed output comes straight from the state register
  typedef enum logic [1:0] {
    HUNT = 2'b00,
    PENDING = 2'b01,
    FRAMED = 2'b10
  } state_t;

  // STAGE P0, HEADER CHECKS
  logic [7:0]  syndrome;               // zero for a good header
  logic [5:0]  rest;                   // packet words after the header word
  logic        check_valid_q;
  logic        check_drop_q;
  logic        check_break_q;
  logic [1:0]  check_kind_q;
  logic        check_zero_q;
  logic [7:0]  check_syndrome_q;
  logic        check_good;
  logic        check_config_q;
  logic [5:0]  check_rest_q;
  logic [63:0] check_data_q;
  logic [47:0] check_time_q;

  // STAGE P1, FRAMING
  state_t      state_q;
  state_t      state_next;
  logic [5:0]  count_q;                // data words left in the packet or candidate
  logic [5:0]  count_next;
  logic        count_zero;
  logic        check_data;
  logic        check_error;
  logic        header;
  logic        payload;
  logic        deliver;

  // OUTPUT REGISTERS
  logic        word_valid_q;
  logic [63:0] word_data_q;
  logic [3:0]  word_kind_q;
  logic [2:0]  word_offset_q;
  logic [47:0] word_time_q;
  logic        op_valid_q;
  logic        op_config_q;
  logic [9:0]  op_hopid_q;

  // HEC SYNDROME
  // The compare with zero waits for stage P1, so that stage P0 holds only the
  // XOR trees behind the crossing's read register.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      syndrome[j] = (^(in_data[31:8] & HEC_MASKS[j])) ^ HEC_XOR[j] ^ in_data[j];
    end
  end

  // PACKET WORDS AFTER THE HEADER WORD, (LENGTH + 3) / 8
  assign rest = {1'b0, in_data[15:11]} + {5'd0, (in_data[10:8] >= 3'd5)};

  // STAGE P0 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid_q <= 1'b0;
      check_drop_q <= 1'b0;
      check_break_q <= 1'b0;
      check_kind_q <= KIND_ERROR;
    end else begin
      check_valid_q <= in_valid;
      check_drop_q <= drop;
      check_break_q <= in_break;
      check_kind_q <= in_kind;
    end
  end

  always_ff @(posedge clk) begin
    check_zero_q <= (in_data == 64'd0);
    check_syndrome_q <= syndrome;
    check_config_q <= (in_data[31:28] == CONFIG_PDF) && (in_data[26:16] == 11'd0) && (in_data[15:8] == CONFIG_LENGTH);
    check_rest_q <= rest;
    check_data_q <= in_data;
    check_time_q <= time_now;
  end

  // FRAMING STATE MACHINE
  assign count_zero = (count_q == 6'd0);
  assign check_good = (check_syndrome_q == 8'd0);
  assign check_data = (check_kind_q == KIND_DATA);
  assign check_error = !check_data && (check_kind_q != KIND_ORDERED_SET);

  // A break takes effect ahead of the word that comes with it, because that
  // word is not contiguous with the stream before the break.
  always_comb begin
    state_next = state_q;
    count_next = count_q;
    header = 1'b0;
    payload = 1'b0;
    if (check_drop_q || check_break_q) begin
      state_next = HUNT;
      count_next = 6'd0;
    end
    if (check_valid_q && !check_drop_q) begin
      if (check_error) begin
        state_next = HUNT;
        count_next = 6'd0;
      end else if (check_data) begin
        if (!count_zero && !check_break_q) begin
          count_next = count_q - 6'd1;
          payload = (state_q == FRAMED);
        end else if (check_good) begin
          count_next = check_rest_q;
          if ((state_q == HUNT) || check_break_q) begin
            state_next = PENDING;
          end else begin
            state_next = FRAMED;
            header = 1'b1;
          end
        end else if (!check_zero_q || (state_q != FRAMED) || check_break_q) begin
          state_next = HUNT;
          count_next = 6'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= HUNT;
      count_q <= 6'd0;
    end else begin
      state_q <= state_next;
      count_q <= count_next;
    end
  end

  // OUTPUT WORD AND OPERATION
  assign deliver = check_valid_q && !check_drop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q <= 1'b0;
      word_kind_q <= {2'b00, KIND_ERROR};
      word_offset_q <= 3'd0;
      op_valid_q <= 1'b0;
      op_config_q <= 1'b0;
    end else begin
      word_valid_q <= deliver;
      word_kind_q <= {header || payload, header, check_kind_q};
      if (deliver) begin
        if (header) begin
          word_offset_q <= 3'd0;
        end else if (word_offset_q != 3'd7) begin
          word_offset_q <= word_offset_q + 3'd1;
        end
      end
      op_valid_q <= header;
      op_config_q <= header && check_config_q;
    end
  end

  always_ff @(posedge clk) begin
    word_data_q <= check_data_q;
    word_time_q <= check_time_q;
    if (check_config_q) begin
      op_hopid_q <= check_data_q[41:32];
    end else begin
      op_hopid_q <= check_data_q[25:16];
    end
  end

  assign word_valid = word_valid_q;
  assign word_data = word_data_q;
  assign word_kind = word_kind_q;
  assign word_offset = word_offset_q;
  assign word_time = word_time_q;
  assign op_valid = op_valid_q;
  assign op_config = op_config_q;
  assign op_hopid = op_hopid_q;
  assign op_header = word_data_q[31:0];
  assign op_payload = word_data_q[63:32];
  assign op_time = word_time_q;
  assign framed = state_q[1];

endmodule
