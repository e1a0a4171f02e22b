module tlb_rsp_port
  import tlb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0] bank_hit,
  input  logic [BANKS-1:0][PORT_W-1:0] bank_port,
  input  logic [BANKS-1:0][RID_W-1:0] bank_rid,
  input  logic [BANKS-1:0][PPN_W-1:0] bank_ppn,
  input  logic [BANKS-1:0][1:0] bank_size,
  input  logic [BANKS-1:0][1:0] bank_perm,
  input  logic [BANKS-1:0] bank_fault,
  input  logic lookup_grant,
  output logic credit_below,
  output logic reserved_below,
  input  logic wrsp_valid,
  input  logic [PORT_W-1:0] wrsp_port,
  input  logic [RID_W-1:0] wrsp_rid,
  input  logic [PPN_W-1:0] wrsp_ppn,
  input  logic [1:0] wrsp_size,
  input  logic [1:0] wrsp_perm,
  input  logic [1:0] wrsp_status,
  output logic wrsp_space,
  input  logic drain_mark,
  output logic drain_pending,
  output logic hit_event,
  output logic miss_event,
  output logic fault_event,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [RID_W-1:0] rsp_rid,
  output logic [PPN_W-1:0] rsp_ppn,
  output logic [1:0] rsp_size,
  output logic [1:0] rsp_perm,
  output logic [1:0] rsp_status,
  output logic busy
);

  typedef struct packed {
    logic lookup;
    logic [RID_W-1:0] rid;
    logic [PPN_W-1:0] ppn;
    logic [1:0] size;
    logic [1:0] perm;
    logic [1:0] status;
  } response_t;

  localparam logic [PORT_W-1:0] PORT_INDEX = PORT_W'(PORT);
  localparam int STORE_DEPTH = RSP_DEPTH - 1;
  localparam logic [2:0] STORE_LAST = 3'(STORE_DEPTH - 1);

  // response crossbar
  logic [BANKS-1:0] bank_select;
  logic hit_in;
  logic miss_in;
  logic [RID_W-1:0] select_rid;
  logic [PPN_W-1:0] select_ppn;
  logic [1:0] select_size;
  logic [1:0] select_perm;
  logic select_fault;
  logic hit_q;
  logic miss_q;
  logic [RID_W-1:0] hit_rid_q;
  logic [PPN_W-1:0] hit_ppn_q;
  logic [1:0] hit_size_q;
  logic [1:0] hit_perm_q;
  logic hit_fault_q;
  response_t hit_q_data;

  always_comb begin
    select_rid = '0;
    select_ppn = '0;
    select_size = '0;
    select_perm = '0;
    select_fault = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = bank_valid[b] & (bank_port[b] == PORT_INDEX);
      if (bank_select[b]) begin
        select_rid = select_rid | bank_rid[b];
        select_ppn = select_ppn | bank_ppn[b];
        select_size = select_size | bank_size[b];
        select_perm = select_perm | bank_perm[b];
        select_fault = select_fault | bank_fault[b];
      end
    end
    hit_in = |(bank_select & bank_hit);
    miss_in = |(bank_select & ~bank_hit);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_q <= 1'b0;
      miss_q <= 1'b0;
    end else begin
      hit_q <= hit_in;
      miss_q <= miss_in;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_in) begin
      hit_rid_q <= select_rid;
      hit_ppn_q <= select_ppn;
      hit_size_q <= select_size;
      hit_perm_q <= select_perm;
      hit_fault_q <= select_fault;
    end
  end

  assign hit_q_data.lookup = 1'b1;
  assign hit_q_data.rid = hit_rid_q;
  assign hit_q_data.ppn = hit_ppn_q;
  assign hit_q_data.size = hit_size_q;
  assign hit_q_data.perm = hit_perm_q;
  assign hit_q_data.status = hit_fault_q ? STATUS_PERM_FAULT : STATUS_OK;

  // response queue: output register and seven stored entries
  logic walk_in;
  response_t walk_data;
  response_t [STORE_DEPTH-1:0] store_q;
  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic [2:0] head_next;
  logic [2:0] tail_next;
  logic [2:0] tail_second;
  logic [2:0] walk_slot;
  logic out_valid_q;
  logic out_valid_next;
  response_t out_q;
  logic dequeue;
  logic out_free;
  logic from_store;
  logic hit_to_out;
  logic walk_to_out;
  logic hit_to_store;
  logic walk_to_store;

  assign walk_in = wrsp_valid & (wrsp_port == PORT_INDEX);
  assign walk_data.lookup = 1'b0;
  assign walk_data.rid = wrsp_rid;
  assign walk_data.ppn = wrsp_ppn;
  assign walk_data.size = wrsp_size;
  assign walk_data.perm = wrsp_perm;
  assign walk_data.status = wrsp_status;

  assign dequeue = out_valid_q & rsp_ready;
  assign out_free = ~out_valid_q | rsp_ready;
  assign from_store = out_free & (count_q != 3'd0);
  assign hit_to_out = out_free & (count_q == 3'd0) & hit_q;
  assign walk_to_out = out_free & (count_q == 3'd0) & ~hit_q & walk_in;
  assign hit_to_store = hit_q & ~hit_to_out;
  assign walk_to_store = walk_in & ~walk_to_out;
  assign out_valid_next = (out_valid_q & ~rsp_ready) | from_store | hit_to_out | walk_to_out;

  // stored entries are written at the tail whatever rsp_ready does, so the write enables wait only on
  // registers. an entry written at a slot that stays free is harmless, because credits keep the queue from
  // being full whenever an entry arrives.
  assign tail_second = (tail_q == STORE_LAST) ? 3'd0 : tail_q + 3'd1;
  assign walk_slot = hit_q ? tail_second : tail_q;

  always_comb begin
    head_next = head_q;
    if (from_store) begin
      head_next = (head_q == STORE_LAST) ? 3'd0 : head_q + 3'd1;
    end else if (hit_to_out & walk_to_store) begin
      head_next = walk_slot;
    end
    tail_next = tail_q;
    if (walk_to_store) begin
      tail_next = (walk_slot == STORE_LAST) ? 3'd0 : walk_slot + 3'd1;
    end else if (hit_to_store) begin
      tail_next = tail_second;
    end
    count_next = count_q + {2'b0, hit_to_store} + {2'b0, walk_to_store} - {2'b0, from_store};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      out_valid_q <= out_valid_next;
      head_q <= head_next;
      tail_q <= tail_next;
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      out_q <= store_q[head_q];
    end else if (hit_to_out) begin
      out_q <= hit_q_data;
    end else if (walk_to_out) begin
      out_q <= walk_data;
    end
  end

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (hit_q & (tail_q == 3'(e))) begin
        store_q[e] <= hit_q_data;
      end else if (walk_in & (walk_slot == 3'(e))) begin
        store_q[e] <= walk_data;
      end
    end
  end

  // credits
  // held counts lookups from grant to dequeue, reserved adds the walk responses in the queue.
  // a lookup also needs reserved below the depth, because walk responses can fill slots that no credit holds.
  logic [2:0] held_q;
  logic [3:0] reserved_q;
  logic [2:0] held_next;
  logic [3:0] reserved_next;
  logic credit_below_q;
  logic reserved_below_q;
  logic space_q;
  logic dequeue_lookup;

  assign dequeue_lookup = dequeue & out_q.lookup;
  assign held_next = held_q + {2'b0, lookup_grant} - {2'b0, miss_q} - {2'b0, dequeue_lookup};
  assign reserved_next = reserved_q + {3'b0, lookup_grant} + {3'b0, walk_in} - {3'b0, miss_q} - {3'b0, dequeue};

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= '0;
      reserved_q <= '0;
      credit_below_q <= 1'b1;
      reserved_below_q <= 1'b1;
      space_q <= 1'b1;
    end else begin
      held_q <= held_next;
      reserved_q <= reserved_next;
      credit_below_q <= (held_next < 3'(RSP_CREDITS)) & (reserved_next < 4'(RSP_DEPTH));
      reserved_below_q <= reserved_next < 4'(RSP_CREDITS);
      space_q <= reserved_next < 4'(RSP_DEPTH);
    end
  end

  // drain mark: responses queued at the mark, counted down as they leave
  // Both outcomes of the dequeue are formed from registers and rsp_ready only picks one,
  // because the pin's input delay leaves little of the cycle after it.
  logic [3:0] remaining_q;
  logic [3:0] queued_next;
  logic [3:0] remaining_stay;
  logic [3:0] remaining_leave;

  assign queued_next = {1'b0, count_q} + {3'b0, out_valid_q} + {3'b0, hit_q} + {3'b0, walk_in};
  assign remaining_stay = drain_mark ? queued_next : remaining_q;
  assign remaining_leave = (drain_mark | (remaining_q != 4'd0)) ? remaining_stay - 4'd1 : remaining_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining_q <= '0;
    end else begin
      remaining_q <= dequeue ? remaining_leave : remaining_stay;
    end
  end

  assign credit_below = credit_below_q;
  assign reserved_below = reserved_below_q;
  assign wrsp_space = space_q;
  assign drain_pending = remaining_q != 4'd0;
  assign hit_event = hit_q;
  assign miss_event = miss_q;
  assign fault_event = hit_q & hit_fault_q;
  assign rsp_valid = out_valid_q;
  assign rsp_rid = out_q.rid;
  assign rsp_ppn = out_q.ppn;
  assign rsp_size = out_q.size;
  assign rsp_perm = out_q.perm;
  assign rsp_status = out_q.status;

  // a lookup holds its credit from the edge after its grant, so held_q covers the bank results on their way here
  assign busy = hit_q | miss_q | out_valid_q | (count_q != 3'd0) | (held_q != 3'd0) | (reserved_q != 4'd0) | (remaining_q != 4'd0);

endmodule
