-- Rosebud-RS load port and ALU port, cycle by cycle

const
  UOPS: 4;
  SLOTS: 2;
  ENTRIES: 2;
  WORDS: 2;
  QWORDS: 2;
  FAILS: 2;
  LAST_AGE: 9;
  LOAD_LATENCY: 4;

type
  uop_t: 0..UOPS-1;
  port_t: 0..1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  word_t: 0..WORDS-1;
  qword_t: 0..QWORDS-1;
  qcount_t: 0..QWORDS;
  age_t: 0..LAST_AGE;
  delta_t: 0..LAST_AGE;
  since_t: 0..12;
  mask_t: array [slot_t] of boolean;

  late_t: enum { LATE_PASS, LATE_FAIL, LATE_L2MISS };
  slot_state_t: enum { SLOT_FREE, SLOT_HELD, SLOT_FAILED, SLOT_REST1, SLOT_REST2 };
  miss_t: enum { MISS_NONE, MISS_PENDING, MISS_DONE };

  -- A pass in the pipeline (R, M) or the shadow (age 0 is the issue register)
  pass_r: record
    valid: boolean;
    uop: uop_t;
    replay: boolean;
    park: boolean;
    mask: mask_t;
    marked_early: mask_t;
    marked_late: boolean;
    deferred: boolean;
    carry: boolean;
    early_loop: boolean;
    tagged: boolean;
    since: since_t;
    link: delta_t;
    doomed: boolean;
  end;

  source_r: record
    valid: boolean;
    uop: uop_t;
    ready: boolean;
    mask: mask_t;
  end;

  slot_r: record
    state: slot_state_t;
    owner: uop_t;
    late: boolean;
    deferred: boolean;
  end;

  table_r: record
    ready: boolean;
    mask: mask_t;
  end;

  rq_r: record
    words: array [qword_t] of uop_t;
    count: qcount_t;
    released: qcount_t;
  end;

var
  d0: array [port_t] of source_r;
  d1: array [port_t] of source_r;
  queue: array [port_t] of array [entry_t] of source_r;
  head: array [port_t] of source_r;
  stage_r: array [port_t] of pass_r;
  stage_m: array [port_t] of pass_r;
  shadow: array [port_t] of array [age_t] of pass_r;
  slots: array [slot_t] of slot_r;
  table: array [uop_t] of table_r;
  payload: array [port_t] of array [word_t] of uop_t;
  rq: array [port_t] of rq_r;
  disp_ready: array [port_t] of boolean;
  next_uop: 0..UOPS;
  retired: array [uop_t] of boolean;
  park_mode: boolean;
  oldest: uop_t;
  releasing: boolean;
  miss: miss_t;
  fill_seen: boolean;
  kept: 0..UOPS;
  owed: 0..UOPS;
  wb_wake: boolean;
  wb_pending: boolean;
  fails_left: 0..FAILS;

-- Program: uop 0 and uop 1 are independent loads, uop 2 an ALU uop that
-- reads uop 1, uop 3 an ALU uop that reads uop 2. Port 0 is the ALU port,
-- port 1 the load port. The tag of uop u is u. Uop 1 has wb_wake set in one
-- of the two start states. Fields link and doomed are ghosts: link is the
-- age difference to the producer pass that this pass read, doomed says
-- that this pass read a bad value. Ghost owed names the load whose next
-- pass must park on a kept L2 miss.

const
  ALU: 0;
  LD: 1;
  NO_SOURCE: 4;
  NO_UOP: 4;
  WRITEBACK_LOAD: 1;

function port_of(u: uop_t): port_t;
begin
  if u < 2 then return LD; endif;
  return ALU;
end;

function source_of(u: uop_t): 0..UOPS;
begin
  if u = 2 then return 1; endif;
  if u = 3 then return 2; endif;
  return NO_SOURCE;
end;

function consumer_of(u: uop_t): 0..UOPS;
begin
  if u = 1 then return 2; endif;
  if u = 2 then return 3; endif;
  return NO_SOURCE;
end;

function latency_of(u: uop_t): 1..LOAD_LATENCY;
begin
  if port_of(u) = LD then return LOAD_LATENCY; endif;
  return 1;
end;

function slot_of(u: uop_t): 0..SLOTS;
begin
  for k: slot_t do
    if slots[k].state = SLOT_HELD | slots[k].state = SLOT_FAILED then
      if slots[k].owner = u then return k; endif;
    endif;
  endfor;
  return SLOTS;
end;

function free_slot(): 0..SLOTS;
begin
  for k: slot_t do
    if slots[k].state = SLOT_FREE then return k; endif;
  endfor;
  return SLOTS;
