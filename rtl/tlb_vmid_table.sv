module tlb_vmid_table
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic read,
  input  logic [VMID_W-1:0] read_vmid,
  output logic read_ready,
  output logic [BASE_W-1:0] base,
  output logic [ATTR_W-1:0] attr,

  input  logic write,
  input  logic [VMID_W-1:0] write_vmid,
  input  logic [BASE_W-1:0] write_base,
  input  logic [ATTR_W-1:0] write_attr,

  output logic init_done,
  output logic busy
);

  logic clearing;
  logic [VMID_W-1:0] clear_vmid;
  logic ce;
  logic we;
  logic [VMID_W-1:0] addr;
  logic [BASE_W-1:0] base_wdata;
  logic [ATTR_W-1:0] attr_wdata;

  // unbind every vmid after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_vmid <= '0;
    end else if (clearing) begin
      clear_vmid <= clear_vmid + 1'b1;
      if (clear_vmid == {VMID_W{1'b1}}) begin
        clearing <= 1'b0;
      end
    end
  end

  // a rebind write goes before any read
  assign read_ready = !clearing & !write;
  assign ce = clearing | write | read;
  assign we = clearing | write;
  assign addr = clearing ? clear_vmid : (write ? write_vmid : read_vmid);
  assign base_wdata = clearing ? '0 : write_base;
  assign attr_wdata = clearing ? '0 : write_attr;

  tlb_sram_64x28 u_base (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(base_wdata),
    .rdata(base)
  );

  tlb_sram_64x21 u_attr (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(attr_wdata),
    .rdata(attr)
  );

  assign init_done = !clearing;
  assign busy = clearing;

endmodule
