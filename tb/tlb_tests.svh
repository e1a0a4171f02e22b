// hit rate and hit latency with requests spread over the banks

task automatic hit_stream_pass(logic [35:0] pages [4][64], int count, output real rate, output longint latency);
  int first;
  int reads_before;
  first = model.responses_total;
  reads_before = reads_total;
  model.latency_max = 0;
  model.measure_latency = 1;
  for (int k = 0; k < count; k++) begin
    for (int p = 0; p < 4; p++) send(p, 1, pages[p][k % 64], ACCESS_READ, 1);
  end
  wait_quiet();
  model.measure_latency = 0;
  rate = response_rate(first);
  latency = model.latency_max;
  if (reads_total != reads_before) fail($sformatf("hit stream made %0d table reads", reads_total - reads_before));
endtask

task automatic test_hit_stream();
  logic [35:0] rotating [4][64];
  logic [35:0] fixed [4][64];
  logic [35:0] base;
  real rate_rotating;
  real rate_fixed;
  longint latency_rotating;
  longint latency_fixed;
  longint probe_latency;
  longint latency;
  int reads;

  watchdog_cycles = 40000;
  bind_vmid(1);
  base = 36'h0_3c00_0000;

  // port p uses sets 64p to 64p+63, on banks that no other port uses in the same step
  for (int p = 0; p < 4; p++) begin
    for (int j = 0; j < 64; j++) begin
      rotating[p][j] = base | (36'(64 * p + j) << 3) | 36'((2 * p + j) % 8);
      fixed[p][j] = base | (36'(64 * p + j) << 3) | 36'(2 * p);
      map4k(1, rotating[p][j]);
      map4k(1, fixed[p][j]);
    end
  end
  for (int p = 0; p < 4; p++) begin
    for (int j = 0; j < 64; j++) begin
      send(p, 1, rotating[p][j]);
      send(p, 1, fixed[p][j]);
    end
  end
  wait_quiet();

  // uncontended hits, one at a time
  probe_latency = 0;
  for (int i = 0; i < 16; i++) begin
    probe(i % 4, 1, rotating[i % 4][i * 3], reads, latency);
    if (reads != 0) fail($sformatf("probe of a filled page made %0d table reads", reads));
    if (latency > probe_latency) probe_latency = latency;
  end

  hit_stream_pass(rotating, 1500, rate_rotating, latency_rotating);
  hit_stream_pass(fixed, 1500, rate_fixed, latency_fixed);

  if (latency_rotating > 7 || latency_fixed > 7) begin
    fail($sformatf("hit latency in the stream reached %0d and %0d cycles", latency_rotating, latency_fixed));
  end
  figure_real("hits_per_cycle", rate_rotating < rate_fixed ? rate_rotating : rate_fixed);
  figure_real("hits_per_cycle_rotating", rate_rotating);
  figure_real("hits_per_cycle_fixed_bank", rate_fixed);
  figure_int("hit_latency_cycles", probe_latency);
  figure_int("hit_latency_stream_cycles", latency_rotating > latency_fixed ? latency_rotating : latency_fixed);
endtask

// walker occupancy with a 400-cycle memory and one table read per walk

task automatic miss_stream_pass(int vmid, logic [26:0] region, int walks, output real interval);
  int first;
  int reads_before;
  int lo;
  int hi;
  logic [35:0] vpn;
  first = model.responses_total;
  reads_before = reads_total;
  for (int n = 0; n < walks; n++) begin
    vpn = page_of(region + 27'(n % 8), 1 + n / 8);
    send(n % 4, vmid, vpn);
  end
  wait_quiet(80000);
  lo = first + walks / 6;
  hi = first + walks - walks / 12;
  interval = real'(model.responses_at[hi] - model.responses_at[lo]) / real'(hi - lo);
  if (reads_total - reads_before != walks) begin
    fail($sformatf("%0d walks made %0d table reads with the walk cache warm", walks, reads_total - reads_before));
  end
endtask

task automatic warm_regions(int vmid, logic [26:0] region, int regions, int pages);
  for (int r = 0; r < regions; r++) begin
    for (int i = 0; i < pages; i++) map4k(vmid, page_of(region + 27'(r), i));
  end
  latency_min = 20;
  latency_max = 20;
  for (int r = 0; r < regions; r++) send(r % 4, vmid, page_of(region + 27'(r), 0));
  wait_quiet();
endtask

task automatic test_miss_stream();
  logic [26:0] region;
  real interval;
  watchdog_cycles = 40000;
  bind_vmid(2);
  region = 27'h0ab_c000;
  warm_regions(2, region, 8, 100);

  latency_min = 400;
  latency_max = 400;
  reads_outstanding_max = 0;
  miss_stream_pass(2, region, 680, interval);
  if (reads_outstanding_max != WALKERS) begin
    fail($sformatf("at most %0d reads were outstanding, with %0d walkers", reads_outstanding_max, WALKERS));
  end
  figure_real("miss_interval_cycles", interval);
  figure_int("walkers", WALKERS);
  figure_real("walk_occupancy_cycles", interval * WALKERS);
endtask
// sustained mix of hits, merges and walks, whose activity gives the power figure

task automatic test_workload();
  longint start_edge;
  longint start_requests;
  int start_responses;
  int start_reads;
  watchdog_cycles = 60000;
  bind_vmid(3);
  bind_vmid(4);
  bind_vmid(5, 1);
  add_pool(3, 27'h012_3400, 6, 40, 60);
  add_pool(4, 27'h045_6700, 6, 40, 60);
  add_pool(5, 27'h000_1200, 6, 40, 60);
  latency_min = 30;
  latency_max = 30;
  warm_pools();

  latency_min = 150;
  latency_max = 250;
  traffic_rate = 75;
  traffic_hot = 86;
  traffic_merge = 8;
  run_traffic(600);

  start_edge = edge_count;
  start_requests = traffic_requests;
  start_responses = model.responses_total;
  start_reads = reads_total;
  figure_real("workload_from_ns", $realtime);
  for (int block = 0; block < 4; block++) begin
    run_traffic(1500);
    command(CMD_INV_VA, 3, 64'(hot_pages[3][block * 7]), 0);
  end
  figure_real("workload_to_ns", $realtime);
  figure_real("workload_responses_per_cycle", real'(model.responses_total - start_responses) / real'(edge_count - start_edge));
  figure_real("workload_reads_per_cycle", real'(reads_total - start_reads) / real'(edge_count - start_edge));
  figure_int("workload_cycles", edge_count - start_edge);
  wait_quiet();
endtask

// clock running and no traffic, for the idle power comparison

task automatic test_idle();
  logic [35:0] pages [$];
  int responses;
  int reads;
  watchdog_cycles = 20000;
  bind_vmid(6);
  for (int i = 0; i < 64; i++) begin
    pages.push_back(page_of(27'h0c0_0000 + 27'(i / 16), i * 9));
    map4k(6, pages[i]);
    send(i % 4, 6, pages[i]);
  end
  wait_quiet();
  tick(50);

  responses = model.responses_total;
  reads = reads_total;
  expect_open_idle = 1;
  figure_real("idle_from_ns", $realtime);
  tick(8000);
  figure_real("idle_to_ns", $realtime);
  expect_open_idle = 0;
  if (model.responses_total != responses || reads_total != reads) fail("the idle block answered or read something");

  // still alive afterwards
  for (int i = 0; i < 16; i++) send(i % 4, 6, pages[i * 4]);
  wait_quiet();
  if (reads_total != reads) fail("filled pages were read again after the idle stretch");
endtask

// many ports and requests on few pages

task automatic test_merge_storm();
  logic [26:0] region;
  logic [35:0] few [4];
  logic [35:0] many [60];
  logic [35:0] pair;
  longint word;
  int limit;
  watchdog_cycles = 40000;
  bind_vmid(7);
  region = 27'h077_0000;
  warm_regions(7, region, 8, 120);
  latency_min = 400;
  latency_max = 400;

  // two ports miss on one page in consecutive cycles, so the second joins the first walk
  pair = page_of(region + 27'(5), 300);
  map4k(7, pair);
  clear_read_counts();
  send(0, 7, pair);
  tick();
  send(1, 7, pair);
  wait_quiet();
  word = model.entry_word(7, pair, 3);
  if (!reads_of_word.exists(word) || reads_of_word[word] != 1 || reads_total != 1) begin
    fail($sformatf("two misses on %09h in consecutive cycles made %0d table reads", pair, reads_total));
  end

  // the same page on every port in one cycle, then four pages from every port
  for (int i = 0; i < 4; i++) few[i] = page_of(region + 27'(i), 10 + i * 9);
  clear_read_counts();
  for (int p = 0; p < 4; p++) send(p, 7, few[0]);
  tick(2);
  for (int c = 0; c < 700; c++) begin
    for (int p = 0; p < 4; p++) begin
      if (request_queue[p].size() < 2) send(p, 7, few[random.below(4)], pick_kind());
    end
    tick();
  end
  wait_quiet();
  for (int i = 0; i < 4; i++) begin
    word = model.entry_word(7, few[i], 3);
    if (!reads_of_word.exists(word)) fail($sformatf("page %09h was never walked", few[i]));
    else if (reads_of_word[word] > 2) fail($sformatf("page %09h was walked %0d times in a storm of joins", few[i], reads_of_word[word]));
  end
  figure_int("storm_reads_few_pages", reads_total);

  // every walker busy, the pending-request table full
  for (int i = 0; i < 60; i++) many[i] = page_of(region + 27'(i % 8), 20 + i);
  clear_read_counts();
  reads_outstanding_max = 0;
  for (int round = 0; round < 4; round++) begin
    for (int i = 0; i < 60; i++) send((i + round) % 4, 7, many[i], ACCESS_READ);
  end
  wait_quiet(20000);
  if (reads_outstanding_max != WALKERS) begin
    fail($sformatf("%0d reads outstanding at most, with %0d walkers and 60 pages", reads_outstanding_max, WALKERS));
  end
  foreach (many[i]) begin
    word = model.entry_word(7, many[i], 3);
    if (reads_of_word.exists(word) && reads_of_word[word] > 2) fail($sformatf("page %09h was walked %0d times", many[i], reads_of_word[word]));
  end
  figure_int("storm_reads_many_pages", reads_total);

  // the same storm with one port slow to take responses
  latency_min = 50;
  latency_max = 300;
  rsp_ready_percent[1] = 10;
  for (int i = 0; i < 60; i++) many[i] = page_of(region + 27'(i % 8), 90 + i / 2);
  for (int round = 0; round < 5; round++) begin
    for (int i = 0; i < 60; i++) send((i + round) % 4, 7, many[i], pick_kind());
  end
  wait_quiet(40000);
  rsp_ready_percent[1] = 100;

  held_join_case(7, region);
endtask

// Fills are off and port 0 takes no responses. Twelve filler walks on port 0 fill its response queue
// and the hold and send registers of the walk response path, with two to spare, so the 44 later walks
// on port 0 keep their returned leaves in walkers 12 to 55. A second miss on each of those pages, from
// the other ports, must join its walker, so every leaf is read exactly once.
task automatic held_join_case(int vmid, logic [26:0] region);
  logic [35:0] fillers [12];
  logic [35:0] pages [44];
  int reads_before;
  int guard;
  longint word;
  wait_quiet();
  watchdog_cycles = edge_count + 20000;
  ring_configure(8'h01, 16'h0001);
  for (int i = 0; i < 12; i++) begin
    fillers[i] = page_of(region + 27'(i % 8), 200 + i);
    map4k(vmid, fillers[i]);
  end
  for (int i = 0; i < 44; i++) begin
    pages[i] = page_of(region + 27'(i % 8), 220 + i);
    map4k(vmid, pages[i]);
  end
  latency_min = 400;
  latency_max = 400;
  clear_read_counts();
  for (int i = 0; i < 64; i++) reads_of_walker[i] = 0;
  rsp_ready_percent[0] = 0;

  // the fillers take the lowest walkers and return first
  foreach (fillers[i]) send(0, vmid, fillers[i]);
  guard = 0;
  while (reads_outstanding < 12 && guard < 400) begin
    tick();
    guard++;
  end
  foreach (pages[i]) send(0, vmid, pages[i]);
  guard = 0;
  while (reads_outstanding < WALKERS && guard < 400) begin
    tick();
    guard++;
  end
  if (reads_outstanding != WALKERS) fail($sformatf("held join case: %0d of %0d walkers started", reads_outstanding, WALKERS));
  for (int i = 0; i < WALKERS; i++) begin
    if (reads_of_walker[i] == 0) fail($sformatf("held join case: walker %0d made no table read", i));
  end

  // every leaf has returned, and no walk can answer on port 0
  guard = 0;
  while (reads_outstanding > 0 && guard < 2000) begin
    tick();
    guard++;
  end
  tick(40);
  reads_before = reads_total;
  foreach (pages[i]) send(1 + i % 3, vmid, pages[i]);
  tick(300);
  if (reads_total != reads_before) begin
    fail($sformatf("held join case: second misses on walked pages made %0d table reads while their walkers held the leaves",
                   reads_total - reads_before));
  end
  rsp_ready_percent[0] = 100;
  wait_quiet();
  foreach (pages[i]) begin
    word = model.entry_word(vmid, pages[i], 3);
    if (!reads_of_word.exists(word) || reads_of_word[word] != 1) begin
      fail($sformatf("held join case: the leaf of %09h was read %0d times", pages[i], reads_of_word.exists(word) ? reads_of_word[word] : 0));
    end
  end
  ring_configure(8'h01, 16'h0003);
  latency_min = 20;
  latency_max = 20;
endtask

// invalidates and rebinds under traffic

function automatic void note_pages(int vmid, ref longint pages [$]);
  pages.delete();
  foreach (model.page_vmid[page]) begin
    if (model.page_vmid[page] == vmid && !model.page_released.exists(page)) pages.push_back(page);
  end
endfunction

// after the acknowledge the driver reuses the old table pages
function automatic void release_pages(longint pages [$]);
  foreach (pages[i]) begin
    model.page_released[pages[i]] = 1;
    for (int e = 0; e < 512; e += 37) begin
      model.memory[(pages[i] << 9) | longint'(e)] = model.make_leaf(28'(random.next()), 1, 1, 0, 1);
    end
  end
endfunction

task automatic remap_pool(int vmid, int salt, int count);
  for (int i = 0; i < count && i < hot_pages[vmid].size(); i++) map4k(vmid, hot_pages[vmid][i], 1, 1, salt);
  for (int i = 0; i < count && i < cold_pages[vmid].size(); i++) map4k(vmid, cold_pages[vmid][i], 1, 0, salt);
  model.refresh();
endtask

task automatic stale_walk_case(int vmid, logic [26:0] region, bit use_rebind);
  longint old_pages [$];
  logic [35:0] vpn;
  for (int i = 0; i < 8; i++) begin
    vpn = page_of(region + 27'(i * 613), i);
    map4k(vmid, vpn, 1, 1, 1);
    model.track(6'(vmid), vpn);
  end
  latency_min = 120;
  latency_max = 120;
  note_pages(vmid, old_pages);

  // walks with three reads to go when the command is accepted
  read_watch_page = longint'(model.plan_base[vmid]);
  read_watch_edge = -1;
  for (int i = 0; i < 8; i++) send(i % 4, vmid, page_of(region + 27'(i * 613), i), ACCESS_READ);
  while (read_watch_edge < 0) tick();
  tick(30);
  if (use_rebind) begin
    model.plan_vmid(vmid, 0, 4'(vmid + 1), 3'(vmid + 2));
    for (int i = 0; i < 8; i++) map4k(vmid, page_of(region + 27'(i * 613), i), 1, 1, 2);
    rebind(vmid, 0);
  end else begin
    // a new level-1 subtree under the same root
    for (int i = 0; i < 8; i++) begin
      vpn = page_of(region + 27'(i * 613), i);
      model.write_entry(vmid, vpn, 0, 64'h0);
    end
    for (int i = 0; i < 8; i++) map4k(vmid, page_of(region + 27'(i * 613), i), 1, 1, 3);
    model.refresh();
    command(CMD_INV_VMID, vmid, 64'h0, 0);
  end
  wait_commands();
  if (use_rebind) begin
    release_pages(old_pages);
  end else begin
    longint stale_pages [$];
    foreach (old_pages[i]) begin
      if (old_pages[i] != longint'(model.plan_base[vmid])) stale_pages.push_back(old_pages[i]);
    end
    release_pages(stale_pages);
  end
  for (int i = 0; i < 8; i++) send((i + 1) % 4, vmid, page_of(region + 27'(i * 613), i), ACCESS_READ);
  wait_quiet();
  read_watch_page = -1;
endtask

task automatic test_commands();
  longint old_pages [$];
  watchdog_cycles = 90000;
  bind_vmid(8);
  bind_vmid(9);
  bind_vmid(10, 1);
  add_pool(8, 27'h018_0000, 4, 32, 70);
  add_pool(9, 27'h019_0000, 4, 32, 70);
  add_pool(10, 27'h000_0a00, 4, 32, 70);
  track_pools();
  latency_min = 30;
  latency_max = 30;
  warm_pools();
  latency_min = 40;
  latency_max = 120;
  traffic_rate = 60;
  run_traffic(300);

  // INV_VA of a changed page, and of a page that did not change
  map4k(8, hot_pages[8][0], 1, 1, 5);
  model.refresh();
  command(CMD_INV_VA, 8, 64'(hot_pages[8][0]), 0);
  traffic_until_commands();
  command(CMD_INV_VA, 9, 64'(hot_pages[9][1]), 0);
  traffic_until_commands();

  // INV_VMID with the acknowledge held back long after the sweeps
  remap_pool(9, 6, 20);
  ack_hold_cycles = 500;
  command(CMD_INV_VMID, 9, 64'h0, 0);
  traffic_until_commands();
  ack_hold_cycles = 0;

  // REBIND to new tables, old tables reused after the acknowledge
  note_pages(10, old_pages);
  model.plan_vmid(10, 1, 4'hc, 3'h5);
  for (int i = 0; i < hot_pages[10].size(); i++) map4k(10, hot_pages[10][i], 1, 1, 7);
  for (int i = 0; i < cold_pages[10].size(); i++) map4k(10, cold_pages[10][i], 0, 1, 7);
  rebind(10, 0);
  traffic_until_commands();
  release_pages(old_pages);
  run_traffic(300);

  // INV_ALL after changes in two VMIDs, acknowledge taken at random
  remap_pool(8, 8, 16);
  remap_pool(9, 8, 16);
  ack_ready_percent = 20;
  command(CMD_INV_ALL, 0, 64'h0, 0);
  traffic_until_commands();

  // back-to-back commands of every kind
  for (int i = 0; i < 8; i++) begin
    int vmid;
    vmid = 8 + i % 3;
    remap_pool(vmid, 9 + i, 4);
    case (i % 4)
      0: command(CMD_INV_VA, vmid, 64'(hot_pages[vmid][0]), 0);
      1: command(CMD_INV_VMID, vmid, 64'h0, 0);
      2: command(CMD_REBIND, vmid, rebind_arg(vmid), 0);
      default: command(CMD_INV_ALL, 0, 64'h0, 0);
    endcase
  end
  traffic_until_commands();
  ack_ready_percent = 100;
  run_traffic(200);
  wait_quiet();

  // a walk with reads to go when the command arrives
  bind_vmid(11);
  stale_walk_case(11, 27'h111_0000, 1);
  bind_vmid(12);
  stale_walk_case(12, 27'h222_0000, 0);
  wait_quiet();

  // every set of every bank, the walk-cache scope of INV_VA, and the fill way
  watchdog_cycles = edge_count + 100000;
  bind_vmid(30);
  bind_vmid(32);
  bind_vmid(33);
  latency_min = 20;
  latency_max = 20;
  sweep_every_set(30, 25'h0_7a5c);
  status_expect(0, "after the sweeps of every set");
  for (int trial = 0; trial < 8; trial++) walk_cache_case(32, trial);
  bind_vmid(34);
  watchdog_cycles = edge_count + 140000;
  for (int bank = 0; bank < 2; bank++) begin
    for (int index = 0; index < 7; index++) walk_cache_sets_case(34, bank, index);
  end
  fill_way_case(33);
  status_expect(0, "after the fill-way case");

  // one walk against a command at every point of its life, held responses, joins and sweep races
  watchdog_cycles = edge_count + 200000;
  bind_vmid(35);
  for (int offset = 0; offset < 48; offset++) command_window_case(35, offset);
  bind_vmid(36);
  held_response_case(36);
  bind_vmid(37);
  join_storm_case(37);
  bind_vmid(38);
  bind_vmid(39);
  sweep_fill_race_case(38, 39);
  status_expect(0, "after the command window cases");
endtask

// large pages and faults of every kind

function automatic xlate_t expect_ok(logic [27:0] ppn, int size, bit write, bit exec);
  xlate_t value;
  value.status = STATUS_OK;
  value.size = 2'(size);
  value.perm = {exec, write};
  value.ppn = ppn;
  return value;
endfunction

function automatic xlate_t expect_status(int status);
  xlate_t value;
  value = '0;
  value.status = 2'(status);
  return value;
endfunction

task automatic expect_no_reads(int port, int vmid, logic [35:0] vpn, int status);
  int reads;
  longint latency;
  wait_quiet();
  send_expect(port, vmid, vpn, ACCESS_READ, expect_status(status));
  probe(port, vmid, vpn, reads, latency);
  if (reads != 0) fail($sformatf("VMID %0d vpn %09h made %0d table reads", vmid, vpn, reads));
endtask

task automatic test_faults();
  logic [35:0] vpn;
  logic [35:0] base_vpn;
  logic [27:0] ppn;
  logic [26:0] region;
  int reads;
  longint latency;
  watchdog_cycles = 60000;
  bind_vmid(12);
  bind_vmid(14, 1);
  latency_min = 5;
  latency_max = 200;

  // 2 MB and 1 GB leaves, answered per 4 KB page
  base_vpn = 36'h1_2340_0000;
  model.map_page(12, base_vpn, 2, 28'h9a_bc00, 1, 0);
  model.map_page(12, base_vpn + 36'h4_0000, 1, 28'h7c0_0000, 0, 1);
  model.map_page(14, 36'h000_0400, 2, 28'h55_5000, 1, 1);
  model.map_page(14, 36'h004_0000, 1, 28'h3c0_0000, 1, 0);
  for (int i = 0; i < 6; i++) begin
    logic [35:0] offset;
    offset = 36'((i * 36'h0_0077) % 512);
    send_expect(i % 4, 12, base_vpn + offset, i % 4, response_of(expect_ok(28'h9a_bc00 | 28'(offset), 1, 1, 0), 2'(i % 4)));
    offset = 36'((i * 36'h0_7777) % 36'h4_0000);
    send_expect(i % 4, 12, base_vpn + 36'h4_0000 + offset, i % 4,
                response_of(expect_ok(28'h7c0_0000 | 28'(offset), 2, 0, 1), 2'(i % 4)));
    send(i % 4, 14, 36'h000_0400 + 36'(i * 61), i % 4);
    send(i % 4, 14, 36'h004_0000 + 36'(i * 36'h1_2345 % 36'h4_0000), i % 4);
  end
  wait_quiet();

  // unbound VMID and a 3-level VMID with high VPN bits: no table read
  expect_no_reads(0, 13, 36'h0_0000_1000, STATUS_XLATE_FAULT);
  expect_no_reads(1, 14, 36'h8_0000_0400, STATUS_XLATE_FAULT);

  // invalid entry at each level, and a leaf at level 0
  for (int level = 0; level < 4; level++) begin
    vpn = {9'(100 + level), 9'(level * 3 + 1), 9'(level * 5 + 2), 9'(level * 7 + 3)};
    model.write_entry(12, vpn, level, 64'h0);
    model.refresh();
    send_expect(level, 12, vpn, ACCESS_READ, expect_status(STATUS_XLATE_FAULT));
  end
  vpn = {9'(120), 27'h123_4567};
  model.write_entry(12, vpn, 0, model.make_leaf(28'h123_4567, 1, 1, 1, 1));
  model.refresh();
  send_expect(0, 12, vpn, ACCESS_READ, expect_status(STATUS_XLATE_FAULT));

  // leaf bit at level 3 is ignored
  vpn = 36'h2_0000_0042;
  model.write_entry(12, vpn, 3, model.make_leaf(28'h0ab_cdef, 1, 1, 1, 1));
  model.refresh();
  send_expect(1, 12, vpn, ACCESS_READ, expect_ok(28'h0ab_cdef, 0, 1, 1));
  wait_quiet();

  // permission faults by access type, on a miss and on a hit
  for (int perm = 0; perm < 4; perm++) begin
    vpn = 36'h3_0000_0100 + 36'(perm * 8);
    model.map_page(12, vpn, 3, 28'h0f0_0000 + 28'(perm), perm[0], perm[1]);
    model.refresh();
    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < 4; kind++) begin
        send_expect(kind, 12, vpn, kind, response_of(expect_ok(28'h0f0_0000 + 28'(perm), 0, perm[0], perm[1]), 2'(kind)));
      end
      wait_quiet();
    end
  end

  // bus error on the table read of each level
  model.plan_vmid(15, 0, 4'h2, 3'h1);
  model.page_error[longint'(model.plan_base[15])] = 1;
  rebind(15);
  send_expect(2, 15, 36'h0_0000_7000, ACCESS_READ, expect_status(STATUS_BUS_ERROR));
  for (int level = 1; level < 4; level++) begin
    vpn = {9'(200 + level), 9'(level * 11), 9'(level * 13), 9'(level * 17)};
    map4k(12, vpn);
    model.page_error[longint'(model.entry_table(12, vpn, level))] = 1;
    model.refresh();
    send_expect(level, 12, vpn, ACCESS_READ, expect_status(STATUS_BUS_ERROR));
    send_expect((level + 1) % 4, 12, vpn, ACCESS_WRITE, expect_status(STATUS_BUS_ERROR));
  end
  wait_quiet();

  // beats out of order across many walks
  region = 27'h333_0000;
  for (int i = 0; i < 96; i++) begin
    vpn = page_of(region + 27'(i % 12), i);
    map4k(12, vpn, i % 2, i % 3 == 0, 0);
    send(i % 4, 12, vpn, pick_kind());
  end
  wait_quiet();

  duplicate_case();
  fault_retry_case();
endtask

// a PTE changed between two walks of one page, with no invalidate
task automatic duplicate_case();
  logic [35:0] page;
  logic [35:0] filler;
  logic [27:0] first_ppn;
  logic [27:0] second_ppn;
  longint leaf_page;
  for (int n = 0; n < 4; n++) begin
    page = {9'(300 + n), 9'(7), 9'(n * 40 + 1), 9'(n * 8 + 5)};
    first_ppn = 28'h0d0_0000 + 28'(n);
    second_ppn = 28'h0e0_0000 + 28'(n);
    model.map_page(12, page, 3, first_ppn, 1, 1);

    // fill the four ways of the set with other pages
    for (int w = 0; w < 4; w++) begin
      filler = {page[35:11] + 25'(w + 1) * 25'h1001, page[10:0]};
      map4k(12, filler);
      send(w, 12, filler);
    end
    model.refresh();
    wait_quiet();

    latency_min = 60;
    latency_max = 60;
    leaf_page = longint'(model.entry_table(12, page, 3));
    read_watch_page = leaf_page;
    read_watch_edge = -1;
    send(0, 12, page);
    while (read_watch_edge < 0) tick();
    model.map_page(12, page, 3, second_ppn, 1, 1);
    model.refresh();
    tick(50);
    for (int c = 0; c < 30; c++) begin
      for (int p = 0; p < 4; p++) send(p, 12, page, ACCESS_READ);
      tick();
    end
    wait_quiet();
    for (int c = 0; c < 40; c++) send(c % 4, 12, page, ACCESS_READ);
    wait_quiet();
    command(CMD_INV_VA, 12, 64'(page));
    send_expect(1, 12, page, ACCESS_READ, expect_ok(second_ppn, 0, 1, 1));
    wait_quiet();
  end
  read_watch_page = -1;
  latency_min = 5;
  latency_max = 200;
endtask

// a faulting page mapped while its walk waits to answer
task automatic fault_retry_case();
  logic [26:0] region;
  logic [35:0] faulting;
  logic [35:0] other;
  logic [35:0] resident [7];
  xlate_t mapped;
  longint leaf_word;
  region = 27'h444_0000;
  for (int i = 0; i < 40; i++) map4k(12, page_of(region, i));
  faulting = page_of(region, 100);
  model.write_entry(12, faulting, 3, 64'h0);
  model.refresh();
  for (int i = 0; i < 7; i++) begin
    resident[i] = page_of(region, 10 + i);
    send(1, 12, resident[i]);
  end
  send(1, 12, page_of(region, 0));
  wait_quiet();

  // fill every slot of port 0's response queue while the faulting walk is out
  latency_min = 200;
  latency_max = 200;
  rsp_ready_percent[0] = 0;
  other = page_of(region, 30);
  send(0, 12, other);
  tick(3);
  send(0, 12, faulting);
  tick(3);
  for (int i = 0; i < 7; i++) send(0, 12, resident[i]);
  leaf_word = model.entry_word(12, faulting, 3);
  beat_watch_word = leaf_word;
  beat_watch_edge = -1;
  while (beat_watch_edge < 0) tick();
  tick(20);

  // the page is mapped, so a new miss walks again
  model.map_page(12, faulting, 3, 28'h0fa_0000, 1, 0);
  model.refresh();
  mapped = expect_ok(28'h0fa_0000, 0, 1, 0);
  latency_min = 20;
  latency_max = 20;
  tick(5);
  send_expect(2, 12, faulting, ACCESS_READ, mapped);
  // port 2 may wait for port 0, since the specification does not keep walk responses of ports apart
  begin
    int guard;
    guard = 0;
    while (!(reads_of_word.exists(leaf_word) && reads_of_word[leaf_word] >= 2) && guard < 2000) begin
      tick();
      guard++;
    end
    if (guard >= 2000) fail("a miss after the mapping made no new table read of the page");
  end
  rsp_ready_percent[0] = 100;
  wait_quiet();
  beat_watch_word = -1;
  latency_min = 5;
  latency_max = 200;
endtask

// back-pressure on every ready

task automatic test_backpressure();
  watchdog_cycles = 60000;
  bind_vmid(16);
  bind_vmid(17);
  add_pool(16, 27'h016_0000, 4, 32, 60);
  add_pool(17, 27'h017_0000, 4, 32, 60);
  track_pools();
  latency_min = 30;
  latency_max = 30;
  warm_pools();

  latency_min = 20;
  latency_max = 150;
  rsp_ready_percent = '{50, 70, 40, 20};
  arready_percent = 40;
  ack_ready_percent = 25;
  request_gap_percent = 30;
  traffic_rate = 80;
  for (int block = 0; block < 6; block++) begin
    run_traffic(400);
    remap_pool(16 + block % 2, 20 + block, 6);
    case (block % 4)
      0: command(CMD_INV_VA, 16, 64'(hot_pages[16][block]), 0);
      1: command(CMD_INV_VMID, 17, 64'h0, 0);
      2: command(CMD_REBIND, 16, rebind_arg(16), 0);
      default: command(CMD_INV_ALL, 0, 64'h0, 0);
    endcase
    traffic_until_commands();
  end

  // one port stops taking responses while the others go on
  rsp_ready_percent = '{100, 100, 0, 100};
  run_traffic(1000);
  rsp_ready_percent = '{100, 100, 100, 100};
  run_traffic(200);
  arready_percent = 100;
  ack_ready_percent = 100;
  request_gap_percent = 0;
  wait_quiet();
endtask

// ring transactions that run while the sequence goes on

function automatic int ring_post(bit write, logic [7:0] address, logic [15:0] data);
  ring_job_t job;
  job.write = write;
  job.node = RING_NODE;
  job.done = 0;
  job.reserved = 2'(random.next());
  job.address = address;
  job.data = data;
  job.id = ring_next_id++;
  job.reset_after = -1;
  ring_queue.push_back(job);
  return job.id;
endfunction

task automatic ring_collect(int id, output logic [15:0] data);
  int guard;
  guard = 0;
  while (!ring_result.exists(id)) begin
    tick();
    guard++;
    if (guard > 40000) begin
      fail("ring read never completed");
      finish_run();
    end
  end
  data = ring_result[id];
  ring_result.delete(id);
endtask

// a core reset whose first cycle after the end carries a request on every port and a command
task automatic reset_with_first_cycle(int length, int vmid);
  longint release_edge;
  for (int p = 0; p < 4; p++) request_queue[p].delete();
  release_edge = edge_count + 1 + length;
  core_reset_from = edge_count + 1;
  core_reset_to = release_edge;
  for (int p = 0; p < 4; p++) begin
    present_from_edge[p] = release_edge;
    send(p, vmid, hot_pages[vmid][p], ACCESS_READ);
  end
  command_present_from = release_edge;
  rebind(vmid, 0);
  tick(length + 1);
  wait_open();
  wait_commands();
  rebind_all();
  for (int p = 0; p < 4; p++) present_from_edge[p] = 0;
  command_present_from = 0;
endtask

// walk cache and fill enables seen from the table reads of a fresh page requested twice
localparam int CTRL_BOTH_ON = 0;
localparam int CTRL_BOTH_OFF = 1;
localparam int CTRL_MIXED = 2;
localparam int CTRL_UNCLEAR = 3;

task automatic ctrl_probe(int vmid, logic [35:0] fresh, output int state, input bit stable = 1);
  int first_reads;
  int second_reads;
  longint latency;
  probe(0, vmid, fresh, first_reads, latency);
  probe(1, vmid, fresh, second_reads, latency);
  if (first_reads == 1 && second_reads == 0) state = CTRL_BOTH_ON;
  else if (first_reads == 4 && second_reads == 4) state = CTRL_BOTH_OFF;
  else if (first_reads == 4 && second_reads == 0) state = CTRL_UNCLEAR;
  else state = CTRL_MIXED;
  // a change of CTRL affects only later walks, so one walk sees one value; while CTRL may change
  // between the two walks of a probe, 4 then 1 reads is also two consistent walks
  if (state == CTRL_MIXED && stable) begin
    fail($sformatf("page %09h took %0d then %0d table reads, so its walk used bits of two CTRL values", fresh, first_reads,
                   second_reads));
  end
endtask

task automatic test_resets_core();
  logic [26:0] region;
  logic [15:0] hits;
  logic [15:0] misses;
  logic [15:0] faults;
  logic [15:0] data;
  int ids [$];
  int covered;
  int reads;
  int reads_second;
  longint latency;
  watchdog_cycles = 150000;
  bind_vmid(20);
  bind_vmid(21);
  region = 27'h020_0000;
  add_pool(20, region, 4, 24, 50);
  add_pool(21, 27'h021_0000, 4, 24, 50);
  latency_min = 20;
  latency_max = 40;
  warm_pools();
  traffic_rate = 90;
  traffic_hot = 40;
  traffic_merge = 10;

  // minimum-length resets in mid-traffic, started a few cycles after a table read
  for (int i = 0; i < 12; i++) begin
    int reads_start;
    run_traffic(150);
    reads_start = reads_total;
    while (reads_total == reads_start) begin
      traffic_cycle();
      tick();
    end
    for (int c = 0; c < i % 6; c++) begin
      traffic_cycle();
      tick();
    end
    reset_with_first_cycle(16, 20 + i % 2);
  end
  covered = 0;
  for (int offset = -4; offset <= 4; offset++) if (reads_near_reset.exists(offset)) covered++;
  figure_int("reset_read_offsets_covered", covered);
  wait_quiet();

  // both resets together at their minimum lengths
  run_traffic(100);
  ring_reset(8);
  reset_with_first_cycle(16, 20);
  wait_quiet();

  // the ring leaves reset long after the core
  run_traffic(100);
  ring_reset(110);
  wait_ring(10);
  reset_with_first_cycle(16, 21);
  if (ports_open_edge <= ring_release_clk_edge) fail("ports opened before the late ring reset ended");
  wait_quiet();

  // the ring reset begins just after the core reset
  run_traffic(100);
  ring_reset(60);
  reset_with_first_cycle(16, 20);
  wait_quiet();

  // a core reset in each phase of a snapshot transfer
  traffic_rate = 60;
  traffic_hot = 80;
  for (int k = 0; k < 8; k++) begin
    run_traffic(40 + 13 * k);
    for (int i = 0; i <= k; i++) send(i % 4, 20, {9'h1ff, 27'(i * 8 + k)}, ACCESS_READ);
    wait_quiet();
    wait_ring(20);
    ring_read(8'h09, hits);
    ring_read(8'h0a, misses);
    ring_read(8'h0c, faults);
    if (16'(hits + misses) !== 16'(model.accepted_since_reset)) begin
      fail($sformatf("HITS %0d and MISSES %0d do not add up to the %0d requests since the core reset", hits, misses,
                     model.accepted_since_reset));
    end
    if (faults !== 16'(model.faults_since_reset)) fail($sformatf("FAULTS reads %0d, expected %0d", faults, model.faults_since_reset));
    ids.delete();
    for (int i = 0; i < 8; i++) begin
      ids.push_back(ring_post(0, 8'h09, 16'h0));
      ids.push_back(ring_post(0, 8'h0a, 16'h0));
      ids.push_back(ring_post(0, 8'h0c, 16'h0));
    end
    tick(11 * k + 3);
    core_reset(16);
    foreach (ids[i]) begin
      logic [15:0] old_value;
      ring_collect(ids[i], data);
      old_value = (i % 3 == 0) ? hits : (i % 3 == 1) ? misses : faults;
      if (data !== old_value && data !== 16'h0) begin
        fail($sformatf("ring read around a core reset returned %04h, neither the last snapshot %04h nor zero", data, old_value));
      end
    end
    rebind_all();
  end

  // a core reset in each phase of a configuration load
  for (int k = 0; k < 6; k++) begin
    int state;
    ring_write(8'h01, 16'h0000);
    tick(k * 9);
    core_reset(16);
    rebind_all();
    wait_ring(14);
    probe(2, 20, page_of(region, 200 + k), reads, latency);
    ctrl_probe(20, page_of(region, 300 + k), state);
    if (state != CTRL_BOTH_OFF) fail($sformatf("CTRL 0 was not loaded after a core reset %0d cycles after the write", k * 9));
    ring_configure(8'h01, 16'h0003);
  end
  traffic_rate = 60;
  run_traffic(200);
  wait_quiet();
endtask

task automatic test_resets_ring();
  logic [26:0] region;
  int fresh;
  int accepted_start;
  int commands_start;
  int state;
  int last_state;
  int reads;
  longint latency;
  longint release_seen;
  watchdog_cycles = 150000;
  bind_vmid(22);
  region = 27'h022_0000;
  add_pool(22, 27'h023_0000, 4, 24, 60);
  latency_min = 20;
  latency_max = 20;
  warm_regions(22, region, 1, 500);
  warm_pools();
  fresh = 1;

  // ring reset alone with the block idle, then under traffic
  ring_configure(8'h01, 16'h0000);
  ring_configure(8'h02, 16'd16);
  expect_open_idle = 1;
  ring_reset(8);
  wait_ring(30);
  expect_open_idle = 0;
  ring_expect(8'h01, 16'h0003);
  ring_expect(8'h02, 16'(WALKERS));
  probe(0, 22, page_of(region, fresh++), reads, latency);
  ctrl_probe(22, page_of(region, fresh++), state);
  if (state != CTRL_BOTH_ON) fail("the core did not take the reset CTRL after a ring reset");

  traffic_rate = 70;
  run_traffic(100);
  ring_configure(8'h01, 16'h0002);
  run_traffic(50);
  ring_reset(8);
  run_traffic(400);
  wait_quiet();
  ring_expect(8'h01, 16'h0003);

  // ring reset in each phase of a configuration load: old or new value, never a mix
  for (int k = 0; k < 12; k++) begin
    logic [15:0] ignored;
    ring_access(1, 8'h01, 16'h0000, ignored, k);
    while (!ring_reset_low) tick();

    // a cold walk cache also reads four levels, but not twice running
    last_state = CTRL_BOTH_ON;
    release_seen = -1;
    while (ring_reset_low || ring_edge_count < release_seen + 16) begin
      ctrl_probe(22, page_of(region, fresh++), state, 0);
      if (state == CTRL_UNCLEAR && last_state == CTRL_UNCLEAR) fail("walk cache off with fills on, a mix of CTRL values");
      last_state = state;
      if (!ring_reset_low && release_seen < 0) release_seen = ring_edge_count;
    end
    wait_ring(4);
    probe(0, 22, page_of(region, fresh++), reads, latency);
    ctrl_probe(22, page_of(region, fresh++), state);
    if (state != CTRL_BOTH_ON) fail($sformatf("the reset CTRL was not loaded after a ring reset %0d cycles into a load", k));
    ring_expect(8'h01, 16'h0003);
  end

  // a request and a command in the first cycle after the ring reset ends
  ring_reset(8);
  while (!ring_reset_low) tick();
  while (ring_reset_low) tick();
  accepted_start = model.accepted_since_reset;
  commands_start = commands_accepted;
  for (int p = 0; p < 4; p++) send(p, 22, hot_pages[22][p], ACCESS_READ);
  command(CMD_INV_VMID, 22, 64'h0, 0);
  tick(6);
  if (model.accepted_since_reset - accepted_start != 4 || commands_accepted - commands_start != 1) begin
    fail("requests after a ring reset were not taken at once");
  end
  wait_commands();
  wait_quiet();
endtask

// register ring, and the effect of its registers on the core

// STATUS in a quiet moment: ports open, the command bit as given, no walker allocated
task automatic status_expect(bit command_up, string moment);
  logic [15:0] data;
  wait_ring(20);
  ring_read(8'h08, data);
  if (data[0] !== 1'b1 || data[1] !== command_up || data[13:8] !== 6'd0) begin
    fail($sformatf("STATUS reads %04h %s, expected bit 0 set, bit 1 %0d and no walker", data, moment, command_up));
  end
endtask

task automatic check_counter(logic [7:0] address, logic [15:0] start, int delta, string name);
  logic [15:0] data;
  ring_read(address, data);
  if (16'(data - start) !== 16'(delta)) fail($sformatf("%s went from %0d to %0d, expected a change of %0d", name, start, data, delta));
endtask

task automatic test_ring();
  logic [26:0] region;
  logic [15:0] data;
  logic [15:0] hits;
  logic [15:0] misses;
  logic [15:0] walks;
  logic [15:0] faults;
  logic [15:0] snapshots;
  logic [7:0] unused [9];
  int reads;
  longint latency;
  real interval;
  watchdog_cycles = 150000;
  bind_vmid(24);
  region = 27'h024_0000;
  warm_regions(24, region, 8, 260);
  ring_other_percent = 40;

  // every register
  ring_expect(8'h00, 16'h7410);
  ring_expect(8'h01, 16'h0003);
  ring_expect(8'h02, 16'(WALKERS));
  unused = '{8'h03, 8'h04, 8'h05, 8'h07, 8'h0e, 8'h0f, 8'h10, 8'h80, 8'hff};
  foreach (unused[i]) begin
    ring_write(unused[i], 16'h1234 + 16'(i));
    ring_expect(unused[i], 16'h0000);
  end
  ring_write(8'h00, 16'hbeef);
  ring_expect(8'h00, 16'h7410);
  ring_write(8'h01, 16'hfffc);
  ring_expect(8'h01, 16'h0000);
  ring_write(8'h01, 16'hffff);
  ring_expect(8'h01, 16'h0003);
  ring_write(8'h02, 16'hffff);
  ring_expect(8'h02, 16'h003f);
  ring_write(8'h02, 16'(WALKERS));
  ring_expect(8'h02, 16'(WALKERS));
  status_expect(0, "with the block idle");

  // a node-3 header with done set, and other nodes, pass unchanged
  begin
    logic [15:0] ignored;
    ring_access(0, 8'h01, 16'h5a5a, ignored, -1, RING_NODE, 1);
    if (ignored !== 16'h5a5a) fail("a node-3 transaction with done set was changed");
    ring_access(1, 8'h01, 16'h0000, ignored, -1, 4'h7, 0);
    ring_expect(8'h01, 16'h0003);
  end

  // counters over serial traffic with known outcomes
  wait_ring(20);
  ring_read(8'h09, hits);
  ring_read(8'h0a, misses);
  ring_read(8'h0b, walks);
  ring_read(8'h0c, faults);
  ring_read(8'h0d, snapshots);
  counter_sequence(24, region);
  wait_ring(20);
  check_counter(8'h09, hits, 12, "HITS");
  check_counter(8'h0a, misses, 13, "MISSES");
  check_counter(8'h0b, walks, 13, "WALKS");
  check_counter(8'h0c, faults, 3, "FAULTS");
  ring_read(8'h0d, data);
  if (data == snapshots) fail("SNAPSHOTS did not advance");
  status_expect(0, "after the counted requests");

  // STATUS while a command waits for its acknowledge and while walks run
  ack_hold_cycles = 3000;
  command(CMD_INV_VMID, 24, 64'h0, 0);
  tick(1000);
  status_expect(1, "while the acknowledge is held");
  wait_commands();
  ack_hold_cycles = 0;
  status_expect(0, "after the acknowledge");
  latency_min = 400;
  latency_max = 400;
  for (int i = 0; i < 20; i++) send(i % 4, 24, page_of(region + 27'(i % 8), 30 + i), ACCESS_READ);
  tick(200);
  ring_read(8'h08, data);
  if (data[13:8] == 0 || data[13:8] > WALKERS) fail($sformatf("STATUS %04h shows no walkers during 20 walks", data));
  wait_quiet();
  status_expect(0, "after 20 walks");

  // walk cache off, then fills off
  latency_min = 20;
  latency_max = 20;
  ring_configure(8'h01, 16'h0002);
  probe(0, 24, page_of(region, 60), reads, latency);
  if (reads != 4) fail($sformatf("a walk with the walk cache off made %0d table reads", reads));
  probe(1, 24, page_of(region, 60), reads, latency);
  if (reads != 0) fail($sformatf("a filled page made %0d table reads", reads));
  ring_configure(8'h01, 16'h0001);
  probe(2, 24, page_of(region, 61), reads, latency);
  if (reads != 1) fail($sformatf("a walk with the walk cache on made %0d table reads", reads));
  probe(3, 24, page_of(region, 61), reads, latency);
  if (reads != 1) fail($sformatf("a page walked with fills off made %0d table reads when requested again", reads));
  ring_configure(8'h01, 16'h0003);

  // walker limit
  ring_configure(8'h02, 16'd16);
  latency_min = 400;
  latency_max = 400;
  reads_outstanding_max = 0;
  miss_stream_pass(24, region, 160, interval);
  if (reads_outstanding_max != 16) fail($sformatf("%0d reads outstanding with a walker limit of 16", reads_outstanding_max));
  figure_real("miss_interval_limit16_cycles", interval);
  for (int setting = 0; setting < 2; setting++) begin
    ring_configure(8'h02, setting == 0 ? 16'd0 : 16'd60);
    latency_min = 200;
    latency_max = 200;
    reads_outstanding_max = 0;
    for (int i = 0; i < 60; i++) send(i % 4, 24, page_of(region + 27'(i % 8), 120 + setting * 60 + i / 8 * 8 + i % 8), ACCESS_READ);
    wait_quiet();
    if (reads_outstanding_max != WALKERS) begin
      fail($sformatf("%0d reads outstanding with WALKER_LIMIT %0d", reads_outstanding_max, setting == 0 ? 0 : 60));
    end
  end
  ring_configure(8'h02, 16'(WALKERS));
  ring_other_percent = 0;
  status_expect(0, "after the walker limit runs");

  // CTRL changed while every walker is busy
  bind_vmid(33);
  ctrl_walk_case(33, 64, 16'h0000, 16'h0003);
  ctrl_walk_case(33, 128, 16'h0003, 16'h0000);
  status_expect(0, "after the CTRL changes");

  long_reset_snapshots(24, region);
endtask

// serial requests of known outcome: 12 hits, 13 misses and walks, 3 faults
task automatic counter_sequence(int vmid, logic [26:0] region);
  int reads;
  longint latency;
  for (int i = 0; i < 10; i++) probe(i % 4, vmid, page_of(region, 10 + i), reads, latency);
  for (int i = 0; i < 10; i++) probe(i % 4, vmid, page_of(region, 10 + i), reads, latency, ACCESS_WRITE);
  for (int i = 0; i < 3; i++) probe(i % 4, vmid, page_of(region, 400 + i), reads, latency);
  for (int i = 0; i < 2; i++) probe(i % 4, vmid, page_of(region, 10 + i), reads, latency, ACCESS_PREFETCH);
endtask

// snapshot registers while the core is held in reset, then counted from zero
task automatic long_reset_snapshots(int vmid, logic [26:0] region);
  logic [7:0] snapshot_registers [6];
  logic [15:0] data;
  snapshot_registers = '{8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d};
  wait_quiet();
  wait_ring(20);
  ring_read(8'h0c, data);
  if (data == 16'h0) fail("FAULTS reads 0 after faulting requests");

  // the core takes no snapshot in reset, so after a ring reset every snapshot register stays 0
  core_reset_from = edge_count + 1;
  core_reset_to = edge_count + 1 + 3000;
  wait_ring(20);
  ring_reset(8);
  while (!ring_reset_low) tick();
  while (ring_reset_low) tick();
  for (int round = 0; round < 2; round++) begin
    foreach (snapshot_registers[i]) begin
      ring_read(snapshot_registers[i], data);
      if (data !== 16'h0) begin
        fail($sformatf("snapshot register %02h reads %04h after a ring reset with the core held in reset", snapshot_registers[i], data));
      end
    end
  end
  if (!reset_low) fail("the core left reset before the snapshot registers were read");
  wait_open();
  rebind_all();

  // counts restart at the core reset
  wait_ring(20);
  ring_expect(8'h09, 16'd0);
  ring_expect(8'h0a, 16'd0);
  ring_expect(8'h0b, 16'd0);
  ring_expect(8'h0c, 16'd0);
  ring_read(8'h0d, data);
  if (data == 16'h0) fail("SNAPSHOTS reads 0 after the core reset");
  status_expect(0, "after the core reset");
  counter_sequence(vmid, region);
  wait_ring(20);
  ring_expect(8'h09, 16'd12);
  ring_expect(8'h0a, 16'd13);
  ring_expect(8'h0b, 16'd13);
  ring_expect(8'h0c, 16'd3);
  status_expect(0, "after the counted requests");
endtask

// directed cases of invalidate scope, fill way and per-walk CTRL, each from a quiet block

task automatic probe_expect(int port, int vmid, logic [35:0] vpn, xlate_t value, output int reads);
  int reads_start;
  wait_quiet();
  reads_start = reads_total;
  send_expect(port, vmid, vpn, ACCESS_READ, value);
  wait_quiet();
  reads = reads_total - reads_start;
endtask

// one page in every set of every bank, changed under the block and then invalidated
task automatic sweep_every_set(int vmid, logic [24:0] tag);
  for (int s = 0; s < 256; s++) begin
    for (int b = 0; b < 8; b++) map4k(vmid, {tag, 8'(s), 3'(b)});
  end
  for (int s = 0; s < 256; s++) begin
    for (int b = 0; b < 8; b++) send((s + b) % 4, vmid, {tag, 8'(s), 3'(b)});
  end
  wait_quiet(60000);

  for (int round = 0; round < 2; round++) begin
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 8; b++) map4k(vmid, {tag, 8'(s), 3'(b)}, 1, 1, round + 1);
    end
    model.refresh();
    command(round == 0 ? CMD_INV_ALL : CMD_INV_VMID, vmid, 64'h0);
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 8; b++) begin
        send_expect((s + b + 1) % 4, vmid, {tag, 8'(s), 3'(b)}, ACCESS_READ, expect_ok(leaf_ppn(vmid, {tag, 8'(s), 3'(b)}, round + 1), 0, 1, 1));
      end
    end
    wait_quiet(60000);
  end
endtask

// INV_VA removes the walk-cache pointers on its own path and keeps the others.
// After INV_ALL at most four pointers are filled, so a 4-way cache keeps them all.
task automatic walk_cache_case(int vmid, int trial);
  bit mirror;
  logic [8:0] top;
  logic [35:0] changed;
  logic [35:0] neighbour;
  logic [35:0] later;
  int reads;
  longint latency;

  // bit 30 of the VPN alternates, and the pointer banks (VPN bits 27, 18, 9) flip halfway
  mirror = trial[2];
  top = {5'(trial + 1), trial[0], 2'b01, mirror};
  changed = {top, 8'h35, mirror, 8'h5a, mirror, 9'h0c3};
  neighbour = {top, 8'h35, mirror, 8'h6c, !mirror, 9'h041};
  later = {top, 8'h35, mirror, 8'h6c, !mirror, 9'h142};
  map4k(vmid, changed);
  map4k(vmid, neighbour);
  map4k(vmid, later);
  command(CMD_INV_ALL, 0, 64'h0);

  probe(0, vmid, changed, reads, latency);
  if (reads != 4) fail($sformatf("a walk after INV_ALL made %0d table reads", reads));
  probe(1, vmid, neighbour, reads, latency);
  if (reads != 2) fail($sformatf("a walk under a cached level-2 pointer made %0d table reads", reads));

  // a new leaf table under the level-2 entry of one page
  model.write_entry(vmid, changed, 2, model.make_pointer(model.new_table(vmid)));
  map4k(vmid, changed, 1, 1, 10 + trial);
  model.refresh();
  command(CMD_INV_VA, vmid, 64'(changed));
  status_expect(0, "after an INV_VA");

  probe(2, vmid, later, reads, latency);
  if (reads != 1) begin
    fail($sformatf("INV_VA of %09h removed the level-3 pointer of %09h, whose walk then made %0d table reads", changed, later, reads));
  end
  probe_expect(3, vmid, changed, expect_ok(leaf_ppn(vmid, changed, 10 + trial), 0, 1, 1), reads);
  if (reads != 4) begin
    fail($sformatf("after INV_VA of %09h its walk made %0d table reads, so a pointer on its path survived", changed, reads));
  end
endtask

// Eight pointers in one bank, four in set A and then four in set B, where B differs from A in set bit
// index only. Four fills in a row to one bank use four different ways, so both sets keep all four,
// and a walk under each pointer reads its level-3 entry alone. Any address bit of a way that does not
// reach its SRAM makes A and B one set of eight pointers, and a later walk then reads twice.
task automatic walk_cache_sets_case(int vmid, int bank, int index);
  logic [8:0] top;
  logic [8:0] regions [2];
  logic [6:0] sets [2];
  logic [6:0] warm_sets [2];
  logic [35:0] filled [8];
  logic [35:0] checked [8];
  logic [35:0] warm [2];
  int reads;
  longint latency;

  top = 9'(9'h140 + 9'(bank * 7 + index));
  regions[0] = {8'h21, !1'(bank)};
  regions[1] = {8'h5c, !1'(bank)};
  sets[0] = 7'h35 & ~(7'(1) << index);
  sets[1] = sets[0] | (7'(1) << index);
  warm_sets[0] = 7'h0f;
  warm_sets[1] = 7'h70;
  for (int n = 0; n < 8; n++) begin
    filled[n] = {top, regions[n[1]], n[0], sets[n[2]], 1'(bank), 9'h011};
    checked[n] = {top, regions[n[1]], n[0], sets[n[2]], 1'(bank), 9'h1e6};
    map4k(vmid, filled[n]);
    map4k(vmid, checked[n]);
  end
  for (int r = 0; r < 2; r++) begin
    warm[r] = {top, regions[r], 1'b0, warm_sets[r], !1'(bank), 9'h0a2};
    map4k(vmid, warm[r]);
  end
  command(CMD_INV_ALL, 0, 64'h0);

  // level-1 and level-2 pointers, with their level-3 pointers in the other bank
  for (int r = 0; r < 2; r++) begin
    probe(r, vmid, warm[r], reads, latency);
    if (reads != 4 - r) fail($sformatf("walk-cache sets case: a walk of %09h made %0d table reads, expected %0d", warm[r], reads, 4 - r));
  end

  // eight fills in a row to the bank, each walk under a cached level-2 pointer
  for (int n = 0; n < 8; n++) begin
    probe(n % 4, vmid, filled[n], reads, latency);
    if (reads != 2) fail($sformatf("walk-cache sets case: a walk of %09h under a cached level-2 pointer made %0d table reads", filled[n], reads));
  end

  for (int n = 0; n < 8; n++) begin
    probe((n + 1) % 4, vmid, checked[n], reads, latency);
    if (reads != 1) begin
      fail($sformatf("walk-cache bank %0d lost the level-3 pointer of %09h (set %02h, next to set %02h) after eight fills in two sets, so a walk made %0d table reads",
                     bank, checked[n], sets[n[2]], sets[!n[2]], reads));
    end
  end
endtask

// a fill writes the first way that was invalid at lookup time, else the round-robin way
task automatic fill_way_case(int vmid);
  logic [35:0] pages [8][5];
  longint word;
  int reads_start;
  int misses;
  command(CMD_INV_ALL, 0, 64'h0);
  for (int b = 0; b < 8; b++) begin
    for (int k = 0; k < 5; k++) begin
      pages[b][k] = {25'h0_2a00 + 25'(k * 8 + b), 8'(19 + 29 * b), 3'(b)};
      map4k(vmid, pages[b][k]);
    end
  end

  // four pages of one set in every bank, each walk finished before the next request
  for (int k = 0; k < 4; k++) begin
    for (int b = 0; b < 8; b++) send(b % 4, vmid, pages[b][k]);
    wait_quiet();
  end
  reads_start = reads_total;
  for (int k = 0; k < 4; k++) begin
    for (int b = 0; b < 8; b++) send((b + k) % 4, vmid, pages[b][k]);
    wait_quiet();
  end
  if (reads_total != reads_start) fail($sformatf("four pages of one set made %0d table reads when requested again", reads_total - reads_start));

  // a fifth page replaces one of them
  for (int b = 0; b < 8; b++) send(b % 4, vmid, pages[b][4]);
  wait_quiet();
  reads_start = reads_total;
  for (int b = 0; b < 8; b++) send((b + 1) % 4, vmid, pages[b][4]);
  wait_quiet();
  if (reads_total != reads_start) fail("the fifth page of a full set was not filled");
  clear_read_counts();
  for (int k = 0; k < 4; k++) begin
    for (int b = 0; b < 8; b++) send((b + 2) % 4, vmid, pages[b][k]);
    wait_quiet();
  end
  for (int b = 0; b < 8; b++) begin
    misses = 0;
    for (int k = 0; k < 4; k++) begin
      word = model.entry_word(vmid, pages[b][k], 3);
      if (reads_of_word.exists(word)) misses++;
    end
    if (misses == 0) fail($sformatf("bank %0d kept five pages in one set of four ways", b));
  end
endtask

// A page moves to a new leaf table, its miss is sent, and INV_VMID is presented offset cycles later,
// so over the offsets the command meets the miss before the merge, in the mark cycle, during the
// read and while the fill waits for its slot. After the acknowledge the page must walk again.
task automatic command_window_case(int vmid, int offset);
  logic [35:0] page;
  logic [35:0] neighbour;
  longint old_table [$];
  int reads;
  longint latency;
  page = {9'(9'h180 + offset), 9'h0a3, 9'h05c, 9'h017};
  neighbour = {page[35:9], 9'h1c2};
  map4k(vmid, page);
  map4k(vmid, neighbour);
  model.track(6'(vmid), page);
  probe(0, vmid, neighbour, reads, latency);
  if (reads != 4) fail($sformatf("command window case: a walk of %09h made %0d table reads", neighbour, reads));

  old_table.delete();
  old_table.push_back(longint'(model.entry_table(vmid, page, 3)));
  model.write_entry(vmid, page, 2, model.make_pointer(model.new_table(vmid)));
  map4k(vmid, page, 1, 1, 20 + offset);
  model.refresh();
  send(1, vmid, page);
  tick(offset);
  command(CMD_INV_VMID, vmid, 64'h0, 0);
  wait_commands();
  wait_quiet();
  release_pages(old_table);

  probe_expect(2, vmid, page, expect_ok(leaf_ppn(vmid, page, 20 + offset), 0, 1, 1), reads);
  if (reads != 4) begin
    fail($sformatf("INV_VMID presented %0d cycles after a miss of %09h: after the acknowledge the page made %0d table reads, so a walk of the old table filled",
                   offset, page, reads));
  end
endtask

// Hits and a stale walk answer into response queues that no port takes. The acknowledge must wait
// until those responses have left, because they carry translations read before the command.
task automatic held_response_case(int vmid);
  logic [35:0] hits [3];
  logic [35:0] walked;
  logic [35:0] neighbour;
  int reads;
  int acked;
  longint latency;
  for (int i = 0; i < 3; i++) begin
    hits[i] = {9'h1f0, 9'(i + 1), 9'h033, 9'(i * 3 + 1)};
    map4k(vmid, hits[i]);
    probe(i + 1, vmid, hits[i], reads, latency);
  end
  walked = {9'h1f4, 9'h011, 9'h0c7, 9'h025};
  neighbour = {walked[35:9], 9'h100};
  map4k(vmid, walked);
  map4k(vmid, neighbour);
  model.track(6'(vmid), walked);
  probe(0, vmid, neighbour, reads, latency);

  latency_min = 200;
  latency_max = 200;
  rsp_ready_percent = '{0, 0, 0, 0};
  read_watch_page = longint'(model.entry_table(vmid, walked, 3));
  read_watch_edge = -1;
  send(0, vmid, walked);
  while (read_watch_edge < 0) tick();
  for (int i = 0; i < 3; i++) map4k(vmid, hits[i], 1, 1, 40);
  map4k(vmid, walked, 1, 1, 40);
  model.refresh();
  for (int i = 0; i < 3; i++) send(i + 1, vmid, hits[i]);
  tick(3);
  acked = commands_acked;
  command(CMD_INV_VMID, vmid, 64'h0, 0);
  tick(2500);
  if (commands_acked != acked) fail("INV_VMID was acknowledged while responses of old translations were held at the ports");
  rsp_ready_percent = '{100, 100, 100, 100};
  wait_commands();
  wait_quiet();
  read_watch_page = -1;
  latency_min = 20;
  latency_max = 20;

  for (int i = 0; i < 3; i++) begin
    probe_expect(i + 1, vmid, hits[i], expect_ok(leaf_ppn(vmid, hits[i], 40), 0, 1, 1), reads);
  end
  probe_expect(0, vmid, walked, expect_ok(leaf_ppn(vmid, walked, 40), 0, 1, 1), reads);
endtask

// requests on one page from every port in every cycle while an INV_VMID of its VMID runs
task automatic join_storm_case(int vmid);
  logic [35:0] page;
  int guard;
  page = {9'h1f8, 9'h0aa, 9'h155, 9'h0f0};
  map4k(vmid, page);
  command(CMD_INV_VMID, vmid, 64'h0, 0);
  guard = 0;
  while (command_queue.size() != 0 || command_busy || u_cmd.presenting) begin
    for (int p = 0; p < 4; p++) begin
      if (request_queue[p].size() < 2) send(p, vmid, page);
    end
    tick();
    guard++;
    if (guard > 40000) begin
      fail("INV_VMID was not acknowledged while one page of its VMID was requested in every cycle");
      finish_run();
    end
  end
  wait_quiet();
endtask

// Fills of one VMID in every set of bank 5 while INV_VMID of another VMID, with an entry in each
// of those sets, sweeps them. A fill that lands between a set's sweep read and its write-back may
// be lost, and no translation may be wrong.
task automatic sweep_fill_race_case(int swept_vmid, int filled_vmid);
  logic [35:0] swept [256];
  logic [35:0] filled [256];
  for (int s = 0; s < 256; s++) begin
    swept[s] = {25'h0_3c00, 8'(s), 3'd5};
    filled[s] = {25'h0_3d00, 8'(s), 3'd5};
    map4k(swept_vmid, swept[s]);
    map4k(filled_vmid, filled[s]);
  end
  for (int s = 0; s < 256; s++) send(s % 4, swept_vmid, swept[s]);
  wait_quiet();
  send(0, filled_vmid, filled[0]);
  wait_quiet();

  command(CMD_INV_VMID, swept_vmid, 64'h0, 0);
  for (int s = 1; s < 256; s++) begin
    send(s % 4, filled_vmid, filled[s]);
    if (s % 4 == 3) tick();
  end
  wait_commands();
  wait_quiet();
  for (int s = 0; s < 256; s++) send_expect((s + 1) % 4, filled_vmid, filled[s], ACCESS_READ, expect_ok(leaf_ppn(filled_vmid, filled[s]), 0, 1, 1));
  wait_quiet();
endtask

// every walker busy when CTRL changes, each walk acting on the CTRL it started with
task automatic ctrl_walk_case(int vmid, int first_top, logic [15:0] start_ctrl, logic [15:0] end_ctrl);
  logic [35:0] pages [$];
  logic [35:0] vpn;
  int reads_start;
  int expected;
  int guard;
  command(CMD_INV_ALL, 0, 64'h0);
  ring_configure(8'h01, start_ctrl);
  for (int i = 0; i < WALKERS; i++) begin
    vpn = {9'(first_top + i), 9'(i * 5 + 1), 9'(i * 7 + 2), 9'(i * 3)};
    map4k(vmid, vpn);
    pages.push_back(vpn);
  end
  latency_min = 400;
  latency_max = 400;
  foreach (pages[i]) send(i % 4, vmid, pages[i]);
  guard = 0;
  while (reads_outstanding < WALKERS) begin
    tick();
    guard++;
    if (guard > 2000) begin
      fail($sformatf("only %0d of %0d walkers started", reads_outstanding, WALKERS));
      break;
    end
  end
  ring_write(8'h01, end_ctrl);
  wait_quiet();

  // pages in their own level-0 regions and their own sets, so nothing else supplies them
  latency_min = 20;
  latency_max = 20;
  reads_start = reads_total;
  foreach (pages[i]) send((i + 1) % 4, vmid, pages[i]);
  wait_quiet();
  expected = start_ctrl[1] ? 0 : 4 * WALKERS;
  if (reads_total - reads_start != expected) begin
    fail($sformatf("walks started under CTRL %0d and finished under CTRL %0d, then %0d pages again made %0d table reads, expected %0d",
                   start_ctrl, end_ctrl, WALKERS, reads_total - reads_start, expected));
  end
  ring_configure(8'h01, 16'h0003);
endtask


// traffic after a long idle, in which every root clock gate has closed

longint wake_latency = 0;

// no request, command, ring word or table read for cycles, with every port ready throughout
task automatic long_idle(int cycles = 500);
  int responses;
  int reads;
  wait_quiet();
  responses = model.responses_total;
  reads = reads_total;
  expect_open_idle = 1;
  tick(cycles);
  expect_open_idle = 0;
  if (model.responses_total != responses || reads_total != reads) fail("the block answered or read something in a long idle");
endtask

// requests in the first cycle after a long idle, each taken in that cycle; hits must answer in 6 cycles
task automatic wake_requests(bit [3:0] ports, int vmid, logic [35:0] pages [4], bit [3:0] hits, int reads_expected,
                             bit ready_low = 0);
  int accepted;
  int reads_start;
  int count;
  int responses;
  long_idle();
  accepted = model.accepted_since_reset;
  reads_start = reads_total;
  responses = model.responses_total;
  model.latency_max = 0;
  model.measure_latency = 1;
  count = 0;
  if (ready_low) rsp_ready_percent = '{100, 100, 100, 100};
  for (int p = 0; p < 4; p++) begin
    if (ports[p]) begin
      send_expect(p, vmid, pages[p], ACCESS_READ, response_of(model.current(6'(vmid), pages[p]), ACCESS_READ));
      count++;
    end
  end
  tick();
  if (model.accepted_since_reset - accepted != count) begin
    fail($sformatf("%0d of %0d requests presented after a long idle were taken in their first cycle",
                   model.accepted_since_reset - accepted, count));
  end

  // the walks take longer than 20 cycles, so only hits have answered by then
  tick(20);
  if (hits != 0) begin
    if (model.responses_total - responses != $countones(ports & hits)) begin
      fail($sformatf("%0d hits after a long idle answered within 20 cycles, expected %0d", model.responses_total - responses,
                     $countones(ports & hits)));
    end
    if (model.latency_max != 7) fail($sformatf("a hit after a long idle answered after %0d cycles, expected 7", model.latency_max));
    if (model.latency_max > wake_latency) wake_latency = model.latency_max;
  end
  wait_quiet();
  model.measure_latency = 0;
  if (reads_total - reads_start != reads_expected) begin
    fail($sformatf("requests after a long idle made %0d table reads, expected %0d", reads_total - reads_start, reads_expected));
  end
endtask

// a command in the first cycle after a long idle, taken in that cycle and acknowledged
task automatic wake_command(int op, int vmid, logic [63:0] arg);
  int accepted;
  int acked;
  long_idle();
  accepted = commands_accepted;
  acked = commands_acked;
  command(op, vmid, arg, 0);
  tick();
  if (commands_accepted - accepted != 1) fail($sformatf("command %0d presented after a long idle was not taken in its first cycle", op));
  wait_commands();
  if (commands_acked - acked != 1) fail($sformatf("command %0d after a long idle was not acknowledged", op));
endtask

// snapshot registers after a long idle agree with the bench's counts
task automatic wake_snapshots();
  logic [15:0] earlier;
  logic [15:0] later;
  logic [15:0] hits;
  logic [15:0] misses;
  logic [15:0] faults;
  logic [15:0] data;
  wait_quiet();
  wait_ring(20);
  ring_read(8'h0d, earlier);
  long_idle();
  ring_read(8'h08, data);
  if (data[0] !== 1'b1 || data[1] !== 1'b0 || data[13:8] !== 6'd0) fail($sformatf("STATUS reads %04h after a long idle", data));
  ring_read(8'h0d, later);
  if (later == earlier) fail("SNAPSHOTS did not advance over a long idle");
  ring_read(8'h09, hits);
  ring_read(8'h0a, misses);
  ring_read(8'h0c, faults);
  if (16'(hits + misses) !== 16'(model.accepted_since_reset)) begin
    fail($sformatf("after a long idle HITS %0d and MISSES %0d do not add up to the %0d requests since the core reset", hits,
                   misses, model.accepted_since_reset));
  end
  if (faults !== 16'(model.faults_since_reset)) begin
    fail($sformatf("after a long idle FAULTS reads %0d, expected %0d", faults, model.faults_since_reset));
  end
endtask

// a burst of misses on new pages, with every walk held long enough to count the walkers
task automatic wake_walker_burst(int vmid, logic [26:0] region, int first, int count, int walkers_expected);
  logic [35:0] vpn;
  latency_min = 400;
  latency_max = 400;
  long_idle();
  reads_outstanding_max = 0;
  for (int i = 0; i < count; i++) begin
    vpn = page_of(region + 27'(i % 8), first + i / 8);
    map4k(vmid, vpn);
    send(i % 4, vmid, vpn);
  end
  wait_quiet();
  if (reads_outstanding_max != walkers_expected) begin
    fail($sformatf("%0d misses after a long idle had %0d reads outstanding, expected %0d", count, reads_outstanding_max,
                   walkers_expected));
  end
  latency_min = 20;
  latency_max = 20;
endtask

// a command and a request on every port presented together, all taken in their first cycle
task automatic wake_together(int vmid, logic [35:0] pages [4], int op, int command_vmid, logic [63:0] arg, string moment);
  int accepted;
  int commands_start;
  accepted = model.accepted_since_reset;
  commands_start = commands_accepted;
  for (int p = 0; p < 4; p++) send(p, vmid, pages[p]);
  command(op, command_vmid, arg, 0);
  tick();
  if (model.accepted_since_reset - accepted != 4 || commands_accepted - commands_start != 1) begin
    fail($sformatf("a command and requests in the first cycle after %s were not taken at once", moment));
  end
  wait_commands();
  wait_quiet();
endtask

// after a core reset: walk-cache pointers of every region, then the hit pages filled again
task automatic rewarm(int vmid, logic [26:0] region, logic [35:0] pages [4]);
  for (int r = 0; r < 8; r++) send(r % 4, vmid, page_of(region + 27'(r), 0));
  wait_quiet();
  for (int p = 0; p < 4; p++) send(p, vmid, pages[p]);
  wait_quiet();
endtask

task automatic test_wake();
  logic [26:0] region;
  logic [26:0] far;
  logic [35:0] hit_pages [4];
  logic [35:0] miss_pages [4];
  logic [35:0] vpn;
  longint old_pages [$];
  int next_page;
  int reads;
  int state;
  longint latency;
  logic [15:0] hits;
  logic [15:0] data;
  watchdog_cycles = 80000;
  bind_vmid(40);
  bind_vmid(41);
  region = 27'h040_4000;
  far = 27'h1c1_0040;
  latency_min = 20;
  latency_max = 20;
  warm_regions(40, region, 8, 64);
  map4k(40, page_of(far, 3));
  send(3, 40, page_of(far, 3));

  // one filled page per port, each in a bank of its own
  for (int p = 0; p < 4; p++) begin
    hit_pages[p] = page_of(region + 27'(p), 16 + 2 * p);
    hot_pages[40].push_back(hit_pages[p]);
    send(p, 40, hit_pages[p]);
  end
  next_page = 16;

  // a hit and then a miss on each port in turn
  for (int p = 0; p < 4; p++) begin
    wake_requests(4'(1 << p), 40, hit_pages, 4'hf, 0);
    miss_pages[p] = page_of(region + 27'(p + 4), 8 * next_page + p);
    next_page++;
    map4k(40, miss_pages[p]);
    wake_requests(4'(1 << p), 40, miss_pages, 4'h0, 1);
  end

  // all four ports at once: hits, misses, then two of each, every request on a bank of its own
  wake_requests(4'hf, 40, hit_pages, 4'hf, 0);
  for (int p = 0; p < 4; p++) begin
    miss_pages[p] = page_of(region + 27'(2 * p), 8 * next_page + 2 * p + 1);
    map4k(40, miss_pages[p]);
  end
  next_page++;
  wake_requests(4'hf, 40, miss_pages, 4'h0, 4);
  for (int p = 0; p < 4; p++) begin
    if (p % 2 == 1) begin
      miss_pages[p] = page_of(region + 27'(2 * p), 8 * next_page + p);
      map4k(40, miss_pages[p]);
    end else begin
      miss_pages[p] = hit_pages[p];
    end
  end
  next_page++;
  wake_requests(4'hf, 40, miss_pages, 4'b0101, 2);

  // response ready low through the idle, high in the cycle of the requests
  rsp_ready_percent = '{0, 0, 0, 0};
  wake_requests(4'hf, 40, hit_pages, 4'hf, 0, 1);
  rsp_ready_percent = '{0, 0, 0, 0};
  long_idle();
  for (int p = 0; p < 4; p++) send(p, 40, hit_pages[p]);
  tick(12);
  rsp_ready_percent = '{100, 100, 100, 100};
  wait_quiet();

  // ring accesses after a long idle
  wake_snapshots();
  long_idle();
  ring_expect(8'h00, 16'h7410);
  ring_expect(8'h01, 16'h0003);
  ring_expect(8'h02, 16'(WALKERS));
  wait_ring(20);
  ring_read(8'h09, hits);
  wake_requests(4'h1, 40, hit_pages, 4'hf, 0);
  wait_ring(20);
  ring_read(8'h09, data);
  if (16'(data - hits) !== 16'd1) fail($sformatf("HITS went from %0d to %0d over one hit after a long idle", hits, data));

  // CTRL written after a long idle and used by the first walk after the next one
  long_idle();
  ring_configure(8'h01, 16'h0001);
  ring_expect(8'h01, 16'h0001);
  for (int round = 0; round < 2; round++) begin
    miss_pages[0] = page_of(region + 27'(3), 8 * next_page);
    if (round == 0) map4k(40, miss_pages[0]);
    wake_requests(4'h1, 40, miss_pages, 4'h0, 1);
  end
  next_page++;
  long_idle();
  ring_configure(8'h01, 16'h0003);

  // WALKER_LIMIT written after a long idle, then every walker after the limit is lifted
  long_idle();
  ring_configure(8'h02, 16'd16);
  ring_expect(8'h02, 16'd16);
  wake_walker_burst(40, region, 400, 40, 16);
  long_idle();
  ring_configure(8'h02, 16'd0);
  wake_walker_burst(40, region, 410, WALKERS + 4, WALKERS);
  ring_configure(8'h02, 16'(WALKERS));

  // each command kind after a long idle, with the new translation afterwards
  map4k(40, hit_pages[0], 1, 1, 50);
  model.refresh();
  wake_command(CMD_INV_VA, 40, 64'(hit_pages[0]));
  probe_expect(1, 40, hit_pages[0], expect_ok(leaf_ppn(40, hit_pages[0], 50), 0, 1, 1), reads);
  if (reads != 4) fail($sformatf("after INV_VA following a long idle the page made %0d table reads, expected 4", reads));

  for (int p = 0; p < 4; p++) map4k(40, hit_pages[p], 1, 1, 51);
  model.refresh();
  wake_command(CMD_INV_VMID, 40, 64'h0);
  for (int p = 0; p < 4; p++) send_expect(p, 40, hit_pages[p], ACCESS_READ, expect_ok(leaf_ppn(40, hit_pages[p], 51), 0, 1, 1));
  wait_quiet();

  for (int p = 0; p < 4; p++) map4k(40, hit_pages[p], 1, 1, 52);
  model.refresh();
  wake_command(CMD_INV_ALL, 0, 64'h0);
  for (int p = 0; p < 4; p++) send_expect(p, 40, hit_pages[p], ACCESS_READ, expect_ok(leaf_ppn(40, hit_pages[p], 52), 0, 1, 1));
  wait_quiet();

  note_pages(41, old_pages);
  vpn = page_of(far, 7);
  model.plan_vmid(41, 0, 4'h9, 3'h6);
  map4k(41, vpn, 1, 1, 53);
  wake_command(CMD_REBIND, 41, rebind_arg(41));
  release_pages(old_pages);
  probe_expect(2, 41, vpn, expect_ok(leaf_ppn(41, vpn, 53), 0, 1, 1), reads);
  if (reads != 4) fail($sformatf("a walk after REBIND following a long idle made %0d table reads, expected 4", reads));

  // a command and a request on every port in the same first cycle
  long_idle();
  wake_together(40, hit_pages, CMD_INV_VA, 41, 64'(vpn), "a long idle");

  // core reset after a long idle, with a command and requests in the first cycle after it
  long_idle();
  reset_with_first_cycle(16, 40);
  wait_quiet();
  probe(3, 40, page_of(far, 3), reads, latency);
  if (reads != 4) fail($sformatf("a page filled before the core reset made %0d table reads after it, expected 4", reads));
  rewarm(40, region, hit_pages);
  wake_requests(4'hf, 40, hit_pages, 4'hf, 0);
  wake_walker_burst(40, region, 420, WALKERS + 4, WALKERS);

  // ring reset after a long idle: the ports stay open, and the core takes the reset configuration
  ring_configure(8'h01, 16'h0001);
  ring_configure(8'h02, 16'd16);
  long_idle();
  expect_open_idle = 1;
  ring_reset(8);
  while (!ring_reset_low) tick();
  while (ring_reset_low) tick();
  expect_open_idle = 0;
  wake_together(40, hit_pages, CMD_INV_VA, 40, 64'(hit_pages[1]), "a ring reset");
  wait_ring(14);
  ring_expect(8'h01, 16'h0003);
  ring_expect(8'h02, 16'(WALKERS));
  vpn = page_of(region + 27'(5), 8 * next_page);
  next_page++;
  map4k(40, vpn);
  ctrl_probe(40, vpn, state);
  if (state != CTRL_BOTH_ON) fail("the core did not take the reset CTRL after a ring reset that followed a long idle");
  wake_walker_burst(40, region, 430, WALKERS + 4, WALKERS);

  // both resets together after a long idle
  long_idle();
  ring_reset(8);
  reset_with_first_cycle(16, 40);
  wait_quiet();
  rewarm(40, region, hit_pages);
  wake_requests(4'hf, 40, hit_pages, 4'hf, 0);
  figure_int("wake_hit_latency_cycles", wake_latency);
endtask
