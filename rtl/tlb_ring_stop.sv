module tlb_ring_stop
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic reg_write,
  output logic [7:0] reg_address,
  output logic [RING_W-1:0] reg_write_data,
  input  logic [RING_W-1:0] reg_read_data
);

  localparam int DONE_BIT = 10;
  localparam int WRITE_BIT = 11;

  logic in_valid;
  logic in_is_data;
  logic [RING_W-1:0] in_data;
  logic in_header;
  logic header_match;
  logic pending;
  logic pending_write;
  logic [7:0] pending_address;
  logic data_match;
  logic [RING_W-1:0] out_data_next;

  // input stage
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_is_data <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_is_data <= ring_in_valid & in_header;
      in_data <= ring_in_data;
    end
  end

  // a valid word is a header unless it directly follows one
  assign in_header = in_valid & ~in_is_data;
  assign header_match = in_header & (in_data[15:12] == RING_NODE) & ~in_data[DONE_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_address <= '0;
    end else begin
      pending <= header_match;
      if (header_match) begin
        pending_write <= in_data[WRITE_BIT];
        pending_address <= in_data[7:0];
      end
    end
  end

  // register access on the data word
  assign data_match = pending & in_valid & in_is_data;
  assign reg_write = data_match & pending_write;
  assign reg_address = pending_address;
  assign reg_write_data = in_data;

  always_comb begin
    out_data_next = in_data;
    if (header_match) begin
      out_data_next[DONE_BIT] = 1'b1;
    end
    if (data_match & ~pending_write) begin
      out_data_next = reg_read_data;
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= out_data_next;
    end
  end

endmodule
