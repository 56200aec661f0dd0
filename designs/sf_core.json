{
  "top": "sf_core",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_128x64.sv",
    "rtl/sf_spread_se.sv",
    "rtl/sf_route_se.sv",
    "rtl/sf_network.sv",
    "rtl/sf_slot_timer.sv",
    "rtl/sf_cell_store.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_sram_256x64.sv",
    "rtl/sf_reset_tree.sv",
    "rtl/sf_ahb_regs.sv",
    "rtl/sf_schedule.sv",
    "rtl/sf_queue_ctrl.sv",
    "rtl/sf_ack_compare.sv",
    "rtl/sf_egress_merge.sv",
    "rtl/sf_core.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sf_core_tb",
    "files": [
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram_256x64.sv",
      "model/sf_ref_model.sv",
      "tb/sf_link_partner.sv",
      "tb/sf_ahb_master.sv",
      "tb/sf_core_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=packets",
      "+test=errors",
      "+test=credits",
      "+test=ahb",
      "+test=reset",
      "+test=sos_phase",
      "+test=starvation",
      "+test=timeout",
      "+test=ahb_swap_read",
      "+test=ahb_reset_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sf_ref_model.sv",
  "macros": ["fakeram7_128x64", "fakeram_256x64", "sf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/sf_core/config.mk", "sdc": ["constraints/sf_core_func.sdc"]},
  "goal": {"figure": "bench_loop_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a Fault Tolerant ATM Switch",
      "VLSI Implementation of a Switch Fabric for Mixed ATM and IP Traffic"
    ]
  }
}
