// Record merger. Every T0 event becomes an entry in a table indexed by tag,
// and entries leave as records in tag order. Results from the core are
// received into a store slot and accepted at their last word if the deadline
// rule still holds with their full size. A virtual line counter follows the
// output lanes, and the slack of the oldest waiting entry is kept
// incrementally: the head expires, and its window is aborted, when the slack
// falls below EXPIRE_AHEAD. Flushes, clock loss and the merger's own reset
// complete every entry and hand the tag ring back over the flush handshake.

`default_nettype none

module record_merger
  import ocote_pkg::*;
#(
  parameter int Z_SHIFT = 16
) (
  input  wire logic        clk_eng,
  input  wire logic        rst_eng,

  // X3 read side
  input  wire logic        t0evt_valid,
  input  wire logic [44:0] t0evt_data,
  output logic             t0evt_ready,

  // X4 write side
  output logic             retire_valid,
  output logic [6:0]       retire_tag,
  input  wire logic        retire_ready,

  // record bus and aborts
  input  wire logic        rb_valid,
  input  wire logic [31:0] rb_data,
  input  wire logic        rb_last,
  output logic             rb_ready,
  output logic             ab_valid,
  output logic [6:0]       ab_tag,
  input  wire logic        ab_ready,
  output logic             core_flush,
  input  wire logic        core_idle,
  input  wire logic [2:0]  track_words,

  // flush handshake, timing-clock loss
  input  wire logic        flush_req,        // clk_exp level
  output logic             flush_ack,
  output logic [15:0]      resume_sequence,
  input  wire logic        tclk_lost,

  // X10 write side
  output logic             rec_valid,
  output logic [31:0]      rec_data,
  output logic             rec_first,
  output logic             rec_last,
  input  wire logic        rec_ready,

  // registers
  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic [31:0]      csr_rdata,
  output logic             csr_error
);

  localparam int EXPIRE_AHEAD = 8;
  localparam int COST_EMPTY   = 9;   // line cycles of a record without tracks
  localparam int FLUSH_DWELL  = 16;  // retires written before the flush have crossed X4
  localparam int RESUME_LEAD  = 4;   // resume_sequence settles in clk_exp before flush_ack

  // line cycles of a record: ceil(9/5 * (words + 2)), words = 3 + tracks * TW
  typedef logic [16:0][7:0] cost_table_t;
  function automatic cost_table_t make_costs(input int words_per_track);
    cost_table_t table_out;
    for (int n = 0; n <= 16; n++)
      table_out[n] = 8'((9 * (5 + n * words_per_track) + 4) / 5);
    return table_out;
  endfunction
  localparam cost_table_t COST_A = make_costs(TRACK_WORDS_A);
  localparam cost_table_t COST_B = make_costs(TRACK_WORDS_B);

  logic four_words;
  assign four_words = track_words == 3'(TRACK_WORDS_A);

  function automatic logic [7:0] cost_of(input logic [4:0] tracks, input logic four);
    return four ? COST_A[tracks] : COST_B[tracks];
  endfunction

  //--------------------------------------------------------------------------
  // registers

  logic [11:0] deadline_cycles;
  logic [15:0] pt_threshold, z_window;
  logic [4:0]  pass_threshold;
  logic [31:0] status;
  logic        count_record, count_timeout, count_late, count_overflow;
  logic        count_store_full, count_abort_dropped, count_protocol_error;

  merger_regs regs (
    .clk_eng, .rst_eng,
    .csr_valid, .csr_write, .csr_addr, .csr_wdata, .csr_ready, .csr_rdata, .csr_error,
    .deadline_cycles, .pt_threshold, .z_window, .pass_threshold,
    .status,
    .count_record, .count_timeout, .count_late, .count_overflow,
    .count_store_full, .count_abort_dropped, .count_protocol_error
  );

  //--------------------------------------------------------------------------
  // flush handshake and modes

  typedef enum logic [2:0] { M_RUN, M_FLUSH, M_ACK, M_LOST, M_WAIT } mode_t;

  logic        req;
  mode_t       mode;
  logic        fresh;          // reset since the last flush_ack, T0 events dropped
  logic        saw_low;
  logic [4:0]  dwell;
  logic        flushing;
  logic        flag_loss;      // records started now carry CLOCK_LOSS
  logic        flag_resync;    // or RESYNC
  logic        flush_done;
  logic [2:0]  resume_age;     // cycles of flush_done with resume_sequence loaded

  // resume_sequence has no reset. A reset while flush_ack is high would
  // otherwise change the word in the same cycle as flush_ack falls, and the
  // exp side could take it half changed.
  initial resume_sequence = '0;

  sync_bits #(.WIDTH(1), .STAGES(2)) req_sync (
    .clk (clk_eng),
    .d   (flush_req),
    .q   (req)
  );

  assign flushing   = mode == M_FLUSH || mode == M_LOST || mode == M_WAIT;
  assign core_flush = flushing;

  //--------------------------------------------------------------------------
  // state

  logic [7:0]   ret, left, head, tail;     // tag plus wrap bit
  logic         order_valid;
  logic [15:0]  head_seq;
  logic [15:0]  next_seq;
  logic         next_ok;

  // Per-tag state in LUT RAM, written once per cycle. Entries are set up
  // when their T0 event arrives, so nothing needs clearing.
  typedef struct packed {
    logic complete;    // record ready: result, rejection or no window
    logic has_res;     // result word written
    logic core_done;   // the core has answered, or has no window
  } tag_state_t;

  tag_state_t   tag_state [128];
  tag_state_t   st_r, state_wdata;
  logic         ret_done;
  logic         state_we;
  logic [6:0]   state_waddr;

  logic signed [15:0] slack;
  logic [15:0]  line_down;   // line cycles still needed after this one
  logic         line_idle;   // no line cycles needed in this one
  logic [7:0]   line_add;    // a started record's cost, added a cycle late
  logic [12:0]  since;
  logic [15:0]  tail_seq;

  logic         hr_valid;    // head register loaded, slack current
  logic         hr_read;     // event word read for the head returns this cycle
  logic         hr_cap;      // its gap is registered and goes into the slack now
  logic [15:0]  hr_gap_less;  // arrival gap less one
  logic [17:0]  hr_t0;
  logic [3:0]   hr_flags;
  logic         fetching;    // result word of the head is being read
  logic         fetched;     // and is registered in res_word this cycle
  logic [35:0]  res_word;
  tag_state_t   h_state;     // tag state of the head, registered
  logic         h_stale, ret_stale;

  logic [15:0]  slot_busy;

  // abort queue
  logic [6:0]   ab_queue [4];
  logic [1:0]   ab_rd;
  logic [2:0]   ab_count;

  //--------------------------------------------------------------------------
  // tag table: event word at {0, tag}, result word at {1, tag}

  logic        table_we, table_re;
  logic [7:0]  table_waddr, table_raddr;
  logic [35:0] table_wdata, table_rdata;

  // A word is never read in the cycle it is written, so the RAM needs no
  // read-during-write logic. Without the attribute Yosys adds a bypass of
  // about a hundred LUTs and eighty flip-flops around each block.
  (* no_rw_check *)
  logic [35:0] tag_table [256];

  always_ff @(posedge clk_eng) begin
    if (table_we)
      tag_table[table_waddr] <= table_wdata;
    if (table_re)
      table_rdata <= tag_table[table_raddr];
  end

  // event word fields
  logic [12:0] rd_gap;
  logic [3:0]  rd_flags;
  logic [17:0] rd_t0;
  assign {rd_gap, rd_flags, rd_t0} = table_rdata[34:0];

  // result word fields
  logic        res_store;
  logic [3:0]  res_slot;
  logic [3:0]  res_status;   // COLLECT_LIMIT, SHARED, TRACK_LIMIT, PAGE_FULL
  logic [4:0]  res_count;
  logic        res_decision;
  logic [4:0]  res_pass_count;
  logic [15:0] res_mask;
  assign {res_store, res_slot, res_status, res_count, res_decision, res_pass_count, res_mask} = res_word;

  //--------------------------------------------------------------------------
  // record store: 16 slots of 64 words

  logic        store_we, store_re;
  logic [9:0]  store_waddr, store_raddr;
  logic [31:0] store_rdata;

  // A slot is written only while its record is not being read
  (* no_rw_check *)
  logic [31:0] store [1024];

  always_ff @(posedge clk_eng) begin
    if (store_we)
      store[store_waddr] <= rb_data;
    if (store_re)
      store_rdata <= store[store_raddr];
  end

  //--------------------------------------------------------------------------
  // T0 event intake

  t0_event_t ev;
  logic      ev_take, ev_ok, arr, empty;
  logic [6:0] t;
  logic [7:0] tail_now, head_now;

  assign ev          = t0_event_t'(t0evt_data);
  assign t0evt_ready = !rst_eng;
  assign ev_take     = t0evt_valid && t0evt_ready;

  // The tag and the free ring place gate the event. A wrong sequence number
  // is only counted, to keep the 16-bit compare out of the intake path.
  logic ev_seq_wrong;
  // The ring never holds more than 128 entries, so it is full exactly when
  // tail and ret differ only in the wrap bit.
  assign ev_ok        = !order_valid || (ev.tag == tail[6:0] && tail != {!ret[7], ret[6:0]});
  assign ev_seq_wrong = order_valid && ev.sequence_number != tail_seq;

  assign arr      = ev_take && !fresh && ev_ok;
  assign t        = ev.tag;
  // a first event after a reset or flush sets the ring position
  assign head_now = order_valid ? head : {1'b0, ev.tag};
  assign tail_now = order_valid ? tail : {1'b0, ev.tag};
  assign empty    = head_now == tail_now;

  //--------------------------------------------------------------------------
  // record-bus intake

  typedef enum logic [2:0] { R_IDLE, R_HDR, R_TRACKS, R_DROP, R_LATE, R_FINISH } rstate_t;

  rstate_t     r_st;
  logic [7:0]  r_need;       // slack needed to accept: cost - 1
  logic        r_live;       // its entry still waits in the queue
  logic [6:0]  r_tag;
  logic [4:0]  r_count;
  logic [3:0]  r_status;
  logic        r_aborted;
  logic        r_store;
  logic [3:0]  r_slot;
  logic [6:0]  r_word;
  logic [1:0]  r_track_word;
  logic [4:0]  r_pass_index;
  logic [4:0]  r_pass_count;
  logic [15:0] r_mask;
  logic        r_error;

  logic        pass_valid, pass, decision_busy;
  logic        track_in;
  logic        free_slot_found;
  logic [3:0]  free_slot;

  assign rb_ready = !rst_eng && (flushing || r_st == R_IDLE || r_st == R_TRACKS || r_st == R_DROP);
  assign track_in = !flushing && r_st == R_TRACKS && rb_valid;

  always_comb begin
    free_slot_found = 1'b0;
    free_slot = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        free_slot_found = 1'b1;
        free_slot = 4'(i);
      end
    end
  end

  merger_decision #(.Z_SHIFT(Z_SHIFT)) decision (
    .clk_eng, .rst_eng,
    .four_words,
    .pt_threshold,
    .z_window,
    .track_valid (track_in),
    .track_word  (r_track_word),
    .track_data  (rb_data),
    .pass_valid,
    .pass,
    .busy        (decision_busy)
  );

  assign store_we    = track_in && r_store && !r_word[6];
  assign store_waddr = {r_slot, r_word[5:0]};

  //--------------------------------------------------------------------------
  // finish: one comparison

  logic        fin, late_pre, accept, reject, late;
  logic        hdr_late, hdr_keep;
  logic        r_cost_ok;
  logic [7:0]  table_cost;

  // One cost table serves the record start, in the cycle its result word
  // is registered, and the intake in every other cycle. The intake takes
  // its cost at the header, or a cycle later when the two meet.
  assign table_cost = cost_of(fetched ? res_count : r_count, four_words);
  assign hdr_keep   = r_count != 5'd0 && free_slot_found;

  // r_live: the entry of the result being received has not started yet
  assign fin      = !flushing && r_st == R_FINISH && !decision_busy && !pass_valid
                    && !ev_take && (hr_valid || !r_live) && r_cost_ok;
  // only this result's own acceptance marks its entry complete
  assign late_pre = !r_live;
  // Ring position of the result's tag: in [ret, tail) it has an entry, and
  // below head that entry has already started or expired.
  logic [6:0] r_offset;
  logic [7:0] ring_used, ring_started;
  logic       r_in_ring;

  assign r_offset     = r_tag - ret[6:0];
  assign ring_used    = tail - ret;
  assign ring_started = head - ret;
  assign r_in_ring    = {1'b0, r_offset} < ring_used;

  // at the header: the entry has already started or expired
  assign hdr_late = {1'b0, r_offset} < ring_started || st_r.complete;
  // keep the expiry margin after counting the full size
  assign accept   = fin && !late_pre && slack >= $signed({8'b0, r_need});

  //--------------------------------------------------------------------------
  // head stage

  logic [6:0]  h;
  logic        emitter_idle, slot_done;
  logic [3:0]  slot_freed;
  logic        can_head, start, expire, fetch_issue;
  logic        h_complete, h_has_res, h_no_window;
  logic [4:0]  start_tracks;
  logic [7:0]  start_cost;
  logic [15:0] start_flags;
  logic        record_left;

  assign h           = head[6:0];
  assign h_complete  = h_state.complete;
  wire unused_head_state = h_state.core_done;
  assign h_has_res   = h_state.has_res;
  assign h_no_window = hr_flags[T0EVT_OVERFLOW] || hr_flags[T0EVT_ENG_RESET];
  assign can_head    = order_valid && emitter_idle && hr_valid && head != tail && !h_stale;

  always_comb begin
    start       = 1'b0;
    expire      = 1'b0;
    fetch_issue = 1'b0;
    if (can_head) begin
      if (h_complete) begin
        if (h_has_res && !fetched)
          fetch_issue = !fetching;
        else
          start = 1'b1;
      end else if (flushing) begin
        start = 1'b1;
      end else if (slack < 16'(EXPIRE_AHEAD)) begin
        // an accepted result keeps the margin, so it never meets its own expiry
        start  = 1'b1;
        expire = 1'b1;
      end
    end
  end

  // A result rejected in the cycle its entry expires is written as a
  // rejection; that state is never read, because the entry has left the
  // queue and is set up again by the tag's next T0 event.
  assign late   = fin && late_pre;
  assign reject = fin && !late && !accept;

  always_comb begin
    start_tracks = (h_complete && h_has_res && res_store) ? res_count : 5'd0;
    start_cost   = (h_complete && h_has_res && res_store) ? table_cost : 8'(COST_EMPTY);

    start_flags = '0;
    start_flags[FLAG_TIMEOUT]       = expire || (h_complete && !h_has_res && !h_no_window);
    start_flags[FLAG_OVERFLOW]      = hr_flags[T0EVT_OVERFLOW];
    start_flags[FLAG_RESYNC]        = hr_flags[T0EVT_RESYNC] || (flushing && flag_resync);
    start_flags[FLAG_T0_LOST]       = hr_flags[T0EVT_T0_LOST];
    start_flags[FLAG_ENG_RESET]     = hr_flags[T0EVT_ENG_RESET];
    start_flags[FLAG_CLOCK_LOSS]    = flushing && flag_loss;
    if (h_complete && h_has_res) begin
      start_flags[FLAG_PAGE_FULL]     = res_status[0];
      start_flags[FLAG_TRACK_LIMIT]   = res_status[1];
      start_flags[FLAG_SHARED]        = res_status[2];
      start_flags[FLAG_COLLECT_LIMIT] = res_status[3];
      start_flags[FLAG_STORE_FULL]    = !res_store && res_count != 5'd0;
    end
  end

  merger_emitter emitter (
    .clk_eng, .rst_eng,
    .start           (start),
    .sequence_number (head_seq),
    .flags           (start_flags),
    .t0              (hr_t0),
    .track_count     (start_tracks),
    .pass_count      ((h_complete && h_has_res) ? res_pass_count : 5'd0),
    .decision        (h_complete && h_has_res && res_decision),
    .variant         (!four_words),
    .slot            (res_slot),
    .pass_mask       (res_mask),
    .track_words,
    .idle            (emitter_idle),
    .slot_done,
    .slot_freed,
    .store_re,
    .store_raddr,
    .store_rdata,
    .rec_valid, .rec_data, .rec_first, .rec_last, .rec_ready,
    .record_left
  );

  //--------------------------------------------------------------------------
  // head register reload, table read port

  logic [7:0] head_next, tail_next;
  logic       load_direct, hr_issue;

  assign head_next   = start ? head + 8'd1 : head_now;
  assign tail_next   = arr ? tail_now + 8'd1 : tail_now;
  assign load_direct = arr && empty;
  // the next head's event word was written in an earlier cycle
  assign hr_issue    = order_valid
                       && ((start && head + 8'd1 != tail)
                           || (!hr_valid && !hr_read && !hr_cap && !start && head != tail
                               && !load_direct));

  // The read port runs every cycle; each reader takes the word in the cycle
  // after its address. An enabled read costs a fabric register in front of
  // the timing-critical head logic.
  assign table_re    = 1'b1;
  assign table_raddr = hr_issue ? {1'b0, start ? h + 7'd1 : h} : {1'b1, h};

  //--------------------------------------------------------------------------
  // slack and line

  logic [15:0]        line_next;
  // Only 16 bits are kept: while no entry waits the slack may drift and
  // wrap, and the next arrival into the empty queue sets it exactly.
  logic [15:0]        slack_next;
  logic [7:0]         r_cost_extra;
  logic signed [12:0] deadline_base;

  // The line count is kept one cycle ahead, as line_down and line_idle, so
  // that the direct slack load takes one adder after the registers.
  assign line_next = line_down + {8'b0, line_add};

  // The slack of the oldest waiting entry. T0 events, accepted results and
  // an idle line take it down, and the next head's arrival gap puts it up.
  // While no entry waits it is not used and may drift. T0 events and
  // acceptances never meet, and the acceptance only picks the last sum.
  logic [15:0]        slack_gap;

  // slack + gap - idle in one carry chain, with the gap less one and the
  // idle cycle as the carry in
  always_comb begin
    slack_gap  = slack + (hr_cap ? hr_gap_less : 16'hFFFF) + 16'(!line_idle);
    if (load_direct)
      slack_next = 16'(deadline_base) - line_next;
    else if (arr && !empty)
      slack_next = slack_gap - 16'(COST_EMPTY);
    else if (accept)
      slack_next = slack_gap - {8'b0, r_cost_extra};
    else
      slack_next = slack_gap;
  end

  //--------------------------------------------------------------------------
  // flush completion

  assign flush_done = mode == M_FLUSH && req && head == tail && left == head && emitter_idle
                      && !rec_valid && core_idle && dwell == 5'(FLUSH_DWELL);

  //--------------------------------------------------------------------------
  // retire

  logic abort_pending;
  assign abort_pending = ab_count != 3'd0 && ab_queue[ab_rd] == ret[6:0];
  assign retire_valid  = mode == M_RUN && order_valid && ret != left && ret_done && !ret_stale
                         && !abort_pending;
  assign retire_tag    = ret[6:0];

  //--------------------------------------------------------------------------
  // aborts

  assign ab_valid = ab_count != 3'd0;
  assign ab_tag   = ab_queue[ab_rd];

  //--------------------------------------------------------------------------
  // table write port: T0 events first, results wait a cycle

  always_comb begin
    table_we    = 1'b0;
    table_waddr = '0;
    table_wdata = '0;
    if (arr) begin
      table_we    = 1'b1;
      table_waddr = {1'b0, t};
      table_wdata = {1'b0, since, ev.flags, ev.t0};
    end else if (accept) begin
      table_we    = 1'b1;
      table_waddr = {1'b1, r_tag};
      table_wdata = {r_store, r_slot,
                     r_status, r_count,
                     r_pass_count >= pass_threshold, r_pass_count,
                     r_mask};
    end
  end

  //--------------------------------------------------------------------------
  // per-tag state write port: T0 events first, the intake waits a cycle

  logic hdr_classify, late_write;

  // Intake writes wait while a T0 event is offered, taken or not, which
  // keeps the event check off their path.
  assign hdr_classify = r_st == R_HDR && !ev_take && order_valid && r_in_ring;
  assign late_write   = r_st == R_LATE && !ev_take;

  always_comb begin
    state_we    = 1'b0;
    state_waddr = r_tag;
    state_wdata = st_r;
    if (arr) begin
      state_we    = 1'b1;
      state_waddr = t;
      state_wdata.complete  = ev.flags[T0EVT_OVERFLOW] || ev.flags[T0EVT_ENG_RESET];
      state_wdata.has_res   = 1'b0;
      state_wdata.core_done = ev.flags[T0EVT_OVERFLOW] || ev.flags[T0EVT_ENG_RESET];
    end else if (fin) begin
      state_we = 1'b1;
      state_wdata.core_done = 1'b1;
      if (!late) begin
        state_wdata.complete = 1'b1;
        state_wdata.has_res  = accept;
      end
    end else if (late_write
                 || (hdr_classify && (r_aborted || st_r.core_done || hdr_late)
                     && (r_count == 5'd0 || r_aborted || r_error))) begin
      state_we = 1'b1;
      state_wdata.core_done = 1'b1;
    end
  end

  always_ff @(posedge clk_eng)
    if (state_we)
      tag_state[state_waddr] <= state_wdata;

  // The EBR output goes through a fabric register before the start decision,
  // because its clock-to-output leaves too little of the cycle.
  always_ff @(posedge clk_eng) begin
    res_word      <= table_rdata;
    deadline_base <= $signed({1'b0, deadline_cycles}) - 13'(COST_EMPTY + 1);
  end

  // One read port of the tag state serves three registered copies: the
  // state of the result's tag, read as its header is taken, the state of
  // the head and that of the next tag to retire. Each copy follows the
  // writes to its own tag, so it is read again only after its tag moves.
  // The head's copy is read within two cycles of a start, before the next
  // head can start, and a retire waits for its copy.
  logic       hdr_take, read_st, read_h, read_ret;
  logic       ret_moves;
  logic [6:0] state_raddr, r_tag_next;
  tag_state_t state_rdata;

  assign hdr_take    = r_st == R_IDLE && rb_valid && !flushing;
  assign r_tag_next  = hdr_take ? rb_data[31:25] : r_tag;
  // the read port does not wait for the flush state, the copy is only used
  // after a header has been taken
  assign read_st     = r_st == R_IDLE && rb_valid;
  assign read_h      = !read_st && (h_stale || !ret_stale);
  assign read_ret    = !read_st && !h_stale && ret_stale;
  assign state_raddr = read_st ? rb_data[31:25] : (read_h ? head_now[6:0] : ret[6:0]);
  assign state_rdata = tag_state[state_raddr];
  assign ret_moves   = (retire_valid && retire_ready) || (arr && !order_valid);

  always_ff @(posedge clk_eng) begin
    if (state_we && state_waddr == r_tag_next)
      st_r <= state_wdata;
    else if (read_st)
      st_r <= state_rdata;

    if (state_we && state_waddr == head_now[6:0])
      h_state <= state_wdata;
    else if (read_h)
      h_state <= state_rdata;

    if (state_we && state_waddr == ret[6:0])
      ret_done <= state_wdata.core_done;
    else if (read_ret)
      ret_done <= state_rdata.core_done;

    if (rst_eng || start)
      h_stale <= 1'b1;
    else if (read_h || (state_we && state_waddr == head_now[6:0]))
      h_stale <= 1'b0;

    if (rst_eng || ret_moves)
      ret_stale <= 1'b1;
    else if (read_ret || (state_we && state_waddr == ret[6:0]))
      ret_stale <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // sequential state

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      mode            <= M_WAIT;
      fresh           <= 1'b1;
      saw_low         <= 1'b0;
      dwell           <= '0;
      flush_ack       <= 1'b0;
      resume_age      <= '0;
      flag_loss       <= 1'b0;
      flag_resync     <= 1'b0;
      order_valid     <= 1'b0;
      next_ok         <= 1'b0;
      next_seq        <= '0;
      head_seq        <= '0;
      ret             <= '0;
      left            <= '0;
      head            <= '0;
      tail            <= '0;
      tail_seq        <= '0;
      slack           <= '0;
      line_down       <= '0;
      line_idle       <= 1'b1;
      line_add        <= '0;
      since           <= '1;
      hr_valid        <= 1'b0;
      hr_read         <= 1'b0;
      hr_cap          <= 1'b0;
      fetching        <= 1'b0;
      fetched         <= 1'b0;
      slot_busy       <= '0;
      ab_rd           <= '0;
      ab_count        <= '0;
      r_st            <= R_IDLE;
      r_cost_ok       <= 1'b1;
      r_store         <= 1'b0;
      r_live          <= 1'b0;
    end else begin

      // modes
      case (mode)
        M_RUN: begin
          dwell <= '0;
          if (tclk_lost) begin
            mode      <= M_LOST;
            saw_low   <= 1'b0;
            flag_loss <= 1'b1;
          end else if (req) begin
            mode        <= M_FLUSH;
            flag_resync <= 1'b1;
          end
        end
        M_FLUSH: begin
          if (dwell != 5'(FLUSH_DWELL))
            dwell <= dwell + 5'd1;
          if (tclk_lost) begin
            mode      <= M_LOST;
            saw_low   <= 1'b0;
            flag_loss <= 1'b1;
          end
        end
        M_ACK: begin
          if (tclk_lost) begin
            mode      <= M_LOST;
            saw_low   <= 1'b0;
            flag_loss <= 1'b1;
            flush_ack <= 1'b0;
          end else if (!req) begin
            mode      <= M_RUN;
            flush_ack <= 1'b0;
          end
        end
        M_LOST: begin
          if (!req)
            saw_low <= 1'b1;
          if (!tclk_lost && saw_low) begin
            mode  <= req ? M_FLUSH : M_WAIT;
            dwell <= '0;
          end
        end
        default: begin
          dwell <= '0;
          if (tclk_lost) begin
            mode      <= M_LOST;
            saw_low   <= 1'b0;
            flag_loss <= 1'b1;
          end else if (req) begin
            mode <= M_FLUSH;
          end
        end
      endcase

      // T0 events
      if (arr) begin
        tail_seq <= ev.sequence_number + 16'd1;
        if (!ev.flags[T0EVT_ENG_RESET]) begin
          next_seq <= ev.sequence_number + 16'd1;
          next_ok  <= 1'b1;
        end
        if (!order_valid) begin
          order_valid <= 1'b1;
          ret         <= tail_now;
          left        <= tail_now;
          head_seq    <= ev.sequence_number;
        end
      end
      if (order_valid || arr) begin
        head <= head_next;
        tail <= tail_next;
      end
      since <= arr ? 13'd1 : (since == '1 ? since : since + 13'd1);
      if (load_direct) begin
        hr_valid <= 1'b1;
        hr_t0    <= ev.t0;
        hr_flags <= ev.flags;
      end

      // head register, two cycles from the read to a current slack
      hr_read  <= hr_issue;
      hr_cap   <= hr_read;
      fetching <= fetch_issue;
      fetched  <= fetching;
      if (hr_read) begin
        hr_gap_less <= {3'b0, rd_gap} - 16'd1;
        hr_t0    <= rd_t0;
        hr_flags <= rd_flags;
      end
      if (hr_cap)
        hr_valid <= 1'b1;
      if (start) begin
        hr_valid <= 1'b0;
        head_seq <= head_seq + 16'd1;
      end

      line_idle <= line_next == 16'd0;
      line_down <= (line_next == 16'd0) ? 16'd0 : line_next - 16'd1;
      line_add <= start ? start_cost : 8'd0;
      slack    <= slack_next;

      // record-bus intake
      if (pass_valid) begin
        r_mask[r_pass_index[3:0]] <= pass;
        r_pass_index <= r_pass_index + 5'd1;
        if (pass)
          r_pass_count <= r_pass_count + 5'd1;
      end

      case (r_st)
        R_IDLE: begin
          if (rb_valid && !flushing) begin
            r_tag        <= rb_data[31:25];
            r_status     <= {rb_data[17 + STATUS_COLLECT_LIMIT], rb_data[17 + STATUS_SHARED],
                             rb_data[17 + STATUS_TRACK_LIMIT], rb_data[17 + STATUS_PAGE_FULL]};
            r_aborted    <= rb_data[17 + STATUS_ABORTED];
            r_count      <= rb_data[16:12];
            r_error      <= rb_last != (rb_data[16:12] == 5'd0 || rb_data[17 + STATUS_ABORTED]);
            r_word       <= '0;
            r_track_word <= '0;
            r_pass_index <= '0;
            r_pass_count <= '0;
            r_mask       <= '0;
            r_st         <= R_HDR;
          end
        end
        R_HDR: begin
          // a result waits until its T0 event has arrived
          if (hdr_classify) begin
            if (r_aborted || st_r.core_done || hdr_late) begin
              r_st <= (!r_aborted && r_count != 5'd0 && !r_error) ? R_DROP : R_IDLE;
            end else begin
              r_live  <= 1'b1;
              r_store <= r_count != 5'd0 && free_slot_found;
              r_slot  <= free_slot;
              r_cost_ok    <= !hdr_keep || !fetched;
              r_need       <= hdr_keep ? table_cost - 8'd1 : 8'(COST_EMPTY - 1);
              r_cost_extra <= hdr_keep ? table_cost - 8'(COST_EMPTY) : 8'd0;
              if (r_count != 5'd0 && free_slot_found)
                slot_busy[free_slot] <= 1'b1;
              r_st <= (r_count != 5'd0 && !r_error) ? R_TRACKS : R_FINISH;
            end
          end
        end
        R_TRACKS: begin
          if (rb_valid) begin
            r_word <= r_word + 7'd1;
            r_track_word <= (r_track_word == 2'(track_words - 3'd1)) ? 2'd0 : r_track_word + 2'd1;
            if (rb_last)
              r_st <= R_FINISH;
          end
        end
        R_DROP: begin
          if (rb_valid && rb_last)
            r_st <= R_LATE;
        end
        R_LATE: begin
          if (late_write)
            r_st <= R_IDLE;
        end
        default: begin
          if (fin) begin
            if (r_store && !accept)
              slot_busy[r_slot] <= 1'b0;
            r_store <= 1'b0;
            r_st    <= R_IDLE;
          end
        end
      endcase

      if (!r_cost_ok && !fetched && r_st != R_IDLE && r_st != R_HDR) begin
        r_cost_ok    <= 1'b1;
        r_need       <= table_cost - 8'd1;
        r_cost_extra <= table_cost - 8'(COST_EMPTY);
      end

      if (start && h == r_tag)
        r_live <= 1'b0;

      // the emitter has read the last track word of a slot
      if (slot_done)
        slot_busy[slot_freed] <= 1'b0;

      // aborts
      if (ab_valid && ab_ready) begin
        ab_rd    <= ab_rd + 2'd1;
        ab_count <= ab_count - 3'd1;
      end
      if (expire && ab_count != 3'd4) begin
        ab_queue[2'(ab_rd + 2'(ab_count))] <= h;
        ab_count <= ab_count + 3'd1 - 3'(ab_valid && ab_ready);
      end

      // records out and tags back
      if (record_left)
        left <= left + 8'd1;
      if (retire_valid && retire_ready)
        ret <= ret + 8'd1;

      // while flushing, the record bus is drained and aborts are obsolete
      if (flushing) begin
        ab_count <= '0;
        if (r_st != R_IDLE) begin
          if (r_store)
            slot_busy[r_slot] <= 1'b0;
          r_store <= 1'b0;
          r_st    <= R_IDLE;
        end
      end

      // Hand the ring back. resume_sequence crosses X9 in a plain
      // synchronizer, so it is loaded in the first cycle of flush_done and
      // flush_ack rises RESUME_LEAD cycles later, with every bit settled on
      // the exp side. Anything that ends flush_done, such as a T0 event that
      // moves next_seq, starts the count again.
      if (!flush_done)
        resume_age <= '0;
      else if (resume_age != 3'(RESUME_LEAD))
        resume_age <= resume_age + 3'd1;

      if (flush_done && resume_age == '0)
        resume_sequence <= next_ok ? next_seq : 16'd0;

      if (flush_done && resume_age == 3'(RESUME_LEAD)) begin
        flush_ack       <= 1'b1;
        mode            <= M_ACK;
        fresh           <= 1'b0;
        order_valid     <= 1'b0;
        hr_valid        <= 1'b0;
        flag_loss       <= 1'b0;
        flag_resync     <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // counters and status

  assign count_record         = start;
  assign count_timeout        = start && start_flags[FLAG_TIMEOUT];
  assign count_overflow       = start && start_flags[FLAG_OVERFLOW];
  assign count_store_full     = start && start_flags[FLAG_STORE_FULL];
  assign count_late           = late || reject || late_write
                                || (hdr_classify && !r_aborted && !st_r.core_done && hdr_late
                                    && r_count == 5'd0);
  assign count_abort_dropped  = expire && ab_count == 3'd4;
  assign count_protocol_error = (ev_take && !fresh && (!ev_ok || ev_seq_wrong))
                                || (hdr_classify
                                    && (r_error || st_r.core_done || (r_aborted && !hdr_late)));

  assign status = {slot_busy, ring_used, 2'b00, core_flush, flush_ack, fresh, mode};

endmodule

`default_nettype wire
