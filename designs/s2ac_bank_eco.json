{
  "top": "s2ac_bank",
  "files": [
    "build/eco/src/rtl/s2ac_pkg.sv",
    "build/eco/src/rtl/s2ac_sram_256x64.sv",
    "build/eco/src/rtl/s2ac_clock_gate.sv",
    "build/eco/src/rtl/s2ac_tag_compare.sv",
    "build/eco/src/rtl/s2ac_region_table.sv",
    "build/eco/src/rtl/s2ac_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "s2ac_tb",
    "files": [
      "build/eco/src/rtl/s2ac_sram_128x64.sv",
      "build/eco/src/rtl/s2ac_sync.sv",
      "build/eco/src/rtl/s2ac_reset_sync.sv",
      "build/eco/src/rtl/s2ac_distributor.sv",
      "build/eco/src/rtl/s2ac_miss_queue.sv",
      "build/eco/src/rtl/s2ac_key_match.sv",
      "build/eco/src/rtl/s2ac_miss_offer.sv",
      "build/eco/src/rtl/s2ac_miss_merge.sv",
      "build/eco/src/rtl/s2ac_domain_cache.sv",
      "build/eco/src/rtl/s2ac_response_merge.sv",
      "build/eco/src/rtl/s2ac_ahb_regs.sv",
      "build/eco/src/rtl/s2ac_top.sv",
      "build/eco/src/tb/models/fakeram7_128x64.sv",
      "build/eco/src/model/s2ac_ref_pkg.sv",
      "build/eco/src/tb/s2ac_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=misses,offer_stage",
      "+test=fills",
      "+test=invalidations",
      "+test=miss_in_stream",
      "+test=walker_stalls",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=mixed +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/s2ac_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/s2ac_bank.settings.tcl",
    "sdc": [
      "constraints/s2ac_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