end;

function slot_failed(k: slot_t): boolean;
begin
  return slots[k].state = SLOT_FAILED;
end;

function failed(m: mask_t): boolean;
begin
  return exists k: slot_t do m[k] & slot_failed(k) endexists;
end;


function none(): mask_t;
var m: mask_t;
begin
  for k: slot_t do m[k] := false; endfor;
  return m;
end;

function marked(p: pass_r): boolean;
begin
  return p.marked_late | exists k: slot_t do p.marked_early[k] endexists;
end;

-- A pass marked early replays early unless a slot that marked it has
-- failed late since.
function early_replay(p: pass_r): boolean;
begin
  if p.marked_late | p.deferred then return false; endif;
  if !(exists k: slot_t do p.marked_early[k] endexists) then return false; endif;
  return forall k: slot_t do
    p.marked_early[k] ->
      (slots[k].state = SLOT_HELD | slots[k].state = SLOT_FAILED) & !slots[k].late
  endforall;
end;

procedure clear_source(var s: source_r);
begin
  s.valid := false;
  undefine s.uop;
  undefine s.ready;
  undefine s.mask;
end;

procedure clear_pass(var p: pass_r);
begin
  p.valid := false;
  undefine p.uop;
  undefine p.replay;
  undefine p.park;
  undefine p.mask;
  undefine p.marked_early;
  undefine p.marked_late;
  undefine p.deferred;
  undefine p.carry;
  undefine p.early_loop;
  undefine p.tagged;
  undefine p.since;
  undefine p.link;
  undefine p.doomed;
end;

procedure free_word(u: uop_t);
var p: port_t;
begin
  p := port_of(u);
  for w: word_t do
    if !isundefined(payload[p][w]) then
      if payload[p][w] = u then undefine payload[p][w]; endif;
    endif;
  endfor;
end;

procedure take_word(u: uop_t);
var p: port_t; done: boolean;
begin
  p := port_of(u);
  done := false;
  for w: word_t do
    if !done & isundefined(payload[p][w]) then
      payload[p][w] := u;
      done := true;
    endif;
  endfor;
  assert done "no free payload word";
end;

function has_word(u: uop_t): boolean;
begin
  return exists w: word_t do
    !isundefined(payload[port_of(u)][w]) & payload[port_of(u)][w] = u
  endexists;
end;

-- Clear a slot bit everywhere
procedure clear_bit(k: slot_t);
begin
  for p: port_t do
    if d0[p].valid then d0[p].mask[k] := false; endif;
    if d1[p].valid then d1[p].mask[k] := false; endif;
    if head[p].valid then head[p].mask[k] := false; endif;
    for e: entry_t do
      if queue[p][e].valid then queue[p][e].mask[k] := false; endif;
    endfor;
    if stage_r[p].valid then stage_r[p].mask[k] := false; endif;
    if stage_m[p].valid then stage_m[p].mask[k] := false; endif;
    for a: age_t do
      if shadow[p][a].valid then shadow[p][a].mask[k] := false; endif;
    endfor;
  endfor;
  for t: uop_t do table[t].mask[k] := false; endfor;
end;

-- Ghost: every pass of the consumer that read the producer pass now at
-- age a is bad
procedure spoil(u: uop_t; a: age_t);
var c: 0..UOPS; p: port_t;
begin
  c := consumer_of(u);
  if c = NO_SOURCE then return; endif;
  p := port_of(c);
  for x: age_t do
    if shadow[p][x].valid then
      if shadow[p][x].uop = c & shadow[p][x].link != 0 & x + shadow[p][x].link = a then
        shadow[p][x].doomed := true;
        shadow[p][x].link := 0;
      endif;
    endif;
  endfor;
end;

-- Ghost: the producer pass now at age a has passed
procedure settle_links(u: uop_t; a: age_t);
var c: 0..UOPS; p: port_t;
begin
  c := consumer_of(u);
  if c = NO_SOURCE then return; endif;
  p := port_of(c);
  for x: age_t do
    if shadow[p][x].valid then
      if shadow[p][x].uop = c & shadow[p][x].link != 0 & x + shadow[p][x].link = a then
        shadow[p][x].link := 0;
      endif;
    endif;
  endfor;
end;

