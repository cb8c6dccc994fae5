`timescale 1ns / 1ps

// Unit bench of the path context's reset (interface specification, Resets and Path context; the
// unit's own description of its update registers). Packets keep the banks' entries busy and
// non-zero; core resets of 8 cycles then land at every phase of the operation pattern. From the
// second edge of each reset to the end of the clear that follows it, nothing may be selected into
// the result register, so the result register, which is both the access answer and the banks'
// write data, must read zero. At the top this is not visible within the 8-cycle minimum reset, so
// the unit bench looks at the unit's own access-answer port. It also requires that some resets
// landed in a cycle with a bank read being taken, or the check would see nothing.
// Prints BENCH PASS, or BENCH FAIL with each miss.
module path_context_reset_tb;

  import usb4_decode_pkg::*;

  localparam int RESETS = 24;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         op_valid = 1'b0;
  logic         op_config = 1'b0;
  logic [9:0]   op_hopid = '0;
  logic [31:0]  op_header = '0;
  logic [31:0]  op_payload = '0;
  logic [47:0]  op_time = '0;
  logic         access_valid = 1'b0;
  logic         access_write = 1'b0;
  logic [9:0]   access_hopid = '0;
  logic [191:0] access_wdata = '0;
  wire          access_ready;
  wire          access_resp_valid;
  wire  [191:0] access_rdata;
  wire          result_valid;
  wire  [31:0]  result_state;
  wire          clear_busy;

  int errors = 0;
  int resets_on_bank_read = 0;
  int checked_edges = 0;

  path_context dut (
    .clk               (clk),
    .reset             (reset),
    .op_valid          (op_valid),
    .op_config         (op_config),
    .op_hopid          (op_hopid),
    .op_header         (op_header),
    .op_payload        (op_payload),
    .op_time           (op_time),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_hopid      (access_hopid),
    .access_wdata      (access_wdata),
    .access_ready      (access_ready),
    .access_resp_valid (access_resp_valid),
    .access_rdata      (access_rdata),
    .result_valid      (result_valid),
    .result_state      (result_state),
    .clear_busy        (clear_busy)
  );

  always #5 clk = !clk;

  // One packet every other cycle (the crossing's own rate bound) on four entries, one in each
  // bank, so that every operation reads a bank and the entries count up.
  task automatic packets(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      op_valid = cycle % 2 == 0;
      op_config = 1'b0;
      op_hopid = {2'(cycle / 2 % 4), 8'(8'h21 + cycle / 2 % 4)};
      op_header = {4'h0, 12'h0, 8'(16 + cycle % 48), 4'h0, 4'h1};
      op_time = op_time + 48'd1;
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic expect_zero(input string what);
    checked_edges++;
    if (access_rdata !== '0) begin
      errors++;
      if (errors <= 10) $display("BENCH ERROR %0t: %s: result register %h, expected zero", $time, what, access_rdata);
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    wait (!clear_busy);
    for (int round = 0; round < RESETS; round++) begin
      packets(64 + round);
      // Reset at the next edge, wherever the operations stand.
      @(negedge clk);
      if (dut.update_active && !dut.issue_forward_q) resets_on_bank_read++;
      reset = 1'b1;
      @(posedge clk);
      for (int edge_index = 2; edge_index <= 8; edge_index++) begin
        @(posedge clk);
        #1 expect_zero($sformatf("round %0d, reset edge %0d", round, edge_index));
      end
      @(negedge clk);
      reset = 1'b0;
      while (clear_busy) begin
        @(posedge clk);
        #1 expect_zero($sformatf("round %0d, clear", round));
      end
    end
    if (resets_on_bank_read == 0) begin
      errors++;
      $display("BENCH ERROR: no reset landed on a bank read, the check saw nothing");
    end
    $display("path_context_reset_tb: %0d resets, %0d on a bank read, %0d edges checked", RESETS,
             resets_on_bank_read, checked_edges);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
