module tlb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic rst_n_sync;
  logic [1:0] distribute;

  tlb_sync u_sync (
    .clk(clk),
    .async_in(rst_n_in),
    .sync_out(rst_n_sync)
  );

  // two distribution stages, placed toward the loads
  always_ff @(posedge clk) begin
    distribute[0] <= ~rst_n_sync;
    distribute[1] <= distribute[0];
  end

  assign rst_out = distribute[1];

endmodule
