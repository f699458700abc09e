// Tile buffer of 32 slots in two banks, written by the fill and read by the eliminate array.
module lane_tilebuf (
  input  logic         clk,
  input  logic         fill_write,
  input  logic         fill_bank,
  input  logic [5:0]   fill_addr,
  input  logic [255:0] fill_data,
  input  logic         read_request,   // never to the bank written in the same cycle
  input  logic         read_bank,
  input  logic [5:0]   read_addr,
  output logic [255:0] rdata0,
  output logic [255:0] rdata1
);

  // BANK 0 (ROWS 0, 1, 4, 5)
  logic write0;
  logic read0;

  assign write0 = fill_write & !fill_bank;
  assign read0 = read_request & !read_bank;

  mem_tile u_bank0 (
    .clk   (clk),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? fill_addr : read_addr),
    .wdata (fill_data),
    .rdata (rdata0)
  );

  // BANK 1 (ROWS 2, 3, 6, 7)
  logic write1;
  logic read1;

  assign write1 = fill_write & fill_bank;
  assign read1 = read_request & read_bank;

  mem_tile u_bank1 (
    .clk   (clk),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? fill_addr : read_addr),
    .wdata (fill_data),
    .rdata (rdata1)
  );

endmodule
