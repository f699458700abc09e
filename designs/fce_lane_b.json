{
  "top": "fce_lane",
  "files": [
    "build/stepping_b/rtl/fce_pkg.sv",
    "build/stepping_b/rtl/clock_gate.sv",
    "build/stepping_b/rtl/mem_meta.sv",
    "build/stepping_b/rtl/mem_tile.sv",
    "build/stepping_b/rtl/lane_bank.sv",
    "build/stepping_b/rtl/lane_config.sv",
    "build/stepping_b/rtl/lane_elim.sv",
    "build/stepping_b/rtl/lane_fetch.sv",
    "build/stepping_b/rtl/lane_pixel.sv",
    "build/stepping_b/rtl/lane_queue.sv",
    "build/stepping_b/rtl/lane_scan.sv",
    "build/stepping_b/rtl/lane_skid.sv",
    "build/stepping_b/rtl/lane_slots.sv",
    "build/stepping_b/rtl/lane_tilebuf.sv",
    "build/stepping_b/rtl/lane_writeback.sv",
    "build/stepping_b/rtl/fce_lane.sv"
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
      "build/stepping_b/rtl/rst_sync.sv",
      "build/stepping_b/rtl/bit_sync.sv",
      "build/stepping_b/rtl/order_elim.sv",
      "build/stepping_b/rtl/order_lane.sv",
      "build/stepping_b/rtl/order_pending.sv",
      "build/stepping_b/rtl/fce_order.sv",
      "build/stepping_b/rtl/rst_sync.sv",
      "build/stepping_b/rtl/bit_sync.sv",
      "build/stepping_b/rtl/top_ahb_slave.sv",
      "build/stepping_b/rtl/top_gated_register.sv",
      "build/stepping_b/rtl/top_link_stage.sv",
      "build/stepping_b/rtl/top_md_router.sv",
      "build/stepping_b/rtl/top_pass_control.sv",
      "build/stepping_b/rtl/top_registers.sv",
      "build/stepping_b/rtl/top_reset.sv",
      "build/stepping_b/rtl/fce_top.sv",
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
      "+test=workload +stepping=b",
      "+test=partial +stepping=b",
      "+test=draws +stepping=b",
      "+test=end_stall,tracker_order +stepping=b",
      "+test=collide +stepping=b",
      "+test=ahb,retire,early_retire +stepping=b",
      "+test=core_reset +stepping=b",
      "+test=fabric_reset,expand_reset,fabric_reset_ready,fabric_reset_start +stepping=b",
      "+test=metadata +stepping=b",
      "+test=mixed +seed=1 +stepping=b",
      "+test=single,expand_only +stepping=b",
      "+test=single_backpressure +stepping=b"
    ],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fce_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fce_lane.func.sdc"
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
