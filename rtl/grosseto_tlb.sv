module grosseto_tlb
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic req0_valid,
  output logic req0_ready,
  input  logic [5:0] req0_vmid,
  input  logic [35:0] req0_vpn,
  input  logic [11:0] req0_rid,
  input  logic [1:0] req0_type,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [5:0] req1_vmid,
  input  logic [35:0] req1_vpn,
  input  logic [11:0] req1_rid,
  input  logic [1:0] req1_type,
  input  logic req2_valid,
  output logic req2_ready,
  input  logic [5:0] req2_vmid,
  input  logic [35:0] req2_vpn,
  input  logic [11:0] req2_rid,
  input  logic [1:0] req2_type,
  input  logic req3_valid,
  output logic req3_ready,
  input  logic [5:0] req3_vmid,
  input  logic [35:0] req3_vpn,
  input  logic [11:0] req3_rid,
  input  logic [1:0] req3_type,
  output logic rsp0_valid,
  input  logic rsp0_ready,
  output logic [11:0] rsp0_rid,
  output logic [27:0] rsp0_ppn,
  output logic [1:0] rsp0_size,
  output logic [1:0] rsp0_perm,
  output logic [1:0] rsp0_status,
  output logic rsp1_valid,
  input  logic rsp1_ready,
  output logic [11:0] rsp1_rid,
  output logic [27:0] rsp1_ppn,
  output logic [1:0] rsp1_size,
  output logic [1:0] rsp1_perm,
  output logic [1:0] rsp1_status,
  output logic rsp2_valid,
  input  logic rsp2_ready,
  output logic [11:0] rsp2_rid,
  output logic [27:0] rsp2_ppn,
  output logic [1:0] rsp2_size,
  output logic [1:0] rsp2_perm,
  output logic [1:0] rsp2_status,
  output logic rsp3_valid,
  input  logic rsp3_ready,
  output logic [11:0] rsp3_rid,
  output logic [27:0] rsp3_ppn,
  output logic [1:0] rsp3_size,
  output logic [1:0] rsp3_perm,
  output logic [1:0] rsp3_status,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,
  output logic [5:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [5:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [1:0] cmd_op,
  input  logic [7:0] cmd_tag,
  input  logic [5:0] cmd_vmid,
  input  logic [63:0] cmd_arg,
  output logic cmd_ack_valid,
  input  logic cmd_ack_ready,
  output logic [7:0] cmd_ack_tag,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_rst;
  logic ring_rst;
  logic ports_open;

  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_ready;
  logic [PORTS-1:0][VMID_W-1:0] req_vmid;
  logic [PORTS-1:0][VPN_W-1:0] req_vpn;
  logic [PORTS-1:0][RID_W-1:0] req_rid;
  logic [PORTS-1:0][TYPE_W-1:0] req_type;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0] rsp_ready;
  logic [PORTS-1:0][RID_W-1:0] rsp_rid;
  logic [PORTS-1:0][PPN_W-1:0] rsp_ppn;
  logic [PORTS-1:0][1:0] rsp_size;
  logic [PORTS-1:0][1:0] rsp_perm;
  logic [PORTS-1:0][1:0] rsp_status;

  logic lookup_init_done;
  logic walk_init_done;

  logic miss_valid;
  logic miss_ready;
  logic [VMID_W-1:0] miss_vmid;
  logic [VPN_W-1:0] miss_vpn;
  logic [RID_W-1:0] miss_rid;
  logic [TYPE_W-1:0] miss_type;
  logic [PORT_W-1:0] miss_port;
  logic [WAY_W-1:0] miss_way;

  logic fill_held;
  logic fill_valid;
  logic fill_ready;
  logic [VMID_W-1:0] fill_vmid;
  logic [VPN_W-1:0] fill_vpn;
  logic [WAY_W-1:0] fill_way;
  logic [PPN_W-1:0] fill_ppn;
  logic [1:0] fill_size;
  logic [1:0] fill_perm;

  logic wrsp_valid;
  logic [PORT_W-1:0] wrsp_port;
  logic [RID_W-1:0] wrsp_rid;
  logic [PPN_W-1:0] wrsp_ppn;
  logic [1:0] wrsp_size;
  logic [1:0] wrsp_perm;
  logic [1:0] wrsp_status;
  logic [PORTS-1:0] wrsp_want;
  logic [PORTS-1:0] wrsp_space;

  logic sweep_start;
  logic [1:0] sweep_op;
  logic [VMID_W-1:0] sweep_vmid;
  logic [VPN_W-1:0] sweep_vpn;
  logic sweep_done;
  logic drain_start;
  logic drain_done;

  logic [2:0] hit_events;
  logic [2:0] miss_events;
  logic [2:0] lookup_fault_events;
  logic [2:0] walk_fault_events;
  logic walk_events;
  logic [WALKER_W-1:0] walkers_active;
  logic cmd_busy;

  logic cfg_walk_cache_en;
  logic cfg_fill_en;
  logic [WALKER_W-1:0] cfg_walker_limit;
  logic cfg_loaded;

  logic ring_reg_write;
  logic [7:0] ring_reg_address;
  logic [RING_W-1:0] ring_reg_write_data;
  logic [RING_W-1:0] ring_reg_read_data;

  logic load_req;
  logic load_ack;
  logic reload_req;
  logic hold_walk_cache_en;
  logic hold_fill_en;
  logic [WALKER_W-1:0] hold_walker_limit;
  logic snapshot_req;
  logic snapshot_ack;
  logic [7:0] snapshot_status;
  logic [15:0] snapshot_hits;
  logic [15:0] snapshot_misses;
  logic [15:0] snapshot_walks;
  logic [15:0] snapshot_faults;
  logic [15:0] snapshot_count;

  // resets
  tlb_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_out(core_rst)
  );

  tlb_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_out(ring_rst)
  );

  // request and response ports
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_vmid = {req3_vmid, req2_vmid, req1_vmid, req0_vmid};
  assign req_vpn = {req3_vpn, req2_vpn, req1_vpn, req0_vpn};
  assign req_rid = {req3_rid, req2_rid, req1_rid, req0_rid};
  assign req_type = {req3_type, req2_type, req1_type, req0_type};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};
  assign rsp0_valid = rsp_valid[0];
  assign rsp0_rid = rsp_rid[0];
  assign rsp0_ppn = rsp_ppn[0];
  assign rsp0_size = rsp_size[0];
  assign rsp0_perm = rsp_perm[0];
  assign rsp0_status = rsp_status[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_rid = rsp_rid[1];
  assign rsp1_ppn = rsp_ppn[1];
  assign rsp1_size = rsp_size[1];
  assign rsp1_perm = rsp_perm[1];
  assign rsp1_status = rsp_status[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp2_rid = rsp_rid[2];
  assign rsp2_ppn = rsp_ppn[2];
  assign rsp2_size = rsp_size[2];
  assign rsp2_perm = rsp_perm[2];
  assign rsp2_status = rsp_status[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp3_rid = rsp_rid[3];
  assign rsp3_ppn = rsp_ppn[3];
  assign rsp3_size = rsp_size[3];
  assign rsp3_perm = rsp_perm[3];
  assign rsp3_status = rsp_status[3];

  // port opening after reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= lookup_init_done & walk_init_done & cfg_loaded;
    end
  end

  tlb_lookup u_lookup (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_vmid(req_vmid),
    .req_vpn(req_vpn),
    .req_rid(req_rid),
    .req_type(req_type),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_rid(rsp_rid),
    .rsp_ppn(rsp_ppn),
    .rsp_size(rsp_size),
    .rsp_perm(rsp_perm),
    .rsp_status(rsp_status),
    .ports_open(ports_open),
    .init_done(lookup_init_done),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_vmid(miss_vmid),
    .miss_vpn(miss_vpn),
    .miss_rid(miss_rid),
    .miss_type(miss_type),
    .miss_port(miss_port),
    .miss_way(miss_way),
    .fill_held(fill_held),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_vmid(fill_vmid),
    .fill_vpn(fill_vpn),
    .fill_way(fill_way),
    .fill_ppn(fill_ppn),
    .fill_size(fill_size),
    .fill_perm(fill_perm),
    .wrsp_valid(wrsp_valid),
    .wrsp_port(wrsp_port),
    .wrsp_rid(wrsp_rid),
    .wrsp_ppn(wrsp_ppn),
    .wrsp_size(wrsp_size),
    .wrsp_perm(wrsp_perm),
    .wrsp_status(wrsp_status),
    .wrsp_want(wrsp_want),
    .wrsp_space(wrsp_space),
    .sweep_start(sweep_start),
    .sweep_op(sweep_op),
    .sweep_vmid(sweep_vmid),
    .sweep_vpn(sweep_vpn),
    .sweep_done(sweep_done),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .hit_events(hit_events),
    .miss_events(miss_events),
    .fault_events(lookup_fault_events)
  );

  tlb_walk u_walk (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_vmid(miss_vmid),
    .miss_vpn(miss_vpn),
    .miss_rid(miss_rid),
    .miss_type(miss_type),
    .miss_port(miss_port),
    .miss_way(miss_way),
    .fill_held(fill_held),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_vmid(fill_vmid),
    .fill_vpn(fill_vpn),
    .fill_way(fill_way),
    .fill_ppn(fill_ppn),
    .fill_size(fill_size),
    .fill_perm(fill_perm),
    .wrsp_valid(wrsp_valid),
    .wrsp_port(wrsp_port),
    .wrsp_rid(wrsp_rid),
    .wrsp_ppn(wrsp_ppn),
    .wrsp_size(wrsp_size),
    .wrsp_perm(wrsp_perm),
    .wrsp_status(wrsp_status),
    .wrsp_want(wrsp_want),
    .wrsp_space(wrsp_space),
    .sweep_start(sweep_start),
    .sweep_op(sweep_op),
    .sweep_vmid(sweep_vmid),
    .sweep_vpn(sweep_vpn),
    .sweep_done(sweep_done),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_tag(cmd_tag),
    .cmd_vmid(cmd_vmid),
    .cmd_arg(cmd_arg),
    .cmd_ack_valid(cmd_ack_valid),
    .cmd_ack_ready(cmd_ack_ready),
    .cmd_ack_tag(cmd_ack_tag),
    .ports_open(ports_open),
    .init_done(walk_init_done),
    .cfg_walk_cache_en(cfg_walk_cache_en),
    .cfg_fill_en(cfg_fill_en),
    .cfg_walker_limit(cfg_walker_limit),
    .walkers_active(walkers_active),
    .cmd_busy(cmd_busy),
    .walk_events(walk_events),
    .fault_events(walk_fault_events)
  );

  // register ring
  tlb_ring_stop u_ring_stop (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_write(ring_reg_write),
    .reg_address(ring_reg_address),
    .reg_write_data(ring_reg_write_data),
    .reg_read_data(ring_reg_read_data)
  );

  tlb_cfg_regs u_cfg_regs (
    .clk(ring_clk),
    .rst(ring_rst),
    .reg_write(ring_reg_write),
    .reg_address(ring_reg_address),
    .reg_write_data(ring_reg_write_data),
    .reg_read_data(ring_reg_read_data),
    .load_req(load_req),
    .load_ack(load_ack),
    .reload_req(reload_req),
    .hold_walk_cache_en(hold_walk_cache_en),
    .hold_fill_en(hold_fill_en),
    .hold_walker_limit(hold_walker_limit),
    .snapshot_req(snapshot_req),
    .snapshot_ack(snapshot_ack),
    .snapshot_status(snapshot_status),
    .snapshot_hits(snapshot_hits),
    .snapshot_misses(snapshot_misses),
    .snapshot_walks(snapshot_walks),
    .snapshot_faults(snapshot_faults),
    .snapshot_count(snapshot_count)
  );

  // core copy of the configuration and status
  tlb_core_cfg u_core_cfg (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .ring_rst_n(ring_rst_n),
    .load_req(load_req),
    .load_ack(load_ack),
    .reload_req(reload_req),
    .hold_walk_cache_en(hold_walk_cache_en),
    .hold_fill_en(hold_fill_en),
    .hold_walker_limit(hold_walker_limit),
    .cfg_walk_cache_en(cfg_walk_cache_en),
    .cfg_fill_en(cfg_fill_en),
    .cfg_walker_limit(cfg_walker_limit),
    .cfg_loaded(cfg_loaded),
    .ports_open(ports_open),
    .cmd_busy(cmd_busy),
    .walkers_active(walkers_active),
    .hit_events(hit_events),
    .miss_events(miss_events),
    .walk_events(walk_events),
    .lookup_fault_events(lookup_fault_events),
    .walk_fault_events(walk_fault_events),
    .snapshot_req(snapshot_req),
    .snapshot_ack(snapshot_ack),
    .snapshot_status(snapshot_status),
    .snapshot_hits(snapshot_hits),
    .snapshot_misses(snapshot_misses),
    .snapshot_walks(snapshot_walks),
    .snapshot_faults(snapshot_faults),
    .snapshot_count(snapshot_count)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
