module tlb_prt
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic write,
  input  logic insert,
  input  logic insert_join,
  input  logic [WALKER_W-1:0] insert_join_walker,
  input  logic [WALKER_W-1:0] insert_alloc_walker,
  input  logic [PORT_W-1:0] insert_port,
  input  logic [RID_W-1:0] insert_rid,
  input  logic [TYPE_W-1:0] insert_type,
  output logic space,

  input  logic search_valid,
  input  logic [WALKER_W-1:0] search_walker,
  output logic found,
  output logic [PORT_W-1:0] found_port,
  output logic [RID_W-1:0] found_rid,
  output logic [TYPE_W-1:0] found_type,
  input  logic take,

  output logic busy
);

  localparam int REQUEST_W = PORT_W + RID_W + TYPE_W;

  logic [PRT_DEPTH-1:0] entry_valid;
  logic [PRT_DEPTH-1:0][WALKER_W-1:0] entry_walker;
  logic [PRT_DEPTH-1:0][REQUEST_W-1:0] entry_request;
  logic [PRT_DEPTH-1:0] free_entry;
  logic [PRT_DEPTH-1:0] entry_match;
  logic [PRT_DEPTH-1:0] selected;
  logic free_found;
  logic insert_held;
  logic held_join;
  logic [WALKER_W-1:0] held_join_walker;
  logic [WALKER_W-1:0] held_alloc_walker;
  logic [WALKER_W-1:0] held_walker;
  logic [REQUEST_W-1:0] held_request;

  // The merge result is registered before it is written, so the compare does not fan out
  // to every entry. The joined and the allocated walker are held apart and chosen after the
  // register, to keep the merge's priority select short. One entry stays reserved for the
  // held insert.
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_held <= 1'b0;
    end else begin
      insert_held <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      held_join <= insert_join;
      held_join_walker <= insert_join_walker;
      held_alloc_walker <= insert_alloc_walker;
      held_request <= {insert_port, insert_rid, insert_type};
    end
  end

  assign held_walker = held_join ? held_join_walker : held_alloc_walker;

  tlb_first_one #(
    .WIDTH(PRT_DEPTH)
  ) u_free_select (
    .request(~entry_valid),
    .grant(free_entry),
    .found(free_found)
  );

  assign space = (free_found & !insert_held) | (|(~entry_valid & ~free_entry));

  // entries of the walker being answered, registered without the entry taken in this cycle
  // An entry written in this cycle is seen a cycle late. The search then ends early, and the
  // walker's count keeps it up for another search.
  logic [PRT_DEPTH-1:0] match_q;

  for (genvar e = 0; e < PRT_DEPTH; e++) begin : g_entry
    assign entry_match[e] = match_q[e];

    always_ff @(posedge clk) begin
      match_q[e] <= entry_valid[e] & (entry_walker[e] == search_walker) & !(take & selected[e]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (insert_held & free_entry[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (take & selected[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (insert_held & free_entry[e]) begin
        entry_walker[e] <= held_walker;
        entry_request[e] <= held_request;
      end
    end
  end

  logic match_found;

  tlb_first_one #(
    .WIDTH(PRT_DEPTH)
  ) u_match_select (
    .request(entry_match),
    .grant(selected),
    .found(match_found)
  );

  assign found = search_valid & match_found;

  tlb_onehot_mux #(
    .WIDTH(PRT_DEPTH),
    .DATA_W(REQUEST_W)
  ) u_request_select (
    .select(selected),
    .data(entry_request),
    .out({found_port, found_rid, found_type})
  );

  assign busy = insert_held | (|entry_valid);

endmodule
