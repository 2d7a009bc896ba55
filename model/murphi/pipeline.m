-- Directory slice pipeline model

const
  TILE_COUNT: 2;
  LINE_COUNT: 2;
  SET_COUNT: 1;
  WAY_COUNT: 1;
  PTT_ENTRIES: 2;
  ORDER_SLOTS: 1;
  INV_DEPTH: 2;
  RSP_DEPTH: 3;
  REQUEST_BUDGET: 3;

type
  Tile: scalarset(TILE_COUNT);
  Line: 0..LINE_COUNT-1;
  SetIndex: 0..SET_COUNT-1;
  Way: 0..WAY_COUNT-1;
  PttIndex: 0..PTT_ENTRIES-1;
  TileSet: array[Tile] of boolean;

  -- PUTM takes the same actions as PUTS
  Opcode: enum {GETS, GETX, PUTS};
  Code: enum {GRANT_S, GRANT_X, PUT_ACK, RETRY};
  DirState: enum {DIR_I, DIR_S, DIR_M, DIR_BG, DIR_BE};
  OpKind: enum {BUBBLE, REQUEST, PASS};
  Phase: enum {WAITING, RESPONDING, READY, PASSING};

  Entry: record
    state: DirState;
    line: Line;
    sharers: TileSet;
    ptt: PttIndex;
  end;
  SetEntries: array[Way] of Entry;

  Result: record
    immediate: boolean;
    response: Code;
    allocated: boolean;
    ptt: PttIndex;
    writes: boolean;
    way: Way;
    entry: Entry;
    invalidates: boolean;
    order: boolean;
    deferred: boolean;
    final_state: DirState;
    final_sharers: TileSet;
  end;

  Op: record
    kind: OpKind;
    op: Opcode;
    tile: Tile;
    line: Line;
    set: SetIndex;
    ptt: PttIndex;
    read: SetEntries;
    result: Result;
  end;

  Pending: record
    busy: boolean;
    live: boolean;
    phase: Phase;
    set: SetIndex;
    way: Way;
    order: boolean;
    deferred: boolean;
    final_state: DirState;
    final_sharers: TileSet;
  end;

  Occupancy: array[PttIndex] of boolean;

var
  -- pipeline registers
  is_op: Op;
  tc_op: Op;
  up_op: Op;
  wb_op: Op;
  out_op: Op;
  ret_op: Op;

  directory: array[SetIndex] of SetEntries;
  victim: Way;
  ptt: array[PttIndex] of Pending;
  reserved: Occupancy;
  inv_count: 0..INV_DEPTH;
  rsp_count: 0..RSP_DEPTH;
  free_slots: 0..ORDER_SLOTS;
  closing: boolean;
  budget: 0..REQUEST_BUDGET;

  -- one-at-a-time reference, updated as each op leaves UP
  ref_directory: array[SetIndex] of SetEntries;
  ref_victim: Way;
  ref_busy: Occupancy;
  ref_open: 0..ORDER_SLOTS;

-- Helpers

function set_of(l: Line): SetIndex;
begin
  return l % SET_COUNT;
end;

function busy_state(s: DirState): boolean;
begin
  return s = DIR_BG | s = DIR_BE;
end;

procedure clear_entry(var e: Entry);
begin
  e.state := DIR_I;
  undefine e.line;
  for t: Tile do e.sharers[t] := false; endfor;
  undefine e.ptt;
end;

procedure clear_op(var o: Op);
begin
  o.kind := BUBBLE;
  undefine o.op;
  undefine o.tile;
  undefine o.line;
  undefine o.set;
  undefine o.ptt;
  undefine o.read;
  undefine o.result;
end;

procedure clear_result(var r: Result);
begin
  undefine r;
  r.immediate := false;
  r.allocated := false;
  r.writes := false;
  r.invalidates := false;
  r.order := false;
  r.deferred := false;
end;

-- Directory decision for one request on one set

procedure take(var entries: SetEntries; var occupied: Occupancy; var r: Result;
               p: PttIndex; w: Way; l: Line; state: DirState);
begin
  occupied[p] := true;
  r.allocated := true;
  r.ptt := p;
  entries[w].state := state;
  entries[w].line := l;
  entries[w].ptt := p;
  r.writes := true;
  r.way := w;
end;

