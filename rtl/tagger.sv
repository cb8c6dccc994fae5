// Fixed-latency delay line that stamps every word with its arrival time and path state.
module tagger
  import usb4_decode_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_kind,
  input  logic        result_valid,
  input  logic [15:0] result_stamp,
  input  logic [47:0] time_out,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [67:0] out_tag
);

  // A read passes the command register, the macro, the read register, the stamp
  // stage and the output register, so its arrival bit is due five cycles early.
  localparam int READ_STAGES = 5;
  localparam int DUE_LENGTH = TAGGER_LATENCY - READ_STAGES;
  localparam int QUEUE_DEPTH = 4;

  // ARRIVAL BITS
  logic [DUE_LENGTH-1:0] due_shift_q;
  logic                  read_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      due_shift_q <= '0;
    end else begin
      due_shift_q <= {due_shift_q[DUE_LENGTH-2:0], word_valid};
    end
  end

  assign read_due = due_shift_q[DUE_LENGTH-1];

  // WRITE QUEUE
  // Every word enters the queue and is written from its entry in the first cycle
  // that no read takes.
  logic [67:0] queue_word [QUEUE_DEPTH];
  logic [1:0]  queue_write_index_q;
  logic [1:0]  queue_read_index_q;
  logic [2:0]  queue_waiting_q;    // words still without a write cycle
  logic        queue_ready_q;      // at least one word waits
  logic        issue_write;
  logic [2:0]  queue_waiting_next;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue_word[queue_write_index_q] <= {word_kind, word_data};
    end
  end

  assign issue_write = queue_ready_q && !read_due;
  assign queue_waiting_next = queue_waiting_q + 3'(word_valid) - 3'(issue_write);

  // MEMORY COMMAND
  logic       ram_enable_q;
  logic       ram_write_q;
  logic [7:0] ram_address_q;
  logic [7:0] write_address_q;
  logic [7:0] read_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
      write_address_q <= '0;
      read_address_q <= '0;
    end else begin
      ram_enable_q <= read_due || issue_write;
      ram_write_q <= issue_write;
      if (issue_write) begin
        write_address_q <= write_address_q + 1'b1;
      end
      if (read_due) begin
        read_address_q <= read_address_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_address_q <= read_due ? read_address_q : write_address_q;
  end

  // QUEUE POINTERS
  // The read index moves when the head is actually written, one cycle after its issue.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_index_q <= '0;
      queue_read_index_q <= '0;
      queue_waiting_q <= '0;
      queue_ready_q <= 1'b0;
    end else begin
      if (word_valid) begin
        queue_write_index_q <= queue_write_index_q + 1'b1;
      end
      if (ram_write_q) begin
        queue_read_index_q <= queue_read_index_q + 1'b1;
      end
      queue_waiting_q <= queue_waiting_next;
      queue_ready_q <= queue_waiting_next != 3'd0;
    end
  end

  // DELAY MEMORY
  logic [67:0] ram_write_word;
  logic [67:0] ram_read_word;

  assign ram_write_word = queue_word[queue_read_index_q];

  sram_256x34 u_ram_lo (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (ram_write_word[33:0]),
    .read_data  (ram_read_word[33:0])
  );

  sram_256x34 u_ram_hi (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (ram_write_word[67:34]),
    .read_data  (ram_read_word[67:34])
  );

  // READ REGISTER
  logic        read_pending_q;   // macro read data is valid this cycle
  logic        read_valid_q;
  logic [67:0] read_word_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_pending_q <= ram_enable_q && !ram_write_q;
      read_valid_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= ram_read_word;
  end

  // STAMP LOOKUP
  // The head of the stamp FIFO is registered beside the word, because the 64-way
  // read leaves no time for the stamp choice in the same cycle.
  logic        header_leaving;
  logic [15:0] head_stamp;
  logic        stage_valid_q;
  logic [67:0] stage_word_q;
  logic [15:0] stage_head_stamp_q;

  assign header_leaving = read_valid_q && read_word_q[66];

  stamp_fifo #(
    .DEPTH (64),
    .WIDTH (16)
  ) u_stamps (
    .clk        (clk),
    .reset      (reset),
    .push       (result_valid),
    .push_stamp (result_stamp),
    .pop        (header_leaving),
    .head_stamp (head_stamp)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_word_q <= read_word_q;
    stage_head_stamp_q <= head_stamp;
  end

  // STAMP CHOICE
  logic [15:0] packet_stamp_q;
  logic [15:0] word_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_stamp_q <= '0;
    end else if (stage_valid_q && stage_word_q[66]) begin
      packet_stamp_q <= stage_head_stamp_q;
    end
  end

  always_comb begin
    if (!stage_word_q[67]) begin
      word_stamp = '0;
    end else if (stage_word_q[66]) begin
      word_stamp = stage_head_stamp_q;
    end else begin
      word_stamp = packet_stamp_q;
    end
  end

  // OUTPUT REGISTERS
  // Data and tag are held at zero between words and in reset, so the port is quiet.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q && !reset) begin
      out_data <= stage_word_q[63:0];
      out_tag <= {stage_word_q[67:64], word_stamp, time_out};
    end else begin
      out_data <= '0;
      out_tag <= '0;
    end
  end

`ifndef SYNTHESIS
  // SCHEDULE CHECKS
  logic [CONTEXT_LATENCY-1:0] header_history_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_history_q <= '0;
    end else begin
      header_history_q <= {header_history_q[CONTEXT_LATENCY-2:0], word_valid && word_kind[2]};
    end
  end

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      assert (queue_waiting_next + 3'(issue_write) <= 3'(QUEUE_DEPTH))
        else $error("tagger: write queue overflow");
      assert (!(read_due && write_address_q == read_address_q))
        else $error("tagger: word read before it was written");
      assert (!(issue_write && write_address_q + 8'd1 == read_address_q))
        else $error("tagger: delay memory overrun");
      assert (result_valid == header_history_q[CONTEXT_LATENCY-1])
        else $error("tagger: stamp not aligned with its header word");
    end
  end
`endif

endmodule
