// Cases of tb_record_merger, included inside the module

  // Variant and a merger out of reset, after its first handshake
  task automatic setup(input bit variant_b = 1'b0);
    track_words = variant_b ? 3'd3 : 3'd4;
    x3.delete();
    messages.delete();
    current = null;
    owed.delete();
    unretired.delete();
    ring.delete();
    clear_expected_counts();
    deadline_now = 1638;
    pt_now = 16'd400;
    z_now = 16'd20;
    pass_now = 5'd1;
    start_merger(16'($urandom));
  endtask

  // Random traffic: T0 events with gaps, results due some cycles after
  // their events, overflows and passed-through event flags
  task automatic traffic(input int count, input int gap_min, input int gap_max, input int due_min,
                         input int due_max, input int tracks_max, input int outcome,
                         input int overflow_permille = 80, input int silent_permille = 0);
    longint at;
    Entry   e;
    logic [3:0] flags;
    at = cyc + 4;
    for (int i = 0; i < count; i++) begin
      flags = '0;
      flags[EV_OVERFLOW] = $urandom_range(999) < overflow_permille;
      flags[EV_T0_LOST] = $urandom_range(999) < 40;
      e = make_entry(flags);
      if (e.window) begin
        if ($urandom_range(999) < silent_permille) begin
          plan_silence(e);
          e.outcome = EXPIRE;
        end else begin
          plan_result(e, $urandom_range(3) == 0 ? $urandom_range(0, tracks_max) : $urandom_range(0, tracks_max / 4),
                      at + $urandom_range(due_min, due_max));
          e.outcome = outcome;
        end
      end
      queue_event(e, at);
      at += $urandom_range(gap_min, gap_max);
    end
    wait_cycle(at);
  endtask

  //--------------------------------------------------------------------------

  task automatic case_registers();
    logic [31:0] value;
    bit          error;
    logic [15:0] unknown [5] = '{16'h30, 16'h34, 16'h40, 16'h100, 16'hFFFC};

    track_words = 3'd4;
    rst_eng = 1'b1;
    flush_req = 1'b1;
    cycles(6);

    // a read in the first cycle after reset
    rst_eng = 1'b0;
    expect_register(DEADLINE, 32'd1638, "first cycle after reset");
    expect_register(PT_THRESHOLD, 32'd400, "reset value");
    expect_register(Z_WINDOW, 32'd20, "reset value");
    expect_register(PASS_THRESHOLD, 32'd1, "reset value");
    expect_register(RECORDS, 0, "reset value");
    expect_register(TIMEOUTS, 0, "reset value");
    expect_register(LATE, 0, "reset value");
    expect_register(OVERFLOWS, 0, "reset value");
    expect_register(STORE_FULLS, 0, "reset value");
    expect_register(ABORTS_DROPPED, 0, "reset value");
    expect_register(PROTOCOL, 0, "reset value");

    // flush_req has been high since the reset: the merger flushes, then acknowledges
    begin
      int waited;
      waited = 0;
      while (!flush_ack && waited < 200) begin
        @(negedge clk_eng);
        waited++;
      end
      check(flush_ack, "no flush_ack after reset");
      expect_status(2, 0, 1, 0, 0, 0, "flush_ack high");
      flush_req = 1'b0;
      cycles(8);
      expect_status(0, 0, 0, 0, 0, 0, "after the handshake");
    end

    // widths of the settings
    write_register(DEADLINE, 32'hFFFF_FFFF);
    expect_register(DEADLINE, 32'h0FFF, "DEADLINE written with ones");
    write_register(PT_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(PT_THRESHOLD, 32'hFFFF, "PT_THRESHOLD written with ones");
    write_register(Z_WINDOW, 32'h1234_5678);
    expect_register(Z_WINDOW, 32'h5678, "Z_WINDOW written");
    write_register(PASS_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(PASS_THRESHOLD, 32'd31, "PASS_THRESHOLD written with ones");
    write_register(DEADLINE, 32'd700);
    write_register(PT_THRESHOLD, 32'd400);
    write_register(Z_WINDOW, 32'd20);
    write_register(PASS_THRESHOLD, 32'd1);

    // errors: STATUS write, unknown offsets, and no setting changes
    csr_access(1'b1, STATUS, 32'hFFFF_FFFF, value, error);
    check(error, "write to STATUS answered without an error");
    foreach (unknown[i]) begin
      csr_access(1'b0, unknown[i], '0, value, error);
      check(error, $sformatf("read of unknown offset 0x%02h answered without an error", unknown[i]));
      csr_access(1'b1, unknown[i], 32'h0000_0005, value, error);
      check(error, $sformatf("write to unknown offset 0x%02h answered without an error", unknown[i]));
    end
    expect_register(DEADLINE, 32'd700, "after writes to unknown offsets");
    expect_register(PASS_THRESHOLD, 32'd1, "after writes to unknown offsets");

    // the flush modes, seen in STATUS
    flush_req = 1'b1;
    cycles(6);
    expect_status(1, 0, 0, 1, 0, 0, "flushing");
    begin
      int waited;
      waited = 0;
      while (!flush_ack && waited < 200) begin
        @(negedge clk_eng);
        waited++;
      end
    end
    expect_status(2, 0, 1, 0, 0, 0, "acknowledging");
    flush_req = 1'b0;
    cycles(6);
    next_sequence = 16'hFFF0;
    first_after_flush = 1'b1;

    // every counter counts, then a write clears it
    begin
      Entry e;
      longint at;
      at = cyc + 4;
      for (int i = 0; i < 24; i++) begin
        e = make_entry({3'b000, i % 3 == 0});
        if (e.window) begin
          if (i % 3 == 1) begin
            plan_silence(e);
          end else begin
            plan_result(e, 1 + i % 2, at + 20);
            e.outcome = ACCEPT;
          end
        end
        queue_event(e, at);
        at += 40;
      end
      // a bad event for PROTOCOL
      e = new();
      e.bogus = 1'b1;
      e.tag = next_sequence[6:0] + 7'd9;
      e.sequence_number = 16'h1234;
      queue_event(e, at);
      n_protocol++;
    end
    settle("counters");
    check_counters("counters");
    expect_status(0, 0, 0, 0, 0, 0, "after traffic");
    check(n_timeouts != 0 && n_overflows != 0 && n_records == 24, "the traffic did not reach every counter");
    write_register(RECORDS, 32'hFFFF_FFFF);
    write_register(TIMEOUTS, 32'h1);
    write_register(LATE, 32'h0);
    write_register(OVERFLOWS, 32'h0);
    write_register(PROTOCOL, 32'h0);
    expect_register(RECORDS, 0, "RECORDS after its clearing write");
    expect_register(TIMEOUTS, 0, "TIMEOUTS after its clearing write");
    expect_register(LATE, 0, "LATE after its clearing write");
    expect_register(OVERFLOWS, 0, "OVERFLOWS after its clearing write");
    expect_register(PROTOCOL, 0, "PROTOCOL after its clearing write");
    expect_register(DEADLINE, 32'd700, "DEADLINE after the counter writes");

    // a reset restores the settings; flush_req stays low for a while to see
    // the mode that waits for a handshake
    rst_eng = 1'b1;
    flush_req = 1'b0;
    cycles(4);
    rst_eng = 1'b0;
    merger_fresh = 1'b1;
    expect_register(DEADLINE, 32'd1638, "first cycle after the second reset");
    expect_status(4, 1, 0, 1, 0, 0, "out of reset before the handshake");
    deadline_now = 1638;
    handshake(16'h0000, "handshake after the second reset");
  endtask

  //--------------------------------------------------------------------------

  task automatic case_normal(input bit variant_b);
    setup(variant_b);
    write_register(PT_THRESHOLD, 32'h5000);
    write_register(PASS_THRESHOLD, 32'd2);
    rb_gap_permille = 200;
    ab_permille = 700;
    retire_permille = 600;
    traffic(400, 60, 200, 30, 400, 16, ACCEPT);
    settle("random traffic");
    check_counters("random traffic");
    expect_status(0, 0, 0, 0, 0, 0, "after random traffic");
  endtask

  task automatic case_full_rate();
    setup(1'b0);
    rb_gap_permille = 0;
    retire_permille = 900;
    traffic(700, 14, 15, 20, 200, 1, ACCEPT, 100);
    settle("T0 events every 160 ns");
    check_counters("T0 events every 160 ns");
  endtask

  //--------------------------------------------------------------------------
  // Every record once and in T0 order, with every kind of entry, across an
  // eng reset and an exp flush

  task automatic eng_reset_now(input int length, input string what, input int deadline = -1);
    Entry   replay;
    Entry   old [$];
    Message stray;
    bit     first;

    rst_eng = 1'b1;
    // the reset empties X3, the core, X10 and the counters
    x3.delete();
    messages.delete();
    current = null;
    x10_take.delete();
    record_open = 1'b0;
    first_offered = -1;
    owed.delete();
    unretired.delete();
    merger_fresh = 1'b1;
    clear_expected_counts();
    deadline_now = 1638;
    pt_now = 16'd400;
    z_now = 16'd20;
    pass_now = 5'd1;
    cycles(2);
    flush_req = 1'b1;
    cycles(length);

    // transfers in the first cycle after the reset: a register read, a stale
    // T0 event and a record-bus word, both to be dropped
    replay = new();
    replay.bogus = 1'b1;
    replay.tag = next_sequence[6:0];
    replay.sequence_number = next_sequence;
    replay.send_at = 0;
    x3.push_front(replay);
    stray = new();
    stray.owner = replay;
    stray.due = 0;
    stray.started = 1'b1;
    stray.word.push_back({next_sequence[6:0] - 7'd1, 8'h00, 5'd0, 12'h000});
    current = stray;
    rst_eng = 1'b0;
    t0evt_valid = 1'b1;
    t0evt_data = event_word(replay);
    rb_valid = 1'b1;
    rb_data = stray.word[0];
    rb_last = 1'b1;
    expect_register(DEADLINE, 32'd1638, {what, ", first cycle after the reset"});
    handshake(16'h0000, {what, ", handshake"});
    check(replay.dropped, {what, ": T0 event in the first cycle after the reset was not taken and dropped"});
    check(stray.index == 1, {what, ": record-bus word in the first cycle after the reset was not drained"});
    check_counters({what, ", counters after the reset"});

    // a new deadline settles before the replays it applies to
    if (deadline >= 0) begin
      write_register(DEADLINE, 32'(deadline));
      cycles(2);
    end

    // the exp side replays every outstanding tag, oldest first
    old = ring;
    ring.delete();
    first = 1'b1;
    foreach (old[i]) begin
      replay = new();
      replay.sequence_number = old[i].sequence_number;
      replay.tag = old[i].tag;
      replay.t0 = old[i].t0;
      replay.event_flags = 4'b1000;
      replay.event_flags[EV_OVERFLOW] = !old[i].window;
      replay.event_flags[EV_RESYNC] = first;
      first = 1'b0;
      queue_event(replay, cyc + 1);
    end
    first_after_flush = first;
  endtask

  task automatic exp_flush(input string what, input int busy = 0);
    longint requested;
    x3.delete();
    flush_kind = RESYNC;
    core_drop_delay = $urandom_range(0, 80);
    requested = cyc;
    core_busy_until = cyc + busy;
    fork
      handshake(last_sequence_out(), what);
      begin
        while (!core_flush && cyc < requested + 20)
          @(negedge clk_eng);
        check(core_flush && cyc <= requested + 5,
              $sformatf("%s: core_flush %0d cycles after flush_req", what, cyc - requested));
      end
    join
    check(ack_rise - flush_start >= 16, $sformatf("%s: flush_ack %0d cycles after the flush began, expected at least 16",
                                                 what, ack_rise - flush_start));
    check(core_idle_since >= 0 && core_idle_since < ack_rise,
          $sformatf("%s: flush_ack before core_idle", what));
    ring.delete();
    next_sequence = resume_sequence;
    first_after_flush = 1'b1;
    core_drop_delay = 5;
  endtask

  // resume_sequence follows the last event the merger took without ENG_RESET
  function automatic logic [15:0] last_sequence_out();
    return last_taken_sequence;
  endfunction

  task automatic case_order_mix();
    setup(1'b0);
    write_register(DEADLINE, 32'd300);
    retire_permille = 800;
    ab_permille = 800;
    traffic(150, 15, 60, 20, 120, 2, EITHER, 150, 200);
    cycles($urandom_range(0, 30));
    eng_reset_now(6, "eng reset", 300);
    traffic(150, 15, 60, 20, 120, 2, EITHER, 150, 200);
    cycles($urandom_range(0, 30));
    exp_flush("exp flush");
    traffic(150, 15, 60, 20, 120, 2, EITHER, 150, 200);
    settle("mixed entries");
    check_counters("mixed entries");
  endtask

  //--------------------------------------------------------------------------
  // Deadline rule in cycles

  task automatic case_deadline_lone();
    int   deadlines [4] = '{1638, 100, 4095, 40};
    Entry e;
    setup(1'b0);
    foreach (deadlines[i]) begin
      write_register(DEADLINE, 32'(deadlines[i]));
      e = make_entry();
      plan_silence(e);
      e.outcome = EXPIRE;
      queue_event(e, cyc + 3);
      while (!e.record_seen)
        @(negedge clk_eng);
      check(e.first_word == e.arrival + deadlines[i] - 16 + 4,
            $sformatf("deadline %0d: first TIMEOUT word offered %0d cycles after the event, expected %0d", deadlines[i],
                      e.first_word - e.arrival, deadlines[i] - 16 + 4));
      check(last_abort_rise == e.arrival + deadlines[i] - 16 + 1,
            $sformatf("deadline %0d: ab_valid rose %0d cycles after the event, expected %0d", deadlines[i],
                      last_abort_rise - e.arrival, deadlines[i] - 16 + 1));
      settle($sformatf("deadline %0d", deadlines[i]));
    end
    check_counters("lone T0 events");
  endtask

  // A 16-track result whose last word comes at a given cycle after its event
  task automatic large_result(input int last_word_at, input int outcome, input string what, output Entry e);
    setup(1'b0);
    ab_permille = 1000;
    e = make_entry();
    fill_tracks(e, 16);
    e.status = 5'b00000;
    e.outcome = outcome;
    queue_event(e, cyc + 3);
    // header, a cycle for its check, then 64 track words
    messages.push_back(result_message(e, cyc + 3 + last_word_at - 65));
    while (!e.record_seen)
      @(negedge clk_eng);
    check(e.result_last - e.arrival >= last_word_at - 2 && e.result_last - e.arrival <= last_word_at + 2,
          $sformatf("%s: last result word %0d cycles after the event, meant %0d", what, e.result_last - e.arrival,
                    last_word_at));
    settle(what);
  endtask

  task automatic case_t12_reject();
    Entry e;
    large_result(1622 - 30, EXPIRE, "T12", e);
    // The rejection at the last word makes the entry complete, so its TIMEOUT
    // record starts then, and never after the expiry 1,622 cycles on (+4 to X10)
    check(e.timed_out && e.first_word > e.result_last && e.first_word <= e.arrival + 1622 + 4,
          $sformatf("T12: TIMEOUT %b, first word %0d cycles after the event, expected after the last result word and by 1626",
                    e.timed_out, e.first_word - e.arrival));
    check(!e.abort_taken, "T12: a rejected result got an abort");
    check_counters("T12");
  endtask

  task automatic case_t13_accept();
    Entry e;
    large_result(1622 - 30 - 200, ACCEPT, "T13", e);
    check_counters("T13");
  endtask

  // Around the acceptance limit: the specification accepts when the slack
  // after the full cost (125 cycles) is at least 8 at the last word, that is
  // when the last word comes at most 1,505 cycles after the event
  task automatic case_accept_edge();
    int   offsets [12] = '{-30, -12, -9, -8, -6, -4, -2, 0, 1, 2, 5, 20};
    Entry e;
    foreach (offsets[i]) begin
      large_result(1505 + offsets[i], offsets[i] > 0 ? EXPIRE : (offsets[i] <= -8 ? ACCEPT : EITHER),
                   $sformatf("last word at the limit %0d", offsets[i]), e);
      note($sformatf("last word at the limit %0d: %s", offsets[i], e.timed_out ? "rejected" : "accepted"));
      check_counters($sformatf("last word at the limit %0d", offsets[i]));
    end
  endtask

  // T14: a large result behind an older window without one
  task automatic case_t14_behind();
    Entry   first, second;
    longint start, latest;
    setup(1'b0);
    first = make_entry();
    plan_silence(first);
    first.outcome = EXPIRE;
    queue_event(first, cyc + 3);
    second = make_entry();
    plan_result(second, 16, cyc + 3 + 15 + 40, 1'b0);
    second.outcome = ACCEPT;
    queue_event(second, cyc + 3 + 15);
    while (!second.record_seen)
      @(negedge clk_eng);
    // the rule counts the older entry as 9 cycles and the result as 125
    start = first.first_word - 4;
    latest = first.arrival + 1638 - 9 - 125 - 8 + 1;
    check(start <= latest && start >= latest - 4,
          $sformatf("T14: older entry expired %0d cycles after its event, expected %0d to %0d", start - first.arrival,
                    latest - 4 - first.arrival, latest - first.arrival));
    settle("T14");
    check_counters("T14");
  endtask

  // T15: no early timeout after an expiry
  task automatic case_t15_no_early();
    Entry first, second;
    setup(1'b0);
    first = make_entry();
    plan_silence(first);
    first.outcome = EXPIRE;
    queue_event(first, cyc + 3);
    second = make_entry();
    plan_silence(second);
    second.outcome = EXPIRE;
    queue_event(second, cyc + 3 + 14);
    while (!second.record_seen)
      @(negedge clk_eng);
    check(first.first_word - 4 - first.arrival >= 1612 && first.first_word - 4 - first.arrival <= 1614,
          $sformatf("T15: first entry expired %0d cycles after its event, expected 1613 (two timeout records queued)",
                    first.first_word - 4 - first.arrival));
    check(second.first_word - 4 == second.arrival + 1622,
          $sformatf("T15: second entry expired %0d cycles after its event, expected 1622",
                    second.first_word - 4 - second.arrival));
    settle("T15");
    check_counters("T15");
  endtask

  //--------------------------------------------------------------------------
  // T7: a result before its T0 event

  task automatic result_before_event(input string what);
    Entry e;
    int   low;
    e = make_entry();
    plan_result(e, 3, cyc + 2);
    e.outcome = ACCEPT;
    x3_hold = 1'b1;
    queue_event(e, cyc + 2);
    // wait for the header to be taken
    while (!(current != null && current.owner == e && current.index >= 1))
      @(negedge clk_eng);
    low = 0;
    for (int i = 0; i < 120; i++) begin
      @(negedge clk_eng);
      check(!(rb_valid && rb_ready) && e.arrival < 0,
            $sformatf("%s: record-bus word taken %0d cycles after the header, before its T0 event", what, i + 1));
    end
    x3_hold = 1'b0;
    while (e.arrival < 0)
      @(negedge clk_eng);
    while (!e.record_seen)
      @(negedge clk_eng);
  endtask

  task automatic case_t7_result_first();
    setup(1'b0);
    result_before_event("first event after the handshake");
    traffic(20, 30, 80, 20, 100, 4, ACCEPT);
    result_before_event("in the running ring");
    traffic(10, 30, 80, 20, 100, 4, ACCEPT);
    settle("T7");
    check_counters("T7");
  endtask

  //--------------------------------------------------------------------------
  // Late results and aborts

  task automatic case_late_result();
    Entry e;
    int   tracks [3] = '{3, 0, 16};
    int   delay [3] = '{60, 2, 200};
    setup(1'b0);
    write_register(DEADLINE, 32'd400);
    foreach (tracks[i]) begin
      // the abort waits, so the core's result goes out after the expiry
      ab_hold_until = NEVER;
      e = make_entry();
      plan_silence(e);
      e.outcome = EXPIRE;
      queue_event(e, cyc + 3);
      if (i == 1) begin
        while (first_offered < 0 && !e.record_seen)
          @(negedge clk_eng);
      end else begin
        while (!e.record_seen)
          @(negedge clk_eng);
      end
      release_result(e, cyc + delay[i], tracks[i]);
      while (!e.result_taken)
        @(negedge clk_eng);
      cycles(30);
      check(e.record_seen && e.timed_out, $sformatf("late result %0d: record not a TIMEOUT", i));
      check(!e.retired, $sformatf("late result %0d: retired before its abort was taken", i));
      ab_hold_until = cyc + 20;
      settle($sformatf("late result %0d", i));
      check(e.abort_taken && e.retired, $sformatf("late result %0d: abort or retire missing", i));
    end
    check_counters("late results");
  endtask

  // D2: a result sent in the cycle its entry expires, with the abort held
  task automatic case_d2_abort_race();
    Entry e;
    setup(1'b0);
    write_register(DEADLINE, 32'd300);
    for (int offset = -6; offset <= 4; offset++) begin
      for (int tracks = 0; tracks <= 2; tracks += 2) begin
        ab_hold_until = NEVER;
        e = make_entry();
        e.outcome = EITHER;
        queue_event(e, cyc + 3);
        plan_result(e, tracks, cyc + 3 + 300 - 16 + offset - (tracks == 0 ? 0 : 1 + tracks * 4), 1'b0);
        while (!e.record_seen)
          @(negedge clk_eng);
        if (e.timed_out) begin
          ab_hold_until = cyc + 50;
          cycles(45);
          check(!e.retired, $sformatf("offset %0d, %0d tracks: retired before the abort was taken", offset, tracks));
        end
        ab_hold_until = cyc;
        settle($sformatf("offset %0d, %0d tracks", offset, tracks));
        note($sformatf("result %0d cycles from the expiry, %0d tracks: %s", offset, tracks,
                       e.timed_out ? (e.abort_taken ? "expired, aborted" : "rejected") : "accepted"));
      end
    end
    check_counters("D2");
  endtask

  // Abort queue of four: later aborts are dropped and counted, and the
  // core's late results answer for them
  task automatic case_abort_queue();
    Entry   e [8];
    longint at;
    setup(1'b0);
    write_register(DEADLINE, 32'd200);
    ab_hold_until = NEVER;
    at = cyc + 3;
    foreach (e[i]) begin
      e[i] = make_entry();
      plan_result(e[i], 1, at + 1200, 1'b0);
      e[i].outcome = EXPIRE;
      queue_event(e[i], at);
      at += 20;
    end
    while (!e[7].result_taken)
      @(negedge clk_eng);
    cycles(20);
    foreach (e[i])
      check(!e[i].retired, $sformatf("entry %0d retired while the aborts wait", i));
    ab_hold_until = cyc + 10;
    n_aborts_dropped = 4;
    settle("abort queue");
    foreach (e[i])
      check(e[i].abort_taken == (i < 4), $sformatf("entry %0d: abort taken %b", i, e[i].abort_taken));
    check_counters("abort queue");
  endtask

  //--------------------------------------------------------------------------
  // Back-pressure from X10

  task automatic case_backpressure();
    longint stop_at;
    setup(1'b0);
    deadline_checks = 1'b0;
    rb_gap_permille = 300;
    fork
      traffic(250, 40, 160, 20, 300, 16, EITHER, 80, 50);
      begin
        stop_at = cyc + 250 * 100;
        while (cyc < stop_at) begin
          cycles($urandom_range(100, 900));
          x10_hold = 1'b1;
          foreach (owed[i])
            owed[i].late_allowed = 1'b1;
          cycles($urandom_range(1, 400));
          x10_hold = 1'b0;
          foreach (owed[i])
            owed[i].late_allowed = 1'b1;
        end
      end
    join
    settle("X10 stalls");
    check_counters("X10 stalls");
  endtask

  //--------------------------------------------------------------------------
  // Decision from the vector files

  task automatic case_decision(input string file_name);
    int          file, count, status, n;
    string       kind;
    logic [31:0] word, pt, z, pass, sequence_number, t0;
    Entry        e;
    longint      at;
    bit          started;

    file = $fopen(file_name, "r");
    check(file != 0, $sformatf("cannot open %s", file_name));
    if (file == 0)
      return;
    started = 1'b0;
    at = 0;
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "#") begin
        void'($fgets(kind, file));
      end else if (kind == "variant") begin
        void'($fscanf(file, "%s", kind));
        track_words = kind == "B" ? 3'd3 : 3'd4;
      end else if (kind == "config") begin
        void'($fscanf(file, "%d %d %d", pt, z, pass));
        if (!started) begin
          start_merger(16'h0000);
          started = 1'b1;
        end else begin
          settle("decision group");
        end
        write_register(PT_THRESHOLD, pt);
        write_register(Z_WINDOW, z);
        write_register(PASS_THRESHOLD, pass);
        at = cyc + 4;
      end else if (kind == "window") begin
        void'($fscanf(file, "%d %d %d %d", sequence_number, t0, status, count));
        if (next_sequence != sequence_number[15:0] && first_after_flush)
          next_sequence = sequence_number[15:0];
        e = make_entry();
        e.event_flags[EV_RESYNC] = 1'b0;
        check(e.sequence_number == sequence_number[15:0], "vector file sequence numbers are not consecutive");
        e.t0 = t0[17:0];
        e.status = status[4:0];
        e.track_count = count;
        e.outcome = ACCEPT;
      end else if (kind == "sent") begin
        void'($fscanf(file, "%h", word));
        e.track.push_back(word);
      end else if (kind == "record") begin
        void'($fscanf(file, "%d", n));
        for (int i = 0; i < n; i++) begin
          void'($fscanf(file, "%h", word));
          e.vector.push_back(word);
        end
        check(e.track.size() == e.track_count * int'(track_words), "vector file track words do not match the count");
        messages.push_back(result_message(e, at + 25));
        queue_event(e, at);
        at += 160;
      end else if (kind == "end") begin
        break;
      end
    end
    $fclose(file);
    wait_cycle(at);
    settle("decision");
    check_counters("decision");
  endtask

  //--------------------------------------------------------------------------
  // STORE_FULL with a long deadline

  task automatic case_store_full();
    Entry   head, e;
    Entry   batch [$];
    longint at;
    setup(1'b0);
    write_register(DEADLINE, 32'd4000);
    write_register(PT_THRESHOLD, 32'h4000);
    for (int round = 0; round < 2; round++) begin
      head = make_entry();
      plan_silence(head);
      head.outcome = ACCEPT;
      at = cyc + 3;
      queue_event(head, at);
      batch.delete();
      for (int i = 0; i < 20; i++) begin
        at += 30;
        e = make_entry();
        plan_result(e, 1 + i % 2, at + 10);
        e.outcome = ACCEPT;
        e.store_full = i >= 16;
        queue_event(e, at);
        batch.push_back(e);
      end
      while (!batch[19].result_taken)
        @(negedge clk_eng);
      cycles(20);
      expect_status(0, 0, 0, 0, 21, 16, $sformatf("round %0d, 20 results behind an open window", round));
      release_result(head, cyc + 2, 0);
      settle($sformatf("round %0d", round));
      expect_status(0, 0, 0, 0, 0, 0, $sformatf("round %0d, after the records left", round));
    end
    check_counters("STORE_FULL");
  endtask

  //--------------------------------------------------------------------------
  // Timing-clock loss

  task automatic clock_loss(input string what);
    Entry   e [10];
    Message stray;
    longint at;
    at = cyc + 3;
    foreach (e[i]) begin
      e[i] = make_entry({3'b000, i == 5});
      if (i >= 1 && i <= 4) begin
        plan_result(e[i], i, at + 20);
        e[i].outcome = ACCEPT;
      end else if (e[i].window) begin
        plan_silence(e[i]);
      end
      queue_event(e[i], at);
      at += 25;
    end
    while (!e[4].result_taken || e[9].arrival < 0)
      @(negedge clk_eng);
    cycles(5);

    flush_kind = CLOCK_LOSS;
    tclk_lost = 1'b1;
    cycles(6);
    check(core_flush, {what, ": core_flush low 6 cycles after tclk_lost"});
    cycles(core_drop_delay + 2);
    // a result that the core sends during the loss is dropped
    begin
      fill_tracks(e[9], 2);
      stray = result_message(e[9], cyc + 2);
      messages.push_back(stray);
    end
    while (owed.size() != 0 && cyc < at + 2000)
      @(negedge clk_eng);
    check(owed.size() == 0, {what, ": records of the live entries did not leave"});
    cycles(60);
    check(stray.index == stray.word.size(), {what, ": result sent during the loss not drained"});
    expect_status(3, 0, 0, 1, -1, 0, {what, ", clock lost"});
    check(!flush_ack, {what, ": flush_ack during the clock loss"});
    cycles(200);
    tclk_lost = 1'b0;
    cycles(40);
    expect_status(4, 0, 0, 1, -1, 0, {what, ", clock back"});
    check(!flush_ack, {what, ": flush_ack before flush_req"});
    handshake(e[9].sequence_number + 16'd1, {what, ", handshake after the loss"});
    ring.delete();
    next_sequence = resume_sequence;
    first_after_flush = 1'b1;
    foreach (e[i])
      check(!e[i].retired, $sformatf("%s: entry %0d retired after the loss", what, i));
  endtask

  task automatic case_clock_loss();
    setup(1'b0);
    clock_loss("first loss");
    traffic(30, 40, 120, 20, 200, 8, ACCEPT);
    settle("after the first loss");
    clock_loss("second loss");
    traffic(30, 40, 120, 20, 200, 8, ACCEPT);
    settle("after the second loss");
    check_counters("clock loss");
  endtask

  // Clock loss in each flush mode: while flushing, while acknowledging and
  // while waiting for the handshake after a reset
  task automatic wait_flag(ref logic signal, input bit value, input int limit, input string what);
    int waited;
    waited = 0;
    while (signal != value && waited < limit) begin
      @(negedge clk_eng);
      waited++;
    end
    check(signal == value, $sformatf("%s: still %b after %0d cycles", what, !value, limit));
  endtask

  task automatic loss_and_return(input logic [15:0] resume, input string what, input bit fresh = 1'b0);
    flush_req = 1'b0;
    tclk_lost = 1'b1;
    cycles(60);
    expect_status(3, fresh, 0, 1, -1, 0, {what, ", clock lost"});
    check(!flush_ack, {what, ": flush_ack during the clock loss"});
    tclk_lost = 1'b0;
    cycles(30);
    handshake(resume, {what, ", handshake after the loss"});
    ring.delete();
    next_sequence = resume_sequence;
    first_after_flush = 1'b1;
  endtask

  task automatic case_clock_loss_modes();
    setup(1'b0);

    // during a flush that waits for the core
    traffic(10, 30, 60, 20, 60, 4, ACCEPT);
    traffic(5, 30, 60, 20, 60, 4, EITHER, 0, 1000);
    x3.delete();
    flush_kind = RESYNC;
    core_drop_delay = 400;
    flush_req = 1'b1;
    wait_flag(core_flush, 1'b1, 10, "core_flush after flush_req");
    while (owed.size() != 0 && cyc < flush_start + 300)
      @(negedge clk_eng);
    cycles(20);
    check(!flush_ack, "flush_ack while the core is not idle");
    loss_and_return(last_sequence_out(), "loss while flushing");
    core_drop_delay = 5;
    traffic(20, 30, 60, 20, 100, 4, ACCEPT);
    settle("after the loss while flushing");

    // while flush_ack is high
    flush_kind = RESYNC;
    flush_req = 1'b1;
    wait_flag(flush_ack, 1'b1, 400, "flush_ack");
    flush_kind = -1;
    loss_and_return(last_sequence_out(), "loss while acknowledging");
    traffic(20, 30, 60, 20, 100, 4, ACCEPT);
    settle("after the loss while acknowledging");

    // after a reset, before the handshake
    rst_eng = 1'b1;
    flush_req = 1'b0;
    clear_expected_counts();
    owed.delete();
    unretired.delete();
    cycles(4);
    rst_eng = 1'b0;
    merger_fresh = 1'b1;
    cycles(10);
    expect_status(4, 1, 0, 1, 0, 0, "after reset, no handshake yet");
    loss_and_return(16'h0000, "loss before the first handshake", 1'b1);
    traffic(20, 30, 60, 20, 100, 4, ACCEPT);
    settle("after the loss before the first handshake");
    check_counters("clock loss in the flush modes");
  endtask

  //--------------------------------------------------------------------------
  // Flush from the exp side (clk_exp reset)

  task automatic case_flush_exp();
    Entry e;
    setup(1'b0);
    traffic(40, 30, 100, 20, 900, 8, EITHER, 80, 200);
    exp_flush("first flush", 300);
    // T4: a T0 event in the first cycle after flush_req falls
    e = make_entry();
    plan_result(e, 4, cyc + 30);
    e.outcome = ACCEPT;
    queue_event(e, cyc + 1);
    traffic(6, 30, 60, 20, 400, 4, EITHER, 80, 300);
    // D5: a second flush right after
    exp_flush("second flush");
    traffic(40, 30, 100, 20, 300, 8, ACCEPT);
    settle("after two flushes");
    exp_flush("flush with nothing live");
    traffic(10, 30, 100, 20, 300, 8, ACCEPT);
    settle("after three flushes");
    check_counters("flushes");
    expect_status(0, 0, 0, 0, 0, 0, "after the flushes");
  endtask

  //--------------------------------------------------------------------------
  // clk_eng reset in mid-traffic

  task automatic case_eng_reset();
    setup(1'b0);
    for (int round = 0; round < 3; round++) begin
      fork
        traffic(60, 20, 90, 20, 500, 16, EITHER, 100, 100);
        begin
          cycles($urandom_range(1500, 4000));
          // in mid-record when possible
          for (int i = 0; i < 300 && !record_open; i++)
            @(negedge clk_eng);
          eng_reset_now(round == 0 ? 1 : 3 + round * 3, $sformatf("eng reset %0d", round));
        end
      join
    end
    traffic(40, 30, 90, 20, 300, 8, ACCEPT);
    settle("after the eng resets");
    check_counters("after the eng resets");
  endtask

  //--------------------------------------------------------------------------
  // Protocol errors

  task automatic case_protocol();
    Entry   head, e, bogus;
    Message m;
    longint at;
    setup(1'b0);
    ab_permille = 1000;

    // wrong tag: dropped and counted, the ring goes on
    traffic(5, 30, 40, 20, 60, 2, ACCEPT);
    bogus = new();
    bogus.bogus = 1'b1;
    bogus.tag = next_sequence[6:0] + 7'd3;
    bogus.sequence_number = next_sequence;
    queue_event(bogus, cyc + 2);
    n_protocol++;
    traffic(5, 30, 40, 20, 60, 2, ACCEPT);
    settle("wrong tag");
    check(bogus.dropped, "wrong tag: event not dropped");

    // an abort acknowledgment for an entry that did not expire
    write_register(DEADLINE, 32'd300);
    e = make_entry();
    e.outcome = EXPIRE;
    queue_event(e, cyc + 2);
    m = new();
    m.owner = e;
    m.due = cyc + 40;
    m.abort_answer = 1'b1;
    m.word.push_back({e.tag, 8'h01, 5'd0, 12'h000});
    messages.push_back(m);
    n_protocol++;
    settle("abort acknowledgment without an abort");

    // second answers for one window, behind an open window
    head = make_entry();
    plan_silence(head);
    head.outcome = EXPIRE;
    at = cyc + 2;
    queue_event(head, at);
    e = make_entry();
    plan_result(e, 0, at + 30);
    e.outcome = EITHER;
    queue_event(e, at + 15);
    m = new();
    m.owner = e;
    m.extra = 1'b1;
    m.due = at + 60;
    m.word.push_back({e.tag, 8'h00, 5'd0, 12'h000});
    messages.push_back(m);
    m = new();
    m.owner = e;
    m.extra = 1'b1;
    m.due = at + 90;
    m.word.push_back({e.tag, 8'h00, 5'd2, 12'h000});
    repeat (8)
      m.word.push_back($urandom);
    messages.push_back(m);
    n_protocol += 2;
    n_late_maybe++;
    settle("second answers");

    // a header with rb_last although it announces two tracks
    write_register(DEADLINE, 32'd1638);
    e = make_entry();
    e.outcome = EITHER;
    queue_event(e, cyc + 2);
    m = new();
    m.owner = e;
    m.due = cyc + 30;
    m.extra = 1'b0;
    m.word.push_back({e.tag, 8'h00, 5'd2, 12'h000});
    e.track_count = 0;
    e.any_content = 1'b1;
    messages.push_back(m);
    n_protocol++;
    n_late_maybe++;
    settle("short header");
    traffic(5, 30, 40, 20, 60, 2, ACCEPT);
    settle("after the protocol errors");

    // the right tag with a wrong sequence number: counted, kept
    e = make_entry();
    e.other_sequence = int'(e.sequence_number);
    e.sequence_number += 16'd100;
    plan_result(e, 1, cyc + 30);
    e.outcome = ACCEPT;
    queue_event(e, cyc + 2);
    n_protocol++;
    settle("wrong sequence number");
    check_counters("protocol errors");
  endtask

  //--------------------------------------------------------------------------
  // Counter widths: RECORDS past 16 bits, the others wrap

  task automatic case_counter_wrap();
    Entry   e;
    longint at;
    setup(1'b0);
    x10_ideal = 1'b1;
    deadline_checks = 1'b0;
    at = cyc + 3;
    for (int i = 0; i < 65540; i++) begin
      e = make_entry(4'b0001);
      queue_event(e, at);
      at += 8;
      if (i % 4096 == 4095) begin
        wait_cycle(at - 200);
        finished.delete();
      end
    end
    settle("65,540 overflow records", 1000000);
    expect_register(RECORDS, 32'd65540, "RECORDS after 65,540 records");
    expect_register(OVERFLOWS, 32'd4, "OVERFLOWS after 65,540 overflows");
    at = cyc + 3;
    for (int i = 0; i < 65537; i++) begin
      e = new();
      e.bogus = 1'b1;
      e.tag = next_sequence[6:0] + 7'd1;
      e.sequence_number = next_sequence;
      queue_event(e, at);
      at += 1;
    end
    wait_cycle(at + 10);
    settle("65,537 events with a wrong tag", 200000);
    expect_register(PROTOCOL, 32'd1, "PROTOCOL after 65,537 errors");
  endtask

  //--------------------------------------------------------------------------
  // T16: overflow entries keep their place

  task automatic case_t16_overflow();
    Entry   e;
    longint at;
    setup(1'b0);
    ab_permille = 900;
    at = cyc + 3;
    for (int i = 0; i < 32; i++) begin
      e = make_entry();
      if (i % 5 == 4) begin
        plan_silence(e);
        e.outcome = EXPIRE;
      end else begin
        plan_result(e, $urandom_range(0, 4), at + $urandom_range(600, 1400));
      end
      queue_event(e, at);
      at += 15;
    end
    for (int i = 0; i < 40; i++) begin
      e = make_entry({3'b000, i < 20 || i % 2 == 0});
      if (e.window)
        plan_result(e, $urandom_range(0, 1), at + $urandom_range(20, 200));
      queue_event(e, at);
      at += $urandom_range(14, 15);
    end
    wait_cycle(at);
    settle("T16");
    check_counters("T16");
  endtask

  //--------------------------------------------------------------------------

  task automatic run_case(input string name);
    case (name)
      "registers":        case_registers();
      "normal_a":         case_normal(1'b0);
      "normal_b":         case_normal(1'b1);
      "full_rate":        case_full_rate();
      "order_mix":        case_order_mix();
      "deadline_lone":    case_deadline_lone();
      "t12_reject":       case_t12_reject();
      "t13_accept":       case_t13_accept();
      "accept_edge":      case_accept_edge();
      "t14_behind":       case_t14_behind();
      "t15_no_early":     case_t15_no_early();
      "t7_result_first":  case_t7_result_first();
      "late_result":      case_late_result();
      "d2_abort_race":    case_d2_abort_race();
      "abort_queue":      case_abort_queue();
      "backpressure":     case_backpressure();
      "decision_a":       case_decision(decision_file("a"));
      "decision_b":       case_decision(decision_file("b"));
      "decision_fail":    case_decision(decision_file("fail"));
      "store_full":       case_store_full();
      "clock_loss":       case_clock_loss();
      "clock_loss_modes": case_clock_loss_modes();
      "flush_exp":        case_flush_exp();
      "eng_reset":        case_eng_reset();
      "protocol":         case_protocol();
      "counter_wrap":     case_counter_wrap();
      "t16_overflow":     case_t16_overflow();
      default:            check(1'b0, $sformatf("unknown case %s", name));
    endcase
  endtask

  function automatic string decision_file(input string which);
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "tests/cases";
    return {folder, "/ut_merger_decision_", which, ".txt"};
  endfunction
