module tlb_req_port
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ports_open,
  input  logic req_valid,
  output logic req_ready,
  input  logic [VMID_W-1:0] req_vmid,
  input  logic [VPN_W-1:0] req_vpn,
  input  logic [RID_W-1:0] req_rid,
  input  logic [TYPE_W-1:0] req_type,
  output logic head_valid,
  output logic [VMID_W-1:0] head_vmid,
  output logic [VPN_W-1:0] head_vpn,
  output logic [RID_W-1:0] head_rid,
  output logic [TYPE_W-1:0] head_type,
  input  logic head_grant
);

  logic ready_q;
  logic head_valid_q;
  logic spare_valid_q;
  logic head_valid_next;
  logic spare_valid_next;
  logic push;
  logic pop;
  logic load_head;
  logic load_spare;
  logic head_from_spare;

  logic [VMID_W-1:0] head_vmid_q;
  logic [VPN_W-1:0] head_vpn_q;
  logic [RID_W-1:0] head_rid_q;
  logic [TYPE_W-1:0] head_type_q;
  logic [VMID_W-1:0] spare_vmid_q;
  logic [VPN_W-1:0] spare_vpn_q;
  logic [RID_W-1:0] spare_rid_q;
  logic [TYPE_W-1:0] spare_type_q;

  assign push = req_valid & ready_q;
  assign pop = head_grant & head_valid_q;

  // occupancy
  assign head_valid_next = (head_valid_q & ~pop) | spare_valid_q | push;
  assign spare_valid_next = (spare_valid_q & ~pop) | (push & head_valid_q & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      ready_q <= ports_open & ~spare_valid_next;
    end
  end

  // head and spare entries
  assign head_from_spare = pop & spare_valid_q;
  assign load_head = head_from_spare | (push & (~head_valid_q | pop));
  assign load_spare = push & head_valid_q & ~pop;

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_vmid_q <= head_from_spare ? spare_vmid_q : req_vmid;
      head_vpn_q <= head_from_spare ? spare_vpn_q : req_vpn;
      head_rid_q <= head_from_spare ? spare_rid_q : req_rid;
      head_type_q <= head_from_spare ? spare_type_q : req_type;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare_vmid_q <= req_vmid;
      spare_vpn_q <= req_vpn;
      spare_rid_q <= req_rid;
      spare_type_q <= req_type;
    end
  end

  // ready drops in the first cycle of reset, before the register is cleared
  assign req_ready = ready_q & !rst;
  assign head_valid = head_valid_q;
  assign head_vmid = head_vmid_q;
  assign head_vpn = head_vpn_q;
  assign head_rid = head_rid_q;
  assign head_type = head_type_q;

endmodule
