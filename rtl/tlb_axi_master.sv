module tlb_axi_master
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic clk_pin,
  input  logic rst,
  input  logic ports_open,

  input  logic [WALKERS-1:0] read_request,
  input  logic [WALKERS-1:0][PPN_W-1:0] walker_table_ppn,
  input  logic [WALKERS-1:0][8:0] walker_index,
  input  logic [WALKERS-1:0][3:0] walker_cache,
  input  logic [WALKERS-1:0][2:0] walker_prot,
  output logic [WALKERS-1:0] issue,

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

  output logic beat_valid,
  output logic [WALKER_W-1:0] beat_id,
  output logic [1:0] beat_resp,
  output logic [127:0] beat_data,

  output logic busy
);

  // round robin over walkers with a read to issue
  logic [WALKERS-1:0] above_last;
  logic [WALKERS-1:0] upper_grant;
  logic [WALKERS-1:0] lower_grant;
  logic [WALKERS-1:0] grant;
  logic upper_found;
  logic lower_found;
  logic [WALKERS-1:0][WALKER_W-1:0] walker_number;
  logic [WALKER_W-1:0] grant_index;
  logic pick_valid;
  logic [WALKER_W-1:0] pick_walker;
  logic pick_load;
  logic ar_valid;

  tlb_first_one #(
    .WIDTH(WALKERS)
  ) u_upper_select (
    .request(read_request & above_last),
    .grant(upper_grant),
    .found(upper_found)
  );

  tlb_first_one #(
    .WIDTH(WALKERS)
  ) u_lower_select (
    .request(read_request),
    .grant(lower_grant),
    .found(lower_found)
  );

  assign grant = upper_found ? upper_grant : lower_grant;

  for (genvar i = 0; i < WALKERS; i++) begin : g_number
    assign walker_number[i] = WALKER_W'(i);
  end

  tlb_onehot_mux #(
    .WIDTH(WALKERS),
    .DATA_W(WALKER_W)
  ) u_grant_index (
    .select(grant),
    .data(walker_number),
    .out(grant_index)
  );

  // one read every two cycles at most, so arready only clears ar_valid
  localparam int READ_W = PADDR_W + 4 + 3;

  logic [WALKERS-1:0] pick_grant;
  logic group_valid;
  logic group_load;
  logic [WALKER_W-1:0] group_walker;
  logic [WALKERS-1:0][READ_W-1:0] walker_read;
  logic [READ_W-1:0] group_read;
  logic addr_valid;
  logic addr_load;
  logic [PADDR_W-1:0] addr;
  logic [WALKER_W-1:0] addr_id;
  logic [3:0] addr_cache;
  logic [2:0] addr_prot;

  assign addr_load = !addr_valid | !ar_valid;
  assign group_load = !group_valid | addr_load;
  assign pick_load = !pick_valid | group_load;
  assign issue = grant & {WALKERS{pick_load}};

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      above_last <= '0;
    end else if (pick_load) begin
      pick_valid <= lower_found;
      if (lower_found) begin
        above_last <= ~((grant << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_walker <= grant_index;
      pick_grant <= grant;
    end
  end

  // The walker's address is selected in two registered steps, by group and then across the
  // groups, and the pin register only copies it, because the select and the wire to the south
  // edge do not fit in one cycle. The walker waits from the issue on, so its table pointer holds.
  for (genvar i = 0; i < WALKERS; i++) begin : g_read
    assign walker_read[i] = {walker_table_ppn[i], walker_index[i], 3'b000, walker_cache[i], walker_prot[i]};
  end

  tlb_group_select #(
    .WIDTH(WALKERS),
    .GROUP_SIZE(8),
    .DATA_W(READ_W)
  ) u_read_select (
    .clk(clk),
    .load(group_load & pick_valid),
    .select(pick_grant),
    .data(walker_read),
    .out(group_read)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else if (group_load) begin
      group_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_load & pick_valid) begin
      group_walker <= pick_walker;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
    end else if (addr_load) begin
      addr_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (addr_load & group_valid) begin
      {addr, addr_cache, addr_prot} <= group_read;
      addr_id <= group_walker;
    end
  end

  // read address on the ungated clock, which reaches the pins earliest
  always_ff @(posedge clk_pin) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (!ar_valid) begin
      ar_valid <= addr_valid;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_pin) begin
    if (!ar_valid & addr_valid) begin
      axi_araddr <= addr;
      axi_arid <= addr_id;
      axi_arcache <= addr_cache;
      axi_arprot <= addr_prot;
    end
  end

  // arvalid drops in the first cycle of reset, before the register is cleared
  assign axi_arvalid = ar_valid & !rst;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'd1;

  // read data registered at the pins, with rready low from the first cycle of reset
  assign axi_rready = ports_open & !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid & ports_open;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= axi_rid;
    beat_resp <= axi_rresp;
    beat_data <= axi_rdata;
  end

  assign busy = pick_valid | group_valid | addr_valid | ar_valid | beat_valid;

endmodule
