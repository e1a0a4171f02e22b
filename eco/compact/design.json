{
  "top": "grosseto_tlb",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/tlb_sync.sv",
    "rtl/tlb_reset_sync.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_sram_256x64.sv",
    "rtl/tlb_sram_128x64.sv",
    "rtl/tlb_sram_64x28.sv",
    "rtl/tlb_sram_64x21.sv",
    "rtl/tlb_first_one.sv",
    "rtl/tlb_onehot_mux.sv",
    "rtl/tlb_group_select.sv",
    "rtl/tlb_req_port.sv",
    "rtl/tlb_xbar.sv",
    "rtl/tlb_bank.sv",
    "rtl/tlb_miss_arb.sv",
    "rtl/tlb_rsp_port.sv",
    "rtl/tlb_lookup.sv",
    "rtl/tlb_merge.sv",
    "build/compact_eco/src/rtl/tlb_prt.sv",
    "rtl/tlb_walker.sv",
    "rtl/tlb_walk_engine.sv",
    "rtl/tlb_walk_cache.sv",
    "rtl/tlb_vmid_table.sv",
    "rtl/tlb_axi_master.sv",
    "build/compact_eco/src/rtl/tlb_walk_rsp.sv",
    "rtl/tlb_cmd.sv",
    "build/compact_eco/src/rtl/tlb_walk.sv",
    "rtl/tlb_ring_stop.sv",
    "rtl/tlb_cfg_regs.sv",
    "rtl/tlb_core_cfg.sv",
    "rtl/grosseto_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grosseto_tlb_tb",
    "files": [
      "build/compact_eco/src/tb/tlb_ref_model.sv",
      "build/compact_eco/src/tb/tlb_tb_pkg.sv",
      "build/compact_eco/src/tb/tlb_req_driver.sv",
      "build/compact_eco/src/tb/tlb_rsp_checker.sv",
      "build/compact_eco/src/tb/tlb_axi_hub.sv",
      "build/compact_eco/src/tb/tlb_cmd_driver.sv",
      "build/compact_eco/src/tb/tlb_ring_driver.sv",
      "build/compact_eco/src/tb/grosseto_tlb_tb.sv"
    ],
    "inc": [
      "build/compact_eco/src/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=hit_stream",
      "+test=miss_stream",
      "+test=workload +seed=11",
      "+test=idle",
      "+test=merge_storm +seed=5",
      "+test=commands +seed=7 +held_port_rules",
      "+test=faults +seed=3 +held_port_rules",
      "+test=backpressure +seed=9 +held_port_rules",
      "+test=resets_core +seed=13 +ring_ns=7.3",
      "+test=resets_ring +seed=17 +ring_ns=13.7",
      "+test=ring +seed=19",
      "+test=wake +seed=23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/compact_eco/src/tb/tlb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
