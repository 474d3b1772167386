-- Band ring protocol

-- Sizes are cut down from the design (ring 32, frame start aligned to 8).
const
  RING: 4;
  ALIGN: 2;
  MAX_SRC: 6;
  MAX_GRID: 1;
  FLIGHT: 1;
  QUEUE: 2;
  TOP: 31;

  -- Each switch set to false restores a rule as it stood before its correction.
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

  -- builder outputs as the projection samples them
  status_t: record
    done: row_t;
    rx_first: row_t;
    rx_end: row_t;
    prev_end: row_t;
    wait_full: boolean;
    wait_src: src_t;
    wait_grid: grid_t;
  end;

  -- projection outputs as the builder samples them
  control_t: record
    keep: row_t;
    take_phase: boolean;
  end;

var
  -- camera
  cam_held: boolean;
  cam_busy: boolean;
  cam_target: rel_t;
  cam_partial: boolean;
  cam_skipped: boolean;

  -- builder
  next_first: row_t;
  rx_state: rx_state_t;
  rx_first: row_t;
  rx_src: src_t;
  rx_grid: grid_t;
  rx_done: rel_t;
  rx_open: boolean;
  rx_end: row_t;
  prev_first: row_t;
  prev_end: row_t;
  wait_full: boolean;
  band_done: row_t;
  slots: array [0..RING-1] of slot_t;
  queue: array [0..QUEUE-1] of item_t;
  queue_count: 0..QUEUE;
  control_view: control_t;

  -- One message in transit each way. A unit acts again only after the other
  -- has sampled it, except that a sample may update the reply in transit.
  status_sent: boolean;
  status_msg: status_t;
  control_sent: boolean;
  control_msg: control_t;

  -- projection
  status_view: status_t;
  taken: boolean;
  take_phase: boolean;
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

-- Rows and slots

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
    if i < flight_count then
      if flight[i].first <= r & r < flight[i].read_end then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Builder

procedure publish();
begin
  status_sent := true;
  undefine status_msg;
  status_msg.done := band_done;
  status_msg.wait_full := wait_full;
  if rx_state != RX_NONE then
    status_msg.rx_first := rx_first;
    status_msg.rx_end := rx_end;
  endif;
  if !isundefined(prev_end) then
    status_msg.prev_end := prev_end;
  endif;
  if wait_full then
    status_msg.wait_src := rx_src;
    status_msg.wait_grid := rx_grid;
  endif;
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
  for i: 0..QUEUE-1 do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

-- The builder's own readback of a pair holds its rows until band_done passes them.
function ring_room(g: row_t): boolean;
begin
  return g < control_view.keep + RING & (!RING_DONE | g < band_done + RING);
end;

-- Start a level 0 row in its slot. The old contents are lost at once.
procedure open_row(r: row_t);
begin
  if slots[slot_of(r)].valid then
    assert !read_by_flight(slots[slot_of(r)].row) "row overwritten while an issued row reads it";
  endif;
  slots[slot_of(r)].valid := true;
  slots[slot_of(r)].row := r;
  slots[slot_of(r)].complete := false;
end;

-- Projection

function offered(): boolean;
begin
  return status_view.wait_full & !taken;
end;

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
    if offered() then
      return status_view.rx_first;
    endif;
    if KEEP_IDLE & status_view.done > keep then
      return status_view.done;
    endif;
    return keep;
  else
    if !p_active & offered() then
      return status_view.rx_first;
    endif;
    if flight_count > 0 then
      return flight[0].first;
    endif;
    if KEEP_IDLE & !p_active then
      if status_view.done > keep then
        return status_view.done;
      endif;
      return keep;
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
    control_sent := true;
    control_msg.keep := k;
    control_msg.take_phase := take_phase;
  endif;
end;

-- Whether a row of the projected frame was received, from the builder's own state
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
  if !isundefined(r) then
    if r < m then
      m := r;
    endif;
  endif;
end;

procedure shift(var r: row_t; s: row_t);
begin
  if !isundefined(r) then
    r := r - s;
  endif;
end;

procedure low_status(var m: row_t; var v: status_t);
begin
  low(m, v.done); low(m, v.rx_first); low(m, v.rx_end); low(m, v.prev_end);
end;

