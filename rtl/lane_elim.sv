// Eliminate array: tile-buffer reads, rewritten rows, output beats and tile completion.
module lane_elim
  import fce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           lane,
  input  logic                 format,
  input  logic [31:0]          fmask_base,
  input  logic [31:0]          color_base,

  // grant order
  input  logic [5:0]           fill_next,
  output logic [4:0]           elim_index,
  input  logic [SLOT_BITS-1:0] elim_slot,
  input  logic [SLOT_BITS-1:0] elim_next_slot,
  output logic [SLOT_BITS-1:0] tag_slot,
  input  logic [11:0]          tag_tile,

  // tile buffer
  input  logic                 fill_write,
  input  logic                 fill_bank,
  output logic                 read_request,
  output logic                 read_bank,
  output logic [5:0]           read_addr,
  input  logic [255:0]         rdata0,
  input  logic [255:0]         rdata1,

  // output beats
  output logic                 beat_tag,
  output logic                 wb_push,
  output logic [127:0]         wb_beat,      // {address, row without index bit 2}
  input  logic                 wb_ready,
  input  logic [1:0]           wb_pending,
  output logic                 col_push,
  output logic [55:0]          col_beat,     // {address, slots, mask}
  input  logic                 col_ready,
  input  logic [1:0]           col_pending,

  // finished tiles
  input  logic                 finish_valid,
  output logic                 close_start,
  output logic [11:0]          close_tile,
  output logic [SLOT_BITS-1:0] close_slot,
  output logic                 close_done,

  // statistics
  input  logic                 col_accept,
  input  logic [7:0]           col_mask,
  output logic [3:0]           stat_pixels
);

  // ROW POSITION
  // A tile-buffer word holds two rows and stays on the macro's read port
  // until the next access to that bank. word_ok_q tells that the port of the
  // current row's bank still holds its word. A fill write to that bank clears
  // it, and the word is read again.
  logic [5:0] tile_q;
  logic [5:0] tile_d;
  logic tile_ready_q;
  logic next_ready_q;
  logic [2:0] row_q;
  logic word_ok_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [SLOT_BITS-1:0] next_slot_q;
  logic [11:0] tile_addr_q;
  logic last_word;
  logic next_upper;
  logic word_bank;
  logic fill_here;
  logic fill_there;
  logic read_word;
  logic read_next;
  logic consume;
  logic word_end;
  logic tile_end;
  logic element_free;

  assign last_word = row_q[2] & row_q[1];
  assign next_upper = row_q[2] | row_q[1];
  assign word_bank = row_q[1];
  assign fill_here = fill_write & (fill_bank == word_bank);
  assign fill_there = fill_write & (fill_bank != word_bank);

  assign consume = word_ok_q & element_free;
  assign word_end = consume & row_q[0];
  assign tile_end = consume & (row_q == 3'd7);

  // The next word is read while the last row of the current one is taken,
  // on the other bank, so rows follow each other without a gap. The ready
  // flags of the current and next tile are registered, which keeps the
  // tile-buffer address short.
  assign read_word = !word_ok_q & tile_ready_q & !fill_here;
  assign read_next = word_end & (!last_word | next_ready_q) & !fill_there;

  assign read_request = read_word | read_next;
  assign read_bank = word_bank ^ read_next;

  always_comb begin
    if (read_word) begin
      read_addr = {slot_q, row_q[2]};
    end else if (last_word) begin
      read_addr = {next_slot_q, 1'b0};
    end else begin
      read_addr = {slot_q, next_upper};
    end
  end

  // The slot and tile of the current position follow the grant order one
  // cycle late. At the end of a tile they are taken from the next position
  // instead, which keeps the lookups off the consume path.
  assign elim_index = tile_q[4:0];
  assign tile_d = tile_q + 6'(tile_end);
  assign tag_slot = tile_end ? next_slot_q : slot_q;

  always_ff @(posedge clk) begin
    slot_q <= tile_end ? next_slot_q : elim_slot;
    next_slot_q <= elim_next_slot;
    tile_addr_q <= tag_tile;
    if (!rst_n) begin
      tile_q <= '0;
      tile_ready_q <= 1'b0;
      next_ready_q <= 1'b0;
      row_q <= '0;
      word_ok_q <= 1'b0;
    end else begin
      tile_q <= tile_d;
      tile_ready_q <= tile_d != fill_next;
      next_ready_q <= (tile_d + 6'd1) != fill_next;
      if (consume) begin
        row_q <= row_q + 3'd1;
      end
      if (word_end) begin
        word_ok_q <= read_next;
      end else begin
        word_ok_q <= read_word | (word_ok_q & !fill_here);
      end
    end
  end

  // ELIMINATE ARRAY
  logic [255:0] word;
  logic [127:0] row_pixels;
  logic [95:0] rewritten;
  logic [7:0] changed;
  logic [15:0] slots;

  assign word = word_bank ? rdata1 : rdata0;
  assign row_pixels = row_q[0] ? word[255:128] : word[127:0];

  for (genvar p = 0; p < 8; p++) begin : g_pixel
    lane_pixel u_pixel (
      .pixel     (row_pixels[16*p +: 16]),
      .rewritten (rewritten[12*p +: 12]),
      .changed   (changed[p]),
      .slot      (slots[2*p +: 2])
    );
  end

  // ROW ADDRESSES
  logic [13:0] tile_index;
  logic [31:0] wb_addr;
  logic [31:0] col_offset;
  logic [31:0] col_addr;

  assign tile_index = {tile_addr_q, lane};
  assign wb_addr = fmask_base + {11'd0, tile_index, row_q, 4'd0};
  assign col_offset = format ? {9'd0, tile_index, row_q, 6'd0} : {10'd0, tile_index, row_q, 5'd0};
  assign col_addr = color_base + col_offset;

  // RESULT REGISTER
  logic element_valid_q;
  logic element_last_q;
  logic element_tag_q;
  logic [31:0] element_wb_addr_q;
  logic [95:0] element_row_q;
  logic [31:0] element_col_addr_q;
  logic [15:0] element_slots_q;
  logic [7:0] element_mask_q;
  logic element_changed_q;
  logic element_push;
  logic closing_q;
  logic closing_tag_q;
  logic element_clk;

  // The last row of a tile stays here until the previous tile has left the
  // links and written its metadata, so at most one finished tile waits.
  assign element_push = element_valid_q & wb_ready & (!element_changed_q | col_ready) & !(element_last_q & (closing_q | finish_valid));
  assign element_free = !element_valid_q | element_push;

  clock_gate u_element_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  always_ff @(posedge element_clk) begin
    element_last_q <= row_q == 3'd7;
    element_tag_q <= tile_q[0];
    element_wb_addr_q <= wb_addr;
    element_row_q <= rewritten;
    element_col_addr_q <= col_addr;
    element_slots_q <= slots;
    element_mask_q <= changed;
    element_changed_q <= |changed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid_q <= 1'b0;
    end else begin
      element_valid_q <= consume | (element_valid_q & !element_push);
    end
  end

  assign beat_tag = element_tag_q;
  assign wb_push = element_push;
  assign wb_beat = {element_wb_addr_q, element_row_q};
  assign col_push = element_push & element_changed_q;
  assign col_beat = {element_col_addr_q, element_slots_q, element_mask_q};

  // TILE COMPLETION
  // Beats carry the parity of their tile's position in grant order. A tile
  // whose last row has left this stage is finished once no beat of its
  // parity is held in either link.
  logic [11:0] last_tile_q;
  logic [SLOT_BITS-1:0] last_slot_q;
  logic drained;

  always_ff @(posedge clk) begin
    if (tile_end) begin
      last_tile_q <= tile_addr_q;
      last_slot_q <= slot_q;
    end
    if (close_start) begin
      closing_tag_q <= element_tag_q;
    end
  end

  assign drained = !wb_pending[closing_tag_q] & !col_pending[closing_tag_q];
  assign close_start = element_push & element_last_q;
  assign close_tile = last_tile_q;
  assign close_slot = last_slot_q;
  assign close_done = closing_q & drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_q <= 1'b0;
    end else begin
      closing_q <= close_start | (closing_q & !drained);
    end
  end

  // PIXEL STATISTICS
  logic [3:0] accepted_pixels;
  logic [3:0] stat_pixels_q;

  always_comb begin
    accepted_pixels = '0;
    for (int p = 0; p < 8; p++) begin
      accepted_pixels = accepted_pixels + 4'(col_mask[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_pixels_q <= '0;
    end else begin
      stat_pixels_q <= col_accept ? accepted_pixels : 4'd0;
    end
  end

  assign stat_pixels = stat_pixels_q;

endmodule
