// Block lock, gearbox and descrambler of one 128b/132b receive lane.
module lane_front_end
  import usb4_decode_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [32:0] lane_bits,    // bit 0 first on the wire
  output logic [31:0] word,
  output logic [1:0]  word_kind,
  output logic        word_first,
  output logic        word_sync,
  output logic        locked
);

  // Headers as seen in aligned[3:0], first wire bit in bit 0
  localparam logic [3:0] HEADER_DATA = 4'b1100;
  localparam logic [3:0] HEADER_ORDERED_SET = 4'b0011;
  localparam logic [7:0] SYNC_BYTE = 8'h2D;
  localparam logic [22:0] SCRAMBLER_SEED = 23'h1DBFBC;
  localparam logic [5:0] LAST_OFFSET = 6'd32;
  localparam logic [2:0] LOCK_GOOD_LAST = 3'd7;    // eighth good header declares lock
  localparam logic [1:0] LOCK_BAD_LAST = 2'd3;     // fourth bad header drops it

  // LFSR STEP
  function automatic logic [22:0] lfsr_step(logic [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  // State bits behind each keystream bit (rows 0 to 31) and each bit of the
  // state 32 steps on (rows 32 to 54), from the response to each single state bit.
  function automatic logic [54:0][22:0] scrambler_masks();
    logic [54:0][22:0] masks;
    logic [22:0] state;
    for (int m = 0; m < 23; m++) begin
      state = 23'd1 << m;
      for (int i = 0; i < 32; i++) begin
        masks[i][m] = state[22];
        state = lfsr_step(state);
      end
      for (int k = 0; k < 23; k++) begin
        masks[32 + k][m] = state[k];
      end
    end
    return masks;
  endfunction

  localparam logic [54:0][22:0] SCRAMBLER_MASKS = scrambler_masks();

  // PORT AND WINDOW
  logic [32:0] lane_q;
  logic [32:0] lane_last_q;
  logic [65:0] window;
  logic [5:0]  offset_q;               // candidate header position in the window
  logic [95:0] window_padded;          // defined read for every offset code
  logic [32:0] aligned_q;
  logic [1:0]  phase_q;                // quarter of its block held in aligned_q
  logic        phase_hold_q;

  // HEADER CHECK AND LOCK
  logic        header_check;
  logic        header_data;
  logic        header_ordered_set;
  logic        header_good;
  logic        header_sync;
  logic        lock_q;
  logic        lock_next;
  logic [2:0]  good_count_q;
  logic [1:0]  bad_count_q;
  logic        slip;
  logic        seeded_q;
  logic [1:0]  block_kind;

  // BLOCK STATE FOR THE GEARBOX
  logic [1:0]  block_kind_q;
  logic        block_data_q;
  logic        block_sync_q;
  logic        block_locked_q;

  // GEARBOX AND DESCRAMBLER
  logic [32:1] aligned_last_q;
  logic [1:0]  phase_last_q;
  logic [34:0] gear_window;
  logic [31:0] gear_word;
  logic [22:0] lfsr_q;
  logic [22:0] lfsr_next;
  logic [31:0] keystream;
  logic [31:0] word_next;

  // OUTPUT REGISTERS
  logic [31:0] word_q;
  logic [1:0]  word_kind_q;
  logic        word_first_q;
  logic        word_sync_q;
  logic        locked_q;

  // PORT REGISTER AND WINDOW
  always_ff @(posedge clk) begin
    lane_q <= lane_bits;
    lane_last_q <= lane_q;
  end

  assign window = {lane_q, lane_last_q};

  // 33-WAY SHIFTER
  assign window_padded = {30'd0, window};

  always_ff @(posedge clk) begin
    aligned_q <= window_padded[{1'b0, offset_q} +: 33];
    aligned_last_q <= aligned_q[32:1];
  end

  // HEADER DECODE
  assign header_check = (phase_q == 2'd0);
  assign header_data = (aligned_q[3:0] == HEADER_DATA);
  assign header_ordered_set = (aligned_q[3:0] == HEADER_ORDERED_SET);
  assign header_good = header_data || header_ordered_set;
  assign header_sync = header_ordered_set && (aligned_q[11:4] == SYNC_BYTE);

  // LOCK STATE MACHINE
  always_comb begin
    lock_next = lock_q;
    slip = 1'b0;
    if (header_check) begin
      if (!lock_q) begin
        if (header_good && (good_count_q == LOCK_GOOD_LAST)) begin
          lock_next = 1'b1;
        end
        slip = !header_good;
      end else if (!header_good && (bad_count_q == LOCK_BAD_LAST)) begin
        lock_next = 1'b0;
      end
    end
  end

  // A lost lock keeps its position as the first candidate, so a short error
  // burst on a correctly aligned lane costs 8 blocks rather than a full search.
  always_ff @(posedge clk) begin
    if (reset) begin
      lock_q <= 1'b0;
      good_count_q <= 3'd0;
      bad_count_q <= 2'd0;
    end else if (header_check) begin
      lock_q <= lock_next;
      if (lock_q || !header_good) begin
        good_count_q <= 3'd0;
      end else begin
        good_count_q <= good_count_q + 3'd1;
      end
      if (!lock_q || header_good) begin
        bad_count_q <= 2'd0;
      end else begin
        bad_count_q <= bad_count_q + 2'd1;
      end
    end
  end

  // CANDIDATE POSITION
  // Slipping past the last window position moves the block one cycle later,
  // so the phase counter waits one cycle to keep the next check on a header.
  always_ff @(posedge clk) begin
    if (reset) begin
      offset_q <= 6'd0;
      phase_q <= 2'd0;
      phase_hold_q <= 1'b0;
    end else begin
      if (slip) begin
        if (offset_q == LAST_OFFSET) begin
          offset_q <= 6'd0;
        end else begin
          offset_q <= offset_q + 6'd1;
        end
      end
      if (!phase_hold_q) begin
        phase_q <= phase_q + 2'd1;
      end
      phase_hold_q <= slip && (offset_q == LAST_OFFSET);
    end
  end

  // BLOCK KIND
  always_comb begin
    if (!lock_next || !header_good) begin
      block_kind = KIND_ERROR;
    end else if (header_ordered_set) begin
      block_kind = KIND_ORDERED_SET;
    end else if (seeded_q) begin
      block_kind = KIND_DATA;
    end else begin
      block_kind = KIND_ERROR;
    end
  end

  // A bad header leaves the block type unknown, so the descrambler position is
  // lost as well and data waits for the next SYNC ordered set.
  always_ff @(posedge clk) begin
    if (reset) begin
      seeded_q <= 1'b0;
      block_kind_q <= KIND_ERROR;
      block_data_q <= 1'b0;
      block_sync_q <= 1'b0;
      block_locked_q <= 1'b0;
    end else if (header_check) begin
      if (!lock_next || !header_good) begin
        seeded_q <= 1'b0;
      end else if (header_sync) begin
        seeded_q <= 1'b1;
      end
      block_kind_q <= block_kind;
      block_data_q <= lock_next && header_data;
      block_sync_q <= lock_next && header_sync;
      block_locked_q <= lock_next;
    end
  end

  // GEARBOX
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_last_q <= 2'd0;
    end else begin
      phase_last_q <= phase_q;
    end
  end

  // Word n of a block holds payload bits 32n to 32n+31, which start 4-n bits into aligned word n
  assign gear_window = {aligned_q[2:0], aligned_last_q[32:1]};

  always_comb begin
    case (phase_last_q)
      2'd0: gear_word = gear_window[34:3];
      2'd1: gear_word = gear_window[33:2];
      2'd2: gear_word = gear_window[32:1];
      default: gear_word = gear_window[31:0];
    endcase
  end

  // DESCRAMBLER, 32 LFSR STEPS
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keystream[i] = ^(lfsr_q & SCRAMBLER_MASKS[i]);
    end
    for (int k = 0; k < 23; k++) begin
      lfsr_next[k] = ^(lfsr_q & SCRAMBLER_MASKS[32 + k]);
    end
  end

  always_ff @(posedge clk) begin
    if (block_sync_q) begin
      lfsr_q <= SCRAMBLER_SEED;
    end else if (block_data_q) begin
      lfsr_q <= lfsr_next;
    end
  end

  // OUTPUT WORD
  always_comb begin
    case (block_kind_q)
      KIND_DATA: word_next = gear_word ^ keystream;
      KIND_ORDERED_SET: word_next = gear_word;
      default: word_next = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    word_q <= word_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_kind_q <= KIND_ERROR;
      word_first_q <= 1'b0;
      word_sync_q <= 1'b0;
      locked_q <= 1'b0;
    end else begin
      word_kind_q <= block_kind_q;
      word_first_q <= (phase_last_q == 2'd0);
      word_sync_q <= block_sync_q;
      locked_q <= block_locked_q;
    end
  end

  assign word = word_q;
  assign word_kind = word_kind_q;
  assign word_first = word_first_q;
  assign word_sync = word_sync_q;
  assign locked = locked_q;

endmodule
