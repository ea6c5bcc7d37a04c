{
  "top": "s2ac_top",
  "files": [
    "rtl/s2ac_pkg.sv",
    "rtl/s2ac_sram_256x64.sv",
    "rtl/s2ac_clock_gate.sv",
    "rtl/s2ac_tag_compare.sv",
    "rtl/s2ac_region_table.sv",
    "rtl/s2ac_bank.sv",
    "rtl/s2ac_sram_128x64.sv",
    "rtl/s2ac_sync.sv",
    "rtl/s2ac_reset_sync.sv",
    "rtl/s2ac_distributor.sv",
    "rtl/s2ac_miss_queue.sv",
    "rtl/s2ac_key_match.sv",
    "rtl/s2ac_miss_offer.sv",
    "rtl/s2ac_miss_merge.sv",
    "rtl/s2ac_domain_cache.sv",
    "rtl/s2ac_response_merge.sv",
    "rtl/s2ac_ahb_regs.sv",
    "rtl/s2ac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "s2ac_tb",
    "files": [
      "model/s2ac_ref_pkg.sv",
      "tb/s2ac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=misses,offer_stage",
      "+test=fills",
      "+test=invalidations",
      "+test=miss_in_stream",
      "+test=walker_stalls,ack_order",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=mixed +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/s2ac_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "s2ac_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/s2ac_top.settings.tcl",
    "sdc": [
      "constraints/s2ac_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
