module tlb_walker
  import tlb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic cfg_fill_en,
  input  logic cfg_walk_cache_en,

  input  logic [VMID_W-1:0] merge_vmid,
  input  logic [VPN_W-1:0] merge_vpn,
  input  logic [WAY_W-1:0] merge_way,
  input  logic join_enable,
  input  logic alloc_write,
  input  logic alloc,
  input  logic alloc_stale,
  output logic match,

  input  logic mark_valid,
  input  logic mark_all,
  input  logic [VMID_W-1:0] mark_vmid,

  input  logic setup_valid,
  input  logic [WALKER_W-1:0] setup_walker,
  input  logic setup_fault,
  input  logic [1:0] setup_level,
  input  logic [PPN_W-1:0] setup_ppn,
  input  logic [3:0] setup_cache,
  input  logic [2:0] setup_prot,

  input  logic step_valid,
  input  logic [WALKER_W-1:0] step_walker,
  input  logic step_end,
  input  logic [1:0] step_status,
  input  logic [PPN_W-1:0] step_ppn,
  input  logic [1:0] step_size,
  input  logic [1:0] step_perm,

  input  logic issue,
  input  logic fill_take,
  input  logic fill_done,
  input  logic answer,

  output logic active,
  output logic cache_allowed,
  output logic stale,
  output logic respond,
  output logic read_request,
  output logic waiting,
  output logic fill_request,
  output logic [VMID_W-1:0] vmid,
  output logic [VPN_W-1:0] vpn,
  output logic [WAY_W-1:0] way,
  output logic [1:0] level,
  output logic [PPN_W-1:0] table_ppn,
  output logic [8:0] index,
  output logic [3:0] cache,
  output logic [2:0] prot,
  output logic [1:0] size,
  output logic [1:0] perm,
  output logic [1:0] status
);

  localparam int COUNT_W = $clog2(PRT_DEPTH + 1);

  typedef enum logic [1:0] {
    WALK_SETUP,
    WALK_ISSUE,
    WALK_WAIT,
    WALK_DONE
  } walk_state_t;

  typedef enum logic [1:0] {
    FILL_NONE,
    FILL_WANT,
    FILL_HELD
  } fill_state_t;

  walk_state_t state;
  fill_state_t fill_state;
  logic faulted;
  logic fill_allowed;
  logic [COUNT_W-1:0] count;
  logic joined;
  logic setup_hit;
  logic step_hit;
  logic mark_hit;
  logic step_leaf;
  logic step_fault;
  logic release_walker;
  logic done;
  logic pending;
  logic done_next;
  logic pending_next;

  // merge compare against the broadcast miss
  assign match = active & !stale & !faulted & (vmid == merge_vmid) & (vpn == merge_vpn);
  assign joined = match & join_enable;

  assign setup_hit = setup_valid & (setup_walker == WALKER_W'(INDEX)) & active & (state == WALK_SETUP);
  assign step_hit = step_valid & (step_walker == WALKER_W'(INDEX)) & waiting;
  assign mark_hit = mark_valid & active & (mark_all | (vmid == mark_vmid));
  assign step_leaf = step_hit & step_end & (step_status == STATUS_OK);
  assign step_fault = step_hit & step_end & (step_status != STATUS_OK);

  assign done = active & (state == WALK_DONE);
  assign pending = (count != '0);
  assign read_request = active & (state == WALK_ISSUE);
  assign waiting = active & (state == WALK_WAIT);
  assign fill_request = (fill_state == FILL_WANT) & !stale;
  assign release_walker = done & !pending & (fill_state == FILL_NONE) & !joined;

  // Done with requests to answer, registered from the next state so that the response
  // search starts from a flop of every walker. A join is left out to keep the merge compare
  // off this flop, so a join to a walker with no request left is seen a cycle late.
  assign done_next = (state == WALK_DONE) | (setup_hit & setup_fault) | (step_hit & step_end);
  assign pending_next = answer ? (count > COUNT_W'(1)) : pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      respond <= 1'b0;
    end else begin
      respond <= !alloc & active & done_next & pending_next;
    end
  end

  // lifetime
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (alloc) begin
      active <= 1'b1;
    end else if (release_walker) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_write) begin
      vmid <= merge_vmid;
      vpn <= merge_vpn;
      way <= merge_way;
    end
  end

  // walk sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_SETUP;
    end else if (alloc) begin
      state <= WALK_SETUP;
    end else if (setup_hit) begin
      state <= setup_fault ? WALK_DONE : WALK_ISSUE;
    end else if (issue) begin
      state <= WALK_WAIT;
    end else if (step_hit) begin
      state <= step_end ? WALK_DONE : WALK_ISSUE;
    end
  end

  // stale and fault marks
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else if (alloc) begin
      stale <= alloc_stale;
    end else if (mark_hit) begin
      stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      faulted <= 1'b0;
    end else if (alloc) begin
      faulted <= 1'b0;
    end else if ((setup_hit & setup_fault) | step_fault) begin
      faulted <= 1'b1;
    end
  end

  // joined requests not yet answered
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (alloc) begin
      count <= COUNT_W'(1);
    end else if (joined & !answer) begin
      count <= count + 1'b1;
    end else if (answer & !joined) begin
      count <= count - 1'b1;
    end
  end

  // configuration of this walk, taken at allocation
  always_ff @(posedge clk) begin
    if (alloc) begin
      fill_allowed <= cfg_fill_en;
      cache_allowed <= cfg_walk_cache_en;
    end
  end

  // fill
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FILL_NONE;
    end else if (alloc) begin
      fill_state <= FILL_NONE;
    end else if (step_leaf & fill_allowed & !stale) begin
      fill_state <= FILL_WANT;
    end else if ((fill_state == FILL_WANT) & stale) begin
      fill_state <= FILL_NONE;
    end else if (fill_take) begin
      fill_state <= FILL_HELD;
    end else if (fill_done) begin
      fill_state <= FILL_NONE;
    end
  end

  // table pointer, then the result of the walk
  always_ff @(posedge clk) begin
    if (setup_hit) begin
      level <= setup_level;
      table_ppn <= setup_ppn;
      cache <= setup_cache;
      prot <= setup_prot;
      status <= setup_fault ? STATUS_XLATE_FAULT : STATUS_OK;
    end else if (step_hit) begin
      level <= step_end ? level : level + 2'd1;
      table_ppn <= step_ppn;
      size <= step_size;
      perm <= step_perm;
      status <= step_status;
    end
  end

  always_comb begin
    case (level)
      2'd0: index = vpn[35:27];
      2'd1: index = vpn[26:18];
      2'd2: index = vpn[17:9];
      default: index = vpn[8:0];
    endcase
  end

endmodule
