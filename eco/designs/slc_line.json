{
  "top": "slc_line",
  "files": [
    "build/eco/src/rtl/common/clk_gate.sv",
    "build/eco/src/rtl/common/rst_sync.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/line/err_form.sv",
    "build/eco/src/rtl/line/err_hist.sv",
    "build/eco/src/rtl/line/gain_apply.sv",
    "build/eco/src/rtl/line/gain_tbl.sv",
    "build/eco/src/rtl/line/gain_update.sv",
    "build/eco/src/rtl/line/line_in.sv",
    "build/eco/src/rtl/line/line_out.sv",
    "build/eco/src/rtl/line/line_seq.sv",
    "build/eco/src/rtl/line/slicer.sv",
    "build/eco/src/rtl/line/slc_line.sv"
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
      "build/eco/src/rtl/top/slc_axi_slave.sv",
      "build/eco/src/rtl/top/slc_dec_merge.sv",
      "build/eco/src/rtl/top/slc_ingress.sv",
      "build/eco/src/rtl/top/slc_reg_core.sv",
      "build/eco/src/rtl/top/slc_rpt_merge.sv",
      "build/eco/src/rtl/top/slc_rst_pipe.sv",
      "build/eco/src/rtl/top/ruston_slc.sv",
      "build/eco/src/tb/slc_model_pkg.sv",
      "build/eco/src/tb/ruston_slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_line0",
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
      "+test=resets +seed=2",
      "+test=arrival",
      "+test=pilot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/slc_model_pkg.sv",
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
