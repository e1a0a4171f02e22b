module tlb_walk_rsp
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [WALKERS-1:0] walker_respond,
  input  logic [WALKERS-1:0] walker_stale,
  input  logic [WALKERS-1:0][PPN_W-1:0] walker_ppn,
  input  logic [WALKERS-1:0][1:0] walker_size,
  input  logic [WALKERS-1:0][1:0] walker_perm,
  input  logic [WALKERS-1:0][1:0] walker_status,
  output logic [WALKERS-1:0] answer,

  output logic search_valid,
  output logic [WALKER_W-1:0] search_walker,
  input  logic found,
  input  logic [PORT_W-1:0] found_port,
  input  logic [RID_W-1:0] found_rid,
  input  logic [TYPE_W-1:0] found_type,
  output logic take,
  input  logic mark,

  output logic wrsp_valid,
  output logic [PORT_W-1:0] wrsp_port,
  output logic [RID_W-1:0] wrsp_rid,
  output logic [PPN_W-1:0] wrsp_ppn,
  output logic [1:0] wrsp_size,
  output logic [1:0] wrsp_perm,
  output logic [1:0] wrsp_status,
  output logic [PORTS-1:0] wrsp_want,
  input  logic [PORTS-1:0] wrsp_space,

  output logic stale_pending,
  output logic fault_event,
  output logic busy
);

  // walker to answer next, round robin from the one searched last
  // Lowest first would never reach a walker above a group that keeps finishing walks.
  logic [WALKERS-1:0] next_walker;
  logic next_found;
  logic [WALKERS-1:0][WALKER_W-1:0] walker_number;
  logic [WALKER_W-1:0] next_index;
  logic [WALKERS-1:0] walker_after;
  logic [WALKERS-1:0] after_walker;
  logic after_found;
  logic [WALKERS-1:0] first_walker;

  for (genvar i = 0; i < WALKERS; i++) begin : g_after
    assign walker_after[i] = WALKER_W'(i) > search_walker;
  end

  tlb_first_one #(
    .WIDTH(WALKERS)
  ) u_after_select (
    .request(walker_respond & walker_after),
    .grant(after_walker),
    .found(after_found)
  );

  tlb_first_one #(
    .WIDTH(WALKERS)
  ) u_walker_select (
    .request(walker_respond),
    .grant(first_walker),
    .found(next_found)
  );

  assign next_walker = after_found ? after_walker : first_walker;

  logic answered;
  logic [WALKERS-1:0] search_select;

  for (genvar i = 0; i < WALKERS; i++) begin : g_number
    assign walker_number[i] = WALKER_W'(i);
    assign search_select[i] = search_walker == WALKER_W'(i);
    assign answer[i] = answered & search_select[i];
  end

  tlb_onehot_mux #(
    .WIDTH(WALKERS),
    .DATA_W(WALKER_W)
  ) u_walker_index (
    .select(next_walker),
    .data(walker_number),
    .out(next_index)
  );

  // The table registers its matches for the chosen walker in a load cycle, and the
  // walk result is taken there too, to keep the compare over the table out of the take.
  // The search then stays on the walker until its table entries run out.
  localparam int RESULT_W = PPN_W + 6;

  logic search_load;
  logic [WALKERS-1:0][RESULT_W-1:0] walker_result;
  logic [PPN_W-1:0] search_ppn;
  logic [1:0] search_size;
  logic [1:0] search_perm;
  logic [1:0] search_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_load <= 1'b0;
      search_valid <= 1'b0;
    end else begin
      search_load <= !search_load & !search_valid & next_found;
      if (search_load) begin
        search_valid <= 1'b1;
      end else if (!found) begin
        search_valid <= 1'b0;
      end
    end
  end

  // reset to the last walker, so that the order starts at walker 0
  always_ff @(posedge clk) begin
    if (rst) begin
      search_walker <= WALKER_W'(WALKERS - 1);
    end else if (!search_load & !search_valid) begin
      search_walker <= next_index;
    end
  end

  // walk result selected by group in the load cycle, across the groups at the take
  for (genvar i = 0; i < WALKERS; i++) begin : g_result
    assign walker_result[i] = {walker_ppn[i], walker_size[i], walker_perm[i], walker_status[i]};
  end

  tlb_group_select #(
    .WIDTH(WALKERS),
    .GROUP_SIZE(8),
    .DATA_W(RESULT_W)
  ) u_result_select (
    .clk(clk),
    .load(search_load),
    .select(search_select),
    .data(walker_result),
    .out({search_ppn, search_size, search_perm, search_status})
  );

  // The join count drops one cycle after the take, which only delays the release,
  // to keep the table search off the count registers of every walker.
  always_ff @(posedge clk) begin
    if (rst) begin
      answered <= 1'b0;
    end else begin
      answered <= take;
    end
  end

  // held request with its walk result
  logic send_valid;
  logic send_load;
  logic send_stale;
  logic hold_valid;
  logic hold_load;
  logic [PORT_W-1:0] hold_port;
  logic [RID_W-1:0] hold_rid;
  logic [TYPE_W-1:0] hold_type;
  logic [PPN_W-1:0] hold_ppn;
  logic [1:0] hold_size;
  logic [1:0] hold_perm;
  logic [1:0] hold_status;
  logic hold_stale;
  logic [1:0] checked_status;
  logic translated;

  assign send_valid = |wrsp_want;
  assign wrsp_valid = |(wrsp_want & wrsp_space);
  assign send_load = !send_valid | wrsp_valid;
  assign hold_load = !hold_valid | send_load;
  assign take = search_valid & found & hold_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= take;
    end
  end

  // A command's mark makes the hold and send registers stale whatever their VMID, because they
  // carry none and their walker may be freed before they reach a queue. A take in the mark
  // cycle copies the walker's stale bit before the mark sets it, so the mark covers it too.
  always_ff @(posedge clk) begin
    if (take) begin
      hold_port <= found_port;
      hold_rid <= found_rid;
      hold_type <= found_type;
      hold_ppn <= search_ppn;
      hold_size <= search_size;
      hold_perm <= search_perm;
      hold_status <= search_status;
      hold_stale <= |(walker_stale & search_select) | mark;
    end else if (mark) begin
      hold_stale <= 1'b1;
    end
  end

  // permission check by access type
  always_comb begin
    checked_status = hold_status;
    if (hold_status == STATUS_OK) begin
      if ((hold_type == ACCESS_WRITE) & !hold_perm[0]) begin
        checked_status = STATUS_PERM_FAULT;
      end else if ((hold_type == ACCESS_EXEC) & !hold_perm[1]) begin
        checked_status = STATUS_PERM_FAULT;
      end
    end
  end

  assign translated = (hold_status == STATUS_OK);

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      wrsp_want <= '0;
    end else if (send_load) begin
      wrsp_want <= hold_valid ? (PORTS'(1) << hold_port) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_load & hold_valid) begin
      wrsp_port <= hold_port;
      wrsp_rid <= hold_rid;
      wrsp_ppn <= translated ? hold_ppn : '0;
      wrsp_size <= translated ? hold_size : 2'd0;
      wrsp_perm <= translated ? hold_perm : 2'd0;
      wrsp_status <= checked_status;
      send_stale <= hold_stale | mark;
    end else if (mark) begin
      send_stale <= 1'b1;
    end
  end

  assign stale_pending = (hold_valid & hold_stale) | (send_valid & send_stale);
  assign fault_event = wrsp_valid & (wrsp_status != STATUS_OK);
  assign busy = search_load | search_valid | hold_valid | send_valid | answered;

endmodule
