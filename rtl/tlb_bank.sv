module tlb_bank
  import tlb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic grant_lookup,
  input  logic grant_fill,
  input  logic grant_read,
  input  logic grant_writeback,
  input  logic grant_init,
  input  logic [SET_W-1:0] grant_set,
  input  logic [WAY_W-1:0] grant_way,
  input  tlb_entry_t grant_entry,
  input  logic [RID_W-1:0] grant_rid,
  input  logic [TYPE_W-1:0] grant_type,
  input  logic [PORT_W-1:0] grant_port,
  input  logic [1:0] scope_op,
  input  logic [VMID_W-1:0] scope_vmid,
  input  logic [VPN_W-1:0] scope_vpn,
  output logic busy,
  output logic result_valid,
  output logic result_hit,
  output logic [PORT_W-1:0] result_port,
  output logic [RID_W-1:0] result_rid,
  output logic [PPN_W-1:0] result_ppn,
  output logic [1:0] result_size,
  output logic [1:0] result_perm,
  output logic result_fault,
  output logic [VMID_W-1:0] result_vmid,
  output logic [VPN_W-1:0] result_vpn,
  output logic [TYPE_W-1:0] result_type,
  output logic [WAY_W-1:0] result_way,
  output logic sweep_valid,
  output logic sweep_hit
);

  localparam logic [BANK_W-1:0] BANK_INDEX = BANK_W'(BANK);

  // bank input stage
  logic [WAYS-1:0] input_ce_q;
  logic input_we_q;
  logic input_fill_q;
  logic input_lookup_q;
  logic input_read_q;
  logic [SET_W-1:0] input_set_q;
  tlb_entry_t input_entry_q;
  logic [RID_W-1:0] input_rid_q;
  logic [TYPE_W-1:0] input_type_q;
  logic [PORT_W-1:0] input_port_q;
  logic [WAYS-1:0] input_ce;
  tlb_entry_t write_data;

  // access stage, alongside the SRAM read
  logic access_lookup_q;
  logic access_read_q;
  logic [SET_W-1:0] access_set_q;
  logic [VMID_W-1:0] access_vmid_q;
  logic [TAG_W-1:0] access_tag_q;
  logic [RID_W-1:0] access_rid_q;
  logic [TYPE_W-1:0] access_type_q;
  logic [PORT_W-1:0] access_port_q;

  // local copy of the sweep scope
  logic [1:0] scope_op_q;
  logic [VMID_W-1:0] scope_vmid_q;
  logic [TAG_W-1:0] scope_tag_q;
  logic [TAG_LSB-1:0] scope_low_q;
  logic scope_page_4k_q;
  logic scope_page_2m_q;

  // compare stage
  tlb_entry_t [WAYS-1:0] way_data;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_select;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_kill;
  logic hit;
  tlb_entry_t hit_entry;
  logic [1:0] hit_status;
  logic [WAY_W-1:0] fill_way;
  logic [WAY_W-1:0] victim_way_q;

  logic result_valid_q;
  logic result_hit_q;
  logic [PORT_W-1:0] result_port_q;
  logic [RID_W-1:0] result_rid_q;
  logic [PPN_W-1:0] result_ppn_q;
  logic [1:0] result_size_q;
  logic [1:0] result_perm_q;
  logic result_fault_q;
  logic [VMID_W-1:0] result_vmid_q;
  logic [TAG_W-1:0] result_tag_q;
  logic [SET_W-1:0] result_set_q;
  logic [TYPE_W-1:0] result_type_q;
  logic [WAY_W-1:0] result_way_q;
  logic sweep_valid_q;
  logic [WAYS-1:0] kill_q;
  logic [SET_W-1:0] kill_set_q;

  // bank input register
  always_comb begin
    input_ce = '0;
    if (grant_lookup | grant_read | grant_init) begin
      input_ce = '1;
    end else if (grant_fill) begin
      input_ce[grant_way] = 1'b1;
    end else if (grant_writeback) begin
      input_ce = kill_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_ce_q <= '0;
      input_we_q <= 1'b0;
      input_fill_q <= 1'b0;
      input_lookup_q <= 1'b0;
      input_read_q <= 1'b0;
    end else begin
      input_ce_q <= input_ce;
      input_we_q <= grant_fill | grant_writeback | grant_init;
      input_fill_q <= grant_fill;
      input_lookup_q <= grant_lookup;
      input_read_q <= grant_read;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_lookup | grant_fill | grant_read | grant_init | grant_writeback) begin
      input_set_q <= grant_writeback ? kill_set_q : grant_set;
    end
    if (grant_lookup | grant_fill) begin
      input_entry_q <= grant_entry;
    end
    if (grant_lookup) begin
      input_rid_q <= grant_rid;
      input_type_q <= grant_type;
      input_port_q <= grant_port;
    end
  end

  // ways
  assign write_data = input_fill_q ? input_entry_q : '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tlb_sram_256x64 u_sram (
      .clk(clk),
      .ce(input_ce_q[w]),
      .we(input_we_q),
      .addr(input_set_q),
      .wdata(write_data),
      .rdata(way_data[w])
    );
  end

  // access register
  always_ff @(posedge clk) begin
    if (rst) begin
      access_lookup_q <= 1'b0;
      access_read_q <= 1'b0;
    end else begin
      access_lookup_q <= input_lookup_q;
      access_read_q <= input_read_q;
    end
  end

  // the scope is copied into the bank with every sweep read, so every compare below starts from a local
  // register and not from the broadcast of the crossbar. the set and bank bits of the page are compared a cycle
  // after the copy, alongside the SRAM read.
  always_ff @(posedge clk) begin
    if (grant_read) begin
      scope_op_q <= scope_op;
      scope_vmid_q <= scope_vmid;
      scope_tag_q <= scope_vpn[VPN_W-1:TAG_LSB];
      scope_low_q <= scope_vpn[TAG_LSB-1:0];
    end
    if (input_read_q) begin
      scope_page_4k_q <= (input_set_q == scope_low_q[TAG_LSB-1:BANK_W]) & (BANK_INDEX == scope_low_q[BANK_W-1:0]);
      scope_page_2m_q <= input_set_q[SET_W-1:SET_W-2] == scope_low_q[TAG_LSB-1:TAG_LSB-2];
    end
  end

  always_ff @(posedge clk) begin
    if (input_lookup_q | input_read_q) begin
      access_set_q <= input_set_q;
    end
    if (input_lookup_q) begin
      access_vmid_q <= input_entry_q.vmid;
      access_tag_q <= input_entry_q.tag;
      access_rid_q <= input_rid_q;
      access_type_q <= input_type_q;
      access_port_q <= input_port_q;
    end
  end

  // tag compare, lowest matching way wins
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = way_data[w].valid;
      way_match[w] = way_data[w].valid & (way_data[w].vmid == access_vmid_q) & (way_data[w].tag == access_tag_q);
    end
    way_select = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        way_select = '0;
        way_select[w] = 1'b1;
      end
    end
    hit = |way_match;
    hit_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_entry = hit_entry | (way_data[w] & {64{way_select[w]}});
    end
  end

  // permission check
  always_comb begin
    hit_status = STATUS_OK;
    if ((access_type_q == ACCESS_WRITE) & ~hit_entry.perm[0]) begin
      hit_status = STATUS_PERM_FAULT;
    end
    if ((access_type_q == ACCESS_EXEC) & ~hit_entry.perm[1]) begin
      hit_status = STATUS_PERM_FAULT;
    end
  end

  // fill way: first invalid way, else round robin
  always_comb begin
    fill_way = victim_way_q;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (~way_valid[w]) begin
        fill_way = WAY_W'(w);
      end
    end
  end

  // sweep scope, with the entry's page taken at its own size
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic vmid_in_scope;
      logic page_in_scope;
      vmid_in_scope = way_data[w].vmid == scope_vmid_q;
      case (way_data[w].size)
        SIZE_2M: page_in_scope = (way_data[w].tag == scope_tag_q) & scope_page_2m_q;
        SIZE_1G: page_in_scope = way_data[w].tag[TAG_W-1:18-TAG_LSB] == scope_tag_q[TAG_W-1:18-TAG_LSB];
        default: page_in_scope = (way_data[w].tag == scope_tag_q) & scope_page_4k_q;
      endcase
      case (scope_op_q)
        CMD_INV_ALL: way_kill[w] = way_data[w].valid;
        CMD_INV_VA: way_kill[w] = way_data[w].valid & vmid_in_scope & page_in_scope;
        default: way_kill[w] = way_data[w].valid & vmid_in_scope;
      endcase
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
      sweep_valid_q <= 1'b0;
      victim_way_q <= '0;
    end else begin
      result_valid_q <= access_lookup_q;
      sweep_valid_q <= access_read_q;
      if (access_lookup_q & ~hit & (&way_valid)) begin
        victim_way_q <= victim_way_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_lookup_q) begin
      result_hit_q <= hit;
      result_port_q <= access_port_q;
      result_rid_q <= access_rid_q;
      result_ppn_q <= hit_entry.ppn;
      result_size_q <= hit_entry.size;
      result_perm_q <= hit_entry.perm;
      result_fault_q <= hit_status == STATUS_PERM_FAULT;
      result_vmid_q <= access_vmid_q;
      result_tag_q <= access_tag_q;
      result_set_q <= access_set_q;
      result_type_q <= access_type_q;
      result_way_q <= fill_way;
    end
    if (access_read_q) begin
      kill_q <= way_kill;
      kill_set_q <= access_set_q;
    end
  end

  assign busy = (|input_ce_q) | access_lookup_q | access_read_q | result_valid_q | sweep_valid_q;
  assign result_valid = result_valid_q;
  assign result_hit = result_hit_q;
  assign result_port = result_port_q;
  assign result_rid = result_rid_q;
  assign result_ppn = result_ppn_q;
  assign result_size = result_size_q;
  assign result_perm = result_perm_q;
  assign result_fault = result_fault_q;
  assign result_vmid = result_vmid_q;
  assign result_vpn = {result_tag_q, result_set_q, BANK_INDEX};
  assign result_type = result_type_q;
  assign result_way = result_way_q;
  assign sweep_valid = sweep_valid_q;
  assign sweep_hit = |kill_q;

endmodule
