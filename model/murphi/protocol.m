-- Directory slice message model

const
  TILE_COUNT: 3;
  PTT_ENTRIES: 2;
  ORDER_SLOTS: 1;
  VALUE_COUNT: 3;

type
  Tile: scalarset(TILE_COUNT);
  PttIndex: 0..PTT_ENTRIES-1;
  Slot: 0..ORDER_SLOTS-1;
  Value: 0..VALUE_COUNT-1;
  AckCount: 0..TILE_COUNT;

  Opcode: enum {GETS, GETX, PUTS, PUTM};
  Code: enum {GRANT_S, GRANT_X, PUT_ACK, RETRY, ERROR_CODE};
  DirState: enum {DIR_I, DIR_S, DIR_M, DIR_BG, DIR_BE};
  Holder: enum {NOBODY, OUR_LINE, OTHER_LINE};
  TileState: enum {TILE_I, TILE_S, TILE_M};
  OrderKind: enum {FETCH, WRITE_BACK};
  TileSet: array[Tile] of boolean;

  TileLine: record
    state: TileState;
    value: Value;
    outstanding: boolean;
    op: Opcode;
    expect_data: boolean;
    granted: boolean;
    grant: Code;
    data_in: boolean;
    data_value: Value;
    held: boolean;
    held_ptt: PttIndex;
  end;

  -- The set has one way, shared with another line
  Way: record
    holder: Holder;
    state: DirState;
    sharers: TileSet;
    ptt: PttIndex;
    other_leaving: boolean;
  end;

  Pending: record
    busy: boolean;
    foreign: boolean;
    evicting_other: boolean;
    acks: AckCount;
    order_open: boolean;
    respond: boolean;
    response: Code;
    requester: Tile;
    request_op: Opcode;
    response_sent: boolean;
    final_state: DirState;
    final_sharers: TileSet;
  end;

  ResponseMsg: record valid: boolean; code: Code; op: Opcode; end;
  RequestMsg: record valid: boolean; op: Opcode; end;
  PttMsg: record valid: boolean; ptt: PttIndex; end;
  ValueMsg: record valid: boolean; value: Value; end;
  OrderMsg: record
    valid: boolean;
    kind: OrderKind;
    exclusive: boolean;
    tile: Tile;
  end;

var
  tiles: array[Tile] of TileLine;
  way: Way;
  ptt: array[PttIndex] of Pending;
  slot_open: array[Slot] of boolean;
  slot_ptt: array[Slot] of PttIndex;
  region_enabled: boolean;
  region_draining: boolean;
  llc_value: Value;
  latest: Value;

  -- links, each with one message place per tile
  req: array[Tile] of RequestMsg;
  rsp: array[Tile] of ResponseMsg;
  inv: array[Tile] of PttMsg;
  ack: array[Tile] of PttMsg;
  data: array[Tile] of ValueMsg;
  wb_data: array[Tile] of ValueMsg;
  order: array[Slot] of OrderMsg;
  cpl: array[Slot] of boolean;

-- Resource queries

function free_slot_exists(): boolean;
begin
  return exists s: Slot do !slot_open[s] endexists;
end;

function free_ptt_exists(): boolean;
begin
  return exists p: PttIndex do !ptt[p].busy endexists;
end;

function line_busy(): boolean;
begin
  return way.holder = OUR_LINE & (way.state = DIR_BG | way.state = DIR_BE);
end;

function line_stable(): boolean;
begin
  return way.holder = OUR_LINE & (way.state = DIR_S | way.state = DIR_M);
end;

function lowest_free_ptt(): PttIndex;
begin
  for p: PttIndex do
    if !ptt[p].busy then return p; endif;
  endfor;
  error "no free PTT entry";
end;

-- Directory actions

procedure respond(t: Tile; code: Code; op: Opcode);
begin
  assert !rsp[t].valid "two responses in flight to one tile";
  rsp[t].valid := true;
  rsp[t].code := code;
  rsp[t].op := op;
end;

procedure free_way();
begin
  way.holder := NOBODY;
  undefine way.state;
  for t: Tile do way.sharers[t] := false; endfor;
  undefine way.ptt;
  way.other_leaving := false;
