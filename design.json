{
  "top": "drongo_awg",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_single_512x32.sv",
    "rtl/sram_dual_512x32.sv",
    "rtl/sram_single_512x16.sv",
    "rtl/register_port.sv",
    "rtl/register_bank.sv",
    "rtl/phase_accumulator.sv",
    "rtl/stacking_scheduler.sv",
    "rtl/playback.sv",
    "rtl/capture.sv",
    "rtl/inverse_filter.sv",
    "rtl/corrector.sv",
    "rtl/drongo_awg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "clk_cfg",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drongo_awg_tb",
    "files": [
      "tb/drongo_awg_reference.sv",
      "tb/drongo_awg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=7.143",
      "+test=bringup +seed=1 +period_ns=7.143",
      "+test=registers +seed=1 +cfg_period_ns=33.333 +seed2=2 +cfg_period2_ns=36.486 +seed3=2 +cfg_period3_ns=33.333 +seed4=1 +cfg_period4_ns=36.486 +period_ns=7.143",
      "+test=resets +seed=1 +cfg_period_ns=33.333 +seed2=2 +cfg_period2_ns=36.486 +period_ns=7.143",
      "+test=resets +seed=2 +cfg_period_ns=33.333 +seed2=1 +cfg_period2_ns=36.486 +period_ns=7.143",
      "+test=arith +seed=1 +period_ns=7.143",
      "+test=arith +seed=2 +period_ns=7.143",
      "+test=marker +seed=1 +period_ns=7.143",
      "+test=marker +seed=2 +period_ns=7.143",
      "+test=overrun +seed=1 +period_ns=7.143",
      "+test=adcgap +seed=1 +period_ns=7.143",
      "+test=groups +seed=1 +period_ns=7.143"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drongo_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/drongo_awg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
