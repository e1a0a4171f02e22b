include = "signoff/grosseto_tlb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/grosseto_tlb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/macros/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and 32 chains are stitched by place after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input is synchronised by two flops in its own clock domain and then distributed by registers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the scan muxes feed every register behind the synchronisers from the chains, and the resets are held by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.load_req", "u_cfg_regs.snapshot_ack", "u_core_cfg.load_ack", "u_core_cfg.reload_req", "u_core_cfg.snapshot_req"]
reason = "four-phase request and acknowledge between the ring and core clocks, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.hold_walk_cache_en", "u_cfg_regs.hold_fill_en", "u_cfg_regs.hold_walker_limit", "u_core_cfg.snapshot_status", "u_core_cfg.snapshot_hits", "u_core_cfg.snapshot_misses", "u_core_cfg.snapshot_walks", "u_core_cfg.snapshot_faults", "u_core_cfg.snapshot_count"]
reason = "held stable while the request is up and taken only once the synchronised request arrives"