procedure shift_status(var v: status_t; s: row_t);
begin
  shift(v.done, s); shift(v.rx_first, s); shift(v.rx_end, s); shift(v.prev_end, s);
end;

-- Forget the contents of every slot whose row nobody can read again: no issued
-- row, no later window of the projected frame, no waiting frame and no pair
-- still to be derived. Only true needs count here, never band_keep.
procedure forget_dead_rows();
var need: row_t;
begin
  need := band_done;
  for i: 0..FLIGHT-1 do
    if i < flight_count then
      if flight[i].first < need then
        need := flight[i].first;
      endif;
    endif;
  endfor;
  if p_active then
    if p_has_row then
      if p_first + p_lo < need then
        need := p_first + p_lo;
      endif;
    elsif p_first < need then
      need := p_first;
    endif;
  endif;
  if wait_full & rx_first < need then
    need := rx_first;
  endif;
  for i: 0..RING-1 do
    if slots[i].valid then
      if slots[i].row < need then
        slots[i].valid := false;
        undefine slots[i].row;
        undefine slots[i].complete;
      endif;
    endif;
  endfor;
end;

procedure normalize();
var m: row_t; s: row_t;
begin
  forget_dead_rows();
  m := next_first;
  low(m, rx_first); low(m, rx_end); low(m, prev_first); low(m, prev_end);
  low(m, band_done); low(m, control_view.keep);
  for i: 0..QUEUE-1 do low(m, queue[i].target); endfor;
  low_status(m, status_msg); low(m, control_msg.keep);
  low_status(m, status_view);
  low(m, p_first); low(m, latest); low(m, keep);
  for i: 0..FLIGHT-1 do low(m, flight[i].first); low(m, flight[i].read_end); endfor;

  s := m - m % RING;
  if s = 0 then
    return;
  endif;

  shift(next_first, s);
  shift(rx_first, s); shift(rx_end, s); shift(prev_first, s); shift(prev_end, s);
  shift(band_done, s); shift(control_view.keep, s);
  for i: 0..QUEUE-1 do shift(queue[i].target, s); endfor;
  shift_status(status_msg, s); shift(control_msg.keep, s);
  shift_status(status_view, s);
  shift(p_first, s); shift(latest, s); shift(keep, s);
  for i: 0..FLIGHT-1 do shift(flight[i].first, s); shift(flight[i].read_end, s); endfor;

  -- Rows below every reference are stale and alike.
  for i: 0..RING-1 do
    if slots[i].valid then
      if slots[i].row < s then
        slots[i].valid := false;
        undefine slots[i].row;
        undefine slots[i].complete;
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

-- A beat with tuser ends the input of the frame before it, even while it is held.
rule "present tuser"
  !cam_held & camera_finished() & queue_count < QUEUE & !status_sent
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

-- The camera commits at the first beat to the rows it will send before the next
-- tuser. Disabled frames never come twice in a row, so that a run of them
-- cannot hide a stopped projection from the deadlock check.
ruleset src: src_t; enable: boolean; grid: grid_t; target: rel_t; partial: boolean do
  rule "accept first beat"
    cam_held & !wait_full & ring_room(next_first) & !status_sent
    & target <= src & (target < src | !partial) & (target > 0 | partial)
    & (enable | (src = 1 & grid = 0 & target = 0 & partial & !cam_skipped))
  ==>
  begin
    cam_held := false;
    cam_skipped := !enable;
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
      rx_grid := grid;
      rx_done := 0;
      rx_open := true;
      rx_end := next_first + src;
      next_first := next_first + rounded(src);
      open_row(rx_first);
      wait_full := true;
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

-- The level 1 row of a pair overwrites the level 1 row RING older, which is
-- built from the level 0 rows 2 RING below the pair.
rule "derive pair"
  queue_count > 0 & queue[0].kind = ITEM_PAIR & !status_sent
==>
var d: row_t;
begin
  d := band_done;
  assert holds(d) & holds(d + 1) "pair derived from rows that are not held";
  if d >= 2 * RING then
    assert !read_by_flight(d - 2 * RING) & !read_by_flight(d - 2 * RING + 1)
      "level 1 row overwritten while an issued row reads it";
  endif;
  band_done := d + 2;
  pop();
  publish();
  normalize();
end;

rule "jump band_done"
  queue_count > 0 & queue[0].kind = ITEM_END & !status_sent
