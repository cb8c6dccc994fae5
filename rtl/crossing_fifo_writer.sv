// Write side of the crossing FIFO with its half of the reset handshake.
module crossing_fifo_writer (
  input  logic       clk,
  input  logic       reset,
  input  logic       write_valid,
  input  logic       read_request,        // reader flag, core domain
  output logic       write_request,       // writer flag, to the core domain
  output logic [4:0] write_gray,          // write pointer, to the core domain
  output logic       ram_write_enable,
  output logic [4:0] ram_write_address
);

  typedef enum logic [1:0] {
    WRITE_RUN,
    WRITE_WAIT_ACK,
    WRITE_HOLD,
    WRITE_RELEASE
  } write_state_t;

  write_state_t state;
  write_state_t state_next;
  logic         read_request_seen;
  logic         hold_done;
  logic         write_fire;
  logic [4:0]   write_pointer;
  logic [4:0]   write_pointer_next;

  // READER FLAG SYNCHRONIZER
  sync_2ff #(
    .WIDTH (1)
  ) u_read_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (read_request),
    .data_out (read_request_seen)
  );

  // HANDSHAKE
  // The pointer is held, not reset, until the reader has acknowledged, because a
  // cleared pointer seen by a running reader would expose stale entries.
  always_comb begin
    case (state)
      WRITE_RUN: begin
        if (reset || read_request_seen) begin
          state_next = WRITE_WAIT_ACK;
        end else begin
          state_next = WRITE_RUN;
        end
      end
      WRITE_WAIT_ACK: begin
        if (read_request_seen) begin
          state_next = WRITE_HOLD;
        end else begin
          state_next = WRITE_WAIT_ACK;
        end
      end
      WRITE_HOLD: begin
        if (hold_done && !reset) begin
          state_next = WRITE_RELEASE;
        end else begin
          state_next = WRITE_HOLD;
        end
      end
      // A reset here starts a new round at once, so a power-up state of RELEASE
      // cannot wait for a reader that is waiting for this flag.
      WRITE_RELEASE: begin
        if (reset) begin
          state_next = WRITE_WAIT_ACK;
        end else if (read_request_seen) begin
          state_next = WRITE_RELEASE;
        end else begin
          state_next = WRITE_RUN;
        end
      end
      default: begin
        state_next = WRITE_WAIT_ACK;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state         <= state_next;
    write_request <= (state_next == WRITE_WAIT_ACK) || (state_next == WRITE_HOLD);
    hold_done     <= (state == WRITE_HOLD);
  end

  // WRITE POINTER
  assign write_fire = (state == WRITE_RUN) && write_valid && !reset && !read_request_seen;

  // The cleared pointer stands two cycles in WRITE_HOLD before the flag falls,
  // so the reader's synchronizer shows zero before it sees the flag fall.
  always_comb begin
    if (state_next == WRITE_HOLD) begin
      write_pointer_next = '0;
    end else begin
      write_pointer_next = write_pointer + {4'd0, write_fire};
    end
  end

  always_ff @(posedge clk) begin
    write_pointer <= write_pointer_next;
    write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
  end

  // MEMORY WRITE PORT
  assign ram_write_enable = write_fire;
  assign ram_write_address = write_pointer;

endmodule
