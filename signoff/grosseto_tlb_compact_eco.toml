include = "signoff/grosseto_tlb_compact.limits.toml"
name = "grosseto_tlb_compact_eco"
# the patched RTL and bench, copied and patched by make ce-src
design = "eco/compact/design.json"
# each tool session stops after 60 minutes times patience; the constraint audit of a database of
# this size took 28 to 43 minutes in the release runs (r25)
patience = 3

[vars]
base = "build/flow_compact"
eco = "build/compact_eco"

# the patched RTL's own synthesis is the reference of the functional change
[files]
synth = "$eco/synth/grosseto_tlb.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# built on the kit update, so every corner extracts with its rules, 12% more capacitance on M1 to M7
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# an all-layer ECO on the derivative's final database: new cells in free sites near their logic,
# no other cell moved
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_*_", "rebuffer*", "remap*", "load_slew*", "hold*", "clkbuf_skew*", "clkbuf_balance*", "clockgate*", "u_walk.u_walk_rsp.wrsp_want*"]
reason = "the GPU top keeps the derivative's ports, pin shapes, pin order and outline; the change adds its cells in free sites near their logic and moves no cell of the derivative, and the only cells it removes are synthesized gates (_N_), the derivative's repair and hold buffers and remapped gates (rebuffer*, remap*, load_slew*, hold*) that the change leaves without loads, and the fine clock gates (clockgate*) and the balance buffers of clock leaves (clkbuf_skew*, clkbuf_balance*) whose registers all moved to new leaf buffers; the send register's four want bits keep their places under the name that synthesis gives them now that they load in every cycle"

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

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every table read is one 8-byte INCR beat, so the burst fields are fixed (interface specification, AXI read port)"

[[allow]]
what = "unread_input"
names = [
  "axi_rdata[4]", "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]", "axi_rdata[11]",
  "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]",
  "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]",
  "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]",
  "axi_rdata[68]", "axi_rdata[69]", "axi_rdata[70]", "axi_rdata[71]", "axi_rdata[72]", "axi_rdata[73]", "axi_rdata[74]", "axi_rdata[75]",
  "axi_rdata[104]", "axi_rdata[105]", "axi_rdata[106]", "axi_rdata[107]", "axi_rdata[108]", "axi_rdata[109]", "axi_rdata[110]", "axi_rdata[111]",
  "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]",
  "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]",
]
reason = "reserved bits of the two page-table entries in a beat (bits 11 to 4 and 63 to 40 of each), which the walk ignores (interface specification, page-table entry)"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat, so the last flag is expected high and not checked (interface specification, AXI read port)"

[[allow]]
what = "unread_input"
names = [
  "cmd_arg[49]", "cmd_arg[50]", "cmd_arg[51]", "cmd_arg[52]", "cmd_arg[53]", "cmd_arg[54]", "cmd_arg[55]", "cmd_arg[56]",
  "cmd_arg[57]", "cmd_arg[58]", "cmd_arg[59]", "cmd_arg[60]", "cmd_arg[61]", "cmd_arg[62]", "cmd_arg[63]",
]
reason = "no command uses argument bits above 48 (interface specification, command port)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and 32 chains are stitched by place after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input is synchronised by two flops in its own clock domain and then distributed by registers, and ring_rst_n also reaches a two-flop synchroniser in the core clock that holds off the configuration load while the ring is in reset"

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

[power]
workload = "test=workload,seed=11"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
