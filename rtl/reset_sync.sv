// Reset synchronizer with asynchronous assertion and release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic reset_n,    // port reset, asynchronous, active low
  input  logic test_mode,
  output logic reset       // domain reset, active high
);

  logic stage1_q;
  logic stage2_q;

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

  // In test mode the port reset drives the domain directly, so the tester controls it like any other input.
  assign reset = test_mode ? !reset_n : stage2_q;

endmodule
