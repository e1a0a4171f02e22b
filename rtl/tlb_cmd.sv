module tlb_cmd
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ports_open,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [1:0] cmd_op,
  input  logic [CMD_TAG_W-1:0] cmd_tag,
  input  logic [VMID_W-1:0] cmd_vmid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CMD_ARG_W-1:0] cmd_arg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cmd_ack_valid,
  input  logic cmd_ack_ready,
  output logic [CMD_TAG_W-1:0] cmd_ack_tag,

  output logic mark_valid,
  output logic scope_all,
  output logic [VMID_W-1:0] scope_vmid,
  output logic window_valid,

  output logic vmid_write,
  output logic [BASE_W-1:0] vmid_write_base,
  output logic [ATTR_W-1:0] vmid_write_attr,

  output logic sweep_start,
  output logic [1:0] sweep_op,
  output logic [VPN_W-1:0] sweep_vpn,
  input  logic sweep_done,
  input  logic cache_sweep_done,

  input  logic stale_busy,
  output logic drain_start,
  input  logic drain_done,

  output logic busy
);

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_MARK,
    CMD_SWEEP,
    CMD_SWEEP_WAIT,
    CMD_STALE_WAIT,
    CMD_DRAIN,
    CMD_ACK
  } cmd_state_t;

  cmd_state_t state;
  logic ready_q;
  logic accept;
  logic bank_swept;
  logic cache_swept;
  logic swept;

  assign accept = cmd_valid & cmd_ready;

  // handshake outputs from registers, ready dropping in the first cycle of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      cmd_ack_valid <= 1'b0;
    end else begin
      ready_q <= ports_open & (((state == CMD_IDLE) & !accept) | ((state == CMD_ACK) & cmd_ack_ready));
      cmd_ack_valid <= ((state == CMD_DRAIN) & drain_done) | ((state == CMD_ACK) & !cmd_ack_ready);
    end
  end

  assign cmd_ready = ready_q & !rst;
  assign swept = bank_swept & cache_swept;

  // command fields, taken at acceptance
  always_ff @(posedge clk) begin
    if (accept) begin
      sweep_op <= cmd_op;
      cmd_ack_tag <= cmd_tag;
      scope_vmid <= cmd_vmid;
      sweep_vpn <= cmd_arg[VPN_W-1:0];
      vmid_write_base <= cmd_arg[BASE_W-1:0];
      vmid_write_attr <= cmd_arg[BASE_W+ATTR_W-1:BASE_W];
    end
  end

  // ordering sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CMD_IDLE;
    end else begin
      case (state)
        CMD_IDLE: begin
          if (accept) begin
            state <= CMD_MARK;
          end
        end
        CMD_MARK: begin
          state <= CMD_SWEEP;
        end
        CMD_SWEEP: begin
          state <= CMD_SWEEP_WAIT;
        end
        CMD_SWEEP_WAIT: begin
          if (swept) begin
            state <= CMD_STALE_WAIT;
          end
        end
        CMD_STALE_WAIT: begin
          if (!stale_busy) begin
            state <= CMD_DRAIN;
          end
        end
        CMD_DRAIN: begin
          if (drain_done) begin
            state <= CMD_ACK;
          end
        end
        default: begin
          if (cmd_ack_ready) begin
            state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state == CMD_SWEEP)) begin
      bank_swept <= 1'b0;
      cache_swept <= 1'b0;
    end else begin
      if (sweep_done) begin
        bank_swept <= 1'b1;
      end
      if (cache_sweep_done) begin
        cache_swept <= 1'b1;
      end
    end
  end

  // stale from allocation until the sweeps end
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else if (accept) begin
      window_valid <= 1'b1;
    end else if ((state == CMD_SWEEP_WAIT) & swept) begin
      window_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start <= 1'b0;
    end else begin
      drain_start <= (state == CMD_STALE_WAIT) & !stale_busy;
    end
  end

  assign mark_valid = (state == CMD_MARK);
  assign scope_all = (sweep_op == CMD_INV_ALL);
  assign vmid_write = (state == CMD_MARK) & (sweep_op == CMD_REBIND);
  assign sweep_start = (state == CMD_SWEEP);
  assign busy = (state != CMD_IDLE);

endmodule
