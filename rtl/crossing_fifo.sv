// Crossing FIFO of 32 entries from the rx_clk to the core_clk domain.
module crossing_fifo
  import usb4_decode_pkg::*;
(
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_valid,
  input  logic [FIFO_WIDTH-1:0] write_data,
  input  logic                  read_clk,
  input  logic                  read_reset,
  output logic                  read_valid,
  output logic [FIFO_WIDTH-1:0] read_data,
  output logic                  read_break
);

  logic                  write_request;
  logic                  read_request;
  logic [4:0]            write_gray;
  logic                  ram_write_enable;
  logic [4:0]            ram_write_address;
  logic                  ram_read_enable;
  logic [4:0]            ram_read_address;
  logic [FIFO_WIDTH-1:0] ram_read_data;

  // WRITE SIDE
  crossing_fifo_writer u_writer (
    .clk               (write_clk),
    .reset             (write_reset),
    .write_valid       (write_valid),
    .read_request      (read_request),
    .write_request     (write_request),
    .write_gray        (write_gray),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address)
  );

  // READ SIDE
  crossing_fifo_reader u_reader (
    .clk              (read_clk),
    .reset            (read_reset),
    .write_request    (write_request),
    .write_gray       (write_gray),
    .read_request     (read_request),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_break       (read_break)
  );

  // MEMORY
  regfile_32x46 u_ram_lo (
    .write_clk     (write_clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (write_data[45:0]),
    .read_clk      (read_clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[45:0])
  );

  regfile_32x46 u_ram_hi (
    .write_clk     (write_clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (write_data[91:46]),
    .read_clk      (read_clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[91:46])
  );

endmodule