-- Ghost and order check when a pass reaches the issue register
procedure read_source(var x: pass_r);
var s: 0..UOPS; p: port_t; newest: 0..LAST_AGE+1; readable: 0..LAST_AGE+1;
begin
  s := source_of(x.uop);
  x.link := 0;
  x.doomed := false;
  if s = NO_SOURCE then return; endif;
  if retired[s] then return; endif;
  p := port_of(s);
  newest := LAST_AGE + 1;
  readable := LAST_AGE + 1;
  for a: age_t do
    if shadow[p][a].valid then
      if shadow[p][a].uop = s then
        if newest = LAST_AGE + 1 then newest := a; endif;
        if readable = LAST_AGE + 1 & a >= latency_of(s) then readable := a; endif;
      endif;
    endif;
  endfor;
  if newest < latency_of(s) & !marked(x) then
    error "a dependent issued within its producer's latency";
  endif;
  if readable = LAST_AGE + 1 then
    x.doomed := true;
  else
    x.link := readable;
  endif;
end;

-- A pass that already replays and sees its slot fail again hands a late
-- mark on to its replay pass, because that pass can issue after the new
-- failure has ended and before its producers have recomputed.
procedure mark_pass(var x: pass_r; before_early: boolean; parking: mask_t; fresh: mask_t);
var was: boolean;
begin
  was := marked(x) | x.deferred;
  for k: slot_t do
    if x.mask[k] & slot_failed(k) then
      if parking[k] then x.park := true; endif;
      if fresh[k] & was then x.carry := true; endif;
      if before_early & slots[k].state = SLOT_FAILED & !slots[k].late & !slots[k].deferred then
        x.marked_early[k] := true;
      else
        x.marked_late := true;
      endif;
    endif;
  endfor;
end;

-- A uop parks at its slot when it was marked to park, or when an older
-- load is parked.
function parks(u: uop_t; p: pass_r): boolean;
begin
  if p.park then return true; endif;
  if !park_mode then return false; endif;
  return u > oldest;
end;

-- A load with wb_wake set drives no bus 2, so its failed slot stays failed
-- until it passes or parks.
function drives_load_bus(u: uop_t): boolean;
begin
  return !(wb_wake & u = WRITEBACK_LOAD);
end;

-- The L2-miss verdict of this cycle belongs to the load pass that issued
-- nine cycles ago. When that pass replayed at its early decision, its next
-- pass is now at age 2.
function miss_has_pass(): boolean;
begin
  if shadow[LD][9].valid then return !marked(shadow[LD][9]); endif;
  return shadow[LD][2].valid & shadow[LD][2].early_loop;
end;

-- The load-store unit sends a writeback tag once for every pass that it
-- did not fail early, four to eight cycles after its issue.
function writeback_due(): boolean;
begin
  if !wb_wake | !shadow[LD][8].valid then return false; endif;
  return shadow[LD][8].uop = WRITEBACK_LOAD & !shadow[LD][8].tagged & !shadow[LD][8].deferred;
end;

function writeback_age(early_fail: boolean): 0..LAST_AGE+1;
begin
  for a: age_t do
    if a >= 4 & a <= 8 & shadow[LD][a].valid then
      if shadow[LD][a].uop = WRITEBACK_LOAD & !shadow[LD][a].tagged &
         !shadow[LD][a].deferred & !(a = 4 & early_fail) then
        return a;
      endif;
    endif;
  endfor;
  return LAST_AGE + 1;
end;

procedure park_on_miss(u: uop_t);
begin
  if !park_mode | u < oldest then oldest := u; endif;
  park_mode := true;
end;

procedure new_pass(var x: pass_r; u: uop_t; m: mask_t; replay: boolean; since: since_t);
begin
  x.valid := true;
  x.uop := u;
  x.replay := replay;
  x.park := false;
  x.mask := m;
  x.marked_early := none();
  x.marked_late := false;
  x.deferred := false;
  x.carry := false;
  x.early_loop := since = 4 & port_of(u) = LD;
  x.tagged := false;
  x.since := since;
  undefine x.link;
  undefine x.doomed;
end;

procedure write_rq(u: uop_t);
var q: rq_r;
begin
  q := rq[port_of(u)];
  assert q.count < QWORDS "replay queue overflow";
  q.words[q.count] := u;
  q.count := q.count + 1;
  if releasing then q.released := q.released + 1; endif;
  rq[port_of(u)] := q;
end;

-- Wake every source that waits for tag t
procedure wake(t: uop_t; m: mask_t);
begin
  table[t].ready := true;
  table[t].mask := m;
  for p: port_t do
    if d0[p].valid & source_of(d0[p].uop) = t then
      d0[p].ready := true;
      d0[p].mask := m;
    endif;
    if d1[p].valid & source_of(d1[p].uop) = t then
      d1[p].ready := true;
      d1[p].mask := m;
    endif;
    if head[p].valid & source_of(head[p].uop) = t then
      head[p].ready := true;
      head[p].mask := m;
    endif;
    for e: entry_t do
      if queue[p][e].valid & source_of(queue[p][e].uop) = t then
        queue[p][e].ready := true;
        queue[p][e].mask := m;
      endif;
    endfor;
  endfor;
