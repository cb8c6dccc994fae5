`timescale 1ns / 1ps

// Unit bench of the reset synchronizer with its domain reset register (architecture: resets;
// interface specification: test mode). Functional mode: the domain reset asserts at the first
// rising edge after the port asserts and releases at the third rising edge after the port
// releases, and it changes at no other time. Test mode: the domain reset follows the port both
// ways with no clock edge at all. Prints BENCH PASS, or BENCH FAIL with each miss.
module reset_sync_register_tb;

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

  task automatic rise_();
    #5 clk = 1'b1;
  endtask

  task automatic fall_();
    #5 clk = 1'b0;
  endtask

  task automatic edge_();
    rise_();
    fall_();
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
    // The domain register has no reset of its own, so it is unknown until the first edge.
    test_mode = 1'b0;
    reset_n = 1'b0;
    edge_();
    expect_(1'b1, "functional: asserted at the first edge with the port low");
    edge_();
    reset_n = 1'b1;
    expect_(1'b1, "functional: held after the port releases, no edge yet");
    edge_();
    expect_(1'b1, "functional: held after the first edge");
    edge_();
    expect_(1'b1, "functional: held after the second edge");
    edge_();
    expect_(1'b0, "functional: released at the third edge");

    // assertion between edges waits for the next rising edge
    reset_n = 1'b0;
    expect_(1'b0, "functional: no change when the port asserts after a falling edge");
    rise_();
    expect_(1'b1, "functional: asserted at the next rising edge");
    fall_();
    edge_();
    rise_();
    reset_n = 1'b0;
    #1;
    reset_n = 1'b1;
    expect_(1'b1, "functional: held through a port change while clk is high");
    fall_();
    expect_(1'b1, "functional: held at the falling edge");
    edge_();
    edge_();
    expect_(1'b1, "functional: held at the second edge after the release");
    rise_();
    expect_(1'b0, "functional: released again at the third edge");
    fall_();
    reset_n = 1'b0;
    rise_();
    #1;
    reset_n = 1'b1;
    fall_();
    expect_(1'b1, "functional: asserted at the edge that samples the port low");
    edge_();
    edge_();
    expect_(1'b1, "functional: held at the second edge after the release");
    edge_();
    expect_(1'b0, "functional: released at the third edge");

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
