// On-chip clock controller selecting the functional clock, the scan clock or a two-pulse capture burst.
module occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic reset_n,    // domain port reset, asynchronous, active low
  output logic clk_out
);

  logic clear;              // power-up clear to the functional selection
  logic test_mode_func;
  logic scan_passed_func;
  logic scan_en_func;
  logic scan_en_last;
  logic capture_start;
  logic capture_second;
  logic func_select_next;
  logic func_select;
  logic func_enable;
  logic func_select_scan;
  logic scan_enable;
  logic scan_passed;
  logic func_gated;
  logic scan_gated;

  // A stopped scan_clk must not hold the domain without a clock, so the
  // select registers clear asynchronously while the port reset is low outside test mode.
  assign clear = !reset_n && !test_mode;

  // FUNCTIONAL SIDE
  sync_2ff #(
    .WIDTH       (1),
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b0)
  ) u_test_mode_sync (
    .clk      (func_clk),
    .reset    (clear),
    .data_in  (test_mode),
    .data_out (test_mode_func)
  );

  sync_2ff #(
    .WIDTH       (1),
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b0)
  ) u_scan_passed_sync (
    .clk      (func_clk),
    .reset    (clear),
    .data_in  (scan_passed),
    .data_out (scan_passed_func)
  );

  sync_2ff #(
    .WIDTH       (1),
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b0)
  ) u_scan_en_sync (
    .clk      (func_clk),
    .reset    (clear),
    .data_in  (scan_en),
    .data_out (scan_en_func)
  );

  // The functional clock runs only outside test mode, and only once the scan side is seen closed.
  assign func_select_next = !test_mode_func && !scan_passed_func;

  // Capture burst starts on the synchronized falling edge of scan_en.
  assign capture_start = test_mode_func && scan_en_last && !scan_en_func;

  always_ff @(posedge func_clk or posedge clear) begin
    if (clear) begin
      scan_en_last   <= 1'b0;
      capture_second <= 1'b0;
      func_select    <= 1'b1;
      func_enable    <= 1'b1;
    end else begin
      scan_en_last   <= scan_en_func;
      capture_second <= capture_start;
      func_select    <= func_select_next;
      func_enable    <= func_select_next || capture_start || capture_second;
    end
  end

  // func_enable is high for two cycles per burst, and the gate latches it while func_clk is low.
  clock_gate u_func_gate (
    .clk         (func_clk),
    .enable      (func_enable),
    .test_enable (1'b0),
    .gated_clk   (func_gated)
  );

  // SCAN SIDE
  sync_2ff #(
    .WIDTH       (1),
    .ASYNC_RESET (1'b1),
    .RESET_VALUE (1'b1)
  ) u_func_select_sync (
    .clk      (scan_clk),
    .reset    (clear),
    .data_in  (func_select),
    .data_out (func_select_scan)
  );

  // scan_en changes only while scan_clk is low and goes straight to the gate,
  // so shifting starts and stops on whole scan_clk pulses with no dead cycle.
  // test_mode also enters directly, so the scan side starts to close as soon as it falls.
  assign scan_enable = scan_en && test_mode && !func_select_scan;

  clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  // The functional side waits until the scan gate has blocked a rising edge.
  always_ff @(posedge scan_clk or posedge clear) begin
    if (clear) begin
      scan_passed <= 1'b0;
    end else begin
      scan_passed <= scan_enable;
    end
  end

  // CLOCK JOIN
  clock_or u_clock_or (
    .clk_a   (func_gated),
    .clk_b   (scan_gated),
    .clk_out (clk_out)
  );

endmodule
