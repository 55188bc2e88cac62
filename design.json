{
  "top": "ring_top",
  "files": [
    "rtl/ring_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/stop_queue.sv",
    "rtl/stop_inject.sv",
    "rtl/stop_arbiter.sv",
    "rtl/stop_eject.sv",
    "rtl/stop_order.sv",
    "rtl/stop_resv.sv",
    "rtl/stop_slot.sv",
    "rtl/ring_stop.sv",
    "rtl/sync_2ff.sv",
    "rtl/ring_link.sv",
    "rtl/ring_master.sv",
    "rtl/ring_starve.sv",
    "rtl/ring_counters.sv",
    "rtl/ring_hold.sv",
    "rtl/ring_regs.sv",
    "rtl/reg_port.sv",
    "rtl/ring_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ring_tb",
    "files": [
      "model/ring_ref.sv",
      "tb/ring_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=neighbor",
      "+test=order",
      "+test=reservation",
      "+test=token",
      "+test=registers",
      "+test=reset_ring",
      "+test=reset_port",
      "+test=reset_both",
      "+test=stress",
      "+test=served"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ring_ref.sv",
  "macros": [
    "ring_stop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_top/config.mk",
    "sdc": [
      "constraints/ring_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
