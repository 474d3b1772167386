-- Gather and bank arbiter pipeline

-- Banks 0 and 1 stand for u_l0_bank, banks 2 and 3 for u_mip_bank.
const
  BANKS: 4;
  DEPTH: 2;
  TRACK: 8;
  IN_FLIGHT: 7;
  OUT: 10;
  BEAT: 2;
  INPUT_GAP: 4;
  IDS: 16;
  AGE_CAP: 6;
  WAIT_BOUND: 6;
  G0_BOUND: 4;

  -- The checks split into two runs: arbiter and replay without the output
  -- buffer, and the buffer credit with the level 0 queue alone.
  WITH_OUTPUT: true;
  WITH_DERIVED: true;

  -- Each switch set to false restores a rule as it stood before its correction.
  HOLD_FINE: true;
  CREDIT_LAG: true;
  AGE_FORCE: true;
  AGE_LIMIT: 4;

type
  bank_t: 0..BANKS-1;
  banks_t: array [bank_t] of boolean;
  id_t: 0..IDS-1;
  kind_t: enum { BORDER, ONE, TWO };

  -- an access of the gather: one cell, one phase, its banks
  access_t: record
    valid: boolean;
    id: id_t;
    kind: kind_t;
    coarse: boolean;
    banks: banks_t;
  end;

  cell_t: record
    valid: boolean;
    id: id_t;
    kind: kind_t;
    coarse: boolean;
    fine: banks_t;
    second: banks_t;
  end;

  tag_kind_t: enum { TAG_NONE, TAG_CELL, TAG_BUILDER };
  tag_t: record
    kind: tag_kind_t;
    id: id_t;
    coarse: boolean;
  end;

  stage_t: record
    valid: boolean;
    id: id_t;
  end;

  owner_t: enum { OWN_NONE, OWN_REPLAY, OWN_LEVEL0, OWN_DERIVED, OWN_GATHER };

  request_t: record
    read: boolean;
    bank: bank_t;
  end;

var
  g0: cell_t;
  stall: boolean;
  replay: access_t;

  sampled: array [bank_t] of tag_t;
  capture: array [bank_t] of tag_t;
  fresh: array [bank_t] of boolean;
  builder_rvalid: array [bank_t] of boolean;

  issued: access_t;
  captured: access_t;
  quad: access_t;
  hold: stage_t;
  horizontal: stage_t;
  vertical: stage_t;
  blend: stage_t;

  buffer_count: 0..OUT;
  entered: boolean;
  out_space: 0..OUT;

  g0_age: 0..G0_BOUND;
  next_id: id_t;
  expect_id: id_t;

  level0: array [0..DEPTH-1] of request_t;
  level0_count: 0..DEPTH;
  level0_age: 0..AGE_CAP;
  derived: array [0..DEPTH-1] of request_t;
  derived_count: 0..DEPTH;
  derived_age: 0..AGE_CAP;
  input_wait: 0..INPUT_GAP-1;
  level0_word: 0..1;

-- Cell offers

-- Offer 0 is no cell and 1 a border cell. A quad reads the even bank of its
-- group or both banks: offers 2 and 3 are fine level 0 cells (even and even,
-- both and both), 4 and 5 two-cycle cells (fine quad on both banks and coarse
-- on the even one, and the reverse).
const OFFERS: 6;

procedure make_cell(offer: 0..OFFERS-1; var c: cell_t);
begin
  undefine c;
  c.valid := offer > 0;
  if offer = 0 then
    return;
  endif;
  c.id := next_id;
  c.coarse := false;
  for k: bank_t do
    c.fine[k] := false;
    c.second[k] := false;
  endfor;
  if offer = 1 then
    c.kind := BORDER;
  elsif offer <= 3 then
    c.kind := ONE;
    c.fine[0] := true;
    c.fine[1] := offer = 3;
    c.fine[2] := true;
    c.fine[3] := offer = 3;
  else
    c.kind := TWO;
    c.fine[2] := true;
    c.fine[3] := offer = 4;
    c.second[2] := true;
    c.second[3] := offer = 5;
  endif;
end;

-- Pipeline helpers

function any_bank(b: banks_t): boolean;
begin
  return exists k: bank_t do b[k] end;
end;

