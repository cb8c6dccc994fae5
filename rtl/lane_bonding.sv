// Deskew of the two lanes of one direction into one 64-bit word per rx_clk cycle.
module lane_bonding
  import usb4_decode_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [31:0]           lane0_word,
  input  logic [1:0]            lane0_kind,
  input  logic                  lane0_first,
  input  logic                  lane0_sync,
  input  logic                  lane0_locked,
  input  logic [31:0]           lane1_word,
  input  logic [1:0]            lane1_kind,
  input  logic                  lane1_first,
  input  logic                  lane1_sync,
  input  logic                  lane1_locked,
  output logic                  write_valid,
  output logic [FIFO_WIDTH-1:0] write_data
);

  localparam logic [3:0] SKEW_LIMIT = 4'd8;

  logic        both_locked;
  logic        lane0_sync_start;
  logic        lane1_sync_start;
  logic        pending;              // one lane has shown a SYNC block, the other not yet
  logic        pending_lane;         // lane that showed it first
  logic [3:0]  pending_age;          // cycles since then
  logic        pending_expired;
  logic        align_same;
  logic        align_lane0_late;
  logic        align_lane1_late;
  logic        align;
  logic        deskewed;
  logic        early_lane;
  logic [3:0]  skew;
  logic        select_deskewed;
  logic        select_early_lane;
  logic [3:0]  select_skew;
  logic [3:0]  lane0_delay;
  logic [3:0]  lane1_delay;
  logic [31:0] lane0_delayed_word;
  logic [1:0]  lane0_delayed_kind;
  logic [31:0] lane1_delayed_word;
  logic [1:0]  lane1_delayed_kind;
  logic        kinds_match;
  logic [1:0]  link_kind;
  logic [63:0] link_data;
  logic [4:0]  word_status;          // deskewed, lane locks, link kind
  logic [63:0] word_data;

  // SYNC BLOCK DETECTION
  assign both_locked = lane0_locked && lane1_locked;
  assign lane0_sync_start = lane0_sync && lane0_first;
  assign lane1_sync_start = lane1_sync && lane1_first;

  // ALIGNMENT
  // A SYNC block seen on one lane is paired with the first one on the other lane
  // within SKEW_LIMIT cycles. The pairing takes effect in the cycle it is found,
  // so the SYNC block itself leaves deskewed.
  assign align_same = !pending && lane0_sync_start && lane1_sync_start;
  assign align_lane0_late = pending && pending_lane && lane0_sync_start;
  assign align_lane1_late = pending && !pending_lane && lane1_sync_start;
  assign align = !deskewed && both_locked && (align_same || align_lane0_late || align_lane1_late);
  assign pending_expired = pending && (pending_age == SKEW_LIMIT);

  always_ff @(posedge clk) begin
    if (reset || deskewed || !both_locked || align) begin
      pending <= 1'b0;
    end else if ((!pending || pending_expired) && (lane0_sync_start != lane1_sync_start)) begin
      pending      <= 1'b1;
      pending_lane <= lane1_sync_start;
      pending_age  <= 4'd1;
    end else if (pending_expired) begin
      pending <= 1'b0;
    end else if (pending) begin
      pending_age <= pending_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !both_locked) begin
      deskewed <= 1'b0;
    end else if (align) begin
      deskewed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (align) begin
      early_lane <= select_early_lane;
      skew       <= select_skew;
    end
  end

  // LANE DELAYS
  assign select_deskewed = both_locked && (deskewed || align);

  always_comb begin
    if (!align) begin
      select_early_lane = early_lane;
      select_skew       = skew;
    end else if (align_same) begin
      select_early_lane = 1'b0;
      select_skew       = 4'd0;
    end else begin
      select_early_lane = pending_lane;
      select_skew       = pending_age;
    end
  end

  assign lane0_delay = select_early_lane ? 4'd0 : select_skew;
  assign lane1_delay = select_early_lane ? select_skew : 4'd0;

  lane_deskew_fifo u_lane0_fifo (
    .clk          (clk),
    .word         (lane0_word),
    .kind         (lane0_kind),
    .delay        (lane0_delay),
    .delayed_word (lane0_delayed_word),
    .delayed_kind (lane0_delayed_kind)
  );

  lane_deskew_fifo u_lane1_fifo (
    .clk          (clk),
    .word         (lane1_word),
    .kind         (lane1_kind),
    .delay        (lane1_delay),
    .delayed_word (lane1_delayed_word),
    .delayed_kind (lane1_delayed_kind)
  );

  // LINK WORD
  assign kinds_match = (lane0_delayed_kind == lane1_delayed_kind);

  always_comb begin
    if (select_deskewed && kinds_match && ((lane0_delayed_kind == KIND_DATA) || (lane0_delayed_kind == KIND_ORDERED_SET))) begin
      link_kind = lane0_delayed_kind;
      link_data = {lane1_delayed_word, lane0_delayed_word};
    end else begin
      link_kind = KIND_ERROR;
      link_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      word_status <= {3'b000, KIND_ERROR};
    end else begin
      write_valid <= 1'b1;
      word_status <= {select_deskewed, lane1_locked, lane0_locked, link_kind};
    end
  end

  always_ff @(posedge clk) begin
    word_data <= link_data;
  end

  assign write_data = {{(FIFO_WIDTH - 69){1'b0}}, word_status, word_data};

endmodule
