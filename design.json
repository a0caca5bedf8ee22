{
  "top": "kv_array",
  "files": [
    "rtl/kv_sync.sv",
    "rtl/kv_clock_gate.sv",
    "rtl/kv_sram_256x64.sv",
    "rtl/kv_ptc.sv",
    "rtl/kv_ptw.sv",
    "rtl/kv_context_table.sv",
    "rtl/kv_desc_intake.sv",
    "rtl/kv_walk_sched.sv",
    "rtl/kv_read_issue.sv",
    "rtl/kv_engine_regs.sv",
    "rtl/kv_return_tracker.sv",
    "rtl/kv_staging.sv",
    "rtl/kv_drain.sv",
    "rtl/kv_rotator.sv",
    "rtl/kv_out_packer.sv",
    "rtl/kv_page_list.sv",
    "rtl/kv_completion.sv",
    "rtl/kv_engine.sv",
    "rtl/kv_round_robin.sv",
    "rtl/kv_reset_sync.sv",
    "rtl/kv_clock_unit.sv",
    "rtl/kv_pipe.sv",
    "rtl/kv_csr.sv",
    "rtl/kv_dispatch.sv",
    "rtl/kv_read_arb.sv",
    "rtl/kv_port_slice.sv",
    "rtl/kv_id_router.sv",
    "rtl/kv_tx_merger.sv",
    "rtl/kv_tx_slice.sv",
    "rtl/kv_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kv_array_tb",
    "files": [
      "model/kv_model_pkg.sv",
      "tb/kv_bench_pkg.sv",
      "tb/kv_read_memory.sv",
      "tb/kv_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=misses",
      "+test=errors,base_change",
      "+test=ranges",
      "+test=registers,sweep_status",
      "+test=pages,page_wait +seed=3",
      "+test=resets,heads_change",
      "+test=reset_min +seed=3",
      "+test=scan",
      "+test=engines +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kv_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "kv_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kv_array/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}