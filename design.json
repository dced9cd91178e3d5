{
  "top": "dcoh_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/ram_256x64_wrap.sv",
    "rtl/common/ram_64x256_wrap.sv",
    "rtl/common/regfile_128x64_wrap.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/test/bist_control.sv",
    "rtl/test/march_sp.sv",
    "rtl/test/march_tp.sv",
    "rtl/test/test_port.sv",
    "rtl/slice/bias_lookup.sv",
    "rtl/slice/conflict_tracker.sv",
    "rtl/slice/dcoh_slice.sv",
    "rtl/slice/flip_sequencer.sv",
    "rtl/slice/request_queue.sv",
    "rtl/top/csr_regs.sv",
    "rtl/top/d2h_queue.sv",
    "rtl/top/dcoh_top.sv",
    "rtl/top/h2d_queue.sv",
    "rtl/top/mc_port.sv",
    "rtl/top/recall_buffer.sv",
    "rtl/top/req_xbar.sv",
    "rtl/top/round_robin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "csr_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "wrck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "wrstn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcoh_tb",
    "files": [
      "tb/dcoh_tb_pkg.sv",
      "tb/dcoh_ref_model.sv",
      "tb/dcoh_acc_driver.sv",
      "tb/dcoh_host_model.sv",
      "tb/dcoh_mem_model.sv",
      "tb/dcoh_axil_driver.sv",
      "tb/dcoh_wsp_driver.sv",
      "tb/dcoh_monitor.sv",
      "tb/dcoh_protocol_checker.sv",
      "tb/dcoh_slice_tests.sv",
      "tb/dcoh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=flips",
      "+test=stream",
      "+test=full",
      "+test=bist",
      "+test=resets",
      "+test=registers",
      "+test=order",
      "+test=slice"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dcoh_ref_model.sv",
  "macros": [
    {
      "name": "dcoh_slice"
    },
    {
      "name": "fakeram7_64x256",
      "model": "models/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcoh_top.mk",
    "sdc": [
      "constraints/dcoh_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 1500, Standard Testability Method for Embedded Core-based Integrated Circuits"
    ]
  }
}
