{
  "top": "rsm_top",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rsm_tb",
    "files": ["rtl/macro_models/fakeram_256x64.v", "rtl/macro_models/fakeregfile_64x64.v", "model/rsm_ref_pkg.sv", "tb/*.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsm_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "rsm_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/rsm_top/config.mk", "sdc": ["constraints/rsm_top/func.sdc"]},
  "goal": {"figure": "bench_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
