const
  PORTS : 2;
  KEYS : 2;
  WAYS : 2;
  WALKERS : 2;
  MISS_DEPTH : 2;
  RSP_DEPTH : 2;
  RSP_CREDITS : 1;
  COMMANDS : 1;
  CHANGES : 1;

  -- design rules, each false in one failing variant
  LOWEST_WAY_SELECT : true;
  WINDOW_FROM_ACCEPT : true;
  WALKER_WRITE_IN_MERGE_CYCLE : true;
  STALE_CHECK_AT_GRANT : true;
  ACK_WAITS_FOR_DRAIN : true;

type
  port_t : 0..PORTS-1;
  -- key k is one page of VMID k
  key_t : 0..KEYS-1;
  way_t : 0..WAYS-1;
  walker_t : 0..WALKERS-1;
  value_t : enum { VAL_A, VAL_B, VAL_MIXED };

  entry_t : record
    valid : boolean;
    key : key_t;
    value : value_t;
    tainted : boolean;
  end;

  op_kind_t : enum { OP_NONE, OP_LOOKUP, OP_FILL, OP_SWEEP_READ, OP_SWEEP_WRITE };

  op_t : record
    kind : op_kind_t;
    port : port_t;
    key : key_t;
    way : way_t;
    hit : boolean;
    value : value_t;
    tainted : boolean;
    hint_valid : boolean;
    hint : way_t;
    mask : array [way_t] of boolean;
    drain : boolean;
  end;

  miss_t : record
    port : port_t;
    key : key_t;
    hint_valid : boolean;
    hint : way_t;
  end;

  response_t : record
    hit : boolean;
    value : value_t;
    tainted : boolean;
    drain : boolean;
  end;

  request_state_t : enum { R_IDLE, R_SKID, R_PIPE, R_MISS, R_JOINED, R_RESPONSE };

  request_t : record
    state : request_state_t;
    key : key_t;
    after_ack : boolean;
  end;

  walker_state_t : enum { W_FREE, W_WALK, W_DONE };

  walker_entry_t : record
    state : walker_state_t;
    key : key_t;
    stale : boolean;
    tainted : boolean;
    value : value_t;
    fill : boolean;
    hint_valid : boolean;
    hint : way_t;
    joined : array [port_t] of boolean;
  end;

  command_phase_t : enum { C_IDLE, C_MARK, C_SWEEP_READ, C_READ_BUSY, C_SWEEP_WRITE, C_WRITE_BUSY, C_WAIT, C_ACK };

  command_t : record
    phase : command_phase_t;
    all : boolean;
    key : key_t;
    window : boolean;
    mask : array [way_t] of boolean;
    drain_taken : boolean;
    acked : boolean;
  end;

  rx_t : record
    valid : boolean;
    data : response_t;
  end;

  queue_t : record
    count : 0..RSP_DEPTH;
    slot : array [0..RSP_DEPTH-1] of response_t;
  end;

  missq_t : record
    count : 0..MISS_DEPTH;
    slot : array [0..MISS_DEPTH-1] of miss_t;
  end;

  merge_t : record
    valid : boolean;
    miss : miss_t;
  end;

  alloc_t : record
    valid : boolean;
    walker : walker_t;
    entry : walker_entry_t;
  end;

  state_t : record
    page : array [key_t] of value_t;
    tlb : array [way_t] of entry_t;
    round_robin : way_t;
    grant : op_t;
    bank_in : op_t;
    sram : op_t;
    compare : op_t;
    miss_credits : 0..MISS_DEPTH;
    rsp_credits_used : array [port_t] of 0..RSP_CREDITS;
    missq : missq_t;
    merge : merge_t;
    alloc : alloc_t;
    walker : array [walker_t] of walker_entry_t;
    rx : array [port_t] of rx_t;
    queue : array [port_t] of queue_t;
    request : array [port_t] of request_t;
    cmd : command_t;
    commands_left : 0..COMMANDS;
    changes_left : 0..CHANGES;
  end;

var
  st : state_t;

-- helpers

function in_scope(all : boolean; scope : key_t; k : key_t) : boolean;
begin
  return all | scope = k;
end;

function after_ack(s : state_t) : boolean;
begin
  return s.cmd.acked & s.cmd.phase = C_IDLE;
end;

procedure clear_op(var o : op_t);
begin
  undefine o;
  o.kind := OP_NONE;
end;