end;

procedure clear_ptt(p: PttIndex);
begin
  ptt[p].busy := false;
  ptt[p].foreign := false;
  ptt[p].evicting_other := false;
  ptt[p].acks := 0;
  ptt[p].order_open := false;
  ptt[p].respond := false;
  undefine ptt[p].response;
  undefine ptt[p].requester;
  undefine ptt[p].request_op;
  ptt[p].response_sent := false;
  undefine ptt[p].final_state;
  for t: Tile do ptt[p].final_sharers[t] := false; endfor;
end;

procedure allocate(var p: PttIndex; state: DirState);
begin
  p := lowest_free_ptt();
  ptt[p].busy := true;
  ptt[p].final_sharers := way.sharers;
  way.holder := OUR_LINE;
  way.state := state;
  way.ptt := p;
end;

procedure send_order(p: PttIndex; kind: OrderKind; exclusive: boolean; t: Tile);
var found: boolean;
begin
  assert !ptt[p].order_open "second LLC order for one PTT entry";
  found := false;
  for s: Slot do
    if !found & !slot_open[s] then
      found := true;
      slot_open[s] := true;
      slot_ptt[s] := p;
      order[s].valid := true;
      order[s].kind := kind;
      order[s].exclusive := exclusive;
      order[s].tile := t;
    endif;
  endfor;
  assert found "no free order slot";
  ptt[p].order_open := true;
end;

procedure invalidate(p: PttIndex; targets: TileSet);
begin
  for t: Tile do
    if targets[t] then
      assert !inv[t].valid "two invalidates in flight to one tile";
      inv[t].valid := true;
      inv[t].ptt := p;
      ptt[p].acks := ptt[p].acks + 1;
    endif;
  endfor;
end;

procedure defer_response(p: PttIndex; t: Tile; op: Opcode; code: Code);
begin
  ptt[p].respond := true;
  ptt[p].response := code;
  ptt[p].requester := t;
  ptt[p].request_op := op;
end;

-- Take a slot for another set's order
procedure open_foreign_slot(p: PttIndex);
var found: boolean;
begin
  found := false;
  for s: Slot do
    if !found & !slot_open[s] then
      found := true;
      slot_open[s] := true;
      slot_ptt[s] := p;
    endif;
  endfor;
  assert found "no free order slot";
  ptt[p].order_open := true;
end;

procedure close_foreign_slot(p: PttIndex);
begin
  for s: Slot do
    if slot_open[s] & slot_ptt[s] = p then
      slot_open[s] := false;
      undefine slot_ptt[s];
    endif;
  endfor;
end;

-- Evict the line as a victim or for the flush. Every sharer is invalidated,
-- the requester of the miss too, because it can hold the victim line.
procedure evict();
var p: PttIndex;
    targets: TileSet;
    owner: Tile;
    was_owned: boolean;
begin
  was_owned := way.state = DIR_M;
  targets := way.sharers;
  for t: Tile do
    if way.sharers[t] then owner := t; endif;
  endfor;
  allocate(p, DIR_BE);
  ptt[p].final_state := DIR_I;
  for t: Tile do ptt[p].final_sharers[t] := false; endfor;
  invalidate(p, targets);
  if was_owned then
    send_order(p, WRITE_BACK, false, owner);
  endif;
end;

procedure process_request(t: Tile; op: Opcode);
var p: PttIndex;
    is_get: boolean;
    targets: TileSet;
    others: boolean;
    owner: Tile;
    q: PttIndex;
