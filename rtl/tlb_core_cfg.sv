module tlb_core_cfg
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ring_rst_n,
  input  logic load_req,
  output logic load_ack,
  output logic reload_req,
  input  logic hold_walk_cache_en,
  input  logic hold_fill_en,
  input  logic [WALKER_W-1:0] hold_walker_limit,
  output logic cfg_walk_cache_en,
  output logic cfg_fill_en,
  output logic [WALKER_W-1:0] cfg_walker_limit,
  output logic cfg_loaded,
  input  logic ports_open,
  input  logic cmd_busy,
  input  logic [WALKER_W-1:0] walkers_active,
  input  logic [2:0] hit_events,
  input  logic [2:0] miss_events,
  input  logic walk_events,
  input  logic [2:0] lookup_fault_events,
  input  logic [2:0] walk_fault_events,
  output logic snapshot_req,
  input  logic snapshot_ack,
  output logic [7:0] snapshot_status,
  output logic [15:0] snapshot_hits,
  output logic [15:0] snapshot_misses,
  output logic [15:0] snapshot_walks,
  output logic [15:0] snapshot_faults,
  output logic [15:0] snapshot_count
);

  // the ring can still capture on a request that a core reset cut short, so the
  // request stays low for 40 cycles (over three ring_clk periods) after the reset
  localparam int HOLD_OFF_CYCLES = 40;

  logic ring_rst_n_sync;
  logic load_req_sync;
  logic load_take;
  logic snapshot_ack_sync;
  logic [5:0] hold_off;
  logic snapshot_start;
  logic [15:0] hit_count;
  logic [15:0] miss_count;
  logic [15:0] walk_count;
  logic [15:0] fault_count;
  logic [15:0] snapshot_total;
  logic [15:0] snapshot_total_next;
  logic [3:0] fault_sum;
  logic clk_cfg;
  logic cfg_enable;

  // configuration load from the ring domain
  tlb_sync u_load_req_sync (
    .clk(clk),
    .async_in(load_req),
    .sync_out(load_req_sync)
  );

  // No load is taken while ring_rst_n is low. The ring enters its reset up to four ring_clk edges
  // after ring_rst_n falls, later than a short core reset ends, and its request can be up until then.
  tlb_sync u_ring_rst_sync (
    .clk(clk),
    .async_in(ring_rst_n),
    .sync_out(ring_rst_n_sync)
  );

  assign load_take = load_req_sync & ~load_ack & ring_rst_n_sync;

  // only the synchronisers run on the free clock. the rest is clocked while a handshake
  // has a step to take, events arrive, or the hold-off counts down.
  assign cfg_enable = rst | (load_req_sync ^ load_ack) | ~(snapshot_req ^ snapshot_ack_sync) | (hold_off != '0) | (hit_events != '0) | (miss_events != '0) | walk_events | (lookup_fault_events != '0) | (walk_fault_events != '0);

  tlb_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_enable),
    .scan_en(scan_en),
    .gated_clk(clk_cfg)
  );

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      load_ack <= 1'b0;
    end else begin
      load_ack <= load_req_sync;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      cfg_walk_cache_en <= 1'b1;
      cfg_fill_en <= 1'b1;
      cfg_walker_limit <= WALKER_W'(WALKERS);
    end else if (load_take) begin
      cfg_walk_cache_en <= hold_walk_cache_en;
      cfg_fill_en <= hold_fill_en;
      cfg_walker_limit <= hold_walker_limit;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      cfg_loaded <= 1'b0;
      reload_req <= 1'b1;
    end else if (load_take) begin
      cfg_loaded <= 1'b1;
      reload_req <= 1'b0;
    end
  end

  // event counters
  assign fault_sum = {1'b0, lookup_fault_events} + {1'b0, walk_fault_events};

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      hit_count <= '0;
    end else if (hit_events != '0) begin
      hit_count <= hit_count + 16'(hit_events);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      miss_count <= '0;
    end else if (miss_events != '0) begin
      miss_count <= miss_count + 16'(miss_events);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      walk_count <= '0;
    end else if (walk_events) begin
      walk_count <= walk_count + 16'd1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      fault_count <= '0;
    end else if (fault_sum != '0) begin
      fault_count <= fault_count + 16'(fault_sum);
    end
  end

  // snapshot sender
  tlb_sync u_snapshot_ack_sync (
    .clk(clk),
    .async_in(snapshot_ack),
    .sync_out(snapshot_ack_sync)
  );

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      hold_off <= 6'(HOLD_OFF_CYCLES);
    end else if (hold_off != '0) begin
      hold_off <= hold_off - 6'd1;
    end
  end

  assign snapshot_start = ~rst & (hold_off == '0) & ~snapshot_req & ~snapshot_ack_sync;
  assign snapshot_total_next = snapshot_total + 16'd1;

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      snapshot_total <= '0;
    end else if (snapshot_start) begin
      snapshot_total <= snapshot_total_next;
    end
  end

  // snapshot data, stable while the request is high
  always_ff @(posedge clk_cfg) begin
    if (snapshot_start) begin
      snapshot_status <= {walkers_active, cmd_busy, ports_open};
      snapshot_hits <= hit_count;
      snapshot_misses <= miss_count;
      snapshot_walks <= walk_count;
      snapshot_faults <= fault_count;
      snapshot_count <= snapshot_total_next;
    end
  end

endmodule
