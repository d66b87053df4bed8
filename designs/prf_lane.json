{
  "top": "prf_lane",
  "files": [
    "rtl/prf_pkg.sv",
    "rtl/prf_clock_gate.sv",
    "rtl/prf_regfile_ram.sv",
    "rtl/prf_bank.sv",
    "rtl/prf_wb_pipe.sv",
    "rtl/prf_write_buffer.sv",
    "rtl/prf_crossbar.sv",
    "rtl/prf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111111,
      "target_ns": 1.111111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prf_tb",
    "files": [
      "rtl/prf_sync.sv",
      "rtl/prf_reset_sync.sv",
      "rtl/prf_ckpt_ram.sv",
      "rtl/prf_free_pool.sv",
      "rtl/prf_ckpt_ctrl.sv",
      "rtl/prf_cap_logic.sv",
      "rtl/prf_alloc.sv",
      "rtl/prf_read_arb.sv",
      "rtl/prf_forward.sv",
      "rtl/prf_write_ctrl.sv",
      "rtl/prf_regfile.sv",
      "rtl/prf_axi_slave.sv",
      "rtl/prf_load_return.sv",
      "rtl/prf_top.sv",
      "tb/prf_sim_pkg.sv",
      "tb/prf_tb_pkg.sv",
      "tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=refusal",
      "+test=parity",
      "+test=caps",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=random +seed=2",
      "+test=refusal +seed=3",
      "+test=reset_both +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/prf_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.cfg.tcl",
    "sdc": [
      "constraints/prf_lane.func.sdc"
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