-- Band ring protocol

-- Sizes are cut down from the design (ring 32, frame start aligned to 8).
const
  RING: 4;
  ALIGN: 2;
  MAX_SRC: 5;
  MAX_GRID: 2;
  FLIGHT: 2;
  QUEUE: 2;
  LINK: 3;
  TOP: 31;

  -- Each switch set to false restores the rule as first written.
  CUT_PAIR: true;
  KEEP_ORDER: true;
  KEEP_IDLE: true;
  RING_DONE: true;

type
  row_t: 0..TOP;
  src_t: 1..MAX_SRC;
  rel_t: 0..MAX_SRC;
  grid_t: 0..MAX_GRID;

  rx_state_t: enum { RX_NONE, RX_RECEIVING, RX_ENDED };

  slot_t: record
    valid: boolean;
    row: row_t;
    complete: boolean;
    derived: boolean;
  end;

  item_kind_t: enum { ITEM_PAIR, ITEM_END };
  item_t: record
    kind: item_kind_t;
    target: row_t;
  end;

  flight_t: record
    first: row_t;
    read_end: row_t;
  end;

  status_t: record
    done: row_t;
    rx_first: row_t;
    rx_end: row_t;
    prev_end: row_t;
  end;

  frame_t: record
    first: row_t;
    src: src_t;
    grid: grid_t;
  end;

  -- Each direction keeps its order, as registered signals do.
  up_kind_t: enum { MSG_STATUS, MSG_OFFER };
  up_t: record
    kind: up_kind_t;
    status: status_t;
    frame: frame_t;
  end;

  down_kind_t: enum { MSG_KEEP, MSG_TAKE };
  down_t: record
    kind: down_kind_t;
    keep: row_t;
  end;

var
  -- camera
  cam_held: boolean;
  cam_busy: boolean;
  cam_target: rel_t;
  cam_partial: boolean;

  -- builder
  next_first: row_t;
  rx_state: rx_state_t;
  rx_first: row_t;
  rx_src: src_t;
  rx_done: rel_t;
  rx_open: boolean;
  rx_end: row_t;
  prev_first: row_t;
  prev_end: row_t;
  wait_full: boolean;
  band_done: row_t;
  keep_view: row_t;
  slots: array [0..RING-1] of slot_t;
  queue: array [0..QUEUE-1] of item_t;
  queue_count: 0..QUEUE;

  -- messages in transit
  up: array [0..LINK-1] of up_t;
  up_count: 0..LINK;
  down: array [0..LINK-1] of down_t;
  down_count: 0..LINK;

  -- projection
  status_view: status_t;
  offer_valid: boolean;
  offer: frame_t;
  p_active: boolean;
  p_first: row_t;
  p_src: src_t;
  p_rows_left: grid_t;
  p_has_row: boolean;
  p_lo: rel_t;
  p_wait: boolean;
  w_lo: rel_t;
  w_hi: rel_t;
  latest: row_t;
  flight: array [0..FLIGHT-1] of flight_t;
  flight_count: 0..FLIGHT;
  keep: row_t;

-- Row helpers

function slot_of(r: row_t): 0..RING-1;
begin
  return r % RING;
end;

function holds(r: row_t): boolean;
begin
  return slots[slot_of(r)].valid & slots[slot_of(r)].row = r & slots[slot_of(r)].complete;
end;

function rounded(n: src_t): row_t;
begin
  return n + (ALIGN - n % ALIGN) % ALIGN;
end;

function read_by_flight(r: row_t): boolean;
begin
  for i: 0..FLIGHT-1 do
    if i < flight_count & flight[i].first <= r & r < flight[i].read_end then
      return true;
    endif;
  endfor;
  return false;
end;

-- Builder side

