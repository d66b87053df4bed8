{
  "top": "prf_top",
  "files": [
    "build/eco2/src/rtl/prf_pkg.sv",
    "build/eco2/src/rtl/prf_clock_gate.sv",
    "build/eco2/src/rtl/prf_sync.sv",
    "build/eco2/src/rtl/prf_reset_sync.sv",
    "build/eco2/src/rtl/prf_regfile_ram.sv",
    "build/eco2/src/rtl/prf_bank.sv",
    "build/eco2/src/rtl/prf_wb_pipe.sv",
    "build/eco2/src/rtl/prf_write_buffer.sv",
    "build/eco2/src/rtl/prf_crossbar.sv",
    "build/eco2/src/rtl/prf_lane.sv",
    "build/eco2/src/rtl/prf_ckpt_ram.sv",
    "build/eco2/src/rtl/prf_free_pool.sv",
    "build/eco2/src/rtl/prf_ckpt_ctrl.sv",
    "build/eco2/src/rtl/prf_cap_logic.sv",
    "build/eco2/src/rtl/prf_alloc.sv",
    "build/eco2/src/rtl/prf_read_arb.sv",
    "build/eco2/src/rtl/prf_forward.sv",
    "build/eco2/src/rtl/prf_write_ctrl.sv",
    "build/eco2/src/rtl/prf_regfile.sv",
    "build/eco2/src/rtl/prf_axi_slave.sv",
    "build/eco2/src/rtl/prf_load_return.sv",
    "build/eco2/src/rtl/prf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111111,
      "target_ns": 1.111111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222222,
      "target_ns": 2.222222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prf_tb",
    "files": [
      "build/eco2/src/tb/prf_sim_pkg.sv",
      "build/eco2/src/tb/prf_tb_pkg.sv",
      "build/eco2/src/tb/prf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=eco2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/prf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "prf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.cfg.tcl",
    "sdc": [
      "constraints/prf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}