==>
begin
  assert queue[0].target >= band_done "band_done jumps back";
  band_done := queue[0].target;
  pop();
  publish();
  normalize();
end;

rule "sample projection"
  control_sent
==>
begin
  assert control_msg.keep >= control_view.keep "band_keep moves back";
  if control_msg.take_phase != control_view.take_phase then
    assert wait_full "take without a waiting frame";
    wait_full := false;
    publish();
  endif;
  control_view := control_msg;
  control_sent := false;
  undefine control_msg;
  normalize();
end;

-- Projection

rule "sample builder"
  status_sent
==>
begin
  assert status_msg.done >= status_view.done "band_done moves back";
  if !isundefined(status_view.rx_first) & !isundefined(status_msg.rx_first) then
    if status_msg.rx_first != status_view.rx_first then
      assert !offered() "second waiting frame before the first is taken";
      taken := false;
    endif;
  endif;
  status_view := status_msg;
  status_sent := false;
  undefine status_msg;
  update_keep();
  normalize();
end;

rule "take frame"
  !p_active & offered() & !control_sent
==>
begin
  taken := true;
  take_phase := !take_phase;
  p_active := true;
  p_first := status_view.rx_first;
  p_src := status_view.wait_src;
  p_rows_left := status_view.wait_grid;
  p_has_row := false;
  undefine p_lo;
  finish_frame();
  control_sent := true;
  control_msg.keep := keep;
  control_msg.take_phase := take_phase;
  update_keep();
  normalize();
end;

ruleset lo: 0..MAX_SRC-1; hi: 0..MAX_SRC-1 do
  rule "evaluate end cells"
    p_active & !p_wait & p_rows_left > 0 & lo <= hi & hi < p_src & !control_sent
  ==>
  var l: rel_t; h: rel_t; bound: 0..MAX_SRC+RING;
  begin
    l := lo;
    if p_has_row & l < p_lo then
      l := p_lo;
    endif;
    h := hi;
    if CUT_PAIR then
      bound := l + RING - 2;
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
    if !KEEP_ORDER then
      latest := p_first + l;
    endif;
    p_rows_left := p_rows_left - 1;
    update_keep();
    normalize();
  end;
end;

rule "issue row"
  p_wait & p_first + w_hi < status_view.done & flight_count < FLIGHT & !control_sent
==>
var e: row_t; stop: row_t; r: row_t;
begin
  assert !isundefined(status_view.rx_first) "row issued without frame status";
  if status_view.rx_first = p_first then
    e := status_view.rx_end;
  else
    e := status_view.prev_end;
  endif;

  -- check every row that the window covers
  r := p_first + w_lo;
  while r <= p_first + w_hi do
    assert row_exists(r) = (r < e) "projection misjudges a missing row";
    if r < e then
      assert holds(r) "cell would read a row that is not held";
      if (r - p_first) % 2 = 0 & r + 1 <= p_first + w_hi & r + 1 < e then
        assert r + 2 <= band_done "cell would read a level 1 row not yet written";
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
  flight_count > 0 & !control_sent
==>
begin
  for i: 0..FLIGHT-1 do
    if i < FLIGHT - 1 then
      flight[i] := flight[i + 1];
    endif;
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
  cam_skipped := false;

  next_first := 0;
  rx_state := RX_NONE;
  undefine rx_first;
  undefine rx_src;
  undefine rx_grid;
  undefine rx_done;
  undefine rx_open;
  undefine rx_end;
  undefine prev_first;
  undefine prev_end;
  wait_full := false;
  band_done := 0;
  for i: 0..RING-1 do
    slots[i].valid := false;
    undefine slots[i].row;
    undefine slots[i].complete;
  endfor;
  undefine queue;
  queue_count := 0;
  control_view.keep := 0;
  control_view.take_phase := false;

  status_sent := false;
  undefine status_msg;
  control_sent := false;
  undefine control_msg;

  undefine status_view;
  status_view.done := 0;
  status_view.wait_full := false;
  taken := false;
  take_phase := false;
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

-- Every row that an issued row reads stays in its slot, complete.
invariant "issued rows held"
  forall i: 0..FLIGHT-1 do
    i < flight_count ->
      forall r: row_t do
        (flight[i].first <= r & r < flight[i].read_end) -> holds(r)
      end
  end;

