const
  PORTS : 2;
  VMIDS : 2;
  PAGES : 2;
  WALKERS : 2;
  TLB_WAYS : 2;
  WC_WAYS : 1;
  POOL : 3;
  COMMANDS : 1;
  CHANGES : 1;

  -- design rules, each false in one failing variant
  ACK_WAITS_FOR_STALE : true;
  DRAIN_AFTER_STALE : true;
  LOWEST_WAY_SELECT : true;
  NO_JOIN_AFTER_FAULT : true;
  STALE_CHECK_AT_GRANT : true;

type
  port_t : scalarset(PORTS);
  vmid_t : 0..VMIDS-1;
  page_t : 0..PAGES-1;
  walker_t : scalarset(WALKERS);
  tlb_way_t : 0..TLB_WAYS-1;
  wc_way_t : 0..WC_WAYS-1;

  -- tables 0 to POOL-1 belong to VMID 0, the last two are the fixed tables of VMID 1
  pool_t : 0..POOL-1;
  table_t : 0..POOL+1;

  pte_t : enum { PTE_INVALID, PTE_A, PTE_B };
  version_t : enum { VER_A, VER_B, VER_MIXED };

  translation_t : record
    fault : boolean;
    owner : vmid_t;
    page : page_t;
    version : version_t;
  end;

  table_state_t : enum { T_FREE, T_ROOT, T_LEAF, T_UNLINKED, T_DRAINING };

  table_entry_t : record
    state : table_state_t;
    ptr_valid : boolean;
    ptr : pool_t;
    leaf : array [page_t] of pte_t;
  end;

  tlb_entry_t : record
    valid : boolean;
    vmid : vmid_t;
    page : page_t;
    data : translation_t;
    tainted : boolean;
  end;

  wc_entry_t : record
    valid : boolean;
    vmid : vmid_t;
    table : table_t;
    tainted : boolean;
  end;

  walker_state_t : enum { W_FREE, W_LEVEL1, W_LEVEL2, W_DONE };

  walker_entry_t : record
    state : walker_state_t;
    vmid : vmid_t;
    page : page_t;
    result : translation_t;
    tainted : boolean;
    stale : boolean;
    superseded : boolean;
    tlb_fill : boolean;
    joined : array [port_t] of boolean;
  end;

  read_entry_t : record
    valid : boolean;
    table : table_t;
  end;

  request_state_t : enum { R_IDLE, R_MISS, R_JOINED, R_ANSWERED };

  request_entry_t : record
    state : request_state_t;
    vmid : vmid_t;
    page : page_t;
    walker : walker_t;
    after_ack : boolean;
    late : boolean;
  end;

  response_entry_t : record
    valid : boolean;
    data : translation_t;
    tainted : boolean;
    drain : boolean;
  end;

  command_kind_t : enum { INV_ALL, INV_VMID, INV_VA, REBIND };
  command_phase_t : enum { C_IDLE, C_SWEEP, C_WAIT };

  command_entry_t : record
    phase : command_phase_t;
    kind : command_kind_t;
    vmid : vmid_t;
    page : page_t;
    tlb_swept : boolean;
    wc_swept : boolean;
    drain_taken : boolean;
    acked : boolean;
  end;

var
  mem : array [pool_t] of table_entry_t;
  base0 : pool_t;
  tlb : array [tlb_way_t] of tlb_entry_t;
  wc : array [wc_way_t] of wc_entry_t;
  walker : array [walker_t] of walker_entry_t;
  axi : array [walker_t] of read_entry_t;
  request : array [port_t] of request_entry_t;
  response : array [port_t] of response_entry_t;
  cmd : command_entry_t;
  commands_left : 0..COMMANDS;
  changes_left : 0..CHANGES;

-- page table reads

function root_of(v : vmid_t) : table_t;
begin
  if v = 0 then
    return base0;
  else
    return POOL;
  end;
end;

function pte_version(pte : pte_t) : version_t;
begin
  if pte = PTE_A then
    return VER_A;
  else
    return VER_B;
  end;
end;

procedure check_not_released(t : table_t);
begin
  if t < POOL then
    assert mem[t].state != T_FREE "walk read a table page released by an acknowledge";
  end;
end;

-- command scope

