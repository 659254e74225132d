-- Rosebud-RS scheduler messages on the load port

const
  THREADS: 2;
  UOPS: 3;
  QWORDS: 2;
  TAGS: 2;
  FLUSHES: 2;
  TRIPS: 1;

type
  thread_t: 0..THREADS-1;
  uop_t: 0..UOPS-1;
  tag_t: 0..TAGS-1;
  epoch_t: 0..3;
  point_t: 0..2;
  word_t: 0..QWORDS-1;
  count_t: 0..QWORDS;

  place_t: enum { RENAME, QUEUE, PIPE, SHADOW_EARLY, SHADOW_LATE, LOOP,
                  PARKING, PARKED, HEAD, RETIRED, FLUSHED };
  slot_t: enum { SLOT_FREE, SLOT_HELD, SLOT_FAILED };
  fill_t: enum { FILL_IDLE, FILL_PENDING, FILL_RECENT };
  late_t: enum { LATE_PASS, LATE_FAIL, LATE_L2MISS };
  watchdog_t: enum { WD_IDLE, WD_TRIPPED, WD_RELEASED };

  uop_r: record
    place: place_t;
    marked: boolean;
    park: boolean;
    ready: boolean;
    spec: boolean;
    pass_spec: boolean;
    epoch: epoch_t;
    dead: boolean;
    pass_ok: boolean;
    read_latest: boolean;
    doomed: boolean;
    kept: boolean;
    kept_tag: tag_t;
    wd_held: boolean;
    advances: epoch_t;
  end;

  queue_r: record
    words: array [word_t] of uop_t;
    count: count_t;
    released: count_t;
  end;

  table_r: record
    ready: boolean;
    spec: boolean;
  end;

var
  uops: array [uop_t] of uop_r;
  slots: array [uop_t] of slot_t;
  table: table_r;
  fills: array [tag_t] of fill_t;
  rq: array [thread_t] of queue_r;
  park_mode: array [thread_t] of boolean;
  releasing: array [thread_t] of boolean;
  oldest: array [thread_t] of uop_t;
  oldest_tag: array [thread_t] of tag_t;
  epoch: array [thread_t] of epoch_t;
  flush_point: array [thread_t] of array [epoch_t] of point_t;
  dispatched_since: array [thread_t] of boolean;
  watchdog: watchdog_t;
  flushes_left: 0..FLUSHES;
  trips_left: 0..TRIPS;

-- Uop 0 is a load of thread 0 and uop 1 a load that takes its address from
-- it (pointer chase), so both sit in one replay queue. Uop 2 is a load of
-- thread 1. Every uop is on the load port. The ghost fields pass_ok,
-- read_latest and doomed follow which producer pass the dependent read.
-- The ghost wd_held marks a word written into a released queue while the
-- watchdog was tripped, and advances counts the epoch advances since a
-- word's park was decided.

const
  PRODUCER: 0;
  DEPENDENT: 1;

function thread_of(u: uop_t): thread_t;
begin
  if u = 2 then return 1; endif;
  return 0;
end;

function index_of(u: uop_t): point_t;
begin
  if u = DEPENDENT then return 1; endif;
  return 0;
end;

function first_of(t: thread_t): uop_t;
begin
  if t = 1 then return 2; endif;
  return 0;
end;

function younger(a: uop_t; b: uop_t): boolean;
begin
  return index_of(a) > index_of(b);
end;

function in_block(u: uop_t): boolean;
begin
  return !(uops[u].place = RENAME | uops[u].place = RETIRED | uops[u].place = FLUSHED);
end;

function live(u: uop_t): boolean;
begin
  return in_block(u) & !uops[u].dead;
end;

function in_flight(u: uop_t): boolean;
begin
  return uops[u].place = PIPE | uops[u].place = SHADOW_EARLY |
         uops[u].place = SHADOW_LATE | uops[u].place = LOOP;
end;

function in_shadow(u: uop_t): boolean;
begin
  return uops[u].place = SHADOW_EARLY | uops[u].place = SHADOW_LATE;
end;

function word_held(u: uop_t): boolean;
begin
  return uops[u].place = PARKING | uops[u].place = PARKED;
end;

function source_ready(u: uop_t): boolean;
begin
  if u != DEPENDENT then return true; endif;
  return uops[u].ready;
end;

-- The producer pass that the dependent read is decided before the
-- dependent's own decision, because it issued at least four cycles earlier.
function producer_early_done(): boolean;
begin
  if !uops[DEPENDENT].read_latest then return true; endif;
  return uops[PRODUCER].place != SHADOW_EARLY;