end;

procedure drop_failed(var s: source_r);
begin
  if s.valid then
    if source_of(s.uop) != NO_SOURCE & s.ready & failed(s.mask) then
      s.ready := false;
    endif;
  endif;
end;

-- One clock cycle

-- An L2 miss reported for a pass that replayed at its early decision costs
-- no failure of its own, because that pass has already failed.

ruleset dispatches: 0..2; early_fail: boolean; late: late_t; fill: boolean; ldwb: boolean do
  rule "cycle"
    (dispatches >= 1 -> next_uop < UOPS & disp_ready[port_of(next_uop)]) &
    (dispatches = 2 -> next_uop + 1 < UOPS & disp_ready[port_of(next_uop + 1)] &
                       port_of(next_uop) != port_of(next_uop + 1)) &
    (early_fail ? 1 : 0) +
    (late = LATE_FAIL | (late = LATE_L2MISS & shadow[LD][9].valid & !shadow[LD][9].deferred) ? 1 : 0)
      <= fails_left &
    (early_fail -> shadow[LD][4].valid & !marked(shadow[LD][4])) &
    (late = LATE_FAIL -> shadow[LD][9].valid &
                         !marked(shadow[LD][9]) & !shadow[LD][9].deferred) &
    (late = LATE_L2MISS -> miss = MISS_NONE & miss_has_pass()) &
    (fill -> miss = MISS_PENDING) &
    (ldwb -> wb_wake & writeback_age(early_fail) <= LAST_AGE) &
    (writeback_due() -> ldwb)
  ==>
  var claim: array [port_t] of pass_r;
      bubble: array [port_t] of boolean;
      k: 0..SLOTS;
      u: uop_t;
      x: pass_r;
      m: mask_t;
      best: 0..ENTRIES;
      lane: port_t;
      parking: mask_t;
      fresh: mask_t;
      spare_entries: -2..ENTRIES;
      spare_words: -2..WORDS;
      new_kept: 0..UOPS;
      writeback: boolean;
  begin

    -- Fill compare, registered from the last cycle. The fill also drops a
    -- kept L2 miss for the decisions from this cycle on.
    if fill_seen then
      if park_mode & !releasing then
        releasing := true;
        for p: port_t do rq[p].released := rq[p].count; endfor;
      endif;
      kept := NO_UOP;
      owed := NO_UOP;
    endif;
    fill_seen := fill;
    if fill then miss := MISS_DONE; endif;

    -- Writeback tag: kept by its pass, driven on bus 4 the cycle after
    -- that pass passes
    writeback := wb_pending;
    wb_pending := false;
    if ldwb then
      shadow[LD][writeback_age(early_fail)].tagged := true;
    endif;

    -- L2 miss of a pass that replayed early, kept for the load's next pass
    new_kept := NO_UOP;
    if late = LATE_L2MISS & !shadow[LD][9].valid then
      new_kept := shadow[LD][2].uop;
      miss := MISS_PENDING;
    endif;

    for p: port_t do
      clear_pass(claim[p]);
      bubble[p] := false;
    endfor;
    parking := none();
    fresh := none();

    -- The load's next pass ends its slot failure in the cycle that it drives
    -- bus 2, ahead of the marking below, so that this bus wakes.
    if shadow[LD][1].valid & drives_load_bus(shadow[LD][1].uop) then
      k := slot_of(shadow[LD][1].uop);
      if slots[k].state = SLOT_FAILED then
        slots[k].state := SLOT_HELD;
        slots[k].late := false;
      endif;
    endif;

    -- Late decisions. A load whose own check fails while it keeps an L2
    -- miss parks on it, also at the late claim of an early replay that lost
    -- its slot.
    for p: port_t do
      if shadow[p][9].valid then
        x := shadow[p][9];
        u := x.uop;
        if p = LD & (late = LATE_FAIL | (late = LATE_L2MISS & !x.deferred)) then
          fails_left := fails_left - 1;
        endif;
        if p = LD & !marked(x) &
           ((late = LATE_L2MISS & !x.deferred) |
            (kept = u & (late = LATE_FAIL | x.deferred))) then
          k := slot_of(u);
          slots[k].state := SLOT_FAILED;
          slots[k].late := true;
          fresh[k] := true;
          spoil(u, 9);
          miss := MISS_PENDING;
          park_on_miss(u);
          new_pass(claim[p], u, x.mask, true, 9);
          claim[p].park := true;
          claim[p].marked_late := x.carry;
          clear_pass(shadow[p][9]);
        elsif marked(x) | x.deferred | (p = LD & late = LATE_FAIL) then
          if p = LD & late = LATE_L2MISS then
            new_kept := u;
            miss := MISS_PENDING;
          endif;
          if p = LD then
            k := slot_of(u);
            slots[k].state := SLOT_FAILED;
            slots[k].late := true;
            fresh[k] := true;
          endif;
          spoil(u, 9);
          new_pass(claim[p], u, x.mask, true, 9);
          claim[p].park := x.park;
          claim[p].marked_late := x.carry;
          clear_pass(shadow[p][9]);
        else
          assert !x.doomed "a uop passed on a source from a failed pass";
          assert x.link = 0 "a uop passed before its producer pass was decided";
          settle_links(u, 9);
          if kept = u then kept := NO_UOP; endif;
          if owed = u then owed := NO_UOP; endif;
          if p = LD & x.tagged then wb_pending := true; endif;
          if p = LD then
            k := slot_of(u);
            slots[k].state := SLOT_REST1;
            undefine slots[k].late;
            undefine slots[k].deferred;
            clear_bit(k);
          endif;
          free_word(u);
          retired[u] := true;
          clear_pass(shadow[p][9]);
        endif;
      endif;
    endfor;

    -- Early decisions. An early replay that meets a late replay on its slot
    -- is deferred to the late check.
    for p: port_t do
      if shadow[p][4].valid then
        x := shadow[p][4];
        u := x.uop;
        if (p = LD & early_fail) | early_replay(x) then
          if p = LD & early_fail then fails_left := fails_left - 1; endif;
          if claim[p].valid then
            shadow[p][4].deferred := true;
            if p = LD then
              k := slot_of(u);
              slots[k].state := SLOT_FAILED;
              slots[k].deferred := true;
              fresh[k] := true;
            endif;
            for j: slot_t do
              if x.marked_early[j] then slots[j].deferred := true; endif;
            endfor;
          else
            if p = LD then
              k := slot_of(u);
              slots[k].state := SLOT_FAILED;
              slots[k].late := false;
              fresh[k] := true;
            endif;
            spoil(u, 4);
            new_pass(claim[p], u, x.mask, true, 4);
            claim[p].park := x.park;
            claim[p].marked_late := x.carry;
            clear_pass(shadow[p][4]);
            if p = LD & early_fail & kept = u & !marked(x) then
              claim[p].park := true;
              park_on_miss(u);
            endif;
          endif;
        elsif marked(x) then
          shadow[p][4].marked_late := true;
          shadow[p][4].marked_early := none();
        endif;
      endif;
    endfor;

    -- A load that parks marks the holders of its slot to park with it,
    -- because once the slot is given up it can no longer mark their later
    -- passes.
    for p: port_t do
      if claim[p].valid then
        if parks(claim[p].uop, claim[p]) then
          claim[p].park := true;
          if p = LD then parking[slot_of(claim[p].uop)] := true; endif;
        endif;
      endif;
    endfor;

    -- Failed slots mark their holders
    for p: port_t do
      for a: age_t do
        if shadow[p][a].valid then
          mark_pass(shadow[p][a], a < 4, parking, fresh);
        endif;
      endfor;
      if stage_m[p].valid then mark_pass(stage_m[p], true, parking, fresh); endif;
      if stage_r[p].valid then mark_pass(stage_r[p], true, parking, fresh); endif;
      if claim[p].valid then mark_pass(claim[p], true, parking, fresh); endif;
    endfor;

    -- Failed slots drop ready bits
    for p: port_t do
      drop_failed(d0[p]);
      drop_failed(d1[p]);
      drop_failed(head[p]);
      for e: entry_t do drop_failed(queue[p][e]); endfor;
    endfor;
    for t: uop_t do
      if table[t].ready & failed(table[t].mask) then table[t].ready := false; endif;
    endfor;

    -- A load whose next pass fails a check of its own must park on the kept
    -- miss. A miss reported in this cycle is kept only after the check,
    -- because it belongs to the load's next pass.
    if claim[LD].valid then
      if claim[LD].uop = owed & !claim[LD].park then
        error "a load replayed on a kept L2 miss";
      endif;
    endif;
    if new_kept != NO_UOP then
      if !(claim[LD].valid & claim[LD].uop = new_kept & claim[LD].park) then
        kept := new_kept;
        owed := new_kept;
      endif;
    endif;

    -- Claims that park take their slot as a bubble
    for p: port_t do
      if claim[p].valid then
        if claim[p].park then
          u := claim[p].uop;
          if kept = u then kept := NO_UOP; endif;
          if owed = u then owed := NO_UOP; endif;
          if port_of(u) = LD then
            k := slot_of(u);
            slots[k].state := SLOT_REST1;
            undefine slots[k].late;
            undefine slots[k].deferred;
            undefine slots[k].owner;
          endif;
          free_word(u);
          write_rq(u);
          clear_pass(claim[p]);
          bubble[p] := true;
        endif;
      endif;
    endfor;

    -- Buses. A marked pass wakes nothing, because its mark can outlive the
    -- slot failure that caused it.
    if stage_r[ALU].valid then
      x := stage_r[ALU];
      if !marked(x) & !failed(x.mask) then wake(x.uop, x.mask); endif;
    endif;
    if shadow[LD][1].valid then
      x := shadow[LD][1];
      if drives_load_bus(x.uop) then
        k := slot_of(x.uop);
        m := x.mask;
        m[k] := true;
        if !marked(x) & !failed(m) then wake(x.uop, m); endif;
      endif;
    endif;
    if writeback then
      assert retired[WRITEBACK_LOAD] "a writeback tag woke its consumers before its load passed";
      wake(WRITEBACK_LOAD, none());
    endif;

    -- Select: replay claim, then replay queue head, then the issue queue
    for p: port_t do
      if !claim[p].valid & !bubble[p] then
        if head[p].valid then
          u := head[p].uop;
          if (source_of(u) = NO_SOURCE | (head[p].ready & !failed(head[p].mask))) &
             (p = LD -> free_slot() < SLOTS) then
            new_pass(claim[p], u, head[p].mask, true, 0);
            if source_of(u) = NO_SOURCE then claim[p].mask := none(); endif;
            if p = LD then
              k := free_slot();
              slots[k].state := SLOT_HELD;
              slots[k].owner := u;
              slots[k].late := false;
              slots[k].deferred := false;
            endif;
            clear_source(head[p]);
          endif;
        endif;
      endif;
      if !claim[p].valid & !bubble[p] then
        best := ENTRIES;
        for e: entry_t do
          if best = ENTRIES & queue[p][e].valid then
            u := queue[p][e].uop;
            if (source_of(u) = NO_SOURCE | (queue[p][e].ready & !failed(queue[p][e].mask))) &
               (p = LD -> free_slot() < SLOTS) then
              best := e;
            endif;
          endif;
        endfor;
        if best < ENTRIES then
          u := queue[p][best].uop;
          if source_of(u) = NO_SOURCE then m := none(); else m := queue[p][best].mask; endif;
          new_pass(claim[p], u, m, false, 0);
          if p = LD then
            k := free_slot();
            slots[k].state := SLOT_HELD;
            slots[k].owner := u;
            slots[k].late := false;
            slots[k].deferred := false;
          endif;
          for e: entry_t do
            if e >= best & e + 1 < ENTRIES then queue[p][e] := queue[p][e + 1]; endif;
          endfor;
          clear_source(queue[p][ENTRIES - 1]);
        endif;
      endif;
    endfor;

    -- Issue register and shadow move on. Sources are read once every pass
    -- has moved, so that ages are those of the issue cycle.
    for p: port_t do
      for a: age_t do
        if a < LAST_AGE then
          shadow[p][LAST_AGE - a] := shadow[p][LAST_AGE - 1 - a];
        endif;
      endfor;
      if shadow[p][3].valid then shadow[p][3].early_loop := false; endif;
      x := stage_m[p];
      if x.valid then
        x.since := x.since + 1;
        if x.replay & x.since != 3 then
          assert x.since = 7 | x.since = 12 "a replay issued off its loop distance";
        endif;
        undefine x.since;
      endif;
      shadow[p][0] := x;
    endfor;
    for p: port_t do
      if shadow[p][0].valid then read_source(shadow[p][0]); endif;
    endfor;
    for p: port_t do
      x := stage_r[p];
      if x.valid then x.since := x.since + 1; endif;
      stage_m[p] := x;
      x := claim[p];
      if x.valid then x.since := x.since + 1; endif;
      stage_r[p] := x;
    endfor;

    -- Load slots rest two cycles
    for j: slot_t do
      if slots[j].state = SLOT_REST2 then
        slots[j].state := SLOT_FREE;
        undefine slots[j].owner;
      endif;
      if slots[j].state = SLOT_REST1 then slots[j].state := SLOT_REST2; endif;
    endfor;


    -- Replay queue heads read the ready table. The lane's payload write is
    -- free in a cycle without a dispatch in D1.
    for p: port_t do
      if !head[p].valid & rq[p].released > 0 & !d1[p].valid then
        u := rq[p].words[0];
        for w: qword_t do
          if w + 1 < rq[p].count then rq[p].words[w] := rq[p].words[w + 1]; endif;
        endfor;
        rq[p].count := rq[p].count - 1;
        undefine rq[p].words[rq[p].count];
        rq[p].released := rq[p].released - 1;
        take_word(u);
        head[p].valid := true;
        head[p].uop := u;
        if source_of(u) = NO_SOURCE then
          head[p].ready := true;
          head[p].mask := none();
        elsif retired[source_of(u)] then
          head[p].ready := true;
          head[p].mask := none();
        else
          head[p].ready := table[source_of(u)].ready;
          head[p].mask := table[source_of(u)].mask;
        endif;
      elsif head[p].valid & !head[p].ready & rq[p].count > 0 then
        write_rq(head[p].uop);
        free_word(head[p].uop);
        clear_source(head[p]);
      endif;
    endfor;

    -- Dispatch lanes: D1 writes the queue, D0 reads the ready table
    for p: port_t do
      if d1[p].valid then
        best := ENTRIES;
        for e: entry_t do
          if best = ENTRIES & !queue[p][e].valid then best := e; endif;
        endfor;
        assert best < ENTRIES "issue queue overflow";
        queue[p][best] := d1[p];
        take_word(d1[p].uop);
      endif;
      d1[p] := d0[p];
      clear_source(d0[p]);
    endfor;
    for i: 0..1 do
      if i < dispatches then
        u := next_uop + i;
        lane := port_of(u);
        d0[lane].valid := true;
        d0[lane].uop := u;
        if source_of(u) = NO_SOURCE then
          d0[lane].ready := true;
          d0[lane].mask := none();
        elsif retired[source_of(u)] then
          d0[lane].ready := true;
          d0[lane].mask := none();
        else
          d0[lane].ready := table[source_of(u)].ready;
          d0[lane].mask := table[source_of(u)].mask;
        endif;
        table[u].ready := false;
        table[u].mask := none();
      endif;
    endfor;
    next_uop := next_uop + dispatches;

    -- Registered dispatch ready
    for p: port_t do
      spare_entries := 0;
      spare_words := 0;
      for e: entry_t do
        if !queue[p][e].valid then spare_entries := spare_entries + 1; endif;
      endfor;
      for w: word_t do
        if isundefined(payload[p][w]) then spare_words := spare_words + 1; endif;
      endfor;
      if d0[p].valid then
        spare_entries := spare_entries - 1;
        spare_words := spare_words - 1;
      endif;
      if d1[p].valid then
        spare_entries := spare_entries - 1;
        spare_words := spare_words - 1;
      endif;
      disp_ready[p] := spare_entries > 0 & spare_words > 0;
    endfor;

    -- Park mode and the release end together, once nothing is parked and no
    -- park is on its way.
    if releasing &
       forall p: port_t do rq[p].count = 0 & !head[p].valid endforall &
       !(exists p: port_t do
           (stage_r[p].valid & stage_r[p].park) | (stage_m[p].valid & stage_m[p].park) |
           exists a: age_t do shadow[p][a].valid & shadow[p][a].park endexists
         endexists) then
      releasing := false;
      park_mode := false;
      undefine oldest;
    endif;
    if miss = MISS_DONE & !park_mode & !releasing then miss := MISS_NONE; endif;
  endrule;
