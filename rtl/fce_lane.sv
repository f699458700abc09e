// One lane of the fast-clear eliminator: the tiles whose tile_x[1:0] equals lane_id.
module fce_lane
  import fce_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // Scan chains are stitched in layout, so the chain pins are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic [1:0]           lane_id,

  // pass control
  input  logic                 pass_start,
  input  logic [1:0]           cfg_target,
  input  logic [7:0]           cfg_width,
  input  logic [7:0]           cfg_height,
  input  logic                 cfg_format,
  input  logic [31:0]          cfg_fmask_base,
  input  logic [31:0]          cfg_color_base,
  input  logic [15:0]          cfg_slot_stride,
  input  logic [63:0]          cfg_clear_color,
  output logic                 pass_done,

  // metadata requests
  input  logic                 md_valid,
  input  logic                 md_write,
  input  logic [ROW_BITS-1:0]  md_row,
  input  logic [63:0]          md_data,
  output logic                 md_credit,
  output logic                 md_rvalid,
  output logic [63:0]          md_rdata,

  // tracker
  output logic                 cand_valid,
  output logic [TILE_BITS-1:0] cand_tile,
  output logic [SLOT_BITS-1:0] cand_slot,
  input  logic                 grant_valid,
  input  logic [SLOT_BITS-1:0] grant_slot,
  output logic                 done_valid,
  output logic [SLOT_BITS-1:0] done_slot,

  // statistics
  output logic                 stat_tile,
  output logic [3:0]           stat_pixels,

  // color cache
  output logic                 cc_rd_valid,
  input  logic                 cc_rd_ready,
  output logic [31:0]          cc_rd_addr,
  input  logic                 cc_rdata_valid,
  output logic                 cc_rdata_ready,
  input  logic [127:0]         cc_rdata,
  output logic                 cc_wb_valid,
  input  logic                 cc_wb_ready,
  output logic [31:0]          cc_wb_addr,
  output logic [127:0]         cc_wb_data,
  output logic                 cc_col_valid,
  input  logic                 cc_col_ready,
  output logic [31:0]          cc_col_addr,
  output logic [511:0]         cc_col_data,
  output logic [15:0]          cc_col_slot,
  output logic [7:0]           cc_col_mask,
  output logic [15:0]          cc_col_stride,
  output logic                 cc_col_format
);

  assign scan_out = '0;

  // RESET
  // rst_n is registered before it fans out, like every other input
  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // CONFIGURATION
  logic pass_begin;
  logic idle;
  logic [1:0] lane;
  logic [1:0] target;
  logic [7:0] width;
  logic [7:0] height;
  logic format;
  logic [31:0] fmask_base;
  logic [31:0] color_base;
  logic [15:0] slot_stride;
  logic [63:0] clear_color;

  lane_config u_config (
    .clk             (core_clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .lane_id         (lane_id),
    .pass_start      (pass_start),
    .cfg_target      (cfg_target),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_format      (cfg_format),
    .cfg_fmask_base  (cfg_fmask_base),
    .cfg_color_base  (cfg_color_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_clear_color (cfg_clear_color),
    .idle            (idle),
    .pass_begin      (pass_begin),
    .pass_done       (pass_done),
    .lane            (lane),
    .target          (target),
    .width           (width),
    .height          (height),
    .format          (format),
    .fmask_base      (fmask_base),
    .color_base      (color_base),
    .slot_stride     (slot_stride),
    .clear_color     (clear_color)
  );

  // The color data, stride and format are static during a pass and come from
  // the configuration registers through buffers, outside the skid buffer.
  assign cc_col_data = {8{clear_color}};
  assign cc_col_stride = slot_stride;
  assign cc_col_format = format;

  // METADATA BANKS
  logic scan_request;
  logic [6:0] scan_y;
  logic scan_grant;
  logic scan_valid;
  logic [63:0] scan_word;
  logic close_start;
  logic [11:0] close_tile;
  logic [SLOT_BITS-1:0] close_slot;
  logic close_done;
  logic finish_valid;
  logic free_valid;
  logic [SLOT_BITS-1:0] free_slot;

  lane_bank u_bank (
    .clk          (core_clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .target       (target),
    .md_valid     (md_valid),
    .md_write     (md_write),
    .md_row       (md_row),
    .md_data      (md_data),
    .md_credit    (md_credit),
    .md_rvalid    (md_rvalid),
    .md_rdata     (md_rdata),
    .scan_request (scan_request),
    .scan_y       (scan_y),
    .scan_grant   (scan_grant),
    .scan_valid   (scan_valid),
    .scan_word    (scan_word),
    .close_start  (close_start),
    .close_tile   (close_tile),
    .close_slot   (close_slot),
    .close_done   (close_done),
    .finish_valid (finish_valid),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .stat_tile    (stat_tile)
  );

  // SCANNER AND DIRTY-TILE QUEUE
  logic scan_busy;
  logic queue_full;
  logic queue_empty;
  logic scan_push;
  logic [11:0] scan_tile;
  logic head_valid;
  logic [11:0] head_tile;
  logic head_pop;

  lane_scan u_scan (
    .clk          (core_clk),
    .rst_n        (reset_n_q),
    .pass_begin   (pass_begin),
    .lane         (lane),
    .width        (width),
    .height       (height),
    .busy         (scan_busy),
    .read_request (scan_request),
    .read_y       (scan_y),
    .read_grant   (scan_grant),
    .word_valid   (scan_valid),
    .word         (scan_word),
    .queue_full   (queue_full),
    .push         (scan_push),
    .push_tile    (scan_tile)
  );

  lane_queue u_queue (
    .clk        (core_clk),
    .rst_n      (reset_n_q),
    .push       (scan_push),
    .push_tile  (scan_tile),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_tile  (head_tile),
    .full       (queue_full),
    .empty      (queue_empty)
  );

  // SLOTS AND CANDIDATES
  logic all_free;
  logic [5:0] grant_count;
  logic [4:0] request_index;
  logic [11:0] request_tile;
  logic [5:0] fill_next;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [4:0] elim_index;
  logic [SLOT_BITS-1:0] elim_slot;
  logic [SLOT_BITS-1:0] elim_next_slot;
  logic [SLOT_BITS-1:0] tag_slot;
  logic [11:0] tag_tile;

  lane_slots u_slots (
    .clk            (core_clk),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .target         (target),
    .lane           (lane),
    .head_valid     (head_valid),
    .head_tile      (head_tile),
    .head_pop       (head_pop),
    .cand_valid     (cand_valid),
    .cand_tile      (cand_tile),
    .cand_slot      (cand_slot),
    .grant_valid    (grant_valid),
    .grant_slot     (grant_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .all_free       (all_free),
    .grant_count    (grant_count),
    .request_index  (request_index),
    .request_tile   (request_tile),
    .fill_index     (fill_next[4:0]),
    .fill_slot      (fill_slot),
    .elim_index     (elim_index),
    .elim_slot      (elim_slot),
    .elim_next_slot (elim_next_slot),
    .tag_slot       (tag_slot),
    .tag_tile       (tag_tile)
  );

  assign idle = !scan_busy & queue_empty & all_free;

  // READS AND FILL
  logic fill_write;
  logic fill_bank;
  logic [5:0] fill_addr;
  logic [255:0] fill_data;

  lane_fetch u_fetch (
    .clk            (core_clk),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .lane           (lane),
    .fmask_base     (fmask_base),
    .grant_count    (grant_count),
    .request_index  (request_index),
    .request_tile   (request_tile),
    .fill_next      (fill_next),
    .fill_slot      (fill_slot),
    .cc_rd_valid    (cc_rd_valid),
    .cc_rd_ready    (cc_rd_ready),
    .cc_rd_addr     (cc_rd_addr),
    .cc_rdata_valid (cc_rdata_valid),
    .cc_rdata_ready (cc_rdata_ready),
    .cc_rdata       (cc_rdata),
    .fill_write     (fill_write),
    .fill_bank      (fill_bank),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data)
  );

  // TILE BUFFER
  logic read_request;
  logic read_bank;
  logic [5:0] read_addr;
  logic [255:0] tile_rdata0;
  logic [255:0] tile_rdata1;

  lane_tilebuf u_tilebuf (
    .clk          (core_clk),
    .fill_write   (fill_write),
    .fill_bank    (fill_bank),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .rdata0       (tile_rdata0),
    .rdata1       (tile_rdata1)
  );

  // ELIMINATE ARRAY
  logic beat_tag;
  logic wb_push;
  logic [127:0] wb_beat;
  logic [95:0] wb_row;
  logic wb_ready;
  logic [1:0] wb_pending;
  logic col_push;
  logic [55:0] col_beat;
  logic col_ready;
  logic [1:0] col_pending;
  logic col_accept;

  assign col_accept = cc_col_valid & cc_col_ready;

  lane_elim u_elim (
    .clk            (core_clk),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .lane           (lane),
    .format         (format),
    .fmask_base     (fmask_base),
    .color_base     (color_base),
    .fill_next      (fill_next),
    .elim_index     (elim_index),
    .elim_slot      (elim_slot),
    .elim_next_slot (elim_next_slot),
    .tag_slot       (tag_slot),
    .tag_tile       (tag_tile),
    .fill_write     (fill_write),
    .fill_bank      (fill_bank),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .rdata0         (tile_rdata0),
    .rdata1         (tile_rdata1),
    .beat_tag       (beat_tag),
    .wb_push        (wb_push),
    .wb_beat        (wb_beat),
    .wb_ready       (wb_ready),
    .wb_pending     (wb_pending),
    .col_push       (col_push),
    .col_beat       (col_beat),
    .col_ready      (col_ready),
    .col_pending    (col_pending),
    .finish_valid   (finish_valid),
    .close_start    (close_start),
    .close_tile     (close_tile),
    .close_slot     (close_slot),
    .close_done     (close_done),
    .col_accept     (col_accept),
    .col_mask       (cc_col_mask),
    .stat_pixels    (stat_pixels)
  );

  // OUTPUT LINKS
  lane_writeback #(
    .WIDTH (128)
  ) u_wb_link (
    .clk          (core_clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .push         (wb_push),
    .push_tag     (beat_tag),
    .push_color   (col_push),
    .push_data    (wb_beat),
    .push_ready   (wb_ready),
    .color_accept (col_accept),
    .out_valid    (cc_wb_valid),
    .out_ready    (cc_wb_ready),
    .out_data     ({cc_wb_addr, wb_row}),
    .tag_pending  (wb_pending)
  );

  // Bit 2 of every rewritten sample index is 0 and is tied at the port.
  for (genvar p = 0; p < 8; p++) begin : g_wb_pixel
    assign cc_wb_data[16*p +: 16] = {wb_row[12*p + 8 +: 4],
                                     1'b0, wb_row[12*p + 6 +: 2],
                                     1'b0, wb_row[12*p + 4 +: 2],
                                     1'b0, wb_row[12*p + 2 +: 2],
                                     1'b0, wb_row[12*p +: 2]};
  end

  lane_skid #(
    .WIDTH (56)
  ) u_col_skid (
    .clk         (core_clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .push        (col_push),
    .push_tag    (beat_tag),
    .push_data   (col_beat),
    .push_ready  (col_ready),
    .out_valid   (cc_col_valid),
    .out_ready   (cc_col_ready),
    .out_data    ({cc_col_addr, cc_col_slot, cc_col_mask}),
    .tag_pending (col_pending)
  );

endmodule
