// Shared constants of the usb4_decode core pipeline.
package usb4_decode_pkg;

  // LINK KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_ORDERED_SET = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // CORE PIPELINE, CYCLES FROM THE PARSER OUTPUT (O0)
  localparam int PARSER_LATENCY = 2;     // P0 to O0
  localparam int CONTEXT_LATENCY = 8;    // O0 to context result
  localparam int TRIGGER_LATENCY = 14;   // O0 to out_trig_hit
  localparam int TAGGER_LATENCY = 136;   // O0 to out_<dir>_*
  localparam int OUTPUT_LATENCY = PARSER_LATENCY + TAGGER_LATENCY;

  // CROSSING FIFO ENTRY
  localparam int FIFO_WIDTH = 92;

  // SIDEBAND
  localparam logic [15:0] SB_DIVIDER_RESET = 16'd175;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_TIME_LO = 16'h0002;
  localparam logic [15:0] REG_TIME_HI = 16'h0003;
  localparam logic [15:0] REG_SB_DIVIDER = 16'h0004;
  localparam logic [15:0] REG_TRIGGER_BASE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h55B4_0001;

endpackage
