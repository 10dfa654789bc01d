{
  "top": "sched",
  "files": [
    "rtl/sched_sync.v",
    "rtl/sched_reset_sync.v",
    "rtl/sched_clock_gate.v",
    "rtl/sched_desc_ram.v",
    "rtl/sched_rr_arbiter.v",
    "rtl/sched_beat_select.v",
    "rtl/sched_reservation.v",
    "rtl/sched_matcher.v",
    "rtl/sched_ingress.v",
    "rtl/sched_egress.v",
    "rtl/sched_credit.v",
    "rtl/sched_regs.v",
    "rtl/sched_ring.v",
    "rtl/sched.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sched_tb",
    "files": ["model/sched_model.sv", "tb/sched_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rematch",
      "+test=contention",
      "+test=credits",
      "+test=voq_full",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=idle_beat",
      "+test=long_distance",
      "+test=waiting",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sched_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/sched_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
