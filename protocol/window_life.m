-- Window life cycle between the T0 scheduler, the window builder, the core
-- and the record merger, at message level. Every receive checks the state it
-- meets, and the ghost variables at the end check ownership, data and order.

const
  RING:     4;   -- tag ring
  SEQMOD:   8;   -- sequence numbers modulo this
  SLOTS:    2;   -- collecting slots
  LIVE_MAX: 2;   -- a window opens only while fewer than this are in the core
  QCAP:     2;   -- deepest channel
  FAULTS:   2;   -- resets and clock losses in one run
  T0S:      6;   -- T0 marks accepted in one run
  CAP_X3:   2;
  CAP_WB:   2;
  CAP_X6:   2;
  CAP_RB:   1;
  CAP_AB:   1;
  CAP_X4:   1;
  CAP_X7:   1;
  CAP_X10:  1;

  -- Rules under test. 1 keeps the rule as proposed, 0 drops it.
  RULE_ACK_AFTER_CLOSE:     1;  -- an aborted collecting window is answered at its close
  RULE_RETIRE_AFTER_ABORT:  1;  -- no retire while the tag's abort waits for ab_ready
  RULE_IGNORE_IDLE_ABORT:   1;  -- an abort for a tag without a window is ignored, not held
  RULE_CORE_FLUSH_TO_ACK:   1;  -- core_flush ends when flush_ack rises, not when flush_req falls
  RULE_NO_RETIRE_IN_FLUSH:  1;  -- no retire while flush_req is seen high
  RULE_ORDER_AFTER_FLUSH:   1;  -- the merger takes its order from the first event after a flush
  RULE_CLEAR_WHILE_FLUSH:   1;  -- the core exp side drops window-bus input while flush_req is high
  RULE_HOLD_EARLY_RESULT:   1;  -- a header waits until its tag's T0 event has arrived
  RULE_DROP_EVENTS_FRESH:   1;  -- from its own reset to flush_ack the merger drops T0 events
  RULE_SEE_ENG_RESET:       1;  -- exp sees a clk_eng reset before clk_eng leaves it
  RULE_RELEASE_BY_PAGE:     1;  -- a page release names the window's pages, not its tag
  RULE_RESYNC_AFTER_FLUSH:  1;  -- the first event after any flush carries RESYNC
  RULE_NEXT_FROM_NEW:       1;  -- resume_sequence follows events without ENG_RESET only

type
  tag_t:   0..RING-1;
  seq_t:   0..SEQMOD-1;
  slot_t:  0..SLOTS-1;
  count_t: 0..RING;
  qcnt_t:  0..QCAP;
  qidx_t:  0..QCAP-1;
  epoch_t: 0..1;   -- ghost: numbering epoch, advances when the sequence restarts

  kind_t: enum { MK_EVENT, MK_RETIRE, MK_OPEN, MK_CLOSE, MK_RELEASE,
                 MK_RESULT, MK_ACK, MK_ABORT, MK_RECORD };

  msg_t: record
    kind:     kind_t;
    tag:      tag_t;
    seq:      seq_t;
    slot:     slot_t;
    window:   boolean;   -- event: a window was opened
    engreset: boolean;   -- event or record: ENG_RESET
    resync:   boolean;   -- event or record: RESYNC
    epoch:    epoch_t;   -- ghost
  end;

  queue_t: record
    n: qcnt_t;
    e: array[qidx_t] of msg_t;
  end;

  core_t: enum { CE_IDLE, CE_OPEN, CE_CLOSED, CE_CANCEL, CE_HELD };

  ent_state_t: enum { E_FREE, E_WAIT, E_DONE, E_LEFT };

  entry_t: record
    st:       ent_state_t;
    done:     boolean;   -- the core's part is done
    seq:      seq_t;
    timeout:  boolean;   -- expired, an abort was sent
    engreset: boolean;
    resync:   boolean;
    epoch:    epoch_t;   -- ghost
  end;

  merger_t: enum { M_RUN, M_FLUSH, M_ACK, M_LOST, M_WAIT };

