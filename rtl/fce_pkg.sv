// Shared sizes and codes of the fast-clear eliminator.
package fce_pkg;

  // TRACKER SIZE
  localparam int TRACKER_ENTRIES = 96;        // nearest the planned block size
  localparam int WRITE_ID_BITS = 7;

  // LANES AND SLOTS
  localparam int LANES = 4;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int CANDIDATES_PER_LANE = 2;

  // ADDRESS FIELDS
  localparam int TILE_BITS = 16;        // {target, tile_y, tile_x}
  localparam int ROW_BITS = 9;          // {target, tile_y}
  localparam int MD_ADDR_BITS = 11;     // {target, tile_y, lane}
  localparam int PW_DATA_BITS = 24;     // {op, id, tile}

  // TILE STATES
  localparam logic [1:0] STATE_EXPANDED = 2'b00;
  localparam logic [1:0] STATE_CLEARED = 2'b01;
  localparam logic [1:0] STATE_SINGLE = 2'b10;

  // SCAN
  localparam int LANE_CHAINS = 4;
  localparam int ORDER_CHAINS = 5;
  localparam int TOP_CHAINS = 24;

endpackage