function sweeping(s : state_t) : boolean;
begin
  return s.cmd.phase != C_IDLE & s.cmd.phase != C_WAIT & s.cmd.phase != C_ACK;
end;

function held_slots(s : state_t; p : port_t) : 0..RSP_CREDITS;
var
  queued : 0..RSP_DEPTH;
begin
  queued := 0;
  for i : 0..RSP_DEPTH-1 do
    if i < s.queue[p].count then
      if s.queue[p].slot[i].hit then
        queued := queued + 1;
      end;
    end;
  end;
  return s.rsp_credits_used[p] - queued;
end;

function stale_walkers(s : state_t) : boolean;
begin
  return exists w : walker_t do s.walker[w].state != W_FREE & s.walker[w].stale end
    | (s.alloc.valid & s.alloc.entry.stale);
end;

function drain_pending(s : state_t) : boolean;
begin
  return (s.grant.kind = OP_LOOKUP & s.grant.drain)
    | (s.bank_in.kind = OP_LOOKUP & s.bank_in.drain)
    | (s.sram.kind = OP_LOOKUP & s.sram.drain)
    | (s.compare.kind = OP_LOOKUP & s.compare.drain)
    | (exists p : port_t do s.rx[p].valid & s.rx[p].data.drain end)
    | (exists p : port_t do
         exists i : 0..RSP_DEPTH-1 do i < s.queue[p].count & s.queue[p].slot[i].drain end
       end);
end;

procedure push_response(var n : state_t; p : port_t; r : response_t);
begin
  assert n.queue[p].count < RSP_DEPTH "response queue overflow";
  assert n.request[p].state = R_PIPE | n.request[p].state = R_JOINED "response for a request that is not waiting";
  assert r.value != VAL_MIXED "response carries a value no page table entry held";
  if n.request[p].after_ack & r.tainted then
    error "request accepted after the acknowledge received a translation read before the command";
  end;
  n.queue[p].slot[n.queue[p].count] := r;
  n.queue[p].count := n.queue[p].count + 1;
  n.request[p].state := R_RESPONSE;
end;

procedure free_walker(var e : walker_entry_t);
begin
  undefine e;
  e.state := W_FREE;
end;

startstate "reset"
begin
  undefine st;
  for k : key_t do
    st.page[k] := VAL_A;
  end;
  for i : way_t do
    st.tlb[i].valid := false;
  end;
  st.round_robin := 0;
  clear_op(st.grant);
  clear_op(st.bank_in);
  clear_op(st.sram);
  clear_op(st.compare);
  st.miss_credits := MISS_DEPTH;
  st.missq.count := 0;
  st.merge.valid := false;
  st.alloc.valid := false;
  for w : walker_t do
    free_walker(st.walker[w]);
  end;
  for p : port_t do
    st.rsp_credits_used[p] := 0;
    st.rx[p].valid := false;
    st.queue[p].count := 0;
    st.request[p].state := R_IDLE;
  end;
  st.cmd.phase := C_IDLE;
  st.cmd.acked := false;
  st.commands_left := COMMANDS;
  st.changes_left := CHANGES;
end;

-- environment, between clock edges

ruleset p : port_t; k : key_t do
  rule "request handshake"
    st.request[p].state = R_IDLE
  ==>
  begin
    st.request[p].state := R_SKID;
    st.request[p].key := k;
    st.request[p].after_ack := after_ack(st);
  end;
end;

ruleset p : port_t do
  rule "response handshake"
    st.queue[p].count > 0
  ==>
  begin
    assert st.request[p].state = R_RESPONSE "response without a request";
    if st.queue[p].slot[0].hit then
      st.rsp_credits_used[p] := st.rsp_credits_used[p] - 1;
    end;
    for i : 0..RSP_DEPTH-2 do
      st.queue[p].slot[i] := st.queue[p].slot[i+1];
    end;
    undefine st.queue[p].slot[RSP_DEPTH-1];
    st.queue[p].count := st.queue[p].count - 1;
    if st.queue[p].count = 0 then
      undefine st.queue[p].slot;
    end;
    undefine st.request[p];
    st.request[p].state := R_IDLE;
  end;
end;

-- the walk is abstract and ends in any cycle with the entry as it is then
ruleset w : walker_t do
  rule "walk ends"
    st.walker[w].state = W_WALK
  ==>
  begin
    st.walker[w].state := W_DONE;
    st.walker[w].value := st.page[st.walker[w].key];
    st.walker[w].fill := STALE_CHECK_AT_GRANT | !st.walker[w].stale;
  end;
