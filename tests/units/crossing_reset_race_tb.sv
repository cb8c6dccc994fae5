`timescale 1ns / 1fs

// Receive reset against a running crossing FIFO, with the race of a reset that changes between
// rx_clk edges: at the next edge the register files take the new reset value while the writer's
// pointer, Gray and flag registers take the old one. Prints BENCH PASS, or BENCH FAIL with each miss.
module crossing_reset_race_tb;

  import usb4_decode_pkg::*;

  localparam real CORE_PERIOD = 0.625;
  localparam real RX_PERIOD = 1.6;
  localparam real RX_PHASE = 0.10625;          // 6.25 ps off every core edge
  localparam int RX_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 60;              // rx cycles of traffic between resets
  localparam int ROUNDS = 3;                   // resets at each phase
  localparam logic [27:0] MARK = 28'h5A5_C3E1;

  logic                  core_clk = 1'b0;
  logic                  rx_clk = 1'b0;
  logic                  rx_rst_n = 1'b0;
  logic                  core_reset = 1'b1;
  logic [FIFO_WIDTH-1:0] write_data = '0;
  wire                   rx_reset;
  wire                   read_valid;
  wire [FIFO_WIDTH-1:0]  read_data;
  wire                   read_break;

  int errors = 0;

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(RX_PHASE);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  // DESIGN
  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .reset_n   (rx_rst_n),
    .test_mode (1'b0),
    .reset     (rx_reset)
  );

  crossing_fifo dut (
    .write_clk   (rx_clk),
    .write_reset (rx_reset),
    .write_valid (1'b1),
    .write_data  (write_data),
    .read_clk    (core_clk),
    .read_reset  (core_reset),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_break  (read_break)
  );

  // RACE MODEL
  // A second writer sees the reset as the pointer, Gray and flag registers take it at a racing
  // edge: an asynchronous change reaches it only after the next edge, and a change at an edge at
  // once. After a racing edge its registers are deposited into the design's writer. The deposit
  // is a plain assignment, because a released force keeps its value in some simulators only.
  logic race_model_on = 1'b0;
  logic racing = 1'b0;
  logic edge_reset;
  realtime last_rx_edge = -1.0;
  int racing_edges = 0;

  wire       shadow_request;
  wire [4:0] shadow_gray;
  wire       shadow_enable;
  wire [4:0] shadow_address;

  crossing_fifo_writer u_shadow (
    .clk               (rx_clk),
    .reset             (edge_reset),
    .write_valid       (1'b1),
    .read_request      (dut.read_request),
    .write_request     (shadow_request),
    .write_gray        (shadow_gray),
    .ram_write_enable  (shadow_enable),
    .ram_write_address (shadow_address)
  );

  always @(posedge rx_clk) last_rx_edge = $realtime;

  always @(rx_reset) begin
    if (race_model_on && $realtime != last_rx_edge) begin
      racing = 1'b1;
    end else begin
      edge_reset = rx_reset;
    end
  end

  always @(posedge rx_clk) begin
    if (racing) begin
      racing <= 1'b0;
      edge_reset <= rx_reset;
      racing_edges++;
      #(0.001);
      dut.u_writer.state = u_shadow.state;
      dut.u_writer.write_pointer = u_shadow.write_pointer;
      dut.u_writer.write_gray = u_shadow.write_gray;
      dut.u_writer.write_request = u_shadow.write_request;
    end
  end

  // WRITER
  // A counting word every rx_clk cycle. A word is accepted where the writer's pointer steps
  // from RUN, as the pointer then tells the reader that its entry holds that word.
  typedef struct {
    logic [31:0] number;
    int resets_ended;             // receive resets ended before it was accepted
  } accepted_t;

  logic [31:0] sequence_number = '0;
  accepted_t accepted[$];
  int accepted_count = 0;
  int resets_started = 1;        // the power-up reset counts as one
  int resets_ended = 0;

  function automatic logic [FIFO_WIDTH-1:0] word_of(logic [31:0] number);
    return {MARK, number, ~number};
  endfunction

  always @(posedge rx_clk) begin
    logic [4:0] pointer_before;
    logic [1:0] state_before;
    logic [31:0] presented;
    pointer_before = dut.u_writer.write_pointer;
    state_before = dut.u_writer.state;
    presented = sequence_number;
    #(0.002);
    if (state_before == 2'd0 && dut.u_writer.write_pointer == pointer_before + 5'd1) begin
      accepted.push_back('{presented, resets_ended});
      accepted_count++;
    end
    #(0.2);
    sequence_number = sequence_number + 32'd1;
    write_data = word_of(sequence_number);
  end

  // READER CHECK
  // Each word must be the oldest accepted word not yet delivered. A word ahead of it may be
  // skipped only if a receive reset started after the last one that had ended when the word
  // was accepted, because the reset empties the FIFO.
  int delivered = 0;
  int delivered_since_release = 0;
  int skipped = 0;

  task automatic error_(input string what);
    errors++;
    if (errors <= 40) $display("BENCH ERROR %0t: %s", $realtime, what);
  endtask

  always @(posedge core_clk) begin
    #(0.05);
    if (!core_reset && read_valid === 1'b1) begin
      logic [31:0] number;
      int found;
      number = read_data[63:32];
      found = -1;
      if ($isunknown(read_data) || read_data != word_of(number)) begin
        error_($sformatf("word %023h is no word of the writer", read_data));
      end else begin
        foreach (accepted[index]) begin
          if (found < 0 && accepted[index].number == number) found = index;
        end
        if (found < 0) begin
          error_($sformatf("word %0d delivered that is no accepted word of the current lap (stale or repeated; oldest waiting %0d)",
                           number, accepted.size() > 0 ? int'(accepted[0].number) : -1));
        end else begin
          for (int index = 0; index < found; index++) begin
            if (accepted[index].resets_ended >= resets_started) error_($sformatf("word %0d lost without a reset", accepted[index].number));
          end
          skipped += found;
          repeat (found + 1) void'(accepted.pop_front());
        end
      end
      delivered++;
      delivered_since_release++;
    end
  end

  // STIMULUS
  // Offsets of the rx_rst_n fall after a rising rx_clk edge, up to 1 ps before the next one.
  real offsets[$] = '{0.001, 0.05, 0.15, 0.25, 0.35, 0.45, 0.55, 0.65, 0.75, 0.799, 0.801, 0.85, 0.95, 1.05,
                      1.15, 1.25, 1.35, 1.45, 1.55, 1.59, 1.599};

  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  int idle_runs = 0;

  initial begin
    write_data = word_of(sequence_number);

    // both sides from power-up
    wait_rx(RX_RESET_CYCLES);
    repeat (4) @(posedge core_clk);
    #(0.1);
    core_reset = 1'b0;
    wait_rx(2);
    #(0.3);
    rx_rst_n = 1'b1;
    resets_ended++;
    wait_rx(RUN_CYCLES);
    race_model_on = 1'b1;
    if (delivered == 0) error_("no word delivered after power-up");

    // receive resets at every phase, each round after a different number of words
    for (int round = 0; round < ROUNDS; round++) begin
      foreach (offsets[index]) begin
        wait_rx(1 + (round * 7 + index * 3) % 11);
        #(offsets[index]);
        rx_rst_n = 1'b0;
        resets_started++;
        wait_rx(RX_RESET_CYCLES);
        #(0.3);
        rx_rst_n = 1'b1;
        resets_ended++;
        delivered_since_release = 0;
        wait_rx(RUN_CYCLES);
        if (delivered_since_release == 0) idle_runs++;
      end
    end
    wait_rx(20);

    $display("BENCH NOTE %0d receive resets, %0d racing edges modelled, %0d words accepted, %0d delivered, %0d dropped by resets",
             resets_started - 1, racing_edges, accepted_count, delivered, skipped);
    if (idle_runs != 0) error_($sformatf("%0d resets after which no word was delivered", idle_runs));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