end;

function producer_late_done(): boolean;
begin
  if !uops[DEPENDENT].read_latest then return true; endif;
  return !in_shadow(PRODUCER);
end;

function epoch_hold(): boolean;
begin
  return exists u: uop_t do
    word_held(u) & uops[u].epoch = (epoch[thread_of(u)] + 1) % 4
  endexists;
end;

function dispatch_open(): boolean;
begin
  return watchdog = WD_IDLE & !epoch_hold();
end;

-- A parked word is covered when a flush of a later epoch reached its index
function covered(u: uop_t): boolean;
var t: thread_t; e: epoch_t;
begin
  t := thread_of(u);
  e := uops[u].epoch;
  while e != epoch[t] do
    e := (e + 1) % 4;
    if flush_point[t][e] <= index_of(u) then return true; endif;
  endwhile;
  return false;
end;

function parks_at_slot(u: uop_t): boolean;
var t: thread_t;
begin
  t := thread_of(u);
  if watchdog != WD_IDLE | uops[u].park then return true; endif;
  if !park_mode[t] then return false; endif;
  return younger(u, oldest[t]);
end;

procedure clear_uop(u: uop_t; place: place_t);
begin
  uops[u].place := place;
  uops[u].marked := false;
  uops[u].park := false;
  uops[u].dead := false;
  uops[u].kept := false;
  undefine uops[u].kept_tag;
  uops[u].wd_held := false;
  undefine uops[u].advances;
  undefine uops[u].ready;
  undefine uops[u].spec;
  undefine uops[u].pass_spec;
  undefine uops[u].epoch;
  undefine uops[u].read_latest;
  undefine uops[u].doomed;
  if place != RETIRED then
    undefine uops[u].pass_ok;
  endif;
  slots[u] := SLOT_FREE;
end;

-- An L2 miss kept from a pass that failed early applies to the load's next
-- pass only. A mark, a fill of its tag, a pass, a park or a flush drops it.
procedure drop_kept(u: uop_t);
begin
  uops[u].kept := false;
  undefine uops[u].kept_tag;
end;

procedure mark(u: uop_t);
begin
  uops[u].marked := true;
  drop_kept(u);
end;

-- End releases and reopen dispatch once nothing is parked, then drop state
-- that no longer matters, so that equal situations are one state. A release
-- lasts until the thread has no parked word, no park in progress and no uop
-- marked to park.
procedure settle();
begin
  for t: thread_t do
    if releasing[t] & rq[t].count = 0 &
       !(exists u: uop_t do
           thread_of(u) = t & (uops[u].place = HEAD | uops[u].place = PARKING | uops[u].park)
         endexists) then
      releasing[t] := false;
      park_mode[t] := false;
      undefine oldest[t];
      undefine oldest_tag[t];
    endif;
  endfor;
  if watchdog = WD_RELEASED &
     forall t: thread_t do !releasing[t] & rq[t].count = 0 endforall &
     !(exists u: uop_t do uops[u].place = HEAD | uops[u].place = PARKING endexists) then
    watchdog := WD_IDLE;
  endif;
  for t: thread_t do
    if !(exists u: uop_t do thread_of(u) = t & word_held(u) endexists) then
      epoch[t] := 0;
      undefine flush_point[t];
      dispatched_since[t] := false;
    endif;
  endfor;
  if !live(PRODUCER) then
    table.ready := true;
    table.spec := false;
  endif;
end;

-- Slot failure reaches every holder of the slot bit. When the load parks,
-- the uops that it marks park with it, because its slot is given up and
-- can no longer mark their later passes.
procedure mark_holders(parks: boolean);
begin
  switch uops[DEPENDENT].place
  case QUEUE, HEAD:
    if uops[DEPENDENT].spec then uops[DEPENDENT].ready := false; endif;
  case PIPE, SHADOW_EARLY, SHADOW_LATE:
    if uops[DEPENDENT].pass_spec then
      mark(DEPENDENT);
      if parks then uops[DEPENDENT].park := true; endif;
    endif;
  case LOOP:
    if uops[DEPENDENT].pass_spec then
      drop_kept(DEPENDENT);
      if parks then uops[DEPENDENT].park := true; endif;
    endif;
  case PARKING, PARKED, RENAME, RETIRED, FLUSHED:
  else
    error "slot failure reached an unexpected place";
  endswitch;
  if table.spec then table.ready := false; endif;
