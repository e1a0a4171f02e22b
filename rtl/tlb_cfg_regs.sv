module tlb_cfg_regs
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic reg_write,
  input  logic [7:0] reg_address,
  input  logic [RING_W-1:0] reg_write_data,
  output logic [RING_W-1:0] reg_read_data,
  output logic load_req,
  input  logic load_ack,
  input  logic reload_req,
  output logic hold_walk_cache_en,
  output logic hold_fill_en,
  output logic [WALKER_W-1:0] hold_walker_limit,
  input  logic snapshot_req,
  output logic snapshot_ack,
  input  logic [7:0] snapshot_status,
  input  logic [15:0] snapshot_hits,
  input  logic [15:0] snapshot_misses,
  input  logic [15:0] snapshot_walks,
  input  logic [15:0] snapshot_faults,
  input  logic [15:0] snapshot_count
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_WALKER_LIMIT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_HITS = 8'h09;
  localparam logic [7:0] ADDR_MISSES = 8'h0A;
  localparam logic [7:0] ADDR_WALKS = 8'h0B;
  localparam logic [7:0] ADDR_FAULTS = 8'h0C;
  localparam logic [7:0] ADDR_SNAPSHOTS = 8'h0D;
  localparam logic [15:0] BLOCK_ID = 16'h7410;
  localparam logic [WALKER_W-1:0] LIMIT_MAX = WALKER_W'(WALKERS);

  logic [1:0] ctrl;
  logic [WALKER_W-1:0] walker_limit;
  logic [WALKER_W-1:0] walker_limit_used;
  logic load_ack_sync;
  logic reload_sync;
  logic load_pending;
  logic load_idle;
  logic load_start;
  logic snapshot_req_sync;
  logic snapshot_take;
  logic [7:0] status_copy;
  logic [15:0] hits_copy;
  logic [15:0] misses_copy;
  logic [15:0] walks_copy;
  logic [15:0] faults_copy;
  logic [15:0] snapshots_copy;

  // ring writes
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= 2'b11;
      walker_limit <= LIMIT_MAX;
    end else if (reg_write) begin
      if (reg_address == ADDR_CTRL) begin
        ctrl <= reg_write_data[1:0];
      end
      if (reg_address == ADDR_WALKER_LIMIT) begin
        walker_limit <= reg_write_data[WALKER_W-1:0];
      end
    end
  end

  // ring reads
  always_comb begin
    reg_read_data = '0;
    case (reg_address)
      ADDR_ID: reg_read_data = BLOCK_ID;
      ADDR_CTRL: reg_read_data[1:0] = ctrl;
      ADDR_WALKER_LIMIT: reg_read_data[WALKER_W-1:0] = walker_limit;
      ADDR_STATUS: reg_read_data = {2'b00, status_copy[7:2], 6'b000000, status_copy[1:0]};
      ADDR_HITS: reg_read_data = hits_copy;
      ADDR_MISSES: reg_read_data = misses_copy;
      ADDR_WALKS: reg_read_data = walks_copy;
      ADDR_FAULTS: reg_read_data = faults_copy;
      ADDR_SNAPSHOTS: reg_read_data = snapshots_copy;
      default: reg_read_data = '0;
    endcase
  end

  // configuration load to the core
  tlb_sync u_load_ack_sync (
    .clk(clk),
    .async_in(load_ack),
    .sync_out(load_ack_sync)
  );

  tlb_sync u_reload_sync (
    .clk(clk),
    .async_in(reload_req),
    .sync_out(reload_sync)
  );

  assign load_idle = ~rst & ~load_req & ~load_ack_sync;
  assign load_start = load_idle & (load_pending | reload_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b1;
    end else if (reg_write & ((reg_address == ADDR_CTRL) | (reg_address == ADDR_WALKER_LIMIT))) begin
      load_pending <= 1'b1;
    end else if (load_start) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_req <= 1'b0;
    end else if (load_start) begin
      load_req <= 1'b1;
    end else if (load_ack_sync) begin
      load_req <= 1'b0;
    end
  end

  // the limit is clamped here so that the core captures a plain register
  assign walker_limit_used = ((walker_limit == '0) | (walker_limit > LIMIT_MAX)) ? LIMIT_MAX : walker_limit;

  // holding registers, stable while the handshake is busy
  always_ff @(posedge clk) begin
    if (load_start) begin
      hold_walk_cache_en <= ctrl[0];
      hold_fill_en <= ctrl[1];
      hold_walker_limit <= walker_limit_used;
    end
  end

  // snapshot receiver
  tlb_sync u_snapshot_req_sync (
    .clk(clk),
    .async_in(snapshot_req),
    .sync_out(snapshot_req_sync)
  );

  assign snapshot_take = snapshot_req_sync & ~snapshot_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_copy <= '0;
      hits_copy <= '0;
      misses_copy <= '0;
      walks_copy <= '0;
      faults_copy <= '0;
      snapshots_copy <= '0;
    end else if (snapshot_take) begin
      status_copy <= snapshot_status;
      hits_copy <= snapshot_hits;
      misses_copy <= snapshot_misses;
      walks_copy <= snapshot_walks;
      faults_copy <= snapshot_faults;
      snapshots_copy <= snapshot_count;
    end
  end

endmodule