begin
  is_get := op = GETS | op = GETX;

  if is_get & !region_enabled then
    respond(t, ERROR_CODE, op);
    return;
  endif;

  if line_busy() then
    respond(t, RETRY, op);
    return;
  endif;

  -- miss
  if way.holder != OUR_LINE then
    if !is_get then
      respond(t, PUT_ACK, op);
      return;
    endif;
    if way.holder = NOBODY then
      if !free_ptt_exists() | !free_slot_exists() then
        respond(t, RETRY, op);
        return;
      endif;
      allocate(p, DIR_BG);
      for x: Tile do ptt[p].final_sharers[x] := (x = t); endfor;
      for x: Tile do way.sharers[x] := false; endfor;
      if op = GETS then
        ptt[p].final_state := DIR_S;
        defer_response(p, t, op, GRANT_S);
        send_order(p, FETCH, false, t);
      else
        ptt[p].final_state := DIR_M;
        defer_response(p, t, op, GRANT_X);
        send_order(p, FETCH, true, t);
      endif;
      return;
    endif;

    -- full set: retry, and evict the other line unless it is already leaving
    respond(t, RETRY, op);
    if !way.other_leaving & free_ptt_exists() then
      q := lowest_free_ptt();
      ptt[q].busy := true;
      ptt[q].foreign := true;
      ptt[q].evicting_other := true;
      way.other_leaving := true;
    endif;
    return;
  endif;

  -- hit in S or M
  others := false;
  for x: Tile do
    if x != t & way.sharers[x] then others := true; endif;
    if way.sharers[x] then owner := x; endif;
  endfor;

  if way.state = DIR_M then
    if way.sharers[t] then
      if is_get then
        respond(t, GRANT_X, op);
      else
        if !free_ptt_exists() | !free_slot_exists() then
          respond(t, RETRY, op);
          return;
        endif;
        allocate(p, DIR_BE);
        ptt[p].final_state := DIR_I;
        for x: Tile do ptt[p].final_sharers[x] := false; endfor;
        defer_response(p, t, op, PUT_ACK);
        send_order(p, WRITE_BACK, false, t);
      endif;
      return;
    endif;
    if !is_get then
      respond(t, PUT_ACK, op);
      return;
    endif;
    if !free_ptt_exists() | !free_slot_exists() then
      respond(t, RETRY, op);
      return;
    endif;

    -- recall from another owner
    targets := way.sharers;
    allocate(p, DIR_BE);
    ptt[p].final_state := DIR_I;
    for x: Tile do ptt[p].final_sharers[x] := false; endfor;
    invalidate(p, targets);
    send_order(p, WRITE_BACK, false, owner);
    respond(t, RETRY, op);
    return;
  endif;

  -- entry in S
  switch op
  case GETS:
    if !free_ptt_exists() | !free_slot_exists() then
      respond(t, RETRY, op);
      return;
    endif;
    allocate(p, DIR_BG);
    ptt[p].final_state := DIR_S;
    ptt[p].final_sharers[t] := true;
    defer_response(p, t, op, GRANT_S);
    send_order(p, FETCH, false, t);

  case GETX:
    if way.sharers[t] & !others then
      way.state := DIR_M;
      respond(t, GRANT_X, op);
      return;
    endif;
    -- the upgrade of a sharer sends no order
    if !free_ptt_exists() | (!way.sharers[t] & !free_slot_exists()) then
      respond(t, RETRY, op);
      return;
    endif;
    for x: Tile do targets[x] := way.sharers[x] & x != t; endfor;
    allocate(p, DIR_BG);
    ptt[p].final_state := DIR_M;
    for x: Tile do ptt[p].final_sharers[x] := (x = t); endfor;
    defer_response(p, t, op, GRANT_X);
    invalidate(p, targets);
    if !way.sharers[t] then
      send_order(p, FETCH, true, t);
    endif;

  case PUTS, PUTM:
    way.sharers[t] := false;
    if !others then free_way(); endif;
    respond(t, PUT_ACK, op);
  endswitch;
end;

-- Tile actions

procedure apply_invalidate(t: Tile; p: PttIndex);
begin
  if tiles[t].state = TILE_M then
    assert !wb_data[t].valid "second write-back data from one tile";
    wb_data[t].valid := true;
    wb_data[t].value := tiles[t].value;
  endif;
  tiles[t].state := TILE_I;
  undefine tiles[t].value;
  assert !ack[t].valid "two acks in flight from one tile";
  ack[t].valid := true;
  ack[t].ptt := p;
end;

-- End a request and apply any invalidate held for it
procedure finish(t: Tile);
var p: PttIndex;
    held: boolean;
