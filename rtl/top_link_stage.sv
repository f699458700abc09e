// One register stage each way between the lanes and the tracker.
module top_link_stage (
  input  logic        clk,
  input  logic        rst_n,

  // CANDIDATES
  input  logic [3:0]  lane_cand_valid,
  input  logic [63:0] lane_cand_tile,
  input  logic [19:0] lane_cand_slot,
  output logic [3:0]  order_cand_valid,
  output logic [63:0] order_cand_tile,
  output logic [19:0] order_cand_slot,

  // GRANTS
  input  logic [3:0]  order_grant_valid,
  input  logic [19:0] order_grant_slot,
  output logic [3:0]  lane_grant_valid,
  output logic [19:0] lane_grant_slot,

  // DONES
  input  logic [3:0]  lane_done_valid,
  input  logic [19:0] lane_done_slot,
  output logic [3:0]  order_done_valid,
  output logic [19:0] order_done_slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_cand_valid <= 4'd0;
      lane_grant_valid <= 4'd0;
      order_done_valid <= 4'd0;
    end else begin
      order_cand_valid <= lane_cand_valid;
      lane_grant_valid <= order_grant_valid;
      order_done_valid <= lane_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_cand_tile <= lane_cand_tile;
    order_cand_slot <= lane_cand_slot;
    lane_grant_slot <= order_grant_slot;
    order_done_slot <= lane_done_slot;
  end

endmodule
