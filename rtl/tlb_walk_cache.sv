module tlb_walk_cache
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic probe_valid,
  input  logic [1:0] probe_level,
  input  logic [VMID_W-1:0] probe_vmid,
  input  logic [VPN_W-1:0] probe_vpn,
  output logic probe_hit,
  output logic [PPN_W-1:0] probe_ppn,

  input  logic fill_valid,
  input  logic [1:0] fill_level,
  input  logic [VMID_W-1:0] fill_vmid,
  input  logic [VPN_W-1:0] fill_vpn,
  input  logic [PPN_W-1:0] fill_ppn,

  input  logic sweep_start,
  input  logic [1:0] sweep_op,
  input  logic [VMID_W-1:0] sweep_vmid,
  input  logic [VPN_W-1:0] sweep_vpn,
  output logic sweep_done,

  output logic init_done,
  output logic busy
);

  localparam int CACHE_BANKS = 2;
  localparam int CACHE_WAYS = 4;
  localparam int CACHE_SET_W = 7;
  localparam int PREFIX_W = 27;

  typedef struct packed {
    logic valid;
    logic [1:0] level;
    logic [VMID_W-1:0] vmid;
    logic [PREFIX_W-1:0] prefix;
    logic [PPN_W-1:0] ppn;
  } cache_entry_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_READ,
    SWEEP_COMPARE,
    SWEEP_WRITE
  } sweep_state_t;

  /* verilator lint_off UNUSEDSIGNAL */

  // vpn bits above the table of this level, lower bits zero
  function automatic logic [PREFIX_W-1:0] level_prefix(input logic [1:0] level, input logic [VPN_W-1:0] vpn);
    case (level)
      2'd1: level_prefix = {vpn[35:27], 18'd0};
      2'd2: level_prefix = {vpn[35:18], 9'd0};
      default: level_prefix = vpn[35:9];
    endcase
  endfunction

  // bank from the lowest prefix bit, set from the next seven folded with the vmid
  function automatic logic [7:0] location(input logic [1:0] level, input logic [VMID_W-1:0] vmid, input logic [VPN_W-1:0] vpn);
    logic [7:0] low;
    case (level)
      2'd1: low = vpn[34:27];
      2'd2: low = vpn[25:18];
      default: low = vpn[16:9];
    endcase
    location = low ^ {1'b0, vmid, 1'b0};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  logic [CACHE_BANKS-1:0][CACHE_WAYS-1:0] sram_ce;
  logic [CACHE_BANKS-1:0][CACHE_WAYS-1:0] sram_we;
  logic [CACHE_BANKS-1:0][CACHE_SET_W-1:0] sram_addr;
  logic [CACHE_BANKS-1:0][CACHE_WAYS-1:0][63:0] sram_wdata;
  logic [CACHE_BANKS-1:0][CACHE_WAYS-1:0][63:0] sram_rdata;

  for (genvar k = 0; k < CACHE_BANKS; k++) begin : g_bank
    for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_way
      tlb_sram_128x64 u_sram (
        .clk(clk),
        .ce(sram_ce[k][w]),
        .we(sram_we[k][w]),
        .addr(sram_addr[k]),
        .wdata(sram_wdata[k][w]),
        .rdata(sram_rdata[k][w])
      );
    end
  end

  // clear after reset, then sweeps
  logic clearing;
  sweep_state_t sweep_state;
  logic [CACHE_SET_W-1:0] sweep_set;
  logic [1:0] scope_op;
  logic [VMID_W-1:0] scope_vmid;
  logic [VPN_W-1:0] scope_vpn;
  logic [CACHE_BANKS-1:0][CACHE_WAYS-1:0] sweep_hit;
  logic sweep_last;

  assign sweep_last = (sweep_set == {CACHE_SET_W{1'b1}});

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      init_done <= 1'b0;
    end else if (clearing & sweep_last) begin
      clearing <= 1'b0;
      init_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (clearing) begin
        sweep_set <= sweep_set + 1'b1;
      end
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          sweep_state <= SWEEP_COMPARE;
        end
        SWEEP_COMPARE: begin
          sweep_state <= SWEEP_WRITE;
        end
        default: begin
          sweep_set <= sweep_set + 1'b1;
          if (sweep_last) begin
            sweep_state <= SWEEP_IDLE;
            sweep_done <= 1'b1;
          end else begin
            sweep_state <= SWEEP_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start & (sweep_state == SWEEP_IDLE)) begin
      scope_op <= sweep_op;
      scope_vmid <= sweep_vmid;
      scope_vpn <= sweep_vpn;
    end
  end

  // entries in the command's scope
  for (genvar k = 0; k < CACHE_BANKS; k++) begin : g_sweep_bank
    for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_sweep_way
      /* verilator lint_off UNUSEDSIGNAL */
      cache_entry_t entry;
      /* verilator lint_on UNUSEDSIGNAL */
      logic in_scope;

      assign entry = sram_rdata[k][w];
      assign in_scope = (scope_op == CMD_INV_ALL) | ((entry.vmid == scope_vmid) & ((scope_op != CMD_INV_VA) | (entry.prefix == level_prefix(entry.level, scope_vpn))));

      always_ff @(posedge clk) begin
        if (sweep_state == SWEEP_COMPARE) begin
          sweep_hit[k][w] <= entry.valid & in_scope;
        end
      end
    end
  end

  // port use: clear or sweep, else fill, else probe
  logic idle;
  logic [7:0] fill_location;
  logic [7:0] probe_location;
  logic fill_grant;
  logic probe_grant;
  logic [CACHE_BANKS-1:0][WAY_W-1:0] victim;
  cache_entry_t fill_entry;

  assign idle = init_done & (sweep_state == SWEEP_IDLE);
  assign fill_location = location(fill_level, fill_vmid, fill_vpn);
  assign probe_location = location(probe_level, probe_vmid, probe_vpn);
  assign fill_grant = fill_valid & idle;
  assign probe_grant = probe_valid & idle & !(fill_grant & (fill_location[0] == probe_location[0]));

  assign fill_entry.valid = 1'b1;
  assign fill_entry.level = fill_level;
  assign fill_entry.vmid = fill_vmid;
  assign fill_entry.prefix = level_prefix(fill_level, fill_vpn);
  assign fill_entry.ppn = fill_ppn;

  for (genvar k = 0; k < CACHE_BANKS; k++) begin : g_port
    logic fill_here;
    logic probe_here;

    assign fill_here = fill_grant & (fill_location[0] == 1'(k));
    assign probe_here = probe_grant & (probe_location[0] == 1'(k));

    // round-robin victim per bank
    always_ff @(posedge clk) begin
      if (rst) begin
        victim[k] <= '0;
      end else if (fill_here) begin
        victim[k] <= victim[k] + 1'b1;
      end
    end

    always_comb begin
      if (clearing | (sweep_state != SWEEP_IDLE)) begin
        sram_addr[k] = sweep_set;
      end else if (fill_here) begin
        sram_addr[k] = fill_location[7:1];
      end else begin
        sram_addr[k] = probe_location[7:1];
      end
    end

    for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_port_way
      logic fill_way;

      assign fill_way = fill_here & (victim[k] == WAY_W'(w));
      assign sram_ce[k][w] = clearing | (sweep_state == SWEEP_READ) | ((sweep_state == SWEEP_WRITE) & sweep_hit[k][w]) | fill_way | probe_here;
      assign sram_we[k][w] = clearing | (sweep_state == SWEEP_WRITE) | fill_way;
      assign sram_wdata[k][w] = fill_way ? fill_entry : 64'd0;
    end
  end

  // probe compare, lowest matching way wins
  logic probe_read;
  logic probe_bank;
  logic [1:0] probe_key_level;
  logic [VMID_W-1:0] probe_key_vmid;
  logic [PREFIX_W-1:0] probe_key_prefix;
  logic [CACHE_WAYS-1:0] way_match;
  logic [CACHE_WAYS-1:0] way_first;
  logic way_found;
  logic [CACHE_WAYS-1:0][PPN_W-1:0] way_ppn;
  logic [PPN_W-1:0] selected_ppn;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_read <= 1'b0;
    end else begin
      probe_read <= probe_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_grant) begin
      probe_bank <= probe_location[0];
      probe_key_level <= probe_level;
      probe_key_vmid <= probe_vmid;
      probe_key_prefix <= level_prefix(probe_level, probe_vpn);
    end
  end

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_compare
    cache_entry_t entry;

    assign entry = sram_rdata[probe_bank][w];
    assign way_match[w] = entry.valid & (entry.level == probe_key_level) & (entry.vmid == probe_key_vmid) & (entry.prefix == probe_key_prefix);
    assign way_ppn[w] = entry.ppn;
  end

  tlb_first_one #(
    .WIDTH(CACHE_WAYS)
  ) u_way_select (
    .request(way_match),
    .grant(way_first),
    .found(way_found)
  );

  tlb_onehot_mux #(
    .WIDTH(CACHE_WAYS),
    .DATA_W(PPN_W)
  ) u_ppn_select (
    .select(way_first),
    .data(way_ppn),
    .out(selected_ppn)
  );

  always_ff @(posedge clk) begin
    probe_hit <= probe_read & way_found;
    probe_ppn <= selected_ppn;
  end

  assign busy = clearing | (sweep_state != SWEEP_IDLE) | sweep_done | probe_read;

endmodule
