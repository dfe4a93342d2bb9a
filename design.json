{
  "top": "gather_engine",
  "files": [
    "rtl/ge_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/cfg_regs.sv",
    "rtl/cmd_intake.sv",
    "rtl/addr_gen.sv",
    "rtl/sort_window.sv",
    "rtl/line_tracker.sv",
    "rtl/req_issue.sv",
    "rtl/waiter_pool.sv",
    "rtl/rsp_extract.sv",
    "rtl/rob.sv",
    "rtl/req_fifo.sv",
    "rtl/rsp_fifo.sv",
    "rtl/gather_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gather_engine_tb",
    "files": [
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeram7_64x28.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeregfile_32x46.v",
      "tb/ref_model.sv",
      "tb/mem_model.sv",
      "tb/gather_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=random,shared +seed=1",
      "+test=random,shared +seed=2",
      "+test=corner",
      "+test=reset_core",
      "+test=reset_mem,reset_cfg",
      "+test=reset_min,reset_edge",
      "+test=errors",
      "+test=regs",
      "+test=sparse,degree2",
      "+test=order",
      "+test=reissue,merge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gather_engine_func.sdc",
      "constraints/gather_engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
