{
  "top": "slc_line",
  "files": [
    "rtl/common/clk_gate.sv",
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
    "rtl/line/slc_line.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ruston_slc_tb",
    "files": [
      "rtl/top/slc_axi_slave.sv",
      "rtl/top/slc_dec_merge.sv",
      "rtl/top/slc_ingress.sv",
      "rtl/top/slc_reg_core.sv",
      "rtl/top/slc_rpt_merge.sv",
      "rtl/top/slc_rst_pipe.sv",
      "rtl/top/ruston_slc.sv",
      "tb/slc_model_pkg.sv",
      "tb/ruston_slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_line0",
    "plusargs": ["+test=workload", "+test=tables", "+test=backpressure", "+test=hazards", "+test=loadings", "+test=ingress", "+test=sync", "+test=correction", "+test=resets +seed=1", "+test=resets +seed=2", "+test=arrival", "+test=pilot"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/slc_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_line.mk",
    "sdc": [
      "constraints/slc_line.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
