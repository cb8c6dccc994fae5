// Path state and statistics of one direction, read and rewritten by every context operation.
module path_context
  import usb4_decode_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // PARSER OPERATIONS
  input  logic         op_valid,
  input  logic         op_config,
  input  logic [9:0]   op_hopid,
  input  logic [31:0]  op_header,
  input  logic [31:0]  op_payload,
  input  logic [47:0]  op_time,

  // CONFIGURATION ACCESSES
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [9:0]   access_hopid,
  input  logic [191:0] access_wdata,      // {statistics, state}
  output logic         access_ready,
  output logic         access_resp_valid,
  output logic [191:0] access_rdata,

  // RESULTS
  output logic         result_valid,
  output logic [127:0] result_state,
  output logic         clear_busy
);

  localparam logic [1:0] OPERATION_PACKET = 2'd0;
  localparam logic [1:0] OPERATION_CONFIG = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;
  localparam logic [1:0] OPERATION_WRITE = 2'd3;
  localparam int BANK_COUNT = 4;
  localparam int QUEUE_DEPTH = 2;
  localparam int RETIME_STAGES = CONTEXT_LATENCY - 1;

  // SLOT TOGGLE
  // Reads are issued on the edge that ends an issue cycle and write-backs on the edge that
  // ends the following update cycle, so a bank port never sees both on one edge.
  logic issue_cycle_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_cycle_q <= 1'b0;
    end else begin
      issue_cycle_q <= !issue_cycle_q;
    end
  end

  // CLEAR AFTER RESET
  logic       clearing_q;
  logic [7:0] clear_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing_q <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing_q;

  // OPERATION FIELDS
  // A packet keeps {time, length, PDF}. A path configuration keeps {active, credits, flags,
  // adapter} in the low 21 bits, where it never meets the packet fields.
  logic [59:0] op_data;
  logic        arrival_tag_q;   // toggles with every parser operation

  assign op_data[59:21] = op_time[47:9];
  assign op_data[20:0] = op_config ? op_payload[30:10] : {op_time[8:0], op_header[15:8], op_header[31:28]};

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_tag_q <= 1'b0;
    end else if (op_valid) begin
      arrival_tag_q <= !arrival_tag_q;
    end
  end

  // ACCESS REGISTER
  logic         access_ready_q;
  logic         access_pending_q;   // taken, not yet issued
  logic         access_busy_q;      // taken, not yet answered
  logic         access_write_q;
  logic [9:0]   access_hopid_q;
  logic [191:0] access_wdata_q;
  logic         access_taken;
  logic         access_answered;
  logic         issue_access;

  assign access_taken = access_valid && access_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_ready_q <= 1'b0;
      access_pending_q <= 1'b0;
      access_busy_q <= 1'b0;
    end else begin
      access_ready_q <= !access_busy_q && !clearing_q && !access_taken;
      if (access_taken) begin
        access_pending_q <= 1'b1;
      end else if (issue_access) begin
        access_pending_q <= 1'b0;
      end
      if (access_taken) begin
        access_busy_q <= 1'b1;
      end else if (access_answered) begin
        access_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_taken) begin
      access_write_q <= access_write;
      access_hopid_q <= access_hopid;
      access_wdata_q <= access_wdata;
    end
  end

  assign access_ready = access_ready_q;

  // HEADER QUEUE
  // Parser operations wait here in receive order. An operation that arrives in an issue cycle
  // with the queue empty goes straight to the issue register.
  logic [1:0]  queue_count_q;
  logic        queue_config_q [QUEUE_DEPTH];
  logic [9:0]  queue_hopid_q [QUEUE_DEPTH];
  logic [59:0] queue_data_q [QUEUE_DEPTH];
  logic        queue_tag_q [QUEUE_DEPTH];
  logic        queue_occupied;
  logic        issue_queue;
  logic        issue_input;
  logic        issue;
  logic        enqueue;
  logic        dequeue;
  logic        enqueue_head;
  logic        enqueue_tail;

  assign queue_occupied = queue_count_q != 2'd0;
  assign issue_queue = issue_cycle_q && queue_occupied;
  assign issue_input = issue_cycle_q && !queue_occupied && op_valid;
  assign issue_access = issue_cycle_q && !queue_occupied && !op_valid && access_pending_q;
  assign issue = issue_queue || issue_input || issue_access;

  assign enqueue = op_valid && !issue_input;
  assign dequeue = issue_queue;
  assign enqueue_head = enqueue && (queue_count_q == 2'd0 || (queue_count_q == 2'd1 && dequeue));
  assign enqueue_tail = enqueue && !enqueue_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q + 2'(enqueue) - 2'(dequeue);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_head) begin
      queue_config_q[0] <= op_config;
      queue_hopid_q[0] <= op_hopid;
      queue_data_q[0] <= op_data;
      queue_tag_q[0] <= arrival_tag_q;
    end else if (dequeue) begin
      queue_config_q[0] <= queue_config_q[1];
      queue_hopid_q[0] <= queue_hopid_q[1];
      queue_data_q[0] <= queue_data_q[1];
      queue_tag_q[0] <= queue_tag_q[1];
    end
    if (enqueue_tail) begin
      queue_config_q[1] <= op_config;
      queue_hopid_q[1] <= op_hopid;
      queue_data_q[1] <= op_data;
      queue_tag_q[1] <= arrival_tag_q;
    end
  end

  // ISSUE SELECT
  logic [1:0]  next_operation;
  logic [9:0]  next_hopid;
  logic [59:0] next_data;
  logic        next_tag;

  always_comb begin
    if (queue_occupied) begin
      next_operation = queue_config_q[0] ? OPERATION_CONFIG : OPERATION_PACKET;
      next_hopid = queue_hopid_q[0];
      next_data = queue_data_q[0];
      next_tag = queue_tag_q[0];
    end else if (op_valid) begin
      next_operation = op_config ? OPERATION_CONFIG : OPERATION_PACKET;
      next_hopid = op_hopid;
      next_data = op_data;
      next_tag = arrival_tag_q;
    end else begin
      next_operation = access_write_q ? OPERATION_WRITE : OPERATION_READ;
      next_hopid = access_hopid_q;
      next_data = op_data;
      next_tag = arrival_tag_q;
    end
  end

  // ISSUE REGISTER
  // Loaded at the end of each issue cycle and held through the read edge. The forward flag
  // marks an operation that reads before the write-back of the one issued one slot earlier
  // to the same entry lands.
  logic        issue_valid_q;
  logic [1:0]  issue_operation_q;
  logic [9:0]  issue_hopid_q;
  logic [59:0] issue_data_q;
  logic        issue_tag_q;
  logic        issue_forward_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
    end else if (issue_cycle_q) begin
      issue_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cycle_q) begin
      issue_operation_q <= next_operation;
      issue_hopid_q <= next_hopid;
      issue_data_q <= next_data;
      issue_tag_q <= next_tag;
      issue_forward_q <= issue_valid_q && next_hopid == issue_hopid_q;
    end
  end

  // UPDATE REGISTERS
  // The operation reaches these in its update cycle, together with its read data. Outside an
  // update the result register selects itself and holds, and during the clear nothing is
  // selected, so the result register writes zeros.
  logic                  update_active;
  logic [BANK_COUNT-1:0] bank_select_q;
  logic                  result_select_q;
  logic                  do_packet_q;
  logic                  do_config_q;
  logic                  do_activate_q;
  logic                  do_read_q;
  logic                  do_write_q;
  logic [9:0]            update_hopid_q;
  logic [59:0]           update_data_q;
  logic                  update_tag_q;

  assign update_active = issue_cycle_q && issue_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select_q <= '0;
      result_select_q <= 1'b0;
      do_packet_q <= 1'b0;
      do_config_q <= 1'b0;
      do_activate_q <= 1'b0;
      do_read_q <= 1'b0;
      do_write_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        bank_select_q[bank] <= update_active && !issue_forward_q && issue_hopid_q[9:8] == 2'(bank);
      end
      result_select_q <= !clearing_q && !(update_active && !issue_forward_q);
      do_packet_q <= update_active && issue_operation_q == OPERATION_PACKET;
      do_config_q <= update_active && issue_operation_q == OPERATION_CONFIG;
      do_activate_q <= update_active && issue_operation_q == OPERATION_CONFIG && issue_data_q[20];
      do_read_q <= update_active && issue_operation_q == OPERATION_READ;
      do_write_q <= update_active && issue_operation_q == OPERATION_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    update_hopid_q <= issue_hopid_q;
    update_data_q <= issue_data_q;
    update_tag_q <= issue_tag_q;
  end

  // BANKS
  logic [BANK_COUNT-1:0] bank_enable;
  logic                  bank_write;
  logic [7:0]            bank_address;
  logic                  write_back;
  logic [191:0]          bank_read_data [BANK_COUNT];
  logic [191:0]          result_q;

  assign write_back = do_packet_q || do_config_q || do_write_q;
  assign bank_write = clearing_q || !issue_cycle_q;
  assign bank_address = clearing_q ? clear_address_q : (issue_cycle_q ? next_hopid[7:0] : update_hopid_q[7:0]);

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    assign bank_enable[bank] = clearing_q || (issue && next_hopid[9:8] == 2'(bank)) || (write_back && update_hopid_q[9:8] == 2'(bank));

    context_bank u_bank (
      .clk         (clk),
      .reset       (reset),
      .ram_enable  (bank_enable[bank]),
      .ram_write   (bank_write),
      .ram_address (bank_address),
      .write_data  (result_q),
      .read_data   (bank_read_data[bank])
    );
  end

  // ENTRY SELECT AND FORWARD
  logic [191:0] entry;
  logic [127:0] state_old;
  logic [63:0]  statistics_old;

  always_comb begin
    entry = result_select_q ? result_q : '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      entry = entry | (bank_select_q[bank] ? bank_read_data[bank] : '0);
    end
  end

  assign state_old = entry[127:0];
  assign statistics_old = entry[191:128];

  // UPDATE
  logic [127:0] state_new;
  logic [63:0]  statistics_new;
  logic [7:0]   packet_length;

  assign packet_length = update_data_q[11:4];

  always_comb begin
    state_new = state_old;
    statistics_new = statistics_old;
    if (do_packet_q) begin
      state_new[27:24] = update_data_q[3:0];
      state_new[35:28] = packet_length;
      state_new[51:36] = state_old[51:36] + 16'd1;
      state_new[111:64] = update_data_q[59:12];
      statistics_new[39:0] = statistics_old[39:0] + 40'(packet_length);
      statistics_new[63:40] = statistics_old[63:40] + 24'd1;
    end
    if (do_config_q) begin
      state_new[0] = update_data_q[20];
      state_new[4:1] = update_data_q[3:0];
      state_new[12:5] = update_data_q[11:4];
      state_new[23:16] = update_data_q[19:12];
      state_new[51:36] = 16'd0;
    end
    if (do_activate_q) begin
      statistics_new = 64'd0;
    end
    if (do_write_q) begin
      state_new = access_wdata_q[127:0];
      statistics_new = access_wdata_q[191:128];
    end
  end

  // RESULT REGISTER
  // It feeds the write-back, the forward select and the access answer directly.
  logic result_from_op_q;   // holds a parser operation's result
  logic result_tag_q;

  always_ff @(posedge clk) begin
    result_q <= {statistics_new, state_new};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_from_op_q <= 1'b0;
    end else if (do_packet_q || do_config_q) begin
      result_from_op_q <= 1'b1;
    end else if (do_read_q || do_write_q) begin
      result_from_op_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_packet_q || do_config_q) begin
      result_tag_q <= update_tag_q;
    end
  end

  // ACCESS ANSWER
  logic access_resp_valid_q;

  assign access_answered = do_read_q || do_write_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_resp_valid_q <= 1'b0;
    end else begin
      access_resp_valid_q <= access_answered;
    end
  end

  assign access_resp_valid = access_resp_valid_q;
  assign access_rdata = result_q;

  // RESULT RETIMING
  // A result is registered 4 to 7 cycles after its operation arrived, depending on the slot
  // phase and the queue wait. The hold register takes the result register at every result
  // edge, so each result stays available in one of the two for the four cycles that cover
  // every wait, and the operation's tag picks the one that holds it.
  logic [RETIME_STAGES-1:0] valid_delay_q;
  logic [RETIME_STAGES-1:0] tag_delay_q;
  logic [127:0]             hold_state_q;
  logic                     result_current;
  logic                     result_valid_q;
  logic [127:0]             result_state_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay_q <= '0;
      result_valid_q <= 1'b0;
    end else begin
      valid_delay_q <= {valid_delay_q[RETIME_STAGES-2:0], op_valid};
      result_valid_q <= valid_delay_q[RETIME_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_delay_q <= {tag_delay_q[RETIME_STAGES-2:0], arrival_tag_q};
    if (!issue_cycle_q) begin
      hold_state_q <= result_q[127:0];
    end
  end

  assign result_current = result_from_op_q && result_tag_q == tag_delay_q[RETIME_STAGES-1];

  always_ff @(posedge clk) begin
    result_state_q <= result_current ? result_q[127:0] : hold_state_q;
  end

  assign result_valid = result_valid_q;
  assign result_state = result_state_q;

`ifndef SYNTHESIS
  // SCHEDULE CHECKS
  logic hold_from_op_q;
  logic hold_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_from_op_q <= 1'b0;
    end else if (!issue_cycle_q) begin
      hold_from_op_q <= result_from_op_q;
      hold_tag_q <= result_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(enqueue && queue_count_q == 2'(QUEUE_DEPTH) && !dequeue))
        else $error("path_context: header queue overflow");
      assert (!(op_valid && clearing_q))
        else $error("path_context: operation during the context clear");
      assert (!(access_taken && clearing_q))
        else $error("path_context: access taken during the context clear");
      assert (!valid_delay_q[RETIME_STAGES-1] || result_current || (hold_from_op_q && hold_tag_q == tag_delay_q[RETIME_STAGES-1]))
        else $error("path_context: result not ready at its fixed cycle");
    end
  end
`endif

endmodule
