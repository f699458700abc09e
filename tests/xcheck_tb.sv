`timescale 1ns/1ps
module fce_xcheck_tb;

  localparam int LANES = 4;
  localparam int RESET_FABRIC_CYCLES = 20;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int PASS_TILES = 4;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  // PORTS
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         cc_rd_valid [LANES];
  logic [31:0]  cc_rd_addr [LANES];
  logic         cc_rdata_valid [LANES];
  logic         cc_rdata_ready [LANES];
  logic         cc_wb_valid [LANES];
  logic [31:0]  cc_wb_addr [LANES];
  logic [127:0] cc_wb_data [LANES];
  logic         cc_col_valid [LANES];
  logic [31:0]  cc_col_addr [LANES];
  logic [511:0] cc_col_data [LANES];
  logic [15:0]  cc_col_slot [LANES];
  logic [7:0]   cc_col_mask [LANES];
  logic [15:0]  cc_col_stride [LANES];
  logic         cc_col_format [LANES];

  logic         pw_valid = 1'b0;
  logic [23:0]  pw_data = '0;
  logic         pw_ready;
  logic         pw_resp_valid;
  logic         pw_resp_busy;

  logic         md_valid = 1'b0;
  logic         md_write = 1'b0;
  logic [10:0]  md_addr = '0;
  logic [63:0]  md_data = '0;
  logic         md_ready;
  logic         md_rvalid;
  logic [63:0]  md_rdata;

  logic [23:0]  scan_out;

  // A lone slave sees its own ready as the bus ready
  assign ahb_hready = ahb_hreadyout;

  // A pixel whose four samples all name the clear slot
  localparam logic [127:0] CLEAR_ROW = {8{16'h0924}};

  fce_top dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .cc0_rd_valid    (cc_rd_valid[0]),
    .cc0_rd_ready    (1'b1),
    .cc0_rd_addr     (cc_rd_addr[0]),
    .cc0_rdata_valid (cc_rdata_valid[0]),
    .cc0_rdata_ready (cc_rdata_ready[0]),
    .cc0_rdata       (CLEAR_ROW),
    .cc0_wb_valid    (cc_wb_valid[0]),
    .cc0_wb_ready    (1'b1),
    .cc0_wb_addr     (cc_wb_addr[0]),
    .cc0_wb_data     (cc_wb_data[0]),
    .cc0_col_valid   (cc_col_valid[0]),
    .cc0_col_ready   (1'b1),
    .cc0_col_addr    (cc_col_addr[0]),
    .cc0_col_data    (cc_col_data[0]),
    .cc0_col_slot    (cc_col_slot[0]),
    .cc0_col_mask    (cc_col_mask[0]),
    .cc0_col_stride  (cc_col_stride[0]),
    .cc0_col_format  (cc_col_format[0]),
    .cc1_rd_valid    (cc_rd_valid[1]),
    .cc1_rd_ready    (1'b1),
    .cc1_rd_addr     (cc_rd_addr[1]),
    .cc1_rdata_valid (cc_rdata_valid[1]),
    .cc1_rdata_ready (cc_rdata_ready[1]),
    .cc1_rdata       (CLEAR_ROW),
    .cc1_wb_valid    (cc_wb_valid[1]),
    .cc1_wb_ready    (1'b1),
    .cc1_wb_addr     (cc_wb_addr[1]),
    .cc1_wb_data     (cc_wb_data[1]),
    .cc1_col_valid   (cc_col_valid[1]),
    .cc1_col_ready   (1'b1),
    .cc1_col_addr    (cc_col_addr[1]),
    .cc1_col_data    (cc_col_data[1]),
    .cc1_col_slot    (cc_col_slot[1]),
    .cc1_col_mask    (cc_col_mask[1]),
    .cc1_col_stride  (cc_col_stride[1]),
    .cc1_col_format  (cc_col_format[1]),
    .cc2_rd_valid    (cc_rd_valid[2]),
    .cc2_rd_ready    (1'b1),
    .cc2_rd_addr     (cc_rd_addr[2]),
    .cc2_rdata_valid (cc_rdata_valid[2]),
    .cc2_rdata_ready (cc_rdata_ready[2]),
    .cc2_rdata       (CLEAR_ROW),
    .cc2_wb_valid    (cc_wb_valid[2]),
    .cc2_wb_ready    (1'b1),
    .cc2_wb_addr     (cc_wb_addr[2]),
    .cc2_wb_data     (cc_wb_data[2]),
    .cc2_col_valid   (cc_col_valid[2]),
    .cc2_col_ready   (1'b1),
    .cc2_col_addr    (cc_col_addr[2]),
    .cc2_col_data    (cc_col_data[2]),
    .cc2_col_slot    (cc_col_slot[2]),
    .cc2_col_mask    (cc_col_mask[2]),
    .cc2_col_stride  (cc_col_stride[2]),
    .cc2_col_format  (cc_col_format[2]),
    .cc3_rd_valid    (cc_rd_valid[3]),
    .cc3_rd_ready    (1'b1),
    .cc3_rd_addr     (cc_rd_addr[3]),
    .cc3_rdata_valid (cc_rdata_valid[3]),
    .cc3_rdata_ready (cc_rdata_ready[3]),
    .cc3_rdata       (CLEAR_ROW),
    .cc3_wb_valid    (cc_wb_valid[3]),
    .cc3_wb_ready    (1'b1),
    .cc3_wb_addr     (cc_wb_addr[3]),
    .cc3_wb_data     (cc_wb_data[3]),
    .cc3_col_valid   (cc_col_valid[3]),
    .cc3_col_ready   (1'b1),
    .cc3_col_addr    (cc_col_addr[3]),
    .cc3_col_data    (cc_col_data[3]),
    .cc3_col_slot    (cc_col_slot[3]),
    .cc3_col_mask    (cc_col_mask[3]),
    .cc3_col_stride  (cc_col_stride[3]),
    .cc3_col_format  (cc_col_format[3]),
    .pw_valid        (pw_valid),
    .pw_ready        (pw_ready),
    .pw_data         (pw_data),
    .pw_resp_valid   (pw_resp_valid),
    .pw_resp_busy    (pw_resp_busy),
    .md_valid        (md_valid),
    .md_ready        (md_ready),
    .md_write        (md_write),
    .md_addr         (md_addr),
    .md_data         (md_data),
    .md_rvalid       (md_rvalid),
    .md_rdata        (md_rdata)
  );

  // UNKNOWN CONTROL OUTPUTS
  bit checking_core = 1'b0;
  bit checking_fabric = 1'b0;
  int unknowns = 0;
  int core_checks = 0;
  int fabric_checks = 0;

  function automatic void unknown(input string name);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("XCHECK FAIL: %s unknown at %0.1f ns", name, $realtime);
    end
  endfunction

  task automatic check_core();
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(cc_rd_valid[lane])) unknown($sformatf("cc%0d_rd_valid", lane));
      if ($isunknown(cc_rdata_ready[lane])) unknown($sformatf("cc%0d_rdata_ready", lane));
      if ($isunknown(cc_wb_valid[lane])) unknown($sformatf("cc%0d_wb_valid", lane));
      if ($isunknown(cc_col_valid[lane])) unknown($sformatf("cc%0d_col_valid", lane));
      if (cc_rd_valid[lane] === 1'b1 && $isunknown(cc_rd_addr[lane])) unknown($sformatf("cc%0d_rd_addr", lane));
      if (cc_wb_valid[lane] === 1'b1 && $isunknown({cc_wb_addr[lane], cc_wb_data[lane]})) begin
        unknown($sformatf("cc%0d_wb_addr or cc%0d_wb_data", lane, lane));
      end
      if (cc_col_valid[lane] === 1'b1 && $isunknown({cc_col_addr[lane], cc_col_data[lane], cc_col_slot[lane],
                                                     cc_col_mask[lane], cc_col_stride[lane], cc_col_format[lane]})) begin
        unknown($sformatf("a data field of cc%0d_col", lane));
      end
    end
    if ($isunknown(pw_ready)) unknown("pw_ready");
    if ($isunknown(pw_resp_valid)) unknown("pw_resp_valid");
    if ($isunknown(pw_resp_busy)) unknown("pw_resp_busy");
    if ($isunknown(md_ready)) unknown("md_ready");
    if ($isunknown(md_rvalid)) unknown("md_rvalid");
    if (md_rvalid === 1'b1 && $isunknown(md_rdata)) unknown("md_rdata");
  endtask

  task automatic check_fabric();
    if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout");
    if ($isunknown(ahb_hresp)) unknown("ahb_hresp");
  endtask

  always @(core_clk) begin
    if (checking_core) begin
      check_core();
      core_checks++;
    end
  end

  always @(fabric_clk) begin
    if (checking_fabric) begin
      check_fabric();
      fabric_checks++;
    end
  end

  // COLOR CACHE
  // Every lane's read requests are answered in order, one beat a cycle,
  // with rows whose samples all name the clear slot
  int requested [LANES];
  int answered [LANES];
  int write_backs = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      requested[lane] = 0;
      answered[lane] = 0;
      cc_rdata_valid[lane] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (cc_rdata_valid[lane] && cc_rdata_ready[lane] === 1'b1) answered[lane]++;
      if (cc_rd_valid[lane] === 1'b1) requested[lane]++;
      if (cc_wb_valid[lane] === 1'b1) write_backs++;
    end
  end

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      cc_rdata_valid[lane] <= answered[lane] < requested[lane];
    end
  end

  // AHB-LITE MASTER
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    value = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      $display("XCHECK FAIL: access to 0x%03h ended with HRESP %b", address, ahb_hresp);
      unknowns++;
    end
    if (!write && $isunknown(value)) unknown($sformatf("ahb_hrdata of 0x%03h", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb(1'b1, address, data, ignored);
  endtask

  task automatic wait_not_busy(input int limit);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      ahb(1'b0, 12'h008, '0, status);
      if (status[0] === 1'b0) return;
    end
    $display("XCHECK FAIL: STATUS.BUSY still reads 1 after %0d reads", limit);
    $fatal(1, "XCHECK FAIL");
  endtask

  // METADATA AND PENDING-WRITE REQUESTS
  task automatic metadata(input bit write, input logic [10:0] address, input logic [63:0] data);
    @(negedge core_clk);
    md_valid = 1'b1;
    md_write = write;
    md_addr = address;
    md_data = data;
    do @(posedge core_clk); while (md_ready !== 1'b1);
    @(negedge core_clk);
    md_valid = 1'b0;
  endtask

  task automatic pending_write(input bit allocate, input logic [6:0] id, input logic [15:0] tile);
    @(negedge core_clk);
    pw_valid = 1'b1;
    pw_data = {allocate, id, tile};
    do @(posedge core_clk); while (pw_ready !== 1'b1);
    @(negedge core_clk);
    pw_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    // Both resets act within four cycles of their own clock
    repeat (6) @(posedge fabric_clk);
    checking_core = 1'b1;
    checking_fabric = 1'b1;
    repeat (RESET_FABRIC_CYCLES - 6) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Idle inputs
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    if (pw_ready !== 1'b1 || md_ready !== 1'b1) begin
      $display("XCHECK FAIL: pw_ready %b and md_ready %b after %0d idle cycles", pw_ready, md_ready, IDLE_CORE_CYCLES);
      unknowns++;
    end

    // One tile a lane in row 0 of target 0
    write_register(12'h100, 32'h1111_2222);
    write_register(12'h104, 32'h3333_4444);
    write_register(12'h108, 32'h0001_0000);
    write_register(12'h10C, 32'h0100_0000);
    write_register(12'h110, 32'h0000_0010);
    write_register(12'h114, {8'd0, 8'd1, 8'd0, 8'(PASS_TILES)});
    write_register(12'h118, 32'h0000_0001);
    for (int lane = 0; lane < LANES; lane++) begin
      metadata(1'b1, {2'd0, 7'd0, 2'(lane)}, 64'h1);
    end
    metadata(1'b0, 11'd0, '0);
    pending_write(1'b1, 7'd3, {2'd1, 7'd5, 7'd9});
    pending_write(1'b0, 7'd3, {2'd1, 7'd5, 7'd9});

    wait_not_busy(64);
    write_register(12'h004, 32'h0000_0001);
    wait_not_busy(400);
    if (write_backs != 8 * PASS_TILES) begin
      $display("XCHECK FAIL: %0d write-back beats, not %0d", write_backs, 8 * PASS_TILES);
      unknowns++;
    end

    repeat (50) @(posedge core_clk);
    $display("XCHECK checked %0d core and %0d fabric edges, %0d write-back beats, %0d ns",
             core_checks, fabric_checks, write_backs, $time);
    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown or wrong outputs", unknowns);
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: no end after 100 us");
    $fatal(1, "XCHECK FAIL");
  end

endmodule
