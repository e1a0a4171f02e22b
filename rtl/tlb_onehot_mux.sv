module tlb_onehot_mux #(
  parameter int WIDTH = 8,
  parameter int DATA_W = 8
) (
  input  logic [WIDTH-1:0] select,
  input  logic [WIDTH-1:0][DATA_W-1:0] data,
  output logic [DATA_W-1:0] out
);

  // and-or per bit, reduced as a balanced tree
  for (genvar b = 0; b < DATA_W; b++) begin : g_bit
    logic [WIDTH-1:0] column;
    for (genvar i = 0; i < WIDTH; i++) begin : g_input
      assign column[i] = select[i] & data[i][b];
    end
    assign out[b] = |column;
  end

endmodule