begin
  held := tiles[t].held;
  if held then p := tiles[t].held_ptt; endif;
  tiles[t].outstanding := false;
  undefine tiles[t].op;
  undefine tiles[t].expect_data;
  tiles[t].granted := false;
  undefine tiles[t].grant;
  tiles[t].data_in := false;
  undefine tiles[t].data_value;
  tiles[t].held := false;
  undefine tiles[t].held_ptt;
  if held then apply_invalidate(t, p); endif;
end;

-- Use the grant once its data is in
procedure take_grant(t: Tile);
begin
  if tiles[t].expect_data then
    tiles[t].value := tiles[t].data_value;
  else
    assert tiles[t].state != TILE_I "grant without data to a tile that holds no copy";
  endif;
  if tiles[t].grant = GRANT_X then
    tiles[t].state := TILE_M;
  else
    tiles[t].state := TILE_S;
  endif;
  finish(t);
end;

procedure send_request(t: Tile; op: Opcode);
begin
  assert !req[t].valid "two requests in flight from one tile";
  req[t].valid := true;
  req[t].op := op;
  tiles[t].outstanding := true;
  tiles[t].op := op;
end;

startstate
begin
  for t: Tile do
    tiles[t].state := TILE_I;
    undefine tiles[t].value;
    tiles[t].outstanding := false;
    undefine tiles[t].op;
    undefine tiles[t].expect_data;
    tiles[t].granted := false;
    undefine tiles[t].grant;
    tiles[t].data_in := false;
    undefine tiles[t].data_value;
    tiles[t].held := false;
    undefine tiles[t].held_ptt;
    req[t].valid := false;
    undefine req[t].op;
    rsp[t].valid := false;
    undefine rsp[t].code;
    undefine rsp[t].op;
    inv[t].valid := false;
    undefine inv[t].ptt;
    ack[t].valid := false;
    undefine ack[t].ptt;
    data[t].valid := false;
    undefine data[t].value;
    wb_data[t].valid := false;
    undefine wb_data[t].value;
  endfor;
  free_way();
  for p: PttIndex do clear_ptt(p); endfor;
  for s: Slot do
    slot_open[s] := false;
    undefine slot_ptt[s];
    order[s].valid := false;
    undefine order[s].kind;
    undefine order[s].exclusive;
    undefine order[s].tile;
    cpl[s] := false;
  endfor;
  region_enabled := true;
  region_draining := false;
  llc_value := 0;
  latest := 0;
end;

-- Tiles

ruleset t: Tile do

  rule "tile sends GETS"
    tiles[t].state = TILE_I & !tiles[t].outstanding
  ==>
  begin
    send_request(t, GETS);
    tiles[t].expect_data := true;
  end;

  -- An owner may ask again for its own M line
  rule "tile sends GETX"
    !tiles[t].outstanding
  ==>
  begin
    tiles[t].expect_data := tiles[t].state = TILE_I;
    send_request(t, GETX);
  end;

  rule "tile sends PUTS"
    tiles[t].state = TILE_S & !tiles[t].outstanding
  ==>
  begin
    tiles[t].state := TILE_I;
    undefine tiles[t].value;
    send_request(t, PUTS);
  end;

  -- Hand the dirty data over with the PUTM, to be taken by its write-back
  rule "tile sends PUTM"
    tiles[t].state = TILE_M & !tiles[t].outstanding
  ==>
  begin
    assert !wb_data[t].valid "second write-back data from one tile";
    wb_data[t].valid := true;
    wb_data[t].value := tiles[t].value;
    tiles[t].state := TILE_I;
    undefine tiles[t].value;
    send_request(t, PUTM);
  end;

  rule "tile writes"
    tiles[t].state = TILE_M & !tiles[t].outstanding
  ==>
  begin
    tiles[t].value := (tiles[t].value + 1) % VALUE_COUNT;
    latest := tiles[t].value;
  end;

  rule "tile takes response"
    rsp[t].valid
  ==>
  var code: Code;
      op: Opcode;
  begin
    code := rsp[t].code;
    op := rsp[t].op;
    rsp[t].valid := false;
    undefine rsp[t].code;
    undefine rsp[t].op;
    assert tiles[t].outstanding "response without a request";
    assert tiles[t].op = op "response for another opcode";
    assert !tiles[t].granted "second response to one request";

    -- Resend a PUT after RETRY, since RETRY leaves the sharer bit set
    if op = PUTS | op = PUTM then
      assert !tiles[t].held "invalidate held during a PUT";
      switch code
      case PUT_ACK:
        finish(t);
      case RETRY:
        send_request(t, op);
      else
        error "PUT answered with a grant or ERROR";
      endswitch;
    else
      switch code
      case RETRY, ERROR_CODE:
        finish(t);
      case GRANT_S, GRANT_X:
        assert code = GRANT_X | op = GETS "GRANT_S for a GETX";
        tiles[t].granted := true;
        tiles[t].grant := code;
        if !tiles[t].expect_data | tiles[t].data_in then
          take_grant(t);
        endif;
      case PUT_ACK:
        error "PUT_ACK for a GET";
      endswitch;
    endif;
  end;

  rule "tile takes data"
    data[t].valid
  ==>
  begin
    assert tiles[t].outstanding "data without a request";
    assert tiles[t].op = GETS | tiles[t].op = GETX "data for a PUT";
    assert tiles[t].expect_data "data for an upgrade";
    assert !tiles[t].data_in "second data for one request";
    tiles[t].data_in := true;
    tiles[t].data_value := data[t].value;
    data[t].valid := false;
    undefine data[t].value;
    if tiles[t].granted then
      take_grant(t);
    endif;
  end;

  -- Hold an invalidate while a GET is outstanding, apply it at once otherwise
  rule "tile takes invalidate"
    inv[t].valid
  ==>
  var p: PttIndex;
  begin
    p := inv[t].ptt;
    inv[t].valid := false;
    undefine inv[t].ptt;
    if tiles[t].outstanding & (tiles[t].op = GETS | tiles[t].op = GETX) then
      assert !tiles[t].held "second invalidate held for one request";
      tiles[t].held := true;
      tiles[t].held_ptt := p;
    else
      apply_invalidate(t, p);
    endif;
  end;