end;

-- Ghost: the producer pass in flight is bad
procedure spoil_pass();
begin
  uops[PRODUCER].pass_ok := false;
  if in_shadow(DEPENDENT) then
    if uops[DEPENDENT].read_latest then uops[DEPENDENT].doomed := true; endif;
  endif;
end;

-- Bus 2 ends the slot failure, then wakes
procedure drive_load_bus(u: uop_t);
begin
  if slots[u] = SLOT_FAILED then slots[u] := SLOT_HELD; endif;
  if u != PRODUCER then return; endif;
  table.ready := true;
  table.spec := true;
  switch uops[DEPENDENT].place
  case QUEUE, HEAD:
    uops[DEPENDENT].ready := true;
    uops[DEPENDENT].spec := true;
  case PIPE, SHADOW_EARLY, SHADOW_LATE, LOOP, PARKING, PARKED, RENAME, RETIRED, FLUSHED:
  else
    error "load bus reached an unexpected place";
  endswitch;
end;

procedure issue_pass(u: uop_t);
begin
  assert uops[u].place = PIPE "issue from outside the pipeline";
  if u = PRODUCER then
    uops[u].pass_ok := true;
    if in_shadow(DEPENDENT) then uops[DEPENDENT].read_latest := false; endif;
  elsif u = DEPENDENT then
    uops[u].read_latest := true;
    if uops[PRODUCER].place = RETIRED then
      uops[u].doomed := false;
    elsif isundefined(uops[PRODUCER].pass_ok) then
      uops[u].doomed := true;
    else
      uops[u].doomed := !uops[PRODUCER].pass_ok;
    endif;
    if uops[u].pass_spec & slots[PRODUCER] = SLOT_FAILED then
      mark(u);
    endif;
  endif;
  drive_load_bus(u);
  uops[u].place := SHADOW_EARLY;
end;

-- A park counts like a dispatch for the flush epoch, so that a later flush
-- never joins the epoch that the parked word carries.
procedure start_park(u: uop_t);
begin
  if u = PRODUCER then mark_holders(true); endif;
  dispatched_since[thread_of(u)] := true;
  uops[u].place := PARKING;
  uops[u].marked := false;
  uops[u].park := false;
  drop_kept(u);
  uops[u].epoch := epoch[thread_of(u)];
  uops[u].advances := 0;
  undefine uops[u].pass_spec;
  undefine uops[u].read_latest;
  undefine uops[u].doomed;
  slots[u] := SLOT_FREE;
end;

procedure fail_pass(u: uop_t);
begin
  drop_kept(u);
  slots[u] := SLOT_FAILED;
  if u = PRODUCER then
    spoil_pass();
    mark_holders(watchdog != WD_IDLE);
  endif;
  if watchdog != WD_IDLE | uops[u].park then
    start_park(u);
  else
    uops[u].place := LOOP;
    uops[u].marked := false;
  endif;
end;

procedure park_on_miss(u: uop_t; g: tag_t);
var t: thread_t;
begin
  t := thread_of(u);
  slots[u] := SLOT_FAILED;
  if u = PRODUCER then
    spoil_pass();
    mark_holders(true);
  endif;
  start_park(u);
  if !park_mode[t] then
    park_mode[t] := true;
    oldest[t] := u;
    oldest_tag[t] := g;
  elsif younger(oldest[t], u) then
    oldest[t] := u;
    oldest_tag[t] := g;
  endif;
end;

procedure release(t: thread_t);
begin
  rq[t].released := rq[t].count;
  releasing[t] := true;
end;

procedure retire(u: uop_t);
begin
  if u = PRODUCER then
    table.spec := false;
    if in_block(DEPENDENT) & !uops[DEPENDENT].dead then
      if !isundefined(uops[DEPENDENT].spec) then uops[DEPENDENT].spec := false; endif;
      if !isundefined(uops[DEPENDENT].pass_spec) then uops[DEPENDENT].pass_spec := false; endif;
    endif;
  elsif u = DEPENDENT then
    assert uops[PRODUCER].place = RETIRED "dependent completed before its producer";
    assert !uops[u].doomed "dependent completed on a failed producer pass";
  endif;
  clear_uop(u, RETIRED);
end;

procedure push_word(u: uop_t; released: boolean);
var q: queue_r;
begin
  q := rq[thread_of(u)];
  assert q.count < QWORDS "replay queue overflow";
  assert !released | q.released = q.count "released word behind a held word";
  q.words[q.count] := u;
  q.count := q.count + 1;
  if released then q.released := q.released + 1; endif;
  rq[thread_of(u)] := q;
  uops[u].place := PARKED;
