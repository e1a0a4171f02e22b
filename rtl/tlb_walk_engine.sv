module tlb_walk_engine
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cfg_walk_cache_en,
  input  logic window_valid,

  input  logic push_write,
  input  logic push,
  input  logic [WALKER_W-1:0] push_walker,
  input  logic [VMID_W-1:0] push_vmid,
  input  logic [VPN_W-1:0] push_vpn,
  output logic setup_full,

  output logic vmid_read,
  output logic [VMID_W-1:0] vmid_read_vmid,
  input  logic vmid_read_ready,
  input  logic [BASE_W-1:0] vmid_base,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ATTR_W-1:0] vmid_attr,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic probe_valid,
  output logic [1:0] probe_level,
  output logic [VMID_W-1:0] probe_vmid,
  output logic [VPN_W-1:0] probe_vpn,
  input  logic probe_hit,
  input  logic [PPN_W-1:0] probe_ppn,

  output logic cache_fill_valid,
  output logic [1:0] cache_fill_level,
  output logic [VMID_W-1:0] cache_fill_vmid,
  output logic [VPN_W-1:0] cache_fill_vpn,
  output logic [PPN_W-1:0] cache_fill_ppn,

  output logic setup_valid,
  output logic [WALKER_W-1:0] setup_walker,
  output logic setup_fault,
  output logic [1:0] setup_level,
  output logic [PPN_W-1:0] setup_ppn,
  output logic [3:0] setup_cache,
  output logic [2:0] setup_prot,

  input  logic beat_valid,
  input  logic [WALKER_W-1:0] beat_id,
  input  logic [1:0] beat_resp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WALKERS-1:0][1:0] walker_level,
  input  logic [WALKERS-1:0][VMID_W-1:0] walker_vmid,
  input  logic [WALKERS-1:0][VPN_W-1:0] walker_vpn,
  input  logic [WALKERS-1:0] walker_stale,
  input  logic [WALKERS-1:0] walker_cache_allowed,
  input  logic [WALKERS-1:0] walker_waiting,

  output logic step_valid,
  output logic [WALKER_W-1:0] step_walker,
  output logic step_end,
  output logic [1:0] step_status,
  output logic [PPN_W-1:0] step_ppn,
  output logic [1:0] step_size,
  output logic [1:0] step_perm,

  output logic busy,
  output logic cache_busy
);

  localparam int SETUP_DEPTH = 4;

  // setup queue, filled at allocation
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] used;
  logic queue_ready;
  logic pop;
  logic [WALKER_W-1:0] queue_walker [SETUP_DEPTH];
  logic [VMID_W-1:0] queue_vmid [SETUP_DEPTH];
  logic [VPN_W-1:0] queue_vpn [SETUP_DEPTH];
  logic queue_cache_en [SETUP_DEPTH];

  assign setup_full = (used == 3'(SETUP_DEPTH));
  assign queue_ready = (used != 3'd0);

  always_ff @(posedge clk) begin
    if (push_write & !setup_full) begin
      queue_walker[tail] <= push_walker;
      queue_vmid[tail] <= push_vmid;
      queue_vpn[tail] <= push_vpn;
      queue_cache_en[tail] <= cfg_walk_cache_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      used <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push & !pop) begin
        used <= used + 3'd1;
      end else if (pop & !push) begin
        used <= used - 3'd1;
      end
    end
  end

  // setup stages: s1 reads the vmid table and the walk cache, s2 decides
  logic reenter;
  logic [1:0] next_level;

  logic s1_valid;
  logic s1_first;
  logic s1_probed;
  logic [WALKER_W-1:0] s1_walker;
  logic [VMID_W-1:0] s1_vmid;
  logic [VPN_W-1:0] s1_vpn;
  logic [1:0] s1_level;
  logic [BASE_W-1:0] s1_base;
  logic s1_depth;
  logic [3:0] s1_cache;
  logic [2:0] s1_prot;

  logic s2_valid;
  logic s2_probed;
  logic [WALKER_W-1:0] s2_walker;
  logic [VMID_W-1:0] s2_vmid;
  logic [VPN_W-1:0] s2_vpn;
  logic [1:0] s2_level;
  logic [BASE_W-1:0] s2_base;
  logic s2_bound;
  logic s2_depth;
  logic [3:0] s2_cache;
  logic [2:0] s2_prot;
  logic s2_fault;
  logic s2_hit;
  logic s2_more;

  // a re-entering walk goes first, so the queue only waits
  assign pop = !reenter & queue_ready & vmid_read_ready;
  assign vmid_read = pop;
  assign vmid_read_vmid = queue_vmid[head];
  assign probe_valid = reenter | (pop & queue_cache_en[head]);
  assign probe_level = reenter ? next_level : 2'd3;
  assign probe_vmid = reenter ? s2_vmid : queue_vmid[head];
  assign probe_vpn = reenter ? s2_vpn : queue_vpn[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= reenter | pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reenter | pop) begin
      s1_first <= !reenter;
      s1_probed <= probe_valid;
      s1_walker <= reenter ? s2_walker : queue_walker[head];
      s1_vmid <= probe_vmid;
      s1_vpn <= probe_vpn;
      s1_level <= probe_level;
      s1_base <= s2_base;
      s1_depth <= s2_depth;
      s1_cache <= s2_cache;
      s1_prot <= s2_prot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_probed <= s1_probed;
      s2_walker <= s1_walker;
      s2_vmid <= s1_vmid;
      s2_vpn <= s1_vpn;
      s2_level <= s1_level;
      s2_base <= s1_first ? vmid_base : s1_base;
      s2_bound <= s1_first ? vmid_attr[0] : 1'b1;
      s2_depth <= s1_first ? vmid_attr[1] : s1_depth;
      s2_cache <= s1_first ? vmid_attr[5:2] : s1_cache;
      s2_prot <= s1_first ? vmid_attr[8:6] : s1_prot;
    end
  end

  // probes go deepest first and skip level 1 for a three-level vmid
  assign s2_fault = !s2_bound | (s2_depth & (s2_vpn[35:27] != 9'd0));
  assign s2_hit = s2_probed & probe_hit;
  assign s2_more = s2_probed & !probe_hit & ((s2_level == 2'd3) | ((s2_level == 2'd2) & !s2_depth));
  assign reenter = s2_valid & !s2_fault & s2_more;
  assign next_level = s2_level - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= s2_valid & !reenter;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      setup_walker <= s2_walker;
      setup_fault <= s2_fault;
      setup_level <= s2_hit ? s2_level : {1'b0, s2_depth};
      setup_ppn <= s2_hit ? probe_ppn : s2_base;
      setup_cache <= s2_cache;
      setup_prot <= s2_prot;
    end
  end

  // read beat of walker beat_id
  // The walker's fields are selected within each group of eight into registers in the cycle
  // after the pin register, and across the groups ahead of the decode in the next, because a
  // select over every walker fans the beat ID out to the whole array. The walker waits
  // throughout, so its fields hold.
  localparam int WALKER_FIELDS_W = 2 + VMID_W + VPN_W + 3;

  logic [WALKERS-1:0] beat_select;
  logic [WALKERS-1:0][WALKER_FIELDS_W-1:0] walker_fields;
  logic [WALKER_FIELDS_W-1:0] beat_fields;
  logic [31:0] low_entry;
  logic [31:0] high_entry;
  logic half;

  logic entry_valid;
  logic entry_known;
  logic [WALKER_W-1:0] entry_walker;
  logic [1:0] entry_resp;
  logic [3:0] entry_flags;
  logic [PPN_W-1:0] pte_ppn;
  logic [1:0] beat_level;
  logic [VMID_W-1:0] beat_vmid;
  logic [VPN_W-1:0] beat_vpn;
  logic beat_stale;
  logic beat_cache_allowed;
  logic beat_waiting;

  logic next_end;
  logic [1:0] next_status;
  logic [PPN_W-1:0] next_ppn;
  logic [1:0] next_size;
  logic cache_fill_held;

  for (genvar i = 0; i < WALKERS; i++) begin : g_beat_select
    assign beat_select[i] = beat_id == WALKER_W'(i);
    assign walker_fields[i] = {walker_level[i], walker_vmid[i], walker_vpn[i], walker_stale[i], walker_cache_allowed[i], walker_waiting[i]};
  end

  tlb_group_select #(
    .WIDTH(WALKERS),
    .GROUP_SIZE(8),
    .DATA_W(WALKER_FIELDS_W)
  ) u_beat_select (
    .clk(clk),
    .load(beat_valid),
    .select(beat_select),
    .data(walker_fields),
    .out(beat_fields)
  );

  assign {beat_level, beat_vmid, beat_vpn, beat_stale, beat_cache_allowed, beat_waiting} = beat_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= beat_valid;
    end
  end

  // both halves of the beat are kept, flags and ppn only
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry_walker <= beat_id;
      entry_resp <= beat_resp;
      low_entry <= {beat_data[39:12], beat_data[3:0]};
      high_entry <= {beat_data[103:76], beat_data[67:64]};
    end
  end

  assign entry_known = entry_valid & beat_waiting;

  always_comb begin
    case (beat_level)
      2'd0: half = beat_vpn[27];
      2'd1: half = beat_vpn[18];
      2'd2: half = beat_vpn[9];
      default: half = beat_vpn[0];
    endcase
  end

  assign {pte_ppn, entry_flags} = half ? high_entry : low_entry;

  // decode the entry
  always_comb begin
    next_end = 1'b1;
    next_status = STATUS_OK;
    next_ppn = pte_ppn;
    next_size = SIZE_4K;
    if (entry_resp != 2'd0) begin
      next_status = STATUS_BUS_ERROR;
    end else if (!entry_flags[0]) begin
      next_status = STATUS_XLATE_FAULT;
    end else if (beat_level == 2'd3) begin
      next_size = SIZE_4K;
    end else if (entry_flags[1]) begin
      if (beat_level == 2'd0) begin
        next_status = STATUS_XLATE_FAULT;
      end else if (beat_level == 2'd1) begin
        next_size = SIZE_1G;
        next_ppn = {pte_ppn[27:18], beat_vpn[17:0]};
      end else begin
        next_size = SIZE_2M;
        next_ppn = {pte_ppn[27:9], beat_vpn[8:0]};
      end
    end else begin
      next_end = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= entry_known;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      step_walker <= entry_walker;
      step_end <= next_end;
      step_status <= next_status;
      step_ppn <= next_ppn;
      step_size <= next_size;
      step_perm <= entry_flags[3:2];
    end
  end

  // pointer to the next table into the walk cache
  // Fills stop for the whole of a command's window, so that no pointer read before the
  // command can be written behind its walk-cache sweep. The stale bit is taken a cycle
  // before the decode, which the window covers, because it opens a cycle before the mark.
  always_ff @(posedge clk) begin
    if (rst) begin
      cache_fill_held <= 1'b0;
    end else begin
      cache_fill_held <= entry_known & !next_end & beat_cache_allowed & !beat_stale & !window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      cache_fill_level <= beat_level + 2'd1;
      cache_fill_vmid <= beat_vmid;
      cache_fill_vpn <= beat_vpn;
      cache_fill_ppn <= pte_ppn;
    end
  end

  assign cache_fill_valid = cache_fill_held & !window_valid;

  assign busy = queue_ready | s1_valid | s2_valid | setup_valid | entry_valid | step_valid | cache_fill_held;
  assign cache_busy = queue_ready | s1_valid | s2_valid | cache_fill_held;

endmodule
