// Pending table of the tracker, one entry per write id.
module order_pending #(
  parameter int ENTRIES = fce_pkg::TRACKER_ENTRIES
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,
  input  logic [ENTRIES-1:0]                       tile_load,    // entry takes the request tile
  input  logic [fce_pkg::TILE_BITS-1:0]            tile,
  input  logic [ENTRIES-1:0]                       entry_record, // allocate recorded one cycle ago
  input  logic [ENTRIES-1:0]                       entry_clear,
  output logic [ENTRIES-1:0]                       entry_valid,
  output logic [ENTRIES-1:0]                       entry_held,   // valid bits as registered
  output logic [ENTRIES-1:0][fce_pkg::TILE_BITS-1:0] entry_tile
);

  // VALID BITS
  logic [ENTRIES-1:0] valid_q;

  // A recorded allocate reaches its valid bit one cycle late, so the busy
  // decision drives one record register instead of every valid bit.
  assign entry_valid = valid_q | entry_record;
  assign entry_held = valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= entry_valid & ~entry_clear;
    end
  end

  // TILE FIELDS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                          tile_clk;
    logic [fce_pkg::TILE_BITS-1:0] tile_q;

    clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (tile_load[i]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile_q <= tile;
    end

    assign entry_tile[i] = tile_q;
  end

endmodule