var
  -- clk_exp: timing, T0 scheduler, window builder
  exp_run:          boolean;
  tclk_lost:        boolean;
  sch_valid:        boolean;
  sch_next:         seq_t;
  sch_tail:         seq_t;
  sch_count:        count_t;
  sch_window:       array[tag_t] of boolean;
  sch_live:         count_t;
  slot_busy:        array[slot_t] of boolean;
  flush_req:        boolean;
  eng_reset_seen:   boolean;
  eng_reset_unseen: boolean;
  ack_at_exp:       boolean;
  ack_low_seen:     boolean;
  replaying:        boolean;
  replay_seq:       seq_t;
  replay_left:      count_t;
  flag_resync:      boolean;

  -- core, exp side: slot map and page allocator
  cx_slot_used: array[slot_t] of boolean;
  cx_slot_tag:  array[slot_t] of tag_t;
  cx_pages:     array[seq_t] of boolean;   -- pages held, per window (sequence)

  -- core, eng side
  ce_st:  array[tag_t] of core_t;
  ce_seq: array[tag_t] of seq_t;

  -- clk_eng: record merger
  m_st:       merger_t;
  m_saw_low:  boolean;
  m_fresh:    boolean;   -- reset since the last flush_ack
  m_ent:      array[tag_t] of entry_t;
  m_order:    boolean;
  m_head:     seq_t;
  m_tail:     seq_t;
  m_ret:      seq_t;
  m_next:     seq_t;     -- next sequence, kept across flushes
  m_next_ok:  boolean;   -- false from a clk_eng reset to the next event
  flush_ack:  boolean;
  resume:     seq_t;
  req_at_eng: boolean;
  core_flush: boolean;

  -- channels
  x3:  queue_t;   -- T0 events
  x4:  queue_t;   -- retired tags
  wb:  queue_t;   -- window bus events
  x6:  queue_t;   -- window events, core exp side to eng side
  x7:  queue_t;   -- page releases, core eng side to exp side
  rb:  queue_t;   -- record bus messages
  ab:  queue_t;   -- aborts
  x10: queue_t;   -- records to the framer

  -- ghost
  g_owed:         array[epoch_t] of array[seq_t] of boolean;
  g_lost:         array[epoch_t] of array[seq_t] of boolean;   -- accepted T0 that can no longer get a record
  g_epoch:        epoch_t;   -- epoch of the scheduler's numbering
  g_rx_epoch:     epoch_t;   -- epoch of the last record received
  g_expect:       seq_t;
  g_expect_valid: boolean;
  g_resume_bad:   boolean;   -- resume_sequence read while the merger knew no sequence
  g_faults:       0..FAULTS;
  g_t0s:          0..T0S;

-- channel operations

procedure push(var q: queue_t; m: msg_t);
begin
  assert q.n < QCAP "channel overflow";
  q.e[q.n] := m;
  q.n := q.n + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: qidx_t do
    if i + 1 < q.n then
      q.e[i] := q.e[i + 1];
    end;
  end;
  undefine q.e[q.n - 1];
  q.n := q.n - 1;
end;

procedure flush_q(var q: queue_t);
begin
  undefine q;
  q.n := 0;
end;