function age_full(count: 0..DEPTH; age: 0..AGE_CAP): boolean;
begin
  return count = DEPTH | (AGE_FORCE & count > 0 & age >= AGE_LIMIT);
end;

function live(s: stage_t; id: id_t): boolean;
begin
  return s.valid & s.id = id;
end;

-- Cells loaded into G0 and not yet in the output buffer
function cells_in_flight(): 0..IDS;
begin
  return (next_id - expect_id + IDS) % IDS;
end;

-- Cells issued and not yet filtered: every cell from the oldest one before
-- the blend to the newest one that has left G0 or lost an access.
function tracked(): 0..IDS;
var n: 0..IDS;
begin
  n := cells_in_flight();
  if blend.valid then
    n := n - 1;
  endif;
  if g0.valid & !g0.coarse then
    n := n - 1;
  endif;
  return n;
end;

-- G0 loads at the next edge only when not stalled, not in the first cycle of a
-- two-cycle cell, and when the buffer has room for the new cell and every cell
-- ahead of it.
function can_load(): boolean;
var room_needed: 0..IDS+1;
begin
  if stall | (g0.valid & g0.kind = TWO & !g0.coarse) then
    return false;
  endif;
  room_needed := cells_in_flight() + 1;
  if CREDIT_LAG & entered then
    room_needed := room_needed + 1;
  endif;
  return out_space >= room_needed;
end;

-- Renumber cells from the oldest one in flight so that states repeat
procedure shift_id(var id: id_t; s: id_t);
begin
  if !isundefined(id) then
    id := (id - s + IDS) % IDS;
  endif;
end;

procedure normalize();
var s: id_t;
begin
  s := expect_id;

  -- Every use of a capture register requires it fresh, so stale contents are alike.
  for k: bank_t do
    if !fresh[k] then
      undefine capture[k];
      capture[k].kind := TAG_NONE;
    endif;
  endfor;

  if s = 0 then
    return;
  endif;
  shift_id(g0.id, s);
  shift_id(replay.id, s);
  for k: bank_t do
    shift_id(sampled[k].id, s);
    shift_id(capture[k].id, s);
  endfor;
  shift_id(issued.id, s);
  shift_id(captured.id, s);
  shift_id(quad.id, s);
  shift_id(hold.id, s);
  shift_id(horizontal.id, s);
  shift_id(vertical.id, s);
  shift_id(blend.id, s);
  shift_id(next_id, s);
  shift_id(expect_id, s);
end;

