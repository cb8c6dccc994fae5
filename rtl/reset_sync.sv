// Reset synchronizer with asynchronous assertion and release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic reset_n,    // port reset, asynchronous, active low
  input  logic test_mode,
  output logic reset       // domain reset, active high
);

  logic stage1_q;
  logic stage2_q;
  logic port_reset;
  logic functional;

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= 1'b1;
      stage2_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  // TEST BYPASS
  // In test mode the port reset drives the domain directly, so the tester controls it like any
  // other input. The select is one kit cell, so that test_mode held at 0 cuts the port's path to
  // the domain in the netlist as well as in the logic.
  assign port_reset = !reset_n;
  assign functional = !test_mode;

  AO22x2_ASAP7_75t_SL u_bypass (
    .A1 (test_mode),
    .A2 (port_reset),
    .B1 (functional),
    .B2 (stage2_q),
    .Y  (reset)
  );

endmodule
