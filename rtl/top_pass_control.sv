// Pass control, pass statistics and the core side of both crossings.
module top_pass_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch_rst_n,
  input  logic        scan_en,

  // START CROSSING
  input  logic        start_request,
  output logic        start_ack,
  input  logic [1:0]  held_target,
  input  logic [63:0] held_clear_color,
  input  logic [31:0] held_fmask_base,
  input  logic [31:0] held_color_base,
  input  logic [15:0] held_slot_stride,
  input  logic [7:0]  held_width,
  input  logic [7:0]  held_height,
  input  logic        held_format,

  // SNAPSHOT CROSSING
  output logic        snapshot_request,
  input  logic        snapshot_ack,
  output logic        snapshot_running,
  output logic [1:0]  snapshot_target,
  output logic        snapshot_taken,
  output logic        snapshot_start_refused,
  output logic        snapshot_pw_error,
  output logic [31:0] snapshot_tiles,
  output logic [31:0] snapshot_pixels,
  output logic [31:0] snapshot_cycles,
  output logic [31:0] snapshot_refused,

  // LANES
  output logic        pass_start,
  output logic [1:0]  cfg_target,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic        cfg_format,
  output logic [31:0] cfg_fmask_base,
  output logic [31:0] cfg_color_base,
  output logic [15:0] cfg_slot_stride,
  output logic [63:0] cfg_clear_color,
  input  logic [3:0]  pass_done,
  input  logic [3:0]  stat_tile,
  input  logic [15:0] stat_pixels,

  // TRACKER
  input  logic        stat_refused,
  input  logic        err_pw,

  // METADATA ROUTER
  output logic        md_drain,
  output logic        md_hold,
  input  logic        md_idle
);

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_DRAIN,
    PASS_RUN
  } pass_state_t;

  // START RECEIVER
  logic start_request_sync;
  logic request_previous;
  logic take;
  logic take_accept;
  logic take_refuse;
  pass_state_t state;

  bit_sync u_start_request_sync (
    .clk      (clk),
    .data_in  (start_request),
    .data_out (start_request_sync)
  );

  // The acknowledge follows the request in every state, reset included
  always_ff @(posedge clk) begin
    start_ack <= start_request_sync;
  end

  // The previous request resets to 1, so a request left high across a core
  // reset never starts a pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= start_request_sync;
    end
  end

  assign take = start_request_sync & !request_previous & rst_n;
  assign take_accept = take & (state == PASS_IDLE);
  assign take_refuse = take & (state != PASS_IDLE);

  // PASS DESCRIPTOR
  // WIDTH and HEIGHT above 128 act as 128
  logic [7:0] width_limited;
  logic [7:0] height_limited;

  assign width_limited = held_width[7] ? 8'd128 : held_width;
  assign height_limited = held_height[7] ? 8'd128 : held_height;

  top_gated_register #(.WIDTH(161), .CLEAR(1'b0)) u_descriptor (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (take_accept),
    .data_in  ({held_clear_color,
                held_fmask_base,
                held_color_base,
                held_slot_stride,
                height_limited,
                width_limited,
                held_format}),
    .data_out ({cfg_clear_color,
                cfg_fmask_base,
                cfg_color_base,
                cfg_slot_stride,
                cfg_height,
                cfg_width,
                cfg_format})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_target <= 2'd0;
    end else if (take_accept) begin
      cfg_target <= held_target;
    end
  end

  // LANE STATISTICS
  // The sums take one stage of their own, and the done pulses are delayed
  // to match, so that a pass ends with its last tile and pixels counted.
  logic [3:0]  pass_done_q;
  logic [3:0]  stat_tile_q;
  logic [15:0] stat_pixels_q;
  logic        stat_refused_q;
  logic        err_pw_q;
  logic [3:0]  done_pulse;
  logic [2:0]  tile_increment;
  logic [5:0]  pixel_increment;

  always_ff @(posedge clk) begin
    pass_done_q <= pass_done;
    stat_tile_q <= stat_tile;
    stat_pixels_q <= stat_pixels;
    stat_refused_q <= stat_refused;
    err_pw_q <= err_pw;
  end

  always_ff @(posedge clk) begin
    done_pulse <= pass_done_q;
    tile_increment <= 3'(stat_tile_q[0]) + 3'(stat_tile_q[1]) + 3'(stat_tile_q[2]) + 3'(stat_tile_q[3]);
    pixel_increment <= 6'(stat_pixels_q[3:0]) + 6'(stat_pixels_q[7:4]) + 6'(stat_pixels_q[11:8]) + 6'(stat_pixels_q[15:12]);
  end

  // PASS SEQUENCE
  logic [3:0] done_seen;
  logic       all_done;

  assign all_done = &(done_seen | done_pulse);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PASS_IDLE;
      pass_start <= 1'b0;
      done_seen <= 4'd0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        PASS_IDLE: begin
          if (take_accept) begin
            state <= PASS_DRAIN;
          end
        end
        PASS_DRAIN: begin
          if (md_idle) begin
            state <= PASS_RUN;
            pass_start <= 1'b1;
            done_seen <= 4'd0;
          end
        end
        default: begin
          done_seen <= done_seen | done_pulse;
          if (all_done) begin
            state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  assign md_drain = (state == PASS_DRAIN);
  assign md_hold = (state == PASS_RUN);

  // PASS COUNTERS
  logic [31:0] tiles;
  logic [31:0] pixels;
  logic [31:0] cycles;
  logic        pass_counter_enable;
  logic        pass_counter_clk;

  assign pass_counter_enable = !rst_n | take_accept | (state != PASS_IDLE);

  clock_gate u_pass_counter_gate (
    .clk         (clk),
    .enable      (pass_counter_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_counter_clk)
  );

  always_ff @(posedge pass_counter_clk) begin
    if (!rst_n || take_accept) begin
      tiles <= 32'd0;
      pixels <= 32'd0;
      cycles <= 32'd0;
    end else begin
      tiles <= tiles + 32'(tile_increment);
      pixels <= pixels + 32'(pixel_increment);
      cycles <= cycles + 32'd1;
    end
  end

  // REFUSED COUNTER
  logic [31:0] refused;
  logic        refused_enable;
  logic        refused_clk;

  assign refused_enable = !rst_n | stat_refused_q;

  clock_gate u_refused_gate (
    .clk         (clk),
    .enable      (refused_enable),
    .test_enable (scan_en),
    .gated_clk   (refused_clk)
  );

  always_ff @(posedge refused_clk) begin
    if (!rst_n) begin
      refused <= 32'd0;
    end else begin
      refused <= refused + 32'd1;
    end
  end

  // SNAPSHOT SENDER
  logic snapshot_ack_sync;
  logic capture;
  logic taken_event;
  logic refused_event;
  logic pw_event;

  bit_sync u_snapshot_ack_sync (
    .clk      (clk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_sync)
  );

  assign capture = launch_rst_n & !snapshot_request & !snapshot_ack_sync;

  always_ff @(posedge clk) begin
    if (!launch_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (capture) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  // Events since the last capture, so that each reaches the fabric once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_event <= 1'b0;
      refused_event <= 1'b0;
      pw_event <= 1'b0;
    end else if (capture) begin
      taken_event <= take_accept;
      refused_event <= take_refuse;
      pw_event <= err_pw_q;
    end else begin
      taken_event <= taken_event | take_accept;
      refused_event <= refused_event | take_refuse;
      pw_event <= pw_event | err_pw_q;
    end
  end

  top_gated_register #(.WIDTH(134), .CLEAR(1'b0)) u_snapshot (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (capture),
    .data_in  ({state != PASS_IDLE,
                cfg_target,
                taken_event,
                refused_event,
                pw_event,
                tiles,
                pixels,
                cycles,
                refused}),
    .data_out ({snapshot_running,
                snapshot_target,
                snapshot_taken,
                snapshot_start_refused,
                snapshot_pw_error,
                snapshot_tiles,
                snapshot_pixels,
                snapshot_cycles,
                snapshot_refused})
  );

endmodule