procedure clear_access(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- One clock edge. The rule parameters are this cycle's inputs.
-- The level 0 queue gains a word at most every four cycles, and consecutive
-- words of a row alternate between banks 0 and 1. The derived queue reads
-- bank 0 or 2, or writes bank 2, which gives every kind of collision with
-- both cell kinds.
ruleset offer: 0..OFFERS-1; level0_push: boolean; derived_push: 0..3; ready: boolean do
  rule "clock"
    -- offers matter only when G0 can load
    (offer = 0 | can_load())
    & (!level0_push | (level0_count < DEPTH & input_wait = 0))
    & (derived_push = 0 | (WITH_DERIVED & derived_count < DEPTH))
    & (!ready | (WITH_OUTPUT & buffer_count >= BEAT))
  ==>
  var
    request: banks_t;
    owner: array [bank_t] of owner_t;
    lost: boolean;
    level0_granted: boolean;
    derived_granted: boolean;
    next_g0: cell_t;
    next_issued: access_t;
    next_replay: access_t;
    next_quad: access_t;
    next_hold: stage_t;
    next_horizontal: stage_t;
    next_count: 0..OUT+1;
    load: boolean;
    loadable: boolean;
  begin
    loadable := can_load();

    -- form the gather access from G0; none while the stall holds G0
    for k: bank_t do
      request[k] := false;
    endfor;
    if g0.valid & !stall & g0.kind != BORDER then
      if g0.coarse then
        request := g0.second;
      else
        request := g0.fine;
      endif;
    endif;

    -- arbitrate every bank for the next edge
    for k: bank_t do
      owner[k] := OWN_NONE;
      if replay.valid & replay.banks[k] then
        owner[k] := OWN_REPLAY;
      elsif age_full(level0_count, level0_age) & level0[0].bank = k then
        owner[k] := OWN_LEVEL0;
      elsif age_full(derived_count, derived_age) & derived[0].bank = k then
        owner[k] := OWN_DERIVED;
      elsif request[k] then
        owner[k] := OWN_GATHER;
      elsif level0_count > 0 & level0[0].bank = k then
        owner[k] := OWN_LEVEL0;
      elsif derived_count > 0 & derived[0].bank = k then
        owner[k] := OWN_DERIVED;
      endif;
    endfor;

    lost := false;
    level0_granted := false;
    derived_granted := false;
    for k: bank_t do
      if request[k] & owner[k] != OWN_GATHER then
        lost := true;
      endif;
      if replay.valid & replay.banks[k] then
        assert owner[k] = OWN_REPLAY "replay forced";
      endif;
      if owner[k] = OWN_LEVEL0 then
        level0_granted := true;
      endif;
      if owner[k] = OWN_DERIVED then
        derived_granted := true;
      endif;
    endfor;
    assert !(stall & lost) "stall longer than one cycle";

    -- builder requests wait a bounded time
    if level0_count > 0 & !level0_granted then
      assert level0_age < WAIT_BOUND "level 0 queue head starved";
    endif;
    if derived_count > 0 & !derived_granted then
      assert derived_age < WAIT_BOUND "derived queue head starved";
    endif;

    -- check the quad captured at this edge against its access
    if captured.valid & captured.kind != BORDER then
      for k: bank_t do
        if captured.banks[k] then
          assert fresh[k] "capture register read after its cycle";
          assert capture[k].kind = TAG_CELL & capture[k].id = captured.id
                 & capture[k].coarse = captured.coarse "quad from another access";
        endif;
      endfor;
    endif;

    -- check builder read data in the cycle after its capture
    for k: bank_t do
      if builder_rvalid[k] then
        assert fresh[k] & capture[k].kind = TAG_BUILDER "builder read data lost";
      endif;
    endfor;

    -- filter input: a two-cycle cell pairs its coarse quad with the held fine quad
    clear_stage(next_horizontal);
    if quad.valid then
      if quad.kind != TWO then
        next_horizontal.valid := true;
        next_horizontal.id := quad.id;
      elsif quad.coarse then
        assert live(hold, quad.id) "coarse quad without its fine quad";
        next_horizontal.valid := true;
        next_horizontal.id := quad.id;
      endif;
    endif;
    if HOLD_FINE then
      next_hold := hold;
      if quad.valid & quad.kind = TWO & !quad.coarse then
        next_hold.valid := true;
        next_hold.id := quad.id;
      elsif next_horizontal.valid & live(hold, next_horizontal.id) then
        clear_stage(next_hold);
      endif;
    else
      clear_stage(next_hold);
      if quad.valid & quad.kind = TWO & !quad.coarse then
        next_hold.valid := true;
        next_hold.id := quad.id;
      endif;
    endif;

    -- output buffer
    next_count := buffer_count;
    if ready then
      next_count := next_count - BEAT;
    endif;
    if blend.valid then
      assert blend.id = expect_id "cell out of order, dropped or repeated";
      next_count := next_count + 1;
      expect_id := (expect_id + 1) % IDS;
    endif;
    assert next_count <= OUT "output buffer overflow";
    if !WITH_OUTPUT then
      next_count := 0;
    endif;

    -- access sampled at the next edge
    clear_access(next_issued);
    clear_access(next_replay);
    if replay.valid then
      next_issued := replay;
    elsif g0.valid & !stall then
      if lost then
        next_replay.valid := true;
        next_replay.id := g0.id;
        next_replay.kind := g0.kind;
        next_replay.coarse := g0.coarse;
        next_replay.banks := request;
      else
        next_issued.valid := true;
        next_issued.id := g0.id;
        next_issued.kind := g0.kind;
        next_issued.coarse := g0.coarse;
        next_issued.banks := request;
      endif;
    endif;

    -- SRAM sample and capture registers
    for k: bank_t do
      if sampled[k].kind != TAG_NONE then
        capture[k] := sampled[k];
        fresh[k] := true;
      else
        fresh[k] := false;
      endif;
      builder_rvalid[k] := sampled[k].kind = TAG_BUILDER;
      undefine sampled[k];
      sampled[k].kind := TAG_NONE;
      if owner[k] = OWN_REPLAY then
        sampled[k].kind := TAG_CELL;
        sampled[k].id := replay.id;
        sampled[k].coarse := replay.coarse;
      elsif owner[k] = OWN_GATHER then
        sampled[k].kind := TAG_CELL;
        sampled[k].id := g0.id;
        sampled[k].coarse := g0.coarse;
      elsif owner[k] = OWN_DERIVED & derived[0].read then
        sampled[k].kind := TAG_BUILDER;
      endif;
    endfor;

    -- G0: hold on the stall, step a two-cycle cell, or load when the buffer has room
    next_g0 := g0;
    load := false;
    if !stall then
      if g0.valid & g0.kind = TWO & !g0.coarse then
        next_g0.coarse := true;
      else
        if g0.valid then
          undefine next_g0;
          next_g0.valid := false;
        endif;
        load := offer > 0 & loadable;
      endif;
    endif;
    assert load = (offer > 0) "offer without a load";
    if load then
      make_cell(offer, next_g0);
      next_id := (next_id + 1) % IDS;
      g0_age := 0;
    elsif next_g0.valid then
      assert g0_age < G0_BOUND "cell held in G0 too long";
      g0_age := g0_age + 1;
    else
      g0_age := 0;
    endif;

    -- builder queues
    if level0_granted then
      for i: 0..DEPTH-1 do
        if i < DEPTH - 1 then
          level0[i] := level0[i + 1];
        endif;
      endfor;
      undefine level0[DEPTH - 1];
      level0_count := level0_count - 1;
      level0_age := 0;
    elsif level0_count > 0 & level0_age < AGE_CAP then
      level0_age := level0_age + 1;
    endif;
    if derived_granted then
      for i: 0..DEPTH-1 do
        if i < DEPTH - 1 then
          derived[i] := derived[i + 1];
        endif;
      endfor;
      undefine derived[DEPTH - 1];
      derived_count := derived_count - 1;
      derived_age := 0;
    elsif derived_count > 0 & derived_age < AGE_CAP then
      derived_age := derived_age + 1;
    endif;
    if input_wait > 0 then
      input_wait := input_wait - 1;
    endif;
    if level0_push then
      level0[level0_count].read := false;
      level0[level0_count].bank := level0_word;
      level0_word := 1 - level0_word;
      level0_count := level0_count + 1;
      input_wait := INPUT_GAP - 1;
    endif;
    if derived_push > 0 then
      derived[derived_count].read := derived_push <= 2;
      if derived_push = 1 then
        derived[derived_count].bank := 0;
      else
        derived[derived_count].bank := 2;
      endif;
      derived_count := derived_count + 1;
    endif;
    if level0_count = 0 then
      level0_age := 0;
    endif;
    if derived_count = 0 then
      derived_age := 0;
    endif;

    -- registered pipeline
    out_space := OUT - buffer_count;
    buffer_count := next_count;
    entered := blend.valid;
    blend := vertical;
    vertical := horizontal;
    horizontal := next_horizontal;
    hold := next_hold;
    quad := captured;
    captured := issued;
    issued := next_issued;
    replay := next_replay;
    stall := lost;
    g0 := next_g0;

    assert tracked() <= TRACK "tracking queue overflow";
    assert cells_in_flight() <= IN_FLIGHT "too many cells between G0 and the buffer";
    normalize();
  end;
end;

startstate
begin
  undefine g0;
  g0.valid := false;
  stall := false;
  clear_access(replay);
  for k: bank_t do
    undefine sampled[k];
    sampled[k].kind := TAG_NONE;
    undefine capture[k];
    capture[k].kind := TAG_NONE;
    fresh[k] := false;
    builder_rvalid[k] := false;
  endfor;
  clear_access(issued);
  clear_access(captured);
  clear_access(quad);
  clear_stage(hold);
  clear_stage(horizontal);
  clear_stage(vertical);
  clear_stage(blend);
  buffer_count := 0;
  entered := false;
  out_space := OUT;
  g0_age := 0;
  next_id := 0;
  expect_id := 0;
  undefine level0;
  level0_count := 0;
  level0_age := 0;
  undefine derived;
  derived_count := 0;
  derived_age := 0;
  input_wait := 0;
  level0_word := 0;
end;
