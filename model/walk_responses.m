const
  PORTS : 2;
  -- ready inputs and lookup outcomes of both ports in one cycle
  READY_SETS : 4;
  GRANT_SETS : 9;
  WALKERS : 2;
  PRT_DEPTH : 3;
  RSP_DEPTH : 2;
  RSP_CREDITS : 1;
  IDLE_CYCLES : 3;
  HELD_PORT : 0;
  HELD_PORT_LIMIT : 4;
  OTHER_PORT_LIMIT : 1;
  -- false for the released design, whose held port holds back the others
  HELD_PORT_STOPS : true;

  -- design rules, each false in one failing variant
  PARK_REGISTERS : true;
  IN_FLIGHT_MASK : true;
  PARKS_IN_FREE_PHASE : true;
  ROUND_ROBIN_WALKERS : true;
  MARK_RESPONSE_REGISTERS : true;
  LAST_SLOT_TO_WALK_RESPONSE : true;

type
  port_t : 0..PORTS-1;
  ready_t : 0..READY_SETS-1;
  grant_set_t : 0..GRANT_SETS-1;
  walker_t : 0..WALKERS-1;
  entry_t : 0..PRT_DEPTH-1;
  request_count_t : 0..HELD_PORT_LIMIT;
  lookup_t : enum { L_NONE, L_HIT, L_MISS };
  slot_t : enum { S_HIT, S_WALK };

  -- tainted: read before the command, known to the model only
  response_t : record
    valid : boolean;
    port : port_t;
    stale : boolean;
    tainted : boolean;
  end;

  prt_entry_t : record
    valid : boolean;
    walker : walker_t;
    port : port_t;
  end;

  merge_t : record
    valid : boolean;
    alloc : boolean;
    walker : walker_t;
    port : port_t;
  end;

  walker_state_t : enum { W_FREE, W_WALK, W_DONE };

  walker_entry_t : record
    state : walker_state_t;
    stale : boolean;
    count : 0..PRT_DEPTH+2;
    respond : boolean;
  end;

  rsp_port_t : record
    outstanding : request_count_t;
    rx : lookup_t;
    misses : request_count_t;
    count : 0..RSP_DEPTH;
    queue : array [0..RSP_DEPTH-1] of slot_t;
    held : 0..RSP_CREDITS;
    reserved : 0..2*RSP_DEPTH;
    credit_below : boolean;
    reserved_below : boolean;
    space : boolean;
    park : response_t;
  end;

  search_t : record
    load : boolean;
    valid : boolean;
    walker : walker_t;
    idle : 0..IDLE_CYCLES-1;
    match : array [entry_t] of boolean;
  end;

  command_phase_t : enum { C_IDLE, C_ACCEPT, C_MARK, C_FREE };

  state_t : record
    port : array [port_t] of rsp_port_t;
    held_for_good : boolean;
    merge : merge_t;
    insert : prt_entry_t;
    prt : array [entry_t] of prt_entry_t;
    walker : array [walker_t] of walker_entry_t;
    search : search_t;
    answered : boolean;
    hold : response_t;
    send : response_t;
    phase : command_phase_t;
  end;

var
  st : state_t;

-- functions

function limit(p : port_t) : request_count_t;
begin
  if p = HELD_PORT then
    return HELD_PORT_LIMIT;
  else
    return OTHER_PORT_LIMIT;
  end;
end;

function port_ready(ready : ready_t; p : port_t) : boolean;
var
  value : ready_t;
begin
  value := ready;
  for i : port_t do
    if i < p then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function port_grant(grants : grant_set_t; p : port_t) : lookup_t;
var
  value : grant_set_t;
begin
  value := grants;
  for i : port_t do
    if i < p then
      value := value / 3;
    end;
  end;
  if value % 3 = 1 then
    return L_HIT;
  elsif value % 3 = 2 then
    return L_MISS;
  else
    return L_NONE;
  end;
end;

function want(s : state_t; p : port_t) : boolean;
begin
  return s.send.valid & s.send.port = p;
end;

function port_credit(s : state_t; p : port_t) : boolean;
begin
  if LAST_SLOT_TO_WALK_RESPONSE then
    return s.port[p].credit_below & (s.port[p].reserved_below | !want(s, p));
  else
    return s.port[p].credit_below;
  end;
end;

