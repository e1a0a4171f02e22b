rtl/tlb_pkg.sv
rtl/tlb_sync.sv
rtl/tlb_reset_sync.sv
rtl/tlb_clock_gate.sv
rtl/tlb_sram_256x64.sv
rtl/tlb_sram_128x64.sv
rtl/tlb_sram_64x28.sv
rtl/tlb_sram_64x21.sv
rtl/tlb_first_one.sv
rtl/tlb_onehot_mux.sv
rtl/tlb_group_select.sv
rtl/tlb_req_port.sv
rtl/tlb_xbar.sv
rtl/tlb_bank.sv
rtl/tlb_miss_arb.sv
rtl/tlb_rsp_port.sv
rtl/tlb_lookup.sv
rtl/tlb_merge.sv
rtl/tlb_prt.sv
rtl/tlb_walker.sv
rtl/tlb_walk_engine.sv
rtl/tlb_walk_cache.sv
rtl/tlb_vmid_table.sv
rtl/tlb_axi_master.sv
rtl/tlb_walk_rsp.sv
rtl/tlb_cmd.sv
rtl/tlb_walk.sv
rtl/tlb_ring_stop.sv
rtl/tlb_cfg_regs.sv
rtl/tlb_core_cfg.sv
rtl/grosseto_tlb.sv
rtl/macros/fakeram_256x64.v
rtl/macros/fakeram7_128x64.v
rtl/macros/fakeram7_64x28.v
rtl/macros/fakeram7_64x21.v
