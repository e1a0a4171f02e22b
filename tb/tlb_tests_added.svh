// answer times under a sustained miss load, seen at the pins on the rising edge

// the miss answer time of the interface (Response ports): B cycles from the R handshake of the last
// table read, and 2 x B from acceptance for an unbound VMID, which reads no table
localparam longint ANSWER_BOUND = 6 * (WALKERS + 2 * WALKERS) + 144;
localparam longint UNBOUND_ANSWER_BOUND = 2 * ANSWER_BOUND;

typedef struct {
  int vmid;
  logic [35:0] vpn;
  longint accept_edge;
  longint leaf_word;
  bit late;
} timed_request_t;

longint pin_edge = 0;
bit answer_timing = 0;
longint walker_word [64];
longint leaf_return [longint];
longint timed_leaf [longint];
timed_request_t timed_requests [int];
longint shown_from [4];
bit shown [4];
longint answer_delay_max = 0;
int answers_timed = 0;
int answers_late = 0;

function automatic longint answer_limit(timed_request_t request);
  return request.leaf_word < 0 ? UNBOUND_ANSWER_BOUND : ANSWER_BOUND;
endfunction

function automatic longint answer_anchor(timed_request_t request);
  if (request.leaf_word < 0) return request.accept_edge;
  if (!leaf_return.exists(request.leaf_word)) return -1;
  return leaf_return[request.leaf_word];
endfunction