function holds(q: queue_t; k: kind_t; t: tag_t): boolean;
begin
  for i: qidx_t do
    if i < q.n then
      if q.e[i].kind = k & q.e[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds_tag(q: queue_t; t: tag_t): boolean;
begin
  for i: qidx_t do
    if i < q.n then
      if q.e[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function inc(s: seq_t): seq_t;
begin
  return (s + 1) % SEQMOD;
end;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQMOD - a) % SEQMOD;
end;

function msg(k: kind_t; t: tag_t): msg_t;
var m: msg_t;
begin
  undefine m;
  m.kind := k;
  m.tag := t;
  return m;
end;

procedure lose(e: epoch_t; s: seq_t);
begin
  g_owed[e][s] := false;
  g_lost[e][s] := true;
end;

-- exp side functions

function outstanding(s: seq_t): boolean;
begin
  if !sch_valid then
    return false;
  end;
  return dist(sch_tail, s) < sch_count;
end;

procedure clear_core_exp();
begin
  for s: slot_t do
    cx_slot_used[s] := false;
    undefine cx_slot_tag[s];
  end;
  for s: seq_t do
    cx_pages[s] := false;
  end;
end;

-- flush_req rises: the builder stops, slots and the core's exp side clear
procedure raise_flush();
begin
  flush_req := true;
  if RULE_RESYNC_AFTER_FLUSH = 1 then
    flag_resync := true;
  end;
  ack_low_seen := !ack_at_exp;
  replaying := false;
  undefine replay_seq;
  undefine replay_left;
  for s: slot_t do
    slot_busy[s] := false;
  end;
  if RULE_CLEAR_WHILE_FLUSH = 1 then
    flush_q(wb);
  end;
  clear_core_exp();
  for t: tag_t do
    if !isundefined(sch_window[t]) then
      sch_window[t] := false;
    end;
  end;
  sch_live := 0;
end;

-- a record for sequence s can still reach the receiver from the merger or X10
function record_pending(e: epoch_t; s: seq_t): boolean;
var t: tag_t;
begin
  t := s % RING;
  for i: qidx_t do
    if i < x10.n then
      if x10.e[i].seq = s & x10.e[i].epoch = e then
        return true;
      end;
    end;
  end;
  if m_ent[t].st = E_WAIT | m_ent[t].st = E_DONE then
    return m_ent[t].seq = s & m_ent[t].epoch = e;
  end;
  return false;
end;

-- clk_exp enters reset (soft reset or timing-clock loss)
procedure exp_enter_reset();
begin
  exp_run := false;
  flush_req := false;
  sch_valid := false;
  undefine sch_next;
  undefine sch_tail;
  sch_count := 0;
  undefine sch_window;
  sch_live := 0;
  for s: slot_t do
    slot_busy[s] := false;
  end;
  eng_reset_seen := false;
  eng_reset_unseen := false;
  ack_at_exp := false;
  ack_low_seen := false;
  replaying := false;
  undefine replay_seq;
  undefine replay_left;
  clear_core_exp();
  flush_q(x3);
  flush_q(x4);
  flush_q(wb);
  flush_q(x6);
  flush_q(x7);
  -- T0s whose events were flushed from X3 get no record
  for e: epoch_t do
    for s: seq_t do
      if g_owed[e][s] & !record_pending(e, s) then
        lose(e, s);
      end;
    end;
  end;
end;

-- merger functions

function core_idle(): boolean;
begin
  for t: tag_t do
    if ce_st[t] != CE_IDLE then
      return false;
    end;
  end;
  return x6.n = 0 & x7.n = 0 & rb.n = 0;
end;

function merger_empty(): boolean;
begin
  for t: tag_t do
    if m_ent[t].st != E_FREE then
      return false;
    end;
  end;
  return true;
end;

procedure free_entry(t: tag_t);
begin
  undefine m_ent[t];
  m_ent[t].st := E_FREE;
end;

procedure merger_abort_all();
begin
  flush_q(ab);
  core_flush := true;
end;

--------------------------------------------------------------------------
-- clk_exp

rule "T0 mark accepted"
  exp_run & !flush_req & sch_valid & sch_count < RING & x3.n < CAP_X3 & wb.n < CAP_WB & g_t0s < T0S
==>
var t: tag_t; s: seq_t; opened: boolean; slot: slot_t; m: msg_t;
begin
  g_t0s := g_t0s + 1;
  s := sch_next;
  t := s % RING;
  assert !g_owed[g_epoch][s] "ghost: sequence still owes a record";
  opened := false;
  if sch_live < LIVE_MAX then
    for i: slot_t do
      if !opened & !slot_busy[i] then
        opened := true;
        slot := i;
      end;
    end;
  end;
  if opened then
    slot_busy[slot] := true;
    sch_live := sch_live + 1;
    m := msg(MK_OPEN, t);
    m.slot := slot;
    m.seq := s;
    push(wb, m);
  end;
  sch_window[t] := opened;
  m := msg(MK_EVENT, t);
  m.seq := s;
  m.window := opened;
  m.engreset := false;
  m.resync := flag_resync;
  m.epoch := g_epoch;
  flag_resync := false;
  push(x3, m);
  sch_next := inc(s);
  sch_count := sch_count + 1;
  g_owed[g_epoch][s] := true;
  g_lost[g_epoch][s] := false;
end;

ruleset slot: slot_t do
  rule "window closes"
    exp_run & !flush_req & slot_busy[slot] & wb.n < CAP_WB
  ==>
  var m: msg_t;
  begin
    m := msg(MK_CLOSE, 0);
    undefine m.tag;
    m.slot := slot;
    push(wb, m);
    slot_busy[slot] := false;
  end;
end;

rule "scheduler takes a retire"
  exp_run & x4.n > 0
==>
var t: tag_t;
begin
  t := x4.e[0].tag;
  pop(x4);
  if !flush_req then
    assert sch_valid & sch_count > 0 "retire with no tag outstanding";
    assert t = sch_tail % RING "retire out of tag order";
    if sch_window[t] then
      sch_live := sch_live - 1;
    end;
    undefine sch_window[t];
    sch_tail := inc(sch_tail);
    sch_count := sch_count - 1;
  end;
end;

rule "exp samples flush_ack"
  exp_run & ack_at_exp != flush_ack
==>
begin
  ack_at_exp := flush_ack;
  if !flush_ack then
    ack_low_seen := true;
  end;
end;

rule "exp sees flush_ack low"
  exp_run & flush_req & !ack_low_seen & !ack_at_exp
==>
begin
  ack_low_seen := true;
end;

rule "exp notices the clk_eng reset"
  exp_run & eng_reset_unseen
==>
begin
  eng_reset_unseen := false;
  eng_reset_seen := true;
  raise_flush();
end;

rule "exp ends the flush"
  exp_run & flush_req & ack_low_seen & ack_at_exp & !replaying
==>
begin
  if eng_reset_seen & sch_valid then
    -- replay every outstanding tag as a complete ENG_RESET entry
    replaying := true;
    replay_seq := sch_tail;
    replay_left := sch_count;
  else
    -- resume is garbage when clk_eng reset under a stale flush_ack; the
    -- merger then takes its order from the first event
    sch_valid := true;
    if isundefined(resume) then
      sch_next := 0;
      g_epoch := (g_epoch + 1) % 2;
    else
      sch_next := resume;
      if g_resume_bad then
        g_epoch := (g_epoch + 1) % 2;
      end;
    end;
    sch_tail := sch_next;
    sch_count := 0;
    undefine sch_window;
    sch_live := 0;
    flush_req := false;
    eng_reset_seen := false;
  end;
end;

rule "exp replays a tag"
  exp_run & replaying & replay_left > 0 & x3.n < CAP_X3
==>
var m: msg_t;
begin
  m := msg(MK_EVENT, replay_seq % RING);
  m.seq := replay_seq;
  m.window := false;
  m.engreset := true;
  m.resync := false;
  m.epoch := g_epoch;
  push(x3, m);
  replay_seq := inc(replay_seq);
  replay_left := replay_left - 1;
end;

rule "exp ends the replay"
  exp_run & replaying & replay_left = 0
==>
begin
  replaying := false;
  undefine replay_seq;
  undefine replay_left;
  flush_req := false;
  eng_reset_seen := false;
end;

--------------------------------------------------------------------------
-- core, exp side

rule "core exp side takes a window-bus event"
  exp_run & wb.n > 0 & (RULE_CLEAR_WHILE_FLUSH = 0 | !flush_req) & x6.n < CAP_X6
==>
var m: msg_t; t: tag_t; e: msg_t;
begin
  m := wb.e[0];
  pop(wb);
  if m.kind = MK_OPEN then
    t := m.tag;
    assert !cx_slot_used[m.slot] "slot mask bit names two windows";
    if RULE_RELEASE_BY_PAGE = 0 then
      for s: seq_t do
        if s % RING = t then
          assert !cx_pages[s] "pages of an older window with this tag are still held";
        end;
      end;
    end;
    for s: slot_t do
      if cx_slot_used[s] then
        assert cx_slot_tag[s] != t "tag held by two collecting windows";
      end;
    end;
    cx_slot_used[m.slot] := true;
    cx_slot_tag[m.slot] := t;
    cx_pages[m.seq] := true;
    e := msg(MK_OPEN, t);
    e.seq := m.seq;
    push(x6, e);
  else
    assert cx_slot_used[m.slot] "close for a free slot";
    t := cx_slot_tag[m.slot];
    cx_slot_used[m.slot] := false;
    undefine cx_slot_tag[m.slot];
    push(x6, msg(MK_CLOSE, t));
  end;
end;

rule "core exp side takes a page release"
  exp_run & x7.n > 0
==>
var s: seq_t;
begin
  s := x7.e[0].seq;
  pop(x7);
  if !flush_req then
    assert cx_pages[s] "release of pages that are not held";
    cx_pages[s] := false;
  end;
end;

--------------------------------------------------------------------------
-- core, eng side

rule "core eng side takes a window event"
  x6.n > 0 & rb.n < CAP_RB & x7.n < CAP_X7
==>
var m: msg_t; t: tag_t;
begin
  m := x6.e[0];
  pop(x6);
  t := m.tag;
  if !core_flush then
    if m.kind = MK_OPEN then
      if ce_st[t] = CE_HELD then
        ce_st[t] := CE_CANCEL;
      else
        assert ce_st[t] = CE_IDLE "tag held by two windows in the engines";
        ce_st[t] := CE_OPEN;
      end;
      ce_seq[t] := m.seq;
    else
      if ce_st[t] = CE_CANCEL then
        push(rb, msg(MK_ACK, t));
        rb.e[rb.n - 1].seq := ce_seq[t];
        push(x7, msg(MK_RELEASE, t));
        x7.e[x7.n - 1].seq := ce_seq[t];
        ce_st[t] := CE_IDLE;
        undefine ce_seq[t];
      elsif ce_st[t] = CE_OPEN then
        ce_st[t] := CE_CLOSED;
      else
        -- a window already answered at once (rule dropped)
        assert RULE_ACK_AFTER_CLOSE = 0 "close for a window the engines do not hold";
      end;
    end;
  end;
end;

ruleset t: tag_t do
  rule "engine sends a result"
    !core_flush & ce_st[t] = CE_CLOSED & rb.n < CAP_RB & x7.n < CAP_X7
  ==>
  begin
    push(rb, msg(MK_RESULT, t));
    rb.e[rb.n - 1].seq := ce_seq[t];
    push(x7, msg(MK_RELEASE, t));
    x7.e[x7.n - 1].seq := ce_seq[t];
    ce_st[t] := CE_IDLE;
    undefine ce_seq[t];
  end;
end;

rule "core takes an abort"
  ab.n > 0 & rb.n < CAP_RB & x7.n < CAP_X7
==>
var t: tag_t;
begin
  t := ab.e[0].tag;
  pop(ab);
  if !core_flush then
    switch ce_st[t]
    case CE_CLOSED:
      push(rb, msg(MK_ACK, t));
      rb.e[rb.n - 1].seq := ce_seq[t];
      push(x7, msg(MK_RELEASE, t));
      x7.e[x7.n - 1].seq := ce_seq[t];
      ce_st[t] := CE_IDLE;
      undefine ce_seq[t];
    case CE_OPEN:
      if RULE_ACK_AFTER_CLOSE = 1 then
        ce_st[t] := CE_CANCEL;
      else
        push(rb, msg(MK_ACK, t));
        rb.e[rb.n - 1].seq := ce_seq[t];
        push(x7, msg(MK_RELEASE, t));
        x7.e[x7.n - 1].seq := ce_seq[t];
        ce_st[t] := CE_IDLE;
        undefine ce_seq[t];
      end;
    case CE_IDLE:
      if RULE_IGNORE_IDLE_ABORT = 0 then
        ce_st[t] := CE_HELD;
      end;
    else
      error "second abort for one window";
    end;
  end;
end;

rule "core drops its windows under core_flush"
  core_flush & exists t: tag_t do ce_st[t] != CE_IDLE end
==>
begin
  for t: tag_t do
    ce_st[t] := CE_IDLE;
    undefine ce_seq[t];
  end;
end;

--------------------------------------------------------------------------
-- clk_eng: record merger

rule "merger takes a T0 event"
  x3.n > 0
==>
var m: msg_t; t: tag_t;
begin
  m := x3.e[0];
  pop(x3);
  t := m.tag;
  if RULE_DROP_EVENTS_FRESH = 1 & m_fresh then
    return;
  end;
  if !m_order then
    assert merger_empty() "merger adopts an order while it holds entries";
    m_order := true;
    m_head := m.seq;
    m_tail := m.seq;
    m_ret := m.seq;
  end;
  assert m.seq = m_tail "T0 event out of order at the merger";
  assert dist(m_ret, m_tail) < RING "more entries than tags";
  assert m_ent[t].st = E_FREE "tag still in use at the merger";
  m_ent[t].seq := m.seq;
  m_ent[t].timeout := false;
  m_ent[t].engreset := m.engreset;
  m_ent[t].resync := m.resync;
  m_ent[t].epoch := m.epoch;
  if !m.window then
    m_ent[t].st := E_DONE;
    m_ent[t].done := true;
  elsif m_st = M_RUN | m_st = M_ACK then
    m_ent[t].st := E_WAIT;
    m_ent[t].done := false;
  else
    -- completed at once by the flush, clock loss or reset in progress
    m_ent[t].st := E_DONE;
    m_ent[t].done := false;
    m_ent[t].engreset := m_st = M_WAIT;
    m_ent[t].resync := m.resync | m_st = M_FLUSH;
  end;
  m_tail := inc(m_tail);
  if RULE_NEXT_FROM_NEW = 0 | !m.engreset then
    m_next := m_tail;
    m_next_ok := true;
  end;
end;

rule "merger takes a record-bus message"
    rb.n > 0 & (RULE_HOLD_EARLY_RESULT = 0 | !(m_st = M_RUN | m_st = M_ACK)
                | m_ent[rb.e[0].tag].st != E_FREE)
  ==>
  var m: msg_t; t: tag_t;
  begin
    m := rb.e[0];
    pop(rb);
    t := m.tag;
    if m_st = M_RUN | m_st = M_ACK then
      assert m_ent[t].st != E_FREE & !m_ent[t].done "message for a window the merger does not wait for";
      assert m.seq = m_ent[t].seq "message belongs to another window with the same tag";
      if m.kind = MK_ACK then
        assert m_ent[t].timeout "abort acknowledgment for a window never aborted";
        m_ent[t].done := true;
      elsif m_ent[t].st = E_WAIT then
        -- the deadline rule accepts or rejects it; the core has answered either way
        m_ent[t].st := E_DONE;
        m_ent[t].done := true;
      else
        m_ent[t].done := true;  -- late, dropped and counted
      end;
    end;
  end;

rule "merger expires the oldest entry"
  (m_st = M_RUN | m_st = M_ACK) & m_order & m_head != m_tail & m_ent[m_head % RING].st = E_WAIT & ab.n < CAP_AB
==>
var t: tag_t;
begin
  t := m_head % RING;
  m_ent[t].st := E_DONE;
  m_ent[t].timeout := true;
  push(ab, msg(MK_ABORT, t));
end;

rule "merger completes the oldest entry for a flush"
  (m_st = M_FLUSH | m_st = M_LOST | m_st = M_WAIT) & m_order & m_head != m_tail
  & m_ent[m_head % RING].st = E_WAIT
==>
begin
  m_ent[m_head % RING].st := E_DONE;
  if m_st = M_FLUSH then
    m_ent[m_head % RING].resync := true;
  end;
  if m_st = M_WAIT then
    m_ent[m_head % RING].engreset := true;
  end;
end;

rule "merger sends the oldest record"
  m_order & m_head != m_tail & m_ent[m_head % RING].st = E_DONE & x10.n < CAP_X10
==>
var t: tag_t; m: msg_t;
begin
  t := m_head % RING;
  m := msg(MK_RECORD, t);
  m.seq := m_ent[t].seq;
  m.engreset := m_ent[t].engreset;
  m.resync := m_ent[t].resync;
  m.epoch := m_ent[t].epoch;
  push(x10, m);
  m_ent[t].st := E_LEFT;
  m_head := inc(m_head);
end;

rule "merger retires a tag"
  m_st = M_RUN & (RULE_NO_RETIRE_IN_FLUSH = 0 | !req_at_eng) & m_order & m_ret != m_head
  & m_ent[m_ret % RING].done
  & (RULE_RETIRE_AFTER_ABORT = 0 | !holds(ab, MK_ABORT, m_ret % RING))
  & x4.n < CAP_X4
==>
var t: tag_t;
begin
  t := m_ret % RING;
  assert m_ent[t].st = E_LEFT "retire before the record left";
  push(x4, msg(MK_RETIRE, t));
  free_entry(t);
  m_ret := inc(m_ret);
end;

rule "eng samples flush_req"
  req_at_eng != flush_req
==>
begin
  req_at_eng := flush_req;
  if flush_req then
    if m_st = M_RUN | m_st = M_WAIT then
      m_st := M_FLUSH;
      merger_abort_all();
    end;
  else
    if m_st = M_ACK then
      m_st := M_RUN;
      flush_ack := false;
      undefine resume;
      if RULE_CORE_FLUSH_TO_ACK = 0 then
        core_flush := false;
      end;
    end;
  end;
end;

rule "merger sees flush_req low during clock loss"
  m_st = M_LOST & !m_saw_low & !req_at_eng
==>
begin
  m_saw_low := true;
end;

rule "merger sees the timing clock lost"
  tclk_lost & m_st != M_LOST
==>
begin
  m_st := M_LOST;
  m_saw_low := false;
  flush_ack := false;
  undefine resume;
  merger_abort_all();
end;

rule "merger leaves clock loss"
  m_st = M_LOST & !tclk_lost & m_saw_low
==>
begin
  m_st := M_WAIT;
  m_saw_low := false;
  if req_at_eng then
    m_st := M_FLUSH;
  end;
end;

rule "merger raises flush_ack"
  m_st = M_FLUSH & req_at_eng & (!m_order | m_head = m_tail) & core_idle() & x4.n = 0
==>
begin
  flush_ack := true;
  if m_next_ok then
    resume := m_next;
    g_resume_bad := false;
  else
    resume := 0;
    g_resume_bad := true;
  end;
  for t: tag_t do
    free_entry(t);
  end;
  if RULE_ORDER_AFTER_FLUSH = 1 then
    m_order := false;
    undefine m_head;
    undefine m_tail;
    undefine m_ret;
  else
    if m_order then
      m_ret := m_tail;
    end;
  end;
  m_st := M_ACK;
  m_fresh := false;
  if RULE_CORE_FLUSH_TO_ACK = 1 then
    core_flush := false;
  end;
end;

--------------------------------------------------------------------------
-- resets and the timing clock

rule "clk_exp soft reset"
  exp_run & g_faults < FAULTS
==>
begin
  g_faults := g_faults + 1;
  exp_enter_reset();
end;

rule "clk_exp leaves reset"
  !exp_run & !tclk_lost & !req_at_eng & (m_st != M_LOST | m_saw_low)
==>
begin
  exp_run := true;
  flag_resync := true;
  raise_flush();
end;

rule "timing clock lost"
  !tclk_lost & g_faults < FAULTS
==>
begin
  g_faults := g_faults + 1;
  tclk_lost := true;
  if exp_run then
    exp_enter_reset();
  end;
end;

rule "timing clock returns"
  tclk_lost
==>
begin
  tclk_lost := false;
end;

rule "clk_eng reset"
  g_faults < FAULTS
==>
begin
  g_faults := g_faults + 1;
  for t: tag_t do
    free_entry(t);
    ce_st[t] := CE_IDLE;
    undefine ce_seq[t];
  end;
  m_order := false;
  undefine m_head;
  undefine m_tail;
  undefine m_ret;
  m_next_ok := false;
  undefine m_next;
  flush_ack := false;
  undefine resume;
  req_at_eng := false;
  m_saw_low := false;
  m_fresh := true;
  if tclk_lost then
    m_st := M_LOST;
  else
    m_st := M_WAIT;
  end;
  core_flush := true;
  -- the merger and X10 forget; only what the scheduler still holds is replayed
  for e: epoch_t do
    for s: seq_t do
      if g_owed[e][s] & (e != g_epoch | !outstanding(s)) then
        lose(e, s);
      end;
    end;
  end;
  flush_q(x3);
  flush_q(x4);
  flush_q(x6);
  flush_q(x7);
  flush_q(rb);
  flush_q(ab);
  flush_q(x10);
  if exp_run then
    if RULE_SEE_ENG_RESET = 1 then
      -- the reset lasts long enough for exp to see it and the low flush_ack
      ack_at_exp := false;
      eng_reset_seen := true;
      raise_flush();
    else
      eng_reset_unseen := true;
    end;
  end;
end;

--------------------------------------------------------------------------
-- receiver: every T0 gets exactly one record, in T0 order

rule "receiver takes a record"
  x10.n > 0
==>
var r: msg_t; skipped: boolean;
begin
  r := x10.e[0];
  pop(x10);
  skipped := false;
  if g_owed[r.epoch][r.seq] then
    if g_expect_valid & r.epoch != g_rx_epoch then
      -- the sequence restarted after both domains lost it
      assert r.resync | r.engreset "sequence restart without RESYNC or ENG_RESET";
    elsif g_expect_valid then
      while g_lost[r.epoch][g_expect] & g_expect != r.seq do
        g_lost[r.epoch][g_expect] := false;
        g_expect := inc(g_expect);
        skipped := true;
      end;
      assert r.seq = g_expect "record out of T0 order";
      assert !skipped | r.resync | r.engreset "sequence gap without RESYNC or ENG_RESET";
    end;
    g_owed[r.epoch][r.seq] := false;
    g_expect := inc(r.seq);
    g_expect_valid := true;
    g_rx_epoch := r.epoch;
  else
    assert r.engreset "record for no T0, or a second record without ENG_RESET";
  end;
end;

--------------------------------------------------------------------------

startstate "idle, ring restarts at 0"
begin
  undefine x3; undefine x4; undefine wb; undefine x6;
  undefine x7; undefine rb; undefine ab; undefine x10;
  x3.n := 0; x4.n := 0; wb.n := 0; x6.n := 0;
  x7.n := 0; rb.n := 0; ab.n := 0; x10.n := 0;

  exp_run := true;
  tclk_lost := false;
  sch_valid := true;
  sch_next := 0;
  sch_tail := 0;
  sch_count := 0;
  undefine sch_window;
  sch_live := 0;
  for s: slot_t do
    slot_busy[s] := false;
  end;
  flush_req := false;
  eng_reset_seen := false;
  eng_reset_unseen := false;
  ack_at_exp := false;
  ack_low_seen := false;
  replaying := false;
  undefine replay_seq;
  undefine replay_left;
  clear_core_exp();

  for t: tag_t do
    ce_st[t] := CE_IDLE;
    undefine ce_seq[t];
    free_entry(t);
  end;
  for e: epoch_t do
    for s: seq_t do
      g_owed[e][s] := false;
      g_lost[e][s] := false;
    end;
  end;
  g_epoch := 0;
  g_rx_epoch := 0;
  m_st := M_RUN;
  m_saw_low := false;
  m_fresh := false;
  m_order := true;
  m_head := 0;
  m_tail := 0;
  m_ret := 0;
  m_next := 0;
  m_next_ok := true;
  flush_ack := false;
  undefine resume;
  req_at_eng := false;
  core_flush := false;
  flag_resync := false;
  undefine g_expect;
  g_expect_valid := false;
  g_resume_bad := false;
  g_faults := 0;
  g_t0s := 0;
end;

--------------------------------------------------------------------------
-- properties

invariant "merger holds at most RING entries"
  m_order -> dist(m_ret, m_head) <= dist(m_ret, m_tail);

invariant "an entry waits only while the merger runs or acknowledges"
  forall t: tag_t do
    m_ent[t].st = E_WAIT -> (m_st = M_RUN | m_st = M_ACK | m_st = M_FLUSH | m_st = M_LOST | m_st = M_WAIT)
  end;

invariant "a window in the engines belongs to a waiting or expired merger entry"
  forall t: tag_t do
    (exp_run & !flush_req & !eng_reset_unseen & !core_flush & (ce_st[t] = CE_CLOSED | ce_st[t] = CE_OPEN | ce_st[t] = CE_CANCEL)) ->
      ((m_ent[t].st != E_FREE & !m_ent[t].done & m_ent[t].seq = ce_seq[t])
       | holds(x3, MK_EVENT, t))
  end;

liveness "everything drains: every T0 got its record and every page came back"
  exp_run & !tclk_lost & !flush_req & m_st = M_RUN & merger_empty()
  & sch_count = 0 & core_idle()
  & (forall s: seq_t do !cx_pages[s] & !g_owed[0][s] & !g_owed[1][s] end)
  & x3.n = 0 & x4.n = 0 & wb.n = 0 & ab.n = 0 & x10.n = 0;
