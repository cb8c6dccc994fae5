`timescale 1ns / 1ps

// Unit bench of the reset synchronizer (architecture: resets; interface specification: test
// mode). Functional mode: the domain reset asserts with the port, without a clock edge, and
// releases at the second rising edge after the port releases. Test mode: the domain reset
// follows the port both ways with no clock edge at all, so that the tester controls it like
// any other input. Prints BENCH PASS, or BENCH FAIL with each miss.
module reset_sync_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic test_mode = 1'b0;
  wire  reset;
  int   errors = 0;

  reset_sync dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  task automatic edge_();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  task automatic expect_(input logic value, input string what);
    #1;
    if (reset !== value) begin
      errors++;
      $display("BENCH ERROR %0t: %s: reset is %b, expected %b", $time, what, reset, value);
    end
  endtask

  initial begin
    // FUNCTIONAL MODE
    test_mode = 1'b0;
    reset_n = 1'b0;
    expect_(1'b1, "functional: asserts with the port before any edge");
    edge_();
    edge_();
    reset_n = 1'b1;
    expect_(1'b1, "functional: held after the port releases, no edge yet");
    edge_();
    expect_(1'b1, "functional: held after the first edge");
    edge_();
    expect_(1'b0, "functional: released at the second edge");
    reset_n = 1'b0;
    expect_(1'b1, "functional: asserts again with the port, no edge");
    reset_n = 1'b1;
    edge_();
    edge_();
    expect_(1'b0, "functional: released again after two edges");

    // TEST MODE: no clock edge from here on until the last step
    test_mode = 1'b1;
    expect_(1'b0, "test mode: port released, domain released");
    reset_n = 1'b0;
    expect_(1'b1, "test mode: asserts with the port");
    reset_n = 1'b1;
    expect_(1'b0, "test mode: releases with the port, with no clock edge");
    reset_n = 1'b0;
    edge_();
    edge_();
    reset_n = 1'b1;
    expect_(1'b0, "test mode: releases with the port after edges in reset");
    edge_();
    expect_(1'b0, "test mode: stays released at the next edge");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
