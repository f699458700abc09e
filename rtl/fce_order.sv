// Pending-write tracker: orders draw writes against tiles under elimination.
module fce_order #(
  parameter int TRACKER_ENTRIES = fce_pkg::TRACKER_ENTRIES
) (
  input  logic                                                 core_clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                                 test_mode,
  input  logic [fce_pkg::ORDER_CHAINS-1:0]                     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [fce_pkg::ORDER_CHAINS-1:0]                     scan_out,
  input  logic                                                 pw_valid,
  output logic                                                 pw_ready,
  input  logic [fce_pkg::PW_DATA_BITS-1:0]                     pw_data,
  output logic                                                 pw_resp_valid,
  output logic                                                 pw_resp_busy,
  input  logic [fce_pkg::LANES-1:0]                            cand_valid,
  input  logic [fce_pkg::LANES*fce_pkg::TILE_BITS-1:0]         cand_tile,
  input  logic [fce_pkg::LANES*fce_pkg::SLOT_BITS-1:0]         cand_slot,
  output logic [fce_pkg::LANES-1:0]                            grant_valid,
  output logic [fce_pkg::LANES*fce_pkg::SLOT_BITS-1:0]         grant_slot,
  input  logic [fce_pkg::LANES-1:0]                            done_valid,
  input  logic [fce_pkg::LANES*fce_pkg::SLOT_BITS-1:0]         done_slot,
  output logic                                                 err_pw,
  output logic                                                 stat_refused
);

  localparam int LANES = fce_pkg::LANES;
  localparam int TILE_BITS = fce_pkg::TILE_BITS;
  localparam int SLOT_BITS = fce_pkg::SLOT_BITS;
  localparam int ID_BITS = fce_pkg::WRITE_ID_BITS;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // RESET AND READY
  // rst_n is registered before it fans out, so the tables enter and leave
  // reset one cycle after the port, together with pw_ready.
  logic reset_n_q;
  logic pw_ready_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
    pw_ready_q <= rst_n;
  end

  assign pw_ready = pw_ready_q;

  // INPUT REGISTERS
  logic                                   pw_valid_q;    // a transfer, since ready follows reset
  logic [fce_pkg::PW_DATA_BITS-1:0]       pw_data_q;
  logic [LANES-1:0]                       cand_valid_q;
  logic [LANES-1:0][TILE_BITS-1:0]        cand_tile_q;
  logic [LANES-1:0][SLOT_BITS-1:0]        cand_slot_q;
  logic [LANES-1:0]                       done_valid_q;
  logic [LANES-1:0][SLOT_BITS-1:0]        done_slot_q;
  logic [LANES-1:0][TILE_BITS-1:0]        lookup_tile_q; // request tile, one copy per lane's slots

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      pw_valid_q <= 1'b0;
      cand_valid_q <= '0;
      done_valid_q <= '0;
    end else begin
      pw_valid_q <= pw_valid;
      cand_valid_q <= cand_valid;
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pw_data_q <= pw_data;
    cand_tile_q <= cand_tile;
    cand_slot_q <= cand_slot;
    done_slot_q <= done_slot;
  end

  // The lookup copies keep the fan-out of each tile bit to one lane's slots
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_tile_q[lane] <= pw_data[TILE_BITS-1:0];
    end
  end

  // REQUEST DECODE
  logic                       is_allocate;
  logic                       is_retire;
  logic [ID_BITS-1:0]         request_id;
  logic [TILE_BITS-1:0]       request_tile;
  logic [TRACKER_ENTRIES-1:0] id_hit;
  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [TRACKER_ENTRIES-1:0] entry_held;    // valid bits without the recorded allocate
  logic                       record_q;
  logic [ID_BITS-1:0]         record_id_q;
  logic [TRACKER_ENTRIES-1:0] record_hit;
  logic                       id_in_range;
  logic                       id_in_use;
  logic                       bad_request;

  assign is_allocate = pw_valid_q && pw_data_q[fce_pkg::PW_DATA_BITS-1];
  assign is_retire = pw_valid_q && !pw_data_q[fce_pkg::PW_DATA_BITS-1];
  assign request_id = pw_data_q[TILE_BITS +: ID_BITS];
  assign request_tile = pw_data_q[TILE_BITS-1:0];

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      id_hit[i] = request_id == ID_BITS'(i);
    end
  end

  assign id_in_range = request_id < ID_BITS'(TRACKER_ENTRIES);
  assign id_in_use = |(id_hit & entry_held) || (record_q && record_id_q == request_id);
  assign bad_request = is_allocate ? (!id_in_range || id_in_use) : (is_retire && !id_in_use);

  // ALLOCATE JUDGEMENT
  logic               tile_busy;
  logic               replay_q;
  logic [ID_BITS-1:0] replay_id_q;
  logic               held_back;
  logic               judged;
  logic               refused;
  logic               recorded;

  assign held_back = replay_q && request_id != replay_id_q;
  assign judged = is_allocate && !bad_request && !held_back;
  assign refused = is_allocate && !bad_request && (held_back || tile_busy);
  assign recorded = judged && !tile_busy;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      replay_q <= 1'b0;
    end else if (judged) begin
      replay_q <= tile_busy;
    end
  end

  // Outside a replay the id is free to follow every request
  always_ff @(posedge core_clk) begin
    if (!replay_q) begin
      replay_id_q <= request_id;
    end
  end

  // RECORDED ALLOCATE

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      record_q <= 1'b0;
    end else begin
      record_q <= recorded;
    end
  end

  always_ff @(posedge core_clk) begin
    record_id_q <= request_id;
  end

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      record_hit[i] = record_q && record_id_q == ID_BITS'(i);
    end
  end

  // PENDING TABLE
  logic [TRACKER_ENTRIES-1:0]                tile_load;
  logic [TRACKER_ENTRIES-1:0]                retire_hit;
  logic [TRACKER_ENTRIES-1:0]                entry_live;
  logic [TRACKER_ENTRIES-1:0][TILE_BITS-1:0] entry_tile;

  // The tile of an idle entry is written on any allocate of its id, refused or not
  assign tile_load = {TRACKER_ENTRIES{is_allocate}} & id_hit & ~entry_valid;
  assign retire_hit = {TRACKER_ENTRIES{is_retire}} & id_hit;
  assign entry_live = entry_valid & ~retire_hit;

  order_pending #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_pending (
    .clk          (core_clk),
    .reset_n      (reset_n_q),
    .scan_en      (scan_en),
    .tile_load    (tile_load),
    .tile         (request_tile),
    .entry_record (record_hit),
    .entry_clear  (retire_hit),
    .entry_valid  (entry_valid),
    .entry_held   (entry_held),
    .entry_tile   (entry_tile)
  );

  // ELIMINATION TABLE
  order_elim u_elim (
    .clk         (core_clk),
    .reset_n     (reset_n_q),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid_q),
    .cand_tile   (cand_tile_q),
    .cand_slot   (cand_slot_q),
    .done_valid  (done_valid_q),
    .done_slot   (done_slot_q),
    .lookup_tile (lookup_tile_q),
    .lookup_busy (tile_busy)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    order_lane #(
      .ENTRIES (TRACKER_ENTRIES)
    ) u_lane (
      .clk            (core_clk),
      .reset_n        (reset_n_q),
      .scan_en        (scan_en),
      .cand_valid     (cand_valid_q[lane]),
      .cand_tile      (cand_tile_q[lane]),
      .cand_slot      (cand_slot_q[lane]),
      .entry_live     (entry_live),
      .entry_tile     (entry_tile),
      .allocate_valid (is_allocate),
      .allocate_tile  (request_tile),
      .record_hit     (record_hit),
      .retire_hit     (retire_hit),
      .grant_valid    (grant_valid[lane]),
      .grant_slot     (grant_slot[lane*SLOT_BITS +: SLOT_BITS])
    );
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      pw_resp_valid <= 1'b0;
      pw_resp_busy <= 1'b0;
      err_pw <= 1'b0;
      stat_refused <= 1'b0;
    end else begin
      pw_resp_valid <= is_allocate;
      pw_resp_busy <= refused;
      err_pw <= bad_request;
      stat_refused <= refused;
    end
  end

endmodule
