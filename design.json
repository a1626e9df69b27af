{
  "top": "pscch_dec",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_64x256.sv",
    "rtl/fe_booth_tree.sv",
    "rtl/reset_reg.sv",
    "rtl/re_ingress.sv",
    "rtl/seq_gen.sv",
    "rtl/cmac_array.sv",
    "rtl/chan_est.sv",
    "rtl/eq_demap.sv",
    "rtl/rate_recover.sv",
    "rtl/reencode.sv",
    "rtl/front_end.sv",
    "rtl/pm_sort.sv",
    "rtl/path_state.sv",
    "rtl/scl_regfile.sv",
    "rtl/scl_pe_array.sv",
    "rtl/scl_leaf.sv",
    "rtl/scl_ctrl.sv",
    "rtl/scl_decoder.sv",
    "rtl/pass_ctrl.sv",
    "rtl/cfg_regs.sv",
    "rtl/res_egress.sv",
    "rtl/pscch_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pscch_dec_tb",
    "files": [
      "tb/pscch_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=sizes",
      "+test=decode",
      "+test=framing",
      "+test=registers",
      "+test=stall",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=2",
      "+test=reset_both +seed=3",
      "+test=reset_mixed +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pscch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}