-- one entry stays reserved for the insert register
function prt_space(s : state_t) : boolean;
var
  free : 0..PRT_DEPTH;
begin
  free := 0;
  for e : entry_t do
    if !s.prt[e].valid then
      free := free + 1;
    end;
  end;
  return (free >= 1 & !s.insert.valid) | free >= 2;
end;

function joinable(s : state_t; w : walker_t) : boolean;
begin
  return s.walker[w].state != W_FREE & !s.walker[w].stale;
end;

function free_walker_exists(s : state_t) : boolean;
begin
  return exists w : walker_t do s.walker[w].state = W_FREE end;
end;

-- a miss merges in the cycle after its compare unless the table or the walkers stall it
function merge_due(s : state_t) : boolean;
begin
  return !s.merge.valid & prt_space(s)
    & (exists p : port_t do s.port[p].misses > 0 end)
    & (free_walker_exists(s) | exists w : walker_t do joinable(s, w) end);
end;

function lowest_free_walker(s : state_t) : walker_t;
var
  found : boolean;
  choice : walker_t;
begin
  found := false;
  for w : walker_t do
    if !found & s.walker[w].state = W_FREE then
      found := true;
      choice := w;
    end;
  end;
  return choice;
end;

function window(s : state_t) : boolean;
begin
  return s.phase = C_MARK;
end;

function stale_busy(s : state_t) : boolean;
begin
  return (exists w : walker_t do s.walker[w].state != W_FREE & s.walker[w].stale end)
    | (s.hold.valid & s.hold.stale)
    | (s.send.valid & s.send.stale)
    | (PARKS_IN_FREE_PHASE & exists p : port_t do s.port[p].park.valid & s.port[p].park.stale end);
end;

-- round robin starts after the walker searched last
function next_walker(s : state_t) : walker_t;
var
  found : boolean;
  choice : walker_t;
  candidate : walker_t;
begin
  found := false;
  for i : walker_t do
    if ROUND_ROBIN_WALKERS then
      candidate := (s.search.walker + 1 + i) % WALKERS;
    else
      candidate := i;
    end;
    if !found & s.walker[candidate].respond then
      found := true;
      choice := candidate;
    end;
  end;
  return choice;
end;

function in_flight(s : state_t; p : port_t) : 0..PRT_DEPTH+HELD_PORT_LIMIT+8;
var
  total : 0..PRT_DEPTH+HELD_PORT_LIMIT+8;
begin
  total := s.port[p].count + s.port[p].misses;
  if s.port[p].rx != L_NONE then total := total + 1; end;
  if s.merge.valid & s.merge.port = p then total := total + 1; end;
  if s.insert.valid & s.insert.port = p then total := total + 1; end;
  for e : entry_t do
    if s.prt[e].valid & s.prt[e].port = p then total := total + 1; end;
  end;
  if s.hold.valid & s.hold.port = p then total := total + 1; end;
  if want(s, p) then total := total + 1; end;
  if s.port[p].park.valid then total := total + 1; end;
  return total;
end;

function table_requests(s : state_t; w : walker_t) : 0..PRT_DEPTH+2;
var
  total : 0..PRT_DEPTH+2;
begin
  total := 0;
  for e : entry_t do
    if s.prt[e].valid & s.prt[e].walker = w then total := total + 1; end;
  end;
  if s.insert.valid & s.insert.walker = w then total := total + 1; end;
  if s.answered & s.search.walker = w then total := total + 1; end;
  return total;
end;

function waiting_walk_response(s : state_t; p : port_t) : boolean;
begin
  return (s.merge.valid & s.merge.port = p)
    | (s.insert.valid & s.insert.port = p)
    | (exists e : entry_t do s.prt[e].valid & s.prt[e].port = p end)
    | (s.hold.valid & s.hold.port = p)
    | want(s, p)
    | s.port[p].park.valid;
end;

function stale_before_output(s : state_t) : boolean;
begin
  return (s.hold.valid & s.hold.tainted)
    | (s.send.valid & s.send.tainted)
    | (exists p : port_t do s.port[p].park.valid & s.port[p].park.tainted end)
    | (exists w : walker_t do s.walker[w].state != W_FREE & s.walker[w].stale end);
end;

procedure clear_response(var r : response_t);
begin
  undefine r;
  r.valid := false;
