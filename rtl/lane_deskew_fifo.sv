// Eight-entry flop FIFO that delays one lane's words by zero to eight rx_clk cycles.
module lane_deskew_fifo (
  input  logic        clk,
  input  logic [31:0] word,
  input  logic [1:0]  kind,
  input  logic [3:0]  delay,           // 0 passes the input word, 8 at most
  output logic [31:0] delayed_word,
  output logic [1:0]  delayed_kind
);

  logic [33:0] entries [8];           // entry i holds the word of i + 1 cycles ago

  // SHIFT EVERY CYCLE
  // Every entry moves each cycle, so no entry needs a write enable.
  always_ff @(posedge clk) begin
    entries[0] <= {kind, word};
    for (int i = 1; i < 8; i++) begin
      entries[i] <= entries[i - 1];
    end
  end

  // READ AT THE DELAY
  always_comb begin
    if (delay == 4'd0) begin
      {delayed_kind, delayed_word} = {kind, word};
    end else begin
      {delayed_kind, delayed_word} = entries[delay[2:0] - 3'd1];
    end
  end

endmodule
