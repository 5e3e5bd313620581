{
  "top": "btf",
  "files": [
    "rtl/btf.sv",
    "rtl/btf_accum.sv",
    "rtl/btf_axi.sv",
    "rtl/btf_clock_gate.sv",
    "rtl/btf_delay.sv",
    "rtl/btf_demod.sv",
    "rtl/btf_drain.sv",
    "rtl/btf_drift.sv",
    "rtl/btf_exc.sv",
    "rtl/btf_input.sv",
    "rtl/btf_lane.sv",
    "rtl/btf_phase.sv",
    "rtl/btf_reset_sync.sv",
    "rtl/btf_seq.sv",
    "rtl/btf_sine_table.sv",
    "rtl/btf_sram_2p.sv",
    "rtl/btf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btf_tb",
    "files": [
      "tb/btf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=dwell256",
      "+test=drain",
      "+test=abort",
      "+test=coeff",
      "+test=malformed",
      "+test=bus",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/btf_func.sdc",
      "constraints/btf_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