endruleset;

ruleset writeback_wake: boolean do
startstate
begin
  wb_wake := writeback_wake;
  wb_pending := false;
  kept := NO_UOP;
  owed := NO_UOP;
  for p: port_t do
    clear_source(d0[p]);
    clear_source(d1[p]);
    clear_source(head[p]);
    for e: entry_t do clear_source(queue[p][e]); endfor;
    clear_pass(stage_r[p]);
    clear_pass(stage_m[p]);
    for a: age_t do clear_pass(shadow[p][a]); endfor;
    undefine payload[p];
    undefine rq[p].words;
    rq[p].count := 0;
    rq[p].released := 0;
    disp_ready[p] := true;
  endfor;
  for k: slot_t do
    slots[k].state := SLOT_FREE;
    undefine slots[k].owner;
    undefine slots[k].late;
    undefine slots[k].deferred;
  endfor;
  for t: uop_t do
    table[t].ready := true;
    table[t].mask := none();
    retired[t] := false;
  endfor;
  next_uop := 0;
  park_mode := false;
  undefine oldest;
  releasing := false;
  miss := MISS_NONE;
  fill_seen := false;
  fails_left := FAILS;
endstartstate;
endruleset;

-- Ownership

invariant "a load holds at most one slot"
  forall a: slot_t do forall b: slot_t do
    (a != b & (slots[a].state = SLOT_HELD | slots[a].state = SLOT_FAILED) &
     (slots[b].state = SLOT_HELD | slots[b].state = SLOT_FAILED)) ->
    slots[a].owner != slots[b].owner
  endforall endforall;

