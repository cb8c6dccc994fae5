// Sideband wire decoder for characters, transactions and the lane initialization state.
module sideband_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        wire_async,         // raw port, idles high
  input  logic [15:0] divider,
  output logic        event_valid,
  output logic [1:0]  event_code,
  output logic [7:0]  event_data,
  output logic [2:0]  state
);

  localparam logic [7:0] CHAR_DLE = 8'hFE;
  localparam logic [7:0] CHAR_STX = 8'h02;
  localparam logic [7:0] CHAR_ETX = 8'h03;

  localparam logic [1:0] EVENT_DATA = 2'd0;
  localparam logic [1:0] EVENT_START = 2'd1;
  localparam logic [1:0] EVENT_END = 2'd2;
  localparam logic [1:0] EVENT_ERROR = 2'd3;

  localparam logic [7:0] TYPE_TRAINING = 8'h01;
  localparam logic [7:0] TYPE_ACTIVE = 8'h02;
  localparam logic [7:0] TYPE_LOW_POWER = 8'h03;

  localparam logic [2:0] LANE_DISCONNECTED = 3'd0;
  localparam logic [2:0] LANE_CONNECTED = 3'd1;
  localparam logic [2:0] LANE_TRAINING = 3'd2;
  localparam logic [2:0] LANE_ACTIVE = 3'd3;
  localparam logic [2:0] LANE_LOW_POWER = 3'd4;

  // samples of 20 and 16 bit times, 8 ticks a bit
  localparam logic [7:0] DISCONNECT_SAMPLES = 8'd160;
  localparam logic [7:0] CONNECT_SAMPLES = 8'd128;

  typedef enum logic [1:0] {
    FRAME_OUTSIDE,
    FRAME_OUTSIDE_DLE,
    FRAME_INSIDE,
    FRAME_INSIDE_DLE
  } frame_state_t;

  logic        wire_sync;
  logic [15:0] tick_count;
  logic        tick_next;
  logic        tick;                      // one cycle in divider + 1

  logic        receiving;
  logic [2:0]  phase;                     // ticks within a bit, sample point at 7
  logic [3:0]  bit_index;                 // 0 start, 1 to 8 data, 9 stop
  logic [7:0]  shift;
  logic        sample_point;
  logic        char_valid;
  logic        framing_error;

  frame_state_t frame;
  logic [7:0]  byte_count;
  logic [7:0]  type_byte;                 // first data byte of the transaction
  logic        type_seen;

  logic        data_byte;
  logic [7:0]  data_value;
  logic [7:0]  count_next;
  logic        transaction_end;
  logic        transaction_error;

  logic        done_valid;                // transaction ended without error, with the event
  logic        done_typed;
  logic [7:0]  done_type;

  logic [7:0]  run_count;                 // consecutive equal samples, saturating
  logic [7:0]  run_next;
  logic        run_level;
  logic        disconnect;
  logic        connect;

  // SYNCHRONIZER
  sync_2ff #(
    .WIDTH       (1),
    .SYNC_RESET  (1'b1),
    .RESET_VALUE (1'b1)
  ) u_wire_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (wire_async),
    .data_out (wire_sync)
  );

  // SAMPLING TICK
  // The compare is an upper bound, so a divider lowered under the count does not wait for a wrap.
  assign tick_next = tick_count >= divider;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick_count <= tick_next ? 16'd0 : tick_count + 16'd1;
      tick <= tick_next;
    end
  end

  // CHARACTER RECEIVER
  assign sample_point = tick && receiving && phase == 3'd7;
  assign char_valid = sample_point && bit_index == 4'd9;
  assign framing_error = !wire_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
      phase <= '0;
      bit_index <= '0;
    end else if (tick) begin
      if (!receiving) begin
        receiving <= !wire_sync;
        phase <= 3'd4;
        bit_index <= '0;
      end else begin
        phase <= phase + 3'd1;
        if (phase == 3'd7) begin
          bit_index <= bit_index + 4'd1;
          if (bit_index == 4'd9 || (bit_index == 4'd0 && wire_sync)) begin
            receiving <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift <= '0;
    end else if (sample_point && bit_index != 4'd0 && bit_index != 4'd9) begin
      shift <= {wire_sync, shift[7:1]};
    end
  end

  // TRANSACTION DECODE
  assign data_byte = char_valid && !framing_error && ((frame == FRAME_INSIDE && shift != CHAR_DLE) || (frame == FRAME_INSIDE_DLE && shift == CHAR_DLE));
  assign data_value = shift;
  assign count_next = byte_count == 8'hFF ? byte_count : byte_count + 8'd1;
  assign transaction_end = char_valid && !framing_error && frame == FRAME_INSIDE_DLE && shift == CHAR_ETX;
  assign transaction_error = char_valid && (frame == FRAME_INSIDE || frame == FRAME_INSIDE_DLE) && (framing_error || (frame == FRAME_INSIDE_DLE && shift != CHAR_DLE && shift != CHAR_ETX));

  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= FRAME_OUTSIDE;
    end else if (char_valid) begin
      case (frame)
        FRAME_OUTSIDE: begin
          if (!framing_error && shift == CHAR_DLE) begin
            frame <= FRAME_OUTSIDE_DLE;
          end
        end
        FRAME_OUTSIDE_DLE: begin
          if (framing_error) begin
            frame <= FRAME_OUTSIDE;
          end else if (shift == CHAR_STX) begin
            frame <= FRAME_INSIDE;
          end else if (shift != CHAR_DLE) begin
            frame <= FRAME_OUTSIDE;
          end
        end
        FRAME_INSIDE: begin
          if (framing_error) begin
            frame <= FRAME_OUTSIDE;
          end else if (shift == CHAR_DLE) begin
            frame <= FRAME_INSIDE_DLE;
          end
        end
        default: begin
          if (!framing_error && shift == CHAR_DLE) begin
            frame <= FRAME_INSIDE;
          end else begin
            frame <= FRAME_OUTSIDE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_count <= '0;
      type_byte <= '0;
      type_seen <= 1'b0;
    end else if (char_valid && frame == FRAME_OUTSIDE_DLE) begin
      byte_count <= '0;
      type_seen <= 1'b0;
    end else if (data_byte) begin
      byte_count <= count_next;
      type_seen <= 1'b1;
      if (!type_seen) begin
        type_byte <= data_value;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      event_code <= '0;
      event_data <= '0;
    end else begin
      event_valid <= 1'b0;
      if (data_byte) begin
        event_valid <= 1'b1;
        event_code <= EVENT_DATA;
        event_data <= data_value;
      end else if (char_valid && !framing_error && frame == FRAME_OUTSIDE_DLE && shift == CHAR_STX) begin
        event_valid <= 1'b1;
        event_code <= EVENT_START;
        event_data <= CHAR_STX;
      end else if (transaction_end) begin
        event_valid <= 1'b1;
        event_code <= EVENT_END;
        event_data <= byte_count;
      end else if (transaction_error) begin
        event_valid <= 1'b1;
        event_code <= EVENT_ERROR;
        event_data <= shift;
      end
    end
  end

  // The state follows a transaction one cycle after its end event.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_typed <= 1'b0;
      done_type <= '0;
    end else begin
      done_valid <= transaction_end;
      done_typed <= type_seen;
      done_type <= type_byte;
    end
  end

  // WIRE LEVEL RUNS
  assign run_next = wire_sync != run_level ? 8'd1 : (run_count == 8'hFF ? run_count : run_count + 8'd1);
  assign disconnect = tick && !wire_sync && run_next >= DISCONNECT_SAMPLES;
  assign connect = tick && wire_sync && run_next >= CONNECT_SAMPLES;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_level <= 1'b1;
      run_count <= '0;
    end else if (tick) begin
      run_level <= wire_sync;
      run_count <= run_next;
    end
  end

  // LANE INITIALIZATION STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= LANE_DISCONNECTED;
    end else if (disconnect) begin
      state <= LANE_DISCONNECTED;
    end else if (connect && state == LANE_DISCONNECTED) begin
      state <= LANE_CONNECTED;
    end else if (done_valid && done_typed) begin
      if (done_type == TYPE_TRAINING && (state == LANE_CONNECTED || state == LANE_ACTIVE || state == LANE_LOW_POWER)) begin
        state <= LANE_TRAINING;
      end else if (done_type == TYPE_ACTIVE && state == LANE_TRAINING) begin
        state <= LANE_ACTIVE;
      end else if (done_type == TYPE_LOW_POWER && state == LANE_ACTIVE) begin
        state <= LANE_LOW_POWER;
      end
    end
  end

endmodule
