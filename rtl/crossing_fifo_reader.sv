// Read side of the crossing FIFO with its half of the reset handshake.
module crossing_fifo_reader
  import usb4_decode_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  write_request,      // writer flag, rx domain
  input  logic [4:0]            write_gray,         // write pointer, rx domain
  output logic                  read_request,       // reader flag, to the rx domain
  output logic                  ram_read_enable,
  output logic [4:0]            ram_read_address,
  input  logic [FIFO_WIDTH-1:0] ram_read_data,
  output logic                  read_valid,
  output logic [FIFO_WIDTH-1:0] read_data,
  output logic                  read_break
);

  typedef enum logic [1:0] {
    READ_RUN,
    READ_WAIT_HIGH,
    READ_WAIT_LOW
  } read_state_t;

  read_state_t state;
  read_state_t state_next;
  logic        write_request_seen;
  logic [4:0]  write_gray_seen;
  logic [1:0]  low_count;             // cycles since read_request fell, saturating
  logic        read_fire;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic        read_pending;
  logic [2:0]  reset_history;         // last three samples of reset
  logic        reset_held;
  logic        break_pending;

  // WRITER SYNCHRONIZERS
  sync_2ff #(
    .WIDTH (1)
  ) u_write_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (write_request),
    .data_out (write_request_seen)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  // HANDSHAKE
  // The reader leaves only after the writer flag was seen high and then low,
  // so the write pointer it resumes from is the writer's cleared one.
  always_comb begin
    case (state)
      READ_RUN: begin
        if (write_request_seen) begin
          state_next = READ_WAIT_LOW;
        end else if (reset) begin
          state_next = READ_WAIT_HIGH;
        end else begin
          state_next = READ_RUN;
        end
      end
      READ_WAIT_HIGH: begin
        if (write_request_seen) begin
          state_next = READ_WAIT_LOW;
        end else begin
          state_next = READ_WAIT_HIGH;
        end
      end
      READ_WAIT_LOW: begin
        if (read_request && !write_request_seen && !reset) begin
          state_next = READ_RUN;
        end else begin
          state_next = READ_WAIT_LOW;
        end
      end
      default: begin
        state_next = READ_WAIT_HIGH;
      end
    endcase
  end

  // A new flag waits until the last one has been low for four cycles, longer than
  // an rx_clk period, so the writer never misses a fall and waits for ever.
  // Four cycles of reset also prove this, and give the flag a known value from power-up.
  assign reset_held = reset && (reset_history == 3'b111);

  always_ff @(posedge clk) begin
    state         <= state_next;
    reset_history <= {reset_history[1:0], reset};
    read_request  <= (state_next != READ_RUN) && (read_request || reset_held || (low_count == 2'd3));
    if (read_request) begin
      low_count <= 2'd0;
    end else if (low_count != 2'd3) begin
      low_count <= low_count + 2'd1;
    end
  end

  // READ POINTER
  // Reset is left out of read_fire to keep it off the pointer path. A read in the
  // first reset cycle is dropped at read_valid, and the pointer clears through state_next.
  assign read_fire = (state == READ_RUN) && !write_request_seen && (write_gray_seen != read_gray);

  always_comb begin
    if (state_next != READ_RUN) begin
      read_pointer_next = '0;
    end else begin
      read_pointer_next = read_pointer + {4'd0, read_fire};
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= read_pointer_next;
    read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
  end

  assign ram_read_enable = read_fire;
  assign ram_read_address = read_pointer;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_pending <= read_fire;
    read_valid   <= read_pending && !reset;
    read_data    <= ram_read_data;
  end

  // BREAK
  // The break leaves one cycle after the last word read before the cut.
  always_ff @(posedge clk) begin
    break_pending <= !reset && (reset_history[0] || ((state == READ_RUN) && write_request_seen));
    read_break    <= break_pending && !reset;
  end

endmodule
