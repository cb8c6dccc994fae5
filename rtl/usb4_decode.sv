// USB4 link decode and tunnel-state tracking, both directions of one link.
module usb4_decode
  import usb4_decode_pkg::*;
#(
  parameter int TRIGGER_COUNT = 24
) (
  // RECEIVE, WEST
  input  logic                     rx_clk,
  input  logic                     rx_rst_n,
  input  logic [32:0]              rx_dn_lane0,
  input  logic [32:0]              rx_dn_lane1,
  input  logic [32:0]              rx_up_lane0,
  input  logic [32:0]              rx_up_lane1,

  // CONFIGURATION, EAST
  input  logic                     cfg_valid,
  input  logic                     cfg_last,
  input  logic [31:0]              cfg_data,
  output logic                     cfg_ready,
  output logic                     cfg_resp_valid,
  output logic [31:0]              cfg_resp_data,

  // OUTPUT, EAST
  output logic                     out_dn_valid,
  output logic [63:0]              out_dn_data,
  output logic [67:0]              out_dn_tag,
  output logic                     out_up_valid,
  output logic [63:0]              out_up_data,
  output logic [67:0]              out_up_tag,
  output logic [TRIGGER_COUNT-1:0] out_trig_hit,
  output logic                     out_sb_dn_valid,
  output logic [1:0]               out_sb_dn_event,
  output logic [7:0]               out_sb_dn_data,
  output logic [2:0]               out_sb_dn_state,
  output logic                     out_sb_up_valid,
  output logic [1:0]               out_sb_up_event,
  output logic [7:0]               out_sb_up_data,
  output logic [2:0]               out_sb_up_state,

  // CORE CLOCK, SIDEBAND AND TEST, SOUTH
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     sb_dn,
  input  logic                     sb_up,
  input  logic                     scan_clk,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  // CLOCKS AND RESETS
  logic clk;
  logic rclk;
  logic reset;
  logic rx_reset;

  occ u_core_occ (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .reset_n   (core_rst_n),
    .clk_out   (clk)
  );

  occ u_rx_occ (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .reset_n   (rx_rst_n),
    .clk_out   (rclk)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  reset_sync u_rx_reset (
    .clk       (rclk),
    .reset_n   (rx_rst_n),
    .test_mode (test_mode),
    .reset     (rx_reset)
  );

  // Chains are stitched in layout, so the ports stay open in the RTL.
  assign scan_out = '0;

  // LANE FRONT ENDS
  logic [31:0] lane_word   [4];
  logic [1:0]  lane_kind   [4];
  logic        lane_first  [4];
  logic        lane_sync   [4];
  logic        lane_locked [4];

  lane_front_end u_dn_lane0 (
    .clk         (rclk),
    .reset       (rx_reset),
    .lane_bits   (rx_dn_lane0),
    .word        (lane_word[0]),
    .word_kind   (lane_kind[0]),
    .word_first  (lane_first[0]),
    .word_sync   (lane_sync[0]),
    .locked      (lane_locked[0])
  );

  lane_front_end u_dn_lane1 (
    .clk         (rclk),
    .reset       (rx_reset),
    .lane_bits   (rx_dn_lane1),
    .word        (lane_word[1]),
    .word_kind   (lane_kind[1]),
    .word_first  (lane_first[1]),
    .word_sync   (lane_sync[1]),
    .locked      (lane_locked[1])
  );

  lane_front_end u_up_lane0 (
    .clk         (rclk),
    .reset       (rx_reset),
    .lane_bits   (rx_up_lane0),
    .word        (lane_word[2]),
    .word_kind   (lane_kind[2]),
    .word_first  (lane_first[2]),
    .word_sync   (lane_sync[2]),
    .locked      (lane_locked[2])
  );

  lane_front_end u_up_lane1 (
    .clk         (rclk),
    .reset       (rx_reset),
    .lane_bits   (rx_up_lane1),
    .word        (lane_word[3]),
    .word_kind   (lane_kind[3]),
    .word_first  (lane_first[3]),
    .word_sync   (lane_sync[3]),
    .locked      (lane_locked[3])
  );

  // BONDING
  logic                  dn_write_valid;
  logic [FIFO_WIDTH-1:0] dn_write_data;
  logic                  up_write_valid;
  logic [FIFO_WIDTH-1:0] up_write_data;

  lane_bonding u_dn_bond (
    .clk          (rclk),
    .reset        (rx_reset),
    .lane0_word   (lane_word[0]),
    .lane0_kind   (lane_kind[0]),
    .lane0_first  (lane_first[0]),
    .lane0_sync   (lane_sync[0]),
    .lane0_locked (lane_locked[0]),
    .lane1_word   (lane_word[1]),
    .lane1_kind   (lane_kind[1]),
    .lane1_first  (lane_first[1]),
    .lane1_sync   (lane_sync[1]),
    .lane1_locked (lane_locked[1]),
    .write_valid  (dn_write_valid),
    .write_data   (dn_write_data)
  );

  lane_bonding u_up_bond (
    .clk          (rclk),
    .reset        (rx_reset),
    .lane0_word   (lane_word[2]),
    .lane0_kind   (lane_kind[2]),
    .lane0_first  (lane_first[2]),
    .lane0_sync   (lane_sync[2]),
    .lane0_locked (lane_locked[2]),
    .lane1_word   (lane_word[3]),
    .lane1_kind   (lane_kind[3]),
    .lane1_first  (lane_first[3]),
    .lane1_sync   (lane_sync[3]),
    .lane1_locked (lane_locked[3]),
    .write_valid  (up_write_valid),
    .write_data   (up_write_data)
  );

  // CROSSING FIFOS
  logic                  dn_read_valid;
  logic [FIFO_WIDTH-1:0] dn_read_data;
  logic                  dn_read_break;
  logic                  up_read_valid;
  logic [FIFO_WIDTH-1:0] up_read_data;
  logic                  up_read_break;

  crossing_fifo u_dn_fifo (
    .write_clk   (rclk),
    .write_reset (rx_reset),
    .write_valid (dn_write_valid),
    .write_data  (dn_write_data),
    .read_clk    (clk),
    .read_reset  (reset),
    .read_valid  (dn_read_valid),
    .read_data   (dn_read_data),
    .read_break  (dn_read_break)
  );

  crossing_fifo u_up_fifo (
    .write_clk   (rclk),
    .write_reset (rx_reset),
    .write_valid (up_write_valid),
    .write_data  (up_write_data),
    .read_clk    (clk),
    .read_reset  (reset),
    .read_valid  (up_read_valid),
    .read_data   (up_read_data),
    .read_break  (up_read_break)
  );

  // TIME BASE
  logic [47:0] time_now;
  logic [47:0] time_out;
  logic        time_load_valid;
  logic [47:0] time_load_value;

  time_base u_time (
    .clk        (clk),
    .reset      (reset),
    .load_valid (time_load_valid),
    .load_value (time_load_value),
    .time_now   (time_now),
    .time_out   (time_out)
  );

  // PARSERS
  logic        clear_busy;
  logic        dn_clear_busy;
  logic        up_clear_busy;

  logic        dn_word_valid;
  logic [63:0] dn_word_data;
  logic [3:0]  dn_word_kind;
  logic [2:0]  dn_word_offset;
  logic        dn_op_valid;
  logic        dn_op_config;
  logic [9:0]  dn_op_hopid;
  logic [31:0] dn_op_header;
  logic [31:0] dn_op_payload;
  logic [47:0] dn_op_time;
  logic        dn_framed;

  logic        up_word_valid;
  logic [63:0] up_word_data;
  logic [3:0]  up_word_kind;
  logic [2:0]  up_word_offset;
  logic        up_op_valid;
  logic        up_op_config;
  logic [9:0]  up_op_hopid;
  logic [31:0] up_op_header;
  logic [31:0] up_op_payload;
  logic [47:0] up_op_time;
  logic        up_framed;

  assign clear_busy = dn_clear_busy | up_clear_busy;

  packet_parser u_dn_parser (
    .clk         (clk),
    .reset       (reset),
    .drop        (clear_busy),
    .in_valid    (dn_read_valid),
    .in_data     (dn_read_data[63:0]),
    .in_kind     (dn_read_data[65:64]),
    .in_break    (dn_read_break),
    .time_now    (time_now),
    .word_valid  (dn_word_valid),
    .word_data   (dn_word_data),
    .word_kind   (dn_word_kind),
    .word_offset (dn_word_offset),
    .word_time   (),
    .op_valid    (dn_op_valid),
    .op_config   (dn_op_config),
    .op_hopid    (dn_op_hopid),
    .op_header   (dn_op_header),
    .op_payload  (dn_op_payload),
    .op_time     (dn_op_time),
    .framed      (dn_framed)
  );

  packet_parser u_up_parser (
    .clk         (clk),
    .reset       (reset),
    .drop        (clear_busy),
    .in_valid    (up_read_valid),
    .in_data     (up_read_data[63:0]),
    .in_kind     (up_read_data[65:64]),
    .in_break    (up_read_break),
    .time_now    (time_now),
    .word_valid  (up_word_valid),
    .word_data   (up_word_data),
    .word_kind   (up_word_kind),
    .word_offset (up_word_offset),
    .word_time   (),
    .op_valid    (up_op_valid),
    .op_config   (up_op_config),
    .op_hopid    (up_op_hopid),
    .op_header   (up_op_header),
    .op_payload  (up_op_payload),
    .op_time     (up_op_time),
    .framed      (up_framed)
  );

  // PATH CONTEXTS
  logic         dn_access_valid;
  logic         dn_access_write;
  logic [9:0]   dn_access_hopid;
  logic [191:0] dn_access_wdata;
  logic         dn_access_ready;
  logic         dn_access_resp_valid;
  logic [191:0] dn_access_rdata;
  logic         dn_result_valid;
  logic [31:0]  dn_result_state;

  logic         up_access_valid;
  logic         up_access_write;
  logic [9:0]   up_access_hopid;
  logic [191:0] up_access_wdata;
  logic         up_access_ready;
  logic         up_access_resp_valid;
  logic [191:0] up_access_rdata;
  logic         up_result_valid;
  logic [31:0]  up_result_state;

  path_context u_dn_context (
    .clk               (clk),
    .reset             (reset),
    .op_valid          (dn_op_valid),
    .op_config         (dn_op_config),
    .op_hopid          (dn_op_hopid),
    .op_header         (dn_op_header),
    .op_payload        (dn_op_payload),
    .op_time           (dn_op_time),
    .access_valid      (dn_access_valid),
    .access_write      (dn_access_write),
    .access_hopid      (dn_access_hopid),
    .access_wdata      (dn_access_wdata),
    .access_ready      (dn_access_ready),
    .access_resp_valid (dn_access_resp_valid),
    .access_rdata      (dn_access_rdata),
    .result_valid      (dn_result_valid),
    .result_state      (dn_result_state),
    .clear_busy        (dn_clear_busy)
  );

  path_context u_up_context (
    .clk               (clk),
    .reset             (reset),
    .op_valid          (up_op_valid),
    .op_config         (up_op_config),
    .op_hopid          (up_op_hopid),
    .op_header         (up_op_header),
    .op_payload        (up_op_payload),
    .op_time           (up_op_time),
    .access_valid      (up_access_valid),
    .access_write      (up_access_write),
    .access_hopid      (up_access_hopid),
    .access_wdata      (up_access_wdata),
    .access_ready      (up_access_ready),
    .access_resp_valid (up_access_resp_valid),
    .access_rdata      (up_access_rdata),
    .result_valid      (up_result_valid),
    .result_state      (up_result_state),
    .clear_busy        (up_clear_busy)
  );

  // TRIGGER UNITS
  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;

  trigger_array #(
    .TRIGGER_COUNT (TRIGGER_COUNT)
  ) u_triggers (
    .clk             (clk),
    .reset           (reset),
    .dn_word_valid   (dn_word_valid),
    .dn_word_data    (dn_word_data),
    .dn_word_kind    (dn_word_kind),
    .dn_word_offset  (dn_word_offset),
    .dn_op_valid     (dn_op_valid),
    .dn_op_header    (dn_op_header),
    .dn_result_valid (dn_result_valid),
    .dn_result_state (dn_result_state),
    .up_word_valid   (up_word_valid),
    .up_word_data    (up_word_data),
    .up_word_kind    (up_word_kind),
    .up_word_offset  (up_word_offset),
    .up_op_valid     (up_op_valid),
    .up_op_header    (up_op_header),
    .up_result_valid (up_result_valid),
    .up_result_state (up_result_state),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .hit             (out_trig_hit),
    .reg_rvalid      (reg_rvalid),
    .reg_rdata       (reg_rdata)
  );

  // TAGGERS
  tagger u_dn_tagger (
    .clk          (clk),
    .reset        (reset),
    .word_valid   (dn_word_valid),
    .word_data    (dn_word_data),
    .word_kind    (dn_word_kind),
    .result_valid (dn_result_valid),
    .result_stamp (dn_result_state[15:0]),
    .time_out     (time_out),
    .out_valid    (out_dn_valid),
    .out_data     (out_dn_data),
    .out_tag      (out_dn_tag)
  );

  tagger u_up_tagger (
    .clk          (clk),
    .reset        (reset),
    .word_valid   (up_word_valid),
    .word_data    (up_word_data),
    .word_kind    (up_word_kind),
    .result_valid (up_result_valid),
    .result_stamp (up_result_state[15:0]),
    .time_out     (time_out),
    .out_valid    (out_up_valid),
    .out_data     (out_up_data),
    .out_tag      (out_up_tag)
  );

  // SIDEBAND
  logic [15:0] sb_divider;

  sideband_decoder u_dn_sideband (
    .clk         (clk),
    .reset       (reset),
    .wire_async  (sb_dn),
    .divider     (sb_divider),
    .event_valid (out_sb_dn_valid),
    .event_code  (out_sb_dn_event),
    .event_data  (out_sb_dn_data),
    .state       (out_sb_dn_state)
  );

  sideband_decoder u_up_sideband (
    .clk         (clk),
    .reset       (reset),
    .wire_async  (sb_up),
    .divider     (sb_divider),
    .event_valid (out_sb_up_valid),
    .event_code  (out_sb_up_event),
    .event_data  (out_sb_up_data),
    .state       (out_sb_up_state)
  );

  // STATUS
  // Lane status travels with the FIFO words, so it needs no synchronizer of its own.
  logic [7:0] status;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      if (dn_read_valid) begin
        status[1:0] <= dn_read_data[67:66];
        status[4] <= dn_read_data[68];
      end
      if (up_read_valid) begin
        status[3:2] <= up_read_data[67:66];
        status[5] <= up_read_data[68];
      end
      status[6] <= dn_framed;
      status[7] <= up_framed;
    end
  end

  // CONFIGURATION PORT
  config_port u_cfg (
    .clk                  (clk),
    .reset                (reset),
    .reset_async_n        (core_rst_n),
    .cfg_valid            (cfg_valid),
    .cfg_last             (cfg_last),
    .cfg_data             (cfg_data),
    .clear_busy           (clear_busy),
    .status               (status),
    .time_now             (time_now),
    .reg_rvalid           (reg_rvalid),
    .reg_rdata            (reg_rdata),
    .dn_access_ready      (dn_access_ready),
    .dn_access_resp_valid (dn_access_resp_valid),
    .dn_access_rdata      (dn_access_rdata),
    .up_access_ready      (up_access_ready),
    .up_access_resp_valid (up_access_resp_valid),
    .up_access_rdata      (up_access_rdata),
    .cfg_ready            (cfg_ready),
    .cfg_resp_valid       (cfg_resp_valid),
    .cfg_resp_data        (cfg_resp_data),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .time_load_valid      (time_load_valid),
    .time_load_value      (time_load_value),
    .sb_divider           (sb_divider),
    .dn_access_valid      (dn_access_valid),
    .dn_access_write      (dn_access_write),
    .dn_access_hopid      (dn_access_hopid),
    .dn_access_wdata      (dn_access_wdata),
    .up_access_valid      (up_access_valid),
    .up_access_write      (up_access_write),
    .up_access_hopid      (up_access_hopid),
    .up_access_wdata      (up_access_wdata)
  );

endmodule
