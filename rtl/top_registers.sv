// Register bank on the fabric clock, with the fabric side of both crossings.
module top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch_rst_n,
  input  logic        scan_en,
  input  logic        core_in_reset,

  // BUS SIDE
  input  logic        write_valid,
  input  logic        write_strobe,      // write_valid without the reset
  input  logic [9:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [9:0]  read_index,
  output logic [31:0] read_data,
  input  logic        ctrl_error,

  // START CROSSING
  output logic        start_request,
  input  logic        start_ack,
  output logic [1:0]  held_target,
  output logic [63:0] held_clear_color,
  output logic [31:0] held_fmask_base,
  output logic [31:0] held_color_base,
  output logic [15:0] held_slot_stride,
  output logic [7:0]  held_width,
  output logic [7:0]  held_height,
  output logic        held_format,

  // SNAPSHOT CROSSING
  input  logic        snapshot_request,
  output logic        snapshot_ack,
  input  logic        snapshot_running,
  input  logic [1:0]  snapshot_target,
  input  logic        snapshot_taken,
  input  logic        snapshot_start_refused,
  input  logic        snapshot_pw_error,
  input  logic [31:0] snapshot_tiles,
  input  logic [31:0] snapshot_pixels,
  input  logic [31:0] snapshot_cycles,
  input  logic [31:0] snapshot_refused
);

  localparam int TARGETS = 4;
  localparam logic [31:0] ID_VALUE = {16'h4643, 8'd1, 8'(fce_pkg::TRACKER_ENTRIES)};

  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_ERROR = 3'd3;

  typedef enum logic [1:0] {
    START_IDLE,
    START_REQUEST,
    START_ACKED,
    START_RUNNING
  } start_state_t;

  // WRITE DECODE
  logic global_write;
  logic descriptor_write;
  logic ctrl_write;
  logic error_write;

  assign global_write = write_valid & (write_index[9:3] == 7'd0);
  assign descriptor_write = write_valid & (write_index[9:5] == 5'b00010);
  assign ctrl_write = global_write & (write_index[2:0] == INDEX_CTRL);
  assign error_write = global_write & (write_index[2:0] == INDEX_ERROR);

  // DESCRIPTOR BANK
  logic [31:0] clear_lo [TARGETS];
  logic [31:0] clear_hi [TARGETS];
  logic [31:0] fmask_base [TARGETS];
  logic [31:0] color_base [TARGETS];
  logic [15:0] slot_stride [TARGETS];
  logic [15:0] size [TARGETS];          // {HEIGHT, WIDTH}
  logic [TARGETS-1:0] format;

  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    logic [6:0] word_load;

    for (genvar k = 0; k < 7; k++) begin : g_word
      assign word_load[k] = descriptor_write & (write_index[4:3] == 2'(t)) & (write_index[2:0] == 3'(k));
    end

    top_gated_register #(.WIDTH(32)) u_clear_lo (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (word_load[0]),
      .data_in  (write_data),
      .data_out (clear_lo[t])
    );

    top_gated_register #(.WIDTH(32)) u_clear_hi (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (word_load[1]),
      .data_in  (write_data),
      .data_out (clear_hi[t])
    );

    top_gated_register #(.WIDTH(32)) u_fmask_base (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (word_load[2]),
      .data_in  (write_data),
      .data_out (fmask_base[t])
    );

    top_gated_register #(.WIDTH(32)) u_color_base (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (word_load[3]),
      .data_in  (write_data),
      .data_out (color_base[t])
    );

    top_gated_register #(.WIDTH(16)) u_slot_stride (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (word_load[4]),
      .data_in  (write_data[15:0]),
      .data_out (slot_stride[t])
    );

    top_gated_register #(.WIDTH(16)) u_size (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (word_load[5]),
      .data_in  ({write_data[23:16], write_data[7:0]}),
      .data_out (size[t])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        format[t] <= 1'b0;
      end else if (word_load[6]) begin
        format[t] <= write_data[0];
      end
    end
  end

  // START HANDSHAKE
  start_state_t start_state;
  logic         start_ack_sync;
  logic         handshake_idle;
  logic         start_write;
  logic         start_accept;
  logic         start_load;
  logic         start_take;
  logic         start_refuse;
  logic         start_late;
  logic         busy_unmasked;       // BUSY without the core-in-reset mask
  logic         busy;
  logic         status_running;
  logic         status_valid;
  logic         snapshot_take;

  bit_sync u_start_ack_sync (
    .clk      (clk),
    .data_in  (start_ack),
    .data_out (start_ack_sync)
  );

  assign handshake_idle = !start_request & !start_ack_sync;
  assign busy_unmasked = (start_state != START_IDLE) | status_running | !status_valid | !handshake_idle;
  assign busy = !core_in_reset & busy_unmasked;
  assign start_write = ctrl_write & write_data[0];
  assign start_accept = start_write & !core_in_reset & !busy;
  assign start_refuse = start_write & !core_in_reset & busy;
  assign start_late = start_write & core_in_reset;

  // START CROSSING LAUNCH
  // The reset's fall is asynchronous, so no input of the held descriptor or
  // of the request sees it. The held descriptor loads on the accept without
  // its reset term, and the request rises one edge later from a flop that
  // took the whole accept. A reset that meets the write either drops the
  // START or lets it run with the descriptor of this write.
  assign start_load = write_strobe & (write_index[9:3] == 7'd0) & (write_index[2:0] == INDEX_CTRL) & write_data[0]
                    & !core_in_reset & !busy;

  always_ff @(posedge clk) begin
    start_take <= start_accept;
  end

  always_ff @(posedge clk) begin
    if (!launch_rst_n) begin
      start_request <= 1'b0;
    end else if (start_take) begin
      start_request <= 1'b1;
    end else if (start_ack_sync) begin
      start_request <= 1'b0;
    end
  end

  // The pass is known to be taken, refused or ended only from a snapshot, so
  // BUSY never clears on a snapshot captured before the core saw the START.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_state <= START_IDLE;
    end else begin
      case (start_state)
        START_IDLE: begin
          if (start_accept) begin
            start_state <= START_REQUEST;
          end
        end
        START_REQUEST, START_ACKED: begin
          if (core_in_reset) begin
            start_state <= START_IDLE;
          end else if (snapshot_take && snapshot_taken) begin
            start_state <= snapshot_running ? START_RUNNING : START_IDLE;
          end else if (snapshot_take && snapshot_start_refused) begin
            start_state <= START_IDLE;
          end else if (start_ack_sync) begin
            start_state <= START_ACKED;
          end
        end
        default: begin
          if (core_in_reset || (snapshot_take && !snapshot_running)) begin
            start_state <= START_IDLE;
          end
        end
      endcase
    end
  end

  // HELD DESCRIPTOR
  logic [1:0]   start_target;
  logic [162:0] held;

  assign start_target = write_data[5:4];

  top_gated_register #(.WIDTH(163), .CLEAR(1'b0)) u_held (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (start_load),
    .data_in  ({start_target,
                clear_hi[start_target],
                clear_lo[start_target],
                fmask_base[start_target],
                color_base[start_target],
                slot_stride[start_target],
                size[start_target],
                format[start_target]}),
    .data_out (held)
  );

  assign {held_target,
          held_clear_color,
          held_fmask_base,
          held_color_base,
          held_slot_stride,
          held_height,
          held_width,
          held_format} = held;

  // STATUS SNAPSHOT
  logic        snapshot_request_sync;
  logic [31:0] status_tiles;
  logic [31:0] status_pixels;
  logic [31:0] status_cycles;
  logic [31:0] status_refused;

  bit_sync u_snapshot_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  // The acknowledge follows the request in every state, reset included
  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_request_sync;
  end

  assign snapshot_take = snapshot_request_sync & !snapshot_ack & !core_in_reset & rst_n;

  top_gated_register #(.WIDTH(128)) u_counters (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (snapshot_take),
    .data_in  ({snapshot_refused, snapshot_cycles, snapshot_pixels, snapshot_tiles}),
    .data_out ({status_refused, status_cycles, status_pixels, status_tiles})
  );

  always_ff @(posedge clk) begin
    if (!rst_n || core_in_reset) begin
      status_running <= 1'b0;
    end else if (snapshot_take) begin
      status_running <= snapshot_running;
    end
  end

  // After a fabric reset a pass may still run, and a START met by the reset
  // may still reach the core. The first snapshot taken after the reset can
  // have been captured before either, so BUSY reads 1 until the second. A
  // core reset ends every pass and also settles it.
  logic snapshot_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_seen <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else if ((snapshot_take && snapshot_seen) || core_in_reset) begin
      status_valid <= 1'b1;
    end
  end

  // CTRL AND STATUS
  logic [1:0] ctrl_target;
  logic [1:0] active_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_target <= 2'd0;
    end else if (ctrl_write && !start_refuse) begin
      ctrl_target <= write_data[5:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_target <= 2'd0;
    end else if (start_accept) begin
      active_target <= start_target;
    end else if (snapshot_take && snapshot_running && ((start_state == START_IDLE) || (start_state == START_RUNNING))) begin
      active_target <= snapshot_target;
    end
  end

  // ERROR
  logic [3:0] error_bits;
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic       core_in_reset_previous;
  logic       core_reset_rise;

  // Reset to 1, so a flag already high when the fabric leaves reset is no rise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset_previous <= 1'b1;
    end else begin
      core_in_reset_previous <= core_in_reset;
    end
  end

  assign core_reset_rise = core_in_reset & !core_in_reset_previous;

  // START_DROPPED reads the state registers, which still hold their values
  // in the cycle of the rise
  assign error_set[0] = start_refuse | (snapshot_take & snapshot_start_refused);
  assign error_set[1] = start_late | (core_reset_rise & busy_unmasked);
  assign error_set[2] = snapshot_take & snapshot_pw_error;
  assign error_set[3] = ctrl_error;
  assign error_clear = error_write ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 4'd0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // READ MULTIPLEXER
  logic [1:0] read_target;

  assign read_target = read_index[4:3];

  always_comb begin
    read_data = 32'd0;
    if (read_index[9:3] == 7'd0) begin
      case (read_index[2:0])
        3'd0: read_data = ID_VALUE;
        3'd1: read_data[5:4] = ctrl_target;
        3'd2: read_data[5:0] = {active_target, 2'b00, core_in_reset, busy};
        3'd3: read_data[3:0] = error_bits;
        3'd4: read_data = status_tiles;
        3'd5: read_data = status_pixels;
        3'd6: read_data = status_cycles;
        default: read_data = status_refused;
      endcase
    end else if (read_index[9:5] == 5'b00010) begin
      case (read_index[2:0])
        3'd0: read_data = clear_lo[read_target];
        3'd1: read_data = clear_hi[read_target];
        3'd2: read_data = fmask_base[read_target];
        3'd3: read_data = color_base[read_target];
        3'd4: read_data[15:0] = slot_stride[read_target];
        3'd5: read_data = {8'd0, size[read_target][15:8], 8'd0, size[read_target][7:0]};
        3'd6: read_data[0] = format[read_target];
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