function walker_in_scope(v : vmid_t) : boolean;
begin
  return cmd.kind = INV_ALL | cmd.vmid = v;
end;

function page_in_scope(v : vmid_t; p : page_t) : boolean;
begin
  if cmd.kind = INV_ALL then
    return true;
  elsif cmd.kind = INV_VA then
    return cmd.vmid = v & cmd.page = p;
  else
    return cmd.vmid = v;
  end;
end;

function wc_in_scope(v : vmid_t) : boolean;
begin
  return cmd.kind = INV_ALL | cmd.vmid = v;
end;

function window_open() : boolean;
begin
  return cmd.phase = C_SWEEP;
end;

function after_ack() : boolean;
begin
  return cmd.acked & cmd.phase = C_IDLE;
end;

-- held translations

function held_translation(v : vmid_t; p : page_t; t : translation_t) : boolean;
begin
  if t.fault then
    return v = 0;
  end;
  return t.owner = v & t.page = p & t.version != VER_MIXED;
end;

procedure supersede_faults(p : page_t; whole_vmid : boolean);
begin
  for w : walker_t do
    if walker[w].state = W_DONE & walker[w].vmid = 0 & walker[w].result.fault
       & (whole_vmid | walker[w].page = p) then
      walker[w].superseded := true;
    end;
  end;
end;

-- responses

procedure send_response(p : port_t; data : translation_t; tainted : boolean);
begin
  assert !response[p].valid "response queue overflow";
  assert held_translation(request[p].vmid, request[p].page, data)
    "response carries a translation the page table never held";
  if request[p].after_ack & tainted then
    error "request accepted after the acknowledge received a translation read before the command";
  end;
  response[p].valid := true;
  response[p].data := data;
  response[p].tainted := tainted;
  response[p].drain := false;
  request[p].state := R_ANSWERED;
  undefine request[p].walker;
end;

-- walker release

procedure free_walker(w : walker_t);
begin
  undefine walker[w];
  walker[w].state := W_FREE;
end;

procedure release_if_done(w : walker_t);
begin
  if walker[w].state = W_DONE & !walker[w].tlb_fill
     & forall p : port_t do !walker[w].joined[p] end then
    free_walker(w);
  end;
end;

procedure finish_walk(w : walker_t; data : translation_t);
begin
  walker[w].state := W_DONE;
  walker[w].result := data;
  walker[w].tlb_fill := !data.fault & (STALE_CHECK_AT_GRANT | !walker[w].stale);
end;

startstate "reset"
begin
  undefine mem;
  for t : pool_t do
    mem[t].state := T_FREE;
  end;
  mem[0].state := T_ROOT;
  mem[0].ptr_valid := true;
  mem[0].ptr := 1;
  mem[1].state := T_LEAF;
  mem[1].ptr_valid := false;
  mem[1].leaf[0] := PTE_A;
  mem[1].leaf[1] := PTE_INVALID;
  base0 := 0;

  undefine tlb;
  for i : tlb_way_t do
    tlb[i].valid := false;
  end;
  undefine wc;
  for i : wc_way_t do
    wc[i].valid := false;
  end;
  for w : walker_t do
    free_walker(w);
  end;
  undefine axi;
  for w : walker_t do
    axi[w].valid := false;
  end;
  undefine request;
  undefine response;
  for p : port_t do
    request[p].state := R_IDLE;
    response[p].valid := false;
  end;
  undefine cmd;
  cmd.phase := C_IDLE;
  cmd.acked := false;
  commands_left := COMMANDS;
  changes_left := CHANGES;
end;

-- request ports

ruleset p : port_t; v : vmid_t; pg : page_t do
  rule "request accepted and looked up"
    request[p].state = R_IDLE & !response[p].valid & (v = 1 -> pg = 0)
  ==>
  var
    hit : boolean;
    data : translation_t;
    tainted : boolean;
  begin
    request[p].vmid := v;
    request[p].page := pg;
    request[p].after_ack := after_ack();
    request[p].late := exists w : walker_t do
        walker[w].state = W_DONE & walker[w].superseded & walker[w].vmid = v & walker[w].page = pg
      end;

    hit := false;
    for i : tlb_way_t do
      if tlb[i].valid & tlb[i].vmid = request[p].vmid & tlb[i].page = request[p].page then
        if !hit then
          hit := true;
          data := tlb[i].data;
          tainted := tlb[i].tainted;
        elsif !LOWEST_WAY_SELECT then
          if data.version != tlb[i].data.version then
            data.version := VER_MIXED;
          end;
          tainted := tainted | tlb[i].tainted;
        end;
      end;
    end;
    if hit then
      send_response(p, data, tainted);
    else
      request[p].state := R_MISS;
    end;
  end;
