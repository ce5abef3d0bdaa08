{
  "top": "hmc",
  "files": [
    "rtl/hmc_pkg.sv",
    "rtl/hmc_schedule_pkg.sv",
    "rtl/hmc.sv",
    "rtl/hmc_acc_ram.sv",
    "rtl/hmc_clear.sv",
    "rtl/hmc_clock_gate.sv",
    "rtl/hmc_eval_array.sv",
    "rtl/hmc_evaluator.sv",
    "rtl/hmc_fitter.sv",
    "rtl/hmc_fitter_update.sv",
    "rtl/hmc_fitter_window.sv",
    "rtl/hmc_height_ram.sv",
    "rtl/hmc_ingest.sv",
    "rtl/hmc_ingest_arbiter.sv",
    "rtl/hmc_mac.sv",
    "rtl/hmc_patch_ram.sv",
    "rtl/hmc_refresher.sv",
    "rtl/hmc_refresher_column.sv",
    "rtl/hmc_refresher_row.sv",
    "rtl/hmc_regs.sv",
    "rtl/hmc_reset_sync.sv",
    "rtl/hmc_sensor_fifo.sv",
    "rtl/hmc_sync.sv",
    "rtl/hmc_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "sens_clk",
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
      "port": "sens_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmc_tb",
    "files": [
      "tb/hmc_tb_pkg.sv",
      "tb/hmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=ingest,fitter,patch,regs",
      "+test=reset_core",
      "+test=reset_sens",
      "+test=reset_both",
      "+test=clear",
      "+test=contention",
      "+test=window",
      "+test=race",
      "+test=backpressure +clk_ppm=100 +sens_ppm=-99.99"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hmc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
