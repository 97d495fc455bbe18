{
  "top": "mljet_dpd",
  "files": [
    "build/canceller/rtl/sram_256x32.sv",
    "build/canceller/rtl/clock_gate.sv",
    "build/canceller/rtl/sync_cell.sv",
    "build/canceller/rtl/reset_sync.sv",
    "build/canceller/rtl/magnitude_index.sv",
    "build/canceller/rtl/complex_multiplier.sv",
    "build/canceller/rtl/predistorter_multiplier.sv",
    "build/canceller/rtl/predistorter.sv",
    "build/canceller/rtl/canceller_lane.sv",
    "build/canceller/rtl/canceller.sv",
    "build/canceller/rtl/engine_arithmetic.sv",
    "build/canceller/rtl/engine.sv",
    "build/canceller/rtl/capture.sv",
    "build/canceller/rtl/regport_core.sv",
    "build/canceller/rtl/regport.sv",
    "build/canceller/rtl/mljet_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.29,
      "target_ns": 7.29
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mljet_dpd_tb",
    "files": [
      "build/canceller/tb/mljet_tb_pkg.sv",
      "build/canceller/tb/mljet_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg +aligned_clocks",
      "+test=reset_reg +core_period_ns=15 +aligned_clocks +sweep_shift_ns=0.001",
      "+test=ec_converge_fixed",
      "+test=ec_converge_irregular",
      "+test=ec_disabled_adapt +reenable",
      "+test=lut_reads",
      "+test=collisions",
      "+test=capture",
      "+test=bypass_adapt",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mljet_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pd_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
