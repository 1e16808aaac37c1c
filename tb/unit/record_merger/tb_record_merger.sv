// Unit testbench of record_merger, one case per run (+case=NAME)

`default_nettype none

module tb_record_merger;
  timeunit 1ns;
  timeprecision 1ps;

  // Record flags
  localparam int TIMEOUT       = 0;
  localparam int OVERFLOW      = 1;
  localparam int COLLECT_LIMIT = 2;
  localparam int PAGE_FULL     = 3;
  localparam int CLOCK_LOSS    = 4;
  localparam int RESYNC        = 5;
  localparam int TRACK_LIMIT   = 6;
  localparam int ENG_RESET     = 7;
  localparam int T0_LOST       = 8;
  localparam int SHARED        = 9;
  localparam int STORE_FULL    = 10;

  // T0 event flags
  localparam int EV_OVERFLOW  = 0;
  localparam int EV_RESYNC    = 1;
  localparam int EV_T0_LOST   = 2;
  localparam int EV_ENG_RESET = 3;

  // Registers
  localparam logic [15:0] DEADLINE       = 16'h00;
  localparam logic [15:0] PT_THRESHOLD   = 16'h04;
  localparam logic [15:0] Z_WINDOW       = 16'h08;
  localparam logic [15:0] PASS_THRESHOLD = 16'h0C;
  localparam logic [15:0] STATUS         = 16'h10;
  localparam logic [15:0] RECORDS        = 16'h14;
  localparam logic [15:0] TIMEOUTS       = 16'h18;
  localparam logic [15:0] LATE           = 16'h1C;
  localparam logic [15:0] OVERFLOWS      = 16'h20;
  localparam logic [15:0] STORE_FULLS    = 16'h24;
  localparam logic [15:0] ABORTS_DROPPED = 16'h28;
  localparam logic [15:0] PROTOCOL       = 16'h2C;

  // Outcome a case demands of an entry with a window
  localparam int EITHER = 0;
  localparam int ACCEPT = 1;
  localparam int EXPIRE = 2;

  localparam longint NEVER = 64'd1 << 60;

  // clk_eng at 90 MHz
  localparam real PERIOD_NS = 11.112;
  logic clk_eng = 1'b0;
  always #5.556 clk_eng = ~clk_eng;

  // Unit under test
  logic        rst_eng = 1'b1;
  logic        t0evt_valid = 1'b0;
  logic [44:0] t0evt_data = '0;
  logic        t0evt_ready;
  logic        retire_valid;
  logic [6:0]  retire_tag;
  logic        retire_ready = 1'b0;
  logic        rb_valid = 1'b0;
  logic [31:0] rb_data = '0;
  logic        rb_last = 1'b0;
  logic        rb_ready;
  logic        ab_valid;
  logic [6:0]  ab_tag;
  logic        ab_ready = 1'b0;
  logic        core_flush;
  logic        core_idle = 1'b1;
  logic [2:0]  track_words = 3'd4;
  logic        flush_req = 1'b0;
  logic        flush_ack;
  logic [15:0] resume_sequence;
  logic        tclk_lost = 1'b0;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_first, rec_last;
  logic        rec_ready = 1'b0;
  logic        csr_valid = 1'b0, csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ready, csr_error;
  logic [31:0] csr_rdata;

  // Z_SHIFT as the top level sets it
  record_merger #(.Z_SHIFT(4)) dut (.*);

  //--------------------------------------------------------------------------
  // Checks

  string  case_name = "";
  int     checks = 0, failures = 0;
  longint cyc = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 60)
        $display("%0d ns cycle %0d tb_record_merger %s: FAIL %s", $time, cyc, case_name, what);
    end
  endfunction

  function automatic void note(string what);
    $display("%0d ns cycle %0d tb_record_merger %s: %s", $time, cyc, case_name, what);
  endfunction

  //--------------------------------------------------------------------------
  // Windows, results and records

  class Entry;
    logic [15:0] sequence_number;
    logic [6:0]  tag;
    logic [17:0] t0;
    logic [3:0]  event_flags;
    bit          window;
    bit          bogus;            // sent with a wrong tag, the merger drops it
    bit          dropped;          // the merger was meant to drop it
    longint      send_at;
    longint      arrival = -1;
    realtime     arrival_ns;
    int          deadline;
    int          outcome = EITHER;
    bit          late_allowed;     // X10 was held, lateness is not the merger's
    bit          any_content;      // malformed result, only order and framing are checked
    int          other_sequence = -1;  // sent with a wrong sequence number, either may show

    // the core's answer
    int          track_count;
    logic [4:0]  status;
    logic [31:0] track [$];
    logic [15:0] pt_threshold, z_window;
    logic [4:0]  pass_threshold;
    bit          result_taken;
    longint      result_last = -1;
    bit          answered;
    longint      answered_at = -1;
    bit          answer_aborted;
    bit          answer_dropped;

    bit          abort_seen;
    bit          abort_taken;
    longint      abort_at = -1;

    bit          record_seen;
    longint      first_word = -1;
    longint      record_done = -1;
    bit          timed_out;
    bit          retired;
    bit          no_retire;        // completed in a flush, never retired

    bit          store_full;
    int          flush_flag = -1;  // flag that a flush puts on it
    longint      flush_from = -1;
    logic [31:0] vector [$];       // exact record from the vector file
  endclass

  class Message;
    Entry        owner;
    logic [31:0] word [$];
    longint      due;
    int          index;
    bit          started;
    bit          abort_answer;
    bit          extra;            // a second answer for one window
    bit          short_header;     // rb_last on a header that announces tracks
    bit          dropped;
  endclass

  function automatic logic [44:0] event_word(Entry e);
    return {e.event_flags, e.tag, e.sequence_number, e.t0};
  endfunction

  //--------------------------------------------------------------------------
  // Expected record

  function automatic logic [15:0] crc16(logic [31:0] words [$], int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int w = 0; w < count; w++)
      for (int i = 31; i >= 0; i--)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ words[w][i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic longint magnitude(logic [15:0] value);
    return value[15] ? 65536 - longint'(value) : longint'(value);
  endfunction

  function automatic bit track_passes(Entry e, int index);
    int          base;
    logic [31:0] w0, w2, w3;
    base = index * int'(track_words);
    w0 = e.track[base];
    w2 = e.track[base + 2];
    if (w0[0])
      return 1'b0;
    if (w2[31:16] < e.pt_threshold)
      return 1'b0;
    if (track_words == 3'd4) begin
      w3 = e.track[base + 3];
      if (w0[1])
        return 1'b0;
      return 16 * magnitude(w3[31:16]) <= longint'(e.z_window) * magnitude(w2[15:0]);
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] status_flags(logic [4:0] status);
    logic [15:0] flags;
    flags = '0;
    flags[PAGE_FULL]     = status[1];
    flags[TRACK_LIMIT]   = status[2];
    flags[SHARED]        = status[3];
    flags[COLLECT_LIMIT] = status[4];
    return flags;
  endfunction

  function automatic logic [15:0] event_record_flags(logic [3:0] flags);
    logic [15:0] out;
    out = '0;
    out[OVERFLOW]  = flags[EV_OVERFLOW];
    out[RESYNC]    = flags[EV_RESYNC];
    out[T0_LOST]   = flags[EV_T0_LOST];
    out[ENG_RESET] = flags[EV_ENG_RESET];
    return out;
  endfunction

  //--------------------------------------------------------------------------
  // Testbench state

  // X3, the core and the merger's queue as the bench sees them
  Entry        x3 [$];
  bit          x3_hold = 1'b0;
  Entry        owed [$];           // records still owed, in T0 order
  Entry        unretired [$];      // entries waiting for their retire
  Entry        by_tag [128];
  Entry        finished [$];       // entries with their record, since the counters were cleared
  Message      messages [$];
  Message      current;
  bit          rb_shown = 1'b0;
  longint      header_at = -1;
  bit          header_valid_next = 1'b0;
  bit          header_event_next = 1'b0;
  int          rb_gap_permille = 0;
  int          abort_answer_min = 1, abort_answer_max = 30;

  // exp side: tags given out and not retired, next sequence number
  Entry        ring [$];
  logic [15:0] next_sequence = '0;
  logic [17:0] next_t0 = 18'd5000;
  bit          first_after_flush = 1'b1;

  // sinks
  int          ab_permille = 1000, retire_permille = 1000;
  longint      ab_hold_until = -1, retire_hold_until = -1;
  bit          x10_hold = 1'b0;
  bit          x10_ideal = 1'b0;   // X10 drained at once, no line model back-pressure

  // X10 and the lanes behind it
  localparam real X10_DELAY_NS = 70.0;
  realtime     line_free = 0, next_slot = 0;
  realtime     x10_take [$];
  logic [31:0] words_in [$];
  bit          record_open = 1'b0;
  longint      first_offered = -1;
  bit          deadline_checks = 1'b1;
  realtime     worst_margin = 1.0e9;

  // flushes
  bit          merger_fresh = 1'b1;
  bit          flush_seen = 1'b0;
  longint      flush_start = -1;
  int          flush_kind = -1;
  bit          core_dropping = 1'b0;
  longint      core_drop_at = -1;
  int          core_drop_delay = 5;
  longint      core_busy_until = 0;
  longint      ack_rise = -1, core_idle_since = -1;
  bit          flush_ack_last = 1'b0, core_flush_last = 1'b0;
  bit          retire_waiting = 1'b0;
  logic [6:0]  retire_waiting_tag;
  bit          rec_waiting = 1'b0, rec_waiting_first, rec_waiting_last;
  bit          rec_streaming = 1'b0;
  logic [31:0] rec_waiting_word;
  bit          abort_waiting = 1'b0;
  logic [6:0]  abort_waiting_tag;

  // register copies and expected counts
  int          deadline_now = 1638;
  logic [15:0] pt_now = 16'd400, z_now = 16'd20;
  logic [4:0]  pass_now = 5'd1;
  longint      n_records = 0, n_timeouts = 0, n_overflows = 0, n_store_full = 0;
  longint      n_protocol = 0, n_aborts_dropped = 0, n_late_extra = 0, n_late_maybe = 0;
  longint      n_aborts = 0;
  int          reset_cycles = 0;
  logic [15:0] last_taken_sequence = 16'h0000;

  // latencies seen at the ports
  longint      last_event_at = -1, last_abort_rise = -1, last_first_word = -1;
  bit          ab_valid_last = 1'b0;

  //--------------------------------------------------------------------------
  // Record check

  function automatic void record_received(logic [31:0] words [$], longint offered, realtime end_ns);
    Entry        e;
    logic [15:0] sequence_number, flags, must, may;
    logic [31:0] w1;
    int          count, pass_count, size, tw;
    bit          no_window, timed, accepted, flushed_must, flushed_may, full;
    logic [31:0] expected_word;
    string       id;

    sequence_number = words[0][31:16];
    flags = words[0][15:0];
    w1 = words[1];
    count = int'(w1[13:9]);
    tw = int'(track_words);
    id = $sformatf("record %04h", sequence_number);

    // structure and CRC
    size = words.size();
    check(size == 3 + count * tw, $sformatf("%s: %0d words for %0d tracks", id, size, count));
    check(words[size - 1][15:0] == 16'h0000 && words[size - 1][31:16] == crc16(words, size - 1),
          $sformatf("%s: CRC word %08h, expected %04h0000", id, words[size - 1], crc16(words, size - 1)));
    check(w1[2] == (track_words == 3'd3) && w1[1:0] == 2'b00,
          $sformatf("%s: variant bits %b", id, w1[2:0]));
    check(flags[15:11] == '0, $sformatf("%s: unused flag bits %b", id, flags[15:11]));

    // which entry
    if (owed.size() == 0) begin
      check(1'b0, $sformatf("%s not expected (flags %04h)", id, flags));
      return;
    end
    e = owed.pop_front();
    check(sequence_number == e.sequence_number || int'(sequence_number) == e.other_sequence,
          $sformatf("%s out of order, expected %04h", id, e.sequence_number));
    e.record_seen = 1'b1;
    e.first_word = offered;
    e.record_done = cyc;
    finished.push_back(e);
    check(w1[31:14] == e.t0, $sformatf("%s: t0 %0d, expected %0d", id, w1[31:14], e.t0));

    if (e.any_content) begin
      e.timed_out = flags[TIMEOUT];
      n_records++;
      n_timeouts += flags[TIMEOUT];
      n_overflows += flags[OVERFLOW];
      n_store_full += flags[STORE_FULL];
      return;
    end

    // flags
    must = event_record_flags(e.event_flags);
    may = '0;
    flushed_must = e.flush_flag >= 0 && offered >= e.flush_from + 6;
    flushed_may  = e.flush_flag >= 0 && !flushed_must;
    if (flushed_must)
      must[e.flush_flag] = 1'b1;
    if (flushed_may)
      may[e.flush_flag] = 1'b1;
    no_window = e.event_flags[EV_OVERFLOW] || e.event_flags[EV_ENG_RESET];
    timed = flags[TIMEOUT];
    e.timed_out = timed;
    accepted = !no_window && !timed && e.result_taken && e.result_last < offered;
    full = flags[STORE_FULL];

    if (no_window) begin
      check(!timed && count == 0 && w1[8:3] == '0,
            $sformatf("%s: entry without a window has TIMEOUT %b, %0d tracks, pass %0d, decision %b", id,
                      timed, count, w1[8:4], w1[3]));
    end else if (timed) begin
      must[TIMEOUT] = 1'b1;
      check(e.outcome != ACCEPT, $sformatf("%s: TIMEOUT, but its result came in time", id));
      check(count == 0 && w1[8:3] == '0,
            $sformatf("%s: TIMEOUT record with %0d tracks, pass %0d, decision %b", id, count, w1[8:4], w1[3]));
      check(!flushed_must || e.result_taken,
            $sformatf("%s: TIMEOUT on an entry completed by a flush without a result", id));
    end else if (accepted && !((flushed_must || flushed_may) && count == 0 && w1[8:3] == '0
                                && (flags & (status_flags(5'b11110) | 16'h0400)) == '0)) begin
      check(e.outcome != EXPIRE, $sformatf("%s: result accepted, but the entry should have expired", id));
      check(!e.abort_seen, $sformatf("%s: result accepted after an abort", id));
      must |= status_flags(e.status);
      must[STORE_FULL] = e.store_full && e.track_count != 0;
      check(count == (full ? 0 : e.track_count),
            $sformatf("%s: %0d tracks, result had %0d (STORE_FULL %b)", id, count, e.track_count, full));
      pass_count = 0;
      for (int i = 0; i < e.track_count; i++)
        pass_count += track_passes(e, i);
      check(int'(w1[8:4]) == pass_count && w1[3] == (pass_count >= int'(e.pass_threshold)),
            $sformatf("%s: pass count %0d decision %b, expected %0d and %b (pt %0d, z %0d, threshold %0d)", id,
                      w1[8:4], w1[3], pass_count, pass_count >= int'(e.pass_threshold), e.pt_threshold,
                      e.z_window, e.pass_threshold));
      if (!full)
        for (int i = 0; i < count * tw && 2 + i < size - 1; i++) begin
          expected_word = e.track[i];
          if (i % tw == 0)
            expected_word[2] = track_passes(e, i / tw);
          check(words[2 + i] == expected_word,
                $sformatf("%s: track %0d word %0d is %08h, expected %08h", id, i / tw, i % tw, words[2 + i],
                          expected_word));
        end
    end else begin
      // completed by a flush; a result still in its check is dropped with it
      check(flushed_must || flushed_may,
            $sformatf("%s: no TIMEOUT and no result taken before it (result %0s)", id,
                      e.result_taken ? $sformatf("at %0d", e.result_last) : "none"));
      check(count == 0, $sformatf("%s: %0d tracks without a result", id, count));
    end
    check((flags & ~may) == must,
          $sformatf("%s: flags %04h, expected %04h (may also have %04h)", id, flags, must, may));

    // exact words from the vector file
    if (e.vector.size() != 0) begin
      check(size == e.vector.size(), $sformatf("%s: %0d words, the vector has %0d", id, size, e.vector.size()));
      for (int i = 0; i < size && i < e.vector.size(); i++)
        check(words[i] == e.vector[i], $sformatf("%s: word %0d is %08h, the vector has %08h", id, i, words[i],
                                                 e.vector[i]));
    end

    if (e.abort_taken)
      check(timed, $sformatf("%s: abort taken for an entry that did not time out", id));

    // on the lanes by the deadline
    if (deadline_checks && !e.late_allowed) begin
      realtime limit;
      limit = e.arrival_ns + e.deadline * PERIOD_NS + 400.0;
      if (limit - end_ns < worst_margin)
        worst_margin = limit - end_ns;
      check(end_ns <= limit, $sformatf("%s: leaves the lanes at %0.1f ns, %0.1f ns after its limit (arrival %0d)",
                                       id, end_ns, end_ns - limit, e.arrival));
    end

    n_records++;
    n_timeouts += flags[TIMEOUT];
    n_overflows += flags[OVERFLOW];
    n_store_full += flags[STORE_FULL];
  endfunction

  //--------------------------------------------------------------------------
  // X10 and the lanes: one word per 20 ns, a start and an end symbol per
  // record, words leave X10 two symbols before they go out

  function automatic realtime x10_word(bit first, bit last);
    realtime now, ready_at, slot;
    now = $realtime;
    ready_at = now + X10_DELAY_NS;
    if (first)
      next_slot = (line_free > ready_at ? line_free : ready_at) + 20.0;
    slot = next_slot;
    while (slot < ready_at)
      slot += 20.0;
    next_slot = slot + 20.0;
    if (!x10_ideal)
      x10_take.push_back(slot - 40.0 > now ? slot - 40.0 : now);
    if (last)
      line_free = next_slot + 20.0;
    return next_slot + 20.0;
  endfunction

  //--------------------------------------------------------------------------
  // Port activity of one cycle

  function automatic void event_taken();
    Entry e;
    if (x3.size() == 0) begin
      check(1'b0, "T0 event taken with none offered");
      return;
    end
    e = x3.pop_front();
    check(t0evt_data == event_word(e), "T0 event data changed while offered");
    e.arrival = cyc;
    e.arrival_ns = $realtime;
    e.deadline = deadline_now;
    last_event_at = cyc;
    if (merger_fresh || e.bogus) begin
      e.dropped = 1'b1;
      return;
    end
    if (!e.event_flags[EV_ENG_RESET])
      last_taken_sequence = e.sequence_number + 16'd1;
    owed.push_back(e);
    unretired.push_back(e);
    by_tag[e.tag] = e;
  endfunction

  function automatic void word_taken();
    Entry e;
    if (current == null) begin
      check(1'b0, "record-bus word taken with none offered");
      return;
    end
    if (core_flush)
      current.dropped = 1'b1;
    // a header takes one cycle before the first track word
    if (current.index == 0)
      header_at = cyc;
    if (current.index == 1 && !current.dropped)
      check(cyc >= header_at + 2 && (cyc == header_at + 2 || rb_gap_permille != 0 || !header_valid_next
                                     || current.owner.arrival < 0 || current.owner.arrival >= header_at
                                     || header_event_next),
            $sformatf("first track word of tag %0d taken %0d cycles after its header", current.owner.tag,
                      cyc - header_at));
    current.index++;
    if (current.index < current.word.size())
      return;
    e = current.owner;
    if (current.dropped) begin
      e.answer_dropped = 1'b1;
    end else if (current.abort_answer) begin
      e.answered = 1'b1;
      e.answered_at = cyc;
      e.answer_aborted = 1'b1;
    end else if (!current.extra) begin
      e.answered = 1'b1;
      e.answered_at = cyc;
      e.result_taken = 1'b1;
      e.result_last = cyc;
    end
    current = null;
  endfunction

  function automatic void abort_taken_now();
    Entry e;
    e = by_tag[ab_tag];
    n_aborts++;
    if (e == null) begin
      check(1'b0, $sformatf("abort for tag %0d, which no entry has", ab_tag));
      return;
    end
    check(!e.retired, $sformatf("abort for tag %0d (sequence %04h) after it retired", ab_tag, e.sequence_number));
    check(e.window, $sformatf("abort for tag %0d (sequence %04h), which has no window", ab_tag, e.sequence_number));
    if (e.record_seen)
      check(e.timed_out, $sformatf("abort for tag %0d (sequence %04h), whose record has no TIMEOUT", ab_tag,
                                   e.sequence_number));
    e.abort_taken = 1'b1;
    e.abort_at = cyc;

    // the core answers with an abort acknowledgment unless its result has started
    foreach (messages[i])
      if (messages[i].owner == e && !messages[i].started && !messages[i].extra && !messages[i].abort_answer) begin
        messages[i].abort_answer = 1'b1;
        messages[i].word.delete();
        messages[i].word.push_back({e.tag, 8'h01, 5'd0, 12'h000});
        messages[i].due = cyc + $urandom_range(abort_answer_min, abort_answer_max);
      end
  endfunction

  function automatic void retire_taken();
    Entry e;
    if (unretired.size() == 0) begin
      check(1'b0, $sformatf("retire of tag %0d with no entry waiting", retire_tag));
      return;
    end
    e = unretired.pop_front();
    check(retire_tag == e.tag, $sformatf("retire of tag %0d, expected %0d (sequence %04h)", retire_tag, e.tag,
                                         e.sequence_number));
    check(!e.no_retire, $sformatf("retire of tag %0d, completed in a flush", retire_tag));
    check(e.record_seen && e.record_done < cyc,
          $sformatf("retire of tag %0d before its record left", retire_tag));
    check(!e.window || (e.answered && e.answered_at < cyc),
          $sformatf("retire of tag %0d before the core answered", retire_tag));
    check(!e.abort_seen || (e.abort_taken && e.abort_at < cyc),
          $sformatf("retire of tag %0d while its abort waits", retire_tag));
    e.retired = 1'b1;
    if (ring.size() != 0 && ring[0].tag == e.tag)
      void'(ring.pop_front());
  endfunction

  function automatic void flush_started();
    flush_start = cyc;
    flush_seen = 1'b1;
    foreach (owed[i]) begin
      owed[i].flush_flag = flush_kind;
      owed[i].flush_from = cyc;
      owed[i].no_retire = 1'b1;
    end
  endfunction

  function automatic void observe();
    // flush monitors
    if (core_flush && !core_flush_last && flush_kind >= 0)
      flush_started();
    if (core_flush && !core_dropping) begin
      core_dropping = 1'b1;
      core_drop_at = cyc + core_drop_delay;
    end
    if (!core_flush)
      core_dropping = 1'b0;
    if (core_dropping && cyc == core_drop_at) begin
      foreach (messages[i])
        messages[i].owner.answer_dropped = 1'b1;
      messages.delete();
      if (current != null)
        current.owner.answer_dropped = 1'b1;
      current = null;
    end
    if (flush_ack && !flush_ack_last) begin
      ack_rise = cyc;
      merger_fresh = 1'b0;
      foreach (owed[i])
        check(1'b0, $sformatf("flush_ack with record %04h still owed", owed[i].sequence_number));
      owed.delete();
      unretired.delete();
      first_after_flush = 1'b1;
    end
    if (core_idle)
      core_idle_since = core_idle_since < 0 ? cyc : core_idle_since;
    else
      core_idle_since = -1;

    // T0 events
    check(t0evt_ready, "t0evt_ready low out of reset");
    if (t0evt_valid && t0evt_ready)
      event_taken();

    // record bus
    if (cyc == header_at + 1) begin
      header_valid_next = rb_valid;
      header_event_next = t0evt_valid && t0evt_ready;
    end
    if (rb_valid && rb_ready)
      word_taken();
    if (core_flush)
      check(rb_ready, "rb_ready low during core_flush, the record bus is not drained");

    // aborts
    if (ab_valid && by_tag[ab_tag] != null)
      by_tag[ab_tag].abort_seen = 1'b1;
    if (ab_valid && !ab_valid_last)
      last_abort_rise = cyc;
    if (ab_valid && ab_ready)
      abort_taken_now();

    // retires
    if (retire_waiting && !core_flush && !flush_ack)
      check(retire_valid && retire_tag == retire_waiting_tag,
            $sformatf("retire of tag %0d withdrawn before it was taken", retire_waiting_tag));
    if (retire_valid && retire_ready)
      retire_taken();
    retire_waiting = retire_valid && !retire_ready;
    retire_waiting_tag = retire_tag;

    // a word offered to X10 stays until taken, an abort until taken
    if (rec_waiting)
      check(rec_valid && rec_data == rec_waiting_word && rec_first == rec_waiting_first && rec_last == rec_waiting_last,
            $sformatf("X10 word %08h withdrawn or changed before it was taken", rec_waiting_word));
    if (rec_streaming)
      check(rec_valid, "gap between the words of a record while X10 accepts");
    rec_streaming = rec_valid && rec_ready && !rec_last && !core_flush;
    rec_waiting = rec_valid && !rec_ready;
    rec_waiting_word = rec_data;
    rec_waiting_first = rec_first;
    rec_waiting_last = rec_last;
    if (abort_waiting && !core_flush)
      check(ab_valid && ab_tag == abort_waiting_tag,
            $sformatf("abort of tag %0d withdrawn before it was taken", abort_waiting_tag));
    abort_waiting = ab_valid && !ab_ready;
    abort_waiting_tag = ab_tag;

    // records into X10
    if (rec_valid && rec_first && first_offered < 0) begin
      first_offered = cyc;
      last_first_word = cyc;
    end
    if (rec_valid && rec_ready) begin
      realtime end_ns;
      end_ns = x10_word(rec_first, rec_last);
      if (rec_first) begin
        check(!record_open, "record started while the previous one had no last word");
        words_in.delete();
        record_open = 1'b1;
      end
      if (!record_open) begin
        check(1'b0, $sformatf("word %08h written to X10 outside a record", rec_data));
      end else begin
        words_in.push_back(rec_data);
        if (rec_last) begin
          record_open = 1'b0;
          record_received(words_in, first_offered, end_ns);
          first_offered = -1;
        end
      end
    end
    while (x10_take.size() != 0 && x10_take[0] <= $realtime)
      void'(x10_take.pop_front());

    ab_valid_last = ab_valid;
    flush_ack_last = flush_ack;
    core_flush_last = core_flush;
  endfunction

  function automatic bit core_is_idle();
    return messages.size() == 0 && current == null && cyc >= core_busy_until;
  endfunction

  function automatic void drive();
    // X3, read side of a FIFO with show-ahead
    if (rst_eng) begin
      t0evt_valid <= 1'b0;
    end else if (x3.size() != 0 && !x3_hold && x3[0].send_at <= cyc + 1) begin
      t0evt_valid <= 1'b1;
      t0evt_data  <= event_word(x3[0]);
    end else begin
      t0evt_valid <= 1'b0;
    end

    // record bus
    if (rb_valid && !rb_ready && current != null) begin
      ;
    end else begin
      if (current == null)
        foreach (messages[i])
          if (messages[i].due <= cyc + 1) begin
            current = messages[i];
            messages.delete(i);
            break;
          end
      if (current != null && (current.index == 0 || $urandom_range(999) >= rb_gap_permille)) begin
        current.started = 1'b1;
        rb_valid <= 1'b1;
        rb_data  <= current.word[current.index];
        rb_last  <= current.index == current.word.size() - 1 || (current.short_header && current.index == 0);
      end else begin
        rb_valid <= 1'b0;
      end
    end

    // sinks
    ab_ready     <= cyc + 1 >= ab_hold_until && $urandom_range(999) < ab_permille;
    retire_ready <= cyc + 1 >= retire_hold_until && $urandom_range(999) < retire_permille;
    rec_ready    <= !x10_hold && (x10_ideal || x10_take.size() < 16);
    core_idle    <= core_is_idle();
  endfunction

  always @(posedge clk_eng) begin
    cyc++;
    if (rst_eng) begin
      reset_cycles++;
      check(!t0evt_ready && !rb_ready, "t0evt_ready or rb_ready high in reset");
      if (reset_cycles > 1)
        check(!rec_valid && !retire_valid && !ab_valid && !flush_ack && !csr_ready,
              "rec_valid, retire_valid, ab_valid, flush_ack or csr_ready high in reset");
      flush_ack_last = 1'b0;
      core_flush_last = 1'b1;
      ab_valid_last = 1'b0;
      retire_waiting = 1'b0;
      rec_waiting = 1'b0;
      rec_streaming = 1'b0;
      abort_waiting = 1'b0;
      last_taken_sequence = 16'h0000;
    end else begin
      reset_cycles = 0;
      observe();
    end
    drive();
  end

  //--------------------------------------------------------------------------
  // Stimulus helpers, called at the falling edge

  task automatic cycles(int count);
    repeat (count) @(negedge clk_eng);
  endtask

  task automatic wait_cycle(longint at);
    while (cyc < at)
      @(negedge clk_eng);
  endtask

  // A T0 event from the exp side's ring
  function automatic Entry make_entry(logic [3:0] flags = 4'b0000);
    Entry e;
    e = new();
    e.sequence_number = next_sequence;
    e.tag = next_sequence[6:0];
    next_t0 += 18'($urandom_range(160, 3000));
    e.t0 = next_t0;
    e.event_flags = flags;
    if (first_after_flush)
      e.event_flags[EV_RESYNC] = 1'b1;
    first_after_flush = 1'b0;
    e.window = !flags[EV_OVERFLOW] && !flags[EV_ENG_RESET];
    e.pt_threshold = pt_now;
    e.z_window = z_now;
    e.pass_threshold = pass_now;
    next_sequence++;
    return e;
  endfunction

  // Random track words. phi0 is zero unless asked, so the z window passes
  // under every reading of the rule; FIT_FAIL and PHIZ_FAIL stay clear.
  function automatic void fill_tracks(Entry e, int count, bit random_z = 1'b0);
    logic [31:0] w;
    e.track.delete();
    e.track_count = count;
    for (int i = 0; i < count; i++) begin
      w = $urandom;
      w[1:0] = 2'b00;
      e.track.push_back(w);
      e.track.push_back($urandom);
      e.track.push_back($urandom);
      if (track_words == 3'd4) begin
        w = $urandom;
        if (!random_z)
          w[31:16] = 16'h0000;
        e.track.push_back(w);
      end
    end
  endfunction

  function automatic Message result_message(Entry e, longint due);
    Message m;
    m = new();
    m.owner = e;
    m.due = due;
    m.word.push_back({e.tag, 3'b000, e.status, 5'(e.track_count), 12'h000});
    foreach (e.track[i])
      m.word.push_back(e.track[i]);
    return m;
  endfunction

  // The core's answer for a window: a result due at a cycle, or none until
  // an abort (due NEVER)
  function automatic void plan_result(Entry e, int count, longint due, bit random_status = 1'b1);
    fill_tracks(e, count);
    e.status = random_status ? {4'($urandom), 1'b0} : 5'b00000;
    messages.push_back(result_message(e, due));
  endfunction

  function automatic void plan_silence(Entry e);
    e.track_count = 0;
    e.status = '0;
    messages.push_back(result_message(e, NEVER));
  endfunction

  function automatic void queue_event(Entry e, longint at);
    e.send_at = at;
    x3.push_back(e);
    if (!e.bogus)
      ring.push_back(e);
  endfunction

  // Let a silent window answer now
  function automatic void release_result(Entry e, longint due, int count = -1);
    foreach (messages[i])
      if (messages[i].owner == e && !messages[i].abort_answer) begin
        if (count >= 0) begin
          fill_tracks(e, count);
          messages[i] = result_message(e, due);
        end else begin
          messages[i].due = due;
        end
      end
  endfunction

  // Register port
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit error);
    int waited;
    csr_valid = 1'b1;
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    waited = 0;
    #1;
    while (!csr_ready && waited < 16) begin
      @(negedge clk_eng);
      csr_valid = 1'b0;
      waited++;
      #1;
    end
    check(csr_ready, $sformatf("register 0x%02h not answered", address));
    value = csr_rdata;
    error = csr_error;
    csr_valid = 1'b0;
    @(negedge clk_eng);
    check(!csr_ready, $sformatf("register 0x%02h answered for more than one cycle", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    csr_access(1'b0, address, '0, value, error);
    check(!error, $sformatf("read of register 0x%02h answered an error", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          error;
    // The merger takes a new deadline only at a T0 event into an empty queue,
    // and the bench gives each entry the value at its arrival, so the two
    // agree only for writes made while no entry waits or is queued.
    if (address == DEADLINE)
      check(owed.size() == 0 && x3.size() == 0,
            $sformatf("DEADLINE written with %0d records owed and %0d T0 events queued", owed.size(), x3.size()));
    csr_access(1'b1, address, data, value, error);
    check(!error, $sformatf("write of register 0x%02h answered an error", address));
    case (address)
      DEADLINE:       deadline_now = int'(data[11:0]);
      PT_THRESHOLD:   pt_now = data[15:0];
      Z_WINDOW:       z_now = data[15:0];
      PASS_THRESHOLD: pass_now = data[4:0];
      RECORDS:        n_records = 0;
      TIMEOUTS:       n_timeouts = 0;
      OVERFLOWS:      n_overflows = 0;
      STORE_FULLS:    n_store_full = 0;
      ABORTS_DROPPED: n_aborts_dropped = 0;
      PROTOCOL:       n_protocol = 0;
      default: ;
    endcase
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s: register 0x%02h reads %0d (0x%08h), expected %0d (0x%08h)", what,
                                       address, value, value, expected, expected));
  endtask

  task automatic expect_status(input int mode, input bit fresh, input bit ack, input bit flushing,
                               input int entries, input int slots, input string what);
    logic [31:0] value;
    read_register(STATUS, value);
    check(int'(value[2:0]) == mode && value[3] == fresh && value[4] == ack && value[5] == flushing
          && (entries < 0 || int'(value[15:8]) == entries) && $countones(value[31:16]) == slots,
          $sformatf("%s: STATUS %08h, expected mode %0d fresh %b flush_ack %b core_flush %b, %0d entries, %0d slots",
                    what, value, mode, fresh, ack, flushing, entries, slots));
  endtask

  // LATE counts every result the merger did not use: rejected, or after
  // its entry had left
  function automatic longint late_expected();
    longint count;
    count = n_late_extra;
    foreach (finished[i])
      if (finished[i].window && finished[i].timed_out && finished[i].result_taken)
        count++;
    return count;
  endfunction

  task automatic check_counters(input string what);
    logic [31:0] value;
    longint      late;
    expect_register(RECORDS, 32'(n_records), {what, ", RECORDS"});
    expect_register(TIMEOUTS, 32'(n_timeouts & 16'hFFFF), {what, ", TIMEOUTS"});
    expect_register(OVERFLOWS, 32'(n_overflows & 16'hFFFF), {what, ", OVERFLOWS"});
    expect_register(STORE_FULLS, 32'(n_store_full & 16'hFFFF), {what, ", STORE_FULL"});
    expect_register(ABORTS_DROPPED, 32'(n_aborts_dropped & 16'hFFFF), {what, ", ABORTS_DROPPED"});
    expect_register(PROTOCOL, 32'(n_protocol & 16'hFFFF), {what, ", PROTOCOL"});
    late = late_expected();
    read_register(LATE, value);
    check(longint'(value) >= late && longint'(value) <= late + n_late_maybe,
          $sformatf("%s, LATE: reads %0d, expected %0d%s", what, value, late,
                    n_late_maybe != 0 ? $sformatf(" to %0d", late + n_late_maybe) : ""));
  endtask

  function automatic void clear_expected_counts();
    n_records = 0;
    n_timeouts = 0;
    n_overflows = 0;
    n_store_full = 0;
    n_protocol = 0;
    n_aborts_dropped = 0;
    n_late_extra = 0;
    n_late_maybe = 0;
    finished.delete();
  endfunction

  function automatic bit quiet();
    return x3.size() == 0 && messages.size() == 0 && current == null && owed.size() == 0
           && (unretired.size() == 0 || retire_permille == 0) && !ab_valid && !record_open && !rec_valid;
  endfunction

  task automatic settle(input string what, input int limit = 40000);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(negedge clk_eng);
      waited++;
    end
    if (!quiet())
      check(1'b0, $sformatf("%s: not quiet after %0d cycles: %0d events in X3, %0d messages%s, %0d records owed%s, %0d retires owed, ab_valid %b",
                            what, limit, x3.size(), messages.size(), current != null ? " and one in flight" : "",
                            owed.size(), owed.size() != 0 ? $sformatf(" (first %04h)", owed[0].sequence_number) : "",
                            unretired.size(), ab_valid));
    cycles(4);
  endtask

  // The exp side of the flush handshake
  task automatic handshake(input logic [15:0] expect_resume, input string what, input int limit = 20000);
    int waited;
    flush_req = 1'b1;
    waited = 0;
    while (!flush_ack && waited < limit) begin
      @(negedge clk_eng);
      waited++;
    end
    check(flush_ack, $sformatf("%s: no flush_ack %0d cycles after flush_req", what, limit));
    check(resume_sequence == expect_resume,
          $sformatf("%s: resume_sequence %04h, expected %04h", what, resume_sequence, expect_resume));
    check(!core_flush, $sformatf("%s: core_flush still high with flush_ack", what));
    repeat ($urandom_range(2, 12)) begin
      @(negedge clk_eng);
      check(flush_ack && resume_sequence == expect_resume,
            $sformatf("%s: flush_ack or resume_sequence changed while flush_req is high", what));
    end
    flush_req = 1'b0;
    waited = 0;
    while (flush_ack && waited < 8) begin
      @(negedge clk_eng);
      waited++;
    end
    check(!flush_ack, $sformatf("%s: flush_ack still high 8 cycles after flush_req fell", what));
    flush_kind = -1;
  endtask

  // Merger reset, then the handshake that any reset of clk_eng brings
  task automatic start_merger(input logic [15:0] first_sequence);
    rst_eng = 1'b1;
    flush_req = 1'b1;
    cycles(8);
    rst_eng = 1'b0;
    merger_fresh = 1'b1;
    cycles(2);
    handshake(16'h0000, "first handshake");
    next_sequence = first_sequence;
    first_after_flush = 1'b1;
    cycles(3);
  endtask

  //--------------------------------------------------------------------------
  // Cases

  `include "tb_record_merger_cases.svh"

  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "normal_a";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    run_case(case_name);
    cycles(10);
    $display("tb_record_merger %s: %0d checks, %0d failed, %0d cycles, worst deadline margin %0.1f ns", case_name,
             checks, failures, cyc, worst_margin);
    if (failures == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule

`default_nettype wire
