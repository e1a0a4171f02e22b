module tlb_ring_driver (
  input  logic ring_clk,
  output logic ring_rst_n,
  output logic in_valid,
  output logic [15:0] in_data,
  input  logic out_valid,
  input  logic [15:0] out_data
);

  import tlb_pkg::*;
  import tlb_ref_pkg::*;
  import tlb_tb_pkg::*;

  localparam int NONE = 0;
  localparam int WORD = 1;
  localparam int ANY = 2;
  localparam int CAPTURE = 3;
  localparam int DROPPED = 4;

  int expect_kind [8];
  logic [15:0] expect_word [8];
  int expect_id [8];
  longint fall_count = 0;
  ring_job_t job;
  bit in_job = 0;
  int gap = 0;
  int drop_left = 0;
  int reset_countdown = -1;
  bit low_driven = 1;
  bit other_data_next = 0;
  logic [15:0] other_data;

  initial begin
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    for (int i = 0; i < 8; i++) begin
      expect_kind[i] = ANY;
      expect_word[i] = '0;
      expect_id[i] = 0;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge_count++;
    if (ring_rst_n === 1'b0) begin
      if (!ring_reset_low) ring_fall_edge = ring_edge_count;
      ring_reset_low = 1;
    end else if (ring_reset_low) begin
      ring_reset_low = 0;
      ring_release_edge = ring_edge_count;
      ring_release_clk_edge = edge_count;
    end
  end

  function automatic logic [15:0] register_value(logic [7:0] address);
    case (address)
      8'h00: return 16'h7410;
      8'h01: return ring_ctrl;
      8'h02: return ring_walker_limit;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit snapshot_address(logic [7:0] address);
    return address >= 8'h08 && address <= 8'h0d;
  endfunction

  // random traffic of other nodes, never a header that this node would take
  function automatic logic [15:0] other_word();
    logic [15:0] word;
    word = 16'(random.next());
    if (word[15:12] == RING_NODE && !word[10]) word[15:12] = 4'h5;
    return word;
  endfunction

  always @(negedge ring_clk) begin
    int slot;
    int next_slot;
    fall_count++;
    slot = int'(fall_count % 8);
    next_slot = int'((fall_count + 2) % 8);

    // output of the word driven two cycles ago
    case (expect_kind[slot])
      NONE: if (out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high with word %04h where no word was due (ring edge %0d, reset from %0d to %0d)",
                       out_data, ring_edge_count, ring_reset_from, ring_reset_to));
      end
      WORD: begin
        if (out_valid !== 1'b1) fail($sformatf("ring word %04h missing at ring_out", expect_word[slot]));
        else if (out_data !== expect_word[slot]) fail($sformatf("ring_out %04h, expected %04h", out_data, expect_word[slot]));
      end
      CAPTURE: begin
        if (out_valid !== 1'b1) fail("ring read data missing at ring_out");
        ring_result[expect_id[slot]] = out_data;
      end
      DROPPED: if (out_valid !== 1'b0) begin
        ring_reset_leaks++;
        if (ring_reset_leaks == 1) begin
          fail($sformatf("ring word %04h arrived while ring_rst_n was low or just after, and was passed (ring edge %0d, reset from %0d to %0d)",
                         out_data, ring_edge_count, ring_reset_from, ring_reset_to));
        end
      end
      default: ;
    endcase
    if (fall_count > 8 && $isunknown(out_valid)) fail("ring_out_valid unknown");

    // ring reset, also timed from a job
    if (reset_countdown == 0) begin
      ring_reset_from = ring_edge_count + 1;
      ring_reset_to = ring_edge_count + 9;
    end
    if (reset_countdown >= 0) reset_countdown--;
    if (ring_edge_count + 1 >= ring_reset_from && ring_edge_count + 1 < ring_reset_to) begin
      if (!low_driven) begin
        expect_kind[int'((fall_count + 1) % 8)] = ANY;
        ring_ctrl = 16'h0003;
        ring_walker_limit = 16'(WALKERS);
        if (in_job) begin
          ring_result[job.id] = 16'hdead;
          in_job = 0;
        end
      end
      ring_rst_n = 1'b0;
      low_driven = 1;
      drop_left = 4;
    end else begin
      if (low_driven) drop_left = 4;
      ring_rst_n = 1'b1;
      low_driven = 0;
    end

    // words during the reset and just after it are dropped; the first reset starts from an unknown state
    if (!ring_rst_n || drop_left > 0) begin
      in_valid = fall_count > 12 && random.chance(50);
      in_data = other_word();
      // a word in the first 3 cycles after the fall may still pass, before the reset reaches the node
      expect_kind[next_slot] = (fall_count > 12 && ring_edge_count + 1 >= ring_reset_from + 3) ? DROPPED : ANY;
      if (ring_rst_n) begin
        drop_left--;
        if (drop_left == 0) gap = 2;
      end
      other_data_next = 0;
    end else if (other_data_next) begin
      in_valid = 1'b1;
      in_data = other_data;
      expect_kind[next_slot] = WORD;
      expect_word[next_slot] = other_data;
      other_data_next = 0;
    end else if (in_job) begin
      // data word of our own transaction
      in_valid = 1'b1;
      in_data = job.data;
      in_job = 0;
      gap = 2;
      if (job.node == RING_NODE && !job.done && !job.write) begin
        if (snapshot_address(job.address)) begin
          expect_kind[next_slot] = CAPTURE;
          expect_id[next_slot] = job.id;
        end else begin
          expect_kind[next_slot] = WORD;
          expect_word[next_slot] = register_value(job.address);
          ring_result[job.id] = register_value(job.address);
        end
      end else begin
        expect_kind[next_slot] = WORD;
        expect_word[next_slot] = job.data;
        if (job.node == RING_NODE && !job.done && job.write) begin
          if (job.address == 8'h01) ring_ctrl = job.data & 16'h0003;
          if (job.address == 8'h02) ring_walker_limit = job.data & 16'h003f;
        end
        ring_result[job.id] = job.data;
      end
      if (job.reset_after >= 0) reset_countdown = job.reset_after;
    end else if (gap > 0) begin
      gap--;
      in_valid = 1'b0;
      expect_kind[next_slot] = NONE;
    end else if (ring_queue.size() > 0) begin
      logic [15:0] header;
      job = ring_queue.pop_front();
      in_job = 1;
      header = {job.node, job.write, job.done, job.reserved, job.address};
      in_valid = 1'b1;
      in_data = header;
      expect_kind[next_slot] = WORD;
      expect_word[next_slot] = header;
      if (job.node == RING_NODE && !job.done) expect_word[next_slot][10] = 1'b1;
    end else if (random.chance(ring_other_percent)) begin
      // another node's transaction, passed through unchanged
      in_valid = 1'b1;
      in_data = other_word();
      if (in_data[15:12] == RING_NODE) in_data[10] = 1'b1;
      expect_kind[next_slot] = WORD;
      expect_word[next_slot] = in_data;
      other_data = other_word();
      other_data_next = 1;
    end else begin
      in_valid = 1'b0;
      in_data = 16'(random.next());
      expect_kind[next_slot] = NONE;
    end
  end

endmodule
