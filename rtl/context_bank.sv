// One context bank: a state and a statistics macro with their port and read registers.
module context_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         ram_enable,    // port request for the next edge
  input  logic         ram_write,
  input  logic [7:0]   ram_address,
  input  logic [191:0] write_data,    // {statistics, state}
  output logic [191:0] read_data      // data of the read on the previous edge
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] state_word;
  logic [63:0]  statistics_word;
  logic [191:0] read_data_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= ram_enable;
      write_q <= ram_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= ram_address;
  end

  // MACROS
  sram_256x128 u_state_ram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data[127:0]),
    .read_data  (state_word)
  );

  sram_256x64 u_stats_ram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data[191:128]),
    .read_data  (statistics_word)
  );

  // READ REGISTERS
  // These load on every edge without a select, so the macro outputs reach them with no logic
  // in between. The pipeline only uses them in the cycle after a read.
  always_ff @(posedge clk) begin
    read_data_q <= {statistics_word, state_word};
  end

  assign read_data = read_data_q;

endmodule
