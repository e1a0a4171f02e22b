module tlb_req_driver #(
  parameter int PORT = 0
) (
  input  logic clk,
  output logic valid,
  input  logic ready,
  output logic [5:0] vmid,
  output logic [35:0] vpn,
  output logic [11:0] rid,
  output logic [1:0] kind
);

  import tlb_ref_pkg::*;
  import tlb_tb_pkg::*;

  request_t current;

  initial begin
    valid = 1'b0;
    vmid = '0;
    vpn = '0;
    rid = '0;
    kind = '0;
  end

  // inputs change on the falling edge, so the handshake is known before the rising edge
  always @(negedge clk) begin
    if (!request_presenting[PORT] && request_queue[PORT].size() > 0 && edge_count + 1 >= present_from_edge[PORT]
        && !random.chance(request_gap_percent)) begin
      current = request_queue[PORT].pop_front();
      current.port = PORT;
      current.rid = model.take_rid(PORT);
      model.track(current.vmid, current.vpn);
      request_presenting[PORT] = 1'b1;
    end

    valid = request_presenting[PORT];
    if (request_presenting[PORT]) begin
      vmid = current.vmid;
      vpn = current.vpn;
      rid = current.rid;
      kind = current.kind;
    end

    if (valid && ready === 1'b1) begin
      model.request_accepted(current, reset_low);
      request_presenting[PORT] = 1'b0;
    end
  end

endmodule
