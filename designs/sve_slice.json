{
  "top": "sve_slice",
  "files": [
    "rtl/sve_pkg.sv",
    "rtl/sve_slice_pkg.sv",
    "rtl/sve_clock_gate.sv",
    "rtl/sve_clock_mux.sv",
    "rtl/sve_dram_arbiter.sv",
    "rtl/sve_first_one.sv",
    "rtl/sve_index_cache.sv",
    "rtl/sve_index_miss.sv",
    "rtl/sve_line_buffer.sv",
    "rtl/sve_log_writer.sv",
    "rtl/sve_request_pipeline.sv",
    "rtl/sve_reset_sync.sv",
    "rtl/sve_slice.sv",
    "rtl/sve_slice_egress.sv",
    "rtl/sve_slice_ingress.sv",
    "rtl/sve_sram_128x64.sv",
    "rtl/sve_sram_256x128.sv",
    "rtl/sve_sram_64x256.sv",
    "rtl/sve_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "shift_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sve_tb",
    "files": [
      "rtl/sve_apb_bridge.sv",
      "rtl/sve_bus_stage.sv",
      "rtl/sve_context.sv",
      "rtl/sve_flop_fifo.sv",
      "rtl/sve_host_egress.sv",
      "rtl/sve_host_ingress.sv",
      "rtl/sve_mbist.sv",
      "rtl/sve_pair_merge.sv",
      "rtl/sve_regs.sv",
      "rtl/sve_shift_clock_divider.sv",
      "rtl/sve_sram_256x64.sv",
      "rtl/sve_sync.sv",
      "rtl/sve_top.sv",
      "tb/sve_tb_pkg.sv",
      "tb/sve_tb_dram.sv",
      "tb/sve_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=slice_rate",
      "+test=latency",
      "+test=snapshot",
      "+test=index",
      "+test=limits",
      "+test=open_traffic",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=mbist +sve_sram_fault=fakeram_256x128",
      "+test=stress +seed=7"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/sve_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/sve_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