invariant "a load slot is held exactly while its load is in flight"
  forall u: uop_t do
    port_of(u) = LD ->
    ((slot_of(u) < SLOTS) =
     (exists p: port_t do
        (stage_r[p].valid & stage_r[p].uop = u & !stage_r[p].park) |
        (stage_m[p].valid & stage_m[p].uop = u) |
        exists a: age_t do shadow[p][a].valid & shadow[p][a].uop = u endexists
      endexists))
  endforall;

invariant "a payload word has one owner"
  forall p: port_t do forall a: word_t do forall b: word_t do
    (a != b & !isundefined(payload[p][a]) & !isundefined(payload[p][b])) ->
    payload[p][a] != payload[p][b]
  endforall endforall endforall;

invariant "a uop holds a payload word exactly from its queue entry until it leaves the shadow"
  forall u: uop_t do
    has_word(u) =
    (exists p: port_t do
       (queue[p][0].valid & queue[p][0].uop = u) | (queue[p][1].valid & queue[p][1].uop = u) |
       (head[p].valid & head[p].uop = u) |
       (stage_r[p].valid & stage_r[p].uop = u) | (stage_m[p].valid & stage_m[p].uop = u) |
       exists a: age_t do shadow[p][a].valid & shadow[p][a].uop = u endexists
     endexists)
  endforall;

