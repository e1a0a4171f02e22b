module tlb_walk
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic miss_valid,
  output logic miss_ready,
  input  logic [VMID_W-1:0] miss_vmid,
  input  logic [VPN_W-1:0] miss_vpn,
  input  logic [RID_W-1:0] miss_rid,
  input  logic [TYPE_W-1:0] miss_type,
  input  logic [PORT_W-1:0] miss_port,
  input  logic [WAY_W-1:0] miss_way,

  output logic fill_held,
  output logic fill_valid,
  input  logic fill_ready,
  output logic [VMID_W-1:0] fill_vmid,
  output logic [VPN_W-1:0] fill_vpn,
  output logic [WAY_W-1:0] fill_way,
  output logic [PPN_W-1:0] fill_ppn,
  output logic [1:0] fill_size,
  output logic [1:0] fill_perm,

  output logic wrsp_valid,
  output logic [PORT_W-1:0] wrsp_port,
  output logic [RID_W-1:0] wrsp_rid,
  output logic [PPN_W-1:0] wrsp_ppn,
  output logic [1:0] wrsp_size,
  output logic [1:0] wrsp_perm,
  output logic [1:0] wrsp_status,
  output logic [PORTS-1:0] wrsp_want,
  input  logic [PORTS-1:0] wrsp_space,

  output logic sweep_start,
  output logic [1:0] sweep_op,
  output logic [VMID_W-1:0] sweep_vmid,
  output logic [VPN_W-1:0] sweep_vpn,
  input  logic sweep_done,

  output logic drain_start,
  input  logic drain_done,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [PADDR_W-1:0] axi_araddr,
  output logic [WALKER_W-1:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [WALKER_W-1:0] axi_rid,
  input  logic [1:0] axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [1:0] cmd_op,
  input  logic [CMD_TAG_W-1:0] cmd_tag,
  input  logic [VMID_W-1:0] cmd_vmid,
  input  logic [CMD_ARG_W-1:0] cmd_arg,
  output logic cmd_ack_valid,
  input  logic cmd_ack_ready,
  output logic [CMD_TAG_W-1:0] cmd_ack_tag,

  input  logic ports_open,
  output logic init_done,

  input  logic cfg_walk_cache_en,
  input  logic cfg_fill_en,
  input  logic [5:0] cfg_walker_limit,

  output logic [5:0] walkers_active,
  output logic cmd_busy,
  output logic walk_events,
  output logic [2:0] fault_events
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (WALKERS + GROUP_SIZE - 1) / GROUP_SIZE;

  // gated clocks
  logic clk_miss;
  logic clk_rsp;
  logic clk_cache;
  logic [GROUPS-1:0] clk_group;

  // merge broadcast
  logic merge_valid;
  logic [VMID_W-1:0] merge_vmid;
  logic [VPN_W-1:0] merge_vpn;
  logic [GROUPS-1:0][VMID_W-1:0] copy_vmid;
  logic [GROUPS-1:0][VPN_W-1:0] copy_vpn;
  logic [GROUPS-1:0][WAY_W-1:0] copy_way;
  logic join_enable;
  logic [WALKERS-1:0] alloc_write;
  logic [WALKERS-1:0] alloc;
  logic alloc_any;
  logic alloc_stale;
  logic [WALKER_W-1:0] alloc_walker;
  logic merge_busy;

  // pending request table
  logic prt_space;
  logic prt_insert;
  logic prt_join;
  logic [WALKER_W-1:0] prt_join_walker;
  logic [PORT_W-1:0] prt_port;
  logic [RID_W-1:0] prt_rid;
  logic [TYPE_W-1:0] prt_type;
  logic prt_busy;
  logic search_valid;
  logic [WALKER_W-1:0] search_walker;
  logic found;
  logic [PORT_W-1:0] found_port;
  logic [RID_W-1:0] found_rid;
  logic [TYPE_W-1:0] found_type;
  logic take;

  // command
  logic mark_valid;
  logic scope_all;
  logic [VMID_W-1:0] scope_vmid;
  logic window_valid;
  logic vmid_write;
  logic [BASE_W-1:0] vmid_write_base;
  logic [ATTR_W-1:0] vmid_write_attr;
  logic cache_sweep_done;
  logic stale_busy;

  // walkers
  logic [WALKERS-1:0] walker_match;
  logic [WALKERS-1:0] walker_active;
  logic [WALKERS-1:0] walker_stale;
  logic [WALKERS-1:0] walker_cache_allowed;
  logic [WALKERS-1:0] walker_respond;
  logic [WALKERS-1:0] walker_read_request;
  logic [WALKERS-1:0] walker_waiting;
  logic [WALKERS-1:0] walker_fill_request;
  logic [WALKERS-1:0][VMID_W-1:0] walker_vmid;
  logic [WALKERS-1:0][VPN_W-1:0] walker_vpn;
  logic [WALKERS-1:0][WAY_W-1:0] walker_way;
  logic [WALKERS-1:0][1:0] walker_level;
  logic [WALKERS-1:0][PPN_W-1:0] walker_table_ppn;
  logic [WALKERS-1:0][8:0] walker_index;
  logic [WALKERS-1:0][3:0] walker_cache;
  logic [WALKERS-1:0][2:0] walker_prot;
  logic [WALKERS-1:0][1:0] walker_size;
  logic [WALKERS-1:0][1:0] walker_perm;
  logic [WALKERS-1:0][1:0] walker_status;
  logic [WALKERS-1:0] issue;
  logic [WALKERS-1:0] fill_take;
  logic [WALKERS-1:0] fill_done;
  logic [WALKERS-1:0] answer;

  // engine
  logic setup_full;
  logic vmid_read;
  logic [VMID_W-1:0] vmid_read_vmid;
  logic vmid_read_ready;
  logic [BASE_W-1:0] vmid_base;
  logic [ATTR_W-1:0] vmid_attr;
  logic vmid_init_done;
  logic vmid_busy;
  logic probe_valid;
  logic [1:0] probe_level;
  logic [VMID_W-1:0] probe_vmid;
  logic [VPN_W-1:0] probe_vpn;
  logic probe_hit;
  logic [PPN_W-1:0] probe_ppn;
  logic cache_fill_valid;
  logic [1:0] cache_fill_level;
  logic [VMID_W-1:0] cache_fill_vmid;
  logic [VPN_W-1:0] cache_fill_vpn;
  logic [PPN_W-1:0] cache_fill_ppn;
  logic cache_init_done;
  logic cache_busy;
  logic engine_busy;
  logic engine_cache_busy;
  logic setup_valid;
  logic [WALKER_W-1:0] setup_walker;
  logic setup_fault;
  logic [1:0] setup_level;
  logic [PPN_W-1:0] setup_ppn;
  logic [3:0] setup_cache;
  logic [2:0] setup_prot;
  logic step_valid;
  logic [WALKER_W-1:0] step_walker;
  logic step_end;
  logic [1:0] step_status;
  logic [PPN_W-1:0] step_ppn;
  logic [1:0] step_size;
  logic [1:0] step_perm;

  // bus and responses
  logic beat_valid;
  logic [WALKER_W-1:0] beat_id;
  logic [1:0] beat_resp;
  logic [127:0] beat_data;
  logic axi_busy;
  logic rsp_busy;
  logic stale_pending;
  logic fault_event;

  // fill
  logic [WALKERS-1:0] fill_grant;
  logic fill_found;
  logic fill_pick_valid;
  logic [WALKERS-1:0] fill_pick_grant;
  logic fill_pick_load;
  logic [WALKERS-1:0] fill_owner;
  logic fill_stale;
  logic fill_finish;
  logic fill_load;

  logic any_active;
  logic status_busy;

  assign any_active = |walker_active;

  // root clock gates, every enable from registers and ORed with rst
  tlb_clock_gate u_miss_gate (
    .clk(clk),
    .enable(rst | miss_valid | merge_busy | prt_busy),
    .scan_en(scan_en),
    .gated_clk(clk_miss)
  );

  tlb_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(rst | merge_valid | any_active | engine_busy | axi_busy | rsp_busy | vmid_busy | vmid_write | fill_pick_valid | fill_group_valid | fill_held | status_busy),
    .scan_en(scan_en),
    .gated_clk(clk_rsp)
  );

  tlb_clock_gate u_cache_gate (
    .clk(clk),
    .enable(rst | cache_busy | engine_cache_busy | sweep_start),
    .scan_en(scan_en),
    .gated_clk(clk_cache)
  );

  // a group opens on the registered merge valid, one cycle ahead of allocation
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int LAST = (FIRST + GROUP_SIZE < WALKERS) ? FIRST + GROUP_SIZE - 1 : WALKERS - 1;

    tlb_clock_gate u_group_gate (
      .clk(clk),
      .enable(rst | merge_valid | (|walker_active[LAST:FIRST])),
      .scan_en(scan_en),
      .gated_clk(clk_group[g])
    );
  end

  tlb_merge #(
    .COPIES(GROUPS)
  ) u_merge (
    .clk(clk_miss),
    .rst(rst),
    .cfg_walker_limit(cfg_walker_limit),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_vmid(miss_vmid),
    .miss_vpn(miss_vpn),
    .miss_rid(miss_rid),
    .miss_type(miss_type),
    .miss_port(miss_port),
    .miss_way(miss_way),
    .merge_valid(merge_valid),
    .merge_vmid(merge_vmid),
    .merge_vpn(merge_vpn),
    .copy_vmid(copy_vmid),
    .copy_vpn(copy_vpn),
    .copy_way(copy_way),
    .join_enable(join_enable),
    .walker_match(walker_match),
    .walker_active(walker_active),
    .alloc_write(alloc_write),
    .alloc(alloc),
    .alloc_any(alloc_any),
    .alloc_stale(alloc_stale),
    .alloc_walker(alloc_walker),
    .window_valid(window_valid),
    .window_all(scope_all),
    .window_vmid(scope_vmid),
    .setup_full(setup_full),
    .prt_space(prt_space),
    .prt_insert(prt_insert),
    .prt_join(prt_join),
    .prt_join_walker(prt_join_walker),
    .prt_port(prt_port),
    .prt_rid(prt_rid),
    .prt_type(prt_type),
    .busy(merge_busy)
  );

  tlb_prt u_prt (
    .clk(clk_miss),
    .rst(rst),
    .write(merge_valid),
    .insert(prt_insert),
    .insert_join(prt_join),
    .insert_join_walker(prt_join_walker),
    .insert_alloc_walker(alloc_walker),
    .insert_port(prt_port),
    .insert_rid(prt_rid),
    .insert_type(prt_type),
    .space(prt_space),
    .search_valid(search_valid),
    .search_walker(search_walker),
    .found(found),
    .found_port(found_port),
    .found_rid(found_rid),
    .found_type(found_type),
    .take(take),
    .busy(prt_busy)
  );

  for (genvar i = 0; i < WALKERS; i++) begin : g_walker
    tlb_walker #(
      .INDEX(i)
    ) u_walker (
      .clk(clk_group[i / GROUP_SIZE]),
      .rst(rst),
      .cfg_fill_en(cfg_fill_en),
      .cfg_walk_cache_en(cfg_walk_cache_en),
      .merge_vmid(copy_vmid[i / GROUP_SIZE]),
      .merge_vpn(copy_vpn[i / GROUP_SIZE]),
      .merge_way(copy_way[i / GROUP_SIZE]),
      .join_enable(join_enable),
      .alloc_write(alloc_write[i]),
      .alloc(alloc[i]),
      .alloc_stale(alloc_stale),
      .match(walker_match[i]),
      .mark_valid(mark_valid),
      .mark_all(scope_all),
      .mark_vmid(scope_vmid),
      .setup_valid(setup_valid),
      .setup_walker(setup_walker),
      .setup_fault(setup_fault),
      .setup_level(setup_level),
      .setup_ppn(setup_ppn),
      .setup_cache(setup_cache),
      .setup_prot(setup_prot),
      .step_valid(step_valid),
      .step_walker(step_walker),
      .step_end(step_end),
      .step_status(step_status),
      .step_ppn(step_ppn),
      .step_size(step_size),
      .step_perm(step_perm),
      .issue(issue[i]),
      .fill_take(fill_take[i]),
      .fill_done(fill_done[i]),
      .answer(answer[i]),
      .active(walker_active[i]),
      .cache_allowed(walker_cache_allowed[i]),
      .stale(walker_stale[i]),
      .respond(walker_respond[i]),
      .read_request(walker_read_request[i]),
      .waiting(walker_waiting[i]),
      .fill_request(walker_fill_request[i]),
      .vmid(walker_vmid[i]),
      .vpn(walker_vpn[i]),
      .way(walker_way[i]),
      .level(walker_level[i]),
      .table_ppn(walker_table_ppn[i]),
      .index(walker_index[i]),
      .cache(walker_cache[i]),
      .prot(walker_prot[i]),
      .size(walker_size[i]),
      .perm(walker_perm[i]),
      .status(walker_status[i])
    );

    assign fill_take[i] = fill_grant[i] & fill_pick_load;
    assign fill_done[i] = fill_finish & fill_owner[i];
  end

  tlb_walk_engine u_walk_engine (
    .clk(clk_rsp),
    .rst(rst),
    .cfg_walk_cache_en(cfg_walk_cache_en),
    .window_valid(window_valid),
    .push_write(merge_valid),
    .push(alloc_any),
    .push_walker(alloc_walker),
    .push_vmid(merge_vmid),
    .push_vpn(merge_vpn),
    .setup_full(setup_full),
    .vmid_read(vmid_read),
    .vmid_read_vmid(vmid_read_vmid),
    .vmid_read_ready(vmid_read_ready),
    .vmid_base(vmid_base),
    .vmid_attr(vmid_attr),
    .probe_valid(probe_valid),
    .probe_level(probe_level),
    .probe_vmid(probe_vmid),
    .probe_vpn(probe_vpn),
    .probe_hit(probe_hit),
    .probe_ppn(probe_ppn),
    .cache_fill_valid(cache_fill_valid),
    .cache_fill_level(cache_fill_level),
    .cache_fill_vmid(cache_fill_vmid),
    .cache_fill_vpn(cache_fill_vpn),
    .cache_fill_ppn(cache_fill_ppn),
    .setup_valid(setup_valid),
    .setup_walker(setup_walker),
    .setup_fault(setup_fault),
    .setup_level(setup_level),
    .setup_ppn(setup_ppn),
    .setup_cache(setup_cache),
    .setup_prot(setup_prot),
    .beat_valid(beat_valid),
    .beat_id(beat_id),
    .beat_resp(beat_resp),
    .beat_data(beat_data),
    .walker_level(walker_level),
    .walker_vmid(walker_vmid),
    .walker_vpn(walker_vpn),
    .walker_stale(walker_stale),
    .walker_cache_allowed(walker_cache_allowed),
    .walker_waiting(walker_waiting),
    .step_valid(step_valid),
    .step_walker(step_walker),
    .step_end(step_end),
    .step_status(step_status),
    .step_ppn(step_ppn),
    .step_size(step_size),
    .step_perm(step_perm),
    .busy(engine_busy),
    .cache_busy(engine_cache_busy)
  );

  tlb_walk_cache u_walk_cache (
    .clk(clk_cache),
    .rst(rst),
    .probe_valid(probe_valid),
    .probe_level(probe_level),
    .probe_vmid(probe_vmid),
    .probe_vpn(probe_vpn),
    .probe_hit(probe_hit),
    .probe_ppn(probe_ppn),
    .fill_valid(cache_fill_valid),
    .fill_level(cache_fill_level),
    .fill_vmid(cache_fill_vmid),
    .fill_vpn(cache_fill_vpn),
    .fill_ppn(cache_fill_ppn),
    .sweep_start(sweep_start),
    .sweep_op(sweep_op),
    .sweep_vmid(sweep_vmid),
    .sweep_vpn(sweep_vpn),
    .sweep_done(cache_sweep_done),
    .init_done(cache_init_done),
    .busy(cache_busy)
  );

  tlb_vmid_table u_vmid_table (
    .clk(clk_rsp),
    .rst(rst),
    .read(vmid_read),
    .read_vmid(vmid_read_vmid),
    .read_ready(vmid_read_ready),
    .base(vmid_base),
    .attr(vmid_attr),
    .write(vmid_write),
    .write_vmid(scope_vmid),
    .write_base(vmid_write_base),
    .write_attr(vmid_write_attr),
    .init_done(vmid_init_done),
    .busy(vmid_busy)
  );

  tlb_axi_master u_axi_master (
    .clk(clk_rsp),
    .clk_pin(clk),
    .rst(rst),
    .ports_open(ports_open),
    .read_request(walker_read_request),
    .walker_table_ppn(walker_table_ppn),
    .walker_index(walker_index),
    .walker_cache(walker_cache),
    .walker_prot(walker_prot),
    .issue(issue),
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
    .beat_valid(beat_valid),
    .beat_id(beat_id),
    .beat_resp(beat_resp),
    .beat_data(beat_data),
    .busy(axi_busy)
  );

  tlb_walk_rsp u_walk_rsp (
    .clk(clk_rsp),
    .rst(rst),
    .walker_respond(walker_respond),
    .walker_stale(walker_stale),
    .walker_ppn(walker_table_ppn),
    .walker_size(walker_size),
    .walker_perm(walker_perm),
    .walker_status(walker_status),
    .answer(answer),
    .search_valid(search_valid),
    .search_walker(search_walker),
    .found(found),
    .found_port(found_port),
    .found_rid(found_rid),
    .found_type(found_type),
    .take(take),
    .mark(mark_valid),
    .wrsp_valid(wrsp_valid),
    .wrsp_port(wrsp_port),
    .wrsp_rid(wrsp_rid),
    .wrsp_ppn(wrsp_ppn),
    .wrsp_size(wrsp_size),
    .wrsp_perm(wrsp_perm),
    .wrsp_status(wrsp_status),
    .wrsp_want(wrsp_want),
    .wrsp_space(wrsp_space),
    .stale_pending(stale_pending),
    .fault_event(fault_event),
    .busy(rsp_busy)
  );

  tlb_cmd u_cmd (
    .clk(clk),
    .rst(rst),
    .ports_open(ports_open),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_tag(cmd_tag),
    .cmd_vmid(cmd_vmid),
    .cmd_arg(cmd_arg),
    .cmd_ack_valid(cmd_ack_valid),
    .cmd_ack_ready(cmd_ack_ready),
    .cmd_ack_tag(cmd_ack_tag),
    .mark_valid(mark_valid),
    .scope_all(scope_all),
    .scope_vmid(scope_vmid),
    .window_valid(window_valid),
    .vmid_write(vmid_write),
    .vmid_write_base(vmid_write_base),
    .vmid_write_attr(vmid_write_attr),
    .sweep_start(sweep_start),
    .sweep_op(sweep_op),
    .sweep_vpn(sweep_vpn),
    .sweep_done(sweep_done),
    .cache_sweep_done(cache_sweep_done),
    .stale_busy(stale_busy),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .busy(cmd_busy)
  );

  assign sweep_vmid = scope_vmid;
  assign stale_busy = |(walker_active & walker_stale) | stale_pending;

  // fill pick, round robin from the walker picked last, then the fill register
  // Lowest first could hold a walker's fill back for good while lower walkers keep finishing walks.
  logic [WALKERS-1:0] fill_after;
  logic [WALKERS-1:0] fill_after_grant;
  logic [WALKERS-1:0] fill_first_grant;
  logic fill_after_found;

  tlb_first_one #(
    .WIDTH(WALKERS)
  ) u_fill_after_select (
    .request(walker_fill_request & fill_after),
    .grant(fill_after_grant),
    .found(fill_after_found)
  );

  tlb_first_one #(
    .WIDTH(WALKERS)
  ) u_fill_select (
    .request(walker_fill_request),
    .grant(fill_first_grant),
    .found(fill_found)
  );

  assign fill_grant = fill_after_found ? fill_after_grant : fill_first_grant;

  localparam int FILL_DATA_W = VMID_W + VPN_W + WAY_W + PPN_W + 4;

  logic [WALKERS-1:0][FILL_DATA_W-1:0] walker_fill_data;
  logic [FILL_DATA_W-1:0] group_fill_data;
  logic fill_group_valid;
  logic fill_group_load;
  logic [WALKERS-1:0] fill_group_grant;
  logic group_stale;

  for (genvar i = 0; i < WALKERS; i++) begin : g_fill_data
    assign walker_fill_data[i] = {walker_vmid[i], walker_vpn[i], walker_way[i], walker_table_ppn[i], walker_size[i], walker_perm[i]};
  end

  // The fill keeps its own copy of the walker's stale bit, set by every mark in its scope,
  // so the grant checks a register. No fill is offered or loaded in the mark cycle itself,
  // so the copy has taken that mark before the next grant.
  assign fill_valid = fill_held & !fill_stale & !mark_valid;
  assign fill_finish = (fill_held & fill_stale) | (fill_valid & fill_ready);
  assign fill_load = (!fill_held | fill_finish) & !mark_valid;
  assign fill_group_load = !fill_group_valid | fill_load;
  assign fill_pick_load = !fill_pick_valid | fill_group_load;

  always_ff @(posedge clk_rsp) begin
    if (rst) begin
      fill_pick_valid <= 1'b0;
      fill_after <= '0;
    end else if (fill_pick_load) begin
      fill_pick_valid <= fill_found;
      if (fill_found) begin
        fill_after <= ~((fill_grant << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk_rsp) begin
    if (fill_pick_load) begin
      fill_pick_grant <= fill_grant;
    end
  end

  // walker fields selected by group, then across the groups
  tlb_group_select #(
    .WIDTH(WALKERS),
    .GROUP_SIZE(GROUP_SIZE),
    .DATA_W(FILL_DATA_W)
  ) u_fill_select_data (
    .clk(clk_rsp),
    .load(fill_group_load & fill_pick_valid),
    .select(fill_pick_grant),
    .data(walker_fill_data),
    .out(group_fill_data)
  );

  always_ff @(posedge clk_rsp) begin
    if (rst) begin
      fill_group_valid <= 1'b0;
    end else if (fill_group_load) begin
      fill_group_valid <= fill_pick_valid;
    end
  end

  always_ff @(posedge clk_rsp) begin
    if (fill_group_load & fill_pick_valid) begin
      fill_group_grant <= fill_pick_grant;
    end
  end

  assign group_stale = |(walker_stale & fill_group_grant);

  always_ff @(posedge clk_rsp) begin
    if (rst) begin
      fill_held <= 1'b0;
    end else if (fill_load) begin
      fill_held <= fill_group_valid;
    end
  end

  always_ff @(posedge clk_rsp) begin
    if (fill_load & fill_group_valid) begin
      fill_stale <= group_stale;
    end else if (mark_valid & (scope_all | (fill_vmid == scope_vmid))) begin
      fill_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk_rsp) begin
    if (fill_load & fill_group_valid) begin
      fill_owner <= fill_group_grant;
      {fill_vmid, fill_vpn, fill_way, fill_ppn, fill_size, fill_perm} <= group_fill_data;
    end
  end

  // status, the walker count summed by group and then in total
  logic [GROUPS-1:0][3:0] group_active;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_count
    localparam int FIRST = g * GROUP_SIZE;
    localparam int LAST = (FIRST + GROUP_SIZE < WALKERS) ? FIRST + GROUP_SIZE - 1 : WALKERS - 1;

    always_ff @(posedge clk_rsp) begin
      if (rst) begin
        group_active[g] <= 4'd0;
      end else begin
        group_active[g] <= 4'(active_count(GROUP_SIZE'(walker_active[LAST:FIRST])));
      end
    end
  end

  always_ff @(posedge clk_rsp) begin
    if (rst) begin
      walkers_active <= 6'd0;
      walk_events <= 1'b0;
      fault_events <= 3'd0;
    end else begin
      walkers_active <= 6'(group_total(group_active));
      walk_events <= alloc_any;
      fault_events <= {2'b00, fault_event};
    end
  end

  // the counts trail walker_active by two cycles and the event pulses clear a cycle after they rise,
  // so the response gate stays open until both have settled
  assign status_busy = (|group_active) | (walkers_active != 6'd0) | walk_events | fault_events[0];

  function automatic int active_count(input logic [GROUP_SIZE-1:0] bits);
    active_count = 0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      active_count = active_count + int'(bits[i]);
    end
  endfunction

  function automatic int group_total(input logic [GROUPS-1:0][3:0] counts);
    group_total = 0;
    for (int g = 0; g < GROUPS; g++) begin
      group_total = group_total + int'(counts[g]);
    end
  endfunction

  assign init_done = cache_init_done & vmid_init_done;

endmodule