end;

ruleset k : key_t do
  rule "driver changes pte"
    st.cmd.phase = C_IDLE & st.changes_left > 0
  ==>
  begin
    st.changes_left := st.changes_left - 1;
    if st.page[k] = VAL_A then
      st.page[k] := VAL_B;
    else
      st.page[k] := VAL_A;
    end;
  end;
end;

ruleset all : boolean; k : key_t do
  rule "command handshake"
    st.cmd.phase = C_IDLE & st.commands_left > 0 & (!all | k = 0)
  ==>
  begin
    st.commands_left := st.commands_left - 1;
    st.cmd.phase := C_MARK;
    st.cmd.all := all;
    st.cmd.key := k;
    st.cmd.window := WINDOW_FROM_ACCEPT;
    st.cmd.drain_taken := false;

    -- mark what was read before this command, in scope only
    for i : way_t do
      if st.tlb[i].valid then
        st.tlb[i].tainted := in_scope(all, k, st.tlb[i].key);
      end;
    end;
    if st.grant.kind = OP_FILL then
      st.grant.tainted := in_scope(all, k, st.grant.key);
    end;
    if st.bank_in.kind = OP_FILL then
      st.bank_in.tainted := in_scope(all, k, st.bank_in.key);
    end;
    if st.sram.kind = OP_LOOKUP & st.sram.hit then
      st.sram.tainted := in_scope(all, k, st.sram.key);
    end;
    if st.compare.kind = OP_LOOKUP & st.compare.hit then
      st.compare.tainted := in_scope(all, k, st.compare.key);
    end;
    for w : walker_t do
      if st.walker[w].state != W_FREE then
        st.walker[w].tainted := in_scope(all, k, st.walker[w].key);
      end;
    end;
    if st.alloc.valid then
      st.alloc.entry.tainted := in_scope(all, k, st.alloc.entry.key);
    end;
    for p : port_t do
      if st.rx[p].valid then
        st.rx[p].data.tainted := in_scope(all, k, st.request[p].key);
      end;
      for i : 0..RSP_DEPTH-1 do
        if i < st.queue[p].count then
          st.queue[p].slot[i].tainted := in_scope(all, k, st.request[p].key);
        end;
      end;
      if st.request[p].state != R_IDLE then
        st.request[p].after_ack := false;
      end;
    end;
  end;
end;

rule "acknowledge handshake"
  st.cmd.phase = C_ACK
==>
begin
  st.cmd.phase := C_IDLE;
  st.cmd.acked := true;

  -- keep taint only in scope, so the checks need no scope
  for i : way_t do
    if st.tlb[i].valid then
      st.tlb[i].tainted := st.tlb[i].tainted & in_scope(st.cmd.all, st.cmd.key, st.tlb[i].key);
    end;
  end;
  for w : walker_t do
    if st.walker[w].state != W_FREE then
      st.walker[w].tainted := st.walker[w].tainted & in_scope(st.cmd.all, st.cmd.key, st.walker[w].key);
    end;
  end;
  if st.alloc.valid then
    st.alloc.entry.tainted := st.alloc.entry.tainted & in_scope(st.cmd.all, st.cmd.key, st.alloc.entry.key);
  end;
  if st.grant.kind = OP_FILL then
    st.grant.tainted := st.grant.tainted & in_scope(st.cmd.all, st.cmd.key, st.grant.key);
  end;
  if st.bank_in.kind = OP_FILL then
    st.bank_in.tainted := st.bank_in.tainted & in_scope(st.cmd.all, st.cmd.key, st.bank_in.key);
  end;
  if st.sram.kind = OP_LOOKUP & st.sram.hit then
    st.sram.tainted := st.sram.tainted & in_scope(st.cmd.all, st.cmd.key, st.sram.key);
  end;
  if st.compare.kind = OP_LOOKUP & st.compare.hit then
    st.compare.tainted := st.compare.tainted & in_scope(st.cmd.all, st.cmd.key, st.compare.key);
  end;
  for p : port_t do
    if st.rx[p].valid then
      st.rx[p].data.tainted := st.rx[p].data.tainted & in_scope(st.cmd.all, st.cmd.key, st.request[p].key);
    end;
    for i : 0..RSP_DEPTH-1 do
      if i < st.queue[p].count then
        st.queue[p].slot[i].tainted := st.queue[p].slot[i].tainted
          & in_scope(st.cmd.all, st.cmd.key, st.request[p].key);
      end;
    end;
  end;
  undefine st.cmd.all;
  undefine st.cmd.key;
  undefine st.cmd.window;
  undefine st.cmd.mask;
  undefine st.cmd.drain_taken;