invariant "a uop is in one place"
  forall u: uop_t do
    (retired[u] ? 1 : 0) +
    (next_uop <= u ? 1 : 0) +
    (d0[port_of(u)].valid & d0[port_of(u)].uop = u ? 1 : 0) +
    (d1[port_of(u)].valid & d1[port_of(u)].uop = u ? 1 : 0) +
    (head[port_of(u)].valid & head[port_of(u)].uop = u ? 1 : 0) +
    (queue[port_of(u)][0].valid & queue[port_of(u)][0].uop = u ? 1 : 0) +
    (queue[port_of(u)][1].valid & queue[port_of(u)][1].uop = u ? 1 : 0) +
    (stage_r[port_of(u)].valid & stage_r[port_of(u)].uop = u ? 1 : 0) +
    (stage_m[port_of(u)].valid & stage_m[port_of(u)].uop = u ? 1 : 0) +
    (rq[port_of(u)].count > 0 & rq[port_of(u)].words[0] = u ? 1 : 0) +
    (rq[port_of(u)].count > 1 & rq[port_of(u)].words[1] = u ? 1 : 0) +
    (shadow[port_of(u)][0].valid & shadow[port_of(u)][0].uop = u ? 1 : 0) +
    (shadow[port_of(u)][1].valid & shadow[port_of(u)][1].uop = u ? 1 : 0) +
    (shadow[port_of(u)][2].valid & shadow[port_of(u)][2].uop = u ? 1 : 0) +
    (shadow[port_of(u)][3].valid & shadow[port_of(u)][3].uop = u ? 1 : 0) +
    (shadow[port_of(u)][4].valid & shadow[port_of(u)][4].uop = u ? 1 : 0) +
    (shadow[port_of(u)][5].valid & shadow[port_of(u)][5].uop = u ? 1 : 0) +
    (shadow[port_of(u)][6].valid & shadow[port_of(u)][6].uop = u ? 1 : 0) +
    (shadow[port_of(u)][7].valid & shadow[port_of(u)][7].uop = u ? 1 : 0) +
    (shadow[port_of(u)][8].valid & shadow[port_of(u)][8].uop = u ? 1 : 0) +
    (shadow[port_of(u)][9].valid & shadow[port_of(u)][9].uop = u ? 1 : 0)
    = 1
  endforall;

-- No deadlock: from every state every uop can still complete

liveness "all retired"
  forall u: uop_t do retired[u] endforall;
