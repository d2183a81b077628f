{
  "top": "ifdfe",
  "files": [
    "rtl/apb_regs.sv",
    "rtl/booth_mult.sv",
    "rtl/cfg_sync.sv",
    "rtl/chn_in.sv",
    "rtl/clk_gate.sv",
    "rtl/cmul.sv",
    "rtl/coef.sv",
    "rtl/csa_tree.sv",
    "rtl/demap.sv",
    "rtl/dfe_loop.sv",
    "rtl/dfe_tap.sv",
    "rtl/ifdfe.sv",
    "rtl/llr_out.sv",
    "rtl/prefix_add.sv",
    "rtl/recip.sv",
    "rtl/rst_sync.sv",
    "rtl/sample_register.sv",
    "rtl/seq.sv",
    "rtl/seq_div.sv",
    "rtl/smp_in.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/twiddle_rom.sv",
    "rtl/xform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifdfe_tb",
    "files": [
      "tb/sram_model.sv",
      "tb/ifdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=symrate",
      "+test=qpsk",
      "+test=mixed",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=long_stall",
      "+test=channels",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ifdfe_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ifdfe_func.sdc"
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