end;

-- merge

ruleset p : port_t do
  rule "merge miss"
    request[p].state = R_MISS
  ==>
  var
    found : boolean;
    target : walker_t;
    v : vmid_t;
    pg : page_t;
    root : table_t;
  begin
    v := request[p].vmid;
    pg := request[p].page;
    found := false;
    for w : walker_t do
      if !found & walker[w].state != W_FREE & walker[w].vmid = v & walker[w].page = pg
         & !walker[w].stale
         & !(NO_JOIN_AFTER_FAULT & walker[w].state = W_DONE & walker[w].result.fault) then
        found := true;
        target := w;
      end;
    end;

    if found then
      assert !(request[p].late & walker[target].superseded)
        "request accepted after its PTE was made valid joined a walk that had ended in a fault";
      walker[target].joined[p] := true;
      request[p].state := R_JOINED;
      request[p].walker := target;
    else
      for w : walker_t do
        if !found & walker[w].state = W_FREE then
          found := true;
          target := w;
        end;
      end;
      if found then
        walker[target].vmid := v;
        walker[target].page := pg;
        walker[target].tainted := false;
        walker[target].stale := window_open() & walker_in_scope(v);
        walker[target].superseded := false;
        walker[target].tlb_fill := false;
        for q : port_t do
          walker[target].joined[q] := false;
        end;
        walker[target].joined[p] := true;
        request[p].state := R_JOINED;
        request[p].walker := target;

        -- base read and walk cache probe
        root := root_of(v);
        check_not_released(root);
        axi[target].valid := true;
        walker[target].state := W_LEVEL1;
        axi[target].table := root;
        for i : wc_way_t do
          if walker[target].state = W_LEVEL1 & wc[i].valid & wc[i].vmid = v then
            walker[target].state := W_LEVEL2;
            axi[target].table := wc[i].table;
            walker[target].tainted := wc[i].tainted;
          end;
        end;
      end;
    end;
  end;
end;

-- table reads return in any order

ruleset w : walker_t do
  rule "read return"
    axi[w].valid
  ==>
  var
    t : table_t;
    next : table_t;
    data : translation_t;
    pte : pte_t;
  begin
    t := axi[w].table;
    axi[w].valid := false;
    undefine axi[w].table;
    assert walker[w].state = W_LEVEL1 | walker[w].state = W_LEVEL2 "read data for a walker that is not waiting";
    check_not_released(t);

    if walker[w].state = W_LEVEL1 then
      if t = POOL | mem[t].ptr_valid then
        if t = POOL then
          next := POOL + 1;
        else
          next := mem[t].ptr;
        end;
        if !walker[w].stale then
          wc[0].valid := true;
          wc[0].vmid := walker[w].vmid;
          wc[0].table := next;
          wc[0].tainted := walker[w].tainted;
        end;
        walker[w].state := W_LEVEL2;
        axi[w].valid := true;
        axi[w].table := next;
      else
        data.fault := true;
        undefine data.owner;
        undefine data.page;
        undefine data.version;
        finish_walk(w, data);
      end;
    else
      if t = POOL + 1 then
        pte := PTE_A;
        data.owner := 1;
      else
        pte := mem[t].leaf[walker[w].page];
        data.owner := 0;
      end;
      if pte = PTE_INVALID then
        data.fault := true;
        undefine data.owner;
        undefine data.page;
        undefine data.version;
      else
        data.fault := false;
        data.page := walker[w].page;
        data.version := pte_version(pte);
      end;
      finish_walk(w, data);
    end;
  end;
end;

-- fills, checked for staleness at the slot grant

