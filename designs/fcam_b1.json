{
  "top": "fcam",
  "files": [
    "build/b1/rtl/lib/fcam_clock_gate.sv",
    "build/b1/rtl/lib/fcam_sram_128x64.sv",
    "build/b1/rtl/lib/fcam_sram_256x128.sv",
    "build/b1/rtl/lib/fcam_sync.sv",
    "build/b1/rtl/lib/fcam_test_mux.sv",
    "build/b1/rtl/tile/fcam_bank.sv",
    "build/b1/rtl/tile/fcam_bypass.sv",
    "build/b1/rtl/tile/fcam_hash.sv",
    "build/b1/rtl/tile/fcam_match.sv",
    "build/b1/rtl/tile/fcam_priority.sv",
    "build/b1/rtl/tile/fcam_result.sv",
    "build/b1/rtl/tile/fcam_search_pipe.sv",
    "build/b1/rtl/tile/fcam_tile.sv",
    "build/b1/rtl/tile/fcam_tile_input.sv",
    "build/b1/rtl/tile/fcam_write_engine.sv",
    "build/b1/rtl/top/fcam.sv",
    "build/b1/rtl/top/fcam_apb_bridge.sv",
    "build/b1/rtl/top/fcam_arbiter.sv",
    "build/b1/rtl/top/fcam_crossbar.sv",
    "build/b1/rtl/top/fcam_egress.sv",
    "build/b1/rtl/top/fcam_ingress.sv",
    "build/b1/rtl/top/fcam_merge.sv",
    "build/b1/rtl/top/fcam_readback_chain.sv",
    "build/b1/rtl/top/fcam_regs.sv",
    "build/b1/rtl/top/fcam_reset_sync.sv",
    "build/b1/rtl/top/fcam_spine_repeater.sv",
    "build/b1/rtl/top/fcam_write_dispatch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "fcam_b1_tb",
    "files": [
      "tb/fcam_tb_pkg.sv",
      "tb/fcam_b1_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=control",
      "+test=read_first",
      "+test=alternate",
      "+test=resets",
      "+test=control_change",
      "+test=workload",
      "+test=a0_ternary+a0_hashed",
      "+test=a0_ordering+a0_contention",
      "+test=a0_alternate+a0_resets+a0_readback",
      "+test=a0_apb_core_reset+a0_mode+a0_mode_change_overlap",
      "+test=a0_fill",
      "+test=read_first_pairing"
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
    "config": "flow/fcam.tcl",
    "sdc": [
      "constraints/fcam_func.sdc"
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
