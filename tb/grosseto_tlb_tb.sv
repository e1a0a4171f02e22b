`timescale 1ns / 1ps

module grosseto_tlb_tb;

  import tlb_pkg::*;
  import tlb_ref_pkg::*;
  import tlb_tb_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n;

  logic req_valid [4];
  logic req_ready [4];
  logic [5:0] req_vmid [4];
  logic [35:0] req_vpn [4];
  logic [11:0] req_rid [4];
  logic [1:0] req_type [4];
  logic rsp_valid [4];
  logic rsp_ready [4];
  logic [11:0] rsp_rid [4];
  logic [27:0] rsp_ppn [4];
  logic [1:0] rsp_size [4];
  logic [1:0] rsp_perm [4];
  logic [1:0] rsp_status [4];

  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [5:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic [5:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic cmd_valid;
  logic cmd_ready;
  logic [1:0] cmd_op;
  logic [7:0] cmd_tag;
  logic [5:0] cmd_vmid;
  logic [63:0] cmd_arg;
  logic cmd_ack_valid;
  logic cmd_ack_ready;
  logic [7:0] cmd_ack_tag;

  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  grosseto_tlb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_vmid(req_vmid[0]),
    .req0_vpn(req_vpn[0]),
    .req0_rid(req_rid[0]),
    .req0_type(req_type[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_vmid(req_vmid[1]),
    .req1_vpn(req_vpn[1]),
    .req1_rid(req_rid[1]),
    .req1_type(req_type[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_vmid(req_vmid[2]),
    .req2_vpn(req_vpn[2]),
    .req2_rid(req_rid[2]),
    .req2_type(req_type[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_vmid(req_vmid[3]),
    .req3_vpn(req_vpn[3]),
    .req3_rid(req_rid[3]),
    .req3_type(req_type[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_rid(rsp_rid[0]),
    .rsp0_ppn(rsp_ppn[0]),
    .rsp0_size(rsp_size[0]),
    .rsp0_perm(rsp_perm[0]),
    .rsp0_status(rsp_status[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_rid(rsp_rid[1]),
    .rsp1_ppn(rsp_ppn[1]),
    .rsp1_size(rsp_size[1]),
    .rsp1_perm(rsp_perm[1]),
    .rsp1_status(rsp_status[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_ready(rsp_ready[2]),
    .rsp2_rid(rsp_rid[2]),
    .rsp2_ppn(rsp_ppn[2]),
    .rsp2_size(rsp_size[2]),
    .rsp2_perm(rsp_perm[2]),
    .rsp2_status(rsp_status[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_ready(rsp_ready[3]),
    .rsp3_rid(rsp_rid[3]),
    .rsp3_ppn(rsp_ppn[3]),
    .rsp3_size(rsp_size[3]),
    .rsp3_perm(rsp_perm[3]),
    .rsp3_status(rsp_status[3]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_tag(cmd_tag),
    .cmd_vmid(cmd_vmid),
    .cmd_arg(cmd_arg),
    .cmd_ack_valid(cmd_ack_valid),
    .cmd_ack_ready(cmd_ack_ready),
    .cmd_ack_tag(cmd_ack_tag),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench components
  for (genvar p = 0; p < 4; p++) begin : g_port
    tlb_req_driver #(.PORT(p)) u_req (
      .clk(clk),
      .valid(req_valid[p]),
      .ready(req_ready[p]),
      .vmid(req_vmid[p]),
      .vpn(req_vpn[p]),
      .rid(req_rid[p]),
      .kind(req_type[p])
    );

    tlb_rsp_checker #(.PORT(p)) u_rsp (
      .clk(clk),
      .valid(rsp_valid[p]),
      .ready(rsp_ready[p]),
      .rid(rsp_rid[p]),
      .ppn(rsp_ppn[p]),
      .size(rsp_size[p]),
      .perm(rsp_perm[p]),
      .status(rsp_status[p]),
      .ack_valid(cmd_ack_valid)
    );
  end

  tlb_axi_hub u_hub (
    .clk(clk),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arid(axi_arid),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arcache(axi_arcache),
    .arprot(axi_arprot),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rid(axi_rid),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  tlb_cmd_driver u_cmd (
    .clk(clk),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_tag(cmd_tag),
    .cmd_vmid(cmd_vmid),
    .cmd_arg(cmd_arg),
    .ack_valid(cmd_ack_valid),
    .ack_ready(cmd_ack_ready),
    .ack_tag(cmd_ack_tag)
  );

  tlb_ring_driver u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  // clocks
  real period_ns = 0.869;
  real ring_period_ns = 10.0;
  real clk_high_ns;
  real clk_low_ns;
  string test_name = "hit_stream";
  longint seed = 1;
  longint watchdog_cycles = 200000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clk_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(2.345);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // core reset bookkeeping, on the edge that the block samples
  always @(posedge clk) begin
    edge_count++;
    rst_history = {rst_history[62:0], rst_n};
    if (rst_n !== 1'b1) begin
      if (!reset_low) begin
        reset_low = 1;
        reset_start_edge = edge_count;
        ports_open = 0;
        core_resets++;
        model.core_reset(edge_count);
      end
    end else if (reset_low) begin
      reset_low = 0;
      reset_end_edge = edge_count;
      ring_low_at_core_release = ring_reset_low;
    end
  end

  // core reset drive and checks at the top
  bit doomed_dropped = 0;
  bit open_checked = 1;
  longint stuck_limit = 40000;

  function automatic bit any_valid(logic values [4]);
    return values[0] === 1'b1 || values[1] === 1'b1 || values[2] === 1'b1 || values[3] === 1'b1;
  endfunction

  always @(negedge clk) begin
    longint next_edge;
    next_edge = edge_count + 1;
    rst_n = !(next_edge >= core_reset_from && next_edge < core_reset_to);

    // control outputs are known once the first reset has reached the core
    if (edge_count >= 8) begin
      if ($isunknown({req_ready[0], req_ready[1], req_ready[2], req_ready[3], rsp_valid[0], rsp_valid[1], rsp_valid[2],
                      rsp_valid[3], axi_arvalid, axi_rready, cmd_ready, cmd_ack_valid})) begin
        fail("a control output of the block is unknown after reset");
      end
    end

    // the logic is in reset from the fourth cycle after rst_n falls
    if (reset_low && edge_count >= reset_start_edge + 3 && axi_arvalid === 1'b1) begin
      fail("axi_arvalid high in the internal core reset");
    end

    // inside the core reset
    if (reset_low && edge_count >= reset_start_edge + 6) begin
      if (!doomed_dropped) begin
        model.drop_doomed();
        doomed_dropped = 1;
      end
      if (any_valid(rsp_valid)) fail("response valid while the core is in reset");
      if (axi_arvalid === 1'b1) fail("axi_arvalid high while the core is in reset");
      if (cmd_ack_valid === 1'b1) fail("cmd_ack_valid high while the core is in reset");
    end
    if (!reset_low) doomed_dropped = 0;

    // ports stay closed until the initial sweep and the configuration load
    if (!ports_open && !reset_low && edge_count >= reset_start_edge + 3
        && (any_valid(req_ready) || cmd_ready === 1'b1 || axi_rready === 1'b1)) begin
      ports_open = 1;
      ports_open_edge = next_edge;
      if (next_edge < reset_end_edge + 256) begin
        fail($sformatf("ports opened %0d cycles after the core reset, before the initial sweep", next_edge - reset_end_edge));
      end
      // a ring reset that had hold of the ring domain when rst_n rose keeps the ports shut
      if (ring_low_at_core_release && (ring_reset_low || next_edge <= ring_release_clk_edge)) begin
        fail("ports opened before the ring left the reset that overlapped the core reset");
      end
      model.clear_dropped();
    end
    if (!ports_open && reset_low && edge_count >= reset_start_edge + 3
        && (any_valid(req_ready) || cmd_ready === 1'b1 || axi_rready === 1'b1)) begin
      fail("a port is open while the core is in reset");
    end
    if (ports_open && !reset_low && edge_count > ports_open_edge + 2 && axi_rready !== 1'b1) begin
      fail("axi_rready fell while the ports are open");
    end

    // an idle block keeps its ports open, ring reset or not
    if (expect_open_idle && ports_open && !reset_low) begin
      if (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1 && req_ready[2] === 1'b1 && req_ready[3] === 1'b1)) begin
        fail("an idle request port is not ready");
      end
      if (!command_busy && cmd_ready !== 1'b1) fail("an idle command port is not ready");
    end

    // no request waits for ever
    if (model.outstanding() > 0 && edge_count - model.oldest_accept() > stuck_limit) begin
      fail($sformatf("a request accepted at edge %0d (%s) has had no response for %0d cycles, %0d requests and %0d reads in flight",
                     model.oldest_accept(), model.oldest_text(), stuck_limit, model.outstanding(), reads_outstanding));
      finish_run();
    end
    if (edge_count > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (errors > error_limit) finish_run();
  end

  // test sequence helpers, run just after the rising edge

  string figures [$];

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(0.1);
    end
  endtask

  function automatic void figure_int(string name, longint value);
    figures.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  function automatic void figure_real(string name, real value);
    figures.push_back($sformatf("FIGURE %s %0.3f", name, value));
  endfunction

  function automatic void finish_run();
    if (ring_reset_leaks > 1) begin
      $display("ERROR: %0d ring words in all were passed although they arrived while ring_rst_n was low or just after",
               ring_reset_leaks);
    end
    foreach (figures[i]) $display("%s", figures[i]);
    if (errors == 0) begin
      $display("run %s: %0d responses, %0d table reads, %0d commands, %0d core resets", test_name,
               model.responses_total, reads_total, commands_acked, core_resets);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("run %s: %0d checks failed", test_name, errors);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
      $finish;
    end
  endfunction

  function automatic bit queues_empty();
    for (int p = 0; p < 4; p++) begin
      if (request_queue[p].size() != 0 || request_presenting[p]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 30000);
    int guard;
    guard = 0;
    while (!(queues_empty() && model.outstanding() == 0 && command_queue.size() == 0 && !command_busy
             && reads_outstanding == 0 && ports_open)) begin
      tick();
      guard++;
      if (guard > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d requests (oldest %s, accepted at edge %0d) and %0d reads in flight, command busy %0d",
                       limit, model.outstanding(), model.oldest_text(), model.oldest_accept(), reads_outstanding, command_busy));
        finish_run();
      end
    end
  endtask

  task automatic wait_open(int limit = 20000);
    int guard;
    guard = 0;
    while (!ports_open || reset_low) begin
      tick();
      guard++;
      if (guard > limit) begin
        fail("ports did not open after reset");
        finish_run();
      end
    end
  endtask

  // core reset of length cycles, starting at the next rising edge
  task automatic core_reset(int length, bit wait_for_open = 1);
    core_reset_from = edge_count + 1;
    core_reset_to = edge_count + 1 + length;
    tick(length + 1);
    if (wait_for_open) wait_open();
  endtask

  task automatic ring_reset(int length);
    ring_reset_from = ring_edge_count + 2;
    ring_reset_to = ring_edge_count + 2 + length;
  endtask

  task automatic wait_ring(int count);
    longint target;
    target = ring_edge_count + count;
    while (ring_edge_count < target) tick();
  endtask

  // requests

  function automatic void send(int port, int vmid, logic [35:0] vpn, int kind = 0, bit strict = 0);
    request_t request;
    request.port = port;
    request.rid = '0;
    request.vmid = 6'(vmid);
    request.vpn = vpn;
    request.kind = 2'(kind);
    request.accept_edge = 0;
    request.reset_floor = 0;
    request.strict_order = strict;
    request.has_expect = 0;
    request.expect_value = '0;
    request.doomed = 0;
    request_queue[port].push_back(request);
  endfunction

  function automatic void send_expect(int port, int vmid, logic [35:0] vpn, int kind, xlate_t value);
    send(port, vmid, vpn, kind);
    request_queue[port][request_queue[port].size() - 1].has_expect = 1;
    request_queue[port][request_queue[port].size() - 1].expect_value = value;
  endfunction

  // one request at a time, with the table reads that it made
  task automatic probe(int port, int vmid, logic [35:0] vpn, output int reads, output longint latency, input int kind = 0);
    int reads_start;
    wait_quiet();
    reads_start = reads_total;
    model.latency_max = 0;
    model.measure_latency = 1;
    send(port, vmid, vpn, kind);
    wait_quiet();
    model.measure_latency = 0;
    reads = reads_total - reads_start;
    latency = model.latency_max;
  endtask

  // commands

  logic [7:0] next_tag = 8'h01;
  int commands_sent = 0;

  task automatic command(int op, int vmid, logic [63:0] arg, bit wait_done = 1);
    command_t entry;
    entry.op = 2'(op);
    entry.tag = next_tag;
    entry.vmid = 6'(vmid);
    entry.arg = arg;
    next_tag = next_tag + 8'h1d;
    command_queue.push_back(entry);
    commands_sent++;
    if (wait_done) wait_commands();
  endtask

  task automatic wait_commands(int limit = 40000);
    int guard;
    guard = 0;
    while (command_queue.size() != 0 || command_busy || u_cmd.presenting) begin
      tick();
      guard++;
      if (guard > limit) begin
        fail("command was not acknowledged");
        finish_run();
      end
    end
  endtask

  function automatic logic [63:0] rebind_arg(int vmid);
    return {15'h0, model.plan_attr[vmid], model.plan_base[vmid]};
  endfunction

  task automatic rebind(int vmid, bit wait_done = 1);
    command(CMD_REBIND, vmid, rebind_arg(vmid), wait_done);
  endtask

  task automatic bind_vmid(int vmid, bit three_level = 0);
    model.plan_vmid(vmid, three_level, 4'(vmid + 3), 3'(vmid));
    rebind(vmid);
  endtask

  // after a core reset every VMID is unbound again
  task automatic rebind_all();
    for (int v = 0; v < 64; v++) begin
      if (model.plan_attr[v][0]) rebind(v, 0);
    end
    wait_commands();
  endtask

  // ring

  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] result,
                             input int reset_after = -1, input logic [3:0] node = RING_NODE, input bit done = 0);
    ring_job_t job;
    int guard;
    job.write = write;
    job.node = node;
    job.done = done;
    job.reserved = 2'(random.next());
    job.address = address;
    job.data = data;
    job.id = ring_next_id++;
    job.reset_after = reset_after;
    ring_queue.push_back(job);
    guard = 0;
    while (!ring_result.exists(job.id)) begin
      tick();
      guard++;
      if (guard > 20000) begin
        fail("ring transaction never completed");
        finish_run();
      end
    end
    result = ring_result[job.id];
    ring_result.delete(job.id);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data, input int reset_after = -1);
    logic [15:0] ignored;
    ring_access(1, address, data, ignored, reset_after);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] data);
    ring_access(0, address, 16'(random.next()), data);
  endtask

  task automatic ring_expect(logic [7:0] address, logic [15:0] value);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== value) fail($sformatf("ring register %02h reads %04h, expected %04h", address, data, value));
  endtask

  // the configuration reaches the core within 12 ring cycles
  task automatic ring_configure(logic [7:0] address, logic [15:0] data);
    ring_write(address, data);
    wait_ring(14);
  endtask

  // page tables

  function automatic logic [27:0] leaf_ppn(int vmid, logic [35:0] vpn, int salt = 0);
    logic [63:0] mix;
    mix = (64'(vpn) * 64'h9e37_79b9_7f4a_7c15) ^ (64'(vmid) << 40) ^ (64'(salt) << 52);
    mix = mix ^ (mix >> 29);
    return {1'b1, 27'(mix)};
  endfunction

  function automatic logic [35:0] page_of(logic [26:0] region, int index);
    return {region, 9'(index)};
  endfunction

  function automatic void map4k(int vmid, logic [35:0] vpn, bit write = 1, bit exec = 1, int salt = 0);
    model.map_page(vmid, vpn, 3, leaf_ppn(vmid, vpn, salt), write, exec);
  endfunction

  // traffic over pools of pages

  logic [35:0] hot_pages [int][$];
  logic [35:0] cold_pages [int][$];
  int cold_next [int];
  int traffic_vmids [$];
  logic [35:0] recent [$];
  int recent_vmid [$];
  int traffic_rate = 70;
  int traffic_hot = 85;
  int traffic_merge = 8;
  int traffic_write = 20;
  longint traffic_requests = 0;

  function automatic void add_pool(int vmid, logic [26:0] region, int regions, int pages_per_region, int hot_percent);
    logic [35:0] vpn;
    traffic_vmids.push_back(vmid);
    cold_next[vmid] = 0;
    for (int r = 0; r < regions; r++) begin
      for (int i = 0; i < pages_per_region; i++) begin
        vpn = page_of(region + 27'(r), i * 7 + r);
        map4k(vmid, vpn, random.chance(80), random.chance(60));
        if (random.below(100) < hot_percent) hot_pages[vmid].push_back(vpn);
        else cold_pages[vmid].push_back(vpn);
      end
    end
  endfunction

  function automatic void track_pools();
    foreach (traffic_vmids[i]) begin
      for (int j = 0; j < hot_pages[traffic_vmids[i]].size(); j++) model.track(6'(traffic_vmids[i]), hot_pages[traffic_vmids[i]][j]);
      for (int j = 0; j < cold_pages[traffic_vmids[i]].size(); j++) model.track(6'(traffic_vmids[i]), cold_pages[traffic_vmids[i]][j]);
    end
  endfunction

  task automatic warm_pools();
    int port;
    port = 0;
    foreach (traffic_vmids[i]) begin
      for (int j = 0; j < hot_pages[traffic_vmids[i]].size(); j++) begin
        send(port, traffic_vmids[i], hot_pages[traffic_vmids[i]][j]);
        port = (port + 1) % 4;
      end
    end
    wait_quiet(60000);
  endtask

  function automatic int pick_kind();
    int x;
    x = random.below(100);
    if (x < traffic_write) return ACCESS_WRITE;
    if (x < traffic_write + 5) return ACCESS_EXEC;
    if (x < traffic_write + 10) return ACCESS_PREFETCH;
    return ACCESS_READ;
  endfunction

  function automatic void traffic_cycle();
    int vmid;
    int x;
    logic [35:0] vpn;
    for (int p = 0; p < 4; p++) begin
      if (request_queue[p].size() < 2 && random.chance(traffic_rate)) begin
        vmid = traffic_vmids[random.below(traffic_vmids.size())];
        x = random.below(100);
        if (x < traffic_hot && hot_pages[vmid].size() > 0) begin
          vpn = hot_pages[vmid][random.below(hot_pages[vmid].size())];
        end else if (x < traffic_hot + traffic_merge && recent.size() > 0) begin
          int pick;
          pick = random.below(recent.size());
          vpn = recent[pick];
          vmid = recent_vmid[pick];
        end else if (cold_pages[vmid].size() > 0) begin
          vpn = cold_pages[vmid][cold_next[vmid] % cold_pages[vmid].size()];
          cold_next[vmid]++;
          recent.push_back(vpn);
          recent_vmid.push_back(vmid);
          if (recent.size() > 12) begin
            void'(recent.pop_front());
            void'(recent_vmid.pop_front());
          end
        end else begin
          vpn = hot_pages[vmid][0];
        end
        send(p, vmid, vpn, pick_kind());
        traffic_requests++;
      end
    end
  endfunction

  task automatic run_traffic(int cycles);
    repeat (cycles) begin
      traffic_cycle();
      tick();
    end
  endtask

  // traffic until every queued command has been acknowledged
  task automatic traffic_until_commands(int limit = 40000);
    int guard;
    guard = 0;
    while (command_queue.size() != 0 || command_busy || u_cmd.presenting) begin
      traffic_cycle();
      tick();
      guard++;
      if (guard > limit) begin
        fail("command under traffic was not acknowledged");
        finish_run();
      end
    end
  endtask

  // responses per cycle between the first and last response from index first
  function automatic real response_rate(int first);
    longint start_edge;
    longint end_edge;
    int count;
    start_edge = model.responses_at[first] + 20;
    end_edge = model.responses_at[model.responses_at.size() - 1] - 20;
    count = 0;
    for (int i = first; i < model.responses_at.size(); i++) begin
      if (model.responses_at[i] >= start_edge && model.responses_at[i] < end_edge) count++;
    end
    if (end_edge <= start_edge) return 0.0;
    return real'(count) / real'(end_edge - start_edge);
  endfunction

  `include "tlb_tests.svh"
  `include "tlb_tests_added.svh"

  initial begin
    model = new();
    random = new(seed);
    core_reset_from = 0;
    core_reset_to = 21;
    ring_reset_from = 0;
    ring_reset_to = 9;
    tick(2);
    wait_open();
    if (edge_count > 2000) fail("ports took more than 2000 cycles to open after the first reset");
    if ($test$plusargs("reset_only")) finish_run();
    case (test_name)
      "hit_stream": test_hit_stream();
      "miss_stream": test_miss_stream();
      "workload": test_workload();
      "idle": test_idle();
      "merge_storm": test_merge_storm();
      "commands": test_commands();
      "faults": test_faults();
      "backpressure": test_backpressure();
      "resets_core": test_resets_core();
      "resets_ring": test_resets_ring();
      "ring": test_ring();
      "wake": test_wake();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    added_cases(test_name);
    wait_quiet();
    finish_run();
  end

endmodule
