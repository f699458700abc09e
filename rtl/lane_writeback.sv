// Write-back output stage that offers a row only after its color beat was accepted.
module lane_writeback #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from the eliminate array
  input  logic             push,
  input  logic             push_tag,
  input  logic             push_color,   // the row also has a color beat
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,

  // color link
  input  logic             color_accept,

  // port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // beats still held, by parity
  output logic [1:0]       tag_pending
);

  // HOLD ENTRIES
  // A row with a color beat waits in one of two hold entries until the color
  // link accepts that beat. Color beats leave in row order, so each accepted
  // color beat belongs to the oldest entry still waiting.
  logic [1:0] hold_valid_q;
  logic [1:0] hold_wait_q;
  logic [1:0] hold_tag;
  logic [WIDTH-1:0] hold_data [2];
  logic read_q;
  logic write_q;
  logic hold_any;
  logic head_ready;
  logic color_entry;

  assign hold_any = |hold_valid_q;
  assign head_ready = hold_valid_q[read_q] & (!hold_wait_q[read_q] | color_accept);
  assign color_entry = hold_wait_q[read_q] ? read_q : !read_q;

  // CONTROL
  // The port's ready and the color acceptance steer these registers
  // directly. The eliminate array sees only the registered hold state as its
  // ready. A row without a color beat goes straight to the output register
  // when no older row is held.
  logic out_valid_q;
  logic out_tag_q;
  logic [WIDTH-1:0] out_data_q;
  logic out_load;
  logic take_head;
  logic bypass;
  logic out_fill;
  logic hold_write;
  logic out_clk;

  assign out_load = !out_valid_q | out_ready;
  assign take_head = out_load & head_ready;
  assign bypass = out_load & push & !push_color & !hold_any;
  assign out_fill = take_head | bypass;
  assign hold_write = push & !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      hold_valid_q <= '0;
      hold_wait_q <= '0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      out_valid_q <= !out_load | out_fill;
      if (take_head) begin
        hold_valid_q[read_q] <= 1'b0;
        read_q <= !read_q;
      end
      if (color_accept) begin
        hold_wait_q[color_entry] <= 1'b0;
      end
      if (hold_write) begin
        hold_valid_q[write_q] <= 1'b1;
        hold_wait_q[write_q] <= push_color;
        write_q <= !write_q;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_hold
    logic tag_q;
    logic [WIDTH-1:0] data_q;
    logic hold_clk;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_write & (write_q == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      tag_q <= push_tag;
      data_q <= push_data;
    end

    assign hold_tag[e] = tag_q;
    assign hold_data[e] = data_q;
  end

  // OUTPUT REGISTER
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_fill),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag_q <= hold_any ? hold_tag[read_q] : push_tag;
    out_data_q <= hold_any ? hold_data[read_q] : push_data;
  end

  assign push_ready = !(&hold_valid_q);
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign tag_pending[0] = (out_valid_q & !out_tag_q) | (|(hold_valid_q & ~hold_tag));
  assign tag_pending[1] = (out_valid_q & out_tag_q) | (|(hold_valid_q & hold_tag));

endmodule
