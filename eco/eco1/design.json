{
  "top": "allier_ecm",
  "files": [
    "build/eco1/source/rtl/ecm_pkg.sv",
    "build/eco1/source/rtl/ecm_sync.sv",
    "build/eco1/source/rtl/ecm_reset_sync.sv",
    "build/eco1/source/rtl/ecm_clock_gate.sv",
    "build/eco1/source/rtl/ecm_frame_sram.sv",
    "build/eco1/source/rtl/ecm_matcher_sram.sv",
    "build/eco1/source/rtl/ecm_apb.sv",
    "build/eco1/source/rtl/ecm_queue_time_base.sv",
    "build/eco1/source/rtl/ecm_queue_assembly.sv",
    "build/eco1/source/rtl/ecm_queue_checker.sv",
    "build/eco1/source/rtl/ecm_queue_arbiter.sv",
    "build/eco1/source/rtl/ecm_queue_forwarder.sv",
    "build/eco1/source/rtl/ecm_open_queue.sv",
    "build/eco1/source/rtl/ecm_alloc_rank_compare.sv",
    "build/eco1/source/rtl/ecm_alloc_array.sv",
    "build/eco1/source/rtl/ecm_alloc_pass.sv",
    "build/eco1/source/rtl/ecm_alloc_response_fifo.sv",
    "build/eco1/source/rtl/ecm_allocator.sv",
    "build/eco1/source/rtl/ecm_crossbar.sv",
    "build/eco1/source/rtl/ecm_rate_matcher.sv",
    "build/eco1/source/rtl/ecm_rate_matcher_pair.sv",
    "build/eco1/source/rtl/allier_ecm.sv"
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
      "build/eco1/source/tb/ecm_tb_pkg.sv",
      "build/eco1/source/tb/ecm_tb_if.sv",
      "build/eco1/source/tb/ecm_tb_model.sv",
      "build/eco1/source/tb/ecm_tb_runs.sv",
      "build/eco1/source/tb/allier_ecm_tb.sv"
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
  "model": "build/eco1/source/model/allocator.py",
  "macros": [
    "build/eco1/source/rtl/macros/fakeram7_64x256.sv",
    "build/eco1/source/rtl/macros/fakeregfile_128x64.sv"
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