-- first invalid way, else any way
ruleset w : walker_t; i : tlb_way_t do
  rule "tlb fill grant"
    walker[w].state = W_DONE & walker[w].tlb_fill
    & ((exists j : tlb_way_t do !tlb[j].valid end)
       -> (!tlb[i].valid & forall j : tlb_way_t do j < i -> tlb[j].valid end))
  ==>
  begin
    walker[w].tlb_fill := false;
    if !(STALE_CHECK_AT_GRANT & walker[w].stale) then
      tlb[i].valid := true;
      tlb[i].vmid := walker[w].vmid;
      tlb[i].page := walker[w].page;
      tlb[i].data := walker[w].result;
      tlb[i].tainted := walker[w].tainted;
    end;
    release_if_done(w);
  end;
end;

-- walk responses

ruleset w : walker_t; p : port_t do
  rule "walk response"
    walker[w].state = W_DONE & walker[w].joined[p] & !response[p].valid
  ==>
  begin
    assert request[p].state = R_JOINED & request[p].walker = w "walk response for a request that is not waiting";
    walker[w].joined[p] := false;
    send_response(p, walker[w].result, walker[w].tainted);
    release_if_done(w);
  end;
end;

ruleset p : port_t do
  rule "response leaves port"
    response[p].valid
  ==>
  begin
    assert request[p].state = R_ANSWERED "response without a request";
    undefine response[p];
    response[p].valid := false;
    undefine request[p];
    request[p].state := R_IDLE;
  end;
end;

-- page table changes by the driver

ruleset pg : page_t; e : pte_t do
  rule "driver writes pte"
    changes_left > 0 & mem[base0].ptr_valid & mem[mem[base0].ptr].leaf[pg] != e
    & (pg = 0 -> e != PTE_INVALID) & (pg = 1 -> e != PTE_B)
  ==>
  var
    leaf : pool_t;
  begin
    changes_left := changes_left - 1;
    leaf := mem[base0].ptr;
    if mem[leaf].leaf[pg] = PTE_INVALID then
      supersede_faults(pg, false);
    end;
    mem[leaf].leaf[pg] := e;
  end;
end;

ruleset t : pool_t do
  rule "driver links new leaf table"
    changes_left > 0 & mem[t].state = T_FREE
    & forall u : pool_t do u < t -> mem[u].state != T_FREE end
  ==>
  begin
    changes_left := changes_left - 1;
    if mem[base0].ptr_valid then
      mem[mem[base0].ptr].state := T_UNLINKED;
    end;
    supersede_faults(0, true);
    mem[t].state := T_LEAF;
    mem[t].ptr_valid := false;
    mem[t].leaf[0] := PTE_A;
    mem[t].leaf[1] := PTE_A;
    mem[base0].ptr_valid := true;
    mem[base0].ptr := t;
  end;
end;

-- command engine

procedure accept_command(kind : command_kind_t; v : vmid_t; pg : page_t);
begin
  commands_left := commands_left - 1;
  cmd.phase := C_SWEEP;
  cmd.kind := kind;
  cmd.vmid := v;
  cmd.page := pg;
  cmd.tlb_swept := false;
  cmd.wc_swept := false;
  cmd.drain_taken := false;

  -- mark what was read before this command, in scope only
  for i : tlb_way_t do
    if tlb[i].valid then
      tlb[i].tainted := page_in_scope(tlb[i].vmid, tlb[i].page);
    end;
  end;
  for i : wc_way_t do
    if wc[i].valid then
      wc[i].tainted := wc_in_scope(wc[i].vmid);
    end;
  end;
  for w : walker_t do
    if walker[w].state != W_FREE then
      walker[w].tainted := walker_in_scope(walker[w].vmid);
      walker[w].stale := walker_in_scope(walker[w].vmid);
    end;
  end;
  for p : port_t do
    if response[p].valid then
      response[p].tainted := page_in_scope(request[p].vmid, request[p].page);
    end;
    if request[p].state != R_IDLE then
      request[p].after_ack := false;
    end;
  end;

  -- unlinked tables wait for this acknowledge
  if kind = INV_ALL | v = 0 then
    for t : pool_t do
      if mem[t].state = T_UNLINKED then
        mem[t].state := T_DRAINING;
      end;
    end;
  end;
end;

ruleset kind : command_kind_t; v : vmid_t; pg : page_t do
  rule "command accepted"
    cmd.phase = C_IDLE & commands_left > 0 & kind != REBIND
    & (kind = INV_VA -> v = 0) & (kind != INV_VA -> pg = 0) & (kind = INV_ALL -> v = 0)
  ==>
  begin
    accept_command(kind, v, pg);
  end;
