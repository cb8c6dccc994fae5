// Loadable core cycle counter with a delayed copy for the output stamps.
module time_base
  import usb4_decode_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        load_valid,
  input  logic [47:0] load_value,
  output logic [47:0] time_now,
  output logic [47:0] time_out
);

  // The tagger registers time_out once more into its output tag, so the copy runs
  // one cycle short of the full latency and the tag then reads time_now as it stood
  // OUTPUT_LATENCY cycles before the word leaves.
  localparam int OUTPUT_LAG = OUTPUT_LATENCY - 1;
  localparam int LOAD_SPACING = 256;
  localparam logic [7:0] HOLD_START = 8'(LOAD_SPACING - 1);
  localparam logic [7:0] COPY_LOAD_COUNT = 8'(LOAD_SPACING - OUTPUT_LAG);
  localparam logic [47:0] COPY_RESET = 48'd0 - 48'(OUTPUT_LAG);

  logic       load_accept;
  logic [7:0] hold_count_q;      // cycles left until the next load is taken
  logic [47:0] load_value_q;

  // LOAD SPACING
  assign load_accept = load_valid && hold_count_q == 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count_q <= '0;
    end else if (load_accept) begin
      hold_count_q <= HOLD_START;
    end else if (hold_count_q != 8'd0) begin
      hold_count_q <= hold_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      load_value_q <= load_value;
    end
  end

  // TIME BASE
  always_ff @(posedge clk) begin
    if (reset) begin
      time_now <= '0;
    end else if (load_accept) begin
      time_now <= load_value;
    end else begin
      time_now <= time_now + 1'b1;
    end
  end

  // OUTPUT COPY
  // The copy takes the loaded value OUTPUT_LAG cycles after time_now did. Loads are
  // at least LOAD_SPACING cycles apart, so one held value serves.
  always_ff @(posedge clk) begin
    if (reset) begin
      time_out <= COPY_RESET;
    end else if (hold_count_q == COPY_LOAD_COUNT) begin
      time_out <= load_value_q;
    end else begin
      time_out <= time_out + 1'b1;
    end
  end

endmodule
