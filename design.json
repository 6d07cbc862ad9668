{
  "top": "hematite_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_2p_512x32.sv",
    "rtl/acq_sram_1p_512x32.sv",
    "rtl/acq_sram_1p_256x64.sv",
    "rtl/acq_capture_writer.sv",
    "rtl/acq_buffer_bank.sv",
    "rtl/acq_lane_sequencer.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_metric_unit.sv",
    "rtl/acq_tracker.sv",
    "rtl/acq_regs.sv",
    "rtl/hematite_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "axi_clk",
      "period_ns": 17.392,
      "target_ns": 17.392
    },
    {
      "port": "smp_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hematite_acq_tb",
    "files": [
      "tb/hematite_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracker",
      "+test=core_reset",
      "+test=smp_reset",
      "+test=axi_reset",
      "+test=overrun",
      "+test=backpressure +seed=3",
      "+test=registers",
      "+test=races +seed=2",
      "+test=axi_reset_overrun",
      "+test=core_reset_long",
      "+test=smp_reset_handover"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "hypotheses_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
