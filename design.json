{
  "top": "rdoq",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdoq_tb",
    "files": ["tb/rdoq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=long_short",
      "+test=zero_branch",
      "+test=edges",
      "+test=thresholds",
      "+test=classes",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdoq_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/rdoq_func.sdc"]},
  "goal": {"figure": "workload_cycles_per_position", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
