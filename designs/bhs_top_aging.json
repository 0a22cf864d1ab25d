{
  "top": "bhs_top",
  "files": [
    "build/aging/rtl/bhs_pkg.sv",
    "build/aging/rtl/bhs_clock_gate.sv",
    "build/aging/rtl/bhs_sync.sv",
    "build/aging/rtl/bhs_ram_group.sv",
    "build/aging/rtl/bhs_ram_plan.sv",
    "build/aging/rtl/bhs_rf_128x64.sv",
    "build/aging/rtl/bhs_rf_64x64.sv",
    "build/aging/rtl/bhs_hop_find_first.sv",
    "build/aging/rtl/bhs_hop_free_pool.sv",
    "build/aging/rtl/bhs_hop_alloc.sv",
    "build/aging/rtl/bhs_hop_node_pool.sv",
    "build/aging/rtl/bhs_hop_enqueue.sv",
    "build/aging/rtl/bhs_hop_footprints.sv",
    "build/aging/rtl/bhs_hop_copy.sv",
    "build/aging/rtl/bhs_hop_credit.sv",
    "build/aging/rtl/bhs_hop_release_queue.sv",
    "build/aging/rtl/bhs_hop_queue.sv",
    "build/aging/rtl/bhs_hop_pick.sv",
    "build/aging/rtl/bhs_hop_age.sv",
    "build/aging/rtl/bhs_hop_dwell.sv",
    "build/aging/rtl/bhs_hop_ingress.sv",
    "build/aging/rtl/bhs_hop_regs.sv",
    "build/aging/rtl/bhs_hopper.sv",
    "build/aging/rtl/bhs_top_reset.sv",
    "build/aging/rtl/bhs_top_ingress.sv",
    "build/aging/rtl/bhs_top_release.sv",
    "build/aging/rtl/bhs_top_slot.sv",
    "build/aging/rtl/bhs_top_revision.sv",
    "build/aging/rtl/bhs_top_regs.sv",
    "build/aging/rtl/bhs_reg_front.sv",
    "build/aging/rtl/bhs_reg_core.sv",
    "build/aging/rtl/bhs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bhs_tb",
    "files": [
      "build/slot_status/aging/tb/fakeram_256x128.sv",
      "build/slot_status/aging/tb/fakeram7_128x64.sv",
      "build/slot_status/aging/tb/fakeregfile_128x64.sv",
      "build/slot_status/aging/tb/fakeregfile_64x64.sv",
      "build/slot_status/aging/tb/bhs_model.sv",
      "build/slot_status/aging/tb/bhs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=exhaust",
      "+test=broadcast",
      "+test=backpressure",
      "+test=bank_stress",
      "+test=late_credit",
      "+test=slot_restart",
      "+test=footprint_mask"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/slot_status/aging/tb/bhs_model.sv",
  "macros": [
    "bhs_hopper",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
