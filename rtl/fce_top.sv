// Top level of the fast-clear eliminator of one render backend.
module fce_top (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // COLOR-CACHE LINK 0
  output logic         cc0_rd_valid,
  input  logic         cc0_rd_ready,
  output logic [31:0]  cc0_rd_addr,
  input  logic         cc0_rdata_valid,
  output logic         cc0_rdata_ready,
  input  logic [127:0] cc0_rdata,
  output logic         cc0_wb_valid,
  input  logic         cc0_wb_ready,
  output logic [31:0]  cc0_wb_addr,
  output logic [127:0] cc0_wb_data,
  output logic         cc0_col_valid,
  input  logic         cc0_col_ready,
  output logic [31:0]  cc0_col_addr,
  output logic [511:0] cc0_col_data,
  output logic [15:0]  cc0_col_slot,
  output logic [7:0]   cc0_col_mask,
  output logic [15:0]  cc0_col_stride,
  output logic         cc0_col_format,

  // COLOR-CACHE LINK 1
  output logic         cc1_rd_valid,
  input  logic         cc1_rd_ready,
  output logic [31:0]  cc1_rd_addr,
  input  logic         cc1_rdata_valid,
  output logic         cc1_rdata_ready,
  input  logic [127:0] cc1_rdata,
  output logic         cc1_wb_valid,
  input  logic         cc1_wb_ready,
  output logic [31:0]  cc1_wb_addr,
  output logic [127:0] cc1_wb_data,
  output logic         cc1_col_valid,
  input  logic         cc1_col_ready,
  output logic [31:0]  cc1_col_addr,
  output logic [511:0] cc1_col_data,
  output logic [15:0]  cc1_col_slot,
  output logic [7:0]   cc1_col_mask,
  output logic [15:0]  cc1_col_stride,
  output logic         cc1_col_format,

  // COLOR-CACHE LINK 2
  output logic         cc2_rd_valid,
  input  logic         cc2_rd_ready,
  output logic [31:0]  cc2_rd_addr,
  input  logic         cc2_rdata_valid,
  output logic         cc2_rdata_ready,
  input  logic [127:0] cc2_rdata,
  output logic         cc2_wb_valid,
  input  logic         cc2_wb_ready,
  output logic [31:0]  cc2_wb_addr,
  output logic [127:0] cc2_wb_data,
  output logic         cc2_col_valid,
  input  logic         cc2_col_ready,
  output logic [31:0]  cc2_col_addr,
  output logic [511:0] cc2_col_data,
  output logic [15:0]  cc2_col_slot,
  output logic [7:0]   cc2_col_mask,
  output logic [15:0]  cc2_col_stride,
  output logic         cc2_col_format,

  // COLOR-CACHE LINK 3
  output logic         cc3_rd_valid,
  input  logic         cc3_rd_ready,
  output logic [31:0]  cc3_rd_addr,
  input  logic         cc3_rdata_valid,
  output logic         cc3_rdata_ready,
  input  logic [127:0] cc3_rdata,
  output logic         cc3_wb_valid,
  input  logic         cc3_wb_ready,
  output logic [31:0]  cc3_wb_addr,
  output logic [127:0] cc3_wb_data,
  output logic         cc3_col_valid,
  input  logic         cc3_col_ready,
  output logic [31:0]  cc3_col_addr,
  output logic [511:0] cc3_col_data,
  output logic [15:0]  cc3_col_slot,
  output logic [7:0]   cc3_col_mask,
  output logic [15:0]  cc3_col_stride,
  output logic         cc3_col_format,

  // PENDING-WRITE STREAM
  input  logic         pw_valid,
  output logic         pw_ready,
  input  logic [23:0]  pw_data,
  output logic         pw_resp_valid,
  output logic         pw_resp_busy,

  // METADATA UPDATE PORT
  input  logic         md_valid,
  output logic         md_ready,
  input  logic         md_write,
  input  logic [10:0]  md_addr,
  input  logic [63:0]  md_data,
  output logic         md_rvalid,
  output logic [63:0]  md_rdata
);

  // RESETS
  logic [3:0] lane_rst_n;
  logic       order_rst_n;
  logic       core_logic_rst_n;
  logic       fabric_logic_rst_n;
  logic       core_launch_rst_n;
  logic       fabric_launch_rst_n;
  logic       core_in_reset;

  top_reset u_reset (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .test_mode           (test_mode),
    .lane_rst_n          (lane_rst_n),
    .order_rst_n         (order_rst_n),
    .core_logic_rst_n    (core_logic_rst_n),
    .fabric_logic_rst_n  (fabric_logic_rst_n),
    .core_launch_rst_n   (core_launch_rst_n),
    .fabric_launch_rst_n (fabric_launch_rst_n),
    .core_in_reset       (core_in_reset)
  );

  // AHB-LITE SLAVE
  logic        write_valid;
  logic        write_strobe;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic        ctrl_error;

  top_ahb_slave u_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_logic_rst_n),
    .reset_pin_n   (fabric_rst_n),
    .core_in_reset (core_in_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .write_valid   (write_valid),
    .write_strobe  (write_strobe),
    .write_index   (write_index),
    .write_data    (write_data),
    .read_index    (read_index),
    .read_data     (read_data),
    .ctrl_error    (ctrl_error)
  );

  // REGISTER BANK
  logic        start_request;
  logic        start_ack;
  logic [1:0]  held_target;
  logic [63:0] held_clear_color;
  logic [31:0] held_fmask_base;
  logic [31:0] held_color_base;
  logic [15:0] held_slot_stride;
  logic [7:0]  held_width;
  logic [7:0]  held_height;
  logic        held_format;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic        snapshot_running;
  logic [1:0]  snapshot_target;
  logic        snapshot_taken;
  logic        snapshot_start_refused;
  logic        snapshot_pw_error;
  logic [31:0] snapshot_tiles;
  logic [31:0] snapshot_pixels;
  logic [31:0] snapshot_cycles;
  logic [31:0] snapshot_refused;

  top_registers u_registers (
    .clk                    (fabric_clk),
    .rst_n                  (fabric_logic_rst_n),
    .launch_rst_n           (fabric_launch_rst_n),
    .scan_en                (scan_en),
    .core_in_reset          (core_in_reset),
    .write_valid            (write_valid),
    .write_strobe           (write_strobe),
    .write_index            (write_index),
    .write_data             (write_data),
    .read_index             (read_index),
    .read_data              (read_data),
    .ctrl_error             (ctrl_error),
    .start_request          (start_request),
    .start_ack              (start_ack),
    .held_target            (held_target),
    .held_clear_color       (held_clear_color),
    .held_fmask_base        (held_fmask_base),
    .held_color_base        (held_color_base),
    .held_slot_stride       (held_slot_stride),
    .held_width             (held_width),
    .held_height            (held_height),
    .held_format            (held_format),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .snapshot_running       (snapshot_running),
    .snapshot_target        (snapshot_target),
    .snapshot_taken         (snapshot_taken),
    .snapshot_start_refused (snapshot_start_refused),
    .snapshot_pw_error      (snapshot_pw_error),
    .snapshot_tiles         (snapshot_tiles),
    .snapshot_pixels        (snapshot_pixels),
    .snapshot_cycles        (snapshot_cycles),
    .snapshot_refused       (snapshot_refused)
  );

  // PASS CONTROL
  logic        pass_start;
  logic [1:0]  cfg_target;
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic        cfg_format;
  logic [31:0] cfg_fmask_base;
  logic [31:0] cfg_color_base;
  logic [15:0] cfg_slot_stride;
  logic [63:0] cfg_clear_color;
  logic [3:0]  pass_done;
  logic [3:0]  stat_tile;
  logic [15:0] stat_pixels;
  logic        stat_refused;
  logic        err_pw;
  logic        md_drain;
  logic        md_hold;
  logic        md_idle;

  top_pass_control u_pass (
    .clk                    (core_clk),
    .rst_n                  (core_logic_rst_n),
    .launch_rst_n           (core_launch_rst_n),
    .scan_en                (scan_en),
    .start_request          (start_request),
    .start_ack              (start_ack),
    .held_target            (held_target),
    .held_clear_color       (held_clear_color),
    .held_fmask_base        (held_fmask_base),
    .held_color_base        (held_color_base),
    .held_slot_stride       (held_slot_stride),
    .held_width             (held_width),
    .held_height            (held_height),
    .held_format            (held_format),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .snapshot_running       (snapshot_running),
    .snapshot_target        (snapshot_target),
    .snapshot_taken         (snapshot_taken),
    .snapshot_start_refused (snapshot_start_refused),
    .snapshot_pw_error      (snapshot_pw_error),
    .snapshot_tiles         (snapshot_tiles),
    .snapshot_pixels        (snapshot_pixels),
    .snapshot_cycles        (snapshot_cycles),
    .snapshot_refused       (snapshot_refused),
    .pass_start             (pass_start),
    .cfg_target             (cfg_target),
    .cfg_width              (cfg_width),
    .cfg_height             (cfg_height),
    .cfg_format             (cfg_format),
    .cfg_fmask_base         (cfg_fmask_base),
    .cfg_color_base         (cfg_color_base),
    .cfg_slot_stride        (cfg_slot_stride),
    .cfg_clear_color        (cfg_clear_color),
    .pass_done              (pass_done),
    .stat_tile              (stat_tile),
    .stat_pixels            (stat_pixels),
    .stat_refused           (stat_refused),
    .err_pw                 (err_pw),
    .md_drain               (md_drain),
    .md_hold                (md_hold),
    .md_idle                (md_idle)
  );

  // METADATA ROUTER
  logic [3:0]   lane_md_valid;
  logic         lane_md_write;
  logic [8:0]   lane_md_row;
  logic [63:0]  lane_md_data;
  logic [3:0]   lane_md_credit;
  logic [3:0]   lane_md_rvalid;
  logic [255:0] lane_md_rdata;

  top_md_router u_md (
    .clk            (core_clk),
    .rst_n          (core_logic_rst_n),
    .scan_en        (scan_en),
    .md_valid       (md_valid),
    .md_ready       (md_ready),
    .md_write       (md_write),
    .md_addr        (md_addr),
    .md_data        (md_data),
    .md_rvalid      (md_rvalid),
    .md_rdata       (md_rdata),
    .drain          (md_drain),
    .hold           (md_hold),
    .hold_target    (cfg_target),
    .idle           (md_idle),
    .lane_md_valid  (lane_md_valid),
    .lane_md_write  (lane_md_write),
    .lane_md_row    (lane_md_row),
    .lane_md_data   (lane_md_data),
    .lane_md_credit (lane_md_credit),
    .lane_md_rvalid (lane_md_rvalid),
    .lane_md_rdata  (lane_md_rdata)
  );

  // TRACKER LINKS
  logic [3:0]  lane_cand_valid;
  logic [63:0] lane_cand_tile;
  logic [19:0] lane_cand_slot;
  logic [3:0]  order_cand_valid;
  logic [63:0] order_cand_tile;
  logic [19:0] order_cand_slot;
  logic [3:0]  order_grant_valid;
  logic [19:0] order_grant_slot;
  logic [3:0]  lane_grant_valid;
  logic [19:0] lane_grant_slot;
  logic [3:0]  lane_done_valid;
  logic [19:0] lane_done_slot;
  logic [3:0]  order_done_valid;
  logic [19:0] order_done_slot;

  top_link_stage u_link (
    .clk               (core_clk),
    .rst_n             (core_logic_rst_n),
    .lane_cand_valid   (lane_cand_valid),
    .lane_cand_tile    (lane_cand_tile),
    .lane_cand_slot    (lane_cand_slot),
    .order_cand_valid  (order_cand_valid),
    .order_cand_tile   (order_cand_tile),
    .order_cand_slot   (order_cand_slot),
    .order_grant_valid (order_grant_valid),
    .order_grant_slot  (order_grant_slot),
    .lane_grant_valid  (lane_grant_valid),
    .lane_grant_slot   (lane_grant_slot),
    .lane_done_valid   (lane_done_valid),
    .lane_done_slot    (lane_done_slot),
    .order_done_valid  (order_done_valid),
    .order_done_slot   (order_done_slot)
  );

  // LANES
  fce_lane u_lane0 (
    .core_clk        (core_clk),
    .rst_n           (lane_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .lane_id         (2'd0),
    .pass_start      (pass_start),
    .cfg_target      (cfg_target),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_format      (cfg_format),
    .cfg_fmask_base  (cfg_fmask_base),
    .cfg_color_base  (cfg_color_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_clear_color (cfg_clear_color),
    .pass_done       (pass_done[0]),
    .md_valid        (lane_md_valid[0]),
    .md_write        (lane_md_write),
    .md_row          (lane_md_row),
    .md_data         (lane_md_data),
    .md_credit       (lane_md_credit[0]),
    .md_rvalid       (lane_md_rvalid[0]),
    .md_rdata        (lane_md_rdata[63:0]),
    .cand_valid      (lane_cand_valid[0]),
    .cand_tile       (lane_cand_tile[15:0]),
    .cand_slot       (lane_cand_slot[4:0]),
    .grant_valid     (lane_grant_valid[0]),
    .grant_slot      (lane_grant_slot[4:0]),
    .done_valid      (lane_done_valid[0]),
    .done_slot       (lane_done_slot[4:0]),
    .stat_tile       (stat_tile[0]),
    .stat_pixels     (stat_pixels[3:0]),
    .cc_rd_valid     (cc0_rd_valid),
    .cc_rd_ready     (cc0_rd_ready),
    .cc_rd_addr      (cc0_rd_addr),
    .cc_rdata_valid  (cc0_rdata_valid),
    .cc_rdata_ready  (cc0_rdata_ready),
    .cc_rdata        (cc0_rdata),
    .cc_wb_valid     (cc0_wb_valid),
    .cc_wb_ready     (cc0_wb_ready),
    .cc_wb_addr      (cc0_wb_addr),
    .cc_wb_data      (cc0_wb_data),
    .cc_col_valid    (cc0_col_valid),
    .cc_col_ready    (cc0_col_ready),
    .cc_col_addr     (cc0_col_addr),
    .cc_col_data     (cc0_col_data),
    .cc_col_slot     (cc0_col_slot),
    .cc_col_mask     (cc0_col_mask),
    .cc_col_stride   (cc0_col_stride),
    .cc_col_format   (cc0_col_format)
  );

  fce_lane u_lane1 (
    .core_clk        (core_clk),
    .rst_n           (lane_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .lane_id         (2'd1),
    .pass_start      (pass_start),
    .cfg_target      (cfg_target),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_format      (cfg_format),
    .cfg_fmask_base  (cfg_fmask_base),
    .cfg_color_base  (cfg_color_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_clear_color (cfg_clear_color),
    .pass_done       (pass_done[1]),
    .md_valid        (lane_md_valid[1]),
    .md_write        (lane_md_write),
    .md_row          (lane_md_row),
    .md_data         (lane_md_data),
    .md_credit       (lane_md_credit[1]),
    .md_rvalid       (lane_md_rvalid[1]),
    .md_rdata        (lane_md_rdata[127:64]),
    .cand_valid      (lane_cand_valid[1]),
    .cand_tile       (lane_cand_tile[31:16]),
    .cand_slot       (lane_cand_slot[9:5]),
    .grant_valid     (lane_grant_valid[1]),
    .grant_slot      (lane_grant_slot[9:5]),
    .done_valid      (lane_done_valid[1]),
    .done_slot       (lane_done_slot[9:5]),
    .stat_tile       (stat_tile[1]),
    .stat_pixels     (stat_pixels[7:4]),
    .cc_rd_valid     (cc1_rd_valid),
    .cc_rd_ready     (cc1_rd_ready),
    .cc_rd_addr      (cc1_rd_addr),
    .cc_rdata_valid  (cc1_rdata_valid),
    .cc_rdata_ready  (cc1_rdata_ready),
    .cc_rdata        (cc1_rdata),
    .cc_wb_valid     (cc1_wb_valid),
    .cc_wb_ready     (cc1_wb_ready),
    .cc_wb_addr      (cc1_wb_addr),
    .cc_wb_data      (cc1_wb_data),
    .cc_col_valid    (cc1_col_valid),
    .cc_col_ready    (cc1_col_ready),
    .cc_col_addr     (cc1_col_addr),
    .cc_col_data     (cc1_col_data),
    .cc_col_slot     (cc1_col_slot),
    .cc_col_mask     (cc1_col_mask),
    .cc_col_stride   (cc1_col_stride),
    .cc_col_format   (cc1_col_format)
  );

  fce_lane u_lane2 (
    .core_clk        (core_clk),
    .rst_n           (lane_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .lane_id         (2'd2),
    .pass_start      (pass_start),
    .cfg_target      (cfg_target),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_format      (cfg_format),
    .cfg_fmask_base  (cfg_fmask_base),
    .cfg_color_base  (cfg_color_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_clear_color (cfg_clear_color),
    .pass_done       (pass_done[2]),
    .md_valid        (lane_md_valid[2]),
    .md_write        (lane_md_write),
    .md_row          (lane_md_row),
    .md_data         (lane_md_data),
    .md_credit       (lane_md_credit[2]),
    .md_rvalid       (lane_md_rvalid[2]),
    .md_rdata        (lane_md_rdata[191:128]),
    .cand_valid      (lane_cand_valid[2]),
    .cand_tile       (lane_cand_tile[47:32]),
    .cand_slot       (lane_cand_slot[14:10]),
    .grant_valid     (lane_grant_valid[2]),
    .grant_slot      (lane_grant_slot[14:10]),
    .done_valid      (lane_done_valid[2]),
    .done_slot       (lane_done_slot[14:10]),
    .stat_tile       (stat_tile[2]),
    .stat_pixels     (stat_pixels[11:8]),
    .cc_rd_valid     (cc2_rd_valid),
    .cc_rd_ready     (cc2_rd_ready),
    .cc_rd_addr      (cc2_rd_addr),
    .cc_rdata_valid  (cc2_rdata_valid),
    .cc_rdata_ready  (cc2_rdata_ready),
    .cc_rdata        (cc2_rdata),
    .cc_wb_valid     (cc2_wb_valid),
    .cc_wb_ready     (cc2_wb_ready),
    .cc_wb_addr      (cc2_wb_addr),
    .cc_wb_data      (cc2_wb_data),
    .cc_col_valid    (cc2_col_valid),
    .cc_col_ready    (cc2_col_ready),
    .cc_col_addr     (cc2_col_addr),
    .cc_col_data     (cc2_col_data),
    .cc_col_slot     (cc2_col_slot),
    .cc_col_mask     (cc2_col_mask),
    .cc_col_stride   (cc2_col_stride),
    .cc_col_format   (cc2_col_format)
  );

  fce_lane u_lane3 (
    .core_clk        (core_clk),
    .rst_n           (lane_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .lane_id         (2'd3),
    .pass_start      (pass_start),
    .cfg_target      (cfg_target),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_format      (cfg_format),
    .cfg_fmask_base  (cfg_fmask_base),
    .cfg_color_base  (cfg_color_base),
    .cfg_slot_stride (cfg_slot_stride),
    .cfg_clear_color (cfg_clear_color),
    .pass_done       (pass_done[3]),
    .md_valid        (lane_md_valid[3]),
    .md_write        (lane_md_write),
    .md_row          (lane_md_row),
    .md_data         (lane_md_data),
    .md_credit       (lane_md_credit[3]),
    .md_rvalid       (lane_md_rvalid[3]),
    .md_rdata        (lane_md_rdata[255:192]),
    .cand_valid      (lane_cand_valid[3]),
    .cand_tile       (lane_cand_tile[63:48]),
    .cand_slot       (lane_cand_slot[19:15]),
    .grant_valid     (lane_grant_valid[3]),
    .grant_slot      (lane_grant_slot[19:15]),
    .done_valid      (lane_done_valid[3]),
    .done_slot       (lane_done_slot[19:15]),
    .stat_tile       (stat_tile[3]),
    .stat_pixels     (stat_pixels[15:12]),
    .cc_rd_valid     (cc3_rd_valid),
    .cc_rd_ready     (cc3_rd_ready),
    .cc_rd_addr      (cc3_rd_addr),
    .cc_rdata_valid  (cc3_rdata_valid),
    .cc_rdata_ready  (cc3_rdata_ready),
    .cc_rdata        (cc3_rdata),
    .cc_wb_valid     (cc3_wb_valid),
    .cc_wb_ready     (cc3_wb_ready),
    .cc_wb_addr      (cc3_wb_addr),
    .cc_wb_data      (cc3_wb_data),
    .cc_col_valid    (cc3_col_valid),
    .cc_col_ready    (cc3_col_ready),
    .cc_col_addr     (cc3_col_addr),
    .cc_col_data     (cc3_col_data),
    .cc_col_slot     (cc3_col_slot),
    .cc_col_mask     (cc3_col_mask),
    .cc_col_stride   (cc3_col_stride),
    .cc_col_format   (cc3_col_format)
  );

  // TRACKER
  fce_order u_order (
    .core_clk      (core_clk),
    .rst_n         (order_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[20:16]),
    .scan_out      (scan_out[20:16]),
    .pw_valid      (pw_valid),
    .pw_ready      (pw_ready),
    .pw_data       (pw_data),
    .pw_resp_valid (pw_resp_valid),
    .pw_resp_busy  (pw_resp_busy),
    .cand_valid    (order_cand_valid),
    .cand_tile     (order_cand_tile),
    .cand_slot     (order_cand_slot),
    .grant_valid   (order_grant_valid),
    .grant_slot    (order_grant_slot),
    .done_valid    (order_done_valid),
    .done_slot     (order_done_slot),
    .err_pw        (err_pw),
    .stat_refused  (stat_refused)
  );

  // TOP CHAINS
  // Chains 21 to 23 hold the top's own flops and are stitched in the layout
  assign scan_out[23:21] = 3'b000;

  // Every access is taken as a word access, whatever HSIZE says
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[23:21], ahb_hsize};
  // verilator lint_on UNUSEDSIGNAL

endmodule
