// Dirty-tile queue of 16 entries between the scanner and the candidate offers.
module lane_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [11:0] push_tile,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_tile,
  output logic        full,
  output logic        empty
);

  logic [11:0] entry_q [16];
  logic [4:0] write_q;
  logic [4:0] read_q;

  assign empty = write_q == read_q;
  assign full = (write_q[3:0] == read_q[3:0]) & (write_q[4] != read_q[4]);
  assign head_valid = !empty;
  assign head_tile = entry_q[read_q[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 5'd1;
      end
      if (pop) begin
        read_q <= read_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q[3:0]] <= push_tile;
    end
  end

endmodule
