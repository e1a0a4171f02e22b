module tlb_first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic found
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // prefix or of request, log depth
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    assign prefix[k+1] = prefix[k] | (prefix[k] << (1 << k));
  end

  assign grant = request & ~(prefix[LEVELS] << 1);
  assign found = prefix[LEVELS][WIDTH-1];

endmodule
