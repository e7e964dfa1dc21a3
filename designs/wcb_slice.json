{
  "top": "wcb_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wcb_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/wcb_tb_pkg.sv",
      "tb/wcb_exception_checks.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcb_slice/config.mk",
    "sdc": [
      "constraints/wcb_slice.func.sdc"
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