end;

-- Dispatch

ruleset u: uop_t do
  rule "dispatch"
    (uops[u].place = RENAME | uops[u].place = FLUSHED) & dispatch_open() &
    (u = PRODUCER -> !in_block(DEPENDENT)) &
    (u = DEPENDENT -> live(PRODUCER) | uops[PRODUCER].place = RETIRED)
  ==>
  begin
    clear_uop(u, QUEUE);
    if u = PRODUCER then
      table.ready := false;
      table.spec := false;
    elsif u = DEPENDENT then
      if uops[PRODUCER].place = RETIRED then
        uops[u].ready := true;
        uops[u].spec := false;
      else
        uops[u].ready := table.ready;
        uops[u].spec := table.spec;
      endif;
    endif;
    dispatched_since[thread_of(u)] := true;
    settle();
  endrule;
endruleset;

-- Producer and dependent in one cycle on two lanes. The dependent must see
-- the producer's own table clear.
rule "dispatch pair"
  !in_block(PRODUCER) & !in_block(DEPENDENT) & dispatch_open()
==>
begin
  clear_uop(PRODUCER, QUEUE);
  clear_uop(DEPENDENT, QUEUE);
  table.ready := false;
  table.spec := false;
  uops[DEPENDENT].ready := false;
  uops[DEPENDENT].spec := false;
  dispatched_since[0] := true;
  settle();
endrule;

-- Select and issue

ruleset u: uop_t do
  rule "select"
    uops[u].place = QUEUE & source_ready(u) & slots[u] = SLOT_FREE
  ==>
  begin
    uops[u].place := PIPE;
    if u = DEPENDENT then uops[u].pass_spec := uops[u].spec; endif;
    slots[u] := SLOT_HELD;
    settle();
  endrule;

  rule "issue"
    uops[u].place = PIPE
  ==>
  begin
    issue_pass(u);
    settle();
  endrule;
endruleset;

-- Early decision

ruleset u: uop_t; fail: boolean do
  rule "early verdict"
    uops[u].place = SHADOW_EARLY & (u = DEPENDENT -> producer_early_done())
  ==>
  var kept_tag: tag_t;
  begin
    if uops[u].marked then
      fail_pass(u);
    elsif fail & uops[u].kept then
      kept_tag := uops[u].kept_tag;
      park_on_miss(u, kept_tag);
    elsif fail then
      fail_pass(u);
    else
      uops[u].place := SHADOW_LATE;
    endif;
    settle();
  endrule;
endruleset;

-- An early failure whose late verdict will report an L2 miss. The verdict
-- comes after the load has left for its early replay, and the load keeps
-- it unless a fill of its tag came in the window before it.
ruleset u: uop_t; g: tag_t do
  rule "early verdict, L2 miss to come"
    uops[u].place = SHADOW_EARLY & (u = DEPENDENT -> producer_early_done()) &
    !uops[u].marked & !uops[u].kept & fills[g] != FILL_RECENT
  ==>
  begin
    fail_pass(u);
    if uops[u].place = LOOP then
      uops[u].kept := true;
      uops[u].kept_tag := g;
      if fills[g] = FILL_IDLE then fills[g] := FILL_PENDING; endif;
    endif;
    settle();
  endrule;
endruleset;

-- Late decision. A marked pass fails whatever its own verdict says.

ruleset u: uop_t; kind: late_t; g: tag_t do
  rule "late verdict"
    uops[u].place = SHADOW_LATE & (u = DEPENDENT -> producer_late_done()) &
    (kind != LATE_L2MISS -> g = 0)
  ==>
  var kept_tag: tag_t;
  begin
    if uops[u].marked then
      fail_pass(u);
    elsif kind = LATE_PASS then
      retire(u);
    elsif kind = LATE_FAIL & uops[u].kept then
      kept_tag := uops[u].kept_tag;
      park_on_miss(u, kept_tag);
    elsif kind = LATE_FAIL | fills[g] = FILL_RECENT then
      fail_pass(u);
    else
      if fills[g] = FILL_IDLE then fills[g] := FILL_PENDING; endif;
      park_on_miss(u, g);
    endif;
    settle();
  endrule;
endruleset;

-- Replay loop and parking

