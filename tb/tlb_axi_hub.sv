module tlb_axi_hub (
  input  logic clk,
  input  logic arvalid,
  output logic arready,
  input  logic [39:0] araddr,
  input  logic [5:0] arid,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  input  logic [3:0] arcache,
  input  logic [2:0] arprot,
  output logic rvalid,
  input  logic rready,
  output logic [127:0] rdata,
  output logic [5:0] rid,
  output logic [1:0] rresp,
  output logic rlast
);

  import tlb_pkg::*;
  import tlb_ref_pkg::*;
  import tlb_tb_pkg::*;

  typedef struct {
    logic [5:0] id;
    logic [127:0] data;
    logic [1:0] resp;
    longint word;
    longint due;
    int epoch;
  } beat_t;

  beat_t waiting [$];
  beat_t current;
  bit presenting = 0;
  bit id_busy [64];
  int epoch = 0;
  bit was_in_reset = 0;
  logic held_arvalid = 1'b0;
  longint recent_reads [$];
  longint reset_seen = -1000;
  logic [65:0] held_ar = '0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int i = 0; i < 64; i++) id_busy[i] = 0;
  end

  function automatic logic [63:0] word_data(longint word);
    return model.memory.exists(word) ? model.memory[word] : 64'h0;
  endfunction

  function automatic bit attr_matches(logic [20:0] attributes);
    return attributes[5:2] == arcache && attributes[8:6] == arprot;
  endfunction

  // the hub sees rst_n some cycles late, and drops every read at its reset
  always @(negedge clk) begin
    // table reads in the cycles before a core reset
    if (reset_start_edge != reset_seen) begin
      reset_seen = reset_start_edge;
      foreach (recent_reads[i]) begin
        if (recent_reads[i] - reset_start_edge >= -4 && recent_reads[i] - reset_start_edge < 0) begin
          reads_near_reset[int'(recent_reads[i] - reset_start_edge)] = 1;
        end
      end
    end

    hub_in_reset = !rst_history[hub_reset_delay - 1];
    if (hub_in_reset) begin
      if (!was_in_reset) epoch++;
      was_in_reset = 1;
      waiting.delete();
      presenting = 0;
      for (int i = 0; i < 64; i++) id_busy[i] = 0;
      reads_outstanding = 0;
      arready = 1'b0;
      rvalid = 1'b0;
      held_arvalid = 1'b0;
      if (arvalid === 1'b1 && edge_count > 20) fail("axi_arvalid high while the memory hub is in reset");
    end else begin
      was_in_reset = 0;

      // read data
      if (presenting && rready !== 1'b1) begin
        rvalid = 1'b1;
      end else begin
        presenting = 0;
        begin
          int pick;
          int count;
          pick = -1;
          count = 0;
          foreach (waiting[i]) begin
            if (waiting[i].due <= edge_count + 1) begin
              count++;
              if (pick < 0 || random.below(count) == 0) pick = i;
              if (latency_min == latency_max) break;
            end
          end
          if (pick >= 0) begin
            current = waiting[pick];
            waiting.delete(pick);
            presenting = 1;
          end
        end
        rvalid = presenting;
        if (presenting) begin
          if (current.epoch != epoch) fail("memory hub presented a beat of a read from before its reset");
          rdata = current.data;
          rid = current.id;
          rresp = current.resp;
          rlast = 1'b1;
        end
      end
      if (presenting && rready === 1'b1) begin
        id_busy[current.id] = 0;
        reads_outstanding--;
        if (current.word == beat_watch_word) beat_watch_edge = edge_count + 1;
        presenting = 0;
      end

      // read address
      if (held_arvalid && (arvalid !== 1'b1 || {araddr, arid, arlen, arsize, arburst, arcache, arprot} !== held_ar)) begin
        if (!reset_low && edge_count > reset_end_edge + 6) fail("axi_ar fields or valid changed before arready");
      end
      arready = random.chance(arready_percent);
      held_arvalid = arvalid === 1'b1 && !arready;
      held_ar = {araddr, arid, arlen, arsize, arburst, arcache, arprot};
      if (arvalid === 1'b1 && arready) begin
        beat_t beat;
        longint page;
        longint word;
        page = longint'(araddr[39:12]);
        word = longint'(araddr[39:3]);
        if ($isunknown({araddr, arid, arlen, arsize, arburst, arcache, arprot})) fail("axi_ar fields unknown while valid");
        if (arlen != 0 || arsize != 3 || arburst != 1) begin
          fail($sformatf("read of %010h has arlen %0d arsize %0d arburst %0d", araddr, arlen, arsize, arburst));
        end
        if (araddr[2:0] != 0) fail($sformatf("read address %010h is not 8-byte aligned", araddr));
        if (arid >= WALKERS) fail($sformatf("arid %0d is not a walker index", arid));
        if (id_busy[arid]) fail($sformatf("walker %0d has a second read outstanding", arid));
        if (!model.page_vmid.exists(page)) begin
          fail($sformatf("read of %010h outside every page table", araddr));
        end else begin
          int owner;
          owner = model.page_vmid[page];
          if (!attr_matches(model.attr[owner]) && !attr_matches(model.attr_before[owner]) && !attr_matches(model.plan_attr[owner])) begin
            fail($sformatf("read of %010h for VMID %0d has arcache %0d arprot %0d", araddr, owner, arcache, arprot));
          end
        end
        if (model.page_released.exists(page)) fail($sformatf("read of %010h in a table page released after an acknowledge", araddr));

        beat.id = arid;
        beat.word = word;
        beat.data = {word_data(word | 1), word_data(word & ~longint'(1))};
        beat.resp = model.page_error.exists(page) ? 2'b10 : 2'b00;
        beat.due = edge_count + 1 + latency_min + random.below(latency_max - latency_min + 1);
        beat.epoch = epoch;
        waiting.push_back(beat);
        id_busy[arid] = 1;
        reads_total++;
        reads_outstanding++;
        if (reads_outstanding > reads_outstanding_max) reads_outstanding_max = reads_outstanding;
        reads_of_walker[arid]++;
        if (reads_of_word.exists(word)) reads_of_word[word]++;
        else reads_of_word[word] = 1;
        if (page == read_watch_page) read_watch_edge = edge_count + 1;
        recent_reads.push_back(edge_count + 1);
        if (recent_reads.size() > 16) void'(recent_reads.pop_front());
        if (edge_count + 1 - reset_start_edge >= -4 && edge_count + 1 - reset_start_edge <= 8) begin
          reads_near_reset[int'(edge_count + 1 - reset_start_edge)] = 1;
        end
      end
    end
  end

endmodule
