{
  "top": "btf",
  "files": [
    "build/lp/rtl/btf.sv",
    "build/lp/rtl/btf_accum.sv",
    "build/lp/rtl/btf_axi.sv",
    "build/lp/rtl/btf_clock_gate.sv",
    "build/lp/rtl/btf_delay.sv",
    "build/lp/rtl/btf_demod.sv",
    "build/lp/rtl/btf_drain.sv",
    "build/lp/rtl/btf_drift.sv",
    "build/lp/rtl/btf_exc.sv",
    "build/lp/rtl/btf_input.sv",
    "build/lp/rtl/btf_lane.sv",
    "build/lp/rtl/btf_phase.sv",
    "build/lp/rtl/btf_reset_sync.sv",
    "build/lp/rtl/btf_seq.sv",
    "build/lp/rtl/btf_sine_table.sv",
    "build/lp/rtl/btf_sram_2p.sv",
    "build/lp/rtl/btf_sync.sv"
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
      "tests/cases",
      "tests/cases/a1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=1",
      "+test=ring +revision=1",
      "+test=dwell256 +revision=1",
      "+test=drain +revision=1",
      "+test=abort +revision=1",
      "+test=coeff +revision=1",
      "+test=malformed +revision=1",
      "+test=bus +revision=1",
      "+test=reset_core +revision=1",
      "+test=reset_bus +revision=1",
      "+test=reset_both +revision=1",
      "+test=abort_flag +revision=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "lp/flow/config.mk",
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