ruleset u: uop_t do
  rule "replay slot"
    uops[u].place = LOOP
  ==>
  begin
    if parks_at_slot(u) then
      start_park(u);
    else
      uops[u].place := PIPE;
      if u = DEPENDENT then uops[u].pass_spec := uops[u].spec; endif;
      issue_pass(u);
    endif;
    settle();
  endrule;

  -- While the watchdog is tripped, a park into a released queue stays
  -- unreleased until the watchdog's next release.
  rule "park write"
    uops[u].place = PARKING
  ==>
  var t: thread_t;
  begin
    t := thread_of(u);
    push_word(u, releasing[t] & watchdog = WD_IDLE);
    uops[u].wd_held := releasing[t] & watchdog != WD_IDLE;
    settle();
  endrule;
endruleset;

-- Replay queue head entry

ruleset t: thread_t do
  rule "head load"
    rq[t].released > 0 &
    !(exists v: uop_t do uops[v].place = HEAD & thread_of(v) = t endexists)
  ==>
  var u: uop_t; q: queue_r;
  begin
    q := rq[t];
    u := q.words[0];
    for w: word_t do
      if w + 1 < q.count then q.words[w] := q.words[w + 1]; endif;
    endfor;
    q.count := q.count - 1;
    undefine q.words[q.count];
    q.released := q.released - 1;
    rq[t] := q;
    if covered(u) then
      assert uops[u].dead "a live parked uop was dropped";
      clear_uop(u, FLUSHED);
    else
      assert !uops[u].dead "a flushed uop left its replay queue";
      uops[u].place := HEAD;
      undefine uops[u].epoch;
      undefine uops[u].advances;
      if u = DEPENDENT then
        if uops[PRODUCER].place = RETIRED then
          uops[u].ready := true;
          uops[u].spec := false;
        else
          uops[u].ready := table.ready;
          uops[u].spec := table.spec;
        endif;
      endif;
    endif;
    settle();
  endrule;
endruleset;

ruleset u: uop_t do
  rule "head issue"
    uops[u].place = HEAD & source_ready(u) & slots[u] = SLOT_FREE
  ==>
  begin
    uops[u].place := PIPE;
    if u = DEPENDENT then uops[u].pass_spec := uops[u].spec; endif;
    slots[u] := SLOT_HELD;
    issue_pass(u);
    settle();
  endrule;

  -- A head uop that waits on its source goes back to the tail, so that a
  -- producer parked behind it in the same queue can reach the head. Only a
  -- released word behind it allows this.
  rule "head rotate"
    uops[u].place = HEAD & !source_ready(u) & rq[thread_of(u)].released > 0
  ==>
  begin
    push_word(u, true);
    uops[u].epoch := epoch[thread_of(u)];
    uops[u].advances := 0;
    dispatched_since[thread_of(u)] := true;
    undefine uops[u].ready;
    undefine uops[u].spec;
    settle();
  endrule;
endruleset;

-- L2 fills

ruleset g: tag_t do
  rule "fill"
    fills[g] = FILL_PENDING
  ==>
  begin
    fills[g] := FILL_RECENT;
    for u: uop_t do
      if uops[u].kept then
        if uops[u].kept_tag = g then drop_kept(u); endif;
      endif;
    endfor;
    for t: thread_t do
      if park_mode[t] & !releasing[t] then
        if oldest_tag[t] = g then release(t); endif;
      endif;
    endfor;
    settle();
  endrule;

  rule "fill window ends"
    fills[g] = FILL_RECENT
  ==>
  begin
    fills[g] := FILL_IDLE;
    settle();
  endrule;
endruleset;

-- ROB flush

-- Only thread 0 is flushed, to keep the run short. Thread 1 still sees the
-- dispatch hold of thread 0's epochs.
-- A park ordered before this rule was decided in the flush cycle and keeps
-- the old epoch. One ordered after it was decided in the next cycle or later
-- and takes the new epoch.
ruleset t: thread_t; point: point_t do
  rule "flush"
    flushes_left > 0 & t = 0
  ==>
  var e: epoch_t;
  begin
    flushes_left := flushes_left - 1;
    for u: uop_t do
      if thread_of(u) = t & index_of(u) >= point then
        switch uops[u].place
        case QUEUE, PIPE, SHADOW_EARLY, SHADOW_LATE, LOOP, PARKING, HEAD:
          clear_uop(u, FLUSHED);
        case PARKED:
          uops[u].dead := true;
        case RENAME, RETIRED, FLUSHED:
        else
          error "flush reached an unexpected place";
        endswitch;
      endif;
    endfor;
    if dispatched_since[t] then
      e := (epoch[t] + 1) % 4;
      assert !(exists u: uop_t do
                 thread_of(u) = t & uops[u].place = PARKED & uops[u].epoch = e
               endexists) "flush epoch wrapped onto a parked uop";
      epoch[t] := e;
      flush_point[t][e] := point;
      for u: uop_t do
        if thread_of(u) = t & word_held(u) then
          uops[u].advances := (uops[u].advances + 1) % 4;
        endif;
      endfor;
      dispatched_since[t] := false;
    elsif isundefined(flush_point[t][epoch[t]]) then
      flush_point[t][epoch[t]] := point;
    elsif point < flush_point[t][epoch[t]] then
      flush_point[t][epoch[t]] := point;
    endif;
    settle();
  endrule;
