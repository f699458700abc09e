// Elimination table of the tracker and its allocate lookup.
module order_elim (
  input  logic                                            clk,
  input  logic                                            reset_n,
  input  logic                                            scan_en,
  input  logic [fce_pkg::LANES-1:0]                       cand_valid,
  input  logic [fce_pkg::LANES-1:0][fce_pkg::TILE_BITS-1:0] cand_tile,
  input  logic [fce_pkg::LANES-1:0][fce_pkg::SLOT_BITS-1:0] cand_slot,
  input  logic [fce_pkg::LANES-1:0]                       done_valid,
  input  logic [fce_pkg::LANES-1:0][fce_pkg::SLOT_BITS-1:0] done_slot,
  input  logic [fce_pkg::LANES-1:0][fce_pkg::TILE_BITS-1:0] lookup_tile,  // one copy per lane
  output logic                                            lookup_busy
);

  localparam int LANES = fce_pkg::LANES;
  localparam int SLOTS = fce_pkg::SLOTS;
  localparam int SLOT_BITS = fce_pkg::SLOT_BITS;

  logic [LANES-1:0][SLOTS-1:0] slot_hit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLOTS-1:0] active_q;   // HELD or GRANTED
    logic [SLOTS-1:0] write;
    logic [SLOTS-1:0] free;

    // SLOT DECODE
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        write[slot] = cand_valid[lane] && cand_slot[lane] == SLOT_BITS'(slot);
        free[slot] = done_valid[lane] && done_slot[lane] == SLOT_BITS'(slot);
      end
    end

    // A candidate that reuses a slot in the cycle of its done takes the slot
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        active_q <= '0;
      end else begin
        active_q <= write | (active_q & ~free);
      end
    end

    // TILE FIELDS AND LOOKUP
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic                          tile_clk;
      logic [fce_pkg::TILE_BITS-1:0] tile_q;

      clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (write[slot]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
      );

      always_ff @(posedge tile_clk) begin
        tile_q <= cand_tile[lane];
      end

      assign slot_hit[lane][slot] = active_q[slot] && tile_q == lookup_tile[lane];
    end
  end

  assign lookup_busy = |slot_hit;

endmodule
