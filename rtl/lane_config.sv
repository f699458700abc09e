// Pass configuration registers and pass completion of one lane.
module lane_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // top inputs
  input  logic [1:0]  lane_id,
  input  logic        pass_start,
  input  logic [1:0]  cfg_target,
  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic        cfg_format,
  input  logic [31:0] cfg_fmask_base,
  input  logic [31:0] cfg_color_base,
  input  logic [15:0] cfg_slot_stride,
  input  logic [63:0] cfg_clear_color,

  // pass state
  input  logic        idle,         // scanner finished, queue empty, every slot free
  output logic        pass_begin,   // configuration is loaded at the end of this cycle
  output logic        pass_done,

  // registered configuration
  output logic [1:0]  lane,
  output logic [1:0]  target,
  output logic [7:0]  width,
  output logic [7:0]  height,
  output logic        format,
  output logic [31:0] fmask_base,
  output logic [31:0] color_base,
  output logic [15:0] slot_stride,
  output logic [63:0] clear_color
);

  // INPUT REGISTERS
  logic pass_start_q;
  logic pass_active_q;
  logic pass_done_q;
  logic [1:0] lane_q;

  always_ff @(posedge clk) begin
    lane_q <= lane_id;
    if (!rst_n) begin
      pass_start_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
    end
  end

  // CONFIGURATION
  // The cfg_* inputs are static from pass_start on, so they are taken one
  // cycle later, under the registered start.
  logic config_clk;
  logic [1:0] target_q;
  logic [7:0] width_q;
  logic [7:0] height_q;
  logic format_q;
  logic [31:0] fmask_base_q;
  logic [31:0] color_base_q;
  logic [15:0] slot_stride_q;
  logic [63:0] clear_color_q;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (pass_start_q),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    target_q <= cfg_target;
    width_q <= cfg_width;
    height_q <= cfg_height;
    format_q <= cfg_format;
    fmask_base_q <= cfg_fmask_base;
    color_base_q <= cfg_color_base;
    slot_stride_q <= cfg_slot_stride;
    clear_color_q <= cfg_clear_color;
  end

  // PASS COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active_q <= 1'b0;
      pass_done_q <= 1'b0;
    end else begin
      pass_done_q <= pass_active_q & idle;
      if (pass_start_q) begin
        pass_active_q <= 1'b1;
      end else if (idle) begin
        pass_active_q <= 1'b0;
      end
    end
  end

  assign pass_begin = pass_start_q;
  assign pass_done = pass_done_q;
  assign lane = lane_q;
  assign target = target_q;
  assign width = width_q;
  assign height = height_q;
  assign format = format_q;
  assign fmask_base = fmask_base_q;
  assign color_base = color_base_q;
  assign slot_stride = slot_stride_q;
  assign clear_color = clear_color_q;

endmodule
