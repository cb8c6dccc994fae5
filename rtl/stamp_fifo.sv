// Flop FIFO that holds packet stamps until their header words leave the tagger.
module stamp_fifo #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_stamp,
  input  logic             pop,
  output logic [WIDTH-1:0] head_stamp    // entry at the read pointer, valid while not empty
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index_q;
  logic [INDEX_WIDTH-1:0] read_index_q;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index_q] <= push_stamp;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index_q <= '0;
      read_index_q <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 1'b1;
      end
    end
  end

  // HEAD READ
  assign head_stamp = entry[read_index_q];

`ifndef SYNTHESIS
  // OCCUPANCY CHECKS
  int unsigned occupancy;

  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      occupancy <= 0;
    end else begin
      assert (!(push && !pop && occupancy == DEPTH))
        else $error("stamp_fifo: push into a full FIFO");
      assert (!(pop && occupancy == 0))
        else $error("stamp_fifo: pop from an empty FIFO");
      occupancy <= occupancy + int'(push) - int'(pop);
    end
  end
`endif

endmodule