procedure publish();
var n: 0..LINK;
begin
  if up_count > 0 & up[up_count - 1].kind = MSG_STATUS then
    n := up_count - 1;
  else
    assert up_count < LINK "status link overflow";
    n := up_count;
    up_count := up_count + 1;
  endif;
  undefine up[n];
  up[n].kind := MSG_STATUS;
  up[n].status.done := band_done;
  if rx_state != RX_NONE then
    up[n].status.rx_first := rx_first;
    up[n].status.rx_end := rx_end;
  endif;
  if !isundefined(prev_end) then
    up[n].status.prev_end := prev_end;
  endif;
end;

procedure offer_frame(grid: grid_t);
begin
  assert up_count < LINK "offer link overflow";
  undefine up[up_count];
  up[up_count].kind := MSG_OFFER;
  up[up_count].frame.first := rx_first;
  up[up_count].frame.src := rx_src;
  up[up_count].frame.grid := grid;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i: 0..LINK-2 do
    up[i] := up[i + 1];
  endfor;
  undefine up[LINK - 1];
  up_count := up_count - 1;
end;

procedure pop_down();
begin
  for i: 0..LINK-2 do
    down[i] := down[i + 1];
  endfor;
  undefine down[LINK - 1];
  down_count := down_count - 1;
end;

procedure push(kind: item_kind_t; target: row_t);
begin
  assert queue_count < QUEUE "derived queue overflow";
  queue[queue_count].kind := kind;
  if kind = ITEM_END then
    queue[queue_count].target := target;
  else
    undefine queue[queue_count].target;
  endif;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: 0..QUEUE-2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

-- Start a level 0 row in its slot. The old contents are lost at once.
-- The builder's own readback of a pair also holds its rows until band_done passes them.
function ring_room(g: row_t): boolean;
begin
  return g < keep_view + RING & (!RING_DONE | g < band_done + RING);
end;

procedure open_row(r: row_t);
begin
  if slots[slot_of(r)].valid then
    assert !read_by_flight(slots[slot_of(r)].row) "row overwritten while an issued row reads it";
  endif;
  slots[slot_of(r)].valid := true;
  slots[slot_of(r)].row := r;
  slots[slot_of(r)].complete := false;
  slots[slot_of(r)].derived := false;
end;

-- Projection side

function keep_value(): row_t;
begin
  if KEEP_ORDER then
    if flight_count > 0 then
      return flight[0].first;
    endif;
    if p_active then
      if p_has_row then
        return p_first + p_lo;
      endif;
      return p_first;
    endif;
    if offer_valid then
      return offer.first;
    endif;
    if KEEP_IDLE & status_view.done > keep then
      return status_view.done;
    endif;
    return keep;
  else
    if !p_active & offer_valid then
      return offer.first;
    endif;
    if flight_count > 0 then
      return flight[0].first;
    endif;
    if !isundefined(latest) then
      return latest;
    endif;
    return keep;
  endif;
end;

procedure update_keep();
var k: row_t;
begin
  k := keep_value();
  if k != keep then
    keep := k;
    if down_count > 0 & down[down_count - 1].kind = MSG_KEEP then
      down[down_count - 1].keep := k;
    else
      assert down_count < LINK "band_keep link overflow";
      down[down_count].kind := MSG_KEEP;
      down[down_count].keep := k;
      down_count := down_count + 1;
    endif;
  endif;
end;

-- Whether a row of the projection's frame was received, from the builder's own state.
function row_exists(r: row_t): boolean;
begin
  if rx_state != RX_NONE & rx_first = p_first then
    if r < rx_first + rx_done then
      return true;
    endif;
    assert rx_state = RX_ENDED "row issued before it is complete";
    return false;
  endif;
  assert !isundefined(prev_first) & prev_first = p_first "projected frame unknown to the builder";
  return r < prev_end;
end;

procedure finish_frame();
begin
  if p_active & p_rows_left = 0 & !p_wait then
    p_active := false;
    undefine p_first;
    undefine p_src;
    undefine p_rows_left;
    undefine p_has_row;
    undefine p_lo;
  endif;
end;

-- Shift every row number down by a multiple of the ring so that states repeat