procedure reply(var r: Result; code: Code);
begin
  r.immediate := true;
  r.response := code;
end;

procedure defer(var r: Result; code: Code; final: DirState);
begin
  r.deferred := true;
  r.response := code;
  r.final_state := final;
end;

procedure decide(var entries: SetEntries; var vic: Way; var occupied: Occupancy;
                 slot_free: boolean; t: Tile; l: Line; op: Opcode; var r: Result);
var hit: boolean;
    w: Way;
    free_way: boolean;
    f: Way;
    ptt_free: boolean;
    p: PttIndex;
    others: boolean;
    has_be: boolean;
    candidate: boolean;
    v: Way;
begin
  clear_result(r);

  -- tag compare and free way
  hit := false;
  free_way := false;
  for x: Way do
    if entries[x].state != DIR_I & !hit then
      if entries[x].line = l then
        hit := true;
        w := x;
      endif;
    endif;
    if entries[x].state = DIR_I & !free_way then
      free_way := true;
      f := x;
    endif;
  endfor;

  -- lowest free PTT entry
  ptt_free := false;
  for q: PttIndex do
    if !ptt_free & !occupied[q] then
      ptt_free := true;
      p := q;
    endif;
  endfor;

  if hit & busy_state(entries[w].state) then
    reply(r, RETRY);
    return;
  endif;

  -- miss
  if !hit then
    if op = PUTS then
      reply(r, PUT_ACK);
      return;
    endif;
    if free_way then
      if !ptt_free | !slot_free then
        reply(r, RETRY);
        return;
      endif;
      take(entries, occupied, r, p, f, l, DIR_BG);
      for x: Tile do entries[f].sharers[x] := false; endfor;
      r.order := true;
      for x: Tile do r.final_sharers[x] := (x = t); endfor;
      if op = GETS then
        defer(r, GRANT_S, DIR_S);
      else
        defer(r, GRANT_X, DIR_M);
      endif;
      r.entry := entries[f];
      return;
    endif;

    -- full set: retry, evict one victim unless one is already leaving
    reply(r, RETRY);
    has_be := false;
    for x: Way do
      if entries[x].state = DIR_BE then has_be := true; endif;
    endfor;
    if has_be | !ptt_free then return; endif;
    candidate := false;
    for k := 0 to WAY_COUNT-1 do
      if !candidate & !busy_state(entries[(vic + k) % WAY_COUNT].state) then
        candidate := true;
        v := (vic + k) % WAY_COUNT;
      endif;
    endfor;
    if !candidate then return; endif;
    if entries[v].state = DIR_M & !slot_free then return; endif;
    vic := (v + 1) % WAY_COUNT;
    r.invalidates := true;
    r.order := entries[v].state = DIR_M;
    r.final_state := DIR_I;
    for x: Tile do r.final_sharers[x] := false; endfor;
    take(entries, occupied, r, p, v, entries[v].line, DIR_BE);
    r.entry := entries[v];
    return;
  endif;

  -- hit in S or M
  others := false;
  for x: Tile do
    if x != t & entries[w].sharers[x] then others := true; endif;
  endfor;

  if entries[w].state = DIR_M then
    if entries[w].sharers[t] then
      if op = PUTS then
        if !ptt_free | !slot_free then
          reply(r, RETRY);
          return;
        endif;
        take(entries, occupied, r, p, w, l, DIR_BE);
        r.order := true;
        for x: Tile do r.final_sharers[x] := false; endfor;
        defer(r, PUT_ACK, DIR_I);
        r.entry := entries[w];
      else
        reply(r, GRANT_X);
      endif;
      return;
    endif;
    if op = PUTS then
      reply(r, PUT_ACK);
      return;
    endif;
    if !ptt_free | !slot_free then
      reply(r, RETRY);
      return;
    endif;

    -- recall
    reply(r, RETRY);
    take(entries, occupied, r, p, w, l, DIR_BE);
    r.invalidates := true;
    r.order := true;
    r.final_state := DIR_I;
    for x: Tile do r.final_sharers[x] := false; endfor;
    r.entry := entries[w];
    return;
  endif;

  -- entry in S
  switch op
  case GETS:
    if !ptt_free | !slot_free then
      reply(r, RETRY);
      return;
    endif;
    r.final_sharers := entries[w].sharers;
    r.final_sharers[t] := true;
    take(entries, occupied, r, p, w, l, DIR_BG);
    r.order := true;
    defer(r, GRANT_S, DIR_S);
    r.entry := entries[w];

  case GETX:
    if entries[w].sharers[t] & !others then
      entries[w].state := DIR_M;
      r.writes := true;
      r.way := w;
      r.entry := entries[w];
      reply(r, GRANT_X);
      return;
    endif;
    -- the upgrade of a sharer sends no order
    if !ptt_free | (!entries[w].sharers[t] & !slot_free) then
      reply(r, RETRY);
      return;
    endif;
    r.order := !entries[w].sharers[t];
    r.invalidates := true;
    for x: Tile do r.final_sharers[x] := (x = t); endfor;
    take(entries, occupied, r, p, w, l, DIR_BG);
    defer(r, GRANT_X, DIR_M);
    r.entry := entries[w];

  case PUTS:
    if entries[w].sharers[t] then
      entries[w].sharers[t] := false;
      if !others then clear_entry(entries[w]); endif;
      r.writes := true;
      r.way := w;
      r.entry := entries[w];
    endif;
    reply(r, PUT_ACK);
  endswitch;
