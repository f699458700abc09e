module fce_tb_cache (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   lane,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [31:0]  rd_addr,
  output logic         rdata_valid,
  input  logic         rdata_ready,
  output logic [127:0] rdata,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [31:0]  wb_addr,
  input  logic [127:0] wb_data,
  input  logic         col_valid,
  output logic         col_ready,
  input  logic [31:0]  col_addr,
  input  logic [511:0] col_data,
  input  logic [15:0]  col_slot,
  input  logic [7:0]   col_mask,
  input  logic [15:0]  col_stride,
  input  logic         col_format
);

  import fce_ref_pkg::*;
  import fce_tb_pkg::*;

  typedef struct {
    longint       due;
    logic [127:0] data;
  } read_t;

  read_t reads[$];
  longint returned;
  longint last_due;
  longint unsigned state;
  int stall;
  int color_stall;
  bit reset_seen;
  int reset_edges;
  int release_edges;
  bit ready_seen;

  // OWN INPUTS FOR THE NEXT EDGE
  logic rd_ready_next;
  logic rdata_valid_next;
  logic [127:0] rdata_next;
  logic wb_ready_next;
  logic col_ready_next;

  // HELD BEATS
  bit rd_held;
  bit wb_held;
  bit col_held;
  logic [31:0] rd_addr_held;
  logic [31:0] wb_addr_held;
  logic [127:0] wb_data_held;
  logic [31:0] col_addr_held;
  logic [511:0] col_data_held;
  logic [15:0] col_slot_held;
  logic [7:0] col_mask_held;
  logic [15:0] col_stride_held;
  logic col_format_held;

  initial begin
    reset_seen = 1'b0;
    reset_edges = 0;
    ready_seen = 1'b0;
    state = 64'h2545_f491_4f6c_dd1d;
    rd_ready_next = 1'b0;
    rdata_valid_next = 1'b0;
    rdata_next = '0;
    wb_ready_next = 1'b0;
    col_ready_next = 1'b0;
    rd_ready = 1'b0;
    rdata_valid = 1'b0;
    rdata = '0;
    wb_ready = 1'b0;
    col_ready = 1'b0;
  end

  function automatic int row_of(input logic [31:0] address);
    logic [31:0] offset;

    offset = address - board.pass_descriptor.fmask_base;
    return int'(offset[6:4]);
  endfunction

  function automatic int color_row_of(input logic [31:0] address);
    logic [31:0] offset;

    offset = (address - board.pass_descriptor.color_base) >> (board.pass_descriptor.format_64 ? 3 : 2);
    return int'(offset[5:3]);
  endfunction

  always @(posedge core_clk) begin
    longint number;
    logic [127:0] data;
    int latency;
    longint delivered;

    if (!core_rst_n) begin
      if (reset_edges >= reset_limit()) begin
        if (rd_valid !== 1'b0 || wb_valid !== 1'b0 || col_valid !== 1'b0 || rdata_ready !== 1'b0) begin
          fail($sformatf("lane %0d: a color-cache valid or ready is high or unknown in core reset", lane));
        end
      end
      reset_edges++;
      release_edges = 0;
      reset_seen = 1'b1;
      reads.delete();
      returned = 0;
      last_due = 0;
      stall = 0;
      color_stall = 0;
      rd_held = 1'b0;
      wb_held = 1'b0;
      col_held = 1'b0;
      ready_seen = 1'b0;
      state = seed ^ (64'h2545_f491_4f6c_dd1d * (64'(lane) + 1));
      rd_ready_next = 1'b0;
      rdata_valid_next = 1'b0;
      wb_ready_next = 1'b0;
      col_ready_next = 1'b0;
    end else if (reset_seen) begin
      reset_edges = 0;
      if (release_edges < RELEASE_EDGES) begin
        release_edges++;
        if (rd_valid !== 1'b0 || wb_valid !== 1'b0 || col_valid !== 1'b0 || rdata_ready !== 1'b0) begin
          fail($sformatf("lane %0d: a color-cache valid or ready is high %0d cycles after core reset", lane,
                         release_edges));
        end
      end

      // LINK RULES
      if ($isunknown({rd_valid, wb_valid, col_valid, rdata_ready})) begin
        fail($sformatf("lane %0d: a color-cache valid or ready is unknown", lane));
      end
      if (rd_held && (rd_valid !== 1'b1 || rd_addr !== rd_addr_held)) begin
        fail($sformatf("lane %0d: read request dropped or changed before it was accepted", lane));
      end
      if (wb_held && (wb_valid !== 1'b1 || wb_addr !== wb_addr_held || wb_data !== wb_data_held)) begin
        fail($sformatf("lane %0d: write-back beat dropped or changed before it was accepted", lane));
      end
      if (col_held && (col_valid !== 1'b1 || col_addr !== col_addr_held || col_data !== col_data_held ||
                       col_slot !== col_slot_held || col_mask !== col_mask_held || col_stride !== col_stride_held ||
                       col_format !== col_format_held)) begin
        fail($sformatf("lane %0d: color beat dropped or changed before it was accepted", lane));
      end
      if (rdata_ready) begin
        ready_seen = 1'b1;
      end else if (ready_seen) begin
        fail($sformatf("lane %0d: rdata_ready fell out of reset", lane));
      end
      if (rd_valid && !rdata_ready) begin
        fail($sformatf("lane %0d: read request while rdata_ready is low", lane));
      end

      // BEATS TOWARD THE CACHE
      delivered = returned;
      if (wb_valid) begin
        board.on_writeback_offered(lane);
      end
      if (wb_valid && wb_ready) begin
        board.on_writeback(lane, wb_addr, wb_data, delivered);
        if (end_stall_cycles > 0 && row_of(wb_addr) == 6) begin
          stall = end_stall_cycles;
        end
      end
      if (col_valid && col_ready) begin
        board.on_color(lane, col_addr, col_data, col_slot, col_mask, col_stride, col_format, delivered);
        if (color_stall_cycles > 0 && color_row_of(col_addr) == color_stall_row) begin
          color_stall = color_stall_cycles;
        end
      end

      // READ DATA
      if (rdata_valid) begin
        if (rdata_ready) begin
          void'(reads.pop_front());
          returned++;
        end else begin
          fail($sformatf("lane %0d: read data offered while rdata_ready is low", lane));
        end
      end

      // READ REQUESTS
      if (rd_valid && rd_ready) begin
        data = board.on_read(lane, rd_addr, number);
        latency = latency_min + pick(state, latency_max - latency_min + 1);
        last_due = (cycle + latency > last_due) ? cycle + latency : last_due;
        reads.push_back('{due: last_due, data: data});
      end

      rd_held = rd_valid && !rd_ready;
      wb_held = wb_valid && !wb_ready;
      col_held = col_valid && !col_ready;
      rd_addr_held = rd_addr;
      wb_addr_held = wb_addr;
      wb_data_held = wb_data;
      col_addr_held = col_addr;
      col_data_held = col_data;
      col_slot_held = col_slot;
      col_mask_held = col_mask;
      col_stride_held = col_stride;
      col_format_held = col_format;

      // NEXT EDGE
      rd_ready_next = chance(state, rd_ready_pct[lane]);
      if (stall > 0) begin
        stall--;
        wb_ready_next = 1'b0;
        col_ready_next = 1'b0;
      end else begin
        wb_ready_next = chance(state, wb_ready_pct[lane]);
        col_ready_next = chance(state, col_ready_pct[lane]);
      end
      if (color_stall > 0) begin
        color_stall--;
        col_ready_next = 1'b0;
      end
      rdata_valid_next = reads.size() > 0 && reads[0].due <= cycle + 1;
      rdata_next = rdata_valid_next ? reads[0].data : rdata;
    end
  end

  // Inputs change on the falling edge, clear of every clock-gate delta at the rising edge.
  always @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_ready <= 1'b0;
      rdata_valid <= 1'b0;
      wb_ready <= 1'b0;
      col_ready <= 1'b0;
    end else begin
      rd_ready <= rd_ready_next;
      rdata_valid <= rdata_valid_next;
      rdata <= rdata_next;
      wb_ready <= wb_ready_next;
      col_ready <= col_ready_next;
    end
  end

endmodule
