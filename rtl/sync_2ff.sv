// Two-register synchronizer for level signals entering the clk domain.
module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter bit               SYNC_RESET  = 1'b0,
  parameter bit               ASYNC_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,   // active high, unused without a reset option
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1_q;  // metastable stage, first capture of data_in
  logic [WIDTH-1:0] stage2_q;

  // STAGE REGISTERS
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        stage1_q <= RESET_VALUE;
        stage2_q <= RESET_VALUE;
      end else begin
        stage1_q <= data_in;
        stage2_q <= stage1_q;
      end
    end
  end else if (SYNC_RESET) begin : g_sync
    always_ff @(posedge clk) begin
      if (reset) begin
        stage1_q <= RESET_VALUE;
        stage2_q <= RESET_VALUE;
      end else begin
        stage1_q <= data_in;
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
