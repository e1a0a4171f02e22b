module tlb_merge
  import tlb_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic [5:0] cfg_walker_limit,

  input  logic miss_valid,
  output logic miss_ready,
  input  logic [VMID_W-1:0] miss_vmid,
  input  logic [VPN_W-1:0] miss_vpn,
  input  logic [RID_W-1:0] miss_rid,
  input  logic [TYPE_W-1:0] miss_type,
  input  logic [PORT_W-1:0] miss_port,
  input  logic [WAY_W-1:0] miss_way,

  output logic merge_valid,
  output logic [VMID_W-1:0] merge_vmid,
  output logic [VPN_W-1:0] merge_vpn,
  output logic [COPIES-1:0][VMID_W-1:0] copy_vmid,
  output logic [COPIES-1:0][VPN_W-1:0] copy_vpn,
  output logic [COPIES-1:0][WAY_W-1:0] copy_way,
  output logic join_enable,
  input  logic [WALKERS-1:0] walker_match,
  input  logic [WALKERS-1:0] walker_active,
  output logic [WALKERS-1:0] alloc_write,
  output logic [WALKERS-1:0] alloc,
  output logic alloc_any,
  output logic alloc_stale,
  output logic [WALKER_W-1:0] alloc_walker,

  input  logic window_valid,
  input  logic window_all,
  input  logic [VMID_W-1:0] window_vmid,

  input  logic setup_full,

  input  logic prt_space,
  output logic prt_insert,
  output logic prt_join,
  output logic [WALKER_W-1:0] prt_join_walker,
  output logic [PORT_W-1:0] prt_port,
  output logic [RID_W-1:0] prt_rid,
  output logic [TYPE_W-1:0] prt_type,

  output logic busy
);

  logic take;
  logic merge_load;
  logic merge_done;

  logic skid_valid;
  logic [VMID_W-1:0] skid_vmid;
  logic [VPN_W-1:0] skid_vpn;
  logic [RID_W-1:0] skid_rid;
  logic [TYPE_W-1:0] skid_type;
  logic [PORT_W-1:0] skid_port;
  logic [WAY_W-1:0] skid_way;

  logic [RID_W-1:0] merge_rid;
  logic [TYPE_W-1:0] merge_type;
  logic [PORT_W-1:0] merge_port;

  logic [WALKERS-1:0] allowed;
  logic [WALKERS-1:0] free_walker;
  logic free_found;
  logic any_match;
  logic alloc_possible;
  logic early_accept;
  logic [WALKER_W-1:0] join_walker;
  logic [WALKERS-1:0][WALKER_W-1:0] walker_number;

  // input skid, miss_ready straight from a register
  assign miss_ready = !skid_valid;
  assign take = miss_valid & !skid_valid;
  assign merge_load = !merge_valid | merge_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !merge_load;
    end else begin
      skid_valid <= take & !merge_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_vmid <= miss_vmid;
      skid_vpn <= miss_vpn;
      skid_rid <= miss_rid;
      skid_type <= miss_type;
      skid_port <= miss_port;
      skid_way <= miss_way;
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else if (merge_load) begin
      merge_valid <= skid_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      merge_vmid <= skid_valid ? skid_vmid : miss_vmid;
      merge_vpn <= skid_valid ? skid_vpn : miss_vpn;
      merge_rid <= skid_valid ? skid_rid : miss_rid;
      merge_type <= skid_valid ? skid_type : miss_type;
      merge_port <= skid_valid ? skid_port : miss_port;
    end
  end

  // one copy of the miss for each group of walkers, placed beside it, to cut the
  // fanout and wire of the broadcast
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge clk) begin
      if (merge_load) begin
        copy_vmid[c] <= skid_valid ? skid_vmid : miss_vmid;
        copy_vpn[c] <= skid_valid ? skid_vpn : miss_vpn;
        copy_way[c] <= skid_valid ? skid_way : miss_way;
      end
    end
  end

  // walker limit, 0 means every walker
  always_ff @(posedge clk) begin
    for (int i = 0; i < WALKERS; i++) begin
      allowed[i] <= (cfg_walker_limit == 6'd0) || (i < int'(cfg_walker_limit));
    end
  end

  // lowest free walker, from registers only
  // It is found within each group of eight and then across the groups, and its index is
  // encoded the same way, so that the index does not wait for the one-hot grant.
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (WALKERS + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0][WALKER_W-1:0] group_index;

  for (genvar i = 0; i < WALKERS; i++) begin : g_number
    assign walker_number[i] = WALKER_W'(i);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_free_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int COUNT = (FIRST + GROUP_SIZE < WALKERS) ? GROUP_SIZE : WALKERS - FIRST;

    logic [COUNT-1:0] local_grant;

    tlb_first_one #(
      .WIDTH(COUNT)
    ) u_local_select (
      .request(allowed[FIRST+COUNT-1:FIRST] & ~walker_active[FIRST+COUNT-1:FIRST]),
      .grant(local_grant),
      .found(group_free[g])
    );

    tlb_onehot_mux #(
      .WIDTH(COUNT),
      .DATA_W(WALKER_W)
    ) u_local_index (
      .select(local_grant),
      .data(walker_number[FIRST+COUNT-1:FIRST]),
      .out(group_index[g])
    );

    assign free_walker[FIRST+COUNT-1:FIRST] = local_grant & {COUNT{group_first[g]}};
  end

  tlb_first_one #(
    .WIDTH(GROUPS)
  ) u_group_select (
    .request(group_free),
    .grant(group_first),
    .found(free_found)
  );

  tlb_onehot_mux #(
    .WIDTH(GROUPS),
    .DATA_W(WALKER_W)
  ) u_alloc_index (
    .select(group_first),
    .data(group_index),
    .out(alloc_walker)
  );

  // at most one walker matches, so the join index needs no priority
  tlb_onehot_mux #(
    .WIDTH(WALKERS),
    .DATA_W(WALKER_W)
  ) u_join_index (
    .select(walker_match),
    .data(walker_number),
    .out(join_walker)
  );

  // join or allocate
  // The compare result enters only the last gates of accept and alloc, and the walker
  // and PRT payloads are written from merge_valid alone, to keep the broadcast path short.
  assign any_match = |walker_match;
  assign alloc_possible = free_found & !setup_full;
  assign join_enable = merge_valid & prt_space;
  assign early_accept = join_enable & alloc_possible;
  assign merge_done = early_accept | (join_enable & any_match);
  assign alloc_any = early_accept & !any_match;
  assign alloc = free_walker & {WALKERS{alloc_any}};
  assign alloc_write = free_walker & {WALKERS{merge_valid}};
  assign alloc_stale = window_valid & (window_all | (merge_vmid == window_vmid));

  // pending request entry
  assign prt_insert = merge_done;
  assign prt_join = any_match;
  assign prt_join_walker = join_walker;
  assign prt_port = merge_port;
  assign prt_rid = merge_rid;
  assign prt_type = merge_type;

  assign busy = merge_valid | skid_valid;

endmodule
