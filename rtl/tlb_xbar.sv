module tlb_xbar
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [PORTS-1:0] head_valid,
  input  logic [PORTS-1:0][VMID_W-1:0] head_vmid,
  input  logic [PORTS-1:0][VPN_W-1:0] head_vpn,
  input  logic [PORTS-1:0][RID_W-1:0] head_rid,
  input  logic [PORTS-1:0][TYPE_W-1:0] head_type,
  output logic [PORTS-1:0] port_grant,
  input  logic [PORTS-1:0] credit_below,
  input  logic [PORTS-1:0] reserved_below,
  input  logic [PORTS-1:0] wrsp_want,
  input  logic [BANKS-1:0] bank_hit,
  input  logic [BANKS-1:0] miss_dequeue,
  input  logic fill_held,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [VMID_W-1:0] fill_vmid,
  input  logic [VPN_W-1:0] fill_vpn,
  input  logic [WAY_W-1:0] fill_way,
  input  logic [PPN_W-1:0] fill_ppn,
  input  logic [1:0] fill_size,
  input  logic [1:0] fill_perm,
  input  logic sweep_start,
  input  logic [1:0] sweep_op,
  input  logic [VMID_W-1:0] sweep_vmid,
  input  logic [VPN_W-1:0] sweep_vpn,
  input  logic [BANKS-1:0] sweep_valid,
  input  logic [BANKS-1:0] sweep_hit,
  output logic sweep_done,
  output logic [1:0] scope_op,
  output logic [VMID_W-1:0] scope_vmid,
  output logic [VPN_W-1:0] scope_vpn,
  output logic init_done,
  output logic [BANKS-1:0] grant_lookup,
  output logic [BANKS-1:0] grant_fill,
  output logic [BANKS-1:0] grant_read,
  output logic [BANKS-1:0] grant_writeback,
  output logic [BANKS-1:0] grant_init,
  output logic [BANKS-1:0][SET_W-1:0] grant_set,
  output logic [BANKS-1:0][WAY_W-1:0] grant_way,
  output tlb_entry_t [BANKS-1:0] grant_entry,
  output logic [BANKS-1:0][RID_W-1:0] grant_rid,
  output logic [BANKS-1:0][TYPE_W-1:0] grant_type,
  output logic [BANKS-1:0][PORT_W-1:0] grant_port,
  output logic busy
);

  logic init_active_q;
  logic init_done_q;
  logic [SET_W-1:0] init_set_q;

  logic sweep_active_q;
  logic [1:0] sweep_finish_q;
  logic [1:0] scope_op_q;
  logic [VMID_W-1:0] scope_vmid_q;
  logic [VPN_W-1:0] scope_vpn_q;
  logic [BANKS-1:0] read_done_q;
  logic [BANKS-1:0] read_wait_q;
  logic [BANKS-1:0] writeback_pending_q;
  logic [BANKS-1:0][SET_W-1:0] sweep_set_q;
  logic [BANKS-1:0] bank_swept;
  logic [BANKS-1:0] sweep_slot;

  logic [PORTS-1:0] port_credit;
  logic [BANK_W-1:0] fill_bank;
  logic [BANKS-1:0] fill_here;
  logic [BANKS-1:0][2:0] miss_credits_q;
  logic [BANKS-1:0] miss_credit;
  logic [BANKS-1:0][PORT_W-1:0] rr_port_q;
  logic [BANKS-1:0][PORTS-1:0] lookup_request;
  logic [BANKS-1:0][PORTS-1:0] lookup_winner;
  logic [BANKS-1:0][PORTS-1:0] take_lookup;
  logic [BANKS-1:0] take_lookup_any;
  logic [BANKS-1:0] take_fill_slot;
  logic [BANKS-1:0] take_fill;
  logic [BANKS-1:0] take_read;
  logic [BANKS-1:0] take_writeback;
  logic [BANKS-1:0][PORT_W-1:0] winner_index;

  logic [BANKS-1:0] grant_lookup_q;
  logic [BANKS-1:0] grant_fill_q;
  logic [BANKS-1:0] grant_read_q;
  logic [BANKS-1:0] grant_writeback_q;
  logic [BANKS-1:0] grant_init_q;
  logic [BANKS-1:0][SET_W-1:0] grant_set_q;
  logic [BANKS-1:0][WAY_W-1:0] grant_way_q;
  tlb_entry_t [BANKS-1:0] grant_entry_q;
  logic [BANKS-1:0][RID_W-1:0] grant_rid_q;
  logic [BANKS-1:0][TYPE_W-1:0] grant_type_q;
  logic [BANKS-1:0][PORT_W-1:0] grant_port_q;

  tlb_entry_t fill_entry;
  tlb_entry_t [PORTS-1:0] lookup_entry;

  // initial sweep
  logic init_active_next;

  assign init_active_next = init_active_q & (init_set_q != SET_W'(SETS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active_q <= 1'b1;
      init_done_q <= 1'b0;
      init_set_q <= '0;
    end else if (init_active_q) begin
      init_active_q <= init_active_next;
      init_done_q <= ~init_active_next;
      init_set_q <= init_set_q + 1'b1;
    end
  end

  // sweep scope
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      scope_op_q <= sweep_op;
      scope_vmid_q <= sweep_vmid;
      scope_vpn_q <= sweep_vpn;
    end
  end

  // per-bank sweep sequence
  // one sweep read per bank is in flight at a time, and its write-back (if any way is in scope) is granted
  // before the next read. a read thus takes at most one slot in five, so lookups keep most of the bank.
  // the slots that the sweep takes are registered one cycle ahead, to keep them off the arbitration path.
  logic sweep_active_next;
  logic [BANKS-1:0] read_done_next;
  logic [BANKS-1:0] read_wait_next;
  logic [BANKS-1:0] writeback_pending_next;
  logic [BANKS-1:0] read_slot_q;
  logic [BANKS-1:0] writeback_slot_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_swept[b] = read_done_q[b] & ~read_wait_q[b] & ~writeback_pending_q[b];
      read_done_next[b] = read_done_q[b];
      read_wait_next[b] = read_wait_q[b];
      writeback_pending_next[b] = writeback_pending_q[b];
      if (sweep_start) begin
        read_done_next[b] = 1'b0;
        read_wait_next[b] = 1'b0;
        writeback_pending_next[b] = 1'b0;
      end else begin
        if (take_read[b]) begin
          read_wait_next[b] = 1'b1;
          read_done_next[b] = sweep_set_q[b] == SET_W'(SETS - 1);
        end
        if (sweep_valid[b]) begin
          read_wait_next[b] = 1'b0;
          writeback_pending_next[b] = sweep_hit[b];
        end
        if (take_writeback[b]) begin
          writeback_pending_next[b] = 1'b0;
        end
      end
    end
    sweep_active_next = sweep_start | (sweep_active_q & ~(&bank_swept));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_sweep
    always_ff @(posedge clk) begin
      if (rst) begin
        read_done_q[b] <= 1'b1;
        read_wait_q[b] <= 1'b0;
        writeback_pending_q[b] <= 1'b0;
        read_slot_q[b] <= 1'b0;
        writeback_slot_q[b] <= 1'b0;
      end else begin
        read_done_q[b] <= read_done_next[b];
        read_wait_q[b] <= read_wait_next[b];
        writeback_pending_q[b] <= writeback_pending_next[b];
        read_slot_q[b] <= ~init_active_next & sweep_active_next & ~read_done_next[b] & ~read_wait_next[b] & ~writeback_pending_next[b];
        writeback_slot_q[b] <= ~init_active_next & writeback_pending_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rst | sweep_start) begin
        sweep_set_q[b] <= '0;
      end else if (take_read[b]) begin
        sweep_set_q[b] <= sweep_set_q[b] + 1'b1;
      end
    end
  end

  // sweep_done follows the last write-back grant by two cycles, once that write is in the SRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active_q <= 1'b0;
      sweep_finish_q <= '0;
    end else begin
      sweep_active_q <= sweep_active_next;
      sweep_finish_q <= {sweep_finish_q[0], sweep_active_q & ~sweep_active_next};
    end
  end

  // response and miss credits
  assign port_credit = credit_below & (reserved_below | ~wrsp_want);

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign miss_credit[b] = miss_credits_q[b] < 3'(MISS_DEPTH);

    always_ff @(posedge clk) begin
      if (rst) begin
        miss_credits_q[b] <= '0;
      end else begin
        miss_credits_q[b] <= miss_credits_q[b] + {2'b0, take_lookup_any[b]} - {2'b0, bank_hit[b]} - {2'b0, miss_dequeue[b]};
      end
    end
  end

  // slot arbitration
  // priority per bank: initial sweep, sweep write-back, sweep read, fill, then lookups round robin.
  // A held fill takes its bank's slot from the fill register alone, and only the grant waits for
  // fill_valid. The slot is lost in the cycle where the fill is dropped as stale or held back by a
  // mark, so that the stale check stays off the lookup arbitration and the payload select.
  assign fill_bank = fill_vpn[BANK_W-1:0];
  assign sweep_slot = {BANKS{init_active_q}} | writeback_slot_q | read_slot_q;
  assign fill_ready = ~sweep_slot[fill_bank];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_here[b] = fill_held & (fill_bank == BANK_W'(b));
      take_writeback[b] = writeback_slot_q[b];
      take_read[b] = read_slot_q[b];
      take_fill_slot[b] = ~sweep_slot[b] & fill_here[b];
      take_fill[b] = take_fill_slot[b] & fill_valid;
      for (int p = 0; p < PORTS; p++) begin
        lookup_request[b][p] = head_valid[p] & (head_vpn[p][BANK_W-1:0] == BANK_W'(b)) & port_credit[p];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_winner[b] = '0;
      winner_index[b] = rr_port_q[b];
      for (int i = PORTS; i >= 1; i--) begin
        if (lookup_request[b][PORT_W'(rr_port_q[b] + PORT_W'(i))]) begin
          lookup_winner[b] = '0;
          lookup_winner[b][PORT_W'(rr_port_q[b] + PORT_W'(i))] = 1'b1;
          winner_index[b] = PORT_W'(rr_port_q[b] + PORT_W'(i));
        end
      end
      take_lookup[b] = lookup_winner[b] & {PORTS{~sweep_slot[b] & ~fill_here[b] & miss_credit[b]}};
      take_lookup_any[b] = |take_lookup[b];
    end
  end

  always_comb begin
    port_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      port_grant = port_grant | take_lookup[b];
    end
  end

  // payloads offered to a bank
  always_comb begin
    fill_entry.valid = 1'b1;
    fill_entry.vmid = fill_vmid;
    fill_entry.tag = fill_vpn[VPN_W-1:TAG_LSB];
    fill_entry.size = fill_size;
    fill_entry.ppn = fill_ppn;
    fill_entry.perm = fill_perm;
    for (int p = 0; p < PORTS; p++) begin
      lookup_entry[p] = '0;
      lookup_entry[p].vmid = head_vmid[p];
      lookup_entry[p].tag = head_vpn[p][VPN_W-1:TAG_LSB];
    end
  end

  // grant registers
  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    always_ff @(posedge clk) begin
      if (rst) begin
        grant_lookup_q[b] <= 1'b0;
        grant_fill_q[b] <= 1'b0;
        grant_read_q[b] <= 1'b0;
        grant_writeback_q[b] <= 1'b0;
        grant_init_q[b] <= 1'b0;
        rr_port_q[b] <= '0;
      end else begin
        grant_lookup_q[b] <= take_lookup_any[b];
        grant_fill_q[b] <= take_fill[b];
        grant_read_q[b] <= take_read[b];
        grant_writeback_q[b] <= take_writeback[b];
        grant_init_q[b] <= init_active_q;
        if (take_lookup_any[b]) begin
          rr_port_q[b] <= winner_index[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_lookup_any[b] | take_fill_slot[b]) begin
        grant_entry_q[b] <= take_fill_slot[b] ? fill_entry : lookup_entry[winner_index[b]];
      end
      if (take_lookup_any[b] | take_fill_slot[b] | take_read[b] | init_active_q) begin
        if (take_fill_slot[b]) begin
          grant_set_q[b] <= fill_vpn[TAG_LSB-1:BANK_W];
        end else if (take_lookup_any[b]) begin
          grant_set_q[b] <= head_vpn[winner_index[b]][TAG_LSB-1:BANK_W];
        end else if (take_read[b]) begin
          grant_set_q[b] <= sweep_set_q[b];
        end else begin
          grant_set_q[b] <= init_set_q;
        end
      end
      if (take_fill_slot[b]) begin
        grant_way_q[b] <= fill_way;
      end
      if (take_lookup_any[b]) begin
        grant_rid_q[b] <= head_rid[winner_index[b]];
        grant_type_q[b] <= head_type[winner_index[b]];
        grant_port_q[b] <= winner_index[b];
      end
    end
  end

  assign init_done = init_done_q;
  assign sweep_done = sweep_finish_q[1];
  assign scope_op = scope_op_q;
  assign scope_vmid = scope_vmid_q;
  assign scope_vpn = scope_vpn_q;
  assign grant_lookup = grant_lookup_q;
  assign grant_fill = grant_fill_q;
  assign grant_read = grant_read_q;
  assign grant_writeback = grant_writeback_q;
  assign grant_init = grant_init_q;
  assign grant_set = grant_set_q;
  assign grant_way = grant_way_q;
  assign grant_entry = grant_entry_q;
  assign grant_rid = grant_rid_q;
  assign grant_type = grant_type_q;
  assign grant_port = grant_port_q;

  // every lookup in flight holds a miss credit until its hit or its dequeue, so the credits cover the bank results
  assign busy = init_active_q | sweep_active_q | (|sweep_finish_q) | (|miss_credits_q) | (|grant_fill_q) | (|grant_init_q);

endmodule
