{
  "top": "rsm_top",
  "files": [
    "rtl/common/rsm_sram_256x64.sv",
    "rtl/common/rsm_clock_gate.sv",
    "rtl/common/rsm_reset_sync.sv",
    "rtl/common/rsm_sram_64x64_2p.sv",
    "rtl/common/rsm_sync2.sv",
    "rtl/slice/rsm_slice_pkg.sv",
    "rtl/slice/rsm_slice.sv",
    "rtl/slice/rsm_slice_accept.sv",
    "rtl/slice/rsm_slice_events.sv",
    "rtl/slice/rsm_slice_lane.sv",
    "rtl/slice/rsm_slice_pointer.sv",
    "rtl/slice/rsm_slice_refill.sv",
    "rtl/slice/rsm_slice_replay.sv",
    "rtl/slice/rsm_slice_response.sv",
    "rtl/slice/rsm_slice_return.sv",
    "rtl/slice/rsm_slice_schedule.sv",
    "rtl/slice/rsm_slice_spill.sv",
    "rtl/top/rsm_apb_regs.sv",
    "rtl/top/rsm_axi_write.sv",
    "rtl/top/rsm_block_address.sv",
    "rtl/top/rsm_config_sync.sv",
    "rtl/top/rsm_counters.sv",
    "rtl/top/rsm_iso_clamp.sv",
    "rtl/top/rsm_port_buffer.sv",
    "rtl/top/rsm_power_sequencer.sv",
    "rtl/top/rsm_refill_unit.sv",
    "rtl/top/rsm_round_robin.sv",
    "rtl/top/rsm_slice_link.sv",
    "rtl/top/rsm_spill_arbiter.sv",
    "rtl/top/rsm_top.sv",
    "rtl/top/rsm_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "rsm_tb",
    "files": [
      "rtl/macro_models/fakeram_256x64.v",
      "rtl/macro_models/fakeregfile_64x64.v",
      "model/rsm_ref_pkg.sv",
      "tb/rsm_axi_checker.sv",
      "tb/rsm_axi_l1.sv",
      "tb/rsm_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=wstall",
      "+test=replay",
      "+test=blocks",
      "+test=axi_error",
      "+test=commit",
      "+test=reset",
      "+test=power",
      "+test=backpressure",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rsm_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rsm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsm_top/config.mk",
    "sdc": [
      "constraints/rsm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
