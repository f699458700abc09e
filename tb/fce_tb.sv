module fce_tb;

  import fce_ref_pkg::*;
  import fce_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00c;
  localparam logic [11:0] REG_TILES = 12'h010;
  localparam logic [11:0] REG_PIXELS = 12'h014;
  localparam logic [11:0] REG_CYCLES = 12'h018;
  localparam logic [11:0] REG_REFUSED = 12'h01c;
  localparam logic [15:0] ID_NAME = 16'h4643;

  localparam longint WATCHDOG_CYCLES = 200000;
  localparam realtime FABRIC_HALF = 1.0;
  localparam realtime FABRIC_OFFSET = 0.37;

  // CLOCKS, RESETS AND TEST PINS
  realtime core_period;
  realtime core_half;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  // AHB-LITE
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // PENDING-WRITE STREAM AND METADATA PORT
  logic        pw_valid;
  logic        pw_ready;
  logic [23:0] pw_data;
  logic        pw_resp_valid;
  logic        pw_resp_busy;
  logic        md_valid;
  logic        md_ready;
  logic        md_write;
  logic [10:0] md_addr;
  logic [63:0] md_data;
  logic        md_rvalid;
  logic [63:0] md_rdata;

  // COLOR-CACHE LINKS
  logic         rd_valid[4];
  logic         rd_ready[4];
  logic [31:0]  rd_addr[4];
  logic         rdata_valid[4];
  logic         rdata_ready[4];
  logic [127:0] rdata[4];
  logic         wb_valid[4];
  logic         wb_ready[4];
  logic [31:0]  wb_addr[4];
  logic [127:0] wb_data[4];
  logic         col_valid[4];
  logic         col_ready[4];
  logic [31:0]  col_addr[4];
  logic [511:0] col_data[4];
  logic [15:0]  col_slot[4];
  logic [7:0]   col_mask[4];
  logic [15:0]  col_stride[4];
  logic         col_format[4];

  fce_top dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .pw_valid          (pw_valid),
    .pw_ready          (pw_ready),
    .pw_data           (pw_data),
    .pw_resp_valid     (pw_resp_valid),
    .pw_resp_busy      (pw_resp_busy),
    .md_valid          (md_valid),
    .md_ready          (md_ready),
    .md_write          (md_write),
    .md_addr           (md_addr),
    .md_data           (md_data),
    .md_rvalid         (md_rvalid),
    .md_rdata          (md_rdata),
    .cc0_rd_valid      (rd_valid[0]),
    .cc0_rd_ready      (rd_ready[0]),
    .cc0_rd_addr       (rd_addr[0]),
    .cc0_rdata_valid   (rdata_valid[0]),
    .cc0_rdata_ready   (rdata_ready[0]),
    .cc0_rdata         (rdata[0]),
    .cc0_wb_valid      (wb_valid[0]),
    .cc0_wb_ready      (wb_ready[0]),
    .cc0_wb_addr       (wb_addr[0]),
    .cc0_wb_data       (wb_data[0]),
    .cc0_col_valid     (col_valid[0]),
    .cc0_col_ready     (col_ready[0]),
    .cc0_col_addr      (col_addr[0]),
    .cc0_col_data      (col_data[0]),
    .cc0_col_slot      (col_slot[0]),
    .cc0_col_mask      (col_mask[0]),
    .cc0_col_stride    (col_stride[0]),
    .cc0_col_format    (col_format[0]),
    .cc1_rd_valid      (rd_valid[1]),
    .cc1_rd_ready      (rd_ready[1]),
    .cc1_rd_addr       (rd_addr[1]),
    .cc1_rdata_valid   (rdata_valid[1]),
    .cc1_rdata_ready   (rdata_ready[1]),
    .cc1_rdata         (rdata[1]),
    .cc1_wb_valid      (wb_valid[1]),
    .cc1_wb_ready      (wb_ready[1]),
    .cc1_wb_addr       (wb_addr[1]),
    .cc1_wb_data       (wb_data[1]),
    .cc1_col_valid     (col_valid[1]),
    .cc1_col_ready     (col_ready[1]),
    .cc1_col_addr      (col_addr[1]),
    .cc1_col_data      (col_data[1]),
    .cc1_col_slot      (col_slot[1]),
    .cc1_col_mask      (col_mask[1]),
    .cc1_col_stride    (col_stride[1]),
    .cc1_col_format    (col_format[1]),
    .cc2_rd_valid      (rd_valid[2]),
    .cc2_rd_ready      (rd_ready[2]),
    .cc2_rd_addr       (rd_addr[2]),
    .cc2_rdata_valid   (rdata_valid[2]),
    .cc2_rdata_ready   (rdata_ready[2]),
    .cc2_rdata         (rdata[2]),
    .cc2_wb_valid      (wb_valid[2]),
    .cc2_wb_ready      (wb_ready[2]),
    .cc2_wb_addr       (wb_addr[2]),
    .cc2_wb_data       (wb_data[2]),
    .cc2_col_valid     (col_valid[2]),
    .cc2_col_ready     (col_ready[2]),
    .cc2_col_addr      (col_addr[2]),
    .cc2_col_data      (col_data[2]),
    .cc2_col_slot      (col_slot[2]),
    .cc2_col_mask      (col_mask[2]),
    .cc2_col_stride    (col_stride[2]),
    .cc2_col_format    (col_format[2]),
    .cc3_rd_valid      (rd_valid[3]),
    .cc3_rd_ready      (rd_ready[3]),
    .cc3_rd_addr       (rd_addr[3]),
    .cc3_rdata_valid   (rdata_valid[3]),
    .cc3_rdata_ready   (rdata_ready[3]),
    .cc3_rdata         (rdata[3]),
    .cc3_wb_valid      (wb_valid[3]),
    .cc3_wb_ready      (wb_ready[3]),
    .cc3_wb_addr       (wb_addr[3]),
    .cc3_wb_data       (wb_data[3]),
    .cc3_col_valid     (col_valid[3]),
    .cc3_col_ready     (col_ready[3]),
    .cc3_col_addr      (col_addr[3]),
    .cc3_col_data      (col_data[3]),
    .cc3_col_slot      (col_slot[3]),
    .cc3_col_mask      (col_mask[3]),
    .cc3_col_stride    (col_stride[3]),
    .cc3_col_format    (col_format[3])
  );

  // COLOR CACHE, DRAW PIPELINE, METADATA REQUESTER AND AHB-LITE MASTER
  for (genvar lane = 0; lane < 4; lane++) begin : g_cache
    fce_tb_cache u_cache (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .lane        (2'(lane)),
      .rd_valid    (rd_valid[lane]),
      .rd_ready    (rd_ready[lane]),
      .rd_addr     (rd_addr[lane]),
      .rdata_valid (rdata_valid[lane]),
      .rdata_ready (rdata_ready[lane]),
      .rdata       (rdata[lane]),
      .wb_valid    (wb_valid[lane]),
      .wb_ready    (wb_ready[lane]),
      .wb_addr     (wb_addr[lane]),
      .wb_data     (wb_data[lane]),
      .col_valid   (col_valid[lane]),
      .col_ready   (col_ready[lane]),
      .col_addr    (col_addr[lane]),
      .col_data    (col_data[lane]),
      .col_slot    (col_slot[lane]),
      .col_mask    (col_mask[lane]),
      .col_stride  (col_stride[lane]),
      .col_format  (col_format[lane])
    );
  end

  fce_tb_draw u_draw (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pw_valid      (pw_valid),
    .pw_ready      (pw_ready),
    .pw_data       (pw_data),
    .pw_resp_valid (pw_resp_valid),
    .pw_resp_busy  (pw_resp_busy)
  );

  fce_tb_md u_md (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .md_valid   (md_valid),
    .md_ready   (md_ready),
    .md_write   (md_write),
    .md_addr    (md_addr),
    .md_data    (md_data),
    .md_rvalid  (md_rvalid),
    .md_rdata   (md_rdata)
  );

  fce_tb_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );

  // CLOCKS
  initial begin
    real period;

    period = 1.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period <= 0.0) begin
        period = 1.0;
      end
    end
    core_period = period;
    core_half = period / 2.0;
    core_clk = 1'b0;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_OFFSET);
    forever begin
      #(FABRIC_HALF);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(negedge core_clk) begin
    cycle = cycle + 1;
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AHB-LITE READY IN FABRIC RESET
  // Each change of either signal is checked 1 ps later, once a zero-delay
  // path from the pin has settled, and changes in one time step share one
  // check. The first check covers power-up, where fabric_rst_n can be low
  // from time zero with no edge.
  realtime ready_check_due = -1.0;

  task automatic check_ready_in_reset();
    realtime due;

    due = $realtime + 0.001;
    if (due == ready_check_due) begin
      return;
    end
    ready_check_due = due;
    #0.001;
    if (fabric_rst_n === 1'b0 && ahb_hreadyout !== 1'b1) begin
      fail($sformatf("ahb_hreadyout is %b at %0.3f ns with fabric_rst_n low", ahb_hreadyout, $realtime));
    end
  endtask

  initial begin
    check_ready_in_reset();
  end

  initial begin
    forever begin
      @(fabric_rst_n or ahb_hreadyout);
      fork
        check_ready_in_reset();
      join_none
    end
  end

  // LANE BEATS WITH THEIR TIMES
  typedef struct {
    realtime     at;
    int          lane;
    string       kind;
    logic [31:0] address;
  } link_beat_t;

  link_beat_t link_beats[$];
  bit link_record;

  // The time goes through a variable, because the simulator truncates
  // $realtime to whole units inside an assignment pattern.
  always @(posedge core_clk) begin
    realtime now;

    now = $realtime;
    if (link_record) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rd_valid[lane] === 1'b1 && rd_ready[lane] === 1'b1) begin
          link_beats.push_back('{at: now, lane: lane, kind: "fragment-mask read", address: rd_addr[lane]});
        end
        if (wb_valid[lane] === 1'b1 && wb_ready[lane] === 1'b1) begin
          link_beats.push_back('{at: now, lane: lane, kind: "write-back", address: wb_addr[lane]});
        end
        if (col_valid[lane] === 1'b1 && col_ready[lane] === 1'b1) begin
          link_beats.push_back('{at: now, lane: lane, kind: "color write", address: col_addr[lane]});
        end
      end
    end
  end

  // SHARED STATE
  longint unsigned state;
  string test_name;
  string stepping;
  int entries;

  initial begin
    powered_up = 1'b0;
    cycle = 0;
    errors = 0;
    seed = 1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    board = new(64);
    default_knobs();
  end

  // KNOBS
  function automatic void default_knobs();
    for (int lane = 0; lane < 4; lane++) begin
      rd_ready_pct[lane] = 100;
      wb_ready_pct[lane] = 100;
      col_ready_pct[lane] = 100;
    end
    latency_min = 4;
    latency_max = 4;
    end_stall_cycles = 0;
    color_stall_cycles = 0;
    color_stall_row = 7;
    draw_enable = 1'b0;
    draw_rate_pct = 30;
    draw_hold_max = 10;
    draw_ids = 32;
    draw_open_pct = 30;
    draw_next_pct = 30;
    draw_other_pct = 10;
  endfunction

  function automatic void random_knobs();
    for (int lane = 0; lane < 4; lane++) begin
      rd_ready_pct[lane] = 30 + pick(state, 71);
      wb_ready_pct[lane] = 30 + pick(state, 71);
      col_ready_pct[lane] = 30 + pick(state, 71);
    end
    latency_min = 1 + pick(state, 4);
    latency_max = latency_min + (chance(state, 25) ? 20 + pick(state, 20) : pick(state, 10));
  endfunction

  // ID and FORMAT as the stepping defines them
  function automatic logic [31:0] id_value();
    return {ID_NAME, stepping_b1 ? 8'd2 : 8'd1, 8'(entries)};
  endfunction

  function automatic logic [31:0] format_mask();
    return stepping_b1 ? 32'h3 : 32'h1;
  endfunction

  function automatic logic [11:0] format_register(input int target);
    return 12'h118 + 12'(32 * target);
  endfunction

  function automatic logic [31:0] format_value(input descriptor_t d);
    return {30'h0, d.expand_only, d.format_64};
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic expect_resp = 1'b0);
    logic resp;

    u_ahb.write(address, data, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("AHB write of %08h to %03h answered %s, expected %s", data, address, resp ? "ERROR" : "OKAY",
                     expect_resp ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic resp;

    u_ahb.read(address, data, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("AHB read of %03h answered ERROR", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, expected));
    end
  endtask

  // Queued transfers go out with no idle cycle between them.
  task automatic run_queued();
    u_ahb.wait_idle();
    foreach (u_ahb.results[i]) begin
      if (u_ahb.results[i].resp !== 1'b0) begin
        fail($sformatf("AHB %s of %03h answered ERROR", u_ahb.results[i].write ? "write" : "read",
                       u_ahb.results[i].address));
      end
    end
  endtask

  function automatic void queue_descriptor(input int target, input descriptor_t d);
    logic [11:0] base;

    base = 12'h100 + 12'(32 * target);
    u_ahb.push(1'b1, base + 12'h00, d.clear_color[31:0]);
    u_ahb.push(1'b1, base + 12'h04, d.clear_color[63:32]);
    u_ahb.push(1'b1, base + 12'h08, d.fmask_base);
    u_ahb.push(1'b1, base + 12'h0c, d.color_base);
    u_ahb.push(1'b1, base + 12'h10, {16'h0, d.slot_stride});
    u_ahb.push(1'b1, base + 12'h14, {8'h0, d.height, 8'h0, d.width});
    u_ahb.push(1'b1, base + 12'h18, format_value(d));
  endfunction

  task automatic program_target(input int target, input descriptor_t d);
    u_ahb.results.delete();
    queue_descriptor(target, d);
    run_queued();
    u_ahb.results.delete();
  endtask

  task automatic check_error_register();
    logic [31:0] data;

    fabric_wait(20);
    reg_read(REG_ERROR, data);
    if (((data[3:0] ^ board.error_expected) & ~board.error_uncertain) != 0 || data[31:4] != 0) begin
      fail($sformatf("ERROR reads %08h, expected %01h (bits %01h either way)", data, board.error_expected,
                     board.error_uncertain));
    end
  endtask

  task automatic clear_error_register();
    reg_write(REG_ERROR, 32'hf);
    board.error_uncertain = '0;
    reg_expect(REG_ERROR, 32'h0, "ERROR after writing ones");
  endtask

  // WAITS
  task automatic core_wait(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_wait(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic md_settle();
    longint limit;

    limit = cycle + 20000;
    while (!u_md.quiet() && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!u_md.quiet()) begin
      fail("metadata requests did not drain");
    end
    core_wait(2);
  endtask

  task automatic draw_settle();
    longint limit;

    draw_enable = 1'b0;
    limit = cycle + 20000;
    while (!u_draw.quiet() && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!u_draw.quiet()) begin
      fail("draw traffic did not drain");
    end
  endtask

  // BRING-UP
  task automatic bring_up();
    logic [31:0] id;
    longint start;

    // A later test of the run starts on any edge, and a reset that falls on a
    // core edge would race the bench's own count of reset edges.
    if (powered_up) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_wait(10);
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_half * 0.4);
    core_rst_n = 1'b1;
    powered_up = 1'b1;
    wait_core_ready();

    reg_read(REG_ID, id);
    if (id[31:16] !== ID_NAME) begin
      fail($sformatf("ID reads %08h, expected %04hxxxx", id, ID_NAME));
    end
    if (id[15:8] !== (stepping_b1 ? 8'd2 : 8'd1)) begin
      fail($sformatf("ID version reads %0d, stepping %s has version %0d", id[15:8], stepping, stepping_b1 ? 2 : 1));
    end
    entries = int'(id[7:0]);
    if (entries < 48) begin
      fail($sformatf("ID reports %0d tracker entries; the bench uses ids up to 47", entries));
      entries = 48;
    end
    board.tracker.entries = entries;
    draw_ids = entries - 4;
    u_draw.take_ids();

    start = cycle;
    for (int address = 0; address < MD_WORDS; address++) begin
      u_md.push(1'b1, 11'(address), '0);
    end
    md_settle();
    if (cycle - start > MD_WORDS + 64) begin
      fail($sformatf("%0d metadata updates took %0d cycles, not one per cycle", MD_WORDS, cycle - start));
    end
  endtask

  task automatic wait_core_ready();
    longint limit;

    limit = cycle + 200;
    while (!(pw_ready === 1'b1 && md_ready === 1'b1) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (pw_ready !== 1'b1) begin
      fail("pw_ready did not rise after core reset");
    end
  endtask

  // TARGET CONTENTS
  function automatic descriptor_t make_descriptor(input int target, input int width, input int height,
                                                  input bit format_64, input bit wrap);
    descriptor_t d;

    d.clear_color = {next_random(state), next_random(state)};
    d.width = 8'(width);
    d.height = 8'(height);
    d.format_64 = format_64;
    d.expand_only = 1'b0;
    if (wrap) begin
      d.fmask_base = 32'hfff0_0000 + 32'(16 * pick(state, 4096));
      d.color_base = 32'hffc0_0000 + 32'(8 * pick(state, 1024));
      d.slot_stride = 16'h0040;
    end else begin
      d.fmask_base = 32'h0100_0000 * (1 + 2 * target) + 32'(16 * pick(state, 4096));
      d.color_base = 32'h4000_0000 + 32'h1000_0000 * target + 32'(8 * pick(state, 1024));
      d.slot_stride = 16'h0100 + 16'(pick(state, 512));
    end
    return d;
  endfunction

  // DIRECTED TILE CONTENTS
  typedef enum int {
    TILE_CLEARED,                       // every sample on the clear slot
    TILE_MIXED,                         // one fragment per pixel, some pixels cleared
    TILE_UNIFORM,                       // one fragment slot per pixel, no clear sample
    TILE_LAST_ROW,                      // one pixel of row 7 ends with two fragments
    TILE_FIRST_ROW                      // row 0 alone keeps two fragments
  } tile_kind_t;

  localparam tile_kind_t TILE_KINDS[5] = '{TILE_CLEARED, TILE_MIXED, TILE_UNIFORM, TILE_LAST_ROW, TILE_FIRST_ROW};

  function automatic bit kind_single(input tile_kind_t kind);
    return kind == TILE_CLEARED || kind == TILE_MIXED || kind == TILE_UNIFORM;
  endfunction

  function automatic void load_tile(input descriptor_t d, input int t, input tile_kind_t kind);
    logic [127:0] beat;

    for (int r = 0; r < 8; r++) begin
      case (kind)
        TILE_MIXED: beat = single_beat(state, 50);
        TILE_UNIFORM: beat = single_beat(state, 0);
        default: beat = single_beat(state, 100);
      endcase
      if ((kind == TILE_LAST_ROW && r == 7) || (kind == TILE_FIRST_ROW && r == 0)) begin
        beat[16*pick(state, 8)+:16] = split_pixel(state);
      end
      board.load_beat(fmask_address(d, t, r), beat);
    end
  endfunction

  // Stepping B runs also get tiles at the edge of the single-fragment rule,
  // except in a fully cleared fill such as the workload's.
  function automatic void fill_tiles(input descriptor_t d, input int columns, input int rows, input int clear_pct);
    int t;

    for (int tile_y = 0; tile_y < rows && tile_y < 128; tile_y++) begin
      for (int tile_x = 0; tile_x < columns && tile_x < 128; tile_x++) begin
        t = tile_y * 128 + tile_x;
        if (stepping_b && clear_pct < 100 && chance(state, 25)) begin
          load_tile(d, t, TILE_KINDS[pick(state, $size(TILE_KINDS))]);
        end else begin
          for (int r = 0; r < 8; r++) begin
            board.load_beat(fmask_address(d, t, r), random_beat(state, clear_pct));
          end
        end
      end
    end
  endfunction

  // Metadata of a whole target: CLEARED at the given share inside the window, any state outside it
  task automatic fill_metadata(input int target, input int columns, input int rows, input int cleared_pct);
    logic [63:0] word;
    int tile_x;

    for (int tile_y = 0; tile_y < 128; tile_y++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 32; k++) begin
          tile_x = 4 * k + lane;
          if (tile_x < columns && tile_y < rows) begin
            word[2*k+:2] = chance(state, cleared_pct) ? STATE_CLEARED : 2'(pick(state, 4)) & 2'b10;
            word[2*k+:2] = (word[2*k+:2] == 2'b00 && chance(state, 10)) ? 2'b11 : word[2*k+:2];
          end else begin
            word[2*k+:2] = 2'(pick(state, 4));
          end
        end
        u_md.push(1'b1, md_address(2'(target), tile_y, lane), word);
      end
    end
    md_settle();
  endtask

  // PASS CONTROL
  task automatic start_pass(input int target);
    reg_write(REG_CTRL, {26'h0, 2'(target), 3'b000, 1'b1});
    if (!board.pass_open || board.pass_target != 2'(target)) begin
      fail($sformatf("the START on target %0d was not expected to run", target));
    end
  endtask

  task automatic wait_pass(input int readback_rows = -1);
    logic [31:0] status;
    longint limit;

    limit = cycle + 60000;
    do begin
      reg_read(REG_STATUS, status);
      if ((status & ~32'h33) != 0) begin
        fail($sformatf("STATUS reads %08h, unused bits set", status));
      end
      if (status[1]) begin
        fail("STATUS.CORE_IN_RESET reads 1 with core_rst_n high");
      end
      if (status[0] && status[5:4] != board.pass_target) begin
        fail($sformatf("STATUS.ACTIVE_TARGET reads %0d during a pass on target %0d", status[5:4], board.pass_target));
      end
      if (cycle > limit) begin
        fail($sformatf("the pass on target %0d did not end (%0d of %0d tiles finished)", board.pass_target,
                       board.tiles_finished, board.pass_tiles));
        break;
      end
    end while (status[0]);
    close_pass(cycle - board.pass_start, readback_rows);
  endtask

  // The pass's counters, metadata and memory once BUSY has read 0, at most
  // upper cycles after the START
  task automatic close_pass(input longint upper, input int readback_rows = -1);
    logic [31:0] value;
    longint lower;
    int rows;

    board.end_pass();

    // counters of the pass
    fabric_wait(20);
    reg_expect(REG_TILES, 32'(board.tiles_finished), "TILES");
    reg_expect(REG_PIXELS, 32'(board.pixels), "PIXELS");
    if (!board.draws_seen && board.pixels != board.model_pixels) begin
      fail($sformatf("the pass changed %0d pixels, the model expects %0d", board.pixels, board.model_pixels));
    end
    reg_read(REG_CYCLES, value);
    lower = (board.tiles_finished > 0) ? board.last_beat - board.first_read + 1 : 0;
    if (longint'(value) < lower || longint'(value) > upper) begin
      fail($sformatf("CYCLES reads %0d, expected between %0d and %0d", value, lower, upper));
    end
    if (verbose) begin
      $display("cycle %0d: pass ended, %0d tiles, %0d pixels, %0d cycles", cycle, board.tiles_finished,
               board.pixels, value);
    end

    // metadata and memory after the pass
    rows = (readback_rows >= 0) ? readback_rows : tiles_across(board.pass_descriptor.height) + 1;
    readback_metadata(board.pass_target, rows > 128 ? 128 : rows);
    compare_images();
  endtask

  task automatic readback_metadata(input logic [1:0] target, input int rows);
    for (int tile_y = 0; tile_y < rows; tile_y++) begin
      for (int lane = 0; lane < 4; lane++) begin
        u_md.push(1'b0, md_address(target, tile_y, lane), '0);
      end
    end
    md_settle();
  endtask

  function automatic void compare_images();
    int differences;

    differences = board.expected.compare(board.actual, "color cache");
    if (differences > 0) begin
      fail($sformatf("%0d words of the color cache differ from the reference model", differences));
    end
  endfunction

  task automatic check_refused();
    logic [31:0] value;

    draw_settle();
    fabric_wait(20);
    reg_read(REG_REFUSED, value);
    if (value !== board.tracker.refused) begin
      fail($sformatf("REFUSED reads %0d, the draw pipeline saw %0d refusals", value, board.tracker.refused));
    end
  endtask

  // RANDOM PASSES OF THE MIXED TRAFFIC
  task automatic random_passes(input int passes, input bit with_draws, input bit with_md, input bit allow_64);
    int target;
    int width;
    int height;
    descriptor_t d;

    for (int pass = 0; pass < passes; pass++) begin
      target = pick(state, 4);
      width = 1 + pick(state, 44);
      width += (width % 4 == 0) ? 1 : 0;
      height = 1 + pick(state, 24);
      height += (height % 4 == 0) ? 1 : 0;
      if (pass == 1) begin
        width = 129 + pick(state, 127);
        height = 1 + pick(state, 2);
      end
      d = make_descriptor(target, width, height, allow_64 ? chance(state, 50) : 1'b0, pass == 2);
      random_knobs();
      draw_hold_max = 2 + pick(state, 40);
      u_md.random_enable = 1'b0;
      md_settle();
      program_target(target, d);
      fill_metadata(target, width, height, 30 + pick(state, 60));
      fill_tiles(d, width + 3, height + 2, pick(state, 70));
      draw_enable = with_draws;
      start_pass(target);
      u_md.random_enable = with_md;
      wait_pass();
      if (with_draws) begin
        check_refused();
      end
    end
    u_md.random_enable = 1'b0;
    draw_enable = 1'b0;
  endtask

  // ALL-DIRTY WORKLOAD AT 64 BPP
  task automatic test_workload(input bit expand_only);
    descriptor_t d;
    real rate;

    bring_up();
    d = make_descriptor(2, 128, 64, 1'b1, 1'b0);
    d.expand_only = expand_only;
    program_target(2, d);
    for (int tile_y = 0; tile_y < 64; tile_y++) begin
      for (int lane = 0; lane < 4; lane++) begin
        u_md.push(1'b1, md_address(2'd2, tile_y, lane), {32{STATE_CLEARED}});
      end
    end
    md_settle();
    fill_tiles(d, 128, 64, 100);
    start_pass(2);
    wait_pass(64);
    rate = real'(board.pixels) / real'(board.last_color - board.first_color + 1);
    $display("FIGURE pixels_per_cycle %0.3f", rate);
    $display("FIGURE pass_cycles %0d", board.last_beat - board.first_read + 1);
    $display("FIGURE pass_start_ns %0.1f", real'(board.first_read) * core_period);
    $display("FIGURE pass_end_ns %0.1f", real'(board.last_beat) * core_period);
    if (board.tiles_finished != 8192 || board.pixels != 8192 * 64) begin
      fail($sformatf("the workload finished %0d tiles and %0d pixels, expected 8192 and %0d", board.tiles_finished,
                     board.pixels, 8192 * 64));
    end
    if (rate < 28.0) begin
      fail($sformatf("pixels_per_cycle is %0.2f, below the required 28", rate));
    end
    expect_states(2, 128, 64, writes_single(expand_only) ? 8192 : 0);
  endtask

  function automatic int model_singles(input logic [1:0] target, input int columns, input int rows);
    int count;

    count = 0;
    for (int tile_y = 0; tile_y < rows; tile_y++) begin
      for (int tile_x = 0; tile_x < columns; tile_x++) begin
        count += (board.metadata.state(target, tile_y * 128 + tile_x) == STATE_SINGLE) ? 1 : 0;
      end
    end
    return count;
  endfunction

  // The model's count of SINGLE tiles in a window, against the count the case was built for
  task automatic expect_states(input logic [1:0] target, input int columns, input int rows, input int singles);
    int count;

    count = model_singles(target, columns, rows);
    $display("stepping %s: %0d SINGLE tiles expected on target %0d", stepping, count, target);
    if (count != singles) begin
      fail($sformatf("the model expects %0d SINGLE tiles, the case was built for %0d", count, singles));
    end
  endtask

  // PARTLY DIRTY TARGETS AT 32 BPP
  task automatic test_partial();
    descriptor_t d;

    bring_up();
    random_passes(4, 1'b0, 1'b0, 1'b0);

    // a pass with no tile, then a second pass over an eliminated target
    d = make_descriptor(1, 0, 9, 1'b0, 1'b0);
    program_target(1, d);
    fill_metadata(1, 20, 9, 80);
    start_pass(1);
    wait_pass(0);
    d.width = 8'd23;
    d.height = 8'd0;
    program_target(1, d);
    start_pass(1);
    wait_pass(0);
    d.height = 8'd9;
    program_target(1, d);
    fill_tiles(d, 23, 9, 50);
    start_pass(1);
    wait_pass();
    start_pass(1);
    wait_pass();
    if (board.pass_tiles != 0) begin
      fail("a second pass over an eliminated target found dirty tiles");
    end

    // a height above 128 acts as 128
    d = make_descriptor(3, 3, 200, 1'b0, 1'b0);
    program_target(3, d);
    fill_metadata(3, 3, 128, 40);
    fill_tiles(d, 4, 128, 40);
    start_pass(3);
    wait_pass();
  endtask

  // Every write id blocks a candidate in every lane. A row of dirty tiles
  // has one pending write each, and they retire in scan order.
  task automatic block_every_id();
    descriptor_t d;
    int columns;
    int id;

    columns = entries;
    d = make_descriptor(1, columns, 1, 1'b0, 1'b0);
    program_target(1, d);
    for (int turn = 0; turn < 4; turn++) begin
      for (int lane = 0; lane < 4; lane++) begin
        u_md.push(1'b1, md_address(2'd1, 0, lane), {32{STATE_CLEARED}});
      end
      md_settle();
      fill_tiles(d, columns, 1, 50);
      for (int j = 0; j < columns / 4; j++) begin
        for (int lane = 0; lane < 4; lane++) begin
          id = 4 * j + (lane + turn) % 4;
          u_draw.push_command(1'b1, id, tile_address(2'd1, 4 * j + lane), 0, 0);
        end
      end
      commands_wait();
      start_pass(1);
      for (int j = 0; j < columns / 4; j++) begin
        for (int lane = 0; lane < 4; lane++) begin
          id = 4 * j + (lane + turn) % 4;
          u_draw.push_command(1'b0, id, tile_address(2'd1, 4 * j + lane), board.pass_start + 40 + 12 * j);
        end
      end
      wait_pass();
      draw_settle();
    end
  endtask

  // DRAWS COLLIDING WITH THE PASS
  task automatic test_draws();
    bring_up();
    block_every_id();
    draw_rate_pct = 35;
    draw_open_pct = 35;
    draw_next_pct = 40;
    draw_other_pct = 5;
    random_passes(4, 1'b1, 1'b0, 1'b0);
    if (board.tracker.refused == 0 || board.late_accepts == 0) begin
      fail($sformatf("draws met no tile under elimination: %0d refusals, %0d allocates right after done",
                     board.tracker.refused, board.late_accepts));
    end
  endtask

  // WRITE-BACK BACKPRESSURE AT A TILE'S END AND REPLAYED ALLOCATES (DR-01)
  task automatic test_end_stall();
    descriptor_t d;
    longint at;

    bring_up();
    latency_min = 3;
    latency_max = 3;
    end_stall_cycles = 30;
    d = make_descriptor(3, 12, 3, 1'b1, 1'b0);
    program_target(3, d);
    fill_metadata(3, 12, 3, 100);
    fill_tiles(d, 12, 3, 70);
    draw_enable = 1'b1;
    draw_rate_pct = 40;
    draw_hold_max = 3;
    draw_open_pct = 100;
    draw_next_pct = 0;
    draw_other_pct = 0;
    start_pass(3);

    // bad ids, during a replay if one is open
    core_wait(150);
    u_draw.push_command(1'b1, entries, 16'hc000, cycle);
    u_draw.push_command(1'b0, entries - 3, 16'hc000, cycle);
    wait_pass();
    check_refused();
    if (board.late_accepts == 0) begin
      fail("no replayed allocate was accepted in the 16 cycles after its tile finished");
    end
    if (board.tracker.refused == 0) begin
      fail("no allocate was refused while its tile was under elimination");
    end
    check_error_register();
    clear_error_register();

    // A finished tile's done does not wait for the color beats of the tile behind it
    end_stall_cycles = 0;
    color_stall_cycles = 40;
    draw_enable = 1'b0;
    draw_settle();
    d = make_descriptor(3, 16, 1, 1'b0, 1'b0);
    program_target(3, d);
    u_md.push(1'b1, md_address(2'd3, 0, 0), {56'h0, {4{STATE_CLEARED}}});
    md_settle();
    fill_tiles(d, 16, 1, 100);
    start_pass(3);
    for (int k = 0; k < 4; k++) begin
      wait_finish(tile_address(2'd3, 4 * k), at);
      u_draw.push_command(1'b1, entries - 1 - k, tile_address(2'd3, 4 * k), at + 16, 0);
    end
    wait_pass();
    for (int k = 0; k < 4; k++) begin
      u_draw.push_command(1'b0, entries - 1 - k, tile_address(2'd3, 4 * k), 0);
    end
    draw_settle();
    check_refused();
  endtask

  // DRAWS AGAINST ONE TILE'S CANDIDATE, GRANT AND DONE (DR-02, DR-03)
  task automatic restore_tiles(input descriptor_t d, input int tiles[$]);
    logic [63:0] word[int];
    int address;

    foreach (tiles[i]) begin
      address = int'(md_address(2'd0, tiles[i] >> 7, tiles[i] & 3));
      if (!word.exists(address)) begin
        word[address] = '0;
      end
      word[address][2*((tiles[i] & 127) >> 2)+:2] = STATE_CLEARED;
    end
    foreach (word[address]) begin
      u_md.push(1'b1, 11'(address), word[address]);
    end
    md_settle();
    foreach (tiles[i]) begin
      for (int r = 0; r < 8; r++) begin
        board.load_beat(fmask_address(d, tiles[i], r), random_beat(state, 60));
      end
    end
  endtask

  task automatic collide_pass(input descriptor_t d, input int t, input longint offset);
    restore_tiles(d, '{t});
    start_pass(0);
    u_draw.push_draw(tile_address(2'd0, t), board.pass_start + offset, 6);
    u_draw.push_draw(tile_address(2'd0, t), board.pass_start + offset + 1, 6);
    close_case();
  endtask

  task automatic close_case();
    wait_pass(0);
    readback_metadata(2'd0, 5);
    draw_settle();
  endtask

  // Directed commands are decided at a rising edge, so an event seen at the
  // falling edge after it can still place a transfer two cycles after itself.
  task automatic wait_read(input int tile, output longint at);
    longint limit;

    limit = cycle + 5000;
    while (!(board.window.exists(tile) && board.window[tile].start >= board.pass_start) && cycle < limit) begin
      @(negedge core_clk);
    end
    at = board.window.exists(tile) ? board.window[tile].start : cycle;
  endtask

  task automatic wait_finish(input int tile, output longint at);
    longint limit;

    limit = cycle + 5000;
    while (!(board.window.exists(tile) && board.window[tile].start >= board.pass_start && !board.window[tile].open) &&
           cycle < limit) begin
      @(negedge core_clk);
    end
    at = board.window.exists(tile) ? board.window[tile].finish : cycle;
  endtask

  task automatic commands_wait();
    while (u_draw.commands.size() > 0 || u_draw.driving) begin
      @(posedge core_clk);
    end
    core_wait(4);
  endtask

  // A directed allocate that was refused is replayed until it is recorded, then retired.
  task automatic settle_raw(input int id, input int tile);
    int tries;

    tries = 0;
    while (!board.tracker.in_use[id] && tries < 40) begin
      u_draw.push_command(1'b1, id, tile, 0);
      commands_wait();
      tries++;
    end
    if (!board.tracker.in_use[id]) begin
      fail($sformatf("directed allocate id %0d tile %04h was never recorded", id, tile));
    end
    u_draw.push_command(1'b0, id, tile, 0);
    commands_wait();
  endtask

  task automatic test_collide();
    descriptor_t d;
    int t;
    int t1;
    int t2;
    int id_a;
    int id_b;
    int id_c;
    int id_d;
    longint read_offset;
    longint finish_offset;
    longint at;

    bring_up();
    latency_min = 2;
    latency_max = 2;
    t = 3 * 128 + 5;
    t1 = 3 * 128 + 9;                   // same lane, outside the width
    t2 = 4 * 128 + 5;                   // same lane, next row
    d = make_descriptor(0, 8, 8, 1'b0, 1'b0);
    program_target(0, d);

    // ids outside the draw pipeline's own pool
    id_a = entries - 1;
    id_b = entries - 2;
    id_c = entries - 3;
    id_d = entries - 4;

    // calibration pass
    restore_tiles(d, '{t});
    start_pass(0);
    wait_pass(0);
    read_offset = board.window[tile_address(2'd0, t)].start - board.pass_start;
    finish_offset = board.window[tile_address(2'd0, t)].finish - board.pass_start;
    if (verbose) begin
      $display("tile read %0d and finished %0d cycles after START", read_offset, finish_offset);
    end

    for (int offset = -14; offset <= 3; offset++) begin
      collide_pass(d, t, read_offset + offset);
    end
    for (int offset = -3; offset <= 20; offset++) begin
      collide_pass(d, t, finish_offset + offset);
    end

    // Done meets an allocate, then a younger allocate to the tile (DR-02)
    for (int offset = 2; offset <= 3; offset++) begin
      restore_tiles(d, '{t});
      start_pass(0);
      wait_finish(tile_address(2'd0, t), at);
      u_draw.push_draw(tile_address(2'd0, t), at + offset, 6);
      u_draw.push_draw(tile_address(2'd0, t), at + offset + 1, 6);
      close_case();
    end

    // The replay state refuses an allocate to another tile
    restore_tiles(d, '{t});
    start_pass(0);
    wait_read(tile_address(2'd0, t), at);
    u_draw.push_draw(tile_address(2'd0, t), at + 2, 6);
    u_draw.push_draw(tile_address(2'd0, t1), at + 3, 6);
    close_case();

    // Allocate to a held tile, swept across the candidate, with the earlier write retired after it
    for (int offset = -12; offset <= 2; offset += 2) begin
      u_draw.push_command(1'b1, id_c, tile_address(2'd0, t), 0, 0);
      commands_wait();
      restore_tiles(d, '{t});
      start_pass(0);
      u_draw.push_draw(tile_address(2'd0, t), board.pass_start + read_offset + offset, 6);
      u_draw.push_command(1'b0, id_c, tile_address(2'd0, t), board.pass_start + read_offset + offset + 3);
      close_case();
    end

    // Allocate and candidate for one tile in one cycle (DR-03), retired 3 cycles later
    for (int offset = -14; offset <= -4; offset++) begin
      restore_tiles(d, '{t});
      start_pass(0);
      u_draw.push_command(1'b1, id_c, tile_address(2'd0, t), board.pass_start + read_offset + offset);
      u_draw.push_command(1'b0, id_c, tile_address(2'd0, t), board.pass_start + read_offset + offset + 3);
      close_case();
      if (!board.tracker.in_use[id_c] && board.tracker.replay_id == id_c) begin
        settle_raw(id_c, tile_address(2'd0, t));
      end
    end

    // Two grants of one lane due together: the held tile's retire swept across the next candidate
    for (int offset = -8; offset <= 10; offset++) begin
      u_draw.push_command(1'b1, id_c, tile_address(2'd0, t), 0, 0);
      commands_wait();
      restore_tiles(d, '{t, t2});
      start_pass(0);
      u_draw.push_command(1'b0, id_c, tile_address(2'd0, t), board.pass_start + read_offset + offset);
      close_case();
    end

    // Erroneous allocates and a bad retire during the replay state
    u_draw.push_command(1'b1, id_c, tile_address(2'd0, t2), 0, 0);
    commands_wait();
    restore_tiles(d, '{t});
    start_pass(0);
    wait_read(tile_address(2'd0, t), at);
    u_draw.push_command(1'b1, id_a, tile_address(2'd0, t), at + 2, 1);
    u_draw.push_command(1'b1, entries, tile_address(2'd0, t1), at + 3, 0);
    u_draw.push_command(1'b1, id_c, tile_address(2'd0, t1), at + 4, 0);
    u_draw.push_command(1'b0, id_d, tile_address(2'd0, t1), at + 5);
    u_draw.push_command(1'b1, id_b, tile_address(2'd0, t1), at + 6, 1);
    wait_pass(0);
    settle_raw(id_a, tile_address(2'd0, t));
    settle_raw(id_b, tile_address(2'd0, t1));
    u_draw.push_command(1'b0, id_c, tile_address(2'd0, t2), 0);
    draw_settle();
    check_error_register();
    if (board.error_expected !== 4'b0100) begin
      fail("the erroneous allocates of the directed case were not seen as such");
    end
    clear_error_register();

    check_refused();
    if (board.tracker.refused == 0 || board.late_accepts == 0) begin
      fail($sformatf("the sweep never met the tile: %0d refusals, %0d allocates right after done",
                     board.tracker.refused, board.late_accepts));
    end
  endtask

  // REGISTERS, START HANDSHAKE AND STATUS (DR-04)
  task automatic test_ahb();
    descriptor_t d;
    descriptor_t first;
    logic [31:0] value;
    logic [31:0] values[7];
    logic [31:0] masks[7];
    logic [11:0] base;
    logic [11:0] unmapped[7];

    bring_up();

    // reset values
    reg_expect(REG_ID, id_value(), "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_ERROR, 32'h0, "ERROR");
    reg_expect(REG_TILES, 32'h0, "TILES");
    reg_expect(REG_PIXELS, 32'h0, "PIXELS");
    reg_expect(REG_CYCLES, 32'h0, "CYCLES");
    reg_expect(REG_REFUSED, 32'h0, "REFUSED");
    for (int target = 0; target < 4; target++) begin
      for (int index = 0; index < 7; index++) begin
        reg_expect(12'h100 + 12'(32 * target + 4 * index), 32'h0, "descriptor after reset");
      end
    end

    // read-back of every descriptor field
    masks = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_ffff, 32'h00ff_00ff, 32'h0};
    masks[6] = format_mask();
    for (int target = 0; target < 4; target++) begin
      base = 12'h100 + 12'(32 * target);
      for (int index = 0; index < 7; index++) begin
        values[index] = next_random(state);
        u_ahb.push(1'b1, base + 12'(4 * index), values[index]);
      end
      run_queued();
      u_ahb.results.delete();
      for (int index = 0; index < 7; index++) begin
        reg_expect(base + 12'(4 * index), values[index] & masks[index], "descriptor read-back");
      end
    end

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h020, 12'h0fc, 12'h11c, 12'h13c, 12'h180, 12'h7f0, 12'hffc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_expect(12'h100, board.registers[0].clear_color[31:0], "CLEAR_LO after unmapped writes");

    // byte and halfword accesses at any offset are word accesses
    u_ahb.results.delete();
    u_ahb.push_transfer(2'b10, 1'b1, 1'b1, 12'h101, 32'ha5c3_5a3c, 3'd0);
    u_ahb.push_transfer(2'b10, 1'b1, 1'b1, 12'h10a, 32'h1357_9bdf, 3'd1);
    u_ahb.push_transfer(2'b10, 1'b1, 1'b0, 12'h103, 32'h0, 3'd0);
    u_ahb.push_transfer(2'b10, 1'b1, 1'b0, 12'h10a, 32'h0, 3'd1);
    u_ahb.push_transfer(2'b10, 1'b1, 1'b0, 12'h002, 32'h0, 3'd0);
    run_queued();
    if (u_ahb.results.size() != 5 || u_ahb.results[2].data !== 32'ha5c3_5a3c ||
        u_ahb.results[3].data !== 32'h1357_9bdf || u_ahb.results[4].data !== id_value()) begin
      fail("a byte or halfword access was not taken as a word access");
    end
    u_ahb.results.delete();
    reg_expect(12'h100, 32'ha5c3_5a3c, "CLEAR_LO after a byte write");
    reg_expect(12'h108, 32'h1357_9bdf, "FMASK_BASE after a halfword write");

    // unselected, IDLE and BUSY transfers change nothing, SEQ beats write
    u_ahb.push_transfer(2'b10, 1'b0, 1'b1, 12'h100, ~board.registers[0].clear_color[31:0]);
    u_ahb.push_transfer(2'b00, 1'b1, 1'b1, 12'h104, ~board.registers[0].clear_color[63:32]);
    u_ahb.push_transfer(2'b10, 1'b1, 1'b1, 12'h128, 32'h1234_5678);
    u_ahb.push_transfer(2'b11, 1'b1, 1'b1, 12'h12c, 32'h9abc_def0);
    u_ahb.push_transfer(2'b01, 1'b1, 1'b1, 12'h130, 32'h0000_0000);
    u_ahb.push_transfer(2'b11, 1'b1, 1'b1, 12'h130, 32'h0000_4321);
    u_ahb.push_transfer(2'b00, 1'b1, 1'b0, 12'h000, 32'h0);
    u_ahb.push_transfer(2'b10, 1'b1, 1'b0, 12'h12c, 32'h0);
    u_ahb.results.delete();
    run_queued();
    if (u_ahb.results.size() != 4 || u_ahb.results[3].data !== 32'h9abc_def0) begin
      fail("a read after an IDLE transfer did not return COLOR_BASE of target 1");
    end
    u_ahb.results.delete();
    reg_expect(12'h100, board.registers[0].clear_color[31:0], "CLEAR_LO after an unselected write");
    reg_expect(12'h104, board.registers[0].clear_color[63:32], "CLEAR_HI after an IDLE transfer");
    reg_expect(12'h128, 32'h1234_5678, "FMASK_BASE of target 1 after a NONSEQ write");
    reg_expect(12'h12c, 32'h9abc_def0, "COLOR_BASE of target 1 after a SEQ write");
    reg_expect(12'h130, 32'h0000_4321, "SLOT_STRIDE of target 1 after a BUSY cycle and a SEQ write");

    // CTRL without START
    reg_write(REG_CTRL, 32'h30);
    reg_expect(REG_CTRL, 32'h30, "CTRL after a write without START");
    core_wait(100);

    // descriptor writes, START and STATUS with no idle cycle (DR-04)
    first = make_descriptor(1, 7, 5, 1'b1, 1'b0);
    first.expand_only = 1'b1;
    d = first;
    d.expand_only = 1'b0;
    d.width = 8'd20;
    d.height = 8'd20;
    program_target(1, d);
    fill_metadata(1, 20, 20, 100);
    fill_tiles(first, 20, 20, 60);
    u_ahb.results.delete();
    queue_descriptor(1, first);
    u_ahb.push(1'b1, REG_CTRL, 32'h11);
    u_ahb.push(1'b0, REG_STATUS, 32'h0);
    run_queued();
    value = u_ahb.results[8].data;
    u_ahb.results.delete();
    if (value[0] !== 1'b1 || value[5:4] !== 2'd1) begin
      fail($sformatf("STATUS right after the START reads %08h, expected BUSY and ACTIVE_TARGET 1", value));
    end
    if (!board.pass_open) begin
      fail("the START after descriptor writes did not open a pass");
    end

    // read-only writes in a pass
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_TILES, 32'h0);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[5:4] !== 2'd1) begin
      fail($sformatf("STATUS reads %08h after a write to it in a pass, expected BUSY and ACTIVE_TARGET 1", value));
    end

    // START while busy, with a descriptor change that the running pass must not see
    reg_write(12'h134, {8'h0, 8'd20, 8'h0, 8'd20});
    reg_write(REG_CTRL, 32'h21);
    reg_expect(REG_CTRL, 32'h10, "CTRL after a refused START");
    wait_pass();
    core_wait(200);
    if (board.starts_refused != 1) begin
      fail("the START while busy was not seen as refused");
    end
    check_error_register();
    reg_write(REG_ERROR, 32'h0);
    check_error_register();
    clear_error_register();

    // two CTRL writes with START back to back: the first runs
    d = make_descriptor(0, 9, 6, 1'b0, 1'b0);
    program_target(0, d);
    fill_metadata(0, 9, 6, 70);
    fill_tiles(d, 9, 6, 50);
    u_ahb.results.delete();
    u_ahb.push(1'b1, REG_CTRL, 32'h01);
    u_ahb.push(1'b1, REG_CTRL, 32'h31);
    run_queued();
    u_ahb.results.delete();
    if (!board.pass_open || board.pass_target != 2'd0 || board.starts_refused != 2) begin
      fail("back-to-back STARTs were not taken as one pass and one refusal");
    end
    reg_expect(REG_CTRL, 32'h00, "CTRL after back-to-back STARTs");
    wait_pass();
    core_wait(200);
    check_error_register();
    clear_error_register();

    // bad ids on the pending-write stream
    u_draw.push_command(1'b0, entries - 1, 16'h0000, 0);
    u_draw.push_command(1'b1, 127, 16'h0001, 0);
    u_draw.push_command(1'b1, entries, 16'h0001, 0);
    u_draw.push_command(1'b1, entries - 2, 16'h0002, 0);
    u_draw.push_command(1'b1, entries - 2, 16'h0003, 0);
    u_draw.push_command(1'b0, entries - 2, 16'h0002, 0);
    draw_settle();
    check_error_register();
    if (board.error_expected[2] !== 1'b1) begin
      fail("the bench did not see its own bad ids");
    end
    read_only_writes();
    clear_error_register();
    check_refused();
  endtask

  // Writes to every read-only register, with ERROR holding a set bit, leave
  // every register as it was and are answered OKAY (R3-13).
  task automatic read_only_writes();
    logic [11:0] read_only[6];
    string names[6];
    logic [31:0] original[6];
    logic [31:0] error_before;
    logic [31:0] ctrl_before;

    read_only = '{REG_ID, REG_STATUS, REG_TILES, REG_PIXELS, REG_CYCLES, REG_REFUSED};
    names = '{"ID", "STATUS", "TILES", "PIXELS", "CYCLES", "REFUSED"};
    fabric_wait(40);
    foreach (read_only[i]) begin
      reg_read(read_only[i], original[i]);
    end
    reg_read(REG_ERROR, error_before);
    reg_read(REG_CTRL, ctrl_before);
    if (error_before == 32'h0 || original[2] == 32'h0) begin
      fail("ERROR or TILES reads 0 before the read-only writes, so they prove less");
    end

    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hffff_ffff);
      reg_write(read_only[i], ~original[i]);
      reg_write(read_only[i], 32'h0);
      u_ahb.results.delete();
      u_ahb.push_transfer(2'b10, 1'b1, 1'b1, read_only[i] | 12'h3, 32'hffff_ffff, 3'd0);
      run_queued();
      u_ahb.results.delete();
    end

    fabric_wait(40);
    foreach (read_only[i]) begin
      reg_expect(read_only[i], original[i], $sformatf("%s after writes to it", names[i]));
    end
    reg_expect(REG_ERROR, error_before, "ERROR after writes to read-only registers");
    reg_expect(REG_CTRL, ctrl_before, "CTRL after writes to read-only registers");
    if (board.pass_open) begin
      fail("a write to a read-only register started a pass");
    end
  endtask

  // CORE RESET ALONE (DR-05, DR-06)
  task automatic status_during_core_reset(input realtime fall, input realtime rise, input int reads);
    logic [31:0] data;
    logic resp;
    realtime started;

    for (int i = 0; i < reads; i++) begin
      started = $realtime;
      u_ahb.read(REG_STATUS, data, resp);
      if (resp) begin
        fail("STATUS read during core reset answered ERROR");
      end
      if (started >= fall + 8.0 && (rise == 0.0 || $realtime <= rise + 6.0)) begin
        if (data[1] !== 1'b1 || data[0] !== 1'b0) begin
          fail($sformatf("STATUS reads %08h during core reset, expected CORE_IN_RESET and not BUSY", data));
        end
      end
      if (rise > fall && started >= rise + 12.0 && data[1] !== 1'b0) begin
        fail($sformatf("STATUS reads %08h more than 5 fabric cycles after core reset", data));
      end
      if (rise > fall && data[1] === 1'b0 && data[0] !== 1'b0) begin
        fail($sformatf("STATUS reads %08h after core reset, with no START since", data));
      end
    end
  endtask

  task automatic test_core_reset();
    descriptor_t d;
    realtime fall;
    realtime rise;
    longint rise_cycle;
    logic resp;
    logic [31:0] value;
    longint limit;

    bring_up();
    random_knobs();
    latency_min = 4;
    latency_max = 12;
    d = make_descriptor(0, 40, 24, 1'b1, 1'b0);
    program_target(0, d);
    fill_metadata(0, 40, 24, 85);
    fill_tiles(d, 40, 24, 50);
    draw_enable = 1'b1;
    draw_rate_pct = 20;
    start_pass(0);

    // reset with reads in flight
    limit = cycle + 50000;
    while (!(board.tiles_finished >= 20 && board.reads_in_flight() > 2) && cycle < limit) begin
      @(posedge core_clk);
    end
    draw_enable = 1'b0;
    @(posedge core_clk);
    #(core_half * 0.6);
    fall = $realtime;
    board.abandon_pass(cycle);
    core_rst_n = 1'b0;
    status_during_core_reset(fall, 0.0, 3);
    reg_read(REG_ERROR, value);
    if (value !== 32'h2) begin
      fail($sformatf("ERROR reads %08h in a core reset that hit a running pass, expected START_DROPPED alone", value));
    end

    // every CTRL write in core reset gets ERROR and changes nothing
    reg_write(REG_CTRL, 32'h01, 1'b1);
    reg_write(REG_CTRL, 32'h20, 1'b1);
    reg_expect(REG_CTRL, 32'h00, "CTRL after writes during core reset");
    reg_expect(REG_ERROR, 32'ha, "ERROR after CTRL writes during core reset");
    status_during_core_reset(fall, 0.0, 2);

    // the first cycle after the reset, on both core request ports
    u_draw.push_command(1'b1, entries - 1, tile_address(2'd0, 1), 0);
    u_md.push(1'b0, md_address(2'd0, 0, 1), '0);
    @(posedge core_clk);
    #(core_half * 0.6);
    core_rst_n = 1'b1;
    rise = $realtime;
    status_during_core_reset(fall, rise, 10);
    md_settle();
    draw_settle();
    if (u_md.first_accept != u_md.ready_cycle) begin
      fail($sformatf("metadata read waiting since reset was taken in cycle %0d, md_ready rose in cycle %0d",
                     u_md.first_accept, u_md.ready_cycle));
    end
    if (u_draw.answers != 1 || u_draw.accepted != 1 || u_draw.first_transfer != u_draw.ready_cycle) begin
      fail($sformatf("the allocate waiting since core reset was transferred in cycle %0d (pw_ready rose in cycle %0d) and accepted %0d times",
                     u_draw.first_transfer, u_draw.ready_cycle, u_draw.accepted));
    end
    u_draw.push_command(1'b0, entries - 1, tile_address(2'd0, 1), 0);
    draw_settle();
    reg_expect(REG_TILES, 32'h0, "TILES after core reset");
    reg_expect(REG_PIXELS, 32'h0, "PIXELS after core reset");
    reg_expect(REG_CYCLES, 32'h0, "CYCLES after core reset");
    reg_expect(REG_REFUSED, 32'h0, "REFUSED after core reset");
    reg_read(REG_STATUS, value);
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("STATUS reads %08h after core reset, expected idle", value));
    end
    check_error_register();
    clear_error_register();

    // the interrupted target is finished by a new pass
    readback_metadata(2'd0, 25);
    start_pass(0);
    wait_pass();

    // START 2 fabric cycles before to 3 after its completion, then core reset
    for (int delay = -2; delay <= 3; delay++) begin
      d.width = 8'd10;
      d.height = 8'd6;
      program_target(0, d);
      fill_metadata(0, 10, 6, 100);
      fill_tiles(d, 10, 6, 50);
      u_ahb.results.delete();
      u_ahb.push(1'b1, REG_CTRL, 32'h01);
      if (delay < 0) begin
        while (!u_ahb.data_active) begin
          @(negedge fabric_clk);
        end
        if (delay == -1) begin
          @(posedge fabric_clk);
        end
        #0.3;
        fall = $realtime;
        board.abandon_pass(cycle);
        core_rst_n = 1'b0;
        u_ahb.wait_idle();
      end else begin
        u_ahb.wait_idle();
        repeat (delay) @(posedge fabric_clk);
        #0.3;
        fall = $realtime;
        board.abandon_pass(cycle);
        core_rst_n = 1'b0;
      end
      resp = u_ahb.results[0].resp;
      u_ahb.results.delete();
      if (delay >= 0 && resp !== 1'b0) begin
        fail($sformatf("CTRL write ending %0d fabric cycles before core reset answered ERROR", delay));
      end
      core_wait(16);
      @(posedge core_clk);
      #(core_half * 0.6);
      core_rst_n = 1'b1;
      board.abandon_pass(cycle);
      wait_core_ready();
      core_wait(300);
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0) begin
        fail($sformatf("a START %0d fabric cycles before core reset ran after the reset", delay));
      end
      reg_read(REG_ERROR, value);
      if (verbose) begin
        $display("cycle %0d: START %0d fabric cycles before core reset answered %s, ERROR reads %08h", cycle, delay,
                 resp ? "ERROR" : "OKAY", value);
      end
      // An OKAY START is lost and counted as dropped, an ERROR one only sets CTRL_IN_RESET
      if (value !== (resp ? 32'h8 : 32'h2)) begin
        fail($sformatf("ERROR reads %08h after a START %0d fabric cycles before core reset answered %s", value, delay,
                       resp ? "ERROR" : "OKAY"));
      end
      check_error_register();
      clear_error_register();
      readback_metadata(2'd0, 7);
      compare_images();
    end

    start_pass(0);
    wait_pass();

    // CTRL writes stay in ERROR for 3 fabric cycles after core_rst_n rises, and not after 5
    @(posedge core_clk);
    #(core_half * 0.6);
    board.abandon_pass(cycle);
    core_rst_n = 1'b0;
    core_wait(20);
    @(negedge fabric_clk);
    u_ahb.results.delete();
    for (int i = 0; i < 4; i++) begin
      u_ahb.push(1'b1, REG_CTRL, 32'h0);
    end
    @(posedge fabric_clk);
    #0.1;
    core_rst_n = 1'b1;
    rise_cycle = u_ahb.fabric_cycle;
    u_ahb.wait_idle();
    foreach (u_ahb.results[i]) begin
      if (u_ahb.results[i].address_cycle - rise_cycle <= 3 && u_ahb.results[i].resp !== 1'b1) begin
        fail($sformatf("CTRL write %0d fabric cycles after core reset was answered OKAY",
                       u_ahb.results[i].address_cycle - rise_cycle));
      end
      if (u_ahb.results[i].address_cycle - rise_cycle >= 6 && u_ahb.results[i].resp !== 1'b0) begin
        fail($sformatf("CTRL write %0d fabric cycles after core reset was answered ERROR",
                       u_ahb.results[i].address_cycle - rise_cycle));
      end
    end
    u_ahb.results.delete();
    wait_core_ready();
    check_error_register();
    clear_error_register();

    // STATUS reads around the fall of the flag, one fabric cycle later than the writes above
    @(posedge core_clk);
    #(core_half * 0.6);
    board.abandon_pass(cycle);
    core_rst_n = 1'b0;
    core_wait(20);
    @(posedge fabric_clk);
    #0.1;
    core_rst_n = 1'b1;
    rise = $realtime;
    for (int i = 0; i < 4; i++) begin
      u_ahb.push(1'b0, REG_STATUS, 32'h0);
    end
    u_ahb.wait_idle();
    foreach (u_ahb.results[i]) begin
      value = u_ahb.results[i].data;
      if (value[1] === 1'b0 && value[0] !== 1'b0) begin
        fail($sformatf("STATUS reads %08h %0.1f ns after core reset, with no START since", value,
                       u_ahb.results[i].end_time - rise));
      end
    end
    u_ahb.results.delete();
    wait_core_ready();
    check_error_register();
  endtask

  // FABRIC RESET ALONE
  task automatic test_fabric_reset();
    descriptor_t d;
    logic [31:0] value;
    logic resp;
    longint limit;

    bring_up();
    random_knobs();
    d = make_descriptor(1, 45, 22, 1'b0, 1'b0);
    program_target(1, d);
    fill_metadata(1, 45, 22, 60);
    fill_tiles(d, 45, 22, 50);
    start_pass(1);

    limit = cycle + 50000;
    while (board.tiles_finished < 30 && cycle < limit) begin
      @(posedge core_clk);
    end
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    fabric_wait(6);
    u_ahb.push(1'b0, REG_ID, '0);
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    u_ahb.wait_idle();
    if (u_ahb.results[0].resp !== 1'b0 || u_ahb.results[0].data !== id_value()) begin
      fail($sformatf("ID read in the first cycle after fabric reset returned %08h (%s)", u_ahb.results[0].data,
                     u_ahb.results[0].resp ? "ERROR" : "OKAY"));
    end
    u_ahb.results.delete();

    // registers are back to their reset values
    reg_expect(REG_CTRL, 32'h0, "CTRL after fabric reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR after fabric reset");
    for (int target = 0; target < 4; target++) begin
      for (int index = 0; index < 7; index++) begin
        reg_expect(12'h100 + 12'(32 * target + 4 * index), 32'h0, "descriptor after fabric reset");
      end
    end

    // the pass still runs, so BUSY reads 1 and a START is refused
    reg_read(REG_STATUS, value);
    if (value[1:0] !== 2'b01) begin
      fail($sformatf("STATUS reads %08h after a fabric reset during a pass, expected BUSY", value));
    end
    reg_write(REG_CTRL, 32'h21);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a START refused after fabric reset");
    reg_expect(REG_ERROR, 32'h1, "ERROR after a START refused after fabric reset");

    // the pass completes with the descriptor it took
    limit = cycle + 50000;
    while ((board.pending.num() > 0 || board.open_tiles.size() > 0) && cycle < limit) begin
      @(posedge core_clk);
    end
    wait_pass();

    check_error_register();
    clear_error_register();
    d = make_descriptor(1, 11, 7, 1'b1, 1'b0);
    program_target(1, d);
    fill_metadata(1, 11, 7, 70);
    fill_tiles(d, 11, 7, 50);
    start_pass(1);
    wait_pass();
    check_error_register();

    // Counters read 0 after a fabric reset until the first snapshot. The core
    // is held in reset around it, so no snapshot can arrive.
    reg_read(REG_TILES, value);
    if (value == 32'h0) begin
      fail("the last pass left TILES at 0, so the fabric reset below proves nothing");
    end
    @(posedge core_clk);
    #(core_half * 0.6);
    board.abandon_pass(cycle);
    core_rst_n = 1'b0;
    fabric_wait(6);
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    fabric_wait(4);
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    fabric_wait(4);
    reg_expect(REG_TILES, 32'h0, "TILES after fabric reset in core reset");
    reg_expect(REG_PIXELS, 32'h0, "PIXELS after fabric reset in core reset");
    reg_expect(REG_CYCLES, 32'h0, "CYCLES after fabric reset in core reset");
    reg_expect(REG_REFUSED, 32'h0, "REFUSED after fabric reset in core reset");
    reg_read(REG_STATUS, value);
    if (value[31:1] !== 31'h1) begin
      fail($sformatf("STATUS reads %08h after fabric reset in core reset, expected CORE_IN_RESET and target 0", value));
    end
    @(posedge core_clk);
    #(core_half * 0.6);
    core_rst_n = 1'b1;
    wait_core_ready();
    fabric_wait(40);
    reg_expect(REG_STATUS, 32'h0, "STATUS after both resets");
    reg_expect(REG_TILES, 32'h0, "TILES after both resets");
    check_error_register();

    // FORMAT write abandoned in either cycle of its data phase
    for (int data_cycle = 0; data_cycle < 2; data_cycle++) begin
      abandon_format_write(data_cycle, 1'b1);
      abandon_format_write(data_cycle, 1'b0);
    end
    check_error_register();
  endtask

  // A read held in the two cycles after the reset takes over the slave's data
  // phase, which would also bury a write left pending by the reset, so the
  // reads start either in the first cycle after it or after the held cycles.
  // They drive the write's data on HWDATA, so that a late write would show.
  task automatic abandon_format_write(input int data_cycle, input bit first_cycle);
    string position;
    longint rise_cycle;

    position = $sformatf("the %s cycle of its data phase", data_cycle ? "second" : "first");
    reg_expect(format_register(2), 32'h0, "FORMAT before the write that a fabric reset abandons");
    u_ahb.push(1'b1, format_register(2), 32'h3);
    while (!u_ahb.data_active) begin
      @(negedge fabric_clk);
    end
    if (data_cycle == 1) begin
      @(posedge fabric_clk);
    end
    #0.3;
    if (!u_ahb.data_active || u_ahb.data_cycles != data_cycle || ahb_hwdata !== 32'h3) begin
      fail($sformatf("the FORMAT write was not in %s when fabric_rst_n fell", position));
    end
    fabric_rst_n = 1'b0;
    fabric_wait(4);
    u_ahb.results.delete();
    if (first_cycle) begin
      queue_format_reads();
    end
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    rise_cycle = u_ahb.fabric_cycle;
    if (!first_cycle) begin
      fabric_wait(4);
      queue_format_reads();
    end
    u_ahb.wait_idle();

    // FORMAT first, then the whole descriptor block
    if (u_ahb.results.size() != 33) begin
      fail($sformatf("%0d of 33 register reads after the abandoned FORMAT write completed", u_ahb.results.size()));
    end else if (first_cycle && u_ahb.results[0].address_cycle != rise_cycle + 1) begin
      fail($sformatf("the FORMAT read had its address phase %0d fabric cycles after the reset, not 1",
                     u_ahb.results[0].address_cycle - rise_cycle));
    end else if (!first_cycle && u_ahb.results[0].address_cycle <= rise_cycle + 2) begin
      fail($sformatf("the late FORMAT read had its address phase %0d fabric cycles after the reset, while held",
                     u_ahb.results[0].address_cycle - rise_cycle));
    end
    foreach (u_ahb.results[i]) begin
      if (u_ahb.results[i].resp !== 1'b0) begin
        fail($sformatf("read of %03h after the abandoned FORMAT write answered ERROR", u_ahb.results[i].address));
      end else if (u_ahb.results[i].address == format_register(2) && u_ahb.results[i].data !== 32'h0) begin
        fail($sformatf("FORMAT (%03h) reads %08h in access %0d: the write met by fabric_rst_n in %s landed after the reset",
                       u_ahb.results[i].address, u_ahb.results[i].data, i, position));
      end else if (u_ahb.results[i].data !== 32'h0) begin
        fail($sformatf("%03h reads %08h in access %0d after the abandoned FORMAT write, expected 00000000",
                       u_ahb.results[i].address, u_ahb.results[i].data, i));
      end
    end
    u_ahb.results.delete();
  endtask

  function automatic void queue_format_reads();
    u_ahb.push(1'b0, format_register(2), 32'h3);
    for (int address = 12'h100; address < 12'h180; address += 4) begin
      u_ahb.push(1'b0, 12'(address), 32'h3);
    end
  endfunction

  // HRESETn IN A WAIT STATE
  // fabric_rst_n is the bus's HRESETn, which may fall at any time. Here it
  // falls 300 ps after the address phase of a STATUS read, while the wait
  // state holds HREADYOUT low.
  task automatic test_fabric_reset_ready();
    logic [31:0] value;

    bring_up();
    fabric_wait(4);
    u_ahb.results.delete();
    u_ahb.push(1'b0, REG_STATUS, '0);
    do begin
      @(posedge fabric_clk);
      #0.3;
    end while (!u_ahb.data_active);
    if (u_ahb.data_phase.address != REG_STATUS || u_ahb.data_cycles != 0 || ahb_hreadyout !== 1'b0) begin
      fail("the STATUS read was not in its wait state 300 ps after its address phase, so the case proves nothing");
    end
    fabric_rst_n = 1'b0;
    #0.001;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("ahb_hreadyout is %b 1 ps after fabric_rst_n fell in the wait state of a STATUS read",
                     ahb_hreadyout));
    end
    fabric_wait(4);
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    if (u_ahb.results.size() != 0) begin
      fail("the STATUS read met by fabric_rst_n completed");
    end
    u_ahb.results.delete();

    // the bus goes on normally after the reset
    fabric_wait(4);
    reg_expect(REG_ID, id_value(), "ID after a fabric reset in a wait state");
    value = next_random(state);
    reg_write(12'h100, value);
    reg_expect(12'h100, value, "CLEAR_LO after a fabric reset in a wait state");
    fabric_wait(40);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a fabric reset in a wait state");
    check_error_register();

    error_response_reset(0);
    error_response_reset(1);
  endtask

  // HRESETn IN AN ERROR RESPONSE
  // A CTRL write in core reset is answered ERROR in two cycles. fabric_rst_n
  // falls 300 ps into the first of them (HREADYOUT low) or into the second
  // (HREADYOUT high). From the first fabric edge with it low, ahb_hresp must
  // be OKAY, and it stays OKAY after the rise until a transfer is answered
  // ERROR again.
  task automatic error_response_reset(input int error_cycle);
    string position;
    logic [31:0] value;

    if (error_cycle == 0) begin
      position = "the first cycle of an ERROR response";
    end else begin
      position = "the second cycle of an ERROR response";
    end
    @(posedge core_clk);
    #(core_half * 0.6);
    board.abandon_pass(cycle);
    core_rst_n = 1'b0;
    fabric_wait(6);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h in core reset, not CORE_IN_RESET, so the case in %s proves nothing", value,
                     position));
    end
    u_ahb.results.delete();
    u_ahb.push(1'b1, REG_CTRL, 32'h0);
    do begin
      @(posedge fabric_clk);
      #0.3;
    end while (!u_ahb.data_active);
    if (error_cycle == 1) begin
      @(posedge fabric_clk);
      #0.3;
    end
    if (!u_ahb.data_active || u_ahb.data_phase.address != REG_CTRL || u_ahb.data_cycles != error_cycle ||
        ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'(error_cycle)) begin
      fail($sformatf("the CTRL write in core reset was not in %s when fabric_rst_n fell, so the case proves nothing",
                     position));
    end
    fabric_rst_n = 1'b0;
    for (int edges = 1; edges <= 4; edges++) begin
      @(posedge fabric_clk);
      #0.3;
      if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) begin
        fail($sformatf("ahb_hresp is %b and ahb_hreadyout %b at fabric edge %0d after fabric_rst_n fell in %s",
                       ahb_hresp, ahb_hreadyout, edges, position));
      end
    end
    fabric_rst_n = 1'b1;
    if (u_ahb.results.size() != 0) begin
      fail($sformatf("the CTRL write met by fabric_rst_n in %s completed", position));
    end
    u_ahb.results.delete();
    for (int edges = 1; edges <= 4; edges++) begin
      @(posedge fabric_clk);
      #0.3;
      if (ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hresp is %b at fabric edge %0d after fabric_rst_n rose, with no transfer since it fell in %s",
                       ahb_hresp, edges, position));
      end
    end

    // the next CTRL write in core reset is answered ERROR in full
    reg_write(REG_CTRL, 32'h0, 1'b1);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a fabric reset in an ERROR response");
    check_error_register();
    clear_error_register();
    @(posedge core_clk);
    #(core_half * 0.6);
    core_rst_n = 1'b1;
    wait_core_ready();
    fabric_wait(40);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a fabric reset in an ERROR response");
    check_error_register();
  endtask

  // START MET BY A FABRIC RESET
  // The reset falls just after the edge that ends the CTRL write with START,
  // so the START's handshake is open when it falls. The START may run or be
  // dropped. BUSY must read 1 until a pass that runs has ended, and no pass
  // may start once BUSY has read 0. In the last cases the reset falls before
  // that edge instead, so the write and its START are abandoned.
  task automatic test_fabric_reset_start();
    realtime offsets[7];
    realtime leads[3];
    longint tiles_before;
    int ran;
    int dropped;
    bit runs;

    bring_up();
    offsets = '{0.001, 0.04, 0.081, 0.12, 0.14, 0.2, 0.3};
    leads = '{1.5, 1.0, 0.3};
    tiles_before = 0;
    ran = 0;
    dropped = 0;

    // The status snapshot repeats within 16 fabric cycles, so the START goes
    // out on each of 16 fabric cycles counted modulo 16 to meet every phase
    // of it. Links are ready a third of the cycles in the first eight cases
    // and 70% in the others.
    for (int phase = 0; phase < 16; phase++) begin
      start_in_fabric_reset(phase, offsets[phase % 7], (phase < 8) ? 33 : 70, tiles_before, runs);
      ran += runs ? 1 : 0;
      dropped += runs ? 0 : 1;
    end
    $display("stepping %s: of %0d STARTs met by a fabric reset, %0d ran and %0d were dropped", stepping,
             ran + dropped, ran, dropped);

    // reset inside the data phase of the CTRL write
    ran = 0;
    foreach (leads[i]) begin
      start_in_data_phase(leads[i], 33, tiles_before, runs);
      ran += runs ? 1 : 0;
      start_in_data_phase(leads[i], 70, tiles_before, runs);
      ran += runs ? 1 : 0;
    end
    $display("stepping %s: of %0d STARTs in a CTRL write abandoned by a fabric reset, %0d ran", stepping,
             2 * $size(leads), ran);
  endtask

  task automatic start_in_fabric_reset(input int phase, input realtime offset, input int ready_pct,
                                       inout longint tiles_before, output bit runs);
    descriptor_t d;
    logic [31:0] status;
    realtime idle_at;
    longint idle_cycle;
    longint limit;
    int polls;
    string where;
    string outcome;
    link_beat_t late;
    bit late_seen;

    where = $sformatf("fabric_rst_n falling %0d ps after the START of fabric cycle %0d, links ready %0d%%",
                      int'(offset * 1000.0), phase, ready_pct);
    for (int lane = 0; lane < 4; lane++) begin
      rd_ready_pct[lane] = ready_pct;
      wb_ready_pct[lane] = ready_pct;
      col_ready_pct[lane] = ready_pct;
    end
    d = make_descriptor(0, 16, 4, chance(state, 50), 1'b0);
    program_target(0, d);
    for (int tile_y = 0; tile_y < 4; tile_y++) begin
      for (int lane = 0; lane < 4; lane++) begin
        u_md.push(1'b1, md_address(2'd0, tile_y, lane), {32{STATE_CLEARED}});
      end
    end
    md_settle();
    fill_tiles(d, 16, 4, 60);
    while (u_ahb.fabric_cycle % 16 != phase) begin
      @(posedge fabric_clk);
    end

    // CTRL write with START, then a 1 ns reset
    link_beats.delete();
    link_record = 1'b1;
    u_ahb.results.delete();
    u_ahb.push(1'b1, REG_CTRL, 32'h01);
    do begin
      @(posedge fabric_clk);
      #(offset);
    end while (u_ahb.results.size() == 0);
    fabric_rst_n = 1'b0;
    if (u_ahb.results[0].resp !== 1'b0 || !board.pass_open) begin
      fail($sformatf("the CTRL write with START was not taken with OKAY before %s", where));
    end
    u_ahb.results.delete();
    u_ahb.push(1'b0, REG_STATUS, '0);
    #1.0;
    fabric_rst_n = 1'b1;

    // STATUS from the first transfer after the reset until BUSY reads 0
    limit = cycle + 20000;
    polls = 0;
    forever begin
      u_ahb.wait_idle();
      idle_cycle = cycle;
      if (u_ahb.results.size() != 1 || u_ahb.results[0].resp !== 1'b0) begin
        fail($sformatf("a STATUS read after %s did not complete with OKAY", where));
        break;
      end
      status = u_ahb.results[0].data;
      idle_at = u_ahb.results[0].end_time;
      u_ahb.results.delete();
      polls++;
      if ($isunknown(status) || status[31:1] != 31'h0) begin
        fail($sformatf("STATUS reads %08h after %s, expected BUSY alone or 0", status, where));
      end
      if (status[0] !== 1'b1) begin
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("STATUS.BUSY still reads 1 %0d cycles after %s", cycle - board.pass_start, where));
        break;
      end
      u_ahb.push(1'b0, REG_STATUS, '0);
    end

    // A START that the core takes late shows within this window
    core_wait(1000);
    link_record = 1'b0;
    late_seen = 1'b0;
    foreach (link_beats[i]) begin
      if (link_beats[i].at > idle_at) begin
        late = link_beats[i];
        late_seen = 1'b1;
        break;
      end
    end
    if (late_seen) begin
      fail($sformatf("STATUS.BUSY read 0 at %0.3f ns in read %0d after %s, then lane %0d made a %s at %08h %0.3f ns later",
                     idle_at, polls, where, late.lane, late.kind, late.address, late.at - idle_at));
    end
    runs = link_beats.size() > 0;
    if (runs) begin
      outcome = "ran";
    end else begin
      outcome = "was dropped";
    end
    $display("%s: the START %s, BUSY read 0 in STATUS read %0d", where, outcome, polls);

    // the pass that ran, or the target as the dropped START left it
    if (runs) begin
      limit = cycle + 20000;
      while ((board.tiles_finished < board.pass_tiles || board.open_tiles.size() > 0) && cycle < limit) begin
        @(posedge core_clk);
      end
      close_pass(late_seen ? cycle - board.pass_start : idle_cycle - board.pass_start);
      tiles_before = board.tiles_finished;
    end else begin
      board.drop_pass();
      fabric_wait(20);
      reg_expect(REG_TILES, 32'(tiles_before), $sformatf("TILES after a START dropped by %s", where));
      readback_metadata(2'd0, 5);
      compare_images();
    end
    check_error_register();
  endtask

  // START IN A CTRL WRITE ABANDONED BY A FABRIC RESET
  // The reset falls in the last cycle of the data phase, with HREADYOUT high
  // and the master waiting for the completing edge. It stays low for 1.2 ns,
  // so that it ends before that edge in the 1.5 ns case and after it in the
  // others, and no change of it lands on a fabric edge.
  localparam realtime ABANDON_PULSE = 1.2;

  // The fabric logic leaves reset two edges after the rise and a snapshot
  // arrives within 16 fabric cycles of the last, so the second snapshot
  // after the reset has arrived 34 cycles after the rise. Two more cover the
  // read.
  localparam int STATUS_VALID_CYCLES = 36;

  task automatic start_in_data_phase(input realtime lead, input int ready_pct, input longint tiles_before,
                                     output bit runs);
    descriptor_t d;
    logic [31:0] status;
    realtime edge_at;
    realtime fall_at;
    longint rise_cycle;
    int polls;
    string where;
    link_beat_t beat;

    where = $sformatf("fabric_rst_n falling %0d ps before the end of a CTRL write with START (links ready %0d%%)",
                      int'(lead * 1000.0), ready_pct);
    for (int lane = 0; lane < 4; lane++) begin
      rd_ready_pct[lane] = ready_pct;
      wb_ready_pct[lane] = ready_pct;
      col_ready_pct[lane] = ready_pct;
    end
    d = make_descriptor(0, 16, 4, chance(state, 50), 1'b0);
    program_target(0, d);
    for (int tile_y = 0; tile_y < 4; tile_y++) begin
      for (int lane = 0; lane < 4; lane++) begin
        u_md.push(1'b1, md_address(2'd0, tile_y, lane), {32{STATE_CLEARED}});
      end
    end
    md_settle();
    fill_tiles(d, 16, 4, 60);

    // CTRL write with START, cut in its last data cycle
    link_beats.delete();
    link_record = 1'b1;
    u_ahb.results.delete();
    u_ahb.push(1'b1, REG_CTRL, 32'h01);
    do begin
      @(posedge fabric_clk);
      edge_at = $realtime;
      #0.001;
    end while (!(u_ahb.data_active && u_ahb.data_cycles == 1));
    #(edge_at + 2.0 * FABRIC_HALF - lead - $realtime);
    if (!u_ahb.data_active || u_ahb.data_cycles != 1 || u_ahb.data_phase.address != REG_CTRL ||
        ahb_hreadyout !== 1'b1 || u_ahb.results.size() != 0) begin
      fail($sformatf("the CTRL write with START was not in its last data cycle with HREADYOUT high %0d ps before its end, so the case proves nothing",
                     int'(lead * 1000.0)));
    end
    fall_at = $realtime;
    board.start_abandoned = where;
    fabric_rst_n = 1'b0;
    u_ahb.push(1'b0, REG_STATUS, '0);
    #(ABANDON_PULSE);
    fabric_rst_n = 1'b1;
    rise_cycle = u_ahb.fabric_cycle;

    // STATUS until BUSY reads 0, which must come once STATUS is valid
    polls = 0;
    forever begin
      u_ahb.wait_idle();
      if (u_ahb.results.size() != 1 || u_ahb.results[0].write || u_ahb.results[0].resp !== 1'b0) begin
        fail($sformatf("the first transfer after %s was not one STATUS read with OKAY", where));
        break;
      end
      status = u_ahb.results[0].data;
      polls++;
      if ($isunknown(status) || status[31:1] != 31'h0) begin
        fail($sformatf("STATUS reads %08h after %s, expected BUSY alone or 0", status, where));
      end
      if (status[0] !== 1'b1) begin
        break;
      end
      if (u_ahb.results[0].address_cycle - rise_cycle >= STATUS_VALID_CYCLES) begin
        fail($sformatf("STATUS.BUSY reads 1 %0d fabric cycles after the reset ended, after %s",
                       u_ahb.results[0].address_cycle - rise_cycle, where));
        break;
      end
      u_ahb.results.delete();
      u_ahb.push(1'b0, REG_STATUS, '0);
    end
    u_ahb.results.delete();

    // no lane traffic from the write on
    core_wait(1000);
    link_record = 1'b0;
    board.start_abandoned = "";
    runs = link_beats.size() > 0;
    if (runs) begin
      beat = link_beats[0];
      fail($sformatf("the START ran after %s: lane %0d made a %s at %08h %0.3f ns after the fall",
                     where, beat.lane, beat.kind, beat.address, beat.at - fall_at));
    end
    $display("%s: the START %s, BUSY read 0 in STATUS read %0d", where, runs ? "ran" : "was abandoned", polls);

    // the target as the START found it
    fabric_wait(20);
    reg_expect(REG_TILES, 32'(tiles_before), $sformatf("TILES after %s", where));
    readback_metadata(2'd0, 5);
    compare_images();
    check_error_register();
  endtask

  // METADATA PORT DURING A PASS (DR-13)
  task automatic test_metadata();
    descriptor_t d;
    logic [63:0] word;
    logic [10:0] address;
    longint limit;
    longint held_from;
    int count;

    bring_up();
    random_knobs();
    for (int target = 0; target < 4; target++) begin
      if (target != 2) begin
        fill_metadata(target, 128, 128, 30);
      end
    end
    d = make_descriptor(2, 33, 21, 1'b1, 1'b0);
    program_target(2, d);
    fill_metadata(2, 33, 21, 70);
    fill_tiles(d, 33, 21, 60);
    start_pass(2);
    u_md.random_targets = 4'b1011;
    u_md.random_pct = 40;
    u_md.random_enable = 1'b1;

    limit = cycle + 50000;
    while (board.tiles_finished < 20 && cycle < limit) begin
      @(posedge core_clk);
    end
    u_md.random_enable = 1'b0;
    md_settle();

    // an update to the active target is held until the pass ends and then stands
    for (int k = 0; k < 32; k++) begin
      word[2*k+:2] = (k < 6) ? STATE_CLEARED : (k == 6) ? STATE_SINGLE : (k == 7) ? 2'b11 : STATE_EXPANDED;
    end
    address = md_address(2'd2, 5, 1);
    held_from = cycle;
    u_md.push(1'b1, address, word);
    u_md.push(1'b0, md_address(2'd0, 3, 2), '0);
    u_md.push(1'b0, address, '0);
    u_md.push(1'b1, md_address(2'd3, 9, 0), 64'h5555_0000_aaaa_1111);
    u_md.push(1'b0, md_address(2'd3, 9, 0), '0);
    md_settle();
    if (board.pending.num() > 0 || board.open_tiles.size() > 0) begin
      fail("metadata requests behind an update to the active target finished before the pass");
    end
    wait_pass();

    // the next pass sees the update
    count = 0;
    for (int k = 0; k < 32; k++) begin
      if (k < 6 && 4 * k + 1 < 33) begin
        count++;
        for (int r = 0; r < 8; r++) begin
          board.load_beat(fmask_address(d, 5 * 128 + 4 * k + 1, r), random_beat(state, 80));
        end
      end
    end
    start_pass(2);
    wait_pass();
    if (board.pass_tiles != count) begin
      fail($sformatf("the pass after a held update took %0d tiles, expected %0d", board.pass_tiles, count));
    end

    // a second pass over an eliminated target finds no dirty tile (DR-13)
    start_pass(2);
    wait_pass();
    if (board.pass_tiles != 0) begin
      fail("a pass over an eliminated target found dirty tiles");
    end
    readback_metadata(2'd0, 128);
    check_error_register();
  endtask

  // SINGLE-FRAGMENT TILES
  // The pixel rule on the interface's examples, indices as read with sample 3 first
  task automatic check_pixel_rule();
    logic [11:0] indices[7];
    bit single[7];
    logic [15:0] written;
    logic changed;
    logic [1:0] slot;

    indices = '{12'o0000, 12'o2222, 12'o4444, 12'o7654, 12'o0010, 12'o1411, 12'o0040};
    single = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    foreach (indices[i]) begin
      written = rewrite_pixel({4'ha, indices[i]}, changed, slot);
      if (pixel_single(written) != single[i]) begin
        fail($sformatf("the model judges indices %04o as %0d fragments", indices[i], single[i] ? 2 : 1));
      end
    end
  endtask

  // Single-fragment tiles are written SINGLE in steppings B and B1, unless
  // the pass copied EXPAND_ONLY set in stepping B1.
  function automatic bit writes_single(input bit expand_only);
    return stepping_b && !(stepping_b1 && expand_only);
  endfunction

  // Directed tiles of every lane in scan order, so that each kind follows
  // every other one in some lane. The whole window is CLEARED again.
  task automatic load_directed(input int target, input descriptor_t d, input int columns, input int rows,
                               input tile_kind_t kinds[$], output int single_kinds);
    tile_kind_t kind;
    int index;

    for (int tile_y = 0; tile_y < rows; tile_y++) begin
      for (int lane = 0; lane < 4; lane++) begin
        u_md.push(1'b1, md_address(2'(target), tile_y, lane), {32{STATE_CLEARED}});
      end
    end
    md_settle();
    single_kinds = 0;
    for (int tile_y = 0; tile_y < rows; tile_y++) begin
      for (int tile_x = 0; tile_x < columns; tile_x++) begin
        index = tile_y * (columns / 4) + tile_x / 4 + 3 * (tile_x % 4);
        kind = kinds[index % kinds.size()];
        load_tile(d, tile_y * 128 + tile_x, kind);
        single_kinds += kind_single(kind) ? 1 : 0;
      end
    end
  endtask

  task automatic directed_tiles(input int target, input int columns, input int rows, input tile_kind_t kinds[$],
                                output descriptor_t d, output int singles);
    int single_kinds;

    d = make_descriptor(target, columns, rows, 1'b1, 1'b0);
    program_target(target, d);
    load_directed(target, d, columns, rows, kinds, single_kinds);
    singles = writes_single(1'b0) ? single_kinds : 0;
  endtask

  task automatic test_single();
    descriptor_t d;
    int singles;

    bring_up();
    check_pixel_rule();
    directed_tiles(1, 24, 2, '{TILE_CLEARED, TILE_LAST_ROW, TILE_CLEARED, TILE_FIRST_ROW, TILE_UNIFORM, TILE_LAST_ROW,
                               TILE_FIRST_ROW, TILE_MIXED, TILE_UNIFORM, TILE_CLEARED, TILE_LAST_ROW, TILE_MIXED},
                   d, singles);
    start_pass(1);
    wait_pass();
    expect_states(1, 24, 2, singles);

    // SINGLE is clean to the scanner
    start_pass(1);
    wait_pass();
    if (board.pass_tiles != 0) begin
      fail("a second pass over single-fragment tiles found dirty tiles");
    end
  endtask

  // Tile N-1 waits under color backpressure while the rows of tile N leave
  // the eliminate array (DR-07)
  task automatic test_single_backpressure();
    descriptor_t d;
    int singles;
    int pairs;
    int overlaps;
    int previous;
    int tile;

    bring_up();
    color_stall_row = 6;
    color_stall_cycles = 30;
    directed_tiles(2, 32, 2, '{TILE_CLEARED, TILE_FIRST_ROW, TILE_CLEARED, TILE_LAST_ROW, TILE_UNIFORM,
                               TILE_FIRST_ROW, TILE_FIRST_ROW, TILE_CLEARED, TILE_CLEARED, TILE_UNIFORM,
                               TILE_LAST_ROW, TILE_MIXED, TILE_FIRST_ROW, TILE_UNIFORM, TILE_LAST_ROW, TILE_CLEARED},
                   d, singles);
    start_pass(2);
    wait_pass();
    expect_states(2, 32, 2, singles);

    // Every row of the next tile must have arrived while the stall held a tile
    pairs = 0;
    overlaps = 0;
    for (int lane = 0; lane < 4; lane++) begin
      previous = -1;
      for (int tile_y = 0; tile_y < 2; tile_y++) begin
        for (int tile_x = lane; tile_x < 32; tile_x += 4) begin
          tile = tile_address(2'd2, tile_y * 128 + tile_x);
          if (previous >= 0) begin
            pairs++;
            overlaps += (board.window[tile].last_read + latency_max < board.window[previous].finish) ? 1 : 0;
          end
          previous = tile;
        end
      end
    end
    $display("%0d of %0d tiles were in the tile buffer before the tile ahead of them finished", overlaps, pairs);
    if (overlaps < pairs / 2) begin
      fail($sformatf("only %0d of %0d tiles were in the tile buffer while the tile ahead of them waited", overlaps,
                     pairs));
    end
  endtask

  // EXPAND-ONLY TARGETS (STEPPING B1)
  // Steppings A and B ignore FORMAT[1], so there the same cases expect
  // their own codes and a FORMAT[1] that reads 0.
  task automatic load_expand_tiles(input int target, input descriptor_t d, input int columns, input int rows,
                                   output int single_kinds);
    load_directed(target, d, columns, rows, '{TILE_CLEARED, TILE_LAST_ROW, TILE_UNIFORM, TILE_FIRST_ROW, TILE_MIXED,
                                              TILE_CLEARED}, single_kinds);
  endtask

  task automatic test_expand_only();
    descriptor_t d;
    int single_kinds;
    bit copied;

    bring_up();
    d = make_descriptor(1, 32, 3, 1'b1, 1'b0);

    // set, clear and set again on one target
    for (int pass = 0; pass < 3; pass++) begin
      d.expand_only = pass != 1;
      program_target(1, d);
      reg_expect(format_register(1), format_value(d) & format_mask(), "FORMAT");
      load_expand_tiles(1, d, 32, 3, single_kinds);
      start_pass(1);
      wait_pass();
      expect_states(1, 32, 3, writes_single(d.expand_only) ? single_kinds : 0);
    end

    // FORMAT written while a pass runs, the first time with a refused START
    // after it
    for (int pass = 0; pass < 3; pass++) begin
      copied = d.expand_only;
      load_expand_tiles(1, d, 32, 3, single_kinds);
      start_pass(1);
      d.expand_only = !d.expand_only;
      reg_write(format_register(1), format_value(d));
      reg_expect(format_register(1), format_value(d) & format_mask(), "FORMAT written during a pass");
      if (pass == 0) begin
        reg_write(REG_CTRL, 32'h11);
      end
      if (board.tiles_finished >= board.pass_tiles) begin
        fail("the pass ended before FORMAT was written in it, so the case proves nothing");
      end
      wait_pass();
      expect_states(1, 32, 3, writes_single(copied) ? single_kinds : 0);
    end
    if (board.starts_refused != 1) begin
      fail("the START during the pass was not seen as refused");
    end

    // a FORMAT write back to back with the START reaches the pass
    load_expand_tiles(1, d, 32, 3, single_kinds);
    d.expand_only = !d.expand_only;
    u_ahb.results.delete();
    u_ahb.push(1'b1, format_register(1), format_value(d));
    u_ahb.push(1'b1, REG_CTRL, 32'h11);
    run_queued();
    u_ahb.results.delete();
    if (!board.pass_open) begin
      fail("the START right after a FORMAT write did not open a pass");
    end
    wait_pass();
    expect_states(1, 32, 3, writes_single(d.expand_only) ? single_kinds : 0);
    check_error_register();
    clear_error_register();
  endtask

  // Results of transfers queued to go out in the first fabric cycle after a
  // reset. Reads are compared, writes must be answered OKAY.
  task automatic check_first_transfers(input longint rise_cycle, input logic [31:0] expected[$], input string what);
    if (u_ahb.results.size() != expected.size()) begin
      fail($sformatf("%0d of %0d register accesses after %s completed", u_ahb.results.size(), expected.size(), what));
    end else if (u_ahb.results[0].address_cycle != rise_cycle + 1) begin
      fail($sformatf("the first access after %s had its address phase %0d fabric cycles after the reset, not 1", what,
                     u_ahb.results[0].address_cycle - rise_cycle));
    end
    foreach (u_ahb.results[i]) begin
      if (u_ahb.results[i].resp !== 1'b0) begin
        fail($sformatf("%s of %03h after %s answered ERROR", u_ahb.results[i].write ? "write" : "read",
                       u_ahb.results[i].address, what));
      end else if (!u_ahb.results[i].write && i < expected.size() && u_ahb.results[i].data !== expected[i]) begin
        fail($sformatf("%03h reads %08h in access %0d after %s, expected %08h", u_ahb.results[i].address,
                       u_ahb.results[i].data, i, what, expected[i]));
      end
    end
    u_ahb.results.delete();
  endtask

  task automatic wait_tiles(input int count);
    longint limit;

    limit = cycle + 20000;
    while (board.tiles_finished < count && cycle < limit) begin
      @(posedge core_clk);
    end
    if (board.tiles_finished < count || board.tiles_finished >= board.pass_tiles) begin
      fail($sformatf("the pass finished %0d of %0d tiles, the reset was to fall after %0d", board.tiles_finished,
                     board.pass_tiles, count));
    end
  endtask

  // Each reset alone in mid-pass, with FORMAT accessed in the first fabric
  // cycle after it
  task automatic test_expand_reset();
    descriptor_t d;
    descriptor_t other;
    int single_kinds;
    longint rise_cycle;
    longint limit;

    bring_up();
    other = make_descriptor(1, 4, 1, 1'b0, 1'b0);
    other.expand_only = 1'b1;
    program_target(1, other);
    program_target(3, other);
    d = make_descriptor(2, 64, 4, 1'b1, 1'b0);
    program_target(2, d);
    load_expand_tiles(2, d, 64, 4, single_kinds);
    start_pass(2);
    wait_tiles(16);

    // fabric reset: FORMAT[1] of every target returns to 0, the pass keeps its copy
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    fabric_wait(4);
    u_ahb.results.delete();
    u_ahb.push(1'b0, format_register(2), '0);
    u_ahb.push(1'b1, format_register(2), 32'h3);
    u_ahb.push(1'b0, format_register(2), '0);
    u_ahb.push(1'b0, format_register(1), '0);
    u_ahb.push(1'b0, format_register(3), '0);
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    rise_cycle = u_ahb.fabric_cycle;
    u_ahb.wait_idle();
    check_first_transfers(rise_cycle, '{32'h0, 32'h3, 32'h3 & format_mask(), 32'h0, 32'h0}, "fabric reset");
    limit = cycle + 20000;
    while ((board.pending.num() > 0 || board.open_tiles.size() > 0) && cycle < limit) begin
      @(posedge core_clk);
    end
    wait_pass();
    expect_states(2, 64, 4, writes_single(1'b0) ? single_kinds : 0);
    check_error_register();

    // core reset: FORMAT keeps its value and takes writes, the pass is abandoned
    d.expand_only = 1'b1;
    program_target(2, d);
    load_expand_tiles(2, d, 64, 4, single_kinds);
    start_pass(2);
    wait_tiles(16);
    @(posedge core_clk);
    #(core_half * 0.6);
    board.abandon_pass(cycle);
    core_rst_n = 1'b0;
    reg_expect(format_register(2), 32'h3 & format_mask(), "FORMAT in core reset");
    reg_write(format_register(1), 32'h2);
    reg_expect(format_register(1), 32'h2 & format_mask(), "FORMAT written in core reset");
    @(negedge fabric_clk);
    u_ahb.results.delete();
    u_ahb.push(1'b1, format_register(2), 32'h1);
    u_ahb.push(1'b0, format_register(2), '0);
    u_ahb.push(1'b0, format_register(1), '0);
    @(posedge fabric_clk);
    #0.1;
    core_rst_n = 1'b1;
    rise_cycle = u_ahb.fabric_cycle;
    u_ahb.wait_idle();
    check_first_transfers(rise_cycle, '{32'h1, 32'h1, 32'h2 & format_mask()}, "core reset");
    wait_core_ready();
    check_error_register();
    clear_error_register();

    // the next pass copies FORMAT as written after the reset and finishes the target
    readback_metadata(2'd2, 5);
    start_pass(2);
    wait_pass();
    if (writes_single(1'b0) && model_singles(2'd2, 64, 4) == 0) begin
      fail("the pass after the core reset wrote no SINGLE tile, so it proves nothing");
    end
    check_error_register();
  endtask

  // PENDING WRITES AGAINST ONE CANDIDATE
  // Each lane takes two tiles of its own whose address bits above the lane
  // are each other's inverse, so that a compare bit stuck either way shows.
  function automatic int order_tile(input int lane, input bit inverted);
    int tile_x;
    int tile_y;

    tile_x = inverted ? (9 << 2) | lane : (22 << 2) | lane;
    tile_y = inverted ? 38 : 89;
    return tile_y * 128 + tile_x;
  endfunction

  // One dirty tile alone in a window that just holds it
  task automatic dirty_tile(input logic [1:0] target, input int t, output descriptor_t d);
    int tile_x;

    tile_x = t & 127;
    d = make_descriptor(target, tile_x + 1, (t >> 7) + 1, 1'b0, 1'b0);
    program_target(target, d);
    u_md.push(1'b1, md_address(target, t >> 7, tile_x & 3), 64'(STATE_CLEARED) << (2 * (tile_x >> 2)));
    md_settle();
    for (int r = 0; r < 8; r++) begin
      board.load_beat(fmask_address(d, t, r), random_beat(state, 60));
    end
  endtask

  task automatic readback_tile(input logic [1:0] target, input int t);
    u_md.push(1'b0, md_address(target, t >> 7, t & 3), '0);
    md_settle();
  endtask

  task automatic wait_finished(input int tile, input int limit_cycles, output bit finished);
    longint limit;

    limit = cycle + limit_cycles;
    finished = 1'b0;
    while (!finished && cycle < limit) begin
      @(negedge core_clk);
      finished = board.window.exists(tile) && board.window[tile].start >= board.pass_start &&
                 !board.window[tile].open;
    end
  endtask

  // Writes pending to the 16 tiles one address bit away must not hold the
  // tile. They retire only once it has finished.
  task automatic neighbor_writes(input logic [1:0] target, input int t, output longint finish_offset);
    descriptor_t d;
    int tile;
    bit finished;

    tile = tile_address(target, t);
    dirty_tile(target, t, d);
    for (int b = 0; b < 16; b++) begin
      u_draw.push_command(1'b1, b, tile ^ (1 << b), 0, 0);
    end
    commands_wait();
    start_pass(target);
    wait_finished(tile, 4000, finished);
    finish_offset = finished ? board.window[tile].finish - board.pass_start : 4000;
    if (!finished) begin
      fail($sformatf("lane %0d held tile %04h for writes pending to other tiles", t & 3, tile));
    end
    for (int b = 0; b < 16; b++) begin
      u_draw.push_command(1'b0, b, tile ^ (1 << b), 0);
    end
    commands_wait();
    wait_pass(0);
    readback_tile(target, t);
  endtask

  // A write pending to the tile itself holds it until the retire. A second
  // allocate of that id is a protocol error and leaves the write pending.
  task automatic own_write(input logic [1:0] target, input int t, input int id, input longint hold);
    descriptor_t d;
    int tile;
    bit finished;

    tile = tile_address(target, t);
    dirty_tile(target, t, d);
    u_draw.push_command(1'b1, id, tile, 0, 0);
    commands_wait();
    start_pass(target);
    u_draw.push_command(1'b1, id, tile ^ 4, 0, 0);
    while (cycle < board.pass_start + hold) begin
      @(posedge core_clk);
    end
    u_draw.push_command(1'b0, id, tile, 0);
    commands_wait();
    wait_finished(tile, 4000, finished);
    if (!finished) begin
      fail($sformatf("lane %0d did not finish tile %04h after its write retired", t & 3, tile));
    end
    wait_pass(0);
    readback_tile(target, t);
    if (board.error_expected !== 4'b0100) begin
      fail("the second allocate of a pending id was not seen as a protocol error");
    end
    check_error_register();
    clear_error_register();
  endtask

  // Tiles with no clear sample follow tiles whose last color beat is held in
  // the link, so each finishes behind a done that waits. Once the pass has
  // ended, an allocate to any of its tiles is judged free.
  task automatic finish_order();
    descriptor_t d;
    int singles;

    color_stall_row = 6;
    color_stall_cycles = 40;
    directed_tiles(3, 32, 2, '{TILE_CLEARED, TILE_UNIFORM, TILE_LAST_ROW, TILE_UNIFORM, TILE_MIXED, TILE_UNIFORM},
                   d, singles);
    start_pass(3);
    wait_pass();
    color_stall_cycles = 0;
    core_wait(20);
    for (int tile_y = 0; tile_y < 2; tile_y++) begin
      for (int tile_x = 0; tile_x < 32; tile_x++) begin
        u_draw.push_command(1'b1, tile_x, tile_address(2'd3, tile_y * 128 + tile_x), 0, 0);
      end
      for (int tile_x = 0; tile_x < 32; tile_x++) begin
        u_draw.push_command(1'b0, tile_x, tile_address(2'd3, tile_y * 128 + tile_x), 0);
      end
    end
    draw_settle();
    check_error_register();
  endtask

  task automatic test_tracker_order();
    longint finish_offset;

    bring_up();
    for (int lane = 0; lane < 4; lane++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        neighbor_writes(inverted ? 2'd1 : 2'd2, order_tile(lane, inverted), finish_offset);
        own_write(inverted ? 2'd1 : 2'd2, order_tile(lane, inverted), 16 + lane, finish_offset + 200);
      end
    end
    finish_order();
  endtask

  // RETIRES AND BAD IDS
  task automatic expect_error(input logic [3:0] value, input string what);
    logic [31:0] data;

    draw_settle();
    fabric_wait(20);
    reg_read(REG_ERROR, data);
    if (data !== 32'(value)) begin
      fail($sformatf("ERROR reads %08h after %s, expected %08h", data, what, 32'(value)));
    end
    clear_error_register();
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(core_half * 0.6);
    board.abandon_pass(cycle);
    core_rst_n = 1'b0;
    core_wait(20);
    @(posedge core_clk);
    #(core_half * 0.6);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic test_retire();
    descriptor_t d;
    int tile;
    int other;
    int t;
    bit finished;
    logic [31:0] data;

    bring_up();
    t = 5 * 128 + 6;
    tile = tile_address(2'd1, t);
    other = tile_address(2'd1, t + 1);

    // a retire of an idle id and of ids out of range
    u_draw.push_command(1'b0, 5, tile, 0);
    expect_error(4'b0100, "a retire of an idle id");
    u_draw.push_command(1'b0, entries, tile, 0);
    expect_error(4'b0100, $sformatf("a retire of id %0d", entries));
    u_draw.push_command(1'b0, 127, tile, 0);
    expect_error(4'b0100, "a retire of id 127");
    u_draw.push_command(1'b1, 127, tile, 0, 0);
    expect_error(4'b0100, "an allocate of id 127");

    // Allocates and retires back to back, so that the tracker records one id
    // and clears another in the same cycle. Each retire follows the answer
    // to its own allocate, as the draw pipeline does.
    u_draw.push_command(1'b1, 7, tile, 0, 0);
    commands_wait();
    u_draw.push_command(1'b1, 8, tile, 0, 0);
    u_draw.push_command(1'b0, 7, tile, 0);
    u_draw.push_command(1'b1, 7, tile, 0, 0);
    u_draw.push_command(1'b0, 8, tile, 0);
    u_draw.push_command(1'b1, 8, other, 0, 0);
    u_draw.push_command(1'b0, 7, tile, 0);
    u_draw.push_command(1'b1, 9, tile, 0, 0);
    u_draw.push_command(1'b0, 8, other, 0);
    expect_error(4'b0000, "allocates and retires back to back");
    u_draw.push_command(1'b1, 7, tile, 0, 0);
    commands_wait();
    u_draw.push_command(1'b0, 7, tile, 0);
    u_draw.push_command(1'b0, 7, tile, 0);
    expect_error(4'b0100, "a second retire right after the first");

    // id 9 still holds the tile, a bad retire and a bad allocate leave it
    d = make_descriptor(1, 8, 6, 1'b0, 1'b0);
    program_target(1, d);
    u_md.push(1'b1, md_address(2'd1, 5, 2), {60'h0, STATE_CLEARED, 2'b00});
    u_md.push(1'b1, md_address(2'd1, 5, 3), {60'h0, STATE_CLEARED, 2'b00});
    md_settle();
    for (int r = 0; r < 8; r++) begin
      board.load_beat(fmask_address(d, t, r), random_beat(state, 60));
      board.load_beat(fmask_address(d, t + 1, r), random_beat(state, 60));
    end
    start_pass(1);
    u_draw.push_command(1'b0, 10, tile, 0);
    u_draw.push_command(1'b1, 9, other, 0, 0);
    u_draw.push_command(1'b0, 126, tile, 0);
    wait_finished(other, 4000, finished);
    if (!finished) begin
      fail($sformatf("tile %04h was held by a bad allocate", other));
    end
    core_wait(200);
    u_draw.push_command(1'b0, 9, tile, 0);
    wait_finished(tile, 4000, finished);
    if (!finished) begin
      fail($sformatf("tile %04h was not finished after write id 9 retired", tile));
    end
    wait_pass(0);
    readback_tile(2'd1, t);
    expect_error(4'b0100, "bad ids during a pass");

    // A core reset forgets every pending write. An allocate waiting across
    // the reset goes out in the first cycle with pw_ready high and finds its
    // id idle.
    u_draw.push_command(1'b1, 11, tile, 0, 0);
    commands_wait();
    core_reset_pulse();
    u_draw.push_command(1'b0, 11, tile, 0);
    expect_error(4'b0100, "a retire of an id allocated before a core reset");
    u_draw.push_command(1'b1, 12, tile, 0, 0);
    commands_wait();
    u_draw.push_command(1'b1, 12, tile, cycle + 4, 0);
    core_reset_pulse();
    commands_wait();
    if (u_draw.first_transfer != u_draw.ready_cycle) begin
      fail($sformatf("the allocate waiting since core reset was transferred in cycle %0d, pw_ready rose in cycle %0d",
                     u_draw.first_transfer, u_draw.ready_cycle));
    end
    u_draw.push_command(1'b0, 12, tile, 0);
    expect_error(4'b0000, "an allocate of an id allocated before a core reset");

    // every fabric register in the first transfers after a fabric reset
    for (int target = 0; target < 4; target++) begin
      for (int index = 0; index < 7; index++) begin
        u_ahb.push(1'b1, 12'h100 + 12'(32 * target + 4 * index), next_random(state) | 32'h1);
      end
    end
    u_ahb.push(1'b1, REG_CTRL, 32'h20);
    run_queued();
    u_ahb.results.delete();
    u_draw.push_command(1'b0, 13, tile, 0);
    draw_settle();
    fabric_wait(20);
    reg_expect(REG_ERROR, 32'h4, "ERROR before the fabric reset");
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    fabric_wait(4);
    u_ahb.push(1'b0, REG_ID, '0);
    u_ahb.push(1'b0, REG_CTRL, '0);
    u_ahb.push(1'b0, REG_ERROR, '0);
    for (int address = 12'h100; address < 12'h180; address += 4) begin
      u_ahb.push(1'b0, 12'(address), '0);
    end
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    u_ahb.wait_idle();
    foreach (u_ahb.results[i]) begin
      data = (i == 0) ? id_value() : 32'h0;
      if (u_ahb.results[i].resp !== 1'b0 || u_ahb.results[i].data !== data) begin
        fail($sformatf("register %03h reads %08h in transfer %0d after fabric reset, expected %08h",
                       u_ahb.results[i].address, u_ahb.results[i].data, i, data));
      end
    end
    if (u_ahb.results.size() != 35) begin
      fail($sformatf("%0d of 35 register reads after fabric reset completed", u_ahb.results.size()));
    end
    u_ahb.results.delete();
    check_error_register();
  endtask

  // A RETIRE THAT MEETS ITS OWN ALLOCATE
  // The retire is transferred one or two cycles after the allocate of its
  // id, before the answer.
  task automatic test_early_retire();
    descriptor_t d;
    int t;
    int tile;
    int id;
    int early;
    bit finished;
    longint at;

    bring_up();
    latency_min = 2;
    latency_max = 2;
    t = 2 * 128 + 9;
    tile = tile_address(2'd0, t);
    id = entries - 1;

    // answered not busy: the retire clears the write, so the tile is not held
    for (int gap = 1; gap <= 2; gap++) begin
      early = u_draw.early_retires;
      at = cycle + 8;
      u_draw.push_command(1'b1, id, tile, at, 0);
      u_draw.push_command(1'b0, id, tile, at + gap);
      commands_wait();
      if (u_draw.early_retires != early + 1 || u_draw.early_gap != gap) begin
        fail($sformatf("the retire was not transferred in cycle %0d after its own allocate", gap));
      end
      expect_error(4'b0000, $sformatf("a retire in cycle %0d after its own allocate, answered not busy", gap));
      dirty_tile(2'd0, t, d);
      start_pass(0);
      wait_finished(tile, 2000, finished);
      if (!finished) begin
        fail($sformatf("tile %04h was held by a write retired in cycle %0d after its allocate", tile, gap));
      end
      wait_pass(0);
      readback_tile(2'd0, t);
    end

    // answered busy: the id is idle when the retire is judged
    for (int gap = 1; gap <= 2; gap++) begin
      dirty_tile(2'd0, t, d);
      start_pass(0);
      wait_read(tile, at);
      early = u_draw.early_retires;
      u_draw.push_command(1'b1, id, tile, at + 2, 1);
      u_draw.push_command(1'b0, id, tile, at + 2 + gap);
      commands_wait();
      if (u_draw.early_retires != early + 1 || u_draw.early_gap != gap) begin
        fail($sformatf("the retire was not transferred in cycle %0d after its own refused allocate", gap));
      end
      wait_pass(0);
      readback_tile(2'd0, t);
      settle_raw(id, tile);
      expect_error(4'b0100, $sformatf("a retire in cycle %0d after its own allocate, answered busy", gap));
    end
    check_refused();
  endtask

  // MIXED TRAFFIC
  task automatic test_mixed();
    bring_up();
    draw_rate_pct = 25;
    random_passes(6, 1'b1, 1'b1, 1'b1);
    check_error_register();
  endtask

  // MAIN
  function automatic void split_names(input string list, output string names[$]);
    int start;

    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    int seed_value;
    string names[$];

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("stepping=%s", stepping)) begin
      stepping = "a";
    end
    stepping_b = stepping == "b" || stepping == "b1";
    stepping_b1 = stepping == "b1";
    if (stepping != "a" && !stepping_b) begin
      fail($sformatf("no stepping named %s", stepping));
    end
    seed = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed_value) << 17) ^ 64'(seed_value);
    state = seed ^ 64'h0123_4567_89ab_cdef;
    $display("test %s seed %0d stepping %s", test_name, seed_value, stepping);

    // A run can take several tests, separated by commas, one after the other
    split_names(test_name, names);
    foreach (names[i]) begin
      if (i > 0) begin
        board.abandon_pass(cycle);
        default_knobs();
      end
      case (names[i])
        "workload": test_workload(1'b0);
        "all_dirty_expand_only": test_workload(1'b1);
        "partial": test_partial();
        "draws": test_draws();
        "end_stall": test_end_stall();
        "collide": test_collide();
        "ahb": test_ahb();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "fabric_reset_ready": test_fabric_reset_ready();
        "fabric_reset_start": test_fabric_reset_start();
        "metadata": test_metadata();
        "mixed": test_mixed();
        "single": test_single();
        "single_backpressure": test_single_backpressure();
        "tracker_order": test_tracker_order();
        "retire": test_retire();
        "early_retire": test_early_retire();
        "expand_only": test_expand_only();
        "expand_reset": test_expand_reset();
        default: fail($sformatf("no test named %s", names[i]));
      endcase
    end

    core_wait(20);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
