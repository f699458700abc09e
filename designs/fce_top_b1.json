{
  "top": "fce_top",
  "files": [
    "build/stepping_b1/rtl/fce_pkg.sv",
    "build/stepping_b1/rtl/clock_gate.sv",
    "build/stepping_b1/rtl/mem_meta.sv",
    "build/stepping_b1/rtl/mem_tile.sv",
    "build/stepping_b1/rtl/lane_bank.sv",
    "build/stepping_b1/rtl/lane_config.sv",
    "build/stepping_b1/rtl/lane_elim.sv",
    "build/stepping_b1/rtl/lane_fetch.sv",
    "build/stepping_b1/rtl/lane_pixel.sv",
    "build/stepping_b1/rtl/lane_queue.sv",
    "build/stepping_b1/rtl/lane_scan.sv",
    "build/stepping_b1/rtl/lane_skid.sv",
    "build/stepping_b1/rtl/lane_slots.sv",
    "build/stepping_b1/rtl/lane_tilebuf.sv",
    "build/stepping_b1/rtl/lane_writeback.sv",
    "build/stepping_b1/rtl/fce_lane.sv",
    "build/stepping_b1/rtl/order_elim.sv",
    "build/stepping_b1/rtl/order_lane.sv",
    "build/stepping_b1/rtl/order_pending.sv",
    "build/stepping_b1/rtl/fce_order.sv",
    "build/stepping_b1/rtl/rst_sync.sv",
    "build/stepping_b1/rtl/bit_sync.sv",
    "build/stepping_b1/rtl/top_ahb_slave.sv",
    "build/stepping_b1/rtl/top_gated_register.sv",
    "build/stepping_b1/rtl/top_link_stage.sv",
    "build/stepping_b1/rtl/top_md_router.sv",
    "build/stepping_b1/rtl/top_pass_control.sv",
    "build/stepping_b1/rtl/top_registers.sv",
    "build/stepping_b1/rtl/top_reset.sv",
    "build/stepping_b1/rtl/fce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fce_tb",
    "files": [
      "model/fce_ref_pkg.sv",
      "tb/fce_tb_pkg.sv",
      "tb/fce_tb_ahb.sv",
      "tb/fce_tb_cache.sv",
      "tb/fce_tb_draw.sv",
      "tb/fce_tb_md.sv",
      "tb/fce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +stepping=b1",
      "+test=partial +stepping=b1",
      "+test=draws +stepping=b1",
      "+test=end_stall,tracker_order +stepping=b1",
      "+test=collide +stepping=b1",
      "+test=ahb,retire,early_retire +stepping=b1",
      "+test=core_reset +stepping=b1",
      "+test=fabric_reset,expand_reset,fabric_reset_ready,fabric_reset_start +stepping=b1",
      "+test=metadata +stepping=b1",
      "+test=mixed +seed=1 +stepping=b1",
      "+test=single,single_backpressure +stepping=b1",
      "+test=expand_only,all_dirty_expand_only +stepping=b1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fce_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fce_lane",
    "fce_order"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