endruleset;

-- Watchdog

-- The ports that the model leaves out keep their own starvation counts, so
-- the watchdog can trip in any state.
rule "watchdog trip"
  watchdog = WD_IDLE & trips_left > 0
==>
begin
  watchdog := WD_TRIPPED;
  trips_left := trips_left - 1;
  settle();
endrule;

-- A uop on its way to park is not in flight, also when it parked at its
-- early decision.
rule "watchdog release"
  watchdog != WD_IDLE &
  !(exists u: uop_t do (uops[u].place = QUEUE & source_ready(u)) | in_flight(u) endexists) &
  (watchdog = WD_TRIPPED | exists t: thread_t do rq[t].released < rq[t].count endexists)
==>
begin
  for t: thread_t do release(t); endfor;
  for u: uop_t do uops[u].wd_held := false; endfor;
  watchdog := WD_RELEASED;
  settle();
endrule;

startstate
begin
  for u: uop_t do
    clear_uop(u, RENAME);
  endfor;
  table.ready := true;
  table.spec := false;
  for t: thread_t do
    undefine rq[t].words;
    rq[t].count := 0;
    rq[t].released := 0;
    park_mode[t] := false;
    releasing[t] := false;
    undefine oldest[t];
    undefine oldest_tag[t];
    epoch[t] := 0;
    undefine flush_point[t];
    dispatched_since[t] := false;
  endfor;
  for g: tag_t do fills[g] := FILL_IDLE; endfor;
  watchdog := WD_IDLE;
  flushes_left := FLUSHES;
  trips_left := TRIPS;
endstartstate;

-- Ownership

invariant "every parked uop sits in exactly one replay queue word"
  forall u: uop_t do
    (uops[u].place = PARKED) =
    (exists t: thread_t do exists w: word_t do
       w < rq[t].count & rq[t].words[w] = u
     endexists endexists)
  endforall;

invariant "no uop in two replay queue words"
  forall t: thread_t do forall w: word_t do forall x: word_t do
    (w < x & x < rq[t].count) -> rq[t].words[w] != rq[t].words[x]
  endforall endforall endforall;

invariant "a replay queue holds its own thread"
  forall t: thread_t do forall w: word_t do
    w < rq[t].count -> thread_of(rq[t].words[w]) = t
  endforall endforall;

invariant "one head entry per replay queue"
  forall a: uop_t do forall b: uop_t do
    (a != b & uops[a].place = HEAD & uops[b].place = HEAD) -> thread_of(a) != thread_of(b)
  endforall endforall;

invariant "released words are the oldest words"
  forall t: thread_t do rq[t].released <= rq[t].count endforall;

invariant "a load slot is held exactly while its load is in flight"
  forall u: uop_t do (slots[u] != SLOT_FREE) = in_flight(u) endforall;

-- Watchdog

invariant "a park into a released queue waits for the watchdog's release"
  forall t: thread_t do forall w: word_t do
    w < rq[t].released -> !uops[rq[t].words[w]].wd_held
  endforall endforall;

-- Flush

invariant "a parked word carries the epoch of its park decision"
  forall u: uop_t do
    word_held(u) -> (uops[u].epoch + uops[u].advances) % 4 = epoch[thread_of(u)]
  endforall;

-- Fills

invariant "a parking thread waits on a fill still to come"
  forall t: thread_t do
    (park_mode[t] & !releasing[t]) -> fills[oldest_tag[t]] = FILL_PENDING
  endforall;

-- No lost uop: from every state the block can drain

liveness "quiescent"
  forall u: uop_t do !in_block(u) endforall & watchdog = WD_IDLE &
  forall t: thread_t do !releasing[t] endforall;
