// Candidates of one lane: match vectors against pending writes, and grants.
module order_lane #(
  parameter int ENTRIES = fce_pkg::TRACKER_ENTRIES
) (
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       scan_en,
  input  logic                                       cand_valid,
  input  logic [fce_pkg::TILE_BITS-1:0]              cand_tile,
  input  logic [fce_pkg::SLOT_BITS-1:0]              cand_slot,
  input  logic [ENTRIES-1:0]                         entry_live,    // valid and not retired this cycle
  input  logic [ENTRIES-1:0][fce_pkg::TILE_BITS-1:0] entry_tile,
  input  logic                                       allocate_valid,
  input  logic [fce_pkg::TILE_BITS-1:0]              allocate_tile,
  input  logic [ENTRIES-1:0]                         record_hit,    // allocate recorded one cycle ago
  input  logic [ENTRIES-1:0]                         retire_hit,
  output logic                                       grant_valid,
  output logic [fce_pkg::SLOT_BITS-1:0]              grant_slot
);

  localparam int SLOT_BITS = fce_pkg::SLOT_BITS;
  localparam int CANDIDATES = fce_pkg::CANDIDATES_PER_LANE;

  // CANDIDATE COMPARE
  logic [ENTRIES-1:0] entry_match;
  logic               same_tile;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_live[i] && entry_tile[i] == cand_tile;
    end
  end

  assign same_tile = allocate_valid && allocate_tile == cand_tile;

  // MATCH STAGE
  logic                 match_clk;
  logic                 match_valid_q;
  logic [ENTRIES-1:0]   match_q;
  logic                 same_q;
  logic [SLOT_BITS-1:0] match_slot_q;

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (cand_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid_q <= 1'b0;
    end else begin
      match_valid_q <= cand_valid;
    end
  end

  always_ff @(posedge match_clk) begin
    match_q <= entry_match;
    same_q <= same_tile;
    match_slot_q <= cand_slot;
  end

  // The allocate that met the candidate was judged in the candidate's first cycle
  logic [ENTRIES-1:0] wait_new;

  assign wait_new = (match_q | (same_q ? record_hit : '0)) & ~retire_hit;

  // HELD CANDIDATES
  logic [CANDIDATES-1:0]                held_q;
  logic [CANDIDATES-1:0][SLOT_BITS-1:0] held_slot_q;
  logic [CANDIDATES-1:0][ENTRIES-1:0]   wait_q;
  logic                                 older_q;       // index of the older held candidate
  logic [CANDIDATES-1:0]                fresh_q;       // inserted at the last edge
  logic [CANDIDATES-1:0]                ready;
  logic                                 pick;
  logic                                 grant_now;
  logic                                 insert_at;
  logic [CANDIDATES-1:0]                insert;
  logic [CANDIDATES-1:0]                release_now;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      ready[j] = held_q[j] && wait_q[j] == '0;
    end
  end

  // GRANT CHOICE AND FIRST FREE ENTRY
  assign grant_now = |ready;

  // A candidate that arrives unblocked has no cycle to spare, so it goes
  // ahead of one that a retire has just unblocked.
  always_comb begin
    if (ready[0] && ready[1]) begin
      pick = (fresh_q[0] != fresh_q[1]) ? fresh_q[1] : older_q;
    end else begin
      pick = ready[1];
    end
  end

  assign insert_at = held_q[0];

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      insert[j] = match_valid_q && insert_at == 1'(j);
      release_now[j] = grant_now && pick == 1'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_q <= '0;
      fresh_q <= '0;
    end else begin
      held_q <= insert | (held_q & ~release_now);
      fresh_q <= insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CANDIDATES; j++) begin
      if (insert[j]) begin
        wait_q[j] <= wait_new;
        held_slot_q[j] <= match_slot_q;
      end else begin
        wait_q[j] <= wait_q[j] & ~retire_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older_q <= 1'b0;
    end else if (match_valid_q) begin
      older_q <= (held_q[!insert_at] && !release_now[!insert_at]) ? !insert_at : insert_at;
    end else if (grant_now && pick == older_q) begin
      older_q <= !older_q;
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      grant_slot <= '0;
    end else begin
      grant_valid <= grant_now;
      grant_slot <= held_slot_q[pick];
    end
  end

endmodule