always @(posedge clk) begin
  int id;
  longint anchor;
  timed_request_t request;
  pin_edge++;
  if (answer_timing) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) walker_word[axi_arid] = longint'(axi_araddr[39:3]);
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) leaf_return[walker_word[axi_rid]] = pin_edge;

    for (int p = 0; p < 4; p++) begin
      // a response is valid from the cycle after shown_from
      if (rsp_valid[p] === 1'b1 && !shown[p]) begin
        shown[p] = 1;
        shown_from[p] = pin_edge - 1;
      end
      if (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1) begin
        id = p * 4096 + int'(rsp_rid[p]);
        if (timed_requests.exists(id)) begin
          request = timed_requests[id];
          anchor = answer_anchor(request);
          if (anchor >= 0 && shown_from[p] - anchor > answer_delay_max) answer_delay_max = shown_from[p] - anchor;
          answers_timed++;
          timed_requests.delete(id);
        end
        shown[p] = 0;
      end
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1 && timed_leaf.exists(key_of(req_vmid[p], req_vpn[p]))) begin
        request.vmid = int'(req_vmid[p]);
        request.vpn = req_vpn[p];
        request.accept_edge = pin_edge;
        request.leaf_word = timed_leaf[key_of(req_vmid[p], req_vpn[p])];
        request.late = 0;
        timed_requests[p * 4096 + int'(req_rid[p])] = request;
      end
    end

    // a request still unanswered when its bound has run out
    foreach (timed_requests[i]) begin
      anchor = answer_anchor(timed_requests[i]);
      if (anchor >= 0 && !timed_requests[i].late && pin_edge - 1 - anchor > answer_limit(timed_requests[i])) begin
        timed_requests[i].late = 1;
        answers_late++;
        if (answers_late <= 3) begin
          fail($sformatf("port %0d rid %03h vmid %0d vpn %09h accepted at edge %0d: no response %0d cycles after %s at edge %0d, bound %0d",
                         i / 4096, i % 4096, timed_requests[i].vmid, timed_requests[i].vpn, timed_requests[i].accept_edge,
                         pin_edge - 1 - anchor, timed_requests[i].leaf_word < 0 ? "its acceptance" : "its leaf read", anchor,
                         answer_limit(timed_requests[i])));
        end
      end
    end
  end
end

// every port sends a miss on a new page in every cycle in which it is ready
task automatic sustained_misses(int vmid, logic [26:0] region, int regions, int cycles, string name);
  logic [35:0] vpn;
  int next_page;
  int first_responses;
  longint start_edge;
  wait_quiet();
  latency_min = 100;
  latency_max = 100;
  timed_requests.delete();
  timed_leaf.delete();
  leaf_return.delete();
  answer_delay_max = 0;
  answers_timed = 0;
  answers_late = 0;
  for (int p = 0; p < 4; p++) shown[p] = 0;
  answer_timing = 1;
  first_responses = model.responses_total;
  start_edge = edge_count;
  next_page = 0;
  for (int c = 0; c < cycles; c++) begin
    for (int p = 0; p < 4; p++) begin
      if (request_queue[p].size() == 0 && next_page < 511 * regions) begin
        vpn = page_of(region + 27'(next_page % regions), 1 + next_page / regions);
        timed_leaf[key_of(6'(vmid), vpn)] = model.attr[vmid][0] ? model.entry_word(vmid, vpn, 3) : -1;
        send(p, vmid, vpn);
        next_page++;
      end
    end
    tick();
  end
  if (next_page >= 511 * regions) fail($sformatf("%s: the load ran out of pages", name));
  wait_quiet(4 * int'(UNBOUND_ANSWER_BOUND) + 20000);
  answer_timing = 0;
  timed_leaf.delete();
  if (answers_late > 3) fail($sformatf("%s: %0d requests in all had no response within the bound", name, answers_late));
  figure_int($sformatf("%s_requests", name), model.responses_total - first_responses);
  figure_int($sformatf("%s_answer_cycles", name), answer_delay_max);
  latency_min = 20;
  latency_max = 20;
endtask

// level-3 pointers of every region cached, then the load
task automatic sustained_miss_cases();
  logic [26:0] region;
  watchdog_cycles = edge_count + 60000;
  bind_vmid(44);
  region = 27'h0c4_4000;
  warm_regions(44, region, 8, 512);
  sustained_misses(44, region, 8, 6000, "sustained_miss");
  sustained_misses(45, region, 8, 6000, "sustained_unbound");
endtask

// both resets asserted in one clk cycle

// ring_rst_n falls on a falling ring_clk edge, and rst_n on the falling clk edge of the cycle that holds it
task automatic both_resets_one_cycle(int core_cycles, int ring_cycles, int vmid, logic [26:0] region);
  realtime ring_fall;
  longint release_edge;
  ring_reset(ring_cycles);
  do begin
    @(posedge ring_clk);
    #(0.001);
  end while (ring_edge_count < ring_reset_from - 1);
  ring_fall = $realtime - 0.001 + ring_period_ns / 2.0;
  do tick(); while ($realtime - 0.1 + period_ns <= ring_fall);

  // a request on every port and a REBIND from the first cycle after rst_n rises
  release_edge = edge_count + 1 + core_cycles;
  core_reset_from = edge_count + 1;
  core_reset_to = release_edge;
  for (int p = 0; p < 4; p++) begin
    request_queue[p].delete();
    present_from_edge[p] = release_edge;
    send(p, vmid, page_of(region, 8 + p), ACCESS_READ);
  end
  command_present_from = release_edge;
  rebind(vmid, 0);
  tick(core_cycles + 1);
  wait_open();
  wait_commands();
  rebind_all();
  for (int p = 0; p < 4; p++) present_from_edge[p] = 0;
  command_present_from = 0;
endtask

// The ring logic leaves its reset three ring edges after the one that first samples ring_rst_n high,
// and only then can the load that the core waits for begin.
function automatic void check_open_after_ring(longint open_edge, string moment);
  longint earliest;
  earliest = ring_release_clk_edge + longint'(3.0 * ring_period_ns / period_ns);
  if (open_edge < earliest) begin
    fail($sformatf("%s: the ports opened at edge %0d, %0d cycles after ring_rst_n was seen high at edge %0d, before the ring logic left its reset",
                   moment, open_edge, open_edge - ring_release_clk_edge, ring_release_clk_edge));
  end
endfunction

task automatic both_resets_case(int vmid, logic [26:0] region);
  int reads;
  int state;
  longint latency;
  wait_quiet();
  watchdog_cycles = edge_count + 60000;
  bind_vmid(vmid);
  for (int i = 0; i < 16; i++) map4k(vmid, page_of(region, i));
  ring_configure(8'h01, 16'h0000);
  ring_configure(8'h02, 16'd16);

  // the configuration written above must not reach the core after the resets
  traffic_rate = 60;
  if (traffic_vmids.size() > 0) run_traffic(100);
  both_resets_one_cycle(16, 100, vmid, region);
  while (ring_reset_low) tick();
  check_open_after_ring(ports_open_edge, "both resets in one cycle");
  wait_quiet();
  wait_ring(14);
  ring_expect(8'h01, 16'h0003);
  ring_expect(8'h02, 16'(WALKERS));
  probe(0, vmid, page_of(region, 1), reads, latency);
  ctrl_probe(vmid, page_of(region, 2), state);
  if (state != CTRL_BOTH_ON) fail("after both resets in one cycle the core did not use the reset CTRL");
  figure_int("both_resets_open_after_ring_cycles", ports_open_edge - ring_release_clk_edge);
endtask

// Both resets low from time 0, rst_n for 16 cycles and ring_rst_n for 100 ring cycles, in place of the
// bench's own first reset.
initial begin
  string run;
  void'($value$plusargs("test=%s", run));
  if (run == "resets_core") begin
    #(0.01);
    core_reset_to = 17;
    ring_reset_to = 101;
    while (!ports_open || ring_reset_low) @(posedge clk);
    check_open_after_ring(ports_open_edge, "both resets from power-up");
    figure_int("power_up_open_after_ring_cycles", ports_open_edge - ring_release_clk_edge);
  end
end

// walk responses behind a full response queue when a command arrives

// Port P takes nothing: seven hits hold its seven credits, the walk response of Y1 takes the last slot,
// and those of Y2 and Y3 wait behind it. The acknowledge must come only after the port has taken all
// ten, because Y2 and Y3 carry translations read before the command.
task automatic queued_walk_case(int port, int vmid, logic [26:0] region, int op);
  logic [35:0] hits [7];
  logic [35:0] walks [3];
  logic [35:0] pages [$];
  longint old_pages [$];
  int reads;
  int accepted;
  int acked;
  int reads_start;
  longint latency;
  longint accept_edge;
  bit ack_seen;
  string waiting;

  wait_quiet();
  bind_vmid(vmid);
  map4k(vmid, page_of(region, 0));
  probe((port + 1) % 4, vmid, page_of(region, 0), reads, latency);
  for (int i = 0; i < 7; i++) begin
    hits[i] = page_of(region, 8 + i);
    map4k(vmid, hits[i]);
    send((port + 1 + i) % 4, vmid, hits[i]);
    pages.push_back(hits[i]);
  end
  for (int i = 0; i < 3; i++) begin
    walks[i] = page_of(region, 40 + i);
    map4k(vmid, walks[i]);
    model.track(6'(vmid), walks[i]);
    pages.push_back(walks[i]);
  end
  wait_quiet();

  // Y1, Y2, Y3 and then the seven hits, one a cycle
  latency_min = 30;
  latency_max = 30;
  reads_start = reads_total;
  rsp_ready_percent[port] = 0;
  foreach (walks[i]) send(port, vmid, walks[i]);
  foreach (hits[i]) send(port, vmid, hits[i]);
  tick(400);
  if (reads_total - reads_start != 3) fail($sformatf("queued walk case: three walks made %0d table reads", reads_total - reads_start));

  // new leaves for all ten pages, then the command
  if (op == CMD_REBIND) begin
    note_pages(vmid, old_pages);
    model.plan_vmid(vmid, 0, 4'(vmid + 1), 3'(vmid + 2));
  end
  foreach (pages[i]) map4k(vmid, pages[i], 1, 1, 60 + op);
  model.refresh();
  accepted = commands_accepted;
  acked = commands_acked;
  case (op)
    CMD_INV_ALL: command(CMD_INV_ALL, 0, 64'h0, 0);
    CMD_INV_VA: command(CMD_INV_VA, vmid, 64'(walks[1]), 0);
    CMD_REBIND: rebind(vmid, 0);
    default: command(op, vmid, 64'h0, 0);
  endcase
  while (commands_accepted == accepted) tick();
  accept_edge = command_accept_edge;
  tick(2500);
  if (commands_acked != acked || command_ack_up || cmd_ack_valid === 1'b1) begin
    fail($sformatf("queued walk case, command %0d: acknowledged while port %0d took no response", op, port));
  end

  // one response every 20 cycles
  ack_seen = 0;
  while (model.outstanding_port(port) > 0 || command_busy) begin
    rsp_ready_percent[port] = (edge_count - accept_edge) % 20 == 0 ? 100 : 0;
    tick();
    if (!ack_seen && (cmd_ack_valid === 1'b1 || commands_acked != acked)) begin
      ack_seen = 1;
      if (model.outstanding_port(port) != 0) begin
        waiting = "";
        foreach (model.pending[id]) begin
          if (model.pending[id].port == port) waiting = {waiting, $sformatf(" %09h", model.pending[id].vpn)};
        end
        fail($sformatf("queued walk case, command %0d: acknowledged with %0d responses of port %0d not yet taken (pages%s, Y2 %09h and Y3 %09h)",
                       op, model.outstanding_port(port), port, waiting, walks[1], walks[2]));
      end
    end
    if (edge_count - accept_edge > 20000) begin
      fail($sformatf("queued walk case, command %0d: not acknowledged 20000 cycles after its acceptance", op));
      finish_run();
    end
  end
  rsp_ready_percent[port] = 100;
  wait_commands();
  wait_quiet();
  if (op == CMD_REBIND) release_pages(old_pages);

  // the new translations; after INV_VA only Y2 is in scope
  latency_min = 20;
  latency_max = 20;
  foreach (pages[i]) begin
    if (op != CMD_INV_VA || pages[i] == walks[1]) send_expect(i % 4, vmid, pages[i], ACCESS_READ, expect_ok(leaf_ppn(vmid, pages[i], 60 + op), 0, 1, 1));
    else send(i % 4, vmid, pages[i]);
  end
  wait_quiet();
endtask

task automatic queued_walk_cases();
  watchdog_cycles = edge_count + 80000;
  queued_walk_case(0, 56, 27'h0e5_6000, CMD_INV_ALL);
  queued_walk_case(1, 57, 27'h0e5_7000, CMD_INV_VMID);
  queued_walk_case(2, 58, 27'h0e5_8000, CMD_INV_VA);
  queued_walk_case(3, 59, 27'h0e5_9000, CMD_REBIND);
endtask

task automatic added_cases(string name);
  case (name)
    "miss_stream": sustained_miss_cases();
    "commands": queued_walk_cases();
    "resets_ring": both_resets_case(23, 27'h0c2_3000);
    default: ;
  endcase
endtask
