// Unit testbench of circle_fit against the model's fit vectors, one case per run (+case=NAME)

`default_nettype none

/* verilator coverage_off */

`include "fit_vectors.svh"

module tb_circle_fit;
  import ocote_pkg::*;

  parameter string DRIFT_TABLE_FILE = "";

  localparam int MAX_REPORTS = 30;

  // Latency and interval between tracks from the unit document, by axial hits
  localparam int RATE_HITS[5]     = '{3, 8, 12, 16, 19};
  localparam int LATENCY[5]       = '{243, 253, 261, 273, 282};
  localparam int INTERVAL[5]      = '{724, 724, 730, 802, 870};   // tenths of a cycle

  logic clk_eng = 1'b0;
  logic rst_eng = 1'b1;

  always #5.556 clk_eng = !clk_eng;

  logic                      cand_valid = 1'b0;
  logic                      cand_ready;
  logic                      cand_last = 1'b0;
  logic [23:0]               cand_x = '0, cand_y = '0;
  logic [7:0]                cand_drift = '0;
  logic [1:0]                cand_stereo = '0;
  logic                      res_valid;
  logic                      res_ready = 1'b0;
  logic [23:0]               res_a, res_b;
  logic [15:0]               res_pt;
  logic [7:0]                res_flags;
  logic [3:0]                res_axial_hits;
  logic [CIRCLE_EXTRA_W-1:0] res_extra;
  logic                      drift_we = 1'b0;
  logic [7:0]                drift_addr = '0;
  logic [31:0]               drift_wdata = '0;

  circle_fit #(.DRIFT_TABLE_FILE(DRIFT_TABLE_FILE)) dut (
    .clk_eng, .rst_eng,
    .cand_valid, .cand_ready, .cand_last, .cand_x, .cand_y, .cand_drift, .cand_stereo,
    .res_valid, .res_ready, .res_a, .res_b, .res_pt, .res_flags, .res_axial_hits, .res_extra,
    .drift_we, .drift_addr, .drift_wdata
  );

  string  case_name = "";
  int     failures = 0;
  int     results_checked = 0;
  longint cycle = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("%0d ns tb_circle_fit %s: FAIL %s", $time, case_name, what);
    else if (failures == MAX_REPORTS + 1)
      $display("%0d ns tb_circle_fit %s: FAIL more failures not shown", $time, case_name);
  endtask

  // Stimulus settings, changed by the cases between phases
  int gap_percent   = 0;    // chance of an idle cycle before each hit
  int gap_max       = 1;
  int ready_percent = 100;  // chance of res_ready in a cycle
  int stall_percent = 0;    // chance of starting a long res_ready stall
  int stall_max     = 0;
  int reset_cycles  = 0;    // asserted from the next falling edge
  int ready_pulses  = 0;    // cycles of res_ready forced high, then ready_percent again

  fit_candidate send_queue[$];
  fit_candidate expect_queue[$];
  fit_candidate feeding;
  bit           feed_active = 1'b0;   // a null test of feeding read stale values in Verilator 5.046
  int           feed_hit;
  bit           hit_taken;

  // Drift table writes, one per cycle
  logic [7:0]  write_addr[$];
  logic [31:0] write_data[$];

  int     started = 0, finished = 0, max_in_flight = 0;
  longint result_cycles[$];
  bit     last_valid = 1'b0, last_ready = 1'b0;
  logic [23:0]               last_a, last_b;
  logic [15:0]               last_pt;
  logic [7:0]                last_flags;
  logic [3:0]                last_axial;
  logic [CIRCLE_EXTRA_W-1:0] last_extra;
  bit     waiting_result = 1'b0;

  function automatic logic [7:0] flags_of(fit_candidate entry);
    return {entry.flags[4:0], 2'b00, (entry.flags & 7) != 0};
  endfunction

  task automatic check_result(fit_candidate entry);
    logic [23:0]               a, b;
    logic [CIRCLE_EXTRA_W-1:0] extra;
    logic [3:0]                axial;
    logic [63:0]               full_a, full_b;
    string                     name;

    full_a = 64'(entry.a);
    full_b = 64'(entry.b);
    a      = full_a[31:8];
    b      = full_b[31:8];
    extra  = {entry.root[31:0], full_a[7:0], full_b[7:0]};
    axial  = entry.axial > 15 ? 4'd15 : 4'(entry.axial);
    name   = $sformatf("track %0d (%s)", entry.track, entry.note);
    if (res_a !== a)
      fail($sformatf("%s res_a got %0d, expected %0d", name, $signed(res_a), $signed(a)));
    if (res_b !== b)
      fail($sformatf("%s res_b got %0d, expected %0d", name, $signed(res_b), $signed(b)));
    if (res_pt !== 16'(entry.pt))
      fail($sformatf("%s res_pt got %0d, expected %0d", name, res_pt, entry.pt));
    if (res_flags !== flags_of(entry))
      fail($sformatf("%s res_flags got %02h, expected %02h", name, res_flags, flags_of(entry)));
    if (res_axial_hits !== axial)
      fail($sformatf("%s res_axial_hits got %0d, expected %0d", name, res_axial_hits, axial));
    if (res_extra[47:16] !== extra[47:16])
      fail($sformatf("%s root got %0d, expected %0d", name, res_extra[47:16], extra[47:16]));
    if (res_extra[15:0] !== extra[15:0])
      fail($sformatf("%s low bits of a and b got %04h, expected %04h", name, res_extra[15:0],
                     extra[15:0]));
    results_checked++;
  endtask

  // Sampling edge: everything the unit shows before the edge
  always @(posedge clk_eng) begin
    cycle++;
    hit_taken = 1'b0;
    if (rst_eng) begin
      if (cand_ready !== 1'b0) fail("cand_ready high during reset");
      if (res_valid !== 1'b0) fail("res_valid high during reset");
      expect_queue.delete();
      started = finished;
      waiting_result = 1'b0;
      last_valid = 1'b0;
    end else begin

      // hits
      if (feed_active && feed_hit > 0 && cand_ready !== 1'b1)
        fail($sformatf("cand_ready low after hit %0d of track %0d was taken", feed_hit, feeding.track));
      if (cand_valid && cand_ready === 1'b1) begin
        hit_taken = 1'b1;
        if (feed_hit == 0) begin
          expect_queue.push_back(feeding);
          started++;
        end
        if (feed_hit == feeding.hits() - 1) feeding.last_hit_cycle = cycle;
      end

      // results
      if (last_valid && !last_ready) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before the result was taken");
        else if ({res_a, res_b, res_pt, res_flags, res_axial_hits, res_extra} !==
                 {last_a, last_b, last_pt, last_flags, last_axial, last_extra})
          fail("result changed while res_ready was low");
      end
      if (res_valid === 1'b1 && !waiting_result) begin
        waiting_result = 1'b1;
        if (expect_queue.size() > 0) expect_queue[0].result_cycle = cycle;
      end
      if (res_valid === 1'b1 && res_ready) begin
        if (expect_queue.size() == 0) begin
          fail("result without an outstanding candidate");
        end else begin
          check_result(expect_queue[0]);
          void'(expect_queue.pop_front());
        end
        finished++;
        result_cycles.push_back(cycle);
        waiting_result = 1'b0;
      end
      if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");
      if (started - finished > max_in_flight) max_in_flight = started - finished;
      last_valid = res_valid === 1'b1;
      last_ready = res_ready;
      {last_a, last_b, last_pt, last_flags, last_axial, last_extra} =
        {res_a, res_b, res_pt, res_flags, res_axial_hits, res_extra};
    end
  end

  // Driving edge
  int stall_left = 0;
  int gap_left   = 0;
  bit released   = 1'b0;
  bit next_hit   = 1'b0;

  always @(negedge clk_eng) begin
    next_hit = hit_taken;
    if (hit_taken) begin
      feed_hit++;
      if (feed_hit == feeding.hits()) feed_active = 1'b0;
    end
    hit_taken = 1'b0;

    released = rst_eng;
    if (reset_cycles > 0) begin
      rst_eng = 1'b1;
      reset_cycles--;
      feed_active = 1'b0;
    end else begin
      rst_eng = 1'b0;
    end

    // next hit, possibly after a gap
    if (!rst_eng && !feed_active && send_queue.size() > 0) begin
      feeding     = send_queue.pop_front();
      feed_active = 1'b1;
      next_hit    = 1'b1;
      feed_hit    = 0;
      gap_left    = 0;
    end
    // no gap right after a reset, so that a hit waits in the first cycle after it
    if (feed_active && next_hit && !released && gap_percent > 0 &&
        $urandom_range(99) < gap_percent)
      gap_left = $urandom_range(gap_max, 1);
    if (feed_active && !rst_eng && gap_left == 0) begin
      cand_valid  = 1'b1;
      cand_last   = feed_hit == feeding.hits() - 1;
      cand_x      = 24'(feeding.x[feed_hit]);
      cand_y      = 24'(feeding.y[feed_hit]);
      cand_drift  = 8'(feeding.drift[feed_hit]);
      cand_stereo = 2'(feeding.code[feed_hit]);
    end else begin
      if (gap_left > 0) gap_left--;
      cand_valid = 1'b0;
      cand_last  = 1'b0;
      cand_x     = 24'($urandom);
      cand_y     = 24'($urandom);
    end

    // result handshake
    if (ready_pulses > 0) begin
      ready_pulses--;
      res_ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end else if (stall_percent > 0 && $urandom_range(999) < stall_percent * 10) begin
      stall_left = $urandom_range(stall_max, 1);
      res_ready  = 1'b0;
    end else begin
      res_ready = $urandom_range(99) < ready_percent;
    end

    // drift table
    if (write_addr.size() > 0) begin
      drift_we    = 1'b1;
      drift_addr  = write_addr.pop_front();
      drift_wdata = write_data.pop_front();
    end else begin
      drift_we = 1'b0;
    end
  end

  // Case helpers

  fit_vector_set committed, extra, second;
  logic [31:0]   default_table[256];
  logic [31:0]   second_table[256];

  // Queues a copy, so that one track can be sent many times
  function automatic fit_candidate enqueue(fit_candidate entry);
    fit_candidate copy = entry.clone();
    send_queue.push_back(copy);
    return copy;
  endfunction

  task automatic send(fit_candidate entry);
    void'(enqueue(entry));
  endtask

  function automatic bit idle();
    return send_queue.size() == 0 && !feed_active && expect_queue.size() == 0 &&
           reset_cycles == 0 && write_addr.size() == 0;
  endfunction

  // Waits until every candidate sent has its result
  task automatic drain(string what, longint limit = 200_000);
    longint start = cycle;
    while (!idle() && cycle - start < limit) @(posedge clk_eng);
    if (!idle())
      fail($sformatf("%s: %0d candidates unsent and %0d results missing after %0d cycles",
                     what, send_queue.size() + feed_active, expect_queue.size(), limit));
    send_queue.delete();
    feed_active = 1'b0;
    repeat (2) @(posedge clk_eng);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_eng);
  endtask

  task automatic reset_unit(int count);
    @(posedge clk_eng);
    reset_cycles = count;
    wait (reset_cycles == 0);
    @(posedge clk_eng);
  endtask

  task automatic full_rate();
    gap_percent = 0;  ready_percent = 100;  stall_percent = 0;
  endtask

  task automatic random_rate();
    gap_percent = 30;  gap_max = 6;  ready_percent = 60;  stall_percent = 1;  stall_max = 300;
  endtask

  task automatic load_table(logic [31:0] words[256]);
    for (int address = 0; address < 256; address++) begin
      write_addr.push_back(8'(address));
      write_data.push_back(words[address]);
    end
    while (write_addr.size() > 0) @(posedge clk_eng);
    @(posedge clk_eng);
  endtask

  function automatic bit is_scan(fit_candidate entry);
    return entry.note.len() > 4 && entry.note.substr(0, 3) == "scan";
  endfunction

  // Cases

  task automatic case_single();
    fit_candidate sent;
    longint       latency, low = 1 << 30, high = 0;

    foreach (committed.tracks[i]) begin
      sent = enqueue(committed.tracks[i]);
      drain($sformatf("track %0d alone", i), 5_000);
      latency = sent.result_cycle - sent.last_hit_cycle;
      if (latency < low) low = latency;
      if (latency > high) high = latency;
    end
    $display("tb_circle_fit single: %0d tracks one at a time, latency %0d to %0d cycles",
             committed.tracks.size(), low, high);
  endtask

  task automatic case_back_to_back();
    full_rate();
    foreach (committed.tracks[i]) send(committed.tracks[i]);
    drain("all tracks back to back");
    $display("tb_circle_fit back_to_back: %0d tracks, %0d in flight at most",
             committed.tracks.size(), max_in_flight);
    if (max_in_flight < 2) fail($sformatf("only %0d candidates in flight at once", max_in_flight));
  endtask

  task automatic case_stalls();
    random_rate();
    for (int round = 0; round < 2; round++) begin
      foreach (committed.tracks[i]) send(committed.tracks[i]);
      drain($sformatf("round %0d with gaps and stalls", round), 1_000_000);
    end
    $display("tb_circle_fit stalls: %0d results, %0d in flight at most", finished, max_in_flight);
  endtask

  task automatic case_directed();
    fit_candidate directed[$];

    foreach (extra.tracks[i])
      if (extra.tracks[i].note.substr(0, 3) != "run ") directed.push_back(extra.tracks[i]);
    full_rate();
    foreach (directed[i]) begin
      send(directed[i]);
      drain($sformatf("directed track %0d (%s) alone", i, directed[i].note), 5_000);
    end
    random_rate();
    foreach (directed[i]) send(directed[i]);
    drain("directed tracks with gaps and stalls", 200_000);
  endtask

  // With res_ready low every context fills and cand_ready then stays low
  task automatic case_contexts_full();
    fit_candidate scans[$];
    int           taken;

    foreach (committed.tracks[i]) if (is_scan(committed.tracks[i])) scans.push_back(committed.tracks[i]);
    for (int round = 0; round < 2; round++) begin
      full_rate();
      ready_percent = 0;
      for (int i = 0; i < 6; i++) send(scans[round * 6 + i]);
      cycles(3_000);
      taken = started - finished;
      if (taken != 4)
        fail($sformatf("round %0d: %0d candidates taken with res_ready low, expected 4", round, taken));
      if (cand_ready !== 1'b0) fail($sformatf("round %0d: cand_ready high with four results held", round));
      if (res_valid !== 1'b1) fail($sformatf("round %0d: no result offered with four tracks done", round));
      // round 1 takes a single result and checks that one context is freed
      if (round == 1) begin
        ready_pulses = 1;
        cycles(1_000);
        if (started - finished != 4)
          fail($sformatf("%0d candidates held after one result was taken, expected 4",
                         started - finished));
      end
      ready_percent = 100;
      drain($sformatf("round %0d released", round), 20_000);
    end
  endtask

  // The second table written over drift_*, kept through a reset, then the default again
  task automatic case_drift_table();
    fit_candidate entry;

    load_table(second_table);
    full_rate();
    foreach (second.tracks[i]) send(second.tracks[i]);
    drain("second table, back to back");
    entry = second.find("pt saturated, d = 0");
    if (entry == null) fail("no pT saturation track in the second table's vectors");

    reset_unit(4);
    random_rate();
    for (int i = 0; i < 30; i++) send(second.tracks[i]);
    send(entry);
    drain("second table after a reset", 200_000);

    load_table(default_table);
    full_rate();
    for (int i = 0; i < 30; i++) send(committed.tracks[i]);
    drain("default table written back");
  endtask

  // Resets in mid-candidate, with a candidate waiting for the first cycle after each
  task automatic case_reset();
    fit_candidate scans[$];
    int           next = 0, waited;

    foreach (committed.tracks[i]) if (is_scan(committed.tracks[i])) scans.push_back(committed.tracks[i]);

    // an idle unit, with a candidate waiting for the first cycle after reset
    full_rate();
    @(negedge clk_eng);
    reset_cycles = 3;
    send(scans[next++]);
    wait (reset_cycles == 0);
    @(negedge clk_eng);
    @(posedge clk_eng);
    if (!(cand_valid && cand_ready === 1'b1))
      fail("idle unit: first hit not taken in the first cycle after reset");
    drain("idle unit after reset", 20_000);

    for (int round = 0; round < 6; round++) begin
      if (round % 2 == 0) random_rate(); else full_rate();
      // round 4 holds a result on the port, with hits slowed so that a candidate is still coming in
      if (round == 4) begin
        ready_percent = 0;
        gap_percent   = 100;
        gap_max       = 20;
      end
      for (int i = 0; i < 7; i++) send(scans[next++ % scans.size()]);
      // wait for a candidate past its first hit and short of its last, with others in flight
      waited = 0;
      while (!(feed_active && feed_hit >= 2 && feed_hit < feeding.hits() - 3 &&
               started - finished >= 2 && (round != 4 || res_valid === 1'b1)) && waited < 50_000) begin
        @(posedge clk_eng);
        waited++;
      end
      if (waited == 50_000) begin
        fail($sformatf("round %0d: no candidate in mid-stream with others in flight", round));
        break;
      end
      @(negedge clk_eng);
      reset_cycles = round == 3 ? 1 : 5;
      send_queue.delete();
      send(scans[next++ % scans.size()]);
      send(scans[next++ % scans.size()]);
      wait (reset_cycles == 0);
      @(negedge clk_eng);
      // rst_eng falls here, and the first hit is offered in the same cycle
      @(posedge clk_eng);
      if (!(cand_valid && cand_ready === 1'b1))
        fail($sformatf("round %0d: first hit not taken in the first cycle after reset", round));
      ready_percent = 100;
      drain($sformatf("round %0d after reset", round), 20_000);
      if (finished == 0) fail("no result after reset");
    end
  endtask

  // Latency alone and interval between identical candidates
  task automatic case_throughput();
    fit_candidate entry;
    longint       latency, first;
    real          interval;
    int           start_index;

    full_rate();
    foreach (RATE_HITS[i]) begin
      entry = extra.find($sformatf("rate %0d axial", RATE_HITS[i]));
      if (entry == null) begin
        fail($sformatf("no rate track of %0d axial hits", RATE_HITS[i]));
        continue;
      end

      entry = enqueue(entry);
      drain("rate track alone", 5_000);
      latency = entry.result_cycle - entry.last_hit_cycle;
      $display("tb_circle_fit throughput: %0d axial hits, latency %0d cycles (document %0d)",
               RATE_HITS[i], latency, LATENCY[i]);
      if (latency > LATENCY[i])
        fail($sformatf("latency with %0d axial hits %0d cycles, document %0d", RATE_HITS[i], latency,
                       LATENCY[i]));

      entry = extra.find($sformatf("rate %0d axial", RATE_HITS[i]));
      start_index = result_cycles.size();
      for (int n = 0; n < 48; n++) send(entry);
      drain("rate stream", 50_000);
      first = result_cycles[start_index + 8];
      interval = real'(result_cycles[start_index + 47] - first) / 39.0;
      $display("tb_circle_fit throughput: %0d axial hits, %.2f cycles per track (document %.1f)",
               RATE_HITS[i], interval, INTERVAL[i] / 10.0);
      if ($rtoi(interval * 10.0 + 0.5) > INTERVAL[i])
        fail($sformatf("interval with %0d axial hits %.2f cycles, document %.1f", RATE_HITS[i],
                       interval, INTERVAL[i] / 10.0));
    end
  endtask

  // Run

  initial begin
    string cases_dir, extra_dir;
    int    seed;

    if (!$value$plusargs("case=%s", case_name)) case_name = "back_to_back";
    if (!$value$plusargs("vectors=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("extra=%s", extra_dir)) extra_dir = "build/ut/circle_fit/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    committed = new();
    extra     = new();
    second    = new();
    if (!committed.load({cases_dir, "/fit_circle_vectors.txt"}, {cases_dir, "/fit_phiz_vectors.txt"}))
      fail(committed.error);
    if (!extra.load({extra_dir, "/extra_circle_vectors.txt"}, {extra_dir, "/extra_phiz_vectors.txt"}))
      fail(extra.error);
    if (!second.load({extra_dir, "/table_circle_vectors.txt"}, {extra_dir, "/table_phiz_vectors.txt"}))
      fail(second.error);
    foreach (default_table[i]) default_table[i] = 'x;
    foreach (second_table[i]) second_table[i] = 'x;
    $readmemh(DRIFT_TABLE_FILE, default_table);
    $readmemh({extra_dir, "/drift_table_b.hex"}, second_table);
    foreach (default_table[i])
      if ($isunknown(default_table[i]) || $isunknown(second_table[i])) begin
        fail($sformatf("drift table files incomplete at word %0d", i));
        break;
      end

    if (failures == 0) begin
      reset_cycles = 4;
      wait (reset_cycles == 0);
      @(posedge clk_eng);
      case (case_name)
        "single":        case_single();
        "back_to_back":  case_back_to_back();
        "stalls":        case_stalls();
        "directed":      case_directed();
        "contexts_full": case_contexts_full();
        "drift_table":   case_drift_table();
        "reset":         case_reset();
        "throughput":    case_throughput();
        default:         fail({"unknown case ", case_name});
      endcase
    end

    $display("tb_circle_fit %s: %0d results checked, %0d failures", case_name, results_checked, failures);
    if (results_checked == 0 && failures == 0) fail("no result checked");
    if (failures == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  // Time-out for a case that hangs
  initial begin
    #50ms;
    fail("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

`default_nettype wire
