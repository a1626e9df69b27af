{
  "top": "pscch_dec",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/ram_256x128.sv",
    "build/eco/src/rtl/ram_64x256.sv",
    "build/eco/src/rtl/fe_booth_tree.sv",
    "build/eco/src/rtl/reset_reg.sv",
    "build/eco/src/rtl/re_ingress.sv",
    "build/eco/src/rtl/seq_gen.sv",
    "build/eco/src/rtl/cmac_array.sv",
    "build/eco/src/rtl/chan_est.sv",
    "build/eco/src/rtl/eq_demap.sv",
    "build/eco/src/rtl/rate_recover.sv",
    "build/eco/src/rtl/reencode.sv",
    "build/eco/src/rtl/front_end.sv",
    "build/eco/src/rtl/pm_sort.sv",
    "build/eco/src/rtl/path_state.sv",
    "build/eco/src/rtl/scl_regfile.sv",
    "build/eco/src/rtl/scl_pe_array.sv",
    "build/eco/src/rtl/scl_leaf.sv",
    "build/eco/src/rtl/scl_ctrl.sv",
    "build/eco/src/rtl/scl_decoder.sv",
    "build/eco/src/rtl/pass_ctrl.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/res_egress.sv",
    "build/eco/src/rtl/pscch_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.000,
      "target_ns": 2.000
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
      "build/eco/src/tb/pscch_dec_tb.sv"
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
      "+test=reset_mixed +seed=4",
      "+test=decode_fail +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pscch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_1ghz.sdc"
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
