{
  "top": "fce_order",
  "files": [
    "rtl/fce_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/order_elim.sv",
    "rtl/order_lane.sv",
    "rtl/order_pending.sv",
    "rtl/fce_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fce_tb",
    "files": [
      "rtl/mem_meta.sv",
      "rtl/mem_tile.sv",
      "rtl/lane_bank.sv",
      "rtl/lane_config.sv",
      "rtl/lane_elim.sv",
      "rtl/lane_fetch.sv",
      "rtl/lane_pixel.sv",
      "rtl/lane_queue.sv",
      "rtl/lane_scan.sv",
      "rtl/lane_skid.sv",
      "rtl/lane_slots.sv",
      "rtl/lane_tilebuf.sv",
      "rtl/lane_writeback.sv",
      "rtl/fce_lane.sv",
      "rtl/rst_sync.sv",
      "rtl/bit_sync.sv",
      "rtl/rst_sync.sv",
      "rtl/bit_sync.sv",
      "rtl/top_ahb_slave.sv",
      "rtl/top_gated_register.sv",
      "rtl/top_link_stage.sv",
      "rtl/top_md_router.sv",
      "rtl/top_pass_control.sv",
      "rtl/top_registers.sv",
      "rtl/top_reset.sv",
      "rtl/fce_top.sv",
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
      "+test=workload",
      "+test=partial",
      "+test=draws",
      "+test=end_stall,tracker_order",
      "+test=collide",
      "+test=ahb,retire,early_retire",
      "+test=core_reset",
      "+test=fabric_reset,expand_reset,fabric_reset_ready,fabric_reset_start",
      "+test=metadata,expand_only",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ],
    "instance": "dut.u_order",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fce_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fce_order.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