procedure low(var m: row_t; var r: row_t);
begin
  if !isundefined(r) & r < m then
    m := r;
  endif;
end;

procedure shift(var r: row_t; s: row_t);
begin
  if !isundefined(r) then
    r := r - s;
  endif;
end;

procedure normalize();
var m: row_t; s: row_t;
begin
  m := next_first;
  low(m, rx_first); low(m, rx_end); low(m, prev_first); low(m, prev_end);
  low(m, band_done); low(m, keep_view);
  for i: 0..QUEUE-1 do low(m, queue[i].target); endfor;
  for i: 0..LINK-1 do
    low(m, up[i].status.done); low(m, up[i].status.rx_first); low(m, up[i].status.rx_end);
    low(m, up[i].status.prev_end); low(m, up[i].frame.first); low(m, down[i].keep);
  endfor;
  low(m, status_view.done); low(m, status_view.rx_first); low(m, status_view.rx_end); low(m, status_view.prev_end);
  low(m, offer.first); low(m, p_first); low(m, latest); low(m, keep);
  for i: 0..FLIGHT-1 do low(m, flight[i].first); low(m, flight[i].read_end); endfor;

  s := m - m % RING;
  if s = 0 then
    return;
  endif;

  shift(next_first, s);
  shift(rx_first, s); shift(rx_end, s); shift(prev_first, s); shift(prev_end, s);
  shift(band_done, s); shift(keep_view, s);
  for i: 0..QUEUE-1 do shift(queue[i].target, s); endfor;
  for i: 0..LINK-1 do
    shift(up[i].status.done, s); shift(up[i].status.rx_first, s); shift(up[i].status.rx_end, s);
    shift(up[i].status.prev_end, s); shift(up[i].frame.first, s); shift(down[i].keep, s);
  endfor;
  shift(status_view.done, s); shift(status_view.rx_first, s); shift(status_view.rx_end, s); shift(status_view.prev_end, s);
  shift(offer.first, s); shift(p_first, s); shift(latest, s); shift(keep, s);
  for i: 0..FLIGHT-1 do shift(flight[i].first, s); shift(flight[i].read_end, s); endfor;

  -- rows below every reference are stale and indistinguishable
  for i: 0..RING-1 do
    if slots[i].valid then
      if slots[i].row < s then
        slots[i].valid := false;
        undefine slots[i].row;
        undefine slots[i].complete;
        undefine slots[i].derived;
      else
        slots[i].row := slots[i].row - s;
      endif;
    endif;
  endfor;
end;

-- Camera

function camera_finished(): boolean;
begin
  if rx_state != RX_RECEIVING | !cam_busy then
    return true;
  endif;
  return rx_done = cam_target & rx_open = cam_partial;
end;

-- A beat with tuser ends the input of the frame before, even while it is held.
rule "present tuser"
  !cam_held & camera_finished() & queue_count < QUEUE
==>
begin
  cam_held := true;
  if rx_state = RX_RECEIVING then
    rx_end := rx_first + rx_done;
    rx_open := false;
    rx_state := RX_ENDED;
    push(ITEM_END, next_first);
    publish();
  endif;
  cam_busy := false;
  undefine cam_target;
  undefine cam_partial;
  normalize();
end;

ruleset src: src_t; enable: boolean; grid: grid_t; target: rel_t; partial: boolean do
  rule "accept first beat"
    cam_held & !wait_full & ring_room(next_first)
    & target <= src & (target < src | !partial) & (target > 0 | partial)
    & (enable | (src = 1 & grid = 0 & target = 0 & partial))
  ==>
  begin
    cam_held := false;
    if enable then
      if rx_state = RX_NONE then
        undefine prev_first;
        undefine prev_end;
      else
        prev_first := rx_first;
        prev_end := rx_end;
      endif;
      rx_state := RX_RECEIVING;
      rx_first := next_first;
      rx_src := src;
      rx_done := 0;
      rx_open := true;
      rx_end := next_first + src;
      next_first := next_first + rounded(src);
      open_row(rx_first);

      wait_full := true;
      offer_frame(grid);

      cam_busy := true;
      cam_target := target;
      cam_partial := partial;
      publish();
    endif;
    normalize();
  end;
