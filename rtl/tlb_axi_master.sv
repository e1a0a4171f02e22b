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
  assign pick_load = !pick_valid | !ar_valid;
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
    end
  end

  // read address on the ungated clock, which reaches the pins earliest
  always_ff @(posedge clk_pin) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (!ar_valid) begin
      ar_valid <= pick_valid;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_pin) begin
    if (!ar_valid & pick_valid) begin
      axi_araddr <= {walker_table_ppn[pick_walker], walker_index[pick_walker], 3'b000};
      axi_arid <= pick_walker;
      axi_arcache <= walker_cache[pick_walker];
      axi_arprot <= walker_prot[pick_walker];
    end
  end

  // arvalid drops in the first cycle of reset, before the register is cleared
  assign axi_arvalid = ar_valid & !rst;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'd1;

  // read data registered at the pins
  assign axi_rready = ports_open;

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

  assign busy = pick_valid | ar_valid | beat_valid;

endmodule
