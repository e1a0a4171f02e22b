module tlb_group_select #(
  parameter int WIDTH = 8,
  parameter int GROUP_SIZE = 8,
  parameter int DATA_W = 8
) (
  input  logic clk,
  input  logic load,
  input  logic [WIDTH-1:0] select,
  input  logic [WIDTH-1:0][DATA_W-1:0] data,
  output logic [DATA_W-1:0] out
);

  localparam int GROUPS = (WIDTH + GROUP_SIZE - 1) / GROUP_SIZE;

  // The one-hot select is split in two halves around a register in each group, because a
  // select across the whole walker array is mostly wire. out follows load by one cycle.
  logic [GROUPS-1:0] group_found;
  logic [GROUPS-1:0][DATA_W-1:0] group_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int COUNT = (FIRST + GROUP_SIZE < WIDTH) ? GROUP_SIZE : WIDTH - FIRST;

    logic [DATA_W-1:0] group_out;

    tlb_onehot_mux #(
      .WIDTH(COUNT),
      .DATA_W(DATA_W)
    ) u_group_mux (
      .select(select[FIRST+COUNT-1:FIRST]),
      .data(data[FIRST+COUNT-1:FIRST]),
      .out(group_out)
    );

    always_ff @(posedge clk) begin
      if (load) begin
        group_found[g] <= |select[FIRST+COUNT-1:FIRST];
        group_data[g] <= group_out;
      end
    end
  end

  tlb_onehot_mux #(
    .WIDTH(GROUPS),
    .DATA_W(DATA_W)
  ) u_out_mux (
    .select(group_found),
    .data(group_data),
    .out(out)
  );

endmodule