end;

-- Completion pass on one set: final state, entry freed

procedure finish(var entries: SetEntries; var occupied: Occupancy; p: PttIndex;
                 w: Way; final: DirState; sharers: TileSet; var r: Result);
begin
  clear_result(r);
  if final = DIR_I then
    clear_entry(entries[w]);
  else
    entries[w].state := final;
    entries[w].sharers := sharers;
    undefine entries[w].ptt;
  endif;
  occupied[p] := false;
  r.writes := true;
  r.way := w;
  r.entry := entries[w];
end;

-- Apply an older op's write to read data of the same set
procedure forward(var entries: SetEntries; s: SetIndex; o: Op);
begin
  if o.kind != BUBBLE then
    if o.set = s & o.result.writes then
      entries[o.result.way] := o.result.entry;
    endif;
  endif;
end;

-- Past WB an op is read only for its kind, its set write and its immediate
-- response. Drop the rest, so that pipelines that differ only there are one state.
procedure strip(var o: Op; keep_immediate: boolean);
var r: Result;
begin
  if o.kind != BUBBLE then
    clear_result(r);
    r.immediate := keep_immediate & o.result.immediate;
    r.writes := o.result.writes;
    if o.result.writes then
      r.way := o.result.way;
      r.entry := o.result.entry;
    endif;
    o.result := r;
    undefine o.op;
    undefine o.tile;
    undefine o.line;
    undefine o.ptt;
    undefine o.read;
  endif;
end;

function requests_in(a: Op; b: Op; c: Op; d: Op): 0..4;
var n: 0..4;
begin
  n := 0;
  if a.kind = REQUEST then n := n + 1; endif;
  if b.kind = REQUEST then n := n + 1; endif;
  if c.kind = REQUEST then n := n + 1; endif;
  if d.kind = REQUEST then n := n + 1; endif;
  return n;
end;

startstate
begin
  clear_op(is_op);
  clear_op(tc_op);
  clear_op(up_op);
  clear_op(wb_op);
  clear_op(out_op);
  clear_op(ret_op);
  for s: SetIndex do
    for w: Way do
      clear_entry(directory[s][w]);
      clear_entry(ref_directory[s][w]);
    endfor;
  endfor;
  victim := 0;
  ref_victim := 0;
  for p: PttIndex do
    ptt[p].busy := false;
    ptt[p].live := false;
    undefine ptt[p].phase;
    undefine ptt[p].set;
    undefine ptt[p].way;
    ptt[p].order := false;
    ptt[p].deferred := false;
    undefine ptt[p].final_state;
    undefine ptt[p].final_sharers;
    reserved[p] := false;
    ref_busy[p] := false;
  endfor;
  inv_count := 0;
  rsp_count := 0;
  free_slots := ORDER_SLOTS;
  closing := false;
  ref_open := 0;
  budget := REQUEST_BUDGET;
end;

-- One clock cycle. The ruleset picks what the ingress queue offers and what
-- the router and the LLC do in this cycle.

ruleset arrive: boolean; op: Opcode; t: Tile; l: Line;
        inv_drain: boolean; rsp_drain: boolean; event: boolean; ep: PttIndex do