end;

-- clock edge, with the crossbar's choice of the bank slot

function lookup_ready(s : state_t; p : port_t) : boolean;
begin
  return s.request[p].state = R_SKID & s.miss_credits > 0 & s.rsp_credits_used[p] < RSP_CREDITS;
end;

function fill_ready(s : state_t; w : walker_t) : boolean;
begin
  return s.walker[w].state = W_DONE & s.walker[w].fill;
end;

function sweep_ready(s : state_t) : boolean;
begin
  return s.cmd.phase = C_SWEEP_READ | s.cmd.phase = C_SWEEP_WRITE;
end;

function any_ready(s : state_t) : boolean;
begin
  return (exists p : port_t do lookup_ready(s, p) end)
    | (exists w : walker_t do fill_ready(s, w) end)
    | sweep_ready(s);
end;

-- choice: 0 to PORTS-1 lookup, then one per walker fill, then sweep, then idle
ruleset choice : 0..PORTS+WALKERS+1 do
  rule "clock"
    (choice < PORTS & lookup_ready(st, choice))
    | (choice >= PORTS & choice < PORTS + WALKERS & fill_ready(st, choice - PORTS))
    | (choice = PORTS + WALKERS & sweep_ready(st))
    | (choice = PORTS + WALKERS + 1 & !any_ready(st))
  ==>
  var
    n : state_t;
    o : op_t;
    r : response_t;
    found : boolean;
    target : walker_t;
    consumed : boolean;
    k : key_t;
    free_slots : 0..RSP_DEPTH;
  begin
    n := st;

    -- response crossbar register to response queue
    for p : port_t do
      if st.rx[p].valid then
        push_response(n, p, st.rx[p].data);
        undefine n.rx[p];
        n.rx[p].valid := false;
      end;
    end;

    -- walk responses take slots that no credit holds
    for p : port_t do
      found := false;
      for w : walker_t do
        if !found & st.walker[w].state = W_DONE & st.walker[w].joined[p] then
          free_slots := RSP_DEPTH - n.queue[p].count;
          if free_slots > held_slots(n, p) then
            found := true;
            assert n.request[p].state = R_JOINED "walk response for a request that is not joined";
            r.hit := false;
            r.value := st.walker[w].value;
            r.tainted := st.walker[w].tainted;
            r.drain := false;
            push_response(n, p, r);
            n.walker[w].joined[p] := false;
          end;
        end;
      end;
    end;

    -- compare register out
    o := st.compare;
    if o.kind = OP_LOOKUP then
      if o.hit then
        assert !n.rx[o.port].valid "response crossbar register busy";
        n.rx[o.port].valid := true;
        n.rx[o.port].data.hit := true;
        n.rx[o.port].data.value := o.value;
        n.rx[o.port].data.tainted := o.tainted;
        n.rx[o.port].data.drain := o.drain;
      else
        assert n.missq.count < MISS_DEPTH "miss queue overflow";
        n.missq.slot[n.missq.count].port := o.port;
        n.missq.slot[n.missq.count].key := o.key;
        n.missq.slot[n.missq.count].hint_valid := o.hint_valid;
        if o.hint_valid then
          n.missq.slot[n.missq.count].hint := o.hint;
        end;
        n.missq.count := n.missq.count + 1;
        n.request[o.port].state := R_MISS;
      end;
    elsif o.kind = OP_SWEEP_READ then
      assert st.cmd.phase = C_READ_BUSY "sweep read result without a sweep";
      n.cmd.phase := C_SWEEP_WRITE;
      n.cmd.mask := o.mask;
    end;

    -- sram to compare register, credits return here
    o := st.sram;
    if o.kind = OP_LOOKUP then
      if o.hit then
        n.miss_credits := n.miss_credits + 1;
      else
        n.rsp_credits_used[o.port] := n.rsp_credits_used[o.port] - 1;
      end;
      n.compare := o;
    elsif o.kind = OP_SWEEP_READ then
      n.compare := o;
    else
      clear_op(n.compare);
    end;

    -- bank input register to sram
    o := st.bank_in;
    if o.kind = OP_LOOKUP then
      o.hit := false;
      o.hint_valid := false;
      for i : way_t do
        if !st.tlb[i].valid & !o.hint_valid then
          o.hint_valid := true;
          o.hint := i;
        end;
        if st.tlb[i].valid & st.tlb[i].key = o.key then
          if !o.hit then
            o.hit := true;
            o.value := st.tlb[i].value;
            o.tainted := st.tlb[i].tainted;
          elsif !LOWEST_WAY_SELECT then
            if o.value != st.tlb[i].value then
              o.value := VAL_MIXED;
            end;
            o.tainted := o.tainted | st.tlb[i].tainted;
          end;
        end;
      end;
      if o.hit then
        undefine o.hint_valid;
        undefine o.hint;
      else
        undefine o.value;
        undefine o.tainted;
        o.drain := false;
      end;
      n.sram := o;
    elsif o.kind = OP_FILL then
      n.tlb[o.way].valid := true;
      n.tlb[o.way].key := o.key;
      n.tlb[o.way].value := o.value;
      n.tlb[o.way].tainted := o.tainted;
      clear_op(n.sram);
    elsif o.kind = OP_SWEEP_READ then
      for i : way_t do
        o.mask[i] := st.tlb[i].valid & in_scope(st.cmd.all, st.cmd.key, st.tlb[i].key);
      end;
      n.sram := o;
    elsif o.kind = OP_SWEEP_WRITE then
      for i : way_t do
        if o.mask[i] then
          undefine n.tlb[i];
          n.tlb[i].valid := false;
        end;
      end;
      clear_op(n.sram);
      assert st.cmd.phase = C_WRITE_BUSY "sweep write-back without a sweep";
      n.cmd.phase := C_WAIT;
      n.cmd.window := false;
      undefine n.cmd.mask;
    else
      clear_op(n.sram);
    end;

    -- grant register to bank input register
    n.bank_in := st.grant;

    -- slot grant
    clear_op(o);
    if choice < PORTS then
      o.kind := OP_LOOKUP;
      o.port := choice;
      o.key := st.request[choice].key;
      o.drain := false;
      n.miss_credits := n.miss_credits - 1;
      n.rsp_credits_used[choice] := n.rsp_credits_used[choice] + 1;
      n.request[choice].state := R_PIPE;
    elsif choice < PORTS + WALKERS then
      target := choice - PORTS;
      n.walker[target].fill := false;
      if !(STALE_CHECK_AT_GRANT & st.walker[target].stale) then
        o.kind := OP_FILL;
        o.key := st.walker[target].key;
        o.value := st.walker[target].value;
        o.tainted := st.walker[target].tainted;
        if st.walker[target].hint_valid then
          o.way := st.walker[target].hint;
        else
          o.way := st.round_robin;
          if st.round_robin = WAYS - 1 then
            n.round_robin := 0;
          else
            n.round_robin := st.round_robin + 1;
          end;
        end;
      end;
    elsif choice = PORTS + WALKERS then
      if st.cmd.phase = C_SWEEP_READ then
        o.kind := OP_SWEEP_READ;
        n.cmd.phase := C_READ_BUSY;
      else
        o.kind := OP_SWEEP_WRITE;
        o.mask := st.cmd.mask;
        n.cmd.phase := C_WRITE_BUSY;
      end;
    end;
    n.grant := o;

    -- delayed walker write of the failing variant
    if st.alloc.valid then
      n.walker[st.alloc.walker] := st.alloc.entry;
      undefine n.alloc;
      n.alloc.valid := false;
    end;

    -- merge, walker registers written at the end of this cycle
    consumed := false;
    if st.merge.valid then
      k := st.merge.miss.key;
      found := false;
      for w : walker_t do
        if !found & st.walker[w].state != W_FREE & st.walker[w].key = k & !st.walker[w].stale then
          found := true;
          target := w;
        end;
      end;
      if found then
        n.walker[target].joined[st.merge.miss.port] := true;
        n.request[st.merge.miss.port].state := R_JOINED;
        consumed := true;
      else
        for w : walker_t do
          if !found & st.walker[w].state = W_FREE & !(st.alloc.valid & st.alloc.walker = w) then
            found := true;
            target := w;
          end;
        end;
        if found then
          assert !(exists w : walker_t do
              (st.walker[w].state != W_FREE & st.walker[w].key = k & !st.walker[w].stale)
              | (st.alloc.valid & st.alloc.entry.key = k & !st.alloc.entry.stale)
            end) "two walkers for one page";
          n.walker[target].state := W_WALK;
          n.walker[target].key := k;
          n.walker[target].stale := st.cmd.phase != C_IDLE & st.cmd.window & in_scope(st.cmd.all, st.cmd.key, k);
          n.walker[target].tainted := sweeping(st) & in_scope(st.cmd.all, st.cmd.key, k);
          n.walker[target].fill := false;
          n.walker[target].hint_valid := st.merge.miss.hint_valid;
          if st.merge.miss.hint_valid then
            n.walker[target].hint := st.merge.miss.hint;
          end;
          for p : port_t do
            n.walker[target].joined[p] := false;
          end;
          n.walker[target].joined[st.merge.miss.port] := true;
          n.request[st.merge.miss.port].state := R_JOINED;
          consumed := true;
          if !WALKER_WRITE_IN_MERGE_CYCLE then
            n.alloc.valid := true;
            n.alloc.walker := target;
            n.alloc.entry := n.walker[target];
            free_walker(n.walker[target]);
          end;
        end;
      end;
    end;

    -- miss queue to merge input register, miss credit returns here
    if (!st.merge.valid | consumed) then
      if st.missq.count > 0 then
        n.merge.valid := true;
        n.merge.miss := st.missq.slot[0];
        for i : 0..MISS_DEPTH-1 do
          if i < MISS_DEPTH-1 then
            n.missq.slot[i] := n.missq.slot[i+1];
          end;
        end;
        undefine n.missq.slot[MISS_DEPTH-1];
        n.missq.count := n.missq.count - 1;
        if n.missq.count < st.missq.count then
          n.miss_credits := n.miss_credits + 1;
        end;
      else
        undefine n.merge;
        n.merge.valid := false;
      end;
    end;

    -- walker release
    for w : walker_t do
      if n.walker[w].state = W_DONE & !n.walker[w].fill
         & forall p : port_t do !n.walker[w].joined[p] end then
        free_walker(n.walker[w]);
      end;
    end;

    -- command engine
    if st.cmd.phase = C_MARK then
      for w : walker_t do
        if st.walker[w].state != W_FREE & in_scope(st.cmd.all, st.cmd.key, st.walker[w].key) then
          n.walker[w].stale := true;
        end;
      end;
      if st.alloc.valid & in_scope(st.cmd.all, st.cmd.key, st.alloc.entry.key) then
        n.walker[st.alloc.walker].stale := true;
      end;
      n.cmd.window := true;
      n.cmd.phase := C_SWEEP_READ;
    end;

    if n.cmd.phase = C_WAIT & !n.cmd.drain_taken & !stale_walkers(n) then
      n.cmd.drain_taken := true;
      if n.grant.kind = OP_LOOKUP then n.grant.drain := true; end;
      if n.bank_in.kind = OP_LOOKUP then n.bank_in.drain := true; end;
      if n.sram.kind = OP_LOOKUP then n.sram.drain := true; end;
      if n.compare.kind = OP_LOOKUP then n.compare.drain := true; end;
      for p : port_t do
        if n.rx[p].valid then
          n.rx[p].data.drain := true;
        end;
        for i : 0..RSP_DEPTH-1 do
          if i < n.queue[p].count then
            n.queue[p].slot[i].drain := true;
          end;
        end;
      end;
    end;

    if st.cmd.phase = C_WAIT & st.cmd.drain_taken & !stale_walkers(st)
       & (!ACK_WAITS_FOR_DRAIN | !drain_pending(st)) then
      n.cmd.phase := C_ACK;
    end;

    st := n;
  end;
end;

-- properties

invariant "no entry in scope read before an acknowledged command"
  after_ack(st) -> forall i : way_t do !(st.tlb[i].valid & st.tlb[i].tainted) end;

invariant "no response in scope read before an acknowledged command is still queued"
  after_ack(st) ->
    forall p : port_t do
      !(st.rx[p].valid & st.rx[p].data.tainted)
      & forall i : 0..RSP_DEPTH-1 do !(i < st.queue[p].count & st.queue[p].slot[i].tainted) end
    end;

liveness "every request is answered and every command acknowledged"
  st.cmd.phase = C_IDLE & forall p : port_t do st.request[p].state = R_IDLE end;