endruleset;

-- Directory

ruleset t: Tile do

  -- Neither the PTT nor the order slots hold a request
  rule "directory takes request"
    req[t].valid
  ==>
  var op: Opcode;
  begin
    op := req[t].op;
    req[t].valid := false;
    undefine req[t].op;
    process_request(t, op);
  end;

  rule "directory counts ack"
    ack[t].valid
  ==>
  var p: PttIndex;
  begin
    p := ack[t].ptt;
    ack[t].valid := false;
    undefine ack[t].ptt;
    assert ptt[p].busy & !ptt[p].foreign "ack for a PTT entry of another line";
    assert ptt[p].acks > 0 "ack beyond the count";
    ptt[p].acks := ptt[p].acks - 1;
  end;

endruleset;

ruleset s: Slot do

  rule "directory takes completion"
    cpl[s]
  ==>
  begin
    cpl[s] := false;
    assert slot_open[s] "completion for a free order slot";
    ptt[slot_ptt[s]].order_open := false;
    slot_open[s] := false;
    undefine slot_ptt[s];
  end;

  rule "LLC fetches"
    order[s].valid & order[s].kind = FETCH
  ==>
  begin
    assert !data[order[s].tile].valid "two data messages to one tile";
    data[order[s].tile].valid := true;
    data[order[s].tile].value := llc_value;
    order[s].valid := false;
    undefine order[s].kind;
    undefine order[s].exclusive;
    undefine order[s].tile;
    cpl[s] := true;
  end;

  rule "LLC writes back"
    order[s].valid & order[s].kind = WRITE_BACK & wb_data[order[s].tile].valid
  ==>
  begin
    llc_value := wb_data[order[s].tile].value;
    wb_data[order[s].tile].valid := false;
    undefine wb_data[order[s].tile].value;
    order[s].valid := false;
    undefine order[s].kind;
    undefine order[s].exclusive;
    undefine order[s].tile;
    cpl[s] := true;
  end;

endruleset;