end;

procedure free_walker(var w : walker_entry_t);
begin
  undefine w;
  w.state := W_FREE;
  w.respond := false;
end;

procedure set_flags(var o : rsp_port_t);
begin
  o.credit_below := o.held < RSP_CREDITS & o.reserved < RSP_DEPTH;
  o.reserved_below := o.reserved < RSP_CREDITS;
  o.space := o.reserved < RSP_DEPTH;
end;

startstate "reset"
begin
  undefine st;
  for p : port_t do
    st.port[p].outstanding := 0;
    st.port[p].rx := L_NONE;
    st.port[p].misses := 0;
    st.port[p].count := 0;
    st.port[p].held := 0;
    st.port[p].reserved := 0;
    set_flags(st.port[p]);
    clear_response(st.port[p].park);
  end;
  st.held_for_good := false;
  st.merge.valid := false;
  st.insert.valid := false;
  for e : entry_t do
    st.prt[e].valid := false;
  end;
  for w : walker_t do
    free_walker(st.walker[w]);
  end;

  -- the pointer needs a reset value, so the first search starts at walker 0
  st.search.load := false;
  st.search.valid := false;
  st.search.walker := WALKERS - 1;
  st.search.idle := 0;
  for e : entry_t do
    st.search.match[e] := false;
  end;

  st.answered := false;
  clear_response(st.hold);
  clear_response(st.send);
  st.phase := C_IDLE;
end;

-- events between clock edges

-- a miss may join any walker, because pages are left out
ruleset p : port_t; w : walker_t do
  rule "merge joins a walker"
    st.port[p].misses > 0 & !st.merge.valid & prt_space(st) & joinable(st, w)
  ==>
  begin
    st.port[p].misses := st.port[p].misses - 1;
    st.merge.valid := true;
    st.merge.alloc := false;
    st.merge.walker := w;
    st.merge.port := p;
  end;
end;

ruleset p : port_t do
  rule "merge allocates a walker"
    st.port[p].misses > 0 & !st.merge.valid & prt_space(st) & free_walker_exists(st)
  ==>
  begin
    st.port[p].misses := st.port[p].misses - 1;
    st.merge.valid := true;
    st.merge.alloc := true;
    st.merge.walker := lowest_free_walker(st);
    st.merge.port := p;
  end;
end;

ruleset w : walker_t do
  rule "walk ends"
    st.walker[w].state = W_WALK
  ==>
  begin
    st.walker[w].state := W_DONE;
  end;
end;

rule "held port stops for good"
  HELD_PORT_STOPS & !st.held_for_good
==>
begin
  st.held_for_good := true;
end;

-- every walk response in existence was read before the command
rule "command handshake"
  st.phase = C_IDLE
==>
begin
  st.phase := C_ACCEPT;
  if st.hold.valid then
    st.hold.tainted := true;
  end;
  if st.send.valid then
    st.send.tainted := true;
  end;
  for p : port_t do
    if st.port[p].park.valid then
      st.port[p].park.tainted := true;
    end;
  end;
end;

-- clock edge, with the ready inputs and the lookups granted with their outcome
-- ready on an empty queue is left out, because it changes nothing

