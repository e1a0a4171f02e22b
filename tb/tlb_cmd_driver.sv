module tlb_cmd_driver (
  input  logic clk,
  output logic cmd_valid,
  input  logic cmd_ready,
  output logic [1:0] cmd_op,
  output logic [7:0] cmd_tag,
  output logic [5:0] cmd_vmid,
  output logic [63:0] cmd_arg,
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [7:0] ack_tag
);

  import tlb_ref_pkg::*;
  import tlb_tb_pkg::*;

  command_t pending;
  bit presenting = 0;
  int hold = 0;
  longint busy_reset_edge = 0;

  initial begin
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_tag = '0;
    cmd_vmid = '0;
    cmd_arg = '0;
    ack_ready = 1'b0;
  end

  always @(negedge clk) begin
    // a core reset abandons the command in progress
    if (command_busy && reset_low && reset_start_edge > busy_reset_edge) begin
      command_busy = 0;
      command_ack_up = 0;
      commands_abandoned++;
    end

    // acknowledge
    ack_ready = 1'b0;
    if (ack_valid === 1'b1 && !reset_low && edge_count > reset_end_edge + 6) begin
      if (!command_busy) begin
        fail($sformatf("cmd_ack_valid with tag %02h and no command in progress", ack_tag));
      end else begin
        if (!command_ack_up) begin
          command_ack_up = 1;
          hold = ack_hold_cycles;
          if (ack_tag !== command_current.tag) fail($sformatf("acknowledge tag %02h, expected %02h", ack_tag, command_current.tag));
        end
        if (hold > 0) begin
          hold--;
        end else begin
          ack_ready = random.chance(ack_ready_percent);
        end
        if (ack_ready) begin
          if (ack_tag !== command_current.tag) fail($sformatf("acknowledge tag %02h, expected %02h", ack_tag, command_current.tag));
          model.command_acknowledged(command_current, command_accept_edge);
          command_busy = 0;
          command_ack_up = 0;
          commands_acked++;
        end
      end
    end else if (command_ack_up && !reset_low) begin
      fail("cmd_ack_valid fell before the acknowledge was taken");
      command_ack_up = 0;
    end

    // one command at a time
    if (command_busy && cmd_ready === 1'b1 && edge_count >= command_accept_edge && !reset_low && edge_count > reset_end_edge + 6) begin
      fail("cmd_ready high while a command is in progress");
    end

    if (!presenting && !command_busy && command_queue.size() > 0 && edge_count + 1 >= command_present_from) begin
      pending = command_queue.pop_front();
      presenting = 1;
    end
    cmd_valid = presenting && !command_busy;
    if (presenting) begin
      cmd_op = pending.op;
      cmd_tag = pending.tag;
      cmd_vmid = pending.vmid;
      cmd_arg = pending.arg;
    end
    if (cmd_valid && cmd_ready === 1'b1) begin
      presenting = 0;
      command_busy = 1;
      command_ack_up = 0;
      command_current = pending;
      command_accept_edge = edge_count + 1;
      busy_reset_edge = reset_start_edge;
      commands_accepted++;
      model.command_accepted(pending);
    end
  end

endmodule
