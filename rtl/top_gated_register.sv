// Clock-gated register, loaded on demand, with an optional synchronous clear.
module top_gated_register #(
  parameter int WIDTH = 32,
  parameter bit CLEAR = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic enable;
  logic gated_clk;

  assign enable = load | (CLEAR & !rst_n);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (CLEAR && !rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
