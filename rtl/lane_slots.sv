// Tile-buffer slots, candidate offers, slot tags and grant order of one lane.
module lane_slots
  import fce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           target,
  input  logic [1:0]           lane,

  // dirty-tile queue
  input  logic                 head_valid,
  input  logic [11:0]          head_tile,   // {tile_y, tile_x[6:2]}
  output logic                 head_pop,

  // tracker
  output logic                 cand_valid,
  output logic [TILE_BITS-1:0] cand_tile,
  output logic [SLOT_BITS-1:0] cand_slot,
  input  logic                 grant_valid,
  input  logic [SLOT_BITS-1:0] grant_slot,

  // slot release
  input  logic                 free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  output logic                 all_free,

  // grant order, indexed by the count of grants
  output logic [5:0]           grant_count,
  input  logic [4:0]           request_index,
  output logic [11:0]          request_tile,
  input  logic [4:0]           fill_index,
  output logic [SLOT_BITS-1:0] fill_slot,
  input  logic [4:0]           elim_index,
  output logic [SLOT_BITS-1:0] elim_slot,
  output logic [SLOT_BITS-1:0] elim_next_slot,
  input  logic [SLOT_BITS-1:0] tag_slot,
  output logic [11:0]          tag_tile
);

  // GRANT INPUT REGISTERS
  logic grant_valid_q;
  logic [SLOT_BITS-1:0] grant_slot_q;

  always_ff @(posedge clk) begin
    grant_slot_q <= grant_slot;
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= grant_valid;
    end
  end

  // LOWEST FREE SLOT
  logic [SLOTS-1:0] busy_q;
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] pick;
  logic [SLOT_BITS-1:0] pick_slot;

  assign free_slots = ~busy_q;
  assign pick = free_slots & (~free_slots + SLOTS'(1));

  always_comb begin
    pick_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pick[i]) begin
        pick_slot = pick_slot | SLOT_BITS'(i);
      end
    end
  end

  // CANDIDATE OFFER
  logic [1:0] waiting_q;          // offered and not yet granted
  logic offer;
  logic [SLOTS-1:0] release_mask;

  assign offer = head_valid & (|free_slots) & ((waiting_q != 2'd2) | grant_valid_q);
  assign head_pop = offer;
  assign release_mask = free_valid ? (SLOTS'(1) << free_slot) : '0;

  logic cand_valid_q;
  logic [TILE_BITS-1:0] cand_tile_q;
  logic [SLOT_BITS-1:0] cand_slot_q;

  always_ff @(posedge clk) begin
    cand_tile_q <= {target, head_tile, lane};
    cand_slot_q <= pick_slot;
    if (!rst_n) begin
      busy_q <= '0;
      waiting_q <= '0;
      cand_valid_q <= 1'b0;
    end else begin
      busy_q <= (busy_q | (offer ? pick : '0)) & ~release_mask;
      waiting_q <= waiting_q + 2'(offer) - 2'(grant_valid_q);
      cand_valid_q <= offer;
    end
  end

  assign all_free = busy_q == '0;

  // SLOT TAGS
  logic [11:0] tag [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_tag
    logic tag_clk;
    logic [11:0] tag_q;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (offer & pick[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= head_tile;
    end

    assign tag[i] = tag_q;
  end

  // GRANT ORDER
  logic [SLOT_BITS-1:0] order_q [SLOTS];
  logic [5:0] grant_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_count_q <= '0;
    end else if (grant_valid_q) begin
      grant_count_q <= grant_count_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid_q) begin
      order_q[grant_count_q[4:0]] <= grant_slot_q;
    end
  end

  assign grant_count = grant_count_q;
  assign request_tile = tag[order_q[request_index]];
  assign fill_slot = order_q[fill_index];
  assign elim_slot = order_q[elim_index];
  assign tag_tile = tag[tag_slot];
  assign elim_next_slot = order_q[elim_index + 5'd1];

  assign cand_valid = cand_valid_q;
  assign cand_tile = cand_tile_q;
  assign cand_slot = cand_slot_q;

endmodule
