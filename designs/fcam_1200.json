{
  "top": "fcam",
  "files": [
    "rtl/lib/fcam_clock_gate.sv",
    "rtl/lib/fcam_sram_128x64.sv",
    "rtl/lib/fcam_sram_256x128.sv",
    "rtl/lib/fcam_sync.sv",
    "rtl/lib/fcam_test_mux.sv",
    "rtl/tile/fcam_bank.sv",
    "rtl/tile/fcam_bypass.sv",
    "rtl/tile/fcam_hash.sv",
    "rtl/tile/fcam_match.sv",
    "rtl/tile/fcam_priority.sv",
    "rtl/tile/fcam_result.sv",
    "rtl/tile/fcam_search_pipe.sv",
    "rtl/tile/fcam_tile.sv",
    "rtl/tile/fcam_tile_input.sv",
    "rtl/tile/fcam_write_engine.sv",
    "rtl/top/fcam.sv",
    "rtl/top/fcam_apb_bridge.sv",
    "rtl/top/fcam_arbiter.sv",
    "rtl/top/fcam_crossbar.sv",
    "rtl/top/fcam_egress.sv",
    "rtl/top/fcam_ingress.sv",
    "rtl/top/fcam_merge.sv",
    "rtl/top/fcam_readback_chain.sv",
    "rtl/top/fcam_regs.sv",
    "rtl/top/fcam_reset_sync.sv",
    "rtl/top/fcam_spine_repeater.sv",
    "rtl/top/fcam_write_dispatch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcam_tb",
    "files": [
      "tb/fcam_tb_pkg.sv",
      "tb/fcam_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ternary",
      "+test=hashed",
      "+test=ordering",
      "+test=contention",
      "+test=alternate",
      "+test=readback",
      "+test=apb_core_reset",
      "+test=resets",
      "+test=mode",
      "+test=fill",
      "+test=mode_change_overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcam_model.py",
  "macros": [
    "fcam_tile",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcam_1200.tcl",
    "sdc": [
      "constraints/fcam_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
