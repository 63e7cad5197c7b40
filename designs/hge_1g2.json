{
  "top": "hge",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "hge_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=random",
      "+test=levels",
      "+test=numeric",
      "+test=loads",
      "+test=brick",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hge_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/hge_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
