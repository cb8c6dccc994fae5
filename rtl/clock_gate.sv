// Integrated clock gate built from the ASAP7 latch-based gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell latches enable while clk is low, so gated_clk never carries a short pulse.
  ICGx2_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
