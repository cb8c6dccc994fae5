// Configuration port executing command packets on registers, the time base and the path contexts.
module config_port
  import usb4_decode_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_async_n,     // core_rst_n port, gates cfg_ready

  input  logic         cfg_valid,
  input  logic         cfg_last,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  output logic         cfg_resp_valid,
  output logic [31:0]  cfg_resp_data,

  input  logic         clear_busy,
  input  logic [7:0]   status,
  input  logic [47:0]  time_now,

  output logic         reg_write,
  output logic         reg_read,
  output logic [15:0]  reg_address,
  output logic [31:0]  reg_wdata,
  input  logic         reg_rvalid,
  input  logic [31:0]  reg_rdata,

  output logic         time_load_valid,
  output logic [47:0]  time_load_value,
  output logic [15:0]  sb_divider,

  output logic         dn_access_valid,
  output logic         dn_access_write,
  output logic [9:0]   dn_access_hopid,
  output logic [191:0] dn_access_wdata,
  input  logic         dn_access_ready,
  input  logic         dn_access_resp_valid,
  input  logic [191:0] dn_access_rdata,

  output logic         up_access_valid,
  output logic         up_access_write,
  output logic [9:0]   up_access_hopid,
  output logic [191:0] up_access_wdata,
  input  logic         up_access_ready,
  input  logic         up_access_resp_valid,
  input  logic [191:0] up_access_rdata
);

  localparam logic [3:0] COMMAND_REG_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_REG_READ = 4'h2;
  localparam logic [3:0] COMMAND_CONTEXT_WRITE = 4'h3;
  localparam logic [3:0] COMMAND_CONTEXT_READ = 4'h4;

  localparam int CONTEXT_BEATS = 6;

  // Trigger registers of the largest accepted unit count, all answered by the trigger array.
  localparam int TRIGGER_LIMIT = 24;
  localparam logic [15:0] TRIGGER_END = REG_TRIGGER_BASE + 16'(16 * TRIGGER_LIMIT);

  typedef enum logic [2:0] {
    STATE_COMMAND,                        // next beat is a command
    STATE_DATA,                           // data beats of a write command
    STATE_DISCARD,                        // bad packet, beats dropped up to cfg_last
    STATE_READ,                           // register read of the taken command
    STATE_BUS_READ,                       // waiting for the trigger array
    STATE_ACCESS,                         // context access offered
    STATE_ACCESS_WAIT,                    // waiting for the context answer
    STATE_RESPOND                         // context read data beats
  } port_state_t;

  port_state_t state;
  port_state_t state_next;

  logic         ready_q;
  logic         beat_taken;
  logic [3:0]   command_code;             // of the packet in progress
  logic [15:0]  command_field;            // address, or direction and HopID
  logic [2:0]   beats_left;
  logic [31:0]  beat_data;                // cfg_data of the cycle before
  logic         shift_beat;               // beat_data is a taken data beat
  logic [191:0] beat_buffer;              // write data in, context read data out
  logic         execute_write;
  logic         execute_write_q;          // beat_data is the data of a register write
  logic [31:0]  time_low;                 // staged low half of a time load
  logic [15:0]  time_high_capture;        // time base [47:32] at the last TIME_LO read
  logic         access_start;             // first cycle in STATE_ACCESS
  logic         access_start_up;
  logic         access_up;
  logic         access_write;
  logic         access_taken;
  logic         access_answered;
  logic [191:0] access_rdata;
  logic         address_in_triggers;
  logic [31:0]  local_read_value;

  // READY
  // cfg_ready falls with the raw reset so that no beat is taken at the first edge of a reset.
  assign cfg_ready = ready_q && reset_async_n;
  assign beat_taken = cfg_valid && ready_q;

  // PACKET SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      STATE_COMMAND: begin
        if (beat_taken) begin
          case (cfg_data[31:28])
            COMMAND_REG_READ: state_next = cfg_last ? STATE_READ : STATE_DISCARD;
            COMMAND_CONTEXT_READ: state_next = cfg_last ? STATE_ACCESS : STATE_DISCARD;
            COMMAND_REG_WRITE: state_next = cfg_last ? STATE_COMMAND : STATE_DATA;
            COMMAND_CONTEXT_WRITE: state_next = cfg_last ? STATE_COMMAND : STATE_DATA;
            default: state_next = cfg_last ? STATE_COMMAND : STATE_DISCARD;
          endcase
        end
      end
      STATE_DATA: begin
        if (beat_taken) begin
          if (beats_left != 3'd1) begin
            state_next = cfg_last ? STATE_COMMAND : STATE_DATA;
          end else if (!cfg_last) begin
            state_next = STATE_DISCARD;
          end else if (command_code == COMMAND_CONTEXT_WRITE) begin
            state_next = STATE_ACCESS;
          end else begin
            state_next = STATE_COMMAND;
          end
        end
      end
      STATE_DISCARD: begin
        if (beat_taken && cfg_last) begin
          state_next = STATE_COMMAND;
        end
      end
      STATE_READ: begin
        state_next = address_in_triggers ? STATE_BUS_READ : STATE_COMMAND;
      end
      STATE_BUS_READ: begin
        if (reg_rvalid) begin
          state_next = STATE_COMMAND;
        end
      end
      STATE_ACCESS: begin
        if (access_taken) begin
          state_next = STATE_ACCESS_WAIT;
        end
      end
      STATE_ACCESS_WAIT: begin
        if (access_answered) begin
          state_next = access_write ? STATE_COMMAND : STATE_RESPOND;
        end
      end
      STATE_RESPOND: begin
        if (beats_left == 3'd1) begin
          state_next = STATE_COMMAND;
        end
      end
      default: state_next = STATE_COMMAND;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_COMMAND;
      ready_q <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= !clear_busy && (state_next == STATE_COMMAND || state_next == STATE_DATA || state_next == STATE_DISCARD);
    end
  end

  // COMMAND FIELDS
  always_ff @(posedge clk) begin
    if (reset) begin
      command_code <= '0;
      command_field <= '0;
    end else if (state == STATE_COMMAND && beat_taken) begin
      command_code <= cfg_data[31:28];
      command_field <= cfg_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= '0;
    end else if (state == STATE_COMMAND && beat_taken) begin
      beats_left <= cfg_data[31:28] == COMMAND_CONTEXT_WRITE ? 3'(CONTEXT_BEATS) : 3'd1;
    end else if (state == STATE_DATA && beat_taken) begin
      beats_left <= beats_left - 3'd1;
    end else if (state == STATE_ACCESS_WAIT) begin
      beats_left <= 3'(CONTEXT_BEATS);
    end else if (state == STATE_RESPOND) begin
      beats_left <= beats_left - 3'd1;
    end
  end

  // BEAT BUFFER
  // Data beats are registered before they are used, to keep the input delay of cfg_data
  // away from the wide enables below.
  always_ff @(posedge clk) begin
    beat_data <= cfg_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_beat <= 1'b0;
    end else begin
      shift_beat <= state == STATE_DATA && beat_taken;
    end
  end

  // Data beats shift in at the top, so after six beats state[31:0] sits at the bottom.
  // A context read answer is loaded whole and shifts out at the bottom.
  assign access_rdata = access_up ? up_access_rdata : dn_access_rdata;

  always_ff @(posedge clk) begin
    if (shift_beat) begin
      beat_buffer <= {beat_data, beat_buffer[191:32]};
    end else if (state == STATE_ACCESS_WAIT && access_answered) begin
      beat_buffer <= access_rdata;
    end else if (state == STATE_RESPOND) begin
      beat_buffer <= {32'd0, beat_buffer[191:32]};
    end
  end

  // REGISTER WRITES
  assign execute_write = state == STATE_DATA && beat_taken && cfg_last && beats_left == 3'd1 && command_code == COMMAND_REG_WRITE;
  assign address_in_triggers = command_field >= REG_TRIGGER_BASE && command_field < TRIGGER_END;

  always_ff @(posedge clk) begin
    if (reset) begin
      execute_write_q <= 1'b0;
      time_load_valid <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      execute_write_q <= execute_write;
      time_load_valid <= execute_write && command_field == REG_TIME_HI;
      reg_write <= execute_write && address_in_triggers;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sb_divider <= SB_DIVIDER_RESET;
      time_low <= '0;
    end else if (execute_write_q) begin
      if (command_field == REG_SB_DIVIDER) begin
        sb_divider <= beat_data[15:0];
      end
      if (command_field == REG_TIME_LO) begin
        time_low <= beat_data;
      end
    end
  end

  // Address and data hold through the pulse cycle, because the next command beat is taken at
  // its end at the earliest.
  assign reg_address = command_field;
  assign reg_wdata = beat_data;
  assign time_load_value = {beat_data[15:0], time_low};

  // REGISTER READS
  always_comb begin
    case (command_field)
      REG_ID: local_read_value = ID_VALUE;
      REG_STATUS: local_read_value = {24'd0, status};
      REG_TIME_LO: local_read_value = time_now[31:0];
      REG_TIME_HI: local_read_value = {16'd0, time_high_capture};
      REG_SB_DIVIDER: local_read_value = {16'd0, sb_divider};
      default: local_read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      time_high_capture <= '0;
      reg_read <= 1'b0;
    end else begin
      reg_read <= state == STATE_READ && address_in_triggers;
      if (state == STATE_READ && command_field == REG_TIME_LO) begin
        time_high_capture <= time_now[47:32];
      end
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_resp_valid <= 1'b0;
      cfg_resp_data <= '0;
    end else begin
      cfg_resp_valid <= 1'b0;
      if (state == STATE_READ && !address_in_triggers) begin
        cfg_resp_valid <= 1'b1;
        cfg_resp_data <= local_read_value;
      end else if (state == STATE_BUS_READ && reg_rvalid) begin
        cfg_resp_valid <= 1'b1;
        cfg_resp_data <= reg_rdata;
      end else if (state == STATE_RESPOND) begin
        cfg_resp_valid <= 1'b1;
        cfg_resp_data <= beat_buffer[31:0];
      end
    end
  end

  // CONTEXT ACCESS
  // One access is outstanding at a time, and its answer is awaited for writes as well, so
  // the answers of the two directions never need to be told apart by order.
  assign access_taken = (dn_access_valid && dn_access_ready) || (up_access_valid && up_access_ready);
  assign access_answered = access_up ? up_access_resp_valid : dn_access_resp_valid;

  // The access is offered one cycle after the state enters STATE_ACCESS, when the last data
  // beat has reached the buffer.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_start <= 1'b0;
    end else begin
      access_start <= state != STATE_ACCESS && state_next == STATE_ACCESS;
    end
  end

  assign access_start_up = command_field[10];

  always_ff @(posedge clk) begin
    if (reset) begin
      dn_access_valid <= 1'b0;
      up_access_valid <= 1'b0;
    end else if (access_start) begin
      dn_access_valid <= !access_start_up;
      up_access_valid <= access_start_up;
    end else if (access_taken) begin
      dn_access_valid <= 1'b0;
      up_access_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_up <= 1'b0;
      access_write <= 1'b0;
    end else if (access_start) begin
      access_up <= access_start_up;
      access_write <= command_code == COMMAND_CONTEXT_WRITE;
    end
  end

  assign dn_access_write = access_write;
  assign up_access_write = access_write;
  assign dn_access_hopid = command_field[9:0];
  assign up_access_hopid = command_field[9:0];
  assign dn_access_wdata = beat_buffer;
  assign up_access_wdata = beat_buffer;

endmodule
