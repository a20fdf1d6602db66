{
  "top": "ruston_slc",
  "files": [
    "rtl/common/clk_gate.sv",
    "rtl/common/rst_port_gate.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/line/err_form.sv",
    "rtl/line/err_hist.sv",
    "rtl/line/gain_apply.sv",
    "rtl/line/gain_tbl.sv",
    "rtl/line/gain_update.sv",
    "rtl/line/line_in.sv",
    "rtl/line/line_out.sv",
    "rtl/line/line_seq.sv",
    "rtl/line/slicer.sv",
    "rtl/line/slc_line.sv",
    "rtl/top/slc_axi_slave.sv",
    "rtl/top/slc_dec_merge.sv",
    "rtl/top/slc_ingress.sv",
    "rtl/top/slc_reg_core.sv",
    "rtl/top/slc_rpt_merge.sv",
    "rtl/top/slc_rst_pipe.sv",
    "rtl/top/ruston_slc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "ruston_slc_tb",
    "files": [
      "tb/slc_model_pkg.sv",
      "tb/ruston_slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=backpressure",
      "+test=hazards",
      "+test=loadings",
      "+test=ingress",
      "+test=sync",
      "+test=correction",
      "+test=resets +seed=1",
      "+test=row_wait",
      "+test=arrival",
      "+test=pilot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/slc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "slc_line"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ruston_slc.mk",
    "sdc": [
      "constraints/ruston_slc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_interval_millicycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
