{
  "top": "glt",
  "files": [
    "rtl/glt_clock_gate.sv",
    "rtl/glt_sync.sv",
    "rtl/glt_reset_sync.sv",
    "rtl/glt_skid.sv",
    "rtl/glt_sram_64x256.sv",
    "rtl/glt_sram_128x64.sv",
    "rtl/glt_pgbuf.sv",
    "rtl/glt_lane.sv",
    "rtl/glt_lanes.sv",
    "rtl/glt_mapstore.sv",
    "rtl/glt_stage_prog.sv",
    "rtl/glt_seq_prog.sv",
    "rtl/glt_prog.sv",
    "rtl/glt_stage_read.sv",
    "rtl/glt_seq_read.sv",
    "rtl/glt_read.sv",
    "rtl/glt_cmd_cdc.sv",
    "rtl/glt_regport.sv",
    "rtl/glt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glt_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/glt_tb_pkg.sv",
      "tb/glt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=pgout_window",
      "+test=framing",
      "+test=sideband",
      "+test=maps",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_length",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/glt_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/glt_flow.sdc",
      "constraints/glt_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