ruleset p: PttIndex do

  rule "PTT sends response"
    ptt[p].busy & ptt[p].respond & !ptt[p].response_sent
    & ptt[p].acks = 0 & !ptt[p].order_open
  ==>
  begin
    respond(ptt[p].requester, ptt[p].response, ptt[p].request_op);
    ptt[p].response_sent := true;
  end;

  -- Write the final state only after the response has left
  rule "completion pass"
    ptt[p].busy & !ptt[p].foreign & ptt[p].acks = 0 & !ptt[p].order_open
    & (!ptt[p].respond | ptt[p].response_sent)
  ==>
  begin
    if ptt[p].final_state = DIR_I then
      free_way();
    else
      way.state := ptt[p].final_state;
      way.sharers := ptt[p].final_sharers;
      undefine way.ptt;
    endif;
    clear_ptt(p);
  end;

  -- Traffic of other lines
  rule "another set takes a PTT entry"
    !ptt[p].busy
  ==>
  begin
    ptt[p].busy := true;
    ptt[p].foreign := true;
  end;

  -- An order of another set holds a slot until its entry is freed
  rule "another set takes a PTT entry and an order slot"
    !ptt[p].busy & free_slot_exists()
  ==>
  begin
    ptt[p].busy := true;
    ptt[p].foreign := true;
    open_foreign_slot(p);
  end;

  rule "another set frees its PTT entry"
    ptt[p].busy & ptt[p].foreign & !ptt[p].evicting_other
  ==>
  begin
    if ptt[p].order_open then close_foreign_slot(p); endif;
    clear_ptt(p);
  end;

  rule "the other line's eviction ends"
    ptt[p].busy & ptt[p].evicting_other
  ==>
  begin
    clear_ptt(p);
    free_way();
  end;

endruleset;

-- Another line's miss evicts this line and answers its requester RETRY
rule "another line's miss evicts the line"
  line_stable() & free_ptt_exists() & (way.state = DIR_S | free_slot_exists())
==>
begin
  evict();
end;

rule "another line fills the way"
  way.holder = NOBODY
==>
begin
  way.holder := OTHER_LINE;
end;

-- Region disable and flush

rule "region disabled"
  region_enabled
==>
begin
  region_enabled := false;
  region_draining := true;
end;

rule "region enabled"
  !region_enabled & !region_draining
==>
begin
  region_enabled := true;
end;

rule "flush evicts the line"
  region_draining & line_stable() & free_ptt_exists() & (way.state = DIR_S | free_slot_exists())
==>
begin
  evict();
end;

rule "region drained"
  region_draining & way.holder != OUR_LINE
  & forall p: PttIndex do !ptt[p].busy | ptt[p].foreign endforall
==>
begin
  region_draining := false;
end;

-- Ownership

invariant "single writer"
  forall a: Tile do forall b: Tile do
    a != b & tiles[a].state = TILE_M -> tiles[b].state = TILE_I
  endforall endforall;

-- Data

invariant "every copy holds the latest value"
  forall t: Tile do
    tiles[t].state != TILE_I -> tiles[t].value = latest
  endforall;

invariant "LLC or a write-back holds the latest value"
  (exists t: Tile do tiles[t].state = TILE_M endexists)
  | llc_value = latest
  | (exists t: Tile do wb_data[t].valid & wb_data[t].value = latest endexists);

-- Order

-- An open order of the line belongs to the PTT entry of the line's busy
-- entry, and send_order refuses a second order for one entry, so the line
-- never has two orders open, whatever the number of slots
invariant "one LLC order open for the line"
  forall s: Slot do
    slot_open[s] & !ptt[slot_ptt[s]].foreign
    -> line_busy() & way.ptt = slot_ptt[s] & ptt[slot_ptt[s]].order_open
  endforall;

-- Directory inclusion

invariant "every copy is tracked"
  forall t: Tile do
    tiles[t].state != TILE_I & !inv[t].valid & !tiles[t].held
    -> way.holder = OUR_LINE
       & ((!line_busy() & way.sharers[t]) | (line_busy() & ptt[way.ptt].final_sharers[t]))
  endforall;

-- Progress

ruleset t: Tile do
  liveness "every GET is answered"
    !(tiles[t].outstanding & (tiles[t].op = GETS | tiles[t].op = GETX));
endruleset;

ruleset p: PttIndex do
  liveness "every PTT entry is freed"
    !ptt[p].busy;
endruleset;

liveness "every flush ends"
  !region_draining;