ruleset ready : ready_t; grants : grant_set_t do
  rule "clock"
    !(st.held_for_good & port_ready(ready, HELD_PORT))
    & (forall p : port_t do
         (!port_ready(ready, p) | st.port[p].count > 0)
         & (port_grant(grants, p) = L_NONE
            | (st.port[p].outstanding < limit(p) & port_credit(st, p)))
       end)
    & !merge_due(st)
  ==>
  var
    n : state_t;
    mark : boolean;
    found : boolean;
    selected : entry_t;
    found_port : port_t;
    park_load : boolean;
    send_load : boolean;
    hold_load : boolean;
    take : boolean;
    walk_in : array [port_t] of boolean;
    block_next : array [port_t] of boolean;
    respond_any : boolean;
    answer : boolean;
    joined : boolean;
    alloc : boolean;
    pending_next : boolean;
    written : boolean;
    grant : lookup_t;
    hit_q : boolean;
    miss_q : boolean;
    dequeue : boolean;
    dequeue_lookup : boolean;
    held_next : 0..RSP_CREDITS+1;
    reserved_next : 0..2*RSP_DEPTH+2;
  begin
    n := st;
    mark := st.phase = C_MARK;

    -- search result
    found := false;
    for e : entry_t do
      if !found & st.search.valid & st.search.match[e] then
        assert st.prt[e].valid & st.prt[e].walker = st.search.walker "search matched an entry of another walker";
        found := true;
        selected := e;
        found_port := st.prt[e].port;
      end;
    end;

    -- send register
    for p : port_t do
      walk_in[p] := want(st, p) & st.port[p].space;
    end;
    park_load := false;
    if PARK_REGISTERS then
      if st.send.valid & !st.port[st.send.port].space then
        assert !st.port[st.send.port].park.valid "a park never receives a response while full";
        n.port[st.send.port].park := st.send;
      end;
      for p : port_t do
        if !park_load & st.port[p].park.valid & st.port[p].space then
          park_load := true;
          n.send := st.port[p].park;
          clear_response(n.port[p].park);
        end;
      end;
      hold_load := !st.hold.valid | !park_load;
      if !park_load then
        if st.hold.valid then
          n.send := st.hold;
        else
          clear_response(n.send);
        end;
      end;
    else
      send_load := !st.send.valid | walk_in[st.send.port];
      hold_load := !st.hold.valid | send_load;
      if send_load then
        if st.hold.valid then
          n.send := st.hold;
        else
          clear_response(n.send);
        end;
      end;
    end;

    -- hold register
    take := found & hold_load;
    if hold_load then
      if take then
        n.hold.valid := true;
        n.hold.port := found_port;
        n.hold.stale := st.walker[st.search.walker].stale;
        n.hold.tainted := st.walker[st.search.walker].stale | st.phase = C_ACCEPT | mark;
        undefine n.prt[selected];
        n.prt[selected].valid := false;
      else
        clear_response(n.hold);
      end;
    end;

    -- a take in the mark cycle copies the walker's stale bit before the mark sets it, and a
    -- response taken earlier may have lost its walker already, so the mark covers these too
    if MARK_RESPONSE_REGISTERS & mark then
      if n.hold.valid then
        n.hold.stale := true;
      end;
      if n.send.valid then
        n.send.stale := true;
      end;
      for p : port_t do
        if n.port[p].park.valid then
          n.port[p].park.stale := true;
        end;
      end;
    end;

    -- search control, with a walker chosen only when one has responses
    respond_any := exists w : walker_t do st.walker[w].respond end;
    n.search.load := !st.search.load & !st.search.valid & respond_any;
    if !st.search.load & !st.search.valid & respond_any then
      n.search.walker := next_walker(st);
    end;
    if st.search.load then
      n.search.valid := true;
      n.search.idle := 0;
    elsif st.search.valid then
      if found then
        n.search.idle := 0;
      elsif st.search.idle = IDLE_CYCLES - 1 then
        n.search.valid := false;
        n.search.idle := 0;
      else
        n.search.idle := st.search.idle + 1;
      end;
    end;

    -- match registers, masked by the ports in flight in the next cycle
    for p : port_t do
      block_next[p] := IN_FLIGHT_MASK
        & ((take & found_port = p)
           | (st.hold.valid & st.hold.port = p)
           | st.port[p].park.valid
           | (want(st, p) & !st.port[p].space));
    end;
    for e : entry_t do
      n.search.match[e] := n.search.valid & st.prt[e].valid & st.prt[e].walker = st.search.walker
        & !(take & selected = e) & !block_next[st.prt[e].port];
    end;

    n.answered := take;

    -- walkers
    for w : walker_t do
      answer := st.answered & st.search.walker = w;
      joined := st.merge.valid & !st.merge.alloc & st.merge.walker = w;
      alloc := st.merge.valid & st.merge.alloc & st.merge.walker = w;
      if alloc then
        n.walker[w].state := W_WALK;
        n.walker[w].stale := window(st);
        n.walker[w].count := 1;
        n.walker[w].respond := false;
      elsif st.walker[w].state != W_FREE then
        if answer then
          pending_next := st.walker[w].count > 1;
        else
          pending_next := st.walker[w].count != 0;
        end;
        n.walker[w].respond := st.walker[w].state = W_DONE & pending_next;
        if joined & !answer then
          n.walker[w].count := st.walker[w].count + 1;
        elsif answer & !joined then
          assert st.walker[w].count > 0 "answer to a walker with no request";
          n.walker[w].count := st.walker[w].count - 1;
        end;
        if mark then
          n.walker[w].stale := true;
        end;
        if st.walker[w].state = W_DONE & st.walker[w].count = 0 & !joined then
          free_walker(n.walker[w]);
        end;
      else
        assert !answer "answer to a free walker";
      end;
    end;

    -- insert register, then the lowest free entry
    if st.insert.valid then
      written := false;
      for e : entry_t do
        if !written & !st.prt[e].valid then
          written := true;
          n.prt[e] := st.insert;
        end;
      end;
      assert written "pending request table overflow";
    end;
    undefine n.insert;
    n.insert.valid := st.merge.valid;
    if st.merge.valid then
      n.insert.walker := st.merge.walker;
      n.insert.port := st.merge.port;
    end;
    undefine n.merge;
    n.merge.valid := false;

    -- response ports
    for p : port_t do
      grant := port_grant(grants, p);
      hit_q := st.port[p].rx = L_HIT;
      miss_q := st.port[p].rx = L_MISS;
      dequeue := st.port[p].count > 0 & port_ready(ready, p);
      dequeue_lookup := dequeue & st.port[p].queue[0] = S_HIT;

      if grant != L_NONE then
        n.port[p].outstanding := n.port[p].outstanding + 1;
      end;
      if dequeue then
        assert st.port[p].outstanding > 0 "response without a request";
        n.port[p].outstanding := n.port[p].outstanding - 1;
        undefine n.port[p].queue;
        for i : 0..RSP_DEPTH-2 do
          if i + 1 < st.port[p].count then
            n.port[p].queue[i] := st.port[p].queue[i+1];
          end;
        end;
        n.port[p].count := st.port[p].count - 1;
      end;
      if hit_q then
        assert n.port[p].count < RSP_DEPTH "no response queue overflows";
        n.port[p].queue[n.port[p].count] := S_HIT;
        n.port[p].count := n.port[p].count + 1;
      end;
      if walk_in[p] then
        assert n.port[p].count < RSP_DEPTH "no response queue overflows";
        n.port[p].queue[n.port[p].count] := S_WALK;
        n.port[p].count := n.port[p].count + 1;
      end;

      -- counters and their flags, registered from the next values
      held_next := st.port[p].held;
      reserved_next := st.port[p].reserved;
      if grant != L_NONE then
        held_next := held_next + 1;
        reserved_next := reserved_next + 1;
      end;
      if walk_in[p] then
        reserved_next := reserved_next + 1;
      end;
      if miss_q then
        held_next := held_next - 1;
        reserved_next := reserved_next - 1;
      end;
      if dequeue_lookup then
        held_next := held_next - 1;
      end;
      if dequeue then
        reserved_next := reserved_next - 1;
      end;
      n.port[p].held := held_next;
      n.port[p].reserved := reserved_next;
      set_flags(n.port[p]);

      -- compare result, a miss returns its credit from there
      n.port[p].rx := grant;
      if miss_q then
        n.port[p].misses := n.port[p].misses + 1;
      end;
    end;

    -- command phases
    if st.phase = C_ACCEPT then
      n.phase := C_MARK;
    elsif st.phase = C_MARK then
      n.phase := C_FREE;
    elsif st.phase = C_FREE & !stale_busy(st) then
      -- the drain is left out. It takes every response queued at this point before the
      -- acknowledge, so only responses outside the queues are checked here.
      assert !stale_before_output(st) "no acknowledge while a stale response is before its queue output";
      n.phase := C_IDLE;
    end;

    st := n;
  end;
end;

-- properties

invariant "no response is lost or duplicated"
  forall p : port_t do st.port[p].outstanding = in_flight(st, p) end;

invariant "join count matches the pending request table"
  forall w : walker_t do
    st.walker[w].state = W_FREE | st.walker[w].count = table_requests(st, w)
  end;

liveness "with the held port stopped, every walk response of the other ports reaches its queue"
  !st.held_for_good
  | forall p : port_t do p = HELD_PORT | !waiting_walk_response(st, p) end;

liveness "every request is answered and every command acknowledged"
  st.held_for_good
  | (st.phase = C_IDLE & forall p : port_t do st.port[p].outstanding = 0 end);