end;

rule "finish row"
  rx_state = RX_RECEIVING & rx_open & rx_done < cam_target & queue_count + 2 <= QUEUE
==>
begin
  slots[slot_of(rx_first + rx_done)].complete := true;
  rx_done := rx_done + 1;
  rx_open := false;
  if rx_done % 2 = 0 then
    push(ITEM_PAIR, 0);
  endif;
  if rx_done = rx_src then
    rx_state := RX_ENDED;
    push(ITEM_END, next_first);
    cam_busy := false;
    undefine cam_target;
    undefine cam_partial;
  endif;
  normalize();
end;

rule "start row"
  rx_state = RX_RECEIVING & !rx_open & rx_done < rx_src
  & (rx_done < cam_target | (rx_done = cam_target & cam_partial))
  & ring_room(rx_first + rx_done)
==>
begin
  open_row(rx_first + rx_done);
  rx_open := true;
  normalize();
end;

-- The level 1 row of a pair overwrites the level 1 row RING older, built from
-- level 0 rows 2 RING below the pair.
rule "derive pair"
  queue_count > 0 & queue[0].kind = ITEM_PAIR
==>
var d: row_t;
begin
  d := band_done;
  assert holds(d) & holds(d + 1) "pair derived before both rows are complete";
  if d >= 2 * RING then
    assert !read_by_flight(d - 2 * RING) & !read_by_flight(d - 2 * RING + 1) "level 1 row overwritten while an issued row reads it";
  endif;
  slots[slot_of(d)].derived := true;
  band_done := d + 2;
  pop();
  publish();
  normalize();
end;

rule "jump band_done"
  queue_count > 0 & queue[0].kind = ITEM_END
==>
begin
  assert queue[0].target >= band_done "band_done jumps back";
  band_done := queue[0].target;
  pop();
  publish();
  normalize();
end;

rule "deliver take"
  down_count > 0 & down[0].kind = MSG_TAKE
==>
begin
  assert wait_full "take without a waiting frame";
  wait_full := false;
  pop_down();
end;

rule "deliver band_keep"
  down_count > 0 & down[0].kind = MSG_KEEP
==>
begin
  assert down[0].keep >= keep_view "band_keep moves back";
  keep_view := down[0].keep;
  pop_down();
  normalize();
end;

-- Projection

rule "deliver waiting frame"
  up_count > 0 & up[0].kind = MSG_OFFER
==>
begin
  assert !offer_valid "waiting frame offered twice";
  offer_valid := true;
  offer := up[0].frame;
  pop_up();
  update_keep();
  normalize();
end;

rule "deliver band_done"
  up_count > 0 & up[0].kind = MSG_STATUS
==>
begin
  assert up[0].status.done >= status_view.done "band_done moves back";
  status_view := up[0].status;
  pop_up();
  update_keep();
  normalize();
end;

rule "take frame"
  !p_active & offer_valid
==>
begin
  assert down_count < LINK "take link overflow";
  down[down_count].kind := MSG_TAKE;
  undefine down[down_count].keep;
  down_count := down_count + 1;
  p_active := true;
  p_first := offer.first;
  p_src := offer.src;
  p_rows_left := offer.grid;
  p_has_row := false;
  undefine p_lo;
  offer_valid := false;
  undefine offer;
  finish_frame();
  update_keep();
  normalize();
end;

