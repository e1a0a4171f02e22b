module tlb_lookup
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [PORTS-1:0] req_valid,
  output logic [PORTS-1:0] req_ready,
  input  logic [PORTS-1:0][VMID_W-1:0] req_vmid,
  input  logic [PORTS-1:0][VPN_W-1:0] req_vpn,
  input  logic [PORTS-1:0][RID_W-1:0] req_rid,
  input  logic [PORTS-1:0][TYPE_W-1:0] req_type,
  output logic [PORTS-1:0] rsp_valid,
  input  logic [PORTS-1:0] rsp_ready,
  output logic [PORTS-1:0][RID_W-1:0] rsp_rid,
  output logic [PORTS-1:0][PPN_W-1:0] rsp_ppn,
  output logic [PORTS-1:0][1:0] rsp_size,
  output logic [PORTS-1:0][1:0] rsp_perm,
  output logic [PORTS-1:0][1:0] rsp_status,
  input  logic ports_open,
  output logic init_done,
  output logic miss_valid,
  input  logic miss_ready,
  output logic [VMID_W-1:0] miss_vmid,
  output logic [VPN_W-1:0] miss_vpn,
  output logic [RID_W-1:0] miss_rid,
  output logic [TYPE_W-1:0] miss_type,
  output logic [PORT_W-1:0] miss_port,
  output logic [WAY_W-1:0] miss_way,
  input  logic fill_held,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [VMID_W-1:0] fill_vmid,
  input  logic [VPN_W-1:0] fill_vpn,
  input  logic [WAY_W-1:0] fill_way,
  input  logic [PPN_W-1:0] fill_ppn,
  input  logic [1:0] fill_size,
  input  logic [1:0] fill_perm,
  input  logic wrsp_valid,
  input  logic [PORT_W-1:0] wrsp_port,
  input  logic [RID_W-1:0] wrsp_rid,
  input  logic [PPN_W-1:0] wrsp_ppn,
  input  logic [1:0] wrsp_size,
  input  logic [1:0] wrsp_perm,
  input  logic [1:0] wrsp_status,
  input  logic [PORTS-1:0] wrsp_want,
  output logic [PORTS-1:0] wrsp_space,
  input  logic sweep_start,
  input  logic [1:0] sweep_op,
  input  logic [VMID_W-1:0] sweep_vmid,
  input  logic [VPN_W-1:0] sweep_vpn,
  output logic sweep_done,
  input  logic drain_start,
  output logic drain_done,
  output logic [2:0] hit_events,
  output logic [2:0] miss_events,
  output logic [2:0] fault_events
);

  // request heads and response credits
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0][VMID_W-1:0] head_vmid;
  logic [PORTS-1:0][VPN_W-1:0] head_vpn;
  logic [PORTS-1:0][RID_W-1:0] head_rid;
  logic [PORTS-1:0][TYPE_W-1:0] head_type;
  logic [PORTS-1:0] port_grant;
  logic [PORTS-1:0] credit_below;
  logic [PORTS-1:0] reserved_below;
  logic [PORTS-1:0] drain_pending;
  logic [PORTS-1:0] hit_event;
  logic [PORTS-1:0] miss_event;
  logic [PORTS-1:0] fault_event;

  // crossbar grants
  logic [BANKS-1:0] grant_lookup;
  logic [BANKS-1:0] grant_fill;
  logic [BANKS-1:0] grant_read;
  logic [BANKS-1:0] grant_writeback;
  logic [BANKS-1:0] grant_init;
  logic [BANKS-1:0][SET_W-1:0] grant_set;
  logic [BANKS-1:0][WAY_W-1:0] grant_way;
  tlb_entry_t [BANKS-1:0] grant_entry;
  logic [BANKS-1:0][RID_W-1:0] grant_rid;
  logic [BANKS-1:0][TYPE_W-1:0] grant_type;
  logic [BANKS-1:0][PORT_W-1:0] grant_port;
  logic [1:0] scope_op;
  logic [VMID_W-1:0] scope_vmid;
  logic [VPN_W-1:0] scope_vpn;

  // bank results
  logic [BANKS-1:0] bank_clock;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0] bank_hit;
  logic [BANKS-1:0] bank_miss;
  logic [BANKS-1:0] bank_hit_valid;
  logic [BANKS-1:0][PORT_W-1:0] bank_port;
  logic [BANKS-1:0][RID_W-1:0] bank_rid;
  logic [BANKS-1:0][PPN_W-1:0] bank_ppn;
  logic [BANKS-1:0][1:0] bank_size;
  logic [BANKS-1:0][1:0] bank_perm;
  logic [BANKS-1:0] bank_fault;
  logic [BANKS-1:0][VMID_W-1:0] bank_vmid;
  logic [BANKS-1:0][VPN_W-1:0] bank_vpn;
  logic [BANKS-1:0][TYPE_W-1:0] bank_type;
  logic [BANKS-1:0][WAY_W-1:0] bank_way;
  logic [BANKS-1:0] sweep_valid;
  logic [BANKS-1:0] sweep_hit;
  logic [BANKS-1:0] miss_dequeue;

  logic drain_mark;

  // root clock gates
  logic clk_port;
  logic clk_queue;
  logic xbar_busy;
  logic [PORTS-1:0] response_busy;
  logic queue_busy;
  logic drain_busy;
  logic event_busy;
  logic port_enable;
  logic queue_enable;

  // the port gate covers the crossbar, the response ports and the drain and event registers.
  // every term is a register, so the enable never waits on the arbitration.
  assign port_enable = rst | (|head_valid) | xbar_busy | (|response_busy) | (|wrsp_want) | fill_held | sweep_start | drain_start | drain_busy | event_busy;
  assign queue_enable = rst | (|bank_miss) | queue_busy;

  tlb_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .scan_en(scan_en),
    .gated_clk(clk_port)
  );

  tlb_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_enable),
    .scan_en(scan_en),
    .gated_clk(clk_queue)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tlb_req_port u_req_port (
      .clk(clk),
      .rst(rst),
      .ports_open(ports_open),
      .req_valid(req_valid[p]),
      .req_ready(req_ready[p]),
      .req_vmid(req_vmid[p]),
      .req_vpn(req_vpn[p]),
      .req_rid(req_rid[p]),
      .req_type(req_type[p]),
      .head_valid(head_valid[p]),
      .head_vmid(head_vmid[p]),
      .head_vpn(head_vpn[p]),
      .head_rid(head_rid[p]),
      .head_type(head_type[p]),
      .head_grant(port_grant[p])
    );

    tlb_rsp_port #(
      .PORT(p)
    ) u_rsp_port (
      .clk(clk_port),
      .rst(rst),
      .bank_valid(bank_valid),
      .bank_hit(bank_hit),
      .bank_port(bank_port),
      .bank_rid(bank_rid),
      .bank_ppn(bank_ppn),
      .bank_size(bank_size),
      .bank_perm(bank_perm),
      .bank_fault(bank_fault),
      .lookup_grant(port_grant[p]),
      .credit_below(credit_below[p]),
      .reserved_below(reserved_below[p]),
      .wrsp_valid(wrsp_valid),
      .wrsp_port(wrsp_port),
      .wrsp_rid(wrsp_rid),
      .wrsp_ppn(wrsp_ppn),
      .wrsp_size(wrsp_size),
      .wrsp_perm(wrsp_perm),
      .wrsp_status(wrsp_status),
      .wrsp_space(wrsp_space[p]),
      .drain_mark(drain_mark),
      .drain_pending(drain_pending[p]),
      .hit_event(hit_event[p]),
      .miss_event(miss_event[p]),
      .fault_event(fault_event[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_ready(rsp_ready[p]),
      .rsp_rid(rsp_rid[p]),
      .rsp_ppn(rsp_ppn[p]),
      .rsp_size(rsp_size[p]),
      .rsp_perm(rsp_perm[p]),
      .rsp_status(rsp_status[p]),
      .busy(response_busy[p])
    );
  end

  tlb_xbar u_xbar (
    .clk(clk_port),
    .rst(rst),
    .head_valid(head_valid),
    .head_vmid(head_vmid),
    .head_vpn(head_vpn),
    .head_rid(head_rid),
    .head_type(head_type),
    .port_grant(port_grant),
    .credit_below(credit_below),
    .reserved_below(reserved_below),
    .wrsp_want(wrsp_want),
    .bank_hit(bank_hit_valid),
    .miss_dequeue(miss_dequeue),
    .fill_held(fill_held),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_vmid(fill_vmid),
    .fill_vpn(fill_vpn),
    .fill_way(fill_way),
    .fill_ppn(fill_ppn),
    .fill_size(fill_size),
    .fill_perm(fill_perm),
    .sweep_start(sweep_start),
    .sweep_op(sweep_op),
    .sweep_vmid(sweep_vmid),
    .sweep_vpn(sweep_vpn),
    .sweep_valid(sweep_valid),
    .sweep_hit(sweep_hit),
    .sweep_done(sweep_done),
    .scope_op(scope_op),
    .scope_vmid(scope_vmid),
    .scope_vpn(scope_vpn),
    .init_done(init_done),
    .grant_lookup(grant_lookup),
    .grant_fill(grant_fill),
    .grant_read(grant_read),
    .grant_writeback(grant_writeback),
    .grant_init(grant_init),
    .grant_set(grant_set),
    .grant_way(grant_way),
    .grant_entry(grant_entry),
    .grant_rid(grant_rid),
    .grant_type(grant_type),
    .grant_port(grant_port),
    .busy(xbar_busy)
  );

  // banks, each behind its own root clock gate
  // the gate enable comes only from registers (the bank's grant and its own stages), so it is
  // known a cycle ahead and never waits on the arbitration.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_enable;

    assign bank_enable = grant_lookup[b] | grant_fill[b] | grant_read[b] | grant_writeback[b] | grant_init[b] | bank_busy[b] | rst;

    tlb_clock_gate u_clock_gate (
      .clk(clk),
      .enable(bank_enable),
      .scan_en(scan_en),
      .gated_clk(bank_clock[b])
    );

    tlb_bank #(
      .BANK(b)
    ) u_bank (
      .clk(bank_clock[b]),
      .rst(rst),
      .grant_lookup(grant_lookup[b]),
      .grant_fill(grant_fill[b]),
      .grant_read(grant_read[b]),
      .grant_writeback(grant_writeback[b]),
      .grant_init(grant_init[b]),
      .grant_set(grant_set[b]),
      .grant_way(grant_way[b]),
      .grant_entry(grant_entry[b]),
      .grant_rid(grant_rid[b]),
      .grant_type(grant_type[b]),
      .grant_port(grant_port[b]),
      .scope_op(scope_op),
      .scope_vmid(scope_vmid),
      .scope_vpn(scope_vpn),
      .busy(bank_busy[b]),
      .result_valid(bank_valid[b]),
      .result_hit(bank_hit[b]),
      .result_port(bank_port[b]),
      .result_rid(bank_rid[b]),
      .result_ppn(bank_ppn[b]),
      .result_size(bank_size[b]),
      .result_perm(bank_perm[b]),
      .result_fault(bank_fault[b]),
      .result_vmid(bank_vmid[b]),
      .result_vpn(bank_vpn[b]),
      .result_type(bank_type[b]),
      .result_way(bank_way[b]),
      .sweep_valid(sweep_valid[b]),
      .sweep_hit(sweep_hit[b])
    );

    assign bank_hit_valid[b] = bank_valid[b] & bank_hit[b];
    assign bank_miss[b] = bank_valid[b] & ~bank_hit[b];
  end

  tlb_miss_arb u_miss_arb (
    .clk(clk_queue),
    .rst(rst),
    .bank_miss(bank_miss),
    .bank_vmid(bank_vmid),
    .bank_vpn(bank_vpn),
    .bank_rid(bank_rid),
    .bank_type(bank_type),
    .bank_port(bank_port),
    .bank_way(bank_way),
    .miss_dequeue(miss_dequeue),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_vmid(miss_vmid),
    .miss_vpn(miss_vpn),
    .miss_rid(miss_rid),
    .miss_type(miss_type),
    .miss_port(miss_port),
    .miss_way(miss_way),
    .busy(queue_busy)
  );

  // drain
  // a lookup granted in the cycle of drain_start enters its response queue six edges later, so the
  // queues are marked then. entries queued after the mark stand behind the marked ones.
  logic [4:0] drain_settle_q;
  logic drain_wait_q;
  logic drain_done_q;

  assign drain_mark = drain_settle_q[4];
  assign drain_busy = (|drain_settle_q) | drain_wait_q | drain_done_q;

  always_ff @(posedge clk_port) begin
    if (rst) begin
      drain_settle_q <= '0;
      drain_wait_q <= 1'b0;
      drain_done_q <= 1'b0;
    end else begin
      drain_settle_q <= {drain_settle_q[3:0], drain_start};
      drain_done_q <= 1'b0;
      if (drain_mark) begin
        drain_wait_q <= 1'b1;
      end else if (drain_wait_q & ~(|drain_pending)) begin
        drain_wait_q <= 1'b0;
        drain_done_q <= 1'b1;
      end
    end
  end

  assign drain_done = drain_done_q;

  // event counts
  logic [2:0] hit_count;
  logic [2:0] miss_count;
  logic [2:0] fault_count;
  logic [2:0] hit_events_q;
  logic [2:0] miss_events_q;
  logic [2:0] fault_events_q;

  always_comb begin
    hit_count = '0;
    miss_count = '0;
    fault_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      hit_count = hit_count + {2'b0, hit_event[p]};
      miss_count = miss_count + {2'b0, miss_event[p]};
      fault_count = fault_count + {2'b0, fault_event[p]};
    end
  end

  always_ff @(posedge clk_port) begin
    if (rst) begin
      hit_events_q <= '0;
      miss_events_q <= '0;
      fault_events_q <= '0;
    end else begin
      hit_events_q <= hit_count;
      miss_events_q <= miss_count;
      fault_events_q <= fault_count;
    end
  end

  assign event_busy = (hit_events_q != '0) | (miss_events_q != '0);
  assign hit_events = hit_events_q;
  assign miss_events = miss_events_q;
  assign fault_events = fault_events_q;

endmodule
