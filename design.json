{
  "top": "uop_cache",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/tag_ram.sv",
    "rtl/data_ram.sv",
    "rtl/predictor_ram.sv",
    "rtl/apb_regs.sv",
    "rtl/core_registers.sv",
    "rtl/checkpoint_queue.sv",
    "rtl/verify_predictor.sv",
    "rtl/pointer_update.sv",
    "rtl/fill_unit.sv",
    "rtl/line_output.sv",
    "rtl/next_line.sv",
    "rtl/uop_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "uop_cache_tb",
    "files": [
      "tb/uop_cache_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=backpressure +seed=1",
      "+test=fill_replace +seed=3",
      "+test=overrides +seed=4 +walk_phases",
      "+test=resets +seed=6",
      "+test=lines +seed=8",
      "+test=registers +seed=9",
      "+test=predictor +seed=10",
      "+test=override_wait +seed=11",
      "+test=trap_redirect +seed=14",
      "+test=walk_redirect +seed=16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uop_cache_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "uops_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