ruleset lo: 0..MAX_SRC-1; hi: 0..MAX_SRC-1 do
  rule "evaluate end cells"
    p_active & !p_wait & p_rows_left > 0 & lo <= hi & hi < p_src
  ==>
  var l: rel_t; h: rel_t; bound: 0..MAX_SRC+RING;
  begin
    l := lo;
    if p_has_row & l < p_lo then
      l := p_lo;
    endif;
    h := hi;
    if CUT_PAIR then
      bound := l - l % 2 + RING - 1;
    else
      bound := l + RING - 1;
    endif;
    if h > bound then
      h := bound;
    endif;
    p_wait := true;
    w_lo := l;
    w_hi := h;
    p_lo := l;
    p_has_row := true;
    latest := p_first + l;
    p_rows_left := p_rows_left - 1;
    update_keep();
    normalize();
  end;
end;

rule "issue row"
  p_wait & p_first + w_hi < status_view.done & flight_count < FLIGHT
==>
var e: row_t; stop: row_t; r: row_t;
begin
  assert !isundefined(status_view.rx_first) "row issued without frame status";
  if status_view.rx_first = p_first then
    e := status_view.rx_end;
  else
    e := status_view.prev_end;
  endif;

  -- check every row the window covers
  r := p_first + w_lo;
  while r <= p_first + w_hi do
    assert row_exists(r) = (r < e) "projection misjudges a missing row";
    if r < e then
      assert holds(r) "cell would read a row that is not held";
      if (r - p_first) % 2 = 0 & r + 1 <= p_first + w_hi & r + 1 < e then
        assert slots[slot_of(r)].derived "cell would read a level 1 row not yet written";
      endif;
    endif;
    r := r + 1;
  endwhile;

  stop := p_first + w_hi + 1;
  if e < stop then
    stop := e;
  endif;
  if stop < p_first + w_lo then
    stop := p_first + w_lo;
  endif;
  flight[flight_count].first := p_first + w_lo;
  flight[flight_count].read_end := stop;
  flight_count := flight_count + 1;

  p_wait := false;
  undefine w_lo;
  undefine w_hi;
  finish_frame();
  update_keep();
  normalize();
end;

rule "reads done"
  flight_count > 0
==>
begin
  for i: 0..FLIGHT-2 do
    flight[i] := flight[i + 1];
  endfor;
  undefine flight[FLIGHT - 1];
  flight_count := flight_count - 1;
  update_keep();
  normalize();
end;

startstate
begin
  cam_held := false;
  cam_busy := false;
  undefine cam_target;
  undefine cam_partial;

  next_first := 0;
  rx_state := RX_NONE;
  undefine rx_first;
  undefine rx_src;
  undefine rx_done;
  undefine rx_open;
  undefine rx_end;
  undefine prev_first;
  undefine prev_end;
  wait_full := false;
  band_done := 0;
  keep_view := 0;
  for i: 0..RING-1 do
    slots[i].valid := false;
    undefine slots[i].row;
    undefine slots[i].complete;
    undefine slots[i].derived;
  endfor;
  undefine queue;
  queue_count := 0;

  undefine up;
  up_count := 0;
  undefine down;
  down_count := 0;

  status_view.done := 0;
  undefine status_view.rx_first;
  undefine status_view.rx_end;
  undefine status_view.prev_end;
  offer_valid := false;
  undefine offer;
  p_active := false;
  undefine p_first;
  undefine p_src;
  undefine p_rows_left;
  undefine p_has_row;
  undefine p_lo;
  p_wait := false;
  undefine w_lo;
  undefine w_hi;
  undefine latest;
  undefine flight;
  flight_count := 0;
  keep := 0;
end;

-- Ownership and data: every row an issued row reads stays in its slot, complete.
invariant "issued rows held"
  forall i: 0..FLIGHT-1 do
    i < flight_count ->
      forall r: row_t do
        (flight[i].first <= r & r < flight[i].read_end) -> holds(r)
      end
  end;

-- Deadlock freedom
liveness "every output row issues" !p_wait;
liveness "every frame is projected" !p_active;
liveness "every first beat is accepted" !cam_held;
liveness "every frame input ends" rx_state != RX_RECEIVING;
