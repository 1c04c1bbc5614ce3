{
  "top": "allier_ecm",
  "files": [
    "rtl/ecm_pkg.sv",
    "rtl/ecm_sync.sv",
    "rtl/ecm_reset_sync.sv",
    "rtl/ecm_clock_gate.sv",
    "rtl/ecm_frame_sram.sv",
    "rtl/ecm_matcher_sram.sv",
    "rtl/ecm_apb.sv",
    "rtl/ecm_queue_time_base.sv",
    "rtl/ecm_queue_assembly.sv",
    "rtl/ecm_queue_checker.sv",
    "rtl/ecm_queue_arbiter.sv",
    "rtl/ecm_queue_forwarder.sv",
    "rtl/ecm_open_queue.sv",
    "rtl/ecm_alloc_rank_compare.sv",
    "rtl/ecm_alloc_array.sv",
    "rtl/ecm_alloc_pass.sv",
    "rtl/ecm_alloc_response_fifo.sv",
    "rtl/ecm_allocator.sv",
    "rtl/ecm_crossbar.sv",
    "rtl/ecm_rate_matcher.sv",
    "rtl/ecm_rate_matcher_pair.sv",
    "rtl/allier_ecm.sv"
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
      "period_ns": 10,
      "target_ns": 10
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
    "top": "allier_ecm_tb",
    "files": [
      "tb/ecm_tb_pkg.sv",
      "tb/ecm_tb_if.sv",
      "tb/ecm_tb_model.sv",
      "tb/ecm_tb_runs.sv",
      "tb/allier_ecm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uncontended",
      "+test=contention",
      "+test=wide",
      "+test=crossing",
      "+test=rejects,bad_destination",
      "+test=rates",
      "+test=close",
      "+test=apb",
      "+test=reset_core,reset_apb",
      "+test=random",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/allocator.py",
  "macros": [
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/allier_ecm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_phy_dwords_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