end;

ruleset t : pool_t do
  rule "rebind accepted"
    cmd.phase = C_IDLE & commands_left > 0 & mem[t].state = T_FREE
    & forall u : pool_t do u < t -> mem[u].state != T_FREE end
  ==>
  var
    old : pool_t;
  begin
    old := base0;
    mem[t].state := T_ROOT;
    mem[t].ptr_valid := mem[old].ptr_valid;
    if mem[old].ptr_valid then
      mem[t].ptr := mem[old].ptr;
    end;
    mem[old].state := T_UNLINKED;
    base0 := t;
    accept_command(REBIND, 0, 0);
  end;
end;

function stale_walkers() : boolean;
begin
  return exists w : walker_t do walker[w].state != W_FREE & walker[w].stale end;
end;

procedure take_drain_snapshot();
begin
  for p : port_t do
    if response[p].valid then
      response[p].drain := true;
    end;
  end;
  cmd.drain_taken := true;
end;

procedure end_sweep_step();
begin
  if cmd.tlb_swept & cmd.wc_swept then
    cmd.phase := C_WAIT;
    if !DRAIN_AFTER_STALE | !ACK_WAITS_FOR_STALE then
      take_drain_snapshot();
    end;
  end;
end;

rule "tlb sweep"
  cmd.phase = C_SWEEP & !cmd.tlb_swept
==>
begin
  for i : tlb_way_t do
    if tlb[i].valid & page_in_scope(tlb[i].vmid, tlb[i].page) then
      undefine tlb[i];
      tlb[i].valid := false;
    end;
  end;
  cmd.tlb_swept := true;
  end_sweep_step();
end;

rule "walk cache sweep"
  cmd.phase = C_SWEEP & !cmd.wc_swept
==>
begin
  for i : wc_way_t do
    if wc[i].valid & wc_in_scope(wc[i].vmid) then
      undefine wc[i];
      wc[i].valid := false;
    end;
  end;
  cmd.wc_swept := true;
  end_sweep_step();
end;


rule "drain snapshot"
  cmd.phase = C_WAIT & !cmd.drain_taken & !stale_walkers()
==>
begin
  take_drain_snapshot();
end;

rule "acknowledge"
  cmd.phase = C_WAIT & cmd.drain_taken
  & (!ACK_WAITS_FOR_STALE | !stale_walkers())
  & forall p : port_t do !(response[p].valid & response[p].drain) end
==>
begin
  cmd.phase := C_IDLE;
  cmd.acked := true;
  for t : pool_t do
    if mem[t].state = T_DRAINING then
      undefine mem[t];
      mem[t].state := T_FREE;
    end;
  end;

  -- keep taint only in scope, so the checks below need no scope
  for i : tlb_way_t do
    if tlb[i].valid then
      tlb[i].tainted := tlb[i].tainted & page_in_scope(tlb[i].vmid, tlb[i].page);
    end;
  end;
  for i : wc_way_t do
    if wc[i].valid then
      wc[i].tainted := wc[i].tainted & wc_in_scope(wc[i].vmid);
    end;
  end;
  for w : walker_t do
    if walker[w].state != W_FREE then
      walker[w].tainted := walker[w].tainted & page_in_scope(walker[w].vmid, walker[w].page);
    end;
  end;
  for p : port_t do
    if response[p].valid then
      response[p].tainted := response[p].tainted & page_in_scope(request[p].vmid, request[p].page);
    end;
  end;
  undefine cmd.kind;
  undefine cmd.vmid;
  undefine cmd.page;
  undefine cmd.tlb_swept;
  undefine cmd.wc_swept;
  undefine cmd.drain_taken;
end;

-- properties

invariant "no entry in scope read before an acknowledged command"
  after_ack() ->
    (forall i : tlb_way_t do !(tlb[i].valid & tlb[i].tainted) end
     & forall i : wc_way_t do !(wc[i].valid & wc[i].tainted) end);

invariant "no response in scope read before an acknowledged command is still queued"
  after_ack() ->
    forall p : port_t do !(response[p].valid & response[p].tainted) end;

liveness "every request is answered and every command acknowledged"
  cmd.phase = C_IDLE & forall p : port_t do request[p].state = R_IDLE end;
