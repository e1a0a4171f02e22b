module tlb_miss_arb
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [BANKS-1:0] bank_miss,
  input  logic [BANKS-1:0][VMID_W-1:0] bank_vmid,
  input  logic [BANKS-1:0][VPN_W-1:0] bank_vpn,
  input  logic [BANKS-1:0][RID_W-1:0] bank_rid,
  input  logic [BANKS-1:0][TYPE_W-1:0] bank_type,
  input  logic [BANKS-1:0][PORT_W-1:0] bank_port,
  input  logic [BANKS-1:0][WAY_W-1:0] bank_way,
  output logic [BANKS-1:0] miss_dequeue,
  output logic miss_valid,
  input  logic miss_ready,
  output logic [VMID_W-1:0] miss_vmid,
  output logic [VPN_W-1:0] miss_vpn,
  output logic [RID_W-1:0] miss_rid,
  output logic [TYPE_W-1:0] miss_type,
  output logic [PORT_W-1:0] miss_port,
  output logic [WAY_W-1:0] miss_way,
  output logic busy
);

  typedef struct packed {
    logic [VMID_W-1:0] vmid;
    logic [VPN_W-1:BANK_W] page;
    logic [RID_W-1:0] rid;
    logic [TYPE_W-1:0] access;
    logic [PORT_W-1:0] port;
    logic [WAY_W-1:0] way;
  } miss_t;

  localparam int LAST = MISS_DEPTH - 1;

  miss_t [BANKS-1:0][MISS_DEPTH-1:0] queue_q;
  logic [BANKS-1:0][2:0] write_index_q;
  logic [BANKS-1:0][2:0] read_index_q;
  logic [BANKS-1:0][2:0] count_q;
  logic [BANKS-1:0] queue_valid;
  logic [BANKS-1:0] pop;
  logic [BANKS-1:0] dequeue_q;
  miss_t [BANKS-1:0] queue_head;
  miss_t [BANKS-1:0] bank_entry;

  logic [BANKS-1:0] above_last_q;
  logic [BANKS-1:0] upper_grant;
  logic [BANKS-1:0] lower_grant;
  logic upper_found;
  logic [BANKS-1:0] winner;
  logic [BANKS-1:0][BANK_W-1:0] bank_number;
  logic [BANK_W-1:0] winner_index;
  logic winner_valid;
  miss_t winner_head;
  logic out_load;
  logic out_valid_q;
  miss_t out_q;
  logic [BANK_W-1:0] out_bank_q;

  // per-bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    assign bank_entry[b].vmid = bank_vmid[b];
    assign bank_entry[b].page = bank_vpn[b][VPN_W-1:BANK_W];
    assign bank_entry[b].rid = bank_rid[b];
    assign bank_entry[b].access = bank_type[b];
    assign bank_entry[b].port = bank_port[b];
    assign bank_entry[b].way = bank_way[b];
    assign queue_valid[b] = count_q[b] != 3'd0;
    assign queue_head[b] = queue_q[b][read_index_q[b]];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_index_q[b] <= '0;
        read_index_q[b] <= '0;
        count_q[b] <= '0;
      end else begin
        if (bank_miss[b]) begin
          write_index_q[b] <= (write_index_q[b] == 3'(LAST)) ? 3'd0 : write_index_q[b] + 3'd1;
        end
        if (pop[b]) begin
          read_index_q[b] <= (read_index_q[b] == 3'(LAST)) ? 3'd0 : read_index_q[b] + 3'd1;
        end
        count_q[b] <= count_q[b] + {2'b0, bank_miss[b]} - {2'b0, pop[b]};
      end
    end

    for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (bank_miss[b] & (write_index_q[b] == 3'(e))) begin
          queue_q[b][e] <= bank_entry[b];
        end
      end
    end
  end

  // round robin over banks into the merge register, one-hot so that the head select does not
  // wait for an encoded index
  tlb_first_one #(
    .WIDTH(BANKS)
  ) u_upper_select (
    .request(queue_valid & above_last_q),
    .grant(upper_grant),
    .found(upper_found)
  );

  tlb_first_one #(
    .WIDTH(BANKS)
  ) u_lower_select (
    .request(queue_valid),
    .grant(lower_grant),
    .found(winner_valid)
  );

  assign winner = upper_found ? upper_grant : lower_grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_number
    assign bank_number[b] = BANK_W'(b);
  end

  tlb_onehot_mux #(
    .WIDTH(BANKS),
    .DATA_W(BANK_W)
  ) u_winner_index (
    .select(winner),
    .data(bank_number),
    .out(winner_index)
  );

  tlb_onehot_mux #(
    .WIDTH(BANKS),
    .DATA_W($bits(miss_t))
  ) u_winner_head (
    .select(winner),
    .data(queue_head),
    .out(winner_head)
  );

  assign out_load = winner_valid & (~out_valid_q | miss_ready);

  assign pop = winner & {BANKS{out_load}};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      above_last_q <= {{(BANKS - 1){1'b1}}, 1'b0};
      dequeue_q <= '0;
    end else begin
      dequeue_q <= pop;
      if (out_load) begin
        out_valid_q <= 1'b1;
        above_last_q <= ~((winner << 1) - 1'b1);
      end else if (miss_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_q <= winner_head;
      out_bank_q <= winner_index;
    end
  end

  assign miss_dequeue = dequeue_q;
  assign miss_valid = out_valid_q;
  assign miss_vmid = out_q.vmid;
  assign miss_vpn = {out_q.page, out_bank_q};
  assign miss_rid = out_q.rid;
  assign miss_type = out_q.access;
  assign miss_port = out_q.port;
  assign miss_way = out_q.way;
  assign busy = (|count_q) | out_valid_q | (|dequeue_q);

endmodule
