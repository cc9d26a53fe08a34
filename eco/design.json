{
  "top": "spr",
  "files": [
    "build/eco/src/rtl/spr_clock_gate.sv",
    "build/eco/src/rtl/spr_sync.sv",
    "build/eco/src/rtl/spr_sram_256x32.sv",
    "build/eco/src/rtl/spr_sram_128x64.sv",
    "build/eco/src/rtl/spr_sram_fifo.sv",
    "build/eco/src/rtl/spr_desc_fifo.sv",
    "build/eco/src/rtl/spr_out_fifo.sv",
    "build/eco/src/rtl/spr_pix_buffer.sv",
    "build/eco/src/rtl/spr_ref_list.sv",
    "build/eco/src/rtl/spr_sequencer.sv",
    "build/eco/src/rtl/spr_lanes.sv",
    "build/eco/src/rtl/spr_staging.sv",
    "build/eco/src/rtl/spr_sample_buffer.sv",
    "build/eco/src/rtl/spr_drain.sv",
    "build/eco/src/rtl/spr_regs.sv",
    "build/eco/src/rtl/spr_passthru.sv",
    "build/eco/src/rtl/spr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spr_tb",
    "files": [
      "tb/models/sram_mirror_pkg.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/spr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1 +verilator+rand+reset+2",
      "+test=workload +seed=2",
      "+test=r1_split +seed=3 +verilator+rand+reset+2",
      "+test=latency +seed=4",
      "+test=fifo +seed=5 +verilator+rand+reset+2",
      "+test=errors +seed=6",
      "+test=edge +seed=7 +verilator+rand+reset+2",
      "+test=registers +seed=8",
      "+test=reset_domains +seed=9 +verilator+rand+reset+2",
      "+test=reset_minimum +seed=10 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=11",
      "+test=tags +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spr_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spr_func.sdc",
      "constraints/spr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
