// Fragment-mask read requests and tile-buffer fill of one lane.
module lane_fetch
  import fce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           lane,
  input  logic [31:0]          fmask_base,

  // grant order
  input  logic [5:0]           grant_count,
  output logic [4:0]           request_index,
  input  logic [11:0]          request_tile,
  output logic [5:0]           fill_next,     // tiles filled after this cycle
  input  logic [SLOT_BITS-1:0] fill_slot,     // grant order at fill_next

  // color-cache reads
  output logic                 cc_rd_valid,
  input  logic                 cc_rd_ready,
  output logic [31:0]          cc_rd_addr,
  input  logic                 cc_rdata_valid,
  output logic                 cc_rdata_ready,
  input  logic [127:0]         cc_rdata,

  // tile-buffer writes
  output logic                 fill_write,
  output logic                 fill_bank,
  output logic [5:0]           fill_addr,
  output logic [255:0]         fill_data
);

  // READ REQUESTS
  logic [5:0] request_index_q;
  logic request_busy_q;
  logic [2:0] request_row_q;
  logic [11:0] request_tile_q;
  logic read_valid_q;
  logic [31:0] read_addr_q;
  logic read_free;
  logic read_send;
  logic request_last;
  logic tile_start;
  logic read_clk;

  assign read_free = !read_valid_q | cc_rd_ready;
  assign read_send = request_busy_q & read_free;
  assign request_last = request_row_q == 3'd7;
  assign tile_start = (request_index_q != grant_count) & (!request_busy_q | (read_send & request_last));

  always_ff @(posedge clk) begin
    if (tile_start) begin
      request_tile_q <= request_tile;
    end
    if (!rst_n) begin
      request_index_q <= '0;
      request_busy_q <= 1'b0;
      request_row_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      if (tile_start) begin
        request_index_q <= request_index_q + 6'd1;
      end
      request_busy_q <= tile_start | (request_busy_q & !(read_send & request_last));
      if (read_send) begin
        request_row_q <= request_row_q + 3'd1;
      end
      read_valid_q <= read_send | (read_valid_q & !cc_rd_ready);
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_send),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr_q <= fmask_base + {11'd0, request_tile_q, lane, request_row_q, 4'd0};
  end

  assign request_index = request_index_q[4:0];
  assign cc_rd_valid = read_valid_q;
  assign cc_rd_addr = read_addr_q;

  // READ DATA REGISTERS
  logic rdata_valid_q;
  logic rdata_ready_q;
  logic [127:0] rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= cc_rdata;
    if (!rst_n) begin
      rdata_valid_q <= 1'b0;
      rdata_ready_q <= 1'b0;
    end else begin
      rdata_valid_q <= cc_rdata_valid;
      rdata_ready_q <= 1'b1;
    end
  end

  assign cc_rdata_ready = rdata_ready_q;

  // FILL
  // Rows arrive in request order. An even row waits in a register and is
  // written with the odd row that follows it, because the macro has no write
  // mask.
  logic [2:0] fill_row_q;
  logic [5:0] fill_count_q;
  logic [5:0] fill_count_d;
  logic [SLOT_BITS-1:0] fill_slot_q;
  logic [127:0] even_q;
  logic even_clk;

  assign fill_count_d = fill_count_q + 6'(rdata_valid_q & (fill_row_q == 3'd7));

  always_ff @(posedge clk) begin
    fill_slot_q <= fill_slot;
    if (!rst_n) begin
      fill_row_q <= '0;
      fill_count_q <= '0;
    end else begin
      fill_count_q <= fill_count_d;
      if (rdata_valid_q) begin
        fill_row_q <= fill_row_q + 3'd1;
      end
    end
  end

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (rdata_valid_q & !fill_row_q[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= rdata_q;
  end

  assign fill_next = fill_count_d;
  assign fill_write = rdata_valid_q & fill_row_q[0];
  assign fill_bank = fill_row_q[1];
  assign fill_addr = {fill_slot_q, fill_row_q[2]};
  assign fill_data = {rdata_q, even_q};

endmodule
