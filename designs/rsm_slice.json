{
  "top": "rsm_slice",
  "files": ["rtl/common/rsm_sram_256x64.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rsm_tb",
    "files": ["rtl/common/*.sv", "rtl/top/*.sv", "rtl/macro_models/fakeram_256x64.v", "rtl/macro_models/fakeregfile_64x64.v", "model/rsm_ref_pkg.sv", "tb/*.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsm_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rsm_slice/config.mk", "sdc": ["constraints/rsm_slice/func.sdc"]},
  "goal": {"figure": "bench_max_pop_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
