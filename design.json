{
  "top": "lanner_pifo",
  "files": [
    "rtl/pifo_clock_gate.v",
    "rtl/pifo_sram_128x64.v",
    "rtl/pifo_array_block.v",
    "rtl/pifo_array.v",
    "rtl/pifo_overflow.v",
    "rtl/pifo_insert.v",
    "rtl/pifo_ingress.v",
    "rtl/pifo_flow_state.v",
    "rtl/pifo_rank.v",
    "rtl/pifo_config.v",
    "rtl/pifo_egress.v",
    "rtl/lanner_pifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lanner_pifo_tb",
    "files": [
      "tb/lanner_pifo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_flow",
      "+test=latency",
      "+test=config",
      "+test=full",
      "+test=overflow",
      "+test=wrap",
      "+test=egress",
      "+test=reset",
      "+test=order_below_base,pause_hold,spill_hold,last_bucket,floor_step_back",
      "+test=vtime_lead,strict_priority,priority_low_list,beyond_reach,low_list_step,step_back_last",
      "+test=reset_idle,vtime_class,priority_order,step_back,scrub_held,deadline_lead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pifo_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dequeue_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Architecture of a Real-Time Parallel Processor CODA-r, section 4.3"
    ]
  }
}
