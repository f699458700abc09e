// Two-entry output stage of a valid/ready link, with the tile parity of each beat.
module lane_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from the eliminate array
  input  logic             push,
  input  logic             push_tag,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,

  // port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // beats still held, by parity
  output logic [1:0]       tag_pending
);

  logic out_valid_q;
  logic out_tag_q;
  logic [WIDTH-1:0] out_data_q;
  logic skid_valid_q;
  logic skid_tag_q;
  logic [WIDTH-1:0] skid_data_q;
  logic out_load;
  logic out_fill;
  logic skid_fill;
  logic out_clk;
  logic skid_clk;

  // CONTROL
  // The port's ready steers these registers directly. The eliminate array
  // sees only the registered skid state as its ready.
  assign out_load = !out_valid_q | out_ready;
  assign out_fill = out_load & (skid_valid_q | push);
  assign skid_fill = push & !out_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid_q <= !out_load | skid_valid_q | push;
      skid_valid_q <= skid_valid_q ? !out_load : skid_fill;
    end
  end

  // OUTPUT REGISTER
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_fill),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag_q <= skid_valid_q ? skid_tag_q : push_tag;
    out_data_q <= skid_valid_q ? skid_data_q : push_data;
  end

  // SKID REGISTER
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag_q <= push_tag;
    skid_data_q <= push_data;
  end

  assign push_ready = !skid_valid_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign tag_pending[0] = (out_valid_q & !out_tag_q) | (skid_valid_q & !skid_tag_q);
  assign tag_pending[1] = (out_valid_q & out_tag_q) | (skid_valid_q & skid_tag_q);

endmodule
