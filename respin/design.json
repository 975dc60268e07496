{
  "top": "padstow_ifr",
  "files": [
    "build/padstow_ifr_respin/src/rtl/ifr_sync.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_reset_sync.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_clock_gate.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_sram_sp256x64.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_sram_tp256x32.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_ring_node.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_regs.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_segment_store.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_evaluator.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_playout.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_timing_acc.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_farrow.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_nco.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_cordic.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_gain.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_predistorter.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_lms.sv",
    "build/padstow_ifr_respin/src/rtl/ifr_passthrough.sv",
    "build/padstow_ifr_respin/src/rtl/padstow_ifr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "padstow_ifr_tb",
    "files": [
      "build/padstow_ifr_respin/src/model/ifr_model_pkg.sv",
      "build/padstow_ifr_respin/src/tb/padstow_ifr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=swaps",
      "+test=ratio_ramps",
      "+test=underrun",
      "+test=ring",
      "+test=resets",
      "+test=lms",
      "+test=segments",
      "+test=tables",
      "+test=memtest +verilator+rand+reset+2",
      "+test=memflush",
      "+test=loads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/padstow_ifr_respin/src/model/ifr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/padstow_ifr.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
