module tlb_rsp_checker #(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic valid,
  output logic ready,
  input  logic [11:0] rid,
  input  logic [27:0] ppn,
  input  logic [1:0] size,
  input  logic [1:0] perm,
  input  logic [1:0] status,
  input  logic ack_valid
);

  import tlb_ref_pkg::*;
  import tlb_tb_pkg::*;

  logic held_valid = 1'b0;
  logic [45:0] held_fields = '0;
  xlate_t got;

  initial ready = 1'b0;

  always @(negedge clk) begin
    // fields stay stable until taken
    if (held_valid && !reset_low && edge_count > reset_end_edge + 6) begin
      if (valid !== 1'b1) begin
        fail($sformatf("port %0d response valid fell before it was taken", PORT));
      end else if ({rid, ppn, size, perm, status} !== held_fields) begin
        fail($sformatf("port %0d response fields changed before they were taken", PORT));
      end
    end

    ready = random.chance(rsp_ready_percent[PORT]);

    if (valid === 1'b1 && $isunknown({rid, ppn, size, perm, status})) begin
      fail($sformatf("port %0d response fields unknown while valid", PORT));
    end

    // nothing is judged before the first reset has reached the core
    held_valid = 1'b0;
    if (edge_count < 8) begin
    end else if (valid === 1'b1 && ready) begin
      got.status = status;
      got.size = size;
      got.perm = perm;
      got.ppn = ppn;
      model.response_taken(PORT, rid, got, command_busy && (command_ack_up || ack_valid === 1'b1),
                           command_current, command_accept_edge);
    end else if (valid === 1'b1) begin
      held_valid = 1'b1;
      held_fields = {rid, ppn, size, perm, status};
    end
  end

endmodule
