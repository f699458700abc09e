// Metadata bank controller: host requests, scanner reads and the finish read-modify-write.
module lane_bank
  import fce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           target,

  // host requests
  input  logic                 md_valid,
  input  logic                 md_write,
  input  logic [ROW_BITS-1:0]  md_row,
  input  logic [63:0]          md_data,
  output logic                 md_credit,
  output logic                 md_rvalid,
  output logic [63:0]          md_rdata,

  // scanner
  input  logic                 scan_request,
  input  logic [6:0]           scan_y,
  output logic                 scan_grant,
  output logic                 scan_valid,
  output logic [63:0]          scan_word,

  // finished tiles
  input  logic                 close_start,
  input  logic [11:0]          close_tile,   // {tile_y, tile_x[6:2]}
  input  logic [SLOT_BITS-1:0] close_slot,
  input  logic                 close_done,
  output logic                 finish_valid,
  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic                 done_valid,
  output logic [SLOT_BITS-1:0] done_slot,
  output logic                 stat_tile
);

  // HOST REQUEST REGISTERS
  // The input register and one held request buffer the two requests that the
  // credit link allows. The input register keeps its request only while the
  // held one waits, and the top sends nothing then.
  logic request_valid_q;
  logic request_stuck_q;
  logic request_write_q;
  logic [ROW_BITS-1:0] request_row_q;
  logic [63:0] request_data_q;
  logic hold_valid_q;
  logic hold_write_q;
  logic [ROW_BITS-1:0] hold_row_q;
  logic [63:0] hold_data_q;
  logic request_full;
  logic request_taken;
  logic request_move;
  logic request_stuck;
  logic hold_taken;
  logic host_taken;
  logic request_clk;
  logic hold_clk;

  assign request_full = request_valid_q | request_stuck_q;
  assign hold_taken = hold_valid_q & host_taken;
  assign request_taken = !hold_valid_q & host_taken;
  assign request_move = request_full & !request_taken & (!hold_valid_q | hold_taken);
  assign request_stuck = request_full & hold_valid_q & !hold_taken;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!request_stuck),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= md_write;
    request_row_q <= md_row;
    request_data_q <= md_data;
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (request_move),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write_q <= request_write_q;
    hold_row_q <= request_row_q;
    hold_data_q <= request_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_stuck_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      request_valid_q <= md_valid;
      request_stuck_q <= request_stuck;
      hold_valid_q <= request_move | (hold_valid_q & !hold_taken);
    end
  end

  // OLDEST HOST REQUEST
  logic head_valid;
  logic head_write;
  logic [ROW_BITS-1:0] head_row;
  logic [63:0] head_data;

  assign head_valid = hold_valid_q | request_full;
  assign head_write = hold_valid_q ? hold_write_q : request_write_q;
  assign head_row = hold_valid_q ? hold_row_q : request_row_q;
  assign head_data = hold_valid_q ? hold_data_q : request_data_q;

  // FINISH STAGE
  // One finished tile waits here for its read-modify-write, which reads in
  // the first cycle and writes in the next, with the bank held for both.
  logic finish_valid_q;
  logic [11:0] finish_tile_q;
  logic [SLOT_BITS-1:0] finish_slot_q;
  logic update_q;
  logic finish_read;
  logic finish_bank;
  logic [7:0] finish_addr;
  logic [63:0] state_mask;
  logic [63:0] state_bits;

  assign finish_read = finish_valid_q & !update_q;
  assign finish_bank = finish_tile_q[5];
  assign finish_addr = {target, finish_tile_q[11:6]};
  assign state_mask = 64'd3 << {finish_tile_q[4:0], 1'b0};
  assign state_bits = {32{STATE_EXPANDED}} & state_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid_q <= 1'b0;
      update_q <= 1'b0;
    end else begin
      finish_valid_q <= close_done | (finish_valid_q & !update_q);
      update_q <= finish_read;
    end
  end

  always_ff @(posedge clk) begin
    if (close_start) begin
      finish_tile_q <= close_tile;
      finish_slot_q <= close_slot;
    end
  end

  // BANK ARBITRATION
  logic [1:0] finish_here;
  logic [1:0] host_here;
  logic [1:0] scan_here;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [7:0] bank_addr [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign finish_here[b] = (finish_read | update_q) & (finish_bank == b);
    assign host_here[b] = head_valid & (head_row[0] == b) & !finish_here[b];
    assign scan_here[b] = scan_request & (scan_y[0] == b) & !finish_here[b] & !host_here[b];
    assign bank_ce[b] = finish_here[b] | host_here[b] | scan_here[b];
    assign bank_we[b] = (update_q & (finish_bank == b)) | (host_here[b] & head_write);
    assign bank_addr[b] = finish_here[b] ? finish_addr : (host_here[b] ? head_row[8:1] : {target, scan_y[6:1]});
    assign bank_wdata[b] = finish_here[b] ? ((bank_rdata[b] & ~state_mask) | state_bits) : head_data;

    mem_meta u_meta (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  assign host_taken = |host_here;
  assign scan_grant = |scan_here;

  // READ RETURNS
  logic [1:0] host_read_q;
  logic scan_read_q;
  logic scan_bank_q;
  logic md_credit_q;
  logic md_rvalid_q;
  logic [63:0] md_rdata_q;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    scan_bank_q <= scan_here[1];
    if (!rst_n) begin
      host_read_q <= '0;
      scan_read_q <= 1'b0;
      md_credit_q <= 1'b0;
      md_rvalid_q <= 1'b0;
    end else begin
      host_read_q <= host_here & {2{!head_write}};
      scan_read_q <= |scan_here;
      md_credit_q <= host_taken;
      md_rvalid_q <= |host_read_q;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (|host_read_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    md_rdata_q <= host_read_q[1] ? bank_rdata[1] : bank_rdata[0];
  end

  assign scan_valid = scan_read_q;
  assign scan_word = scan_bank_q ? bank_rdata[1] : bank_rdata[0];

  // DONE
  logic done_valid_q;
  logic [SLOT_BITS-1:0] done_slot_q;

  always_ff @(posedge clk) begin
    done_slot_q <= finish_slot_q;
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= update_q;
    end
  end

  assign finish_valid = finish_valid_q;
  assign free_valid = update_q;
  assign free_slot = finish_slot_q;
  assign md_credit = md_credit_q;
  assign md_rvalid = md_rvalid_q;
  assign md_rdata = md_rdata_q;
  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;
  assign stat_tile = done_valid_q;

endmodule
