{
  "top": "wcb_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "tb/wcb_tb_pkg.sv",
      "tb/wcb_exception_checks.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=backpressure",
      "+test=release_order",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=full_table",
      "+test=retire_race",
      "+test=probe_order",
      "+test=ahb",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wcb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "wcb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcb_top/config.mk",
    "sdc": [
      "constraints/wcb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
