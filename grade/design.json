{
  "top": "pue",
  "files": [
    "build/pue_1200mhz/src/rtl/pue_seed_table.sv",
    "build/pue_1200mhz/src/rtl/pue_sync.sv",
    "build/pue_1200mhz/src/rtl/pue_clock_gate.sv",
    "build/pue_1200mhz/src/rtl/pue_sram.sv",
    "build/pue_1200mhz/src/rtl/pue_passthru.sv",
    "build/pue_1200mhz/src/rtl/pue_lane.sv",
    "build/pue_1200mhz/src/rtl/pue_pivot.sv",
    "build/pue_1200mhz/src/rtl/pue_colscale.sv",
    "build/pue_1200mhz/src/rtl/pue_bank_xbar.sv",
    "build/pue_1200mhz/src/rtl/pue_stream_in.sv",
    "build/pue_1200mhz/src/rtl/pue_stream_out.sv",
    "build/pue_1200mhz/src/rtl/pue_regs.sv",
    "build/pue_1200mhz/src/rtl/pue_seq.sv",
    "build/pue_1200mhz/src/rtl/pue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "pue_tb",
    "files": [
      "build/pue_1200mhz/src/tb/pue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=finished +seed=3",
      "+test=held +seed=8",
      "+test=reuse +seed=9",
      "+test=backpressure +seed=4",
      "+test=reset_core +seed=5 +cfg_period_ns=5.014",
      "+test=reset_cfg +seed=6 +cfg_period_ns=4.990",
      "+test=errors +seed=7",
      "+test=cfg_handshake +seed=11 +cfg_period_ns=5.014 +cfg_phase_ns=0.31 +passes=4",
      "+test=cfg_handshake +seed=12 +cfg_period_ns=1.008 +cfg_phase_ns=0.43 +passes=6",
      "+test=cfg_handshake +seed=13 +cfg_period_ns=0.252 +cfg_phase_ns=0.61 +passes=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pue_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pue_1200mhz.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
