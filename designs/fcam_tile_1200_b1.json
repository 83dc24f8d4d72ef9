{
  "top": "fcam_tile",
  "files": [
    "build/b1/rtl/lib/fcam_clock_gate.sv",
    "build/b1/rtl/lib/fcam_sram_128x64.sv",
    "build/b1/rtl/lib/fcam_sram_256x128.sv",
    "build/b1/rtl/lib/fcam_sync.sv",
    "build/b1/rtl/tile/fcam_bank.sv",
    "build/b1/rtl/tile/fcam_bypass.sv",
    "build/b1/rtl/tile/fcam_hash.sv",
    "build/b1/rtl/tile/fcam_match.sv",
    "build/b1/rtl/tile/fcam_priority.sv",
    "build/b1/rtl/tile/fcam_result.sv",
    "build/b1/rtl/tile/fcam_search_pipe.sv",
    "build/b1/rtl/tile/fcam_tile.sv",
    "build/b1/rtl/tile/fcam_tile_input.sv",
    "build/b1/rtl/tile/fcam_write_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fcam_b1_tb",
    "files": [
      "build/b1/rtl/lib/fcam_test_mux.sv",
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
      "build/b1/rtl/top/fcam_write_dispatch.sv",
      "tb/fcam_tb_pkg.sv",
      "tb/fcam_b1_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=control",
      "+test=read_first",
      "+test=alternate",
      "+test=resets",
      "+test=control_change",
      "+test=workload",
      "+test=a0_ternary+a0_hashed",
      "+test=a0_ordering+a0_contention",
      "+test=a0_alternate+a0_resets",
      "+test=a0_readback",
      "+test=a0_apb_core_reset+a0_mode",
      "+test=a0_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcam_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcam_tile_1200.tcl",
    "sdc": [
      "constraints/fcam_tile_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
