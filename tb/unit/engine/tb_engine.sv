// Unit testbench of one variant A engine, one case per run (+case=NAME)

`default_nettype none

module tb_engine;
  timeunit 1ns;
  timeprecision 1ps;

  parameter string DRIFT_TABLE_FILE = "";

  localparam int MAX_WINDOWS   = 512;
  localparam int TRACK_WORDS   = 4;
  localparam int FULL_PAGES    = 32;
  localparam int BUDGET_CYCLES = 450;
  localparam int TARGET_CYCLES = 300;
  localparam longint ANSWER_LIMIT = 100000;

  //--------------------------------------------------------------------------
  // Clocks: 125 and 90 MHz, each wandering slowly on its own

  logic clk_exp = 1'b0, clk_eng = 1'b0;

  initial begin : exp_clock
    real edge_at, now;
    edge_at = 0.0;
    forever begin
      now = $realtime;
      edge_at += 4.0 * (1.0 + 150.0e-6 * $sin(6.2831853 * edge_at / 37000.0));
      #(edge_at - now);
      clk_exp = ~clk_exp;
    end
  end

  initial begin : eng_clock
    real edge_at, now;
    edge_at = 1.3;
    forever begin
      now = $realtime;
      edge_at += 5.5555556 * (1.0 - 100.0e-6 * $sin(6.2831853 * edge_at / 23000.0 + 1.0));
      #(edge_at - now);
      clk_eng = ~clk_eng;
    end
  end

  //--------------------------------------------------------------------------
  // Unit under test

  logic              rst_exp = 1'b1, rst_eng = 1'b1, flush_active = 1'b0, core_flush = 1'b0;
  logic              cmd_valid = 1'b0;
  logic [2:0]        cmd_window = '0;
  logic [1:0]        cmd_beats = '0;
  logic [1:0][13:0]  cmd_id = '0;
  logic [1:0][17:0]  cmd_time = '0;
  logic [1:0][23:0]  cmd_x = '0, cmd_y = '0;
  logic [1:0][1:0]   cmd_stereo = '0;
  logic              open_valid = 1'b0, close_valid = 1'b0;
  logic [2:0]        evt_window = '0;
  logic [6:0]        evt_tag = '0;
  logic [17:0]       evt_t0 = '0;
  logic              evt_shared = 1'b0, evt_collect_limit = 1'b0;
  logic [5:0]        free_pages;
  logic              release_valid;
  logic [2:0]        release_window;
  logic              event_room;
  logic              msg_valid, msg_last;
  logic              msg_ready = 1'b0;
  logic [31:0]       msg_data;
  logic              abort_valid = 1'b0;
  logic [6:0]        abort_tag = '0;
  logic              abort_room;
  logic              drift_we = 1'b0;
  logic [7:0]        drift_addr = '0;
  logic [31:0]       drift_wdata = '0;
  logic              idle;
  logic [5:0][31:0]  counters;

  engine #(.TRACK_WORDS(TRACK_WORDS), .PHIZ_ENABLE(1'b1), .DRIFT_TABLE_FILE(DRIFT_TABLE_FILE)) dut (.*);

  //--------------------------------------------------------------------------
  // Checks

  string  case_name = "";
  int     checks = 0, failures = 0;
  longint eng_cycle = 0, exp_cycle = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 60)
        $display("%t ns cycle %0d tb_engine %s: FAIL %s", $realtime, eng_cycle, case_name, what);
    end
  endfunction

  function automatic void note(string what);
    $display("%t ns cycle %0d tb_engine %s: %s", $realtime, eng_cycle, case_name, what);
  endfunction

  // Small generator of its own, so that a seed gives the same run anywhere
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % $unsigned(limit));
  endfunction

  //--------------------------------------------------------------------------
  // Case file

  class Op;
    string kind;
    string word;
    int    field [$];
  endclass

  Op ops [$];

  int          window_count = 0;
  int          w_tag [MAX_WINDOWS], w_t0 [MAX_WINDOWS], w_hits [MAX_WINDOWS];
  int          w_tracks [MAX_WINDOWS], w_candidates [MAX_WINDOWS];
  int          w_shared [MAX_WINDOWS], w_collect_limit [MAX_WINDOWS];
  int          expect_first [MAX_WINDOWS], expect_count [MAX_WINDOWS];
  logic [31:0] expect_words [$];

  int          alt_count_total = 0;
  int          alt_window [$], alt_kept [$], alt_first [$], alt_count [$];
  bit          pages_timed = 1'b0;
  int          page_full_timed = 0;

  bit     measure = 1'b0;
  int     ready_percent = 100;

  task automatic load_case(string path);
    int    fd, got, number, count, text_number;
    string key, text;
    Op     op;
    logic [31:0] word;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      return;
    end
    forever begin
      got = $fscanf(fd, "%s", key);
      if (got != 1 || key == "end")
        break;
      if (key == "#") begin
        got = $fgets(text, fd);
      end else if (key == "option") begin
        got = $fscanf(fd, "%s", text);
        if (text == "measure")
          measure = 1'b1;
        else if (text == "pages")
          pages_timed = 1'b1;
        else if (text == "ready")
          got = $fscanf(fd, "%d", ready_percent);
      end else if (key == "window") begin
        got = $fscanf(fd, "%d", number);
        got = $fscanf(fd, "%d %d %d %d %d %d %d", w_tag[number], w_t0[number], w_shared[number],
                      w_collect_limit[number], w_hits[number], w_tracks[number],
                      w_candidates[number]);
        if (number + 1 > window_count)
          window_count = number + 1;
      end else if (key == "alt") begin
        got = $fscanf(fd, "%d %d %d", number, text_number, count);
        alt_window.push_back(number);
        alt_kept.push_back(text_number);
        alt_first.push_back(expect_words.size());
        alt_count.push_back(count);
        alt_count_total++;
        for (int i = 0; i < count; i++) begin
          got = $fscanf(fd, "%h", word);
          expect_words.push_back(word);
        end
      end else if (key == "expect") begin
        got = $fscanf(fd, "%d %d", number, count);
        expect_first[number] = expect_words.size();
        expect_count[number] = count;
        for (int i = 0; i < count; i++) begin
          got = $fscanf(fd, "%h", word);
          expect_words.push_back(word);
        end
      end else begin
        op = new;
        op.kind = key;
        count = 0;
        if (key == "open" || key == "wait_answer" || key == "busy_moving" || key == "busy_still")
          count = 1;
        else if (key == "close" || key == "hold")
          count = 2;
        else if (key == "gap")
          count = 1;
        else if (key == "abort_tag")
          count = 2;
        if (key == "abort" || key == "reset") begin
          if (key == "abort") begin
            got = $fscanf(fd, "%d", number);
            op.field.push_back(number);
          end
          got = $fscanf(fd, "%s", op.word);
          count = key == "abort" ? 1 : 3;
        end
        if (key == "cycle") begin
          // valid, two beats of five fields, then windows and their beats
          for (int i = 0; i < 11; i++) begin
            got = $fscanf(fd, "%d", number);
            op.field.push_back(number);
          end
          got = $fscanf(fd, "%d", number);
          op.field.push_back(number);
          count = 2 * number;
        end
        for (int i = 0; i < count; i++) begin
          got = $fscanf(fd, "%d", number);
          op.field.push_back(number);
        end
        ops.push_back(op);
      end
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------
  // Window state

  bit     w_opened [MAX_WINDOWS], w_closed [MAX_WINDOWS], w_answered [MAX_WINDOWS];
  bit     w_acked [MAX_WINDOWS], w_lost [MAX_WINDOWS];
  int     w_entry [MAX_WINDOWS], w_hold [MAX_WINDOWS], w_close_rank [MAX_WINDOWS];
  longint w_open_at [MAX_WINDOWS], w_close_at [MAX_WINDOWS], w_offer [MAX_WINDOWS];
  longint w_take [MAX_WINDOWS], w_last [MAX_WINDOWS], w_abort_at [MAX_WINDOWS];
  longint w_close_exp [MAX_WINDOWS];
  int     w_min_free [MAX_WINDOWS];

  bit entry_used [8];
  int entry_window [8];
  int close_rank = 0, last_result_rank = -1;
  longint flush_end = 0;

  // counts since the last clk_eng reset, for the engine's counters
  int results_sent = 0, acks_sent = 0, tracks_sent = 0, page_full_closed = 0;
  bit aborts_since_reset = 1'b0;

  // abort outcomes
  int aborts_sent = 0, aborts_unheld = 0, outcome_ack = 0, outcome_result = 0, outcome_either_ack = 0,
      outcome_either_result = 0;

  function automatic int live_window(int tag);
    for (int w = 0; w < window_count; w++)
      if (w_opened[w] && !w_answered[w] && !w_lost[w] && w_tag[w] == tag)
        return w;
    return -1;
  endfunction

  initial begin
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      w_entry[w] = -1;
      w_open_at[w] = -1;
      w_close_at[w] = -1;
      w_offer[w] = -1;
      w_take[w] = -1;
      w_last[w] = -1;
      w_abort_at[w] = -1;
      w_close_rank[w] = -1;
      w_close_exp[w] = -1;
      w_min_free[w] = FULL_PAGES;
    end
  end

  //--------------------------------------------------------------------------
  // clk_eng side: messages

  bit          in_message = 1'b0;
  int          message_window = -1, message_index = 0, message_length = 0;

  function automatic string field_diff(int track, int word, logic [31:0] got, logic [31:0] want);
    string text;
    text = $sformatf("track %0d ", track);
    case (word)
      0: begin
        if (got[31:8] != want[31:8])
          text = {text, $sformatf("a got %0d, expected %0d; ", $signed(got[31:8]), $signed(want[31:8]))};
        if (got[7:0] != want[7:0])
          text = {text, $sformatf("track_flags got %0d, expected %0d; ", got[7:0], want[7:0])};
      end
      1: begin
        if (got[31:8] != want[31:8])
          text = {text, $sformatf("b got %0d, expected %0d; ", $signed(got[31:8]), $signed(want[31:8]))};
        if (got[7:4] != want[7:4])
          text = {text, $sformatf("axial_hits got %0d, expected %0d; ", got[7:4], want[7:4])};
        if (got[3:0] != want[3:0])
          text = {text, $sformatf("stereo_hits got %0d, expected %0d; ", got[3:0], want[3:0])};
      end
      2: begin
        if (got[31:16] != want[31:16])
          text = {text, $sformatf("pt got %0d, expected %0d; ", got[31:16], want[31:16])};
        if (got[15:0] != want[15:0])
          text = {text, $sformatf("k got %0d, expected %0d; ", $signed(got[15:0]), $signed(want[15:0]))};
      end
      default: begin
        if (got[31:16] != want[31:16])
          text = {text, $sformatf("phi0 got %0d, expected %0d; ", $signed(got[31:16]), $signed(want[31:16]))};
        if (got[15:0] != want[15:0])
          text = {text, $sformatf("residual got %0d, expected %0d; ", got[15:0], want[15:0])};
      end
    endcase
    return text;
  endfunction

  function automatic string status_text(logic [7:0] status);
    string text;
    text = "";
    if (status[0]) text = {text, "ABORTED "};
    if (status[1]) text = {text, "PAGE_FULL "};
    if (status[2]) text = {text, "TRACK_LIMIT "};
    if (status[3]) text = {text, "SHARED "};
    if (status[4]) text = {text, "COLLECT_LIMIT "};
    if (status[7:5] != 0) text = {text, "bits 7:5 "};
    if (text == "") text = "none";
    return text;
  endfunction

  // The abort rule as the bench reads it: u is the cycle in which the engine
  // sees abort_valid (the core's cycle t + 1), so a header taken by cycle
  // u + 1 fixes the result. A header first offered at u + 3 or later was not
  // taken by then, and the answer must be an acknowledgment.
  function automatic int abort_demand(int w);
    longint u;
    u = w_abort_at[w];
    if (u < 0)
      return 1;                      // result
    if (w_take[w] >= 0 && w_take[w] <= u + 1)
      return 1;
    if (w_offer[w] < 0 || w_offer[w] >= u + 3)
      return 2;                      // acknowledgment
    return 0;                        // either
  endfunction

  task automatic finish_answer(int w, bit ack);
    int demand;
    w_answered[w] = 1'b1;
    w_acked[w] = ack;
    w_last[w] = eng_cycle;
    demand = abort_demand(w);
    if (w_abort_at[w] >= 0) begin
      string answer, freedom;
      answer = "result";
      freedom = "";
      if (ack) answer = "acknowledgment";
      if (demand == 0) freedom = " (either allowed)";
      note($sformatf("window %0d tag %0d: abort seen in cycle %0d, header offered in %0d, taken in %0d, answer %s%s",
                     w, w_tag[w], w_abort_at[w], w_offer[w], w_take[w], answer, freedom));
      if (demand == 0) begin
        if (ack) outcome_either_ack++; else outcome_either_result++;
      end else if (ack)
        outcome_ack++;
      else
        outcome_result++;
    end
    if (ack) begin
      acks_sent++;
      check(w_abort_at[w] >= 0,
            $sformatf("window %0d tag %0d acknowledged without an abort", w, w_tag[w]));
      check(demand != 1,
            $sformatf("window %0d tag %0d acknowledged, but its header was taken in cycle %0d and the abort seen in %0d",
                      w, w_tag[w], w_take[w], w_abort_at[w]));
      check(w_close_at[w] >= 0 && w_close_at[w] < eng_cycle,
            $sformatf("window %0d tag %0d acknowledged before its close", w, w_tag[w]));
    end else begin
      results_sent++;
      check(demand != 2,
            $sformatf("window %0d tag %0d: result, but the abort was seen in cycle %0d and the header first offered in %0d",
                      w, w_tag[w], w_abort_at[w], w_offer[w]));
      check(w_close_rank[w] > last_result_rank,
            $sformatf("window %0d tag %0d: result out of close order", w, w_tag[w]));
      last_result_rank = w_close_rank[w];
      if (measure)
        note($sformatf("measure window %0d hits %0d tracks %0d close_to_header %0d close_to_last %0d",
                       w, w_hits[w], w_tracks[w], w_offer[w] - w_close_at[w], eng_cycle - w_close_at[w]));
    end
  endtask

  logic [31:0] message_words [$];

  function automatic bit same_words(int first, int count);
    if (count != message_words.size())
      return 1'b0;
    for (int i = 0; i < count; i++)
      if (message_words[i] != expect_words[first + i])
        return 1'b0;
    return 1'b1;
  endfunction

  // The header's fields and the first track word that differs
  function automatic void report_result(int w, int first, int count, string against);
    logic [31:0] got, want;
    got = message_words[0];
    want = expect_words[first];
    if (got[24:17] != want[24:17])
      check(1'b0, $sformatf("window %0d tag %0d status got %s, expected %s%s", w, w_tag[w],
                            status_text(got[24:17]), status_text(want[24:17]), against));
    if (got[16:12] != want[16:12])
      check(1'b0, $sformatf("window %0d tag %0d track_count got %0d, expected %0d%s", w, w_tag[w],
                            got[16:12], want[16:12], against));
    for (int i = 1; i < message_words.size() && i < count; i++)
      if (message_words[i] != expect_words[first + i]) begin
        check(1'b0, $sformatf("window %0d tag %0d %s(word %08x, expected %08x)%s", w, w_tag[w],
                              field_diff((i - 1) / TRACK_WORDS, (i - 1) % TRACK_WORDS, message_words[i],
                                         expect_words[first + i]),
                              message_words[i], expect_words[first + i], against));
        break;
      end
  endfunction

  // A result equals the model's answer, or, where the case lets pages run
  // out with timing, the model's answer on the hits of the pages it had
  task automatic judge_result(int w);
    int match;
    if (same_words(expect_first[w], expect_count[w])) begin
      checks++;
      return;
    end
    match = -1;
    if (pages_timed && message_words[0][18] && !expect_words[expect_first[w]][18]) begin
      for (int a = 0; a < alt_count_total; a++)
        if (alt_window[a] == w && same_words(alt_first[a], alt_count[a]))
          match = a;
      if (match >= 0) begin
        checks++;
        page_full_timed++;
        page_full_closed++;
        check(w_min_free[w] == 0,
              $sformatf("window %0d tag %0d: PAGE_FULL, but free_pages never fell below %0d while it was written",
                        w, w_tag[w], w_min_free[w]));
        note($sformatf("window %0d tag %0d ran out of pages after %0d hits", w, w_tag[w], alt_kept[match]));
        return;
      end
      for (int a = 0; a < alt_count_total; a++)
        if (alt_window[a] == w && expect_words[alt_first[a]][16:12] == message_words[0][16:12])
          match = a;
      if (match >= 0) begin
        report_result(w, alt_first[match], alt_count[match],
                      $sformatf(" (model with %0d hits kept)", alt_kept[match]));
        return;
      end
    end
    report_result(w, expect_first[w], expect_count[w], "");
  endtask

  task automatic take_word(logic [31:0] word, logic last);
    int w;
    if (!in_message) begin
      w = live_window(int'(word[31:25]));
      message_words.delete();
      message_words.push_back(word);
      message_index = 1;
      message_length = 1 + TRACK_WORDS * int'(word[16:12]);
      message_window = w;
      if (w < 0) begin
        check(1'b0, $sformatf("header %08x for tag %0d, which no live window holds", word, word[31:25]));
        in_message = !last;
        return;
      end
      check(word[11:0] == '0, $sformatf("window %0d header bits 11:0 are %03x", w, word[11:0]));
      w_take[w] = eng_cycle;
      if (word[17]) begin
        check(word == {w_tag[w], 8'h01, 5'd0, 12'd0},
              $sformatf("window %0d acknowledgment %08x, expected %08x", w, word, {w_tag[w], 8'h01, 17'd0}));
        check(last, $sformatf("window %0d acknowledgment without msg_last", w));
        in_message = 1'b0;
        finish_answer(w, 1'b1);
        return;
      end
      check(last == (message_length == 1),
            $sformatf("window %0d msg_last %0d on the header of %0d words", w, last, message_length));
    end else begin
      w = message_window;
      message_words.push_back(word);
      message_index++;
      if (w >= 0)
        check(last == (message_index == message_length),
              $sformatf("window %0d msg_last %0d at word %0d of %0d", w, last, message_index - 1, message_length));
    end
    if (last || message_index >= message_length) begin
      in_message = 1'b0;
      if (w >= 0) begin
        judge_result(w);
        tracks_sent += int'(message_words[0][16:12]);
        finish_answer(w, 1'b0);
      end
    end else
      in_message = 1'b1;
  endtask

  // Abort requests: a window and the moment they refer to, or a bare tag
  class AbortRequest;
    int     window;
    int     tag;
    string  trigger;
    int     delay;
    longint base = -1;
  endclass

  AbortRequest abort_requests [$];
  bit          ab_ready_q = 1'b0;
  bit          rst_eng_q = 1'b0;
  int          room_in_reset = 0;

  function automatic longint trigger_time(AbortRequest request);
    int w;
    w = request.window;
    if (request.trigger == "now") return request.base;
    if (request.trigger == "open") return w_open_at[w];
    if (request.trigger == "close") return w_close_at[w];
    if (request.trigger == "offer") return w_offer[w];
    if (request.trigger == "take") return w_take[w];
    if (request.trigger == "last") return w_last[w];
    return -1;
  endfunction

  always @(posedge clk_eng) begin : eng_side
    bit taken;
    int pick, w;
    eng_cycle++;

    // abort_room is counted, not checked, in reset: the core keeps ab_ready
    // low through rst_eng on its own
    if (rst_eng && rst_eng_q && abort_room)
      room_in_reset++;
    rst_eng_q <= rst_eng;

    if (rst_eng || core_flush) begin
      in_message = 1'b0;
    end else begin
      // the first offer of a result header
      if (msg_valid && !in_message && !msg_data[17]) begin
        w = live_window(int'(msg_data[31:25]));
        if (w >= 0 && w_offer[w] < 0)
          w_offer[w] = eng_cycle;
      end
      if (msg_valid && msg_ready)
        take_word(msg_data, msg_last);
    end

    // Aborts as the core sends them: taken while ab_ready is high, seen by
    // the engine a cycle later, and ab_ready low for a cycle after each
    taken = 1'b0;
    pick = -1;
    for (int i = 0; i < abort_requests.size(); i++) begin
      longint base;
      base = trigger_time(abort_requests[i]);
      if (pick < 0 && base >= 0 && eng_cycle >= base + abort_requests[i].delay)
        pick = i;
    end
    if (pick >= 0 && ab_ready_q && !rst_eng) begin
      taken = 1'b1;
      abort_tag <= 7'(abort_requests[pick].tag);
      w = abort_requests[pick].window;
      if (w >= 0 && w_abort_at[w] < 0 && !w_answered[w])
        w_abort_at[w] = eng_cycle + 1;
      else
        aborts_unheld++;
      aborts_sent++;
      aborts_since_reset = 1'b1;
      abort_requests.delete(pick);
    end
    abort_valid <= taken;
    ab_ready_q  <= !rst_eng && abort_room && !core_flush && !taken;
  end

  // msg_ready as the core raises it: only with msg_valid, random stalls, and
  // held low for a header that a case holds back
  always @(negedge clk_eng) begin : ready_side
    bit ready;
    int w;
    ready = random_below(100) < ready_percent;
    if (msg_valid && !in_message) begin
      w = live_window(int'(msg_data[31:25]));
      if (w >= 0 && w_hold[w] > 0 && (w_offer[w] < 0 || eng_cycle < w_offer[w] + w_hold[w]))
        ready = 1'b0;
    end
    msg_ready = msg_valid && ready;
  end

  //--------------------------------------------------------------------------
  // clk_exp side: releases and pages

  logic room_q = 1'b0, room_qq = 1'b0, rst_exp_q = 1'b0;

  always @(posedge clk_exp) begin : exp_side
    int w;
    exp_cycle++;
    room_q  <= event_room;
    room_qq <= room_q;
    check(free_pages <= 6'(FULL_PAGES), $sformatf("free_pages %0d above %0d", free_pages, FULL_PAGES));
    // the lowest free page count while each window is written, a few
    // cycles late as the count itself
    for (int w = 0; w < window_count; w++)
      if (w_opened[w] && !w_lost[w] && (w_close_exp[w] < 0 || exp_cycle < w_close_exp[w] + 16)
          && int'(free_pages) < w_min_free[w])
        w_min_free[w] = int'(free_pages);
    // no credit while the write side is in reset
    if (rst_exp && rst_exp_q)
      check(!event_room, "event_room high during rst_exp");
    rst_exp_q <= rst_exp;
    if (release_valid && !rst_exp && !flush_active) begin
      if (!entry_used[release_window]) begin
        check(1'b0, $sformatf("release of window entry %0d, which holds no window", release_window));
      end else begin
        w = entry_window[release_window];
        // the answer is fixed once its header is taken, and the entry may
        // go back while the track words still leave
        check(w_take[w] >= 0,
              $sformatf("window entry %0d released before the header of window %0d tag %0d was taken",
                        release_window, w, w_tag[w]));
        entry_used[release_window] = 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // clk_exp side: the dispatcher's part

  task automatic scramble();
    cmd_valid = 1'b0;
    open_valid = 1'b0;
    close_valid = 1'b0;
    cmd_window = 3'(random_below(8));
    cmd_beats = 2'(random_below(4));
    for (int b = 0; b < 2; b++) begin
      cmd_id[b] = 14'(random_next());
      cmd_time[b] = 18'(random_next());
      cmd_x[b] = 24'(random_next());
      cmd_y[b] = 24'(random_next());
      cmd_stereo[b] = 2'(random_next());
    end
    evt_window = 3'(random_below(8));
    evt_tag = 7'(random_next());
    evt_t0 = 18'(random_next());
    evt_shared = 1'(random_next());
    evt_collect_limit = 1'(random_next());
  endtask

  task automatic exp_step();
    @(negedge clk_exp);
    scramble();
  endtask

  // the dispatcher sees the event FIFO's room two cycles late
  task automatic wait_room();
    while (!room_qq)
      exp_step();
  endtask

  function automatic int free_entry();
    for (int e = 0; e < 8; e++)
      if (!entry_used[e])
        return e;
    return -1;
  endfunction

  task automatic do_open(int w, bit forced);
    longint start;
    start = exp_cycle;
    if (flush_active || rst_exp || in_reset) begin
      w_opened[w] = 1'b1;
      w_lost[w] = 1'b1;
      return;
    end
    while (free_entry() < 0) begin
      exp_step();
      if (exp_cycle - start > 4 * ANSWER_LIMIT) begin
        check(1'b0, $sformatf("no window entry came free for window %0d", w));
        return;
      end
    end
    if (forced) begin
      while (!room_q)
        exp_step();
      note($sformatf("first open %0d clk_exp cycles after the flush", exp_cycle - flush_end));
    end else
      wait_room();
    if (flush_active || rst_exp || in_reset) begin
      w_opened[w] = 1'b1;
      w_lost[w] = 1'b1;
      return;
    end
    w_entry[w] = free_entry();
    entry_used[w_entry[w]] = 1'b1;
    entry_window[w_entry[w]] = w;
    w_opened[w] = 1'b1;
    w_open_at[w] = eng_cycle;
    open_valid = 1'b1;
    evt_window = 3'(w_entry[w]);
    evt_tag = 7'(w_tag[w]);
    evt_t0 = 18'(w_t0[w]);
    evt_shared = 1'(w_shared[w]);
    exp_step();
  endtask

  task automatic mark_close(int w);
    close_valid = 1'b1;
    evt_window = 3'(w_entry[w]);
    evt_collect_limit = 1'(w_collect_limit[w]);
    w_closed[w] = 1'b1;
    w_close_at[w] = eng_cycle;
    w_close_exp[w] = exp_cycle;
    w_close_rank[w] = close_rank++;
    if (expect_words[expect_first[w]][18])
      page_full_closed++;
  endtask

  // One bus cycle: one command for a single window, or an idle cycle and
  // then one command per window, as the dispatcher writes a shared beat
  task automatic do_cycle(Op op, int close_window);
    int windows [$];
    for (int i = 0; i < op.field[11]; i++)
      if (!w_lost[op.field[12 + 2 * i]])
        windows.push_back(i);
    if (close_window >= 0 && w_lost[close_window])
      close_window = -1;
    // a bus cycle of dropped windows costs nothing, one during the flush a cycle
    if (windows.size() == 0 && !in_reset)
      return;
    if (in_reset || windows.size() == 0) begin
      exp_step();
      return;
    end
    if (windows.size() > 1) begin
      wait_room();
      exp_step();
    end
    foreach (windows[k]) begin
      int w, i;
      i = windows[k];
      w = op.field[12 + 2 * i];
      wait_room();
      if (in_reset || w_lost[w])
        return;
      cmd_valid = 1'b1;
      cmd_window = 3'(w_entry[w]);
      cmd_beats = 2'(op.field[13 + 2 * i]);
      for (int b = 0; b < 2; b++) begin
        if (op.field[0] >> b & 1) begin
          cmd_id[b] = 14'(op.field[1 + 5 * b]);
          cmd_time[b] = 18'(op.field[2 + 5 * b]);
          cmd_x[b] = 24'(op.field[3 + 5 * b]);
          cmd_y[b] = 24'(op.field[4 + 5 * b]);
          cmd_stereo[b] = 2'(op.field[5 + 5 * b]);
        end
      end
      if (k == windows.size() - 1 && close_window >= 0)
        mark_close(close_window);
      exp_step();
    end
  endtask

  task automatic wait_answer(int w);
    longint start;
    start = eng_cycle;
    while (!w_answered[w] && !w_lost[w] && eng_cycle - start < ANSWER_LIMIT)
      exp_step();
    check(w_answered[w] || w_lost[w],
          $sformatf("window %0d tag %0d not answered within %0d cycles", w, w_tag[w], ANSWER_LIMIT));
  endtask

  // Every window answered, every page and entry back, the counters right
  task automatic wait_idle();
    bit done;
    longint start;
    for (int w = 0; w < window_count; w++)
      if (w_opened[w] && !w_answered[w] && !w_lost[w]) begin
        if (!w_closed[w]) begin
          check(1'b0, $sformatf("window %0d tag %0d never closed by the case", w, w_tag[w]));
          w_lost[w] = 1'b1;
        end else
          wait_answer(w);
      end
    start = exp_cycle;
    done = 1'b0;
    while (!done && exp_cycle - start < 2000) begin
      exp_step();
      done = free_pages == 6'(FULL_PAGES) && idle;
      for (int e = 0; e < 8; e++)
        done &= !entry_used[e];
    end
    check(free_pages == 6'(FULL_PAGES),
          $sformatf("free_pages %0d, not %0d, after every window was answered", free_pages, FULL_PAGES));
    for (int e = 0; e < 8; e++)
      check(!entry_used[e], $sformatf("window entry %0d (window %0d) never released", e, entry_window[e]));
    check(idle, "idle low after every window was answered");
    repeat (4) exp_step();
    check(counters[0] - counter_base[0] == 32'(results_sent),
          $sformatf("WINDOWS counter %0d, %0d results sent", counters[0] - counter_base[0], results_sent));
    check(counters[1] - counter_base[1] == 32'(acks_sent),
          $sformatf("ABORTS counter %0d, %0d acknowledgments sent", counters[1] - counter_base[1], acks_sent));
    if (!aborts_since_reset)
      check(counters[2] - counter_base[2] == 32'(tracks_sent),
            $sformatf("TRACKS counter %0d, %0d tracks sent", counters[2] - counter_base[2], tracks_sent));
    check(counters[3] - counter_base[3] == 32'(page_full_closed),
          $sformatf("PAGE_FULL counter %0d, %0d windows closed with PAGE_FULL", counters[3] - counter_base[3], page_full_closed));
  endtask

  // Resets in mid-traffic, each with the shell's flush around it. A clk_eng
  // reset: the exp side raises flush_active once it sees the reset, and the
  // merger holds core_flush from its reset until its flush_ack. In the shell
  // order core_flush falls first, in the core document's order flush_active
  // does. A clk_exp reset: flush_active through the reset and the handshake,
  // core_flush from when the merger sees flush_req.
  bit     resetting = 1'b0;     // a reset step is pending or running
  bit     in_reset = 1'b0;      // from its first edge to the end of its flush
  logic [5:0][31:0] counter_base = '0;

  function automatic int drop_live();
    int lost;
    lost = 0;
    if (in_message && message_window >= 0)
      note($sformatf("the reset cuts the message of window %0d tag %0d", message_window, w_tag[message_window]));
    for (int w = 0; w < window_count; w++)
      if (w_opened[w] && !w_answered[w] && !w_lost[w]) begin
        w_lost[w] = 1'b1;
        lost++;
      end
    return lost;
  endfunction

  function automatic void flush_done();
    flush_end = exp_cycle;
    counter_base = counters;
    results_sent = 0;
    acks_sent = 0;
    tracks_sent = 0;
    page_full_closed = 0;
    aborts_since_reset = 1'b0;
    resetting = 1'b0;
    in_reset = 1'b0;
  endfunction

  task automatic do_reset(string order, int cycles, int flush_cycles);
    int lost;
    resetting = 1'b1;
    #(real'(random_below(11000)) / 1000.0);
    in_reset = 1'b1;
    if (order == "exp") begin
      rst_exp = 1'b1;
      flush_active = 1'b1;
      for (int e = 0; e < 8; e++)
        entry_used[e] = 1'b0;
      note($sformatf("rst_exp rises for %0d cycles", cycles));
      repeat (cycles) @(posedge clk_exp);
      @(negedge clk_exp);
      rst_exp = 1'b0;
      repeat (3) @(posedge clk_eng);
      @(negedge clk_eng);
      core_flush = 1'b1;
      lost = drop_live();
      abort_requests.delete();
      note($sformatf("core_flush rises, %0d windows in the engine are dropped", lost));
      repeat (flush_cycles) @(posedge clk_eng);
      check(idle, "idle low at the end of core_flush");
      @(negedge clk_eng);
      core_flush = 1'b0;
      repeat (6) @(posedge clk_exp);
      @(negedge clk_exp);
      check(free_pages == 6'(FULL_PAGES), $sformatf("free_pages %0d at the end of the flush", free_pages));
      flush_active = 1'b0;
      flush_done();
      return;
    end

    rst_eng = 1'b1;
    lost = drop_live();
    abort_requests.delete();
    in_message = 1'b0;
    note($sformatf("rst_eng rises, %0d windows in the engine are dropped (%s order, %0d cycles)", lost,
                   order, cycles));
    fork
      begin
        @(negedge clk_eng);
        core_flush = 1'b1;
      end
    join_none
    repeat (2) @(posedge clk_exp);
    @(negedge clk_exp);
    flush_active = 1'b1;
    for (int e = 0; e < 8; e++)
      entry_used[e] = 1'b0;
    repeat (cycles) @(posedge clk_eng);
    @(negedge clk_eng);
    rst_eng = 1'b0;
    if (order == "shell") begin
      repeat (flush_cycles) @(posedge clk_eng);
      check(idle, "idle low at the end of core_flush");
      @(negedge clk_eng);
      core_flush = 1'b0;
      repeat (4) @(posedge clk_exp);
      @(negedge clk_exp);
      check(free_pages == 6'(FULL_PAGES), $sformatf("free_pages %0d at the end of the flush", free_pages));
      flush_active = 1'b0;
      flush_done();
    end else begin
      repeat (flush_cycles / 2) @(posedge clk_eng);
      @(negedge clk_exp);
      check(free_pages == 6'(FULL_PAGES), $sformatf("free_pages %0d at the end of the flush", free_pages));
      flush_active = 1'b0;
      fork
        begin
          repeat (flush_cycles / 2) @(posedge clk_eng);
          check(idle, "idle low at the end of core_flush");
          @(negedge clk_eng);
          core_flush = 1'b0;
        end
      join_none
      flush_done();
    end
  endtask

  // rst_eng alone on an idle engine, without a flush. In the first cycle
  // after it an abort for a tag the engine does not hold arrives, and the
  // next open goes out as soon as the event FIFO shows room.
  task automatic bare_reset(int cycles, int tag);
    resetting = 1'b1;
    #(real'(random_below(11000)) / 1000.0);
    in_reset = 1'b1;
    rst_eng = 1'b1;
    note($sformatf("rst_eng rises alone for %0d cycles", cycles));
    repeat (cycles) @(posedge clk_eng);
    @(negedge clk_eng);
    rst_eng = 1'b0;
    if (abort_room) begin
      abort_valid = 1'b1;
      abort_tag = 7'(tag);
      aborts_sent++;
      aborts_unheld++;
      note($sformatf("abort for tag %0d in the first cycle after rst_eng", tag));
    end else
      note("abort_room low in the first cycle after rst_eng");
    @(negedge clk_exp);
    flush_done();
    counter_base = '0;
  endtask

  // BUSY over a number of clk_eng cycles. While a closed window waits in the
  // engine for its answer every cycle counts. With no window left and no
  // traffic BUSY holds still. Both end on a clk_exp falling edge, because the
  // steps that follow expect to start there.
  task automatic busy_moving(int cycles);
    logic [31:0] first;
    int waiting;
    waiting = 0;
    for (int w = 0; w < window_count; w++)
      if (w_closed[w] && !w_answered[w] && !w_lost[w] && eng_cycle - w_close_at[w] > 300)
        waiting++;
    check(waiting > 0, "no window waits in the engine more than 300 cycles after its close");
    @(negedge clk_eng);
    first = counters[5];
    repeat (cycles) @(negedge clk_eng);
    check(counters[5] - first == 32'(cycles),
          $sformatf("BUSY rose by %0d in %0d cycles with %0d windows waiting", counters[5] - first, cycles, waiting));
    exp_step();
  endtask

  task automatic busy_still(int cycles);
    logic [31:0] first;
    while (core_flush || flush_active || rst_eng || rst_exp)
      exp_step();
    repeat (20) @(negedge clk_eng);
    for (int w = 0; w < window_count; w++)
      check(!(w_opened[w] && !w_answered[w] && !w_lost[w]),
            $sformatf("window %0d tag %0d still in the engine", w, w_tag[w]));
    check(idle, "idle low with no window in the engine");
    first = counters[5];
    repeat (cycles) @(negedge clk_eng);
    check(counters[5] == first,
          $sformatf("BUSY %0d, then %0d after %0d cycles with no window in the engine", first, counters[5], cycles));
    exp_step();
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin : main
    string path, folder;
    int seed;
    bit after_reset, flush_seen;
    AbortRequest request;
    real header_sum, last_sum;
    int measured, header_max;
    longint first_answer = -1, last_answer = -1;

    $timeformat(-9, 0, "", 0);
    if (!$value$plusargs("case=%s", case_name))
      case_name = "rated_single";
    if (!$value$plusargs("cases=%s", folder))
      folder = ".";
    if ($value$plusargs("seed=%d", seed))
      random_state ^= $unsigned(seed) * 32'h9E37_79B9;
    load_case({folder, "/", case_name, ".txt"});
    note($sformatf("%0d windows, %0d steps, msg_ready high %0d%% of cycles", window_count, ops.size(),
                   ready_percent));

    scramble();
    repeat (6) @(posedge clk_eng);
    @(negedge clk_exp);
    rst_exp = 1'b0;
    @(negedge clk_eng);
    rst_eng = 1'b0;
    repeat (4) exp_step();

    after_reset = 1'b0;
    flush_seen = 1'b0;
    for (int i = 0; i < ops.size(); i++) begin
      Op op;
      op = ops[i];
      // the first open after a flush goes out as early as the engine allows
      if (in_reset)
        flush_seen = 1'b1;
      else if (flush_seen) begin
        flush_seen = 1'b0;
        after_reset = 1'b1;
      end
      if (op.kind == "open") begin
        do_open(op.field[0], after_reset);
        after_reset = 1'b0;
      end else if (op.kind == "cycle") begin
        int closing;
        closing = -1;
        if (i + 1 < ops.size() && ops[i + 1].kind == "close" && ops[i + 1].field[1] != 0) begin
          closing = ops[i + 1].field[0];
          i++;
        end
        do_cycle(op, closing);
      end else if (op.kind == "close") begin
        if (in_reset || !w_lost[op.field[0]]) begin
          wait_room();
          if (!in_reset && !w_lost[op.field[0]])
            mark_close(op.field[0]);
          exp_step();
        end
      end else if (op.kind == "gap") begin
        repeat (op.field[0]) exp_step();
      end else if (op.kind == "wait_answer") begin
        wait_answer(op.field[0]);
      end else if (op.kind == "wait_idle") begin
        while (resetting)
          exp_step();
        wait_idle();
      end else if (op.kind == "wait_reset") begin
        while (resetting) begin
          @(negedge clk_exp);
          if (in_reset)
            flush_seen = 1'b1;
        end
        scramble();
      end else if (op.kind == "busy_moving") begin
        busy_moving(op.field[0]);
      end else if (op.kind == "busy_still") begin
        busy_still(op.field[0]);
      end else if (op.kind == "hold") begin
        w_hold[op.field[0]] = op.field[1];
      end else if (op.kind == "abort" || op.kind == "abort_tag") begin
        request = new;
        request.trigger = op.kind == "abort" ? op.word : "now";
        request.window = op.kind == "abort" ? op.field[0] : -1;
        request.tag = op.kind == "abort" ? w_tag[op.field[0]] : op.field[0];
        request.delay = op.field[1];
        request.base = eng_cycle;
        abort_requests.push_back(request);
      end else if (op.kind == "reset") begin
        // the reset starts after a delay while the steps after it go on
        resetting = 1'b1;
        fork
          automatic string order = op.word;
          automatic int cycles = op.field[0], flush_cycles = op.field[1], delay = op.field[2];
          begin
            // a negative delay waits for a message to be under way
            if (delay < 0)
              while (!in_message)
                @(negedge clk_exp);
            repeat (delay < 0 ? 1 + random_below(4) : delay) @(negedge clk_exp);
            if (order == "bare")
              bare_reset(cycles, flush_cycles);
            else
              do_reset(order, cycles, flush_cycles);
          end
        join_none
      end else
        check(1'b0, $sformatf("unknown step %s", op.kind));
    end
    wait_idle();

    // Cycles from close to answer, against the specification's budget
    header_sum = 0.0;
    last_sum = 0.0;
    measured = 0;
    header_max = 0;
    for (int w = 0; w < window_count; w++)
      if (w_answered[w] && !w_acked[w] && w_offer[w] >= 0 && w_close_at[w] >= 0) begin
        header_sum += real'(w_offer[w] - w_close_at[w]);
        last_sum += real'(w_last[w] - w_close_at[w]);
        if (first_answer < 0 || w_last[w] < first_answer)
          first_answer = w_last[w];
        if (w_last[w] > last_answer)
          last_answer = w_last[w];
        if (w_offer[w] - w_close_at[w] > header_max)
          header_max = int'(w_offer[w] - w_close_at[w]);
        measured++;
      end
    if (measured > 0)
      note($sformatf("cycles from close to header: mean %0.1f, max %0d; to last word: mean %0.1f (%0d results)",
                     header_sum / measured, header_max, last_sum / measured, measured));
    if (measured > 1)
      note($sformatf("results every %0.1f cycles from the first to the last", real'(last_answer - first_answer) /
                     real'(measured - 1)));
    if (measure) begin
      check(measured > 0, "no window measured");
      if (measured > 0) begin
        note($sformatf("budget %0d cycles, target %0d", BUDGET_CYCLES, TARGET_CYCLES));
        check(header_sum / measured <= real'(BUDGET_CYCLES),
              $sformatf("mean %0.1f cycles from close to answer, budget %0d", header_sum / measured,
                        BUDGET_CYCLES));
      end
    end
    if (page_full_timed > 0)
      note($sformatf("%0d windows ran out of pages in the engine", page_full_timed));
    if (room_in_reset > 0)
      note($sformatf("abort_room high in %0d cycles of rst_eng", room_in_reset));
    if (aborts_sent > 0)
      note($sformatf("aborts: %0d sent, %0d for tags no window holds, %0d acknowledged, %0d ignored, free outcome %0d acknowledged and %0d results",
                     aborts_sent, aborts_unheld, outcome_ack, outcome_result, outcome_either_ack,
                     outcome_either_result));

    note($sformatf("%0d checks, %0d failures", checks, failures));
    if (failures == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  // A case that hangs fails
  initial begin : watchdog
    #50ms;
    check(1'b0, "time limit of 50 ms reached");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

`default_nettype wire
