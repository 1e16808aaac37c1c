// Cases of tb_window_builder, included in the bench class

  typedef struct {
    int sector;
    int layer;
    int tube;
    bit miss;
  } probe_t;

  // Hit words of a directed case, looked up again by stamp
  logic [31:0] named [longint];

  function void named_hit(int lane, longint stamp, int force_seen = AUTO, bit may = 1'b0);
    int sector, layer, tube;
    logic [31:0] data;
    do begin
      random_straw(1'b1, sector, layer, tube);
      data = hit_word(sector, layer, tube, stamp);
    end while (hits.exists(data));
    push_word(lane, 2'd0, data, stamp, lane_arrival(lane, stamp), 1'b1, force_seen, may);
    named[stamp] = data;
  endfunction

  function int popcount(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  task wait_closed(int index, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (!(windows[index].closed && windows[index].bus_closed) && waited < limit_cycles) begin
      tick();
      waited++;
    end
    check(windows[index].closed, $sformatf("T0 %0d not closed after %0d cycles", windows[index].t0, waited));
  endtask

  // Registers, reset values, errors and latencies
  task case_registers();
    logic [31:0] value;
    bit error;
    int latency, index;
    start(100000, 16'h0000);

    expect_reg(CONTROL, 32'h1, 32'h3, "control after reset");
    expect_reg(T0_HOLD, 1500, 32'h1FFFF, "t0_hold after reset");
    expect_reg(FUTURE_LIMIT, 32, 32'h1FFFF, "future_limit after reset");
    expect_reg(COLLECT_LIMIT, 10000, 32'h1FFFF, "collect_limit after reset");
    expect_reg(STATUS, 32'h5, 32'hFFFF_3F07, "status after reset");
    expect_reg(FUTURE_LANES, 0, '1, "future_lanes after reset");
    expect_reg(PEAK_COLLECTING, 0, 32'h3F, "peak_collecting after reset");
    for (logic [15:0] addr = HITS_IN; addr <= EVENTS_LOST; addr += 4)
      expect_reg(addr, 0, '1, $sformatf("counter %02h after reset", addr));

    // Fields
    write_reg(T0_HOLD, '1);
    write_reg(FUTURE_LIMIT, '1);
    write_reg(COLLECT_LIMIT, '1);
    expect_reg(T0_HOLD, 32'h1FFFF, 32'h1FFFF, "t0_hold after writing ones");
    expect_reg(FUTURE_LIMIT, 32'h1FFFF, 32'h1FFFF, "future_limit after writing ones");
    expect_reg(COLLECT_LIMIT, 32'h1FFFF, 32'h1FFFF, "collect_limit after writing ones");
    write_reg(T0_HOLD, 32'h0A5A5);
    write_reg(FUTURE_LIMIT, 32'h15A5A);
    write_reg(COLLECT_LIMIT, 32'h00F0F);
    expect_reg(T0_HOLD, 32'h0A5A5, 32'h1FFFF, "t0_hold");
    expect_reg(FUTURE_LIMIT, 32'h15A5A, 32'h1FFFF, "future_limit");
    expect_reg(COLLECT_LIMIT, 32'h00F0F, 32'h1FFFF, "collect_limit");
    write_reg(T0_HOLD, 1500);
    write_reg(FUTURE_LIMIT, 32);
    write_reg(COLLECT_LIMIT, 10000);

    // Low address bits are ignored
    expect_reg(T0_HOLD | 16'h1, 1500, 32'h1FFFF, "t0_hold at offset 05");
    expect_reg(T0_HOLD | 16'h2, 1500, 32'h1FFFF, "t0_hold at offset 06");
    expect_reg(T0_HOLD | 16'h3, 1500, 32'h1FFFF, "t0_hold at offset 07");

    // Control and status
    write_reg(CONTROL, 0);
    expect_reg(CONTROL, 0, 32'h3, "control with ingest cleared");
    expect_reg(STATUS, 32'h1, 32'h7, "status with ingest cleared");
    write_reg(CONTROL, 3);
    expect_reg(CONTROL, 1, 32'h3, "control after a clear");
    trained = 16'hA5C3;
    tick(4);
    expect_reg(STATUS, {16'hA5C3, 16'h0005}, 32'hFFFF_3F07, "status with lanes trained");
    time_valid = 1'b0;
    tick(4);
    expect_reg(STATUS, {16'hA5C3, 16'h0000}, 32'hFFFF_3F07, "status without exp_time_valid");
    time_valid = 1'b1;
    flush_active = 1'b1;
    tick(4);
    expect_reg(STATUS, {16'hA5C3, 16'h0003}, 32'hFFFF_3F07, "status during flush");
    flush_active = 1'b0;
    trained = 16'h0000;
    tick(4);
    expect_reg(STATUS, 32'h5, 32'hFFFF_3F07, "status after flush");

    // Errors
    expect_error(MAIN, 1'b1, STATUS, 2, "write of status");
    expect_error(MAIN, 1'b1, FUTURE_LANES, 2, "write of future_lanes");
    expect_error(MAIN, 1'b1, PEAK_COLLECTING, 2, "write of peak_collecting");
    for (logic [15:0] addr = HITS_IN; addr <= EVENTS_LOST; addr += 4)
      expect_error(MAIN, 1'b1, addr, 2, $sformatf("write of counter %02h", addr));
    expect_error(MAIN, 1'b0, 16'h001C, 2, "read of offset 1C");
    expect_error(MAIN, 1'b1, 16'h001C, 2, "write of offset 1C");
    expect_error(MAIN, 1'b0, 16'h0044, 2, "read of offset 44");
    expect_error(MAIN, 1'b1, 16'h0048, 2, "write of offset 48");
    expect_error(MAIN, 1'b0, 16'h0100, 2, "read of offset 100");
    expect_error(MAIN, 1'b0, 16'hFFFC, 2, "read of offset FFFC");

    // valid held until ready gives one answer
    access(MAIN, 1'b0, T0_HOLD, '0, value, error, latency, 1'b1);
    check(!error && value[16:0] == 1500 && latency == 2,
          $sformatf("held read of t0_hold: %0d error %0d after %0d cycles", value, error, latency));
    access(MAIN, 1'b1, COLLECT_LIMIT, 10000, value, error, latency, 1'b1);
    check(!error && latency == 2, $sformatf("held write answered after %0d cycles, error %0d", latency, error));
    tick(8);

    // Tables
    geometry_expect(7, 4, 4);
    geometry_expect(1234, 4, 4);
    geometry_expect(4055, 4, 4);
    geometry_expect(4095, 4, 4);
    base_expect(0, 4, 4);
    base_expect(5 * 32 + 26, 4, 4);
    base_expect(6 * 32, 4, 4);
    base_expect(255, 4, 4);
    access(GEOMETRY, 1'b0, 16'(7 * 8 + 7), '0, value, error, latency);
    check(!error && value[23:0] == table_model[7][47:24] && value[31] == 1'b1,
          $sformatf("entry 7 at offset 8n + 7 reads %08h", value));
    access(BASE, 1'b0, 16'(4 + 2), '0, value, error, latency);
    check(!error && value[17:0] == base_model[1], $sformatf("base row 1 at offset 6 reads %08h", value));
    access(GEOMETRY, 1'b0, 16'(9 * 8), '0, value, error, latency, 1'b1);
    check(!error && value[23:0] == table_model[9][23:0] && latency == 4,
          $sformatf("held read of entry 9: %08h after %0d cycles", value, latency));
    tick(8);
    expect_error(GEOMETRY, 1'b0, 16'h8000, 1, "read of geometry offset 8000");
    expect_error(GEOMETRY, 1'b0, 16'hFFFC, 1, "read of geometry offset FFFC");
    expect_error(BASE, 1'b0, 16'h0400, 1, "read of base offset 400");
    expect_error(BASE, 1'b0, 16'hFFFC, 1, "read of base offset FFFC");
    expect_error(GEOMETRY, 1'b1, 16'(7 * 8), 1, "word 0 write while ingest runs");
    expect_error(GEOMETRY, 1'b1, 16'(7 * 8 + 4), 1, "word 1 write while ingest runs");
    expect_error(BASE, 1'b1, 16'd0, 1, "base write while ingest runs");
    geometry_expect(7, 4, 4);
    base_expect(0, 4, 4);

    // With no lane trained a window closes at once
    index = plan_window(now_abs() - 300, cycle_count + 2);
    wait_closed(index, 200);
    check(windows[index].flags == 0, "window without trained lanes closed by the collect limit");
    tick(20);
    final_checks();
  endtask

  // The hold and the release latency
  task case_hold();
    int w1, w2, w3, w4, w5;
    longint stamp;
    logic [31:0] pair;
    start(254000, 16'h0101);
    exact_events = 1'b1;
    exact_latency = 9;

    // Default hold, one stamp on the 8 ns grid of exp_time and others off it
    w1 = plan_window(255000, cycle_of(254100));
    named_hit(0, 255000);
    pair = named[255000];
    named_hit(8, 255000);
    named_hit(0, 255105);
    named_hit(8, 255199);
    push_mark(0, 255300);
    push_mark(8, 255300);
    wait_closed(w1);
    check(hits[pair].beat_cycle == hits[named[255000]].beat_cycle && hits[pair].beat_index == 0 &&
          hits[named[255000]].beat_index == 1, "hits of lanes 0 and 8 with one stamp not sent together on beats 0 and 1");

    // No hold, so a word is released as it is taken
    wait_until(257000);
    write_reg(T0_HOLD, 0);
    w2 = plan_window(257500, cycle_count);
    named_hit(0, 257510);
    named_hit(8, 257600);
    push_mark(0, 257800);
    push_mark(8, 257800);
    wait_closed(w2);

    // exp_time and the stamps wrap
    wait_until(258500);
    write_reg(T0_HOLD, 1000);
    w3 = plan_window(262000, cycle_of(261000));
    named_hit(0, 262140);
    named_hit(8, 262150);
    push_mark(0, 262300);
    push_mark(8, 262300);
    wait_closed(w3);

    // The hold shortened while a hit waits
    wait_until(263600);
    write_reg(T0_HOLD, 3000);
    stamp = now_abs() - 100;
    w4 = plan_window(stamp - 10, cycle_count);
    named_hit(0, stamp);
    push_mark(0, stamp + 300);
    push_mark(8, stamp + 300);
    tick(100);
    check(hits[named[stamp]].seen == 0, "hit sent before its hold of 3000 ns");
    write_reg(T0_HOLD, 1200);
    wait_closed(w4);

    // A time mark does not wait for the hold
    wait_until(stamp + 2000);
    w5 = plan_window(stamp + 2000, cycle_count);
    push_mark(0, stamp + 2000);
    named_hit(0, stamp + 2005);
    push_mark(0, stamp + 2300);
    push_mark(8, stamp + 2300);
    wait_closed(w5);
    foreach (windows[i])
      check(windows[i].flags == 0, $sformatf("window %0d closed by the collect limit", i));
    check(hits[named[stamp + 2005]].beat_cycle == cycle_of(stamp + 2005 + 1200) + 9,
          $sformatf("hit behind a time mark on the bus %0d cycles after its release",
                    hits[named[stamp + 2005]].beat_cycle - cycle_of(stamp + 2005 + 1200)));
    drain();
    final_checks();
  endtask

  // Future stamps and kinds 2 and 3 are dropped on every lane
  task case_future_drop();
    longint e;
    int index;
    logic [15:0] lanes;
    start(150000, 16'h0000);
    exp_frozen_at = now_abs();
    exp_frozen = 1'b1;
    e = exp_frozen_at;
    tick(4);
    lanes = '0;
    for (int lane = 0; lane < 16; lane++) begin
      trained[lane] = 1'b1;
      tick(2);
      index = plan_window(e - 300, cycle_count);
      push_mark_at(lane, e - 200, cycle_count);
      tick(12);
      push_word(lane, 2'd0, hit_word(lane % 6, 3 + lane / 6, 4, e + 33), e + 33, cycle_count, 1'b0);
      push_word(lane, 2'd1, {14'd0, 18'((e + 33) % RANGE)}, e + 33, cycle_count, 1'b0);
      push_word(lane, 2'd2, hit_word(lane % 6, 6 + lane / 6, 4, e - 400), e - 400, cycle_count, 1'b0);
      push_word(lane, 2'd3, {14'd0, 18'((e - 400) % RANGE)}, e - 400, cycle_count, 1'b0);
      tick(40);
      check(lane_q[lane].size() == 0, $sformatf("lane %0d stopped taking words", lane));
      check(!windows[index].closed, $sformatf("dropped words on lane %0d closed a window", lane));
      lanes[lane] = 1'b1;
      expect_reg(FUTURE_LANES, {16'd0, lanes}, '1, $sformatf("future_lanes after lane %0d", lane));
      push_mark_at(lane, e + 32, cycle_count);
      wait_closed(index, 60);
      check(windows[index].flags == 0, $sformatf("window of lane %0d closed by the limit", lane));
    end
    expect_reg(FUTURE_DROPPED, 64, '1, "future_dropped after sixteen lanes");

    // Another limit, on lane 3
    write_reg(FUTURE_LIMIT, 100);
    trained[3] = 1'b0;
    tick(4);
    trained[3] = 1'b1;
    tick(2);
    index = plan_window(e - 300, cycle_count);
    tick(12);
    push_word(3, 2'd1, {14'd0, 18'((e + 101) % RANGE)}, e + 101, cycle_count, 1'b0);
    tick(30);
    check(!windows[index].closed, "mark at future_limit + 1 moved the bound");
    push_mark_at(3, e + 100, cycle_count);
    wait_closed(index, 60);

    // Kept hits leave once time runs
    for (int lane = 0; lane < 16; lane++)
      push_hit_at(lane, lane % 6, 9 + lane / 6, 1, e + 100, cycle_count);
    tick(20);
    set_time(e + 8);
    exp_frozen = 1'b0;
    marks_all(16'hFFFF, e + 2000);
    drain();
    final_checks();
  endtask

  // Every entry of both tables, two lookups a cycle
  task case_geometry();
    longint s;
    s = 120000;
    start(s - 2000, 16'hFFFF);
    track_latency = 1'b1;
    for (int j = 0; j < 328; j++)
      void'(plan_window(s + 200 * j, cycle_of(s + 200 * j + 300)));
    for (int k = 0; k < 16384; k++)
      push_hit_at((k % 2) * 8 + (k / 2) % 8, k >> 11, (k >> 6) % 32, k % 64, s + 4 * k, cycle_of(s + 4 * k + 150));
    marks_all(16'hFFFF, s + 65700);
    drain(40000);
    check(latency_max <= 40, $sformatf("a hit waited %0d cycles after its release", latency_max));
    final_checks();
    expect_reg(TABLE_MISSES, 16384 - 4056, '1, "table_misses over every tube ID");
  endtask

  // Each table check, with the generator's tables and entries written here
  task case_table_miss();
    probe_t probes [$];
    bit error;
    longint x;
    int index, lane;
    start(100000, 16'h0003);
    write_reg(CONTROL, 0);
    tick(130);
    base_write(30, 0, 0, error);
    check(!error, "base write refused with ingest stopped");
    base_write(31, 12'hFF0, 0, error);
    base_write(29, 100, 5, error);
    base_write(28, 4050, 0, error);
    geometry_write(20, 1'b0, 2'd0, 24'h123400, 24'h567800, error);
    check(!error, "geometry write refused with ingest stopped");
    geometry_write(21, 1'b1, 2'd2, 24'hABCDE0, 24'h012340, error);
    write_reg(CONTROL, 1);

    probes = '{'{0, 0, 7, 0}, '{6, 0, 0, 1}, '{7, 3, 5, 1}, '{2, 27, 0, 1}, '{5, 31, 63, 1},
               '{0, 0, 15, 1}, '{1, 26, 8, 0}, '{1, 26, 9, 1}, '{3, 21, 35, 0}, '{3, 21, 36, 1},
               '{0, 30, 0, 0}, '{0, 30, 63, 0}, '{0, 31, 32, 1}, '{0, 31, 15, 1}, '{0, 29, 4, 0},
               '{0, 29, 5, 1}, '{0, 28, 5, 0}, '{0, 28, 6, 1}, '{0, 1, 5, 1}, '{0, 1, 6, 0}};
    x = now_abs() + 200;
    index = plan_window(x, cycle_count);
    lane = 0;
    foreach (probes[i]) begin
      logic [50:0] entry;
      logic [31:0] data;
      data = hit_word(probes[i].sector, probes[i].layer, probes[i].tube, x + 5 * i);
      check(table_miss(data, entry) == probes[i].miss,
            $sformatf("bench tables disagree on sector %0d layer %0d tube %0d", probes[i].sector, probes[i].layer,
                      probes[i].tube));
      push_word(i % 2, 2'd0, data, x + 5 * i, lane_arrival(i % 2, x + 5 * i), 1'b1);
    end
    marks_all(16'h0003, x + 400);
    drain();
    final_checks();
  endtask

  // Matching at the window edges, across the wrap of the 18-bit time
  task case_window_edges();
    longint r2;
    longint stamps [$];
    r2 = 2 * RANGE;
    start(r2 - 3000, 16'h000F);
    void'(plan_window(r2 - 199, cycle_of(r2 - 99)));
    void'(plan_window(r2 - 1, cycle_of(r2 + 99)));
    void'(plan_window(r2 + 1000, cycle_of(r2 + 1100)));
    stamps = '{r2 - 200, r2 - 199, r2 - 2, r2 - 1, r2, r2 + 1, r2 + 198, r2 + 199,
               r2 + 999, r2 + 1000, r2 + 1199, r2 + 1200};
    foreach (stamps[i])
      named_hit(i % 4, stamps[i]);
    marks_all(16'h000F, r2 + 1400);
    drain();
    final_checks();
    expect_reg(HITS_UNMATCHED, 4, '1, "hits outside every window");
    check(popcount(hits[named[r2 - 1]].beat_mask) == 2, "hit at T0 - 1 of one window and T0 of the next");
    check(popcount(hits[named[r2]].beat_mask) == 2, "hit at T0 + 199 across the wrap");
    check(popcount(hits[named[r2 + 1]].beat_mask) == 1, "hit at T0 + 200 of one window and T0 + 2 of the next");
  endtask

  // Two and three overlapping windows
  task case_overlap();
    longint a;
    longint offsets [$];
    a = 110000;
    start(108000, 16'h000F);
    void'(plan_window(a, cycle_of(a + 100)));
    void'(plan_window(a + 50, cycle_of(a + 150)));
    void'(plan_window(a + 120, cycle_of(a + 220)));
    void'(plan_window(a + 400, cycle_of(a + 500)));
    offsets = '{-1, 0, 49, 50, 100, 119, 120, 150, 199, 200, 249, 250, 319, 320, 399, 400, 599, 600};
    foreach (offsets[i])
      named_hit(i % 4, a + offsets[i]);
    marks_all(16'h000F, a + 800);
    drain();
    final_checks();
    check(popcount(hits[named[a + 150]].beat_mask) == 3, "hit in three windows");
    check(popcount(hits[named[a + 100]].beat_mask) == 2, "hit in the first two windows");
    check(popcount(hits[named[a + 249]].beat_mask) == 2, "hit in the second and third windows");
    check(popcount(hits[named[a + 250]].beat_mask) == 1, "hit at T0 + 200 of the second window");
    check(hits[named[a + 320]].seen == 0, "hit between the third and fourth windows sent");
  endtask

  // In-band close: every trained lane past T0 + 200, and the latencies
  task case_close_in_band();
    longint x;
    int w1, w2, w3;
    start(50000, 16'h000F);
    exact_events = 1'b1;
    x = 52000;
    w1 = plan_window(x, cycle_of(x + 100));
    named_hit(0, x + 10);
    named_hit(0, x + 100);
    push_mark(0, x + 250);
    named_hit(1, x + 50);
    push_mark(1, x + 200);
    named_hit(2, x + 150);
    push_mark(2, x + 199);
    named_hit(3, x + 199);
    push_mark(3, x + 201);
    wait_until(x + 2600);
    check(!windows[w1].closed, "closed while lane 2 stands at T0 + 199");
    push_mark(2, x + 300);
    wait_closed(w1, 400);
    check(windows[w1].flags == 0, "closed by the collect limit");
    check(windows[w1].close_cycle - windows[w1].ready_cycle == 6,
          $sformatf("close_valid %0d cycles after the last lane passed", windows[w1].close_cycle - windows[w1].ready_cycle));
    check(hits[named[x + 199]].beat_cycle <= windows[w1].bus_close_cycle, "hit at T0 + 199 after the close");

    // Two windows ready in one cycle
    w2 = plan_window(x + 3000, cycle_of(x + 3100));
    w3 = plan_window(x + 3160, cycle_of(x + 3260));
    for (int lane = 0; lane < 4; lane++)
      if (lane != 2) begin
        named_hit(lane, x + 3100 + lane);
        named_hit(lane, x + 3190 + lane);
        push_mark(lane, x + 3400);
      end
    wait_until(x + 5200);
    check(!windows[w2].closed && !windows[w3].closed, "closed while lane 2 has no word past the windows");
    push_mark(2, x + 3400);
    wait_closed(w3, 400);
    check(windows[w2].close_cycle - windows[w2].ready_cycle == 6,
          $sformatf("first close %0d cycles after the last lane passed", windows[w2].close_cycle - windows[w2].ready_cycle));
    check(windows[w3].close_cycle - windows[w2].close_cycle >= 4 && windows[w3].close_cycle - windows[w2].close_cycle <= 8,
          $sformatf("second close %0d cycles after the first", windows[w3].close_cycle - windows[w2].close_cycle));
    drain();
    final_checks();
  endtask

  // Untrained lanes vote yes, a trained lane without a bound votes no
  task case_untrained();
    longint x, u;
    int w1, w2, w3, w4, w5;
    start(60000, 16'h0003);
    expected_limit_closes = 1;
    write_reg(COLLECT_LIMIT, 4000);
    x = 62000;

    w1 = plan_window(x, cycle_of(x + 100));
    named_hit(0, x + 20);
    named_hit(1, x + 120);
    marks_all(16'h0003, x + 400);
    wait_closed(w1);
    check(windows[w1].flags == 0, "fourteen untrained lanes held the window to the limit");

    trained[5] = 1'b1;
    w2 = plan_window(x + 3000, cycle_of(x + 3100));
    named_hit(0, x + 3020);
    marks_all(16'h0003, x + 3400);
    wait_closed(w2);
    check(windows[w2].flags == 1, "a trained lane without a bound did not hold the window");
    check(windows[w2].close_cycle - windows[w2].limit_cycle == 2,
          $sformatf("limit close %0d cycles after the limit", windows[w2].close_cycle - windows[w2].limit_cycle));

    trained[5] = 1'b0;
    w3 = plan_window(x + 8000, cycle_of(x + 8100));
    named_hit(1, x + 8100);
    marks_all(16'h0003, x + 8400);
    wait_closed(w3);
    check(windows[w3].flags == 0, "lane 5 held the window after losing training");

    trained[6] = 1'b1;
    w4 = plan_window(x + 10000, cycle_of(x + 10100));
    marks_all(16'h0003, x + 10400);
    wait_until(x + 11400);
    check(!windows[w4].closed, "closed while lane 6 is trained without a bound");
    trained[6] = 1'b0;
    u = cycle_count;
    wait_closed(w4, 100);
    check(windows[w4].flags == 0 && windows[w4].close_cycle - u <= 8,
          $sformatf("closed %0d cycles after lane 6 lost training", windows[w4].close_cycle - u));

    push_mark(0, x + 12500);
    wait_until(x + 12800);
    trained[0] = 1'b0;
    tick(4);
    trained[0] = 1'b1;
    w5 = plan_window(x + 12000, cycle_count);
    push_mark(1, x + 12900);
    tick(150);
    check(!windows[w5].closed, "lane 0 kept its bound through a loss of training");
    push_mark(0, x + 12900);
    wait_closed(w5, 400);
    check(windows[w5].flags == 0, "closed by the limit after lane 0 passed");
    drain();
    final_checks();
  endtask

  // A silent trained lane, closed by the collect limit
  task case_collect_limit();
    longint x;
    int w1, w2, w3, w4;
    start(70000, 16'h0003);
    expected_limit_closes = 4;
    exact_events = 1'b1;
    write_reg(COLLECT_LIMIT, 3000);
    x = 72000;
    plan_traffic(16'h0002, 71000, x + 30000, 300, 0);
    w1 = plan_window(x, cycle_of(x + 200));
    wait_closed(w1);
    check(windows[w1].flags == 1, "not closed by the collect limit");
    check(windows[w1].close_cycle - windows[w1].limit_cycle == 2,
          $sformatf("close_valid %0d cycles after the limit", windows[w1].close_cycle - windows[w1].limit_cycle));

    write_reg(COLLECT_LIMIT, 10000);
    w2 = plan_window(x + 4000, cycle_of(x + 4200));
    wait_until(x + 13900);
    check(!windows[w2].closed, "closed before the default limit");
    wait_closed(w2);
    check(windows[w2].flags == 1 && windows[w2].close_cycle - windows[w2].limit_cycle == 2,
          $sformatf("default limit close %0d cycles after the limit", windows[w2].close_cycle - windows[w2].limit_cycle));

    write_reg(COLLECT_LIMIT, 3000);
    w3 = plan_window(x + 15000, cycle_of(x + 15200));
    w4 = plan_window(x + 15016, cycle_of(x + 15216));
    wait_closed(w4);
    check(windows[w3].flags == 1 && windows[w4].flags == 1, "pair not closed by the limit");
    push_mark(0, x + 30000);
    drain();
    final_checks();
  endtask

  // A busy lane without time marks: the release point is the last word taken
  task case_busy_lane();
    longint x, taken;
    int w1, w2, w3;
    start(80000, 16'h0001);
    expected_limit_closes = 1;
    exact_events = 1'b1;
    x = 82000;
    w1 = plan_window(x, cycle_of(x + 100));
    w2 = plan_window(x + 160, cycle_of(x + 260));
    w3 = plan_window(x + 300, cycle_of(x + 400));
    named_hit(0, x + 10);
    named_hit(0, x + 100);
    named_hit(0, x + 250);
    named_hit(0, x + 400);
    wait_closed(w1);
    taken = hits[named[x + 250]].taken_cycle;
    check(windows[w1].flags == 0 && windows[w1].close_cycle - taken == 6,
          $sformatf("first window closed %0d cycles after the hit at T0 + 250 was taken, flags %b",
                    windows[w1].close_cycle - taken, windows[w1].flags));
    wait_closed(w2);
    taken = hits[named[x + 400]].taken_cycle;
    check(windows[w2].flags == 0 && windows[w2].close_cycle - taken >= 6 && windows[w2].close_cycle - taken <= 10,
          $sformatf("second window closed %0d cycles after the hit at T0 + 400 was taken, flags %b",
                    windows[w2].close_cycle - taken, windows[w2].flags));
    wait_closed(w3);
    check(windows[w3].flags == 1, "third window closed in band although the lane never passed it");
    drain();
    final_checks();
  endtask

  // T0 mark at the assumed maximum latency
  task case_late_open();
    longint x;
    start(90000, 16'hFFFF);
    x = 92000;
    for (int lane = 0; lane < 16; lane++)
      push_mark(lane, 90500);
    named_hit(0, x);
    named_hit(1, x);
    named_hit(2, x + 1);
    named_hit(3, x + 199);
    plan_traffic(16'hFFFF, 91000, 110000, 300, 0);
    void'(plan_window(x, cycle_of(x + 1200)));
    plan_windows(x, 108000, 500, 1200);
    marks_all(16'hFFFF, 110500);
    drain();
    final_checks();
    check(hits[named[x]].seen == 1 && hits[named[x + 1]].seen == 1, "first hits of a late window lost");
  endtask

  // Late hits, a hit in a closed and an open window, a reused slot
  task case_late_hits();
    longint x;
    int wa, wb, wc;
    start(100000, 16'h0003);
    check_sets = 1'b0;
    x = 102000;
    wa = plan_window(x, cycle_of(x + 100));
    wb = plan_window(x + 100, cycle_of(x + 200));
    named_hit(0, x + 10);
    named_hit(1, x + 120);
    named_hit(0, x + 220);
    marks_all(16'h0003, x + 250);
    push_word(5, 2'd0, hit_word(1, 1, 1, x + 50), x + 50, cycle_of(x + 2500), 1'b1, 0);
    named[x + 50] = hit_word(1, 1, 1, x + 50);
    push_word(5, 2'd0, hit_word(1, 1, 2, x + 150), x + 150, cycle_of(x + 2500), 1'b1, AUTO, 1'b1);
    named[x + 150] = hit_word(1, 1, 2, x + 150);
    push_mark_at(5, x + 400, cycle_of(x + 2600));
    push_mark_at(0, x + 400, cycle_of(x + 2600));
    push_mark_at(1, x + 400, cycle_of(x + 2600));
    wait_until(x + 2400);
    check(windows[wa].closed && !windows[wb].closed, "first window not closed or second closed too soon");
    trained[5] = 1'b1;
    wait_closed(wb);
    check(hits[named[x + 150]].seen == 1 && hits[named[x + 150]].beat_mask == 32'(1) << windows[wb].slot,
          $sformatf("hit in a closed and an open window sent %0d times with mask %08h",
                    hits[named[x + 150]].seen, hits[named[x + 150]].beat_mask));

    wc = plan_window(x + 3000, cycle_of(x + 3100));
    push_word(6, 2'd0, hit_word(1, 1, 3, x + 60), x + 60, cycle_of(x + 3300), 1'b1, 0);
    push_mark_at(6, x + 3400, cycle_of(x + 3400));
    for (int lane = 0; lane < 6; lane++)
      if (lane != 2 && lane != 3 && lane != 4)
        push_mark_at(lane, x + 3400, cycle_of(x + 3400));
    wait_until(x + 3200);
    check(windows[wc].slot == windows[wa].slot, "third window did not reuse the first slot");
    trained[6] = 1'b1;
    drain();
    expected_late = 1;
    final_checks();
  endtask

  // wb_hold at random
  task case_wb_hold();
    longint released;
    logic [31:0] value;
    bit error;
    int latency;
    start(100000, 16'hFFFF);
    hold_mode = 1;
    hold_percent = 8;
    hold_burst_max = 16;
    plan_traffic(16'hFFFF, 100000, 125000, 160, 5);
    plan_windows(100300, 124000, 400, 600);
    marks_all(16'hFFFF, 125500);
    wait_until(110000);
    hold_mode = 0;
    wb_hold = 1'b1;
    tick(20);
    access_start(GEOMETRY, 1'b0, 16'(77 * 8 + 4), '0);
    tick(280);
    check(!requests[GEOMETRY].done, "table read answered while the bus is held");
    wb_hold = 1'b0;
    released = cycle_count;
    access_wait(GEOMETRY, value, error, latency);
    check(!error && value[23:0] == table_model[77][47:24] && requests[GEOMETRY].answer_cycle - released <= 9,
          $sformatf("table read answered %0d cycles after the hold fell", requests[GEOMETRY].answer_cycle - released));
    hold_mode = 1;
    wait_until(126000);
    hold_mode = 0;
    wb_hold = 1'b0;
    drain();
    final_checks();
  endtask

  // Event queue full under a long hold, and an open with 32 windows collecting
  task case_events_lost();
    longint x, y, closes_before;
    int first, delivered, lost, extra;
    bit gap;
    start(100000, 16'h0003);
    check_sets = 1'b0;
    x = 102000;
    plan_traffic(16'h0002, 100000, x + 22000, 200, 0);
    first = windows.size();
    for (int i = 0; i < 24; i++)
      void'(plan_window(x + 160 * i, cycle_of(x + 300 + 160 * i)));
    wait_until(x);
    wb_hold = 1'b1;
    wait_until(x + 4500);
    wb_hold = 1'b0;
    tick(100);
    delivered = 0;
    gap = 1'b0;
    for (int i = first; i < first + 24; i++) begin
      if (windows[i].bus_opened) begin
        delivered++;
        check(!gap, $sformatf("open of tag %0d delivered after an earlier one was lost", windows[i].tag));
      end else begin
        gap = 1'b1;
        windows[i].silent = 1'b1;
        may_for_window(i);
      end
    end
    lost = 24 - delivered;
    note($sformatf("%0d of 24 opens delivered after the hold", delivered));
    check(lost >= 1 && delivered >= 16, $sformatf("%0d opens lost under the hold", lost));
    expect_reg(EVENTS_LOST, lost, '1, "events_lost after the hold");
    push_mark(0, x + 4500);
    tick(400);
    for (int i = first; i < first + 24; i++)
      check(windows[i].closed, $sformatf("tag %0d not returned to the scheduler", windows[i].tag));

    y = x + 9000;
    first = windows.size();
    closes_before = closes_seen;
    for (int i = 0; i < 32; i++)
      void'(plan_window(y + 160 * i, cycle_of(y + 100 + 160 * i)));
    extra = plan_window(y + 160 * 32, cycle_of(y + 100 + 160 * 32), 7);
    wait_until(y + 160 * 32 + 300);
    check(windows[extra].silent, "33rd open was given a slot");
    expect_reg(STATUS, 32 << 8, 32'h3F00, "collecting windows");
    expect_reg(PEAK_COLLECTING, 32, 32'h3F, "peak_collecting");
    push_mark(0, y + 160 * 33 + 300);
    drain();
    check(closes_seen - closes_before == 32, $sformatf("%0d closes for 32 windows", closes_seen - closes_before));
    expected_lost = lost + 1;
    final_checks();
  endtask

  // Table writes refused while ingest runs, reads during traffic
  task case_table_write();
    bit error;
    logic [31:0] value;
    int latency, index;
    longint x;
    start(100000, 16'h00FF);
    plan_traffic(16'h00FF, 100000, 115000, 90, 0);
    plan_windows(100300, 114000, 300, 500);
    wait_until(103000);
    geometry_write(30, 1'b1, 2'd1, 24'h111100, 24'h222200, error);
    check(error, "geometry write taken while ingest runs");
    base_write(2 * 32 + 3, 25, 10, error);
    check(error, "base write taken while ingest runs");
    for (int i = 0; i < 30; i++) begin
      geometry_expect(pick(0, 4095), 4, 7);
      base_expect(pick(0, 255), 4, 7);
    end
    geometry_expect(30, 4, 7);
    marks_all(16'h00FF, 115500);
    drain();

    write_reg(CONTROL, 0);
    tick(130);
    access(GEOMETRY, 1'b1, 16'(30 * 8), 32'h00_333320, value, error, latency);
    check(!error && latency == 1, $sformatf("word 0 write: error %0d after %0d cycles", error, latency));
    access(GEOMETRY, 1'b1, 16'(30 * 8), 32'h00_444440, value, error, latency);
    access(GEOMETRY, 1'b1, 16'(30 * 8 + 4), {1'b1, 5'd0, 2'd1, 24'h555560}, value, error, latency);
    check(!error && latency == 4, $sformatf("word 1 write: error %0d after %0d cycles", error, latency));
    table_model[30] = {1'b1, 2'd1, 24'h555560, 24'h444440};
    geometry_expect(30, 4, 4);
    base_write(2 * 32 + 3, 25, 10, error);
    check(!error, "base write refused with ingest stopped");
    base_expect(2 * 32 + 3, 4, 4);
    write_reg(CONTROL, 1);

    x = now_abs() + 500;
    index = plan_window(x, cycle_count);
    push_hit_at(0, 2, 3, 5, x + 10, cycle_of(x + 100));
    push_hit_at(1, 2, 3, 9, x + 20, cycle_of(x + 100));
    push_hit_at(2, 2, 3, 10, x + 30, cycle_of(x + 100));
    push_hit_at(3, 2, 3, 0, x + 40, cycle_of(x + 100));
    marks_all(16'h00FF, x + 300);
    expect_error(GEOMETRY, 1'b1, 16'(30 * 8 + 4), 1, "word 1 write after ingest restarts");
    drain();
    check(hits[hit_word(2, 3, 5, x + 10)].seen == 1, "hit on the rewritten entry not sent");
    final_checks();
  endtask

  // flush_active in mid-traffic
  task case_flush();
    longint f, flush_start, flush_end, taken_low, taken_high, inner_low, inner_high;
    logic [31:0] idle;
    int ignored, last_ignored, late;
    start(100000, 16'hFFFF);
    f = 113000;
    plan_traffic(16'hFFFF, 100000, 130000, 250, 5);
    plan_windows(100300, 112000, 500, 600);
    ignored = plan_window(f + 200, cycle_of(f + 400));
    last_ignored = plan_window(f + 300, cycle_of(f + 800) - 1);
    plan_windows(f + 1000, 129000, 500, 600);
    mark_may(f - 2200, f + 1200);
    marks_all(16'hFFFF, 130500);
    wait_until(f);
    taken_low = words_taken;
    flush_active = 1'b1;
    flush_start = cycle_count;
    tick(2);
    inner_low = words_taken;
    wait_until(f + 800);
    inner_high = words_taken;
    flush_active = 1'b0;
    flush_end = cycle_count;
    tick(3);
    taken_high = words_taken;
    check(windows[ignored].issued && windows[ignored].ignored && windows[last_ignored].ignored &&
          windows[last_ignored].open_cycle == flush_end - 1, "bench did not open during the flush");
    drain();
    final_checks(1'b0);
    counters_identity(16);
    read_reg(IDLE_DROPPED, idle);
    check(longint'(idle) >= inner_high - inner_low && longint'(idle) <= taken_high - taken_low + 16,
          $sformatf("idle_dropped %0d, %0d to %0d words taken during the flush", idle, inner_high - inner_low,
                    taken_high - taken_low));

    // Lane bounds survive a flush
    flush_active = 1'b1;
    tick(20);
    flush_active = 1'b0;
    tick(2);
    late = plan_window(130000, cycle_count);
    wait_closed(late, 40);
    check(windows[late].flags == 0 && windows[late].close_cycle - windows[late].open_cycle <= 12,
          $sformatf("window behind every bound closed %0d cycles after its open",
                    windows[late].close_cycle - windows[late].open_cycle));
    drain();
  endtask

  // Reset in mid-traffic, with accesses in the first cycle after it
  task case_reset();
    longint r, first;
    int index, latency;
    logic [31:0] value;
    bit error, took;
    start(100000, 16'hFFFF);
    r = 113000;
    plan_traffic(16'hFFFF, 100000, 130000, 250, 5);
    plan_windows(100300, 112000, 500, 600);
    index = plan_window(r + 50, 64'h7FFF_FFFF_FFFF);
    plan_windows(r + 200, 128000, 500, 600);
    marks_all(16'hFFFF, 130500);
    write_reg(T0_HOLD, 1400);
    write_reg(FUTURE_LIMIT, 40);
    write_reg(COLLECT_LIMIT, 9000);
    mark_may(r - 2200, r + 600);
    wait_until(r);
    opens_enabled = 1'b0;
    rst_exp = 1'b1;
    tick(2);
    access_start(MAIN, 1'b0, T0_HOLD, '0);
    tick(10);
    check(!requests[MAIN].done, "request taken during reset");
    requests[MAIN].active = 1'b0;

    rst_exp = 1'b0;
    first = cycle_count;
    bench_reset();
    windows[index].open_at = first;
    opens_enabled = 1'b1;
    access_start(MAIN, 1'b0, T0_HOLD, '0);
    access_start(GEOMETRY, 1'b0, 16'(7 * 8), '0);
    access_start(BASE, 1'b0, 16'd4, '0);
    tick(3);
    took = 1'b0;
    foreach (hits[key])
      if (hits[key].taken && hits[key].taken_cycle >= first && hits[key].taken_cycle <= first + 2)
        took = 1'b1;
    check(took, "no lane word taken in the first three cycles after reset");
    access_wait(MAIN, value, error, latency);
    check(!error && value[16:0] == 1500 && latency == 2,
          $sformatf("t0_hold read in the first cycle after reset: %0d error %0d after %0d cycles", value[16:0],
                    error, latency));
    access_wait(GEOMETRY, value, error, latency);
    check(!error && value[23:0] == table_model[7][23:0] && latency == 4,
          $sformatf("geometry read in the first cycle after reset: %08h error %0d after %0d cycles", value, error,
                    latency));
    access_wait(BASE, value, error, latency);
    check(!error && value[17:0] == base_model[1] && latency == 4,
          $sformatf("base read in the first cycle after reset: %08h error %0d after %0d cycles", value, error,
                    latency));
    expect_reg(FUTURE_LIMIT, 32, 32'h1FFFF, "future_limit after reset");
    expect_reg(COLLECT_LIMIT, 10000, 32'h1FFFF, "collect_limit after reset");
    expect_reg(FUTURE_LANES, 0, '1, "future_lanes after reset");
    check(windows[index].open_cycle == first, "bench open not in the first cycle after reset");
    wait_closed(index);
    check(windows[index].bus_open_cycle - windows[index].open_cycle == 5,
          $sformatf("open in the first cycle after reset on the bus after %0d cycles",
                    windows[index].bus_open_cycle - windows[index].open_cycle));
    drain();
    final_checks();
  endtask

  // ingest_enable and exp_time_valid cleared in mid-traffic
  task case_ingest_stop();
    longint s, release_cycle, stop_start, stop_end, idle_low, idle_high, taken_before, inner;
    int w0;
    logic [31:0] idle;
    bit closed_during;
    start(100000, 16'h0101);

    // A hit granted before the stop finishes, a held one is dropped
    s = 101050;
    w0 = plan_window(101000, cycle_count + 2);
    named_hit(0, s, 1);
    named_hit(8, s + 400, 0);
    release_cycle = cycle_of(s + 1500);
    wait_cycle(release_cycle + 4);
    access_start(MAIN, 1'b1, CONTROL, 0);
    reg_ingest = 1'b0;
    begin
      logic [31:0] rdata;
      bit error;
      int latency;
      access_wait(MAIN, rdata, error, latency);
    end
    push_mark(0, s + 500);
    push_mark(8, s + 500);
    wait_closed(w0, 200);
    check(hits[named[s]].seen == 1, "hit granted before ingest stopped was lost");
    check(windows[w0].flags == 0, "window not closed in band while ingest is stopped");
    expect_reg(STATUS, 32'h1, 32'h7, "status with ingest stopped");
    write_reg(CONTROL, 1);
    expect_reg(IDLE_DROPPED, 3, '1, "idle_dropped after the directed stop");

    // Traffic on every lane
    trained = 16'hFFFF;
    plan_traffic(16'hFFFF, 104000, 135000, 300, 5);
    plan_windows(104300, 134000, 500, 600);
    marks_all(16'hFFFF, 135500);
    mark_may(118000 - 2200, 121000 + 600);
    mark_may(125000 - 2200, 126000 + 600);
    wait_until(118000);
    taken_before = words_taken;
    write_reg(CONTROL, 0);
    stop_start = cycle_count;
    inner = words_taken;
    expect_reg(STATUS, 32'h1, 32'h7, "status with ingest stopped");
    wait_until(121000);
    idle_low = words_taken - inner;
    write_reg(CONTROL, 1);
    stop_end = cycle_count;
    idle_high = words_taken - taken_before + 16;
    closed_during = 1'b0;
    foreach (windows[i])
      if (windows[i].closed && windows[i].close_cycle > stop_start + 10 && windows[i].close_cycle < stop_end - 10 &&
          windows[i].flags == 0)
        closed_during = 1'b1;
    check(closed_during, "no window closed in band while ingest was stopped");

    wait_until(125000);
    taken_before = words_taken;
    time_valid = 1'b0;
    tick(3);
    inner = words_taken;
    expect_reg(STATUS, 32'h0, 32'h7, "status without exp_time_valid");
    wait_until(126000);
    idle_low += words_taken - inner;
    time_valid = 1'b1;
    tick(3);
    idle_high += words_taken - taken_before + 16;
    drain();
    final_checks(1'b0);
    counters_identity(0);
    read_reg(IDLE_DROPPED, idle);
    check(longint'(idle) - 3 >= idle_low && longint'(idle) - 3 <= idle_high,
          $sformatf("idle_dropped %0d, expected 3 + %0d to %0d", idle, idle_low, idle_high));
  endtask

  // A slot opened again in the cycle after its close
  task case_reopen();
    longint x;
    int w1, w2;
    start(100000, 16'h0001);
    exact_events = 1'b1;
    x = 102000;
    w1 = plan_window(x, cycle_of(x + 100));
    w2 = plan_window(x + 400, 0, -1, 1'b1);
    named_hit(0, x + 10);
    named_hit(0, x + 190);
    push_mark(0, x + 300);
    named_hit(0, x + 410);
    named_hit(0, x + 599);
    push_mark(0, x + 700);
    wait_closed(w2);
    check(w2 == w1 + 1 && windows[w2].open_cycle == windows[w1].close_cycle + 1,
          $sformatf("bench reopened %0d cycles after close_valid", windows[w2].open_cycle - windows[w1].close_cycle));
    check(windows[w2].slot == windows[w1].slot, "second window not in the freed slot");
    check(windows[w2].bus_open_cycle > windows[w1].bus_close_cycle,
          $sformatf("new open on the bus in cycle %0d, the close in %0d", windows[w2].bus_open_cycle,
                    windows[w1].bus_close_cycle));
    drain();
    final_checks();
  endtask

  // Every counter moves, the clear bit, peak and status, a clear in traffic
  task case_counters();
    longint x, beats_request, beats_answer;
    int index, first;
    logic [31:0] value;
    bit error;
    int latency;
    start(100000, 16'h0003);
    expected_limit_closes = 1;
    x = 102000;
    first = windows.size();
    for (int i = 0; i < 12; i++)
      void'(plan_window(x + 200 * i, cycle_count + 2 + i));
    tick(30);
    expect_reg(STATUS, {16'h0003, 2'b00, 6'd12, 8'h05}, 32'hFFFF_3F07, "status with twelve windows");
    expect_reg(PEAK_COLLECTING, 12, 32'h3F, "peak_collecting with twelve windows");
    named_hit(1, x + 10);
    named_hit(1, x + 2300);
    push_word(1, 2'd0, hit_word(6, 0, 0, x + 2310), x + 2310, lane_arrival(1, x + 2310), 1'b1);
    named_hit(1, x + 2450);
    marks_all(16'h0003, x + 2600);
    push_word(2, 2'd0, hit_word(0, 2, 2, x + 30), x + 30, cycle_of(x + 4500), 1'b1, 0);
    wait_until(x + 4400);
    trained[2] = 1'b1;
    push_mark_at(2, x + 4500, cycle_of(x + 4600));
    tick(100);
    expect_reg(STATUS, {16'h0007, 2'b00, 6'd0, 8'h05}, 32'hFFFF_3F07, "status after the closes");
    expect_reg(PEAK_COLLECTING, 12, 32'h3F, "peak_collecting after the closes");
    expected_late = 1;

    // future, idle, collect limit, events lost
    push_word(1, 2'd0, hit_word(0, 0, 1, now_abs() + 5000), now_abs() + 5000, cycle_count, 1'b0);
    tick(10);
    write_reg(CONTROL, 0);
    push_mark_at(1, now_abs() - 100, cycle_count);
    tick(10);
    write_reg(CONTROL, 1);
    expected_idle = 1;
    write_reg(COLLECT_LIMIT, 2000);
    index = plan_window(now_abs() - 100, cycle_count);
    wait_closed(index);
    check(windows[index].flags == 1, "window not closed by the limit");
    write_reg(COLLECT_LIMIT, 10000);
    x = now_abs();
    first = windows.size();
    wb_hold = 1'b1;
    for (int i = 0; i < 20; i++)
      void'(plan_window(x + 160 * i, cycle_count + 4 + i));
    tick(60);
    wb_hold = 1'b0;
    tick(60);
    for (int i = first; i < first + 20; i++)
      if (!windows[i].bus_opened) begin
        windows[i].silent = 1'b1;
        expected_lost++;
      end
    check(expected_lost > 0, "no open lost under a hold of 60 cycles");
    marks_all(16'h0007, x + 160 * 20 + 200);
    drain();
    final_checks();
    expect_reg(FUTURE_LANES, 32'h2, '1, "future_lanes");

    write_reg(CONTROL, 3);
    for (logic [15:0] addr = HITS_IN; addr <= EVENTS_LOST; addr += 4)
      expect_reg(addr, 0, '1, $sformatf("counter %02h after the clear", addr));
    expect_reg(FUTURE_LANES, 0, '1, "future_lanes after the clear");
    expect_reg(PEAK_COLLECTING, 0, 32'h3F, "peak_collecting after the clear");

    // A clear that meets hits in flight
    x = now_abs();
    trained = 16'hFFFF;
    plan_traffic(16'hFFFF, x, x + 12000, 150, 0);
    plan_windows(x + 200, x + 11000, 300, 600);
    marks_all(16'hFFFF, x + 12500);
    wait_until(x + 6000);
    beats_request = beats_total;
    access_start(MAIN, 1'b1, CONTROL, 3);
    while (!requests[MAIN].done)
      tick();
    beats_answer = beats_total;
    access_wait(MAIN, value, error, latency);
    drain();
    read_reg(HITS_MATCHED, value);
    check(longint'(value) <= beats_total - beats_request && longint'(value) >= beats_total - beats_answer,
          $sformatf("hits_matched %0d after a clear in traffic, %0d to %0d beats since", value,
                    beats_total - beats_answer, beats_total - beats_request));
    final_checks(1'b0);
  endtask

  // Full rate: a backlog on every lane, two beats a cycle
  task case_full_rate();
    longint offsets [$];
    longint x;
    start(200000, 16'hFFFF);
    write_reg(COLLECT_LIMIT, 60000);
    for (int j = 0; j < 31; j++)
      void'(plan_window(180000 + 100 * j, cycle_count + 2 + j));
    tick(40);
    for (int lane = 0; lane < 16; lane++) begin
      offsets.delete();
      for (int i = 0; i < 40; i++)
        offsets.push_back(longint'(pick(0, 3199)));
      offsets.sort();
      foreach (offsets[i]) begin
        int sector, layer, tube;
        logic [31:0] data;
        do begin
          random_straw(1'b1, sector, layer, tube);
          data = hit_word(sector, layer, tube, 180000 + offsets[i]);
        end while (hits.exists(data));
        push_word(lane, 2'd0, data, 180000 + offsets[i], cycle_count, 1'b1);
      end
      push_mark_at(lane, 183500, cycle_count);
    end
    drain();
    for (int lane = 0; lane < 16; lane++)
      check(lane_gap_max[lane] <= 8, $sformatf("lane %0d waited %0d cycles between grants", lane, lane_gap_max[lane]));
    for (int b = 0; b < 2; b++)
      check(last_beat[b] - first_beat[b] + 1 <= beats[b] + 12,
            $sformatf("pipe %0d sent %0d beats over %0d cycles", b, beats[b], last_beat[b] - first_beat[b] + 1));
    note($sformatf("pipe 0 sent %0d beats over %0d cycles, pipe 1 %0d over %0d", beats[0],
                   last_beat[0] - first_beat[0] + 1, beats[1], last_beat[1] - first_beat[1] + 1));
    final_checks();

    // Slots opened again while a backlog streams through the matcher. Hits
    // released before their window opens miss it, so only the mask against
    // the slots open on the bus is checked here.
    check_sets = 1'b0;
    check_complete = 1'b0;
    x = now_abs() - 5000;
    for (int lane = 0; lane < 16; lane++) begin
      offsets.delete();
      for (int i = 0; i < 40; i++)
        offsets.push_back(longint'(pick(0, 3199)));
      offsets.sort();
      foreach (offsets[i]) begin
        int sector, layer, tube;
        logic [31:0] data;
        do begin
          random_straw(1'b1, sector, layer, tube);
          data = hit_word(sector, layer, tube, x + offsets[i]);
        end while (hits.exists(data));
        push_word(lane, 2'd0, data, x + offsets[i], cycle_count + 4, 1'b1, AUTO, 1'b1);
      end
      push_mark_at(lane, x + 3500, cycle_count + 4);
    end
    for (int j = 0; j < 31; j++)
      void'(plan_window(x + 100 * j, cycle_count + 6 + 9 * j));
    drain();
    final_checks(1'b0);
  endtask

  // Sixteen lanes near line rate with windows at 2 MHz
  task case_line_rate();
    start(100000, 16'hFFFF);
    track_backlog = 1'b1;
    track_latency = 1'b1;
    plan_traffic(16'hFFFF, 100000, 130000, 90, 5);
    plan_windows(100300, 129000, 500, 600);
    marks_all(16'hFFFF, 130500);
    drain();
    track_backlog = 1'b0;
    check(backlog_peak <= 8, $sformatf("a lane FIFO held %0d words past their release", backlog_peak));
    check(latency_max <= 25, $sformatf("a hit waited %0d cycles after its release", latency_max));
    note($sformatf("%0d hits, peak backlog %0d words", hits.size(), backlog_peak));
    final_checks();
  endtask

  task run_case(string name);
    case (name)
      "registers":     case_registers();
      "hold":          case_hold();
      "future_drop":   case_future_drop();
      "geometry":      case_geometry();
      "table_miss":    case_table_miss();
      "window_edges":  case_window_edges();
      "overlap":       case_overlap();
      "close_in_band": case_close_in_band();
      "untrained":     case_untrained();
      "collect_limit": case_collect_limit();
      "busy_lane":     case_busy_lane();
      "late_open":     case_late_open();
      "late_hits":     case_late_hits();
      "wb_hold":       case_wb_hold();
      "events_lost":   case_events_lost();
      "table_write":   case_table_write();
      "flush":         case_flush();
      "reset":         case_reset();
      "ingest_stop":   case_ingest_stop();
      "reopen":        case_reopen();
      "counters":      case_counters();
      "full_rate":     case_full_rate();
      "line_rate":     case_line_rate();
      default:         check(1'b0, $sformatf("no case %s", name));
    endcase
  endtask
