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
  output logic [31:0]  result_state,    // state[31:0], all that triggers and stamps use
  output logic         clear_busy
);

  localparam logic [1:0] OPERATION_PACKET = 2'd0;
  localparam logic [1:0] OPERATION_CONFIG = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;
  localparam logic [1:0] OPERATION_WRITE = 2'd3;
  localparam int BANK_COUNT = 4;
  localparam int ENTRY_WIDTH = 192;
  localparam int SLICE_COUNT = 8;
  localparam int SLICE_WIDTH = ENTRY_WIDTH / SLICE_COUNT;
  localparam int QUEUE_DEPTH = 2;
  localparam int RETIME_STAGES = CONTEXT_LATENCY - 1;

  // SLOT TOGGLE
  // The bank port registers take read requests at the end of issue cycles and write-backs at
  // the end of the cycles between them, so every macro reads on even edges and writes on odd
  // edges, and at most one operation issues per even edge. Separate copies of the toggle
  // enable the wide issue and hold registers, to keep the fanout of each copy low.
  logic issue_cycle_q;
  logic issue_load_q;
  logic hold_load_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_cycle_q <= 1'b0;
      issue_load_q <= 1'b0;
      hold_load_q <= 1'b1;
    end else begin
      issue_cycle_q <= !issue_cycle_q;
      issue_load_q <= !issue_load_q;
      hold_load_q <= !hold_load_q;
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

  // ACCESS PORT
  // An access stays offered with its fields held until it is taken, and it is taken only in its
  // own update cycle, so its write data comes straight from the port and needs no register here.
  logic       access_offered_q;   // offered in the previous cycle and not taken
  logic       access_issued_q;
  logic       access_write_q;
  logic [9:0] access_hopid_q;
  logic       access_ready_q;
  logic       access_pending;
  logic       access_taken;
  logic       issue_access;

  assign access_taken = access_valid && access_ready_q;
  assign access_pending = access_offered_q && !access_issued_q && !clearing_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_offered_q <= 1'b0;
      access_issued_q <= 1'b0;
    end else begin
      access_offered_q <= access_valid && !access_taken;
      if (issue_access) begin
        access_issued_q <= 1'b1;
      end else if (access_taken) begin
        access_issued_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    access_write_q <= access_write;
    access_hopid_q <= access_hopid;
  end

  // HEADER QUEUE
  // Parser operations wait here in receive order. An operation that arrives in an issue cycle
  // with the queue empty goes straight to the issue register. Two entries suffice because the
  // crossing delivers at most n + 1 words in any 2n cycles, so every operation issues in the
  // first or second issue cycle after it arrives, and only operations of the last three cycles
  // can be waiting, which is never more than two.
  logic [1:0]  queue_count_q;
  logic        queue_occupied_q;   // copy of queue_count_q != 0 for the wide issue select
  logic        queue_write_index_q;
  logic        queue_read_index_q;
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

  assign queue_occupied = queue_count_q != 2'd0;
  assign issue_queue = issue_cycle_q && queue_occupied;
  assign issue_input = issue_cycle_q && !queue_occupied && op_valid;
  assign issue_access = issue_cycle_q && !queue_occupied && !op_valid && access_pending;
  assign issue = issue_queue || issue_input || issue_access;

  assign enqueue = op_valid && !issue_input;
  assign dequeue = issue_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count_q <= 2'd0;
      queue_occupied_q <= 1'b0;
      queue_write_index_q <= 1'b0;
      queue_read_index_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + 2'(enqueue) - 2'(dequeue);
      queue_occupied_q <= queue_count_q + 2'(enqueue) - 2'(dequeue) != 2'd0;
      if (enqueue) begin
        queue_write_index_q <= !queue_write_index_q;
      end
      if (dequeue) begin
        queue_read_index_q <= !queue_read_index_q;
      end
    end
  end

  // Every arriving operation is written to the free entry, also one that goes straight to
  // issue, so the write enables do not wait for the issue decision.
  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (op_valid && queue_write_index_q == 1'(index)) begin
        queue_config_q[index] <= op_config;
        queue_hopid_q[index] <= op_hopid;
        queue_data_q[index] <= op_data;
        queue_tag_q[index] <= arrival_tag_q;
      end
    end
  end

  // ISSUE SELECT
  // The forward compare is made against each source before the select, which keeps it off
  // the path through the wide select.
  logic        issue_valid_q;
  logic [1:0]  issue_operation_q;
  logic [9:0]  issue_hopid_q;
  logic [59:0] issue_data_q;
  logic        issue_tag_q;
  logic        issue_forward_q;
  logic [1:0]  next_operation;
  logic [9:0]  next_hopid;
  logic [59:0] next_data;
  logic        next_tag;
  logic        next_forward;
  logic        queue_match;
  logic        input_match;
  logic        access_match;

  assign queue_match = queue_hopid_q[queue_read_index_q] == issue_hopid_q;
  assign input_match = op_hopid == issue_hopid_q;
  assign access_match = access_hopid_q == issue_hopid_q;

  always_comb begin
    if (queue_occupied_q) begin
      next_operation = queue_config_q[queue_read_index_q] ? OPERATION_CONFIG : OPERATION_PACKET;
      next_hopid = queue_hopid_q[queue_read_index_q];
      next_data = queue_data_q[queue_read_index_q];
      next_tag = queue_tag_q[queue_read_index_q];
      next_forward = queue_match;
    end else if (op_valid) begin
      next_operation = op_config ? OPERATION_CONFIG : OPERATION_PACKET;
      next_hopid = op_hopid;
      next_data = op_data;
      next_tag = arrival_tag_q;
      next_forward = input_match;
    end else begin
      next_operation = access_write_q ? OPERATION_WRITE : OPERATION_READ;
      next_hopid = access_hopid_q;
      next_data = op_data;
      next_tag = arrival_tag_q;
      next_forward = access_match;
    end
  end

  // ISSUE REGISTER
  // Loaded at the end of each issue cycle and held through the read edge. The forward flag
  // marks an operation that reads before the write-back of the one issued one slot earlier
  // to the same entry lands.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
    end else if (issue_cycle_q) begin
      issue_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load_q) begin
      issue_operation_q <= next_operation;
      issue_hopid_q <= next_hopid;
      issue_data_q <= next_data;
      issue_tag_q <= next_tag;
      issue_forward_q <= issue_valid_q && next_forward;
    end
  end

  // UPDATE REGISTERS
  // The operation reaches these in its update cycle, together with its read data. Outside an
  // update the result register selects itself and holds, and during the clear nothing is
  // selected, so the result register writes zeros. The entry selects start the longest path
  // and are kept once per slice of the entry to keep their fanout low.
  logic                   update_active;
  logic                   bank_hit [BANK_COUNT];
  logic [BANK_COUNT-1:0]  bank_select_q [SLICE_COUNT];
  logic [SLICE_COUNT-1:0] result_select_q;
  logic                   do_packet_q;
  logic                   do_config_q;
  logic                   do_activate_q;
  logic                   do_read_q;
  logic                   do_write_q;
  logic [9:0]             update_hopid_q;
  logic [59:0]            update_data_q;
  logic                   update_tag_q;

  assign update_active = issue_cycle_q && issue_valid_q;

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_hit
    assign bank_hit[bank] = update_active && !issue_forward_q && issue_hopid_q[9:8] == 2'(bank);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        bank_select_q[slice] <= '0;
      end
      result_select_q <= '0;
      do_packet_q <= 1'b0;
      do_config_q <= 1'b0;
      do_activate_q <= 1'b0;
      do_read_q <= 1'b0;
      do_write_q <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
          bank_select_q[slice][bank] <= bank_hit[bank];
        end
        result_select_q[slice] <= !clearing_q && !(update_active && !issue_forward_q);
      end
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
  logic [BANK_COUNT-1:0]  bank_enable;
  logic                   bank_write;
  logic [7:0]             bank_address;
  logic                   write_back;
  logic [ENTRY_WIDTH-1:0] bank_read_data [BANK_COUNT];
  logic [ENTRY_WIDTH-1:0] result_q;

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
  logic [ENTRY_WIDTH-1:0] entry;
  logic [127:0] state_old;
  logic [63:0]  statistics_old;

  always_comb begin
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      entry[slice*SLICE_WIDTH +: SLICE_WIDTH] = result_select_q[slice] ? result_q[slice*SLICE_WIDTH +: SLICE_WIDTH] : '0;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        if (bank_select_q[slice][bank]) begin
          entry[slice*SLICE_WIDTH +: SLICE_WIDTH] = entry[slice*SLICE_WIDTH +: SLICE_WIDTH] | bank_read_data[bank][slice*SLICE_WIDTH +: SLICE_WIDTH];
        end
      end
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
      state_new = access_wdata[127:0];
      statistics_new = access_wdata[191:128];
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

  always_ff @(posedge clk) begin
    if (reset) begin
      access_ready_q <= 1'b0;
      access_resp_valid_q <= 1'b0;
    end else begin
      access_ready_q <= update_active && issue_operation_q[1];
      access_resp_valid_q <= access_ready_q;
    end
  end

  assign access_ready = access_ready_q;
  assign access_resp_valid = access_resp_valid_q;
  assign access_rdata = result_q;

  // RESULT RETIMING
  // A result is registered 4 to 7 cycles after its operation arrived, depending on the slot
  // phase and the queue wait. The hold register copies the result register at every result
  // edge, so a result stays in one of the two for the four cycles that cover every wait.
  // The arrival tag of the operation that is due picks the one that holds it.
  logic [RETIME_STAGES-1:0] valid_delay_q;
  logic [RETIME_STAGES-1:0] tag_delay_q;
  logic [31:0]              hold_state_q;
  logic                     result_current;
  logic                     result_valid_q;
  logic [31:0]              result_state_q;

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
    if (hold_load_q) begin
      hold_state_q <= result_q[31:0];
    end
  end

  assign result_current = result_from_op_q && result_tag_q == tag_delay_q[RETIME_STAGES-1];

  always_ff @(posedge clk) begin
    result_state_q <= result_current ? result_q[31:0] : hold_state_q;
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
    end else if (hold_load_q) begin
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
      assert (!(access_valid && clearing_q))
        else $error("path_context: access offered during the context clear");
      assert (!access_offered_q || (access_valid && access_write == access_write_q && access_hopid == access_hopid_q))
        else $error("path_context: access withdrawn or changed before it was taken");
      assert (!valid_delay_q[RETIME_STAGES-1] || result_current || (hold_from_op_q && hold_tag_q == tag_delay_q[RETIME_STAGES-1]))
        else $error("path_context: result not ready at its fixed cycle");
    end
  end
`endif

endmodule
