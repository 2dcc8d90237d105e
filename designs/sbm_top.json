{
  "top": "sbm_top",
  "files": [
    "rtl/sbm_pkg.sv",
    "rtl/sbm_clkgate.sv",
    "rtl/sbm_sram_256x128.sv",
    "rtl/sbm_llr_lane.sv",
    "rtl/sbm_combine.sv",
    "rtl/sbm_shift_queue.sv",
    "rtl/sbm_bank_queue.sv",
    "rtl/sbm_move_table.sv",
    "rtl/sbm_bank_port.sv",
    "rtl/sbm_slice.sv",
    "rtl/sbm_sync.sv",
    "rtl/sbm_reset_sync.sv",
    "rtl/sbm_sram_256x32.sv",
    "rtl/sbm_ingress.sv",
    "rtl/sbm_translate.sv",
    "rtl/sbm_distribute.sv",
    "rtl/sbm_gather.sv",
    "rtl/sbm_drain.sv",
    "rtl/sbm_row_counter.sv",
    "rtl/sbm_row_finder.sv",
    "rtl/sbm_tables.sv",
    "rtl/sbm_allocator.sv",
    "rtl/sbm_planner.sv",
    "rtl/sbm_maint_arbiter.sv",
    "rtl/sbm_control.sv",
    "rtl/sbm_mbist.sv",
    "rtl/sbm_apb_bridge.sv",
    "rtl/sbm_regs.sv",
    "rtl/sbm_hc_port.sv",
    "rtl/sbm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sbm_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/sbm_ref_model.sv",
      "tb/sbm_tb_pkg.sv",
      "tb/sbm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=moves",
      "+test=contention",
      "+test=grants",
      "+test=races",
      "+test=early_beats,map_port",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sbm_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "sbm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/sbm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
