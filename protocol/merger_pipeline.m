-- Record merger pipeline, one rule firing per clk_eng cycle. Sizes and times
-- are scaled down: a tag ring of 3, one record-store slot, and a deadline of
-- DC cycles. The environment (X3, the core, ab_ready) is nondeterministic
-- within the protocol, and the ghost state checks the deadline of every
-- record, data, order and store ownership.

const
  RING:   3;
  PTRMOD: 6;      -- pointers carry a wrap bit
  SLOTS:  1;      -- record-store slots
  DC:     10;     -- deadline_cycles
  AHEAD:  3;      -- expire when the slack falls below this
  C0:     3;      -- line cycles of a record without tracks
  C1:     7;      -- line cycles of a record with one track
  W0:     1;      -- words of a record without tracks
  W1:     3;      -- words of a record with one track
  TW:     2;      -- words per track on the record bus
  DRAIN:  1;      -- cycles from the last track word to the acceptance check
  MINGAP: 3;      -- T0 events at least this far apart (a timeout record's line time)
  AQ:     1;      -- abort queue depth
  T0S:    4;      -- T0 events in one run
  SMIN:   -12;
  SMAX:   12;
  GMAX:   12;     -- arrival gap saturates here
  BMAX:   20;
  COVER_STORE: 0; -- 1: the run must reach STORE_FULL (needs a longer deadline)

  -- Stalls and bypasses under test. 1 keeps the rule, 0 drops it.
  RULE_FINISH_FRESH:  1;  -- acceptance waits while the head's slack is reloading
  RULE_FULL_SIZE:     1;  -- acceptance counts the full record size and keeps the margin
  RULE_EXPIRE_FRESH:  1;  -- expiry waits until the head's slack is current
  RULE_GAP:           1;  -- the new head's arrival gap is added to the slack
  RULE_EMPTY_EXACT:   1;  -- an arrival into an empty queue sets the slack exactly

type
  tag_t:   0..RING-1;
  ptr_t:   0..PTRMOD-1;
  slot_t:  0..SLOTS-1;
  slack_t: SMIN..SMAX;
  gap_t:   0..GMAX;
  busy_t:  0..BMAX;
  words_t: 0..W1;
  dl_t:    -1..DC;

  rstate_t: enum { R_IDLE, R_TRACKS, R_DROP, R_FINISH };
  env_t:    enum { V_NONE, V_WINDOW, V_SENDING, V_ANSWERED, V_ACK_DUE };

  event_t: record
    gap:      gap_t;
    complete: boolean;   -- OVERFLOW or ENG_RESET, no window
  end;

  result_t: record
    tracks: 0..1;
    slot:   slot_t;
  end;

var
  -- merger registers and tables
  ret, head, tail: ptr_t;
  complete:  array[tag_t] of boolean;
  core_done: array[tag_t] of boolean;
  has_res:   array[tag_t] of boolean;
  ev_ram:    array[tag_t] of event_t;
  res_ram:   array[tag_t] of result_t;
  slack:     slack_t;
  line:      busy_t;
  since:     gap_t;
  hr_valid:  boolean;   -- head register loaded, slack current
  hr_read:   boolean;   -- event RAM read for the head returns this cycle
  hr_cap:    boolean;   -- its gap is registered and applied this cycle
  gap_q:     gap_t;
  line_add:  busy_t;    -- a started record's line cycles, added one cycle late
  hr_gap:    boolean;   -- apply the head's gap when the read returns
  h_fetch:   boolean;   -- result word read for a complete head in flight
  em_left:   words_t;   -- words still to write to X10
  em_tag:    tag_t;
  r_st:      rstate_t;
  r_tag:     tag_t;
  r_tracks:  0..1;
  r_store:   boolean;   -- tracks kept in a slot
  r_slot:    slot_t;
  r_left:    0..TW;
  r_drain:   0..DRAIN;
  slot_busy: array[slot_t] of boolean;
  ab_n:      0..AQ;
  ab_tag:    array[0..AQ-1] of tag_t;

  -- environment: the core's view of each tag
  env:       array[tag_t] of env_t;
  env_left:  0..TW;       -- words left in the message on the record bus

  -- ghost
  g_dl:      array[tag_t] of dl_t;     -- cycles left to the entry's deadline
  g_started: array[tag_t] of boolean;
  g_slot:    array[slot_t] of tag_t;   -- owner of each store slot
  g_t0s:     0..T0S;
  g_next:    ptr_t;                    -- next record expected by the receiver
  c_tight:   boolean;   -- cover: accepted with exactly AHEAD of slack left
  c_stall:   boolean;   -- cover: acceptance stalled by a T0 event in the same cycle
  c_recv:    boolean;   -- cover: head expired while its result was on the record bus
  c_neg:     boolean;   -- cover: slack below zero
  c_full:    boolean;   -- cover: STORE_FULL

function tag(p: ptr_t): tag_t;
begin
  return p % RING;
end;

function inc(p: ptr_t): ptr_t;
begin
  return (p + 1) % PTRMOD;
end;

function dist(a: ptr_t; b: ptr_t): ptr_t;
begin
  return (b + PTRMOD - a) % PTRMOD;
end;

-- tag in [lo, hi) on the ring
function live(t: tag_t; lo: ptr_t; hi: ptr_t): boolean;
begin
  for i: 0..RING-1 do
    if i < dist(lo, hi) then
      if (lo + i) % RING = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function cost(tracks: 0..1): busy_t;
begin
  return (tracks = 1) ? C1 : C0;
end;

function words(tracks: 0..1): words_t;
begin
  return (tracks = 1) ? W1 : W0;
end;

function clamp(x: -64..64): slack_t;
begin
  assert x >= SMIN "slack below its range";
  if x > SMAX then
    return SMAX;
  end;
  return x;
end;

-- the deadline rule's slack of the oldest waiting entry, from the ghost deadline
function rule_slack(): -64..64;
var q: -64..64;
begin
  q := line + line_add;
  for i: 0..RING-1 do
    if i < dist(head, tail) then
      if complete[(head + i) % RING] & has_res[(head + i) % RING] then
        q := q + cost(res_ram[(head + i) % RING].tracks);
      else
        q := q + C0;
      end;
    end;
  end;
  return g_dl[tag(head)] - q;
end;

function ab_holds(t: tag_t): boolean;
begin
  for i: 0..AQ-1 do
    if i < ab_n then
      if ab_tag[i] = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- One clk_eng cycle. ev: 0 no T0 event, 1 window, 2 complete on arrival.
-- rb: 0 idle; 1..RING header for tag rb-1; the track count, a gap in the
-- word stream and ab_ready are the other choices.
ruleset ev: 0..2; rbh: 0..RING; tracks: 0..1; pause: boolean; ab_ready: boolean do
rule "clock"
  (ev = 0 | (g_t0s < T0S & dist(ret, tail) < RING & since >= MINGAP))
  & (rbh = 0 | (env_left = 0 & (env[rbh - 1] = V_WINDOW | env[rbh - 1] = V_ACK_DUE)))
  & (tracks = 0 | rbh != 0)
==>
var
  arr, empty, fin, accept, reject, late, start, expire, hdr, hdr_take: boolean;
  t, r, h: tag_t;
  tr, ftr: 0..1;
  line_next: busy_t;
  s_next: -64..64;
  gap_apply: boolean;
  load_direct: boolean;
  word_valid, word_last, is_ack: boolean;
  free_slot: boolean;
  fs: slot_t;
begin
  -- start-of-cycle views
  empty := head = tail;
  arr := ev != 0;
  h := tag(head);

  ------------------------------------------------------------------
  -- record-bus input this cycle
  word_valid := false;
  word_last := false;
  hdr := false;
  is_ack := false;
  if env_left > 0 & !pause then
    word_valid := true;
    word_last := env_left = 1;
  elsif rbh != 0 then
    hdr := true;
    r := rbh - 1;
    is_ack := env[r] = V_ACK_DUE;
  end;

  ------------------------------------------------------------------
  -- finish: acceptance check, one comparison
  fin := false; accept := false; reject := false; late := false;
  if r_st = R_FINISH & r_drain = 0 & !arr
     & (RULE_FINISH_FRESH = 0 | hr_valid | !live(r_tag, head, tail)) then
    fin := true;
    if !live(r_tag, head, tail) | complete[r_tag] then
      late := true;
    else
      ftr := r_store ? r_tracks : 0;
      -- keep the expiry margin after counting the full size, because the
      -- head needs a cycle or two to start the record
      if RULE_FULL_SIZE = 1 then
        accept := slack - (cost(ftr) - C0) >= AHEAD;
      else
        accept := slack >= AHEAD;
      end;
      reject := !accept;
      if reject then
        assert rule_slack() - (cost(ftr) - C0) < AHEAD "rejected although the deadline rule accepts it";
      end;
      if accept & slack - cost(ftr) + C0 = AHEAD then
        c_tight := true;
      end;
    end;
  end;
  if r_st = R_FINISH & r_drain = 0 & arr then
    c_stall := true;
  end;

  ------------------------------------------------------------------
  -- head stage
  start := false;
  expire := false;
  if em_left = 0 & hr_valid & !empty then
    if complete[h] then
      if has_res[h] & !h_fetch then
        h_fetch := true;        -- read the result word, start next cycle
      else
        start := true;
      end;
    elsif slack < AHEAD then
      start := true;
      expire := true;
    end;
  elsif em_left = 0 & !hr_valid & !empty & RULE_EXPIRE_FRESH = 0
        & !complete[h] & slack < AHEAD then
    start := true;
    expire := true;
  end;

  line_next := ((line > 0) ? line - 1 : 0) + line_add;
  line_add := 0;
  if start then
    tr := 0;
    if !expire & has_res[h] then
      tr := res_ram[h].tracks;
    end;
    -- the cost reaches the line counter a cycle later, one cycle pessimistic
    line_add := cost(tr);

    -- ghost: the record leaves the line by its deadline, in order, once
    assert 1 + ((line > 1) ? line - 2 : 0) + cost(tr) <= g_dl[h] "record leaves after its deadline";
    assert !g_started[h] "two records for one entry";
    assert head = g_next "record out of order";
    g_started[h] := true;
    g_next := inc(g_next);
    if tr = 1 then
      assert g_slot[res_ram[h].slot] = h "record reads another window's tracks";
    end;

    em_left := words(tr);
    em_tag := h;
    if tr = 1 then
      -- the slot is read while the words go out; freed after the last
      slot_busy[res_ram[h].slot] := false;
      undefine g_slot[res_ram[h].slot];
    end;
    if expire & r_st != R_IDLE & r_tag = h then
      c_recv := true;
    end;
    if expire then
      assert rule_slack() < AHEAD "expired although the deadline rule keeps it";
    end;
    if expire then
      if ab_n < AQ then
        ab_tag[ab_n] := h;
        ab_n := ab_n + 1;
      end;
      -- a full abort queue drops the abort; the core answers late
    end;
    h_fetch := false;
    -- the entry's tables are idle from here on
    complete[h] := false;
    has_res[h] := false;
    undefine res_ram[h];
    undefine ev_ram[h];
    undefine g_dl[h];
    head := inc(head);
    hr_valid := false;
    hr_read := false;
    hr_cap := false;
  end;

  ------------------------------------------------------------------
  -- slack
  s_next := slack;
  if line = 0 then
    s_next := s_next - 1;
  end;
  if accept then
    s_next := s_next - (cost(ftr) - C0);
  end;
  gap_apply := false;
  if hr_cap then
    -- the registered gap of the new head
    hr_cap := false;
    hr_valid := true;
    if hr_gap & RULE_GAP = 1 then
      s_next := s_next + gap_q;
      gap_apply := true;
    end;
    undefine gap_q;
  end;
  if hr_read then
    -- event RAM read returned for the head
    hr_read := false;
    hr_cap := true;
    gap_q := ev_ram[tag(head)].gap;
  end;
  load_direct := false;
  if arr then
    t := tag(tail);
    if empty then
      -- arrival into an empty queue: exact slack, no gap needed
      if RULE_EMPTY_EXACT = 1 then
        s_next := DC - 1 - line_next - C0;
      else
        s_next := s_next - C0;
      end;
      load_direct := true;
    else
      s_next := s_next - C0;
    end;
  end;

  ------------------------------------------------------------------
  -- head register reload after the head moved
  if !hr_valid & !hr_read & !hr_cap & !start & !empty & !load_direct then
    hr_read := true;
    hr_gap := true;
  end;
  if start & head != tail then
    hr_read := true;
    hr_gap := true;
  end;
  if load_direct then
    hr_valid := true;
    hr_read := false;
    hr_cap := false;
  end;

  ------------------------------------------------------------------
  -- T0 event intake
  if arr then
    assert !live(t, ret, tail) "tag still in use at the merger";
    ev_ram[t].gap := since;
    ev_ram[t].complete := ev = 2;
    complete[t] := ev = 2;
    core_done[t] := ev = 2;
    has_res[t] := false;
    tail := inc(tail);
    g_t0s := g_t0s + 1;
    g_dl[t] := DC;
    g_started[t] := false;
    if ev = 1 then
      env[t] := V_WINDOW;
    else
      env[t] := V_NONE;
    end;
  end;
  since := arr ? 1 : ((since < GMAX) ? since + 1 : GMAX);

  ------------------------------------------------------------------
  -- finish actions
  if fin & start & r_tag = h then
    -- rejected in the cycle its entry expired: the result is late
    late := true;
    accept := false;
  end;
  if fin then
    if late then
      core_done[r_tag] := true;
    else
      complete[r_tag] := true;
      core_done[r_tag] := true;
      has_res[r_tag] := accept;
      if accept then
        res_ram[r_tag].tracks := r_store ? r_tracks : 0;
        if r_store then
          res_ram[r_tag].slot := r_slot;
        else
          undefine res_ram[r_tag].slot;
        end;
      end;
    end;
    if r_store & !(accept & r_tracks = 1) then
      slot_busy[r_slot] := false;
      undefine g_slot[r_slot];
    end;
    r_st := R_IDLE;
    undefine r_tag;
    undefine r_slot;
    r_store := false;
    r_tracks := 0;
  elsif r_st = R_FINISH & r_drain > 0 then
    r_drain := r_drain - 1;
  end;

  ------------------------------------------------------------------
  -- record-bus intake
  hdr_take := false;
  if hdr & r_st = R_IDLE then
    if live(r, ret, tail) then
      hdr_take := true;
    end;
  end;
  if hdr_take then
    if is_ack then
      assert live(r, ret, tail) & !core_done[r] "abort acknowledgment for no waiting entry";
      core_done[r] := true;
      env[r] := V_ANSWERED;
    else
      assert live(r, ret, tail) "result for a tag the merger does not hold";
      assert !core_done[r] "second answer for one window";
      env[r] := V_SENDING;
      if tracks = 1 then
        env_left := TW;
      end;
      if live(r, head, tail) & !complete[r] then
        r_tag := r;
        r_tracks := tracks;
        r_store := false;
        if tracks = 1 then
          free_slot := false;
          for s: slot_t do
            if !free_slot & !slot_busy[s] then
              free_slot := true;
              fs := s;
            end;
          end;
          c_full := c_full | !free_slot;
          if free_slot then
            -- otherwise STORE_FULL: the header is kept, the tracks dropped
            r_store := true;
            r_slot := fs;
            slot_busy[fs] := true;
            g_slot[fs] := r;
          end;
          r_st := R_TRACKS;
          r_left := TW;
        else
          r_st := R_FINISH;
          r_drain := DRAIN;
        end;
      else
        -- already expired: dropped as late, counted
        r_tag := r;
        if tracks = 1 then
          r_st := R_DROP;
          r_left := TW;
        else
          core_done[r] := true;
          env[r] := V_ANSWERED;
          undefine r_tag;
        end;
      end;
      if tracks = 0 then
        env[r] := V_ANSWERED;
      end;
    end;
  end;
  if word_valid & (r_st = R_TRACKS | r_st = R_DROP) then
    env_left := env_left - 1;
    r_left := r_left - 1;
    if word_last then
      env[r_tag] := V_ANSWERED;
      if r_st = R_TRACKS then
        r_st := R_FINISH;
        r_drain := DRAIN;
      else
        core_done[r_tag] := true;
        r_st := R_IDLE;
        undefine r_tag;
      end;
    end;
  end;

  ------------------------------------------------------------------
  -- abort queue and the core's answer
  if ab_n > 0 & ab_ready then
    if env[ab_tag[0]] = V_WINDOW then
      env[ab_tag[0]] := V_ACK_DUE;
    end;
    for i: 0..AQ-1 do
      if i + 1 < ab_n then
        ab_tag[i] := ab_tag[i + 1];
      end;
    end;
    ab_n := ab_n - 1;
    undefine ab_tag[ab_n];
  end;

  ------------------------------------------------------------------
  -- emitter and retire
  if em_left > 0 & !start then
    em_left := em_left - 1;
  end;
  if ret != head & !(em_left > 0 & em_tag = tag(ret)) & core_done[tag(ret)]
     & !(ab_n > 0 & ab_tag[0] = tag(ret)) & !start then
    env[tag(ret)] := V_NONE;
    core_done[tag(ret)] := false;
    g_started[tag(ret)] := false;
    ret := inc(ret);
  end;

  ------------------------------------------------------------------
  -- ghost deadlines count down
  for i: tag_t do
    if live(i, head, tail) | (arr & i = t) then
      if g_dl[i] > -1 then
        g_dl[i] := g_dl[i] - 1;
      end;
    end;
  end;

  line := line_next;
  if head = tail then
    -- no entry waits: the slack means nothing until the next T0 event
    s_next := 0;
  end;
  if s_next < 0 then
    c_neg := true;
  end;
  slack := clamp(s_next);
end;
end;

startstate
begin
  ret := 0; head := 0; tail := 0;
  for t: tag_t do
    complete[t] := false;
    core_done[t] := false;
    has_res[t] := false;
    undefine ev_ram[t];
    undefine res_ram[t];
    env[t] := V_NONE;
    undefine g_dl[t];
    g_started[t] := false;
  end;
  slack := 0;
  line := 0;
  since := GMAX;
  hr_valid := false;
  hr_read := false;
  hr_cap := false;
  undefine gap_q;
  line_add := 0;
  hr_gap := false;
  h_fetch := false;
  em_left := 0;
  undefine em_tag;
  r_st := R_IDLE;
  undefine r_tag;
  r_tracks := 0;
  r_store := false;
  undefine r_slot;
  r_left := 0;
  r_drain := 0;
  for s: slot_t do
    slot_busy[s] := false;
    undefine g_slot[s];
  end;
  ab_n := 0;
  undefine ab_tag;
  env_left := 0;
  g_t0s := 0;
  g_next := 0;
  c_tight := false;
  c_stall := false;
  c_recv := false;
  c_neg := false;
  c_full := false;
end;

invariant "a store slot is owned by exactly one waiting result or record"
  forall s: slot_t do
    slot_busy[s] -> !isundefined(g_slot[s])
  end;

invariant "the incremental slack is the deadline rule's slack"
  (hr_valid & head != tail & rule_slack() <= SMAX) -> slack = rule_slack();

invariant "at most RING entries"
  dist(ret, head) <= dist(ret, tail);

liveness "the merger drains"
  ret = tail & r_st = R_IDLE & em_left = 0 & ab_n = 0;

cover "a result accepted with exactly AHEAD of slack left" c_tight;
cover "an acceptance stalled by a T0 event in the same cycle" c_stall;
cover "the head expired while its result was on the record bus" c_recv;
cover "slack below zero after T0 events" c_neg;
cover "a result with tracks met a full store" c_full | COVER_STORE = 0;
