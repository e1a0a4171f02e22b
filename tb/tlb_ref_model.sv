package tlb_ref_pkg;

  import tlb_pkg::*;

  // a translation as the response port carries it, without the requester ID
  typedef struct packed {
    logic [1:0] status;
    logic [1:0] size;
    logic [1:0] perm;
    logic [27:0] ppn;
  } xlate_t;

  typedef struct {
    xlate_t value;
    longint from_edge;
    longint to_edge;
  } held_t;

  typedef struct {
    int port;
    logic [11:0] rid;
    logic [5:0] vmid;
    logic [35:0] vpn;
    logic [1:0] kind;
    longint accept_edge;
    longint reset_floor;
    bit strict_order;
    bit has_expect;
    xlate_t expect_value;
    bit doomed;
  } request_t;

  typedef struct {
    logic [5:0] vmid;
    logic [35:0] vpn;
    longint accept_edge;
  } inv_va_t;

  typedef struct {
    logic [1:0] op;
    logic [7:0] tag;
    logic [5:0] vmid;
    logic [63:0] arg;
  } command_t;

  localparam longint FOREVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int PTE_VALID = 0;
  localparam int PTE_LEAF = 1;
  localparam int PTE_WRITE = 2;
  localparam int PTE_EXEC = 3;

  int errors = 0;
  int error_limit = 20;
  longint edge_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic longint key_of(logic [5:0] vmid, logic [35:0] vpn);
    return (longint'(vmid) << 36) | longint'(vpn);
  endfunction

  function automatic logic [8:0] level_index(logic [35:0] vpn, int level);
    return 9'(vpn >> (9 * (3 - level)));
  endfunction

  function automatic longint word_of(logic [27:0] table_ppn, logic [8:0] index);
    return (longint'(table_ppn) << 9) | longint'(index);
  endfunction

  function automatic string xlate_text(xlate_t value);
    return $sformatf("status %0d size %0d perm %0d ppn %07h", value.status, value.size, value.perm, value.ppn);
  endfunction

  // response fields for an access of this type to this translation
  function automatic xlate_t response_of(xlate_t value, logic [1:0] kind);
    xlate_t result;
    result = value;
    if (value.status != STATUS_OK) begin
      result = '0;
      result.status = value.status;
      return result;
    end
    if ((kind == ACCESS_WRITE && !value.perm[0]) || (kind == ACCESS_EXEC && !value.perm[1])) begin
      result.status = STATUS_PERM_FAULT;
    end
    return result;
  endfunction

  // xorshift generator, so that runs repeat across simulators
  class tlb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class tlb_ref_model;

    // page tables as the driver keeps them in memory
    logic [63:0] memory [longint];
    int page_vmid [longint];
    bit page_error [longint];
    bit page_released [longint];
    logic [27:0] next_table = 28'h0010000;

    // the driver's own binding of each VMID, written to the block by REBIND
    logic [27:0] plan_base [64];
    logic [20:0] plan_attr [64];

    // the block's VMID table, as of the last accepted REBIND
    logic [27:0] base [64];
    logic [20:0] attr [64];
    logic [20:0] attr_before [64];

    // every translation each requested page has held, with its time span
    held_t history [longint][$];

    // lower bounds from acknowledged commands and resets
    longint scope_all = 0;
    longint scope_vmid [64];
    inv_va_t scope_va [$];
    longint reset_floor = 0;

    // requests in flight, by port and requester ID
    request_t pending [int];
    int strict_queue [4][$];
    bit dropped [int];
    logic [11:0] next_rid [4];

    // counts since the last core reset
    int accepted_since_reset = 0;
    int faults_since_reset = 0;
    int responses_total = 0;
    int responses_port [4];
    longint responses_at [$];
    longint latency_max = 0;
    longint latency_sum = 0;
    int latency_count = 0;
    bit measure_latency = 0;

    function new();
      for (int v = 0; v < 64; v++) begin
        plan_base[v] = '0;
        plan_attr[v] = '0;
        base[v] = '0;
        attr[v] = '0;
        attr_before[v] = '0;
        scope_vmid[v] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        next_rid[p] = '0;
        responses_port[p] = 0;
      end
    endfunction

    // page-table construction

    function logic [27:0] new_table(int vmid);
      logic [27:0] page;
      page = next_table;
      next_table = next_table + 1;
      page_vmid[longint'(page)] = vmid;
      return page;
    endfunction

    function logic [63:0] make_pointer(logic [27:0] table_ppn);
      logic [63:0] pte;
      pte = '0;
      pte[PTE_VALID] = 1'b1;
      pte[39:12] = table_ppn;
      return pte;
    endfunction

    function logic [63:0] make_leaf(logic [27:0] ppn, bit write, bit exec, bit leaf_bit, bit valid);
      logic [63:0] pte;
      pte = '0;
      pte[PTE_VALID] = valid;
      pte[PTE_LEAF] = leaf_bit;
      pte[PTE_WRITE] = write;
      pte[PTE_EXEC] = exec;
      pte[39:12] = ppn;
      pte[63:56] = 8'ha5;
      return pte;
    endfunction

    function void plan_vmid(int vmid, bit three_level, logic [3:0] cache, logic [2:0] prot);
      plan_base[vmid] = new_table(vmid);
      plan_attr[vmid] = '0;
      plan_attr[vmid][0] = 1'b1;
      plan_attr[vmid][1] = three_level;
      plan_attr[vmid][5:2] = cache;
      plan_attr[vmid][8:6] = prot;
      plan_attr[vmid][20:9] = 12'(vmid * 37 + 5);
    endfunction

    function int first_level(int vmid);
      return plan_attr[vmid][1] ? 1 : 0;
    endfunction

    // table that holds the entry of this level, building pointers on the way
    function logic [27:0] table_for(int vmid, logic [35:0] vpn, int level);
      logic [27:0] table_ppn;
      logic [63:0] pte;
      longint word;
      table_ppn = plan_base[vmid];
      for (int l = first_level(vmid); l < level; l++) begin
        word = word_of(table_ppn, level_index(vpn, l));
        pte = memory.exists(word) ? memory[word] : 64'h0;
        if (!pte[PTE_VALID] || pte[PTE_LEAF]) begin
          pte = make_pointer(new_table(vmid));
          memory[word] = pte;
        end
        table_ppn = pte[39:12];
      end
      return table_ppn;
    endfunction

    function longint entry_word(int vmid, logic [35:0] vpn, int level);
      return word_of(table_for(vmid, vpn, level), level_index(vpn, level));
    endfunction

    // leaf at level 3 (4 KB), 2 (2 MB) or 1 (1 GB)
    function void map_page(int vmid, logic [35:0] vpn, int level, logic [27:0] ppn, bit write, bit exec);
      memory[entry_word(vmid, vpn, level)] = make_leaf(ppn, write, exec, level != 3, 1'b1);
    endfunction

    function void write_entry(int vmid, logic [35:0] vpn, int level, logic [63:0] pte);
      memory[entry_word(vmid, vpn, level)] = pte;
    endfunction

    function logic [27:0] entry_table(int vmid, logic [35:0] vpn, int level);
      return table_for(vmid, vpn, level);
    endfunction

    // translation walk over the block's VMID table and the memory
    function xlate_t translate(int vmid, logic [35:0] vpn);
      xlate_t result;
      logic [27:0] table_ppn;
      logic [63:0] pte;
      longint word;
      int start;
      result = '0;
      if (!attr[vmid][0]) begin
        result.status = STATUS_XLATE_FAULT;
        return result;
      end
      start = attr[vmid][1] ? 1 : 0;
      if (attr[vmid][1] && vpn[35:27] != 0) begin
        result.status = STATUS_XLATE_FAULT;
        return result;
      end
      table_ppn = base[vmid];
      for (int level = start; level < 4; level++) begin
        if (page_error.exists(longint'(table_ppn))) begin
          result.status = STATUS_BUS_ERROR;
          return result;
        end
        word = word_of(table_ppn, level_index(vpn, level));
        pte = memory.exists(word) ? memory[word] : 64'h0;
        if (!pte[PTE_VALID] || (level == 0 && pte[PTE_LEAF])) begin
          result.status = STATUS_XLATE_FAULT;
          return result;
        end
        if (level == 3 || pte[PTE_LEAF]) begin
          result.status = STATUS_OK;
          result.perm = {pte[PTE_EXEC], pte[PTE_WRITE]};
          result.ppn = pte[39:12];
          if (level == 2) begin
            result.size = SIZE_2M;
            result.ppn[8:0] = vpn[8:0];
          end else if (level == 1) begin
            result.size = SIZE_1G;
            result.ppn[17:0] = vpn[17:0];
          end else begin
            result.size = SIZE_4K;
          end
          return result;
        end
        table_ppn = pte[39:12];
      end
      return result;
    endfunction

    // history of held translations

    function void track(logic [5:0] vmid, logic [35:0] vpn);
      longint key;
      held_t held;
      key = key_of(vmid, vpn);
      if (history.exists(key)) return;
      held.value = translate(vmid, vpn);
      held.from_edge = edge_count;
      held.to_edge = FOREVER;
      history[key].push_back(held);
    endfunction

    // call after every change of tables, bindings or error pages
    function void refresh();
      xlate_t now_value;
      held_t held;
      int last;
      foreach (history[key]) begin
        now_value = translate(int'(key >> 36), 36'(key));
        last = history[key].size() - 1;
        if (history[key][last].value != now_value) begin
          history[key][last].to_edge = edge_count + 1;
          held.value = now_value;
          held.from_edge = edge_count;
          held.to_edge = FOREVER;
          history[key].push_back(held);
        end
      end
    endfunction

    function xlate_t current(logic [5:0] vmid, logic [35:0] vpn);
      longint key;
      key = key_of(vmid, vpn);
      if (!history.exists(key)) return translate(vmid, vpn);
      return history[key][history[key].size() - 1].value;
    endfunction

    // commands

    function bit va_covers(inv_va_t entry, logic [5:0] vmid, logic [35:0] vpn);
      xlate_t value;
      logic [35:0] mask;
      if (entry.vmid != vmid) return 0;
      value = current(vmid, vpn);
      mask = '1;
      if (value.status == STATUS_OK && value.size == SIZE_2M) mask[8:0] = '0;
      if (value.status == STATUS_OK && value.size == SIZE_1G) mask[17:0] = '0;
      return (entry.vpn & mask) == (vpn & mask);
    endfunction

    function longint lower_bound(logic [5:0] vmid, logic [35:0] vpn, longint floor_edge);
      longint bound;
      bound = floor_edge;
      if (scope_all > bound) bound = scope_all;
      if (scope_vmid[vmid] > bound) bound = scope_vmid[vmid];
      foreach (scope_va[i]) begin
        if (scope_va[i].accept_edge > bound && va_covers(scope_va[i], vmid, vpn)) bound = scope_va[i].accept_edge;
      end
      return bound;
    endfunction

    function void command_accepted(command_t command);
      if (command.op == CMD_REBIND) begin
        attr_before[command.vmid] = attr[command.vmid];
        base[command.vmid] = command.arg[27:0];
        attr[command.vmid] = command.arg[48:28];
        refresh();
      end
    endfunction

    // responses given from the acknowledge on carry no translation read before the command
    function void command_acknowledged(command_t command, longint accept_edge);
      inv_va_t entry;
      case (command.op)
        CMD_INV_ALL: scope_all = accept_edge;
        CMD_INV_VA: begin
          entry.vmid = command.vmid;
          entry.vpn = command.arg[35:0];
          entry.accept_edge = accept_edge;
          scope_va.push_back(entry);
        end
        default: scope_vmid[command.vmid] = accept_edge;
      endcase
    endfunction

    // core reset: bindings are cleared by the initial sweep, requests dropped
    function void core_reset(longint start_edge);
      foreach (pending[id]) begin
        pending[id].doomed = 1;
      end
      for (int v = 0; v < 64; v++) begin
        attr_before[v] = attr[v];
        attr[v] = '0;
        base[v] = '0;
      end
      reset_floor = start_edge;
      accepted_since_reset = 0;
      faults_since_reset = 0;
      refresh();
    endfunction

    // doomed requests may still be answered before the reset reaches the core
    function void drop_doomed();
      int ids [$];
      foreach (pending[id]) begin
        if (pending[id].doomed) ids.push_back(id);
      end
      foreach (ids[i]) begin
        dropped[ids[i]] = 1;
        pending.delete(ids[i]);
      end
      for (int p = 0; p < 4; p++) strict_queue[p].delete();
    endfunction

    function void clear_dropped();
      dropped.delete();
    endfunction

    // requests

    function logic [11:0] take_rid(int port);
      logic [11:0] rid;
      for (int tries = 0; tries < 4096; tries++) begin
        rid = next_rid[port];
        next_rid[port] = next_rid[port] + 1;
        if (!pending.exists(port * 4096 + int'(rid)) && !dropped.exists(port * 4096 + int'(rid))) return rid;
      end
      fail($sformatf("port %0d has no free requester ID", port));
      return rid;
    endfunction

    // a request taken while the reset is on its way to the core is dropped with the rest
    function void request_accepted(request_t request, bit in_reset);
      int id;
      id = request.port * 4096 + int'(request.rid);
      request.accept_edge = edge_count + 1;
      request.reset_floor = reset_floor;
      request.doomed = in_reset;
      track(request.vmid, request.vpn);
      pending[id] = request;
      if (request.strict_order) strict_queue[request.port].push_back(id);
      if (!in_reset) accepted_since_reset++;
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    function int outstanding_port(int port);
      int count;
      count = 0;
      foreach (pending[id]) begin
        if (id / 4096 == port) count++;
      end
      return count;
    endfunction

    function string oldest_text();
      longint oldest;
      string text;
      oldest = FOREVER;
      text = "";
      foreach (pending[id]) begin
        if (pending[id].accept_edge < oldest) begin
          oldest = pending[id].accept_edge;
          text = $sformatf("port %0d rid %03h vmid %0d vpn %09h type %0d", pending[id].port, pending[id].rid,
                           pending[id].vmid, pending[id].vpn, pending[id].kind);
        end
      end
      return text;
    endfunction

    function longint oldest_accept();
      longint oldest;
      oldest = FOREVER;
      foreach (pending[id]) begin
        if (pending[id].accept_edge < oldest) oldest = pending[id].accept_edge;
      end
      return oldest;
    endfunction

    // one response taken at edge_count + 1; extra_scope adds a command whose acknowledge is up
    function void response_taken(int port, logic [11:0] rid, xlate_t got, bit extra_valid, command_t extra, longint extra_accept);
      int id;
      request_t request;
      longint bound;
      longint key;
      longint take_edge;
      bit match;
      string seen;
      id = port * 4096 + int'(rid);
      take_edge = edge_count + 1;
      if (!pending.exists(id)) begin
        if (dropped.exists(id)) begin
          fail($sformatf("port %0d response to rid %03h, which was accepted before a core reset", port, rid));
        end else begin
          fail($sformatf("port %0d response to rid %03h, which has no request in flight", port, rid));
        end
        return;
      end
      request = pending[id];
      pending.delete(id);
      responses_total++;
      responses_port[port]++;
      responses_at.push_back(take_edge);
      if (got.status != STATUS_OK && !request.doomed) faults_since_reset++;

      // order of hits on one port
      if (request.strict_order) begin
        if (strict_queue[port].size() == 0 || strict_queue[port][0] != id) begin
          fail($sformatf("port %0d rid %03h answered out of acceptance order", port, rid));
          for (int i = 0; i < strict_queue[port].size(); i++) begin
            if (strict_queue[port][i] == id) begin
              strict_queue[port].delete(i);
              break;
            end
          end
        end else begin
          void'(strict_queue[port].pop_front());
        end
      end

      // cycles from the acceptance to the response's handshake, which is its first valid
      // cycle when the requester is ready
      if (measure_latency) begin
        if (take_edge - request.accept_edge > latency_max) latency_max = take_edge - request.accept_edge;
        latency_sum += take_edge - request.accept_edge;
        latency_count++;
      end

      // the translation must have been held within the allowed window
      bound = lower_bound(request.vmid, request.vpn, request.reset_floor);
      if (extra_valid) begin
        if (extra.op == CMD_INV_ALL || (extra.op != CMD_INV_VA && extra.vmid == request.vmid)) begin
          if (extra_accept > bound) bound = extra_accept;
        end else if (extra.op == CMD_INV_VA) begin
          inv_va_t entry;
          entry.vmid = extra.vmid;
          entry.vpn = extra.arg[35:0];
          entry.accept_edge = extra_accept;
          if (extra_accept > bound && va_covers(entry, request.vmid, request.vpn)) bound = extra_accept;
        end
      end
      key = key_of(request.vmid, request.vpn);
      match = 0;
      seen = "";
      for (int i = 0; i < history[key].size(); i++) begin
        if (history[key][i].from_edge <= take_edge && history[key][i].to_edge > bound) begin
          if (response_of(history[key][i].value, request.kind) == got) match = 1;
          seen = {seen, $sformatf(" [%0d..%0d %s]", history[key][i].from_edge, history[key][i].to_edge,
                                  xlate_text(response_of(history[key][i].value, request.kind)))};
        end
      end
      if (!match) begin
        fail($sformatf("port %0d rid %03h vmid %0d vpn %09h type %0d accepted at %0d: got %s, allowed since edge %0d:%s",
                       port, rid, request.vmid, request.vpn, request.kind, request.accept_edge, xlate_text(got), bound, seen));
      end
      if (request.has_expect && got != request.expect_value) begin
        fail($sformatf("port %0d rid %03h vmid %0d vpn %09h: got %s, expected %s", port, rid, request.vmid,
                       request.vpn, xlate_text(got), xlate_text(request.expect_value)));
      end
    endfunction

  endclass

endpackage
