{
  "top": "bhs_top",
  "files": [
    "rtl/bhs_pkg.sv",
    "rtl/bhs_clock_gate.sv",
    "rtl/bhs_sync.sv",
    "rtl/bhs_ram_group.sv",
    "rtl/bhs_ram_plan.sv",
    "rtl/bhs_rf_128x64.sv",
    "rtl/bhs_rf_64x64.sv",
    "rtl/bhs_hop_find_first.sv",
    "rtl/bhs_hop_free_pool.sv",
    "rtl/bhs_hop_alloc.sv",
    "rtl/bhs_hop_node_pool.sv",
    "rtl/bhs_hop_enqueue.sv",
    "rtl/bhs_hop_footprints.sv",
    "rtl/bhs_hop_copy.sv",
    "rtl/bhs_hop_credit.sv",
    "rtl/bhs_hop_release_queue.sv",
    "rtl/bhs_hop_queue.sv",
    "rtl/bhs_hop_pick.sv",
    "rtl/bhs_hop_dwell.sv",
    "rtl/bhs_hop_ingress.sv",
    "rtl/bhs_hop_regs.sv",
    "rtl/bhs_hopper.sv",
    "rtl/bhs_top_reset.sv",
    "rtl/bhs_top_ingress.sv",
    "rtl/bhs_top_release.sv",
    "rtl/bhs_top_slot.sv",
    "rtl/bhs_top_revision.sv",
    "rtl/bhs_top_regs.sv",
    "rtl/bhs_reg_front.sv",
    "rtl/bhs_reg_core.sv",
    "rtl/bhs_top.sv"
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
      "build/slot_status/base/tb/fakeram_256x128.sv",
      "build/slot_status/base/tb/fakeram7_128x64.sv",
      "build/slot_status/base/tb/fakeregfile_128x64.sv",
      "build/slot_status/base/tb/fakeregfile_64x64.sv",
      "build/slot_status/base/tb/bhs_model.sv",
      "build/slot_status/base/tb/bhs_tb.sv"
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
  "model": "build/slot_status/base/tb/bhs_model.sv",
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