rule "cycle"
  (arrive -> budget > 0)
  & (!arrive -> (op = GETS & l = 0))
  & (inv_drain -> inv_count > 0)
  & (rsp_drain -> rsp_count > 0)
  & (!event -> ep = 0)
  & (event -> ptt[ep].live & ptt[ep].phase = WAITING)
==>
var pipe_set: SetEntries;
    ref_set: SetEntries;
    r: Result;
    rr: Result;
    s: SetIndex;
    found: boolean;
    chosen: PttIndex;
    waiting: boolean;
    requests: 0..4;
    in_flight: 0..5;
    room: boolean;
    rsp_room: boolean;
    open_slots: 0..ORDER_SLOTS;
    slot_free: boolean;
    closing_now: boolean;
    o: Op;
begin
  -- sample the counts as registered at the start of the cycle
  requests := requests_in(is_op, tc_op, up_op, wb_op);
  in_flight := requests + (out_op.kind = REQUEST ? 1 : 0);
  waiting := exists p: PttIndex do ptt[p].busy & ptt[p].phase = RESPONDING endexists;
  room := inv_count + requests < INV_DEPTH
          & rsp_count + in_flight < RSP_DEPTH
          & !waiting;
  open_slots := ORDER_SLOTS - free_slots;
  rsp_room := rsp_count + in_flight < RSP_DEPTH;

  -- router and LLC
  if inv_drain & inv_count > 0 then inv_count := inv_count - 1; endif;
  if rsp_drain & rsp_count > 0 then rsp_count := rsp_count - 1; endif;
  -- A completion taken in this cycle closes its slot in the next
  closing_now := closing;
  closing := false;
  if event then
    if ptt[ep].order then
      closing := true;
      ptt[ep].order := false;
    endif;
    ptt[ep].phase := ptt[ep].deferred ? RESPONDING : READY;
  endif;
  if closing_now then free_slots := free_slots + 1; endif;

  -- OUT: immediate response into the output
  if out_op.kind = REQUEST & out_op.result.immediate then
    assert rsp_count < RSP_DEPTH "response output overflow";
    rsp_count := rsp_count + 1;
  endif;

  -- PTT response into the output, lowest entry first, counting the requests
  -- in flight as issue does so that their responses still fit
  found := false;
  for p: PttIndex do
    if !found & ptt[p].busy & ptt[p].phase = RESPONDING & rsp_room then
      found := true;
      rsp_count := rsp_count + 1;
      ptt[p].phase := READY;
    endif;
  endfor;

  -- IS: the read returns the array before this cycle's write
  if is_op.kind != BUBBLE then
    is_op.read := directory[is_op.set];
  endif;

  -- WB: array write, invalidate queue, order slot, PTT contents
  if wb_op.kind != BUBBLE then
    if wb_op.result.writes then
      directory[wb_op.set][wb_op.result.way] := wb_op.result.entry;
    endif;
    if wb_op.result.invalidates then
      assert inv_count < INV_DEPTH "invalidate queue overflow";
      inv_count := inv_count + 1;
    endif;
    if wb_op.result.order then
      assert free_slots > 0 "order slot overflow";
      free_slots := free_slots - 1;
    endif;
    if wb_op.result.allocated then
      assert reserved[wb_op.result.ptt] "PTT entry not reserved";
      assert !ptt[wb_op.result.ptt].busy "PTT entry written twice";
      ptt[wb_op.result.ptt].busy := true;
      ptt[wb_op.result.ptt].live := true;
      ptt[wb_op.result.ptt].phase := WAITING;
      ptt[wb_op.result.ptt].set := wb_op.set;
      ptt[wb_op.result.ptt].way := wb_op.result.way;
      ptt[wb_op.result.ptt].order := wb_op.result.order;
      ptt[wb_op.result.ptt].deferred := wb_op.result.deferred;
      ptt[wb_op.result.ptt].final_state := wb_op.result.final_state;
      ptt[wb_op.result.ptt].final_sharers := wb_op.result.final_sharers;
    endif;
  endif;

  -- UP: forward the writes that the read missed, oldest first. An order slot
  -- is free if the slots open at the start of the cycle and the order in WB
  -- leave one.
  if up_op.kind != BUBBLE then
    slot_free := open_slots + (wb_op.kind = REQUEST & wb_op.result.order ? 1 : 0) < ORDER_SLOTS;
    s := up_op.set;
    pipe_set := up_op.read;
    forward(pipe_set, s, ret_op);
    forward(pipe_set, s, out_op);
    forward(pipe_set, s, wb_op);
    ref_set := ref_directory[s];

    if up_op.kind = REQUEST then
      decide(pipe_set, victim, reserved, slot_free, up_op.tile, up_op.line, up_op.op, r);
      decide(ref_set, ref_victim, ref_busy, ref_open < ORDER_SLOTS, up_op.tile, up_op.line, up_op.op, rr);
      if rr.order then
        assert ref_open < ORDER_SLOTS "reference order without a slot";
        ref_open := ref_open + 1;
      endif;
    else
      finish(pipe_set, reserved, up_op.ptt, ptt[up_op.ptt].way,
             ptt[up_op.ptt].final_state, ptt[up_op.ptt].final_sharers, r);
      finish(ref_set, ref_busy, up_op.ptt, ptt[up_op.ptt].way,
             ptt[up_op.ptt].final_state, ptt[up_op.ptt].final_sharers, rr);
      ptt[up_op.ptt].busy := false;
      ptt[up_op.ptt].live := false;
      undefine ptt[up_op.ptt].phase;
      undefine ptt[up_op.ptt].set;
      undefine ptt[up_op.ptt].way;
      ptt[up_op.ptt].deferred := false;
      undefine ptt[up_op.ptt].final_state;
      undefine ptt[up_op.ptt].final_sharers;
    endif;

    if r.allocated then
      assert !ptt[r.ptt].busy "PTT entry given to two ops";
    endif;
    assert pipe_set = ref_set "set differs from one-at-a-time result";
    assert r = rr "action differs from one-at-a-time result";
    ref_directory[s] := ref_set;
    up_op.result := r;
    undefine up_op.read;
    undefine up_op.op;
    undefine up_op.tile;
    undefine up_op.line;
    undefine up_op.ptt;
  endif;
  if closing_now then ref_open := ref_open - 1; endif;

  -- IS: a completion pass first, then a request if nothing could overflow
  clear_op(o);
  found := false;
  for p: PttIndex do
    if !found & ptt[p].busy & ptt[p].phase = READY then
      found := true;
      chosen := p;
    endif;
  endfor;
  if found then
    o.kind := PASS;
    o.ptt := chosen;
    o.set := ptt[chosen].set;
    ptt[chosen].phase := PASSING;
  elsif arrive & room then
    o.kind := REQUEST;
    o.op := op;
    o.tile := t;
    o.line := l;
    o.set := set_of(l);
    budget := budget - 1;
  endif;

  -- Refill the request budget once the pipeline is empty, so that the state
  -- space stays bounded while the array and the PTT keep their history
  if budget = 0 & is_op.kind = BUBBLE & tc_op.kind = BUBBLE & up_op.kind = BUBBLE
     & wb_op.kind = BUBBLE & out_op.kind = BUBBLE & o.kind = BUBBLE then
    budget := REQUEST_BUDGET;
  endif;

  -- advance
  ret_op := out_op;
  strip(ret_op, false);
  out_op := wb_op;
  strip(out_op, true);
  wb_op := up_op;
  up_op := tc_op;
  tc_op := is_op;
  is_op := o;
end;
endruleset;

-- A PTT entry never goes to two ops
invariant "PTT entries are distinct"
  forall p: PttIndex do
    (is_op.kind = PASS & is_op.ptt = p ? 1 : 0)
    + (tc_op.kind = PASS & tc_op.ptt = p ? 1 : 0)
    + (up_op.kind = PASS & up_op.ptt = p ? 1 : 0)
    + (wb_op.kind = REQUEST & wb_op.result.allocated & wb_op.result.ptt = p ? 1 : 0)
    <= 1
  endforall;

invariant "idle array equals the reference"
  (is_op.kind = BUBBLE & tc_op.kind = BUBBLE & up_op.kind = BUBBLE
   & wb_op.kind = BUBBLE & out_op.kind = BUBBLE)
  -> (directory = ref_directory & reserved = ref_busy & ref_open = ORDER_SLOTS - free_slots);

