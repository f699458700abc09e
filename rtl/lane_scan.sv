// Metadata scanner: finds the lane's CLEARED tiles of the active target.
module lane_scan
  import fce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_begin,
  input  logic [1:0]  lane,
  input  logic [7:0]  width,
  input  logic [7:0]  height,
  output logic        busy,

  // metadata reads
  output logic        read_request,
  output logic [6:0]  read_y,
  input  logic        read_grant,
  input  logic        word_valid,   // word of the read granted in the previous cycle
  input  logic [63:0] word,

  // dirty-tile queue
  input  logic        queue_full,
  output logic        push,
  output logic [11:0] push_tile     // {tile_y, tile_x[6:2]}
);

  // ROW SEQUENCE
  logic busy_q;
  logic [7:0] row_q;
  logic [6:0] word_y_q;
  logic [7:0] rows;
  logic more_rows;

  assign rows = (height > 8'd128) ? 8'd128 : height;
  assign more_rows = row_q < rows;

  // DIRTY TILES OF THE RETURNED WORD
  logic [31:0] dirty;
  logic capture;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      dirty[k] = (word[2*k +: 2] == STATE_CLEARED) && ({1'b0, 5'(k), lane} < width);
    end
  end

  assign capture = word_valid & (|dirty);

  // WORD BUFFERS
  // A word read is counted against the two buffers from its read until its
  // last dirty tile is pushed, so a returned word always finds room.
  logic [31:0] work_q;
  logic [31:0] spare_q;
  logic [6:0] work_y_q;
  logic [6:0] spare_y_q;
  logic work_valid;
  logic spare_valid;
  logic [31:0] work_lowest;
  logic [31:0] work_left;
  logic [4:0] work_k;
  logic work_ends;

  assign work_valid = |work_q;
  assign spare_valid = |spare_q;
  assign work_lowest = work_q & (~work_q + 32'd1);

  always_comb begin
    work_k = '0;
    for (int k = 0; k < 32; k++) begin
      if (work_lowest[k]) begin
        work_k = work_k | 5'(k);
      end
    end
  end

  assign push = work_valid & !queue_full;
  assign push_tile = {work_y_q, work_k};
  assign work_left = push ? (work_q & ~work_lowest) : work_q;
  assign work_ends = work_left == '0;

  assign read_request = busy_q & more_rows & ((2'(word_valid) + 2'(work_valid) + 2'(spare_valid)) < 2'd2);
  assign read_y = row_q[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      row_q <= '0;
      work_q <= '0;
      spare_q <= '0;
    end else begin
      if (pass_begin) begin
        busy_q <= 1'b1;
        row_q <= '0;
      end else begin
        if (busy_q & !more_rows & !word_valid & !work_valid & !spare_valid) begin
          busy_q <= 1'b0;
        end
        if (read_grant) begin
          row_q <= row_q + 8'd1;
        end
      end
      if (work_ends) begin
        if (spare_valid) begin
          work_q <= spare_q;
        end else if (capture) begin
          work_q <= dirty;
        end else begin
          work_q <= '0;
        end
        if (spare_valid & capture) begin
          spare_q <= dirty;
        end else begin
          spare_q <= '0;
        end
      end else begin
        work_q <= work_left;
        if (capture) begin
          spare_q <= dirty;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      word_y_q <= row_q[6:0];
    end
    if (work_ends) begin
      work_y_q <= spare_valid ? spare_y_q : word_y_q;
    end
    if (capture) begin
      spare_y_q <= word_y_q;
    end
  end

  assign busy = busy_q;

endmodule
