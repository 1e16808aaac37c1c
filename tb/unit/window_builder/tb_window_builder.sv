// Unit testbench of window_builder, one case per run (+case=NAME)

`default_nettype none

/* verilator coverage_off */

// The bench is a class, so that Verilator keeps its tasks as functions rather
// than inlining them at every call.
class tb_window_builder_bench;
  localparam logic [15:0] CONTROL              = 16'h00;
  localparam logic [15:0] T0_HOLD              = 16'h04;
  localparam logic [15:0] FUTURE_LIMIT         = 16'h08;
  localparam logic [15:0] COLLECT_LIMIT        = 16'h0C;
  localparam logic [15:0] STATUS               = 16'h10;
  localparam logic [15:0] FUTURE_LANES         = 16'h14;
  localparam logic [15:0] PEAK_COLLECTING      = 16'h18;
  localparam logic [15:0] HITS_IN              = 16'h20;
  localparam logic [15:0] HITS_MATCHED         = 16'h24;
  localparam logic [15:0] HITS_UNMATCHED       = 16'h28;
  localparam logic [15:0] HITS_LATE            = 16'h2C;
  localparam logic [15:0] TABLE_MISSES         = 16'h30;
  localparam logic [15:0] FUTURE_DROPPED       = 16'h34;
  localparam logic [15:0] IDLE_DROPPED         = 16'h38;
  localparam logic [15:0] COLLECT_LIMIT_CLOSES = 16'h3C;
  localparam logic [15:0] EVENTS_LOST          = 16'h40;

  localparam longint RANGE   = 1 << 18;
  localparam int     HISTORY = 8192;
  localparam int     MAIN = 0, GEOMETRY = 1, BASE = 2;
  localparam int     AUTO = -1;

  // Ports of the unit, copied in and out by the module on every edge
  logic              rst_exp = 1'b1;
  logic [15:0]       fifo_rd_valid = '0;
  logic [15:0][33:0] fifo_rd_data = '0;
  logic [15:0]       fifo_rd_ready;
  logic [15:0]       lane_trained = '0;
  logic [17:0]       exp_time = '0;
  logic              exp_time_valid = 1'b0;
  logic              flush_active = 1'b0;
  logic              open_valid = 1'b0;
  logic [4:0]        open_slot = '0;
  logic [6:0]        open_tag = '0;
  logic [17:0]       open_t0 = '0;
  logic              close_valid;
  logic [4:0]        close_slot;
  logic [3:0]        close_flags;
  logic [1:0]        wb_hit_valid;
  logic [1:0][13:0]  wb_hit_id;
  logic [1:0][17:0]  wb_hit_time;
  logic [1:0][23:0]  wb_hit_x;
  logic [1:0][23:0]  wb_hit_y;
  logic [1:0][1:0]   wb_hit_stereo;
  logic [1:0][31:0]  wb_hit_mask;
  logic              wb_evt_valid;
  logic              wb_evt_kind;
  logic [4:0]        wb_evt_slot;
  logic [6:0]        wb_evt_tag;
  logic [17:0]       wb_evt_t0;
  logic [3:0]        wb_evt_flags;
  logic              wb_hold = 1'b0;
  logic              csr_valid = 1'b0, csr_write = 1'b0;
  logic [15:0]       csr_addr = '0;
  logic [31:0]       csr_wdata = '0;
  logic              csr_ready, csr_error;
  logic [31:0]       csr_rdata;
  logic              geometry_csr_valid = 1'b0, geometry_csr_write = 1'b0;
  logic [15:0]       geometry_csr_addr = '0;
  logic [31:0]       geometry_csr_wdata = '0;
  logic              geometry_csr_ready, geometry_csr_error;
  logic [31:0]       geometry_csr_rdata;
  logic              base_csr_valid = 1'b0, base_csr_write = 1'b0;
  logic [15:0]       base_csr_addr = '0;
  logic [31:0]       base_csr_wdata = '0;
  logic              base_csr_ready, base_csr_error;
  logic [31:0]       base_csr_rdata;

  longint limit_ns = 2_000_000;

  // Checks
  string case_name = "";
  int    checks = 0, failures = 0;

  function void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("%0d ns tb_window_builder %s: FAIL %s", $time, case_name, what);
    end
  endfunction

  function void note(string what);
    $display("%0d ns tb_window_builder %s: %s", $time, case_name, what);
  endfunction

  // Time
  // cycle_count is the number of the cycle in progress. The driver sets the
  // inputs of that cycle on the falling edge, and the monitor reads the
  // outputs of the same cycle on the rising edge that ends it.
  longint cycle_count = 0;
  longint exp_offset = 0;
  bit     exp_frozen = 1'b0;
  longint exp_frozen_at = 0;
  bit     time_valid = 1'b0;
  longint exp_abs = 0;

  function longint exp_of(longint at);
    return exp_frozen ? exp_frozen_at : exp_offset + 8 * at;
  endfunction

  function longint cycle_of(longint abs_ns);
    longint d;
    d = abs_ns - exp_offset;
    return d <= 0 ? 0 : (d + 7) / 8;
  endfunction

  function void set_time(longint abs_ns);
    exp_offset = abs_ns - 8 * cycle_count;
  endfunction

  function longint now_abs();
    return exp_of(cycle_count);
  endfunction

  function longint sdiff(longint a, longint b);
    longint d;
    d = (a - b) % RANGE;
    if (d < 0)
      d += RANGE;
    return d >= RANGE / 2 ? d - RANGE : d;
  endfunction

  function bit in_range(longint stamp, longint t0);
    return stamp - t0 >= 0 && stamp - t0 < 200;
  endfunction

  // Waits for n rising edges and 2 ns more, so that the monitor has run
  task tick(int n = 1);
    #(8 * n + 6 - $time % 8);
  endtask

  // Histories, indexed by cycle
  longint exp_hist   [HISTORY];
  bit     expv_hist  [HISTORY];
  bit     hold_hist  [HISTORY];
  bit     flush_hist [HISTORY];
  bit     rst_hist   [HISTORY];

  function int slot_of(longint at);
    return int'(at % HISTORY);
  endfunction

  // Register mirrors
  longint reg_t0_hold = 1500, reg_future = 32, reg_collect = 10000;
  bit     reg_ingest = 1'b1;

  function void registers_to_reset();
    reg_t0_hold = 1500;
    reg_future = 32;
    reg_collect = 10000;
    reg_ingest = 1'b1;
  endfunction

  // Geometry tables as the bench expects them
  logic [50:0] table_model [4096];
  logic [17:0] base_model  [256];

  function bit table_miss(logic [31:0] hit, output logic [50:0] entry);
    logic [7:0]  row;
    logic [5:0]  tube;
    logic [11:0] base;
    int          length;
    row = hit[31:24];
    tube = hit[23:18];
    base = base_model[row][11:0];
    length = base_model[row][17:12] == 0 ? 64 : int'(base_model[row][17:12]);
    entry = '0;
    if (base == 12'hFFF || int'(tube) >= length || int'(base) + int'(tube) > 4095)
      return 1'b1;
    entry = table_model[int'(base) + int'(tube)];
    return !entry[50];
  endfunction

  function int row_length(int sector, int layer);
    logic [17:0] word;
    word = base_model[sector * 32 + layer];
    if (word[11:0] == 12'hFFF)
      return 0;
    return word[17:12] == 0 ? 64 : int'(word[17:12]);
  endfunction

  function logic [31:0] hit_word(int sector, int layer, int tube, longint stamp);
    return {3'(sector), 5'(layer), 6'(tube), 18'(stamp % RANGE)};
  endfunction

  // Lanes
  typedef struct {
    logic [33:0] word;
    longint      avail;
    longint      stamp;
    bit          trusted;
  } lane_word_t;

  lane_word_t lane_q [16][$];
  logic [15:0] trained = '0;
  bit     has_bound [16];
  longint bound [16];
  longint lane_last_stamp [16];
  longint lane_last_arrival [16];
  int     lane_delay = 150;
  bit     track_backlog = 1'b0;
  int     backlog_peak = 0;
  longint untrusted_taken = 0;
  longint words_taken = 0;
  longint count_start = 0;

  // Scoreboard of hits, by hit word
  typedef struct {
    int          lane;
    longint      stamp;
    bit          trusted;
    bit          miss;
    bit          may;
    int          force_seen;
    bit          taken;
    longint      taken_cycle;
    int          seen;
    longint      beat_cycle;
    logic [31:0] beat_mask;
    int          beat_index;
  } hit_t;

  hit_t hits [logic [31:0]];

  // Windows, in the order the bench opens them
  typedef struct {
    longint     t0;
    longint     open_at;
    bit         on_close;
    int         force_slot;
    int         slot;
    int         tag;
    bit         issued;
    bit         overflow;
    bit         ignored;
    bit         silent;
    bit         cleared;
    longint     open_cycle;
    bit         closed;
    longint     close_cycle;
    logic [3:0] flags;
    bit         bus_opened;
    bit         bus_closed;
    longint     bus_open_cycle;
    longint     bus_close_cycle;
    int         hits_seen;
    longint     ready_cycle;
    longint     limit_cycle;
  } window_t;

  window_t windows [$];
  int      open_next = 0;
  bit      opens_enabled = 1'b1;
  int      slot_window [32];
  int      order [$];
  int      next_tag = 0;
  longint  last_close_cycle = -100;
  longint  last_close_seen = -100;
  longint  closes_seen = 0;

  bit          bus_open [32];
  logic [17:0] bus_t0 [32];
  int          bus_window [32];

  // Options of a case
  bit check_sets = 1'b1;
  bit check_complete = 1'b1;
  bit check_hold = 1'b1;
  bit check_order = 1'b1;
  bit exact_events = 1'b0;
  int exact_latency = -1;
  bit track_latency = 1'b0;
  longint latency_max = 0, latency_min = 1000000;
  int expected_late = 0;
  int expected_limit_closes = 0;
  longint expected_idle = 0;
  longint expected_lost = 0;
  longint beats_total = 0;
  longint beats [2];
  longint first_beat [2] = '{-1, -1};
  longint lane_last_beat [16];
  longint lane_gap_max [16];
  longint last_beat [2] = '{-1, -1};

  // Bus hold pattern
  int hold_mode = 0;        // 0 as set by the case, 1 random bursts
  int hold_percent = 10;
  int hold_burst_max = 12;
  int hold_left = 0;
  bit hold_level = 1'b0;

  // Register ports
  typedef struct {
    bit          active;
    bit          presented;
    bit          hold_valid;
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    longint      req_cycle;
    bit          done;
    logic [31:0] rdata;
    bit          error;
    longint      answer_cycle;
  } request_t;

  request_t requests [3];

  // Random numbers
  function longint random_gap(int mean);
    real u;
    u = (real'($urandom()) + 1.0) / 4294967297.0;
    return longint'(-real'(mean) * $ln(u)) + 1;
  endfunction

  function int pick(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  // Words into the lane FIFOs
  function void push_word(int lane, logic [1:0] kind, logic [31:0] data, longint stamp,
                                    longint avail, bit trusted, int force_seen = AUTO, bit may = 1'b0);
    lane_word_t w;
    logic [50:0] entry;
    w.word = {kind, data};
    w.avail = avail;
    w.stamp = stamp;
    w.trusted = trusted;
    lane_q[lane].push_back(w);
    if (kind == 2'd0) begin
      hit_t h;
      if (hits.exists(data)) begin
        check(1'b0, $sformatf("bench error, hit word %08h pushed twice", data));
        return;
      end
      h.lane = lane;
      h.stamp = stamp;
      h.trusted = trusted;
      h.miss = table_miss(data, entry);
      h.may = may;
      h.force_seen = trusted ? force_seen : 0;
      h.taken = 1'b0;
      h.taken_cycle = -1;
      h.seen = 0;
      h.beat_cycle = -1;
      h.beat_mask = '0;
      h.beat_index = -1;
      hits[data] = h;
    end
  endfunction

  function void push_hit_at(int lane, int sector, int layer, int tube, longint stamp,
                                      longint avail, int force_seen = AUTO);
    push_word(lane, 2'd0, hit_word(sector, layer, tube, stamp), stamp, avail, 1'b1, force_seen);
  endfunction

  function void push_mark_at(int lane, longint stamp, longint avail);
    push_word(lane, 2'd1, {14'd0, 18'(stamp % RANGE)}, stamp, avail, 1'b1);
  endfunction

  // A word that reaches the FIFO lane_delay after its stamp, no sooner than
  // one line slot (80 ns) after the lane's previous word.
  function longint lane_arrival(int lane, longint stamp);
    longint arrival;
    arrival = stamp + lane_delay;
    if (arrival < lane_last_arrival[lane] + 80)
      arrival = lane_last_arrival[lane] + 80;
    lane_last_arrival[lane] = arrival;
    lane_last_stamp[lane] = stamp;
    return cycle_of(arrival);
  endfunction

  function void random_straw(bit valid, output int sector, output int layer, output int tube);
    int length;
    if (valid) begin
      do begin
        sector = pick(0, 5);
        layer = pick(0, 26);
        length = row_length(sector, layer);
      end while (length == 0);
      tube = pick(0, length - 1);
    end else begin
      case (pick(0, 2))
        0: begin sector = pick(6, 7); layer = pick(0, 31); tube = pick(0, 63); end
        1: begin sector = pick(0, 5); layer = pick(27, 31); tube = pick(0, 63); end
        default: begin
          do begin
            sector = pick(0, 5);
            layer = pick(0, 26);
            length = row_length(sector, layer);
          end while (length == 0 || length >= 64);
          tube = pick(length, 63);
        end
      endcase
    end
  endfunction

  function void push_hit(int lane, longint stamp, int miss_percent = 0);
    int sector, layer, tube;
    logic [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      random_straw(pick(0, 99) >= miss_percent, sector, layer, tube);
      data = hit_word(sector, layer, tube, stamp);
      if (!hits.exists(data)) begin
        push_word(lane, 2'd0, data, stamp, lane_arrival(lane, stamp), 1'b1);
        return;
      end
    end
  endfunction

  function void push_mark(int lane, longint stamp);
    push_mark_at(lane, stamp, lane_arrival(lane, stamp));
  endfunction

  // Poisson hits with a time mark wherever a lane would be silent for
  // mark_gap, as a concentrator sends them.
  function void plan_traffic(logic [15:0] lanes, longint from_abs, longint to_abs,
                                       int mean_gap, int miss_percent, int mark_gap = 960);
    for (int lane = 0; lane < 16; lane++) begin
      longint t, next;
      if (!lanes[lane])
        continue;
      t = from_abs > lane_last_stamp[lane] ? from_abs : lane_last_stamp[lane];
      forever begin
        next = t + random_gap(mean_gap);
        while (next - t > mark_gap && t + mark_gap < to_abs) begin
          t += mark_gap;
          push_mark(lane, t);
        end
        if (next >= to_abs)
          break;
        t = next;
        push_hit(lane, t, miss_percent);
      end
    end
  endfunction

  function void marks_all(logic [15:0] lanes, longint stamp);
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane])
        push_mark(lane, stamp);
  endfunction

  // Windows
  function int plan_window(longint t0, longint open_at, int force_slot = -1, bit on_close = 1'b0);
    window_t w;
    w = '{default: 0};
    w.t0 = t0;
    w.open_at = open_at;
    w.on_close = on_close;
    w.force_slot = force_slot;
    w.slot = -1;
    w.tag = -1;
    w.open_cycle = -1;
    w.close_cycle = -1;
    w.bus_open_cycle = -1;
    w.bus_close_cycle = -1;
    w.ready_cycle = -1;
    w.limit_cycle = -1;
    windows.push_back(w);
    return windows.size() - 1;
  endfunction

  function void plan_windows(longint from_abs, longint to_abs, int mean_gap, int latency);
    longint t0, at;
    at = 0;
    t0 = from_abs;
    forever begin
      longint gap;
      gap = random_gap(mean_gap);
      t0 += gap < 160 ? 160 : gap;
      if (t0 >= to_abs)
        break;
      if (cycle_of(t0 + latency) > at)
        at = cycle_of(t0 + latency);
      else
        at++;
      void'(plan_window(t0, at));
    end
  endfunction

  function bit usable(int index);
    return windows[index].issued && !windows[index].overflow && !windows[index].ignored &&
           !windows[index].silent && !windows[index].cleared;
  endfunction

  function int tag_of(int index);
    return index < 0 ? -1 : windows[index].tag;
  endfunction

  // Driver, on the falling edge
  function void drive();
    exp_abs = exp_of(cycle_count);
    exp_time = 18'(exp_abs % RANGE);
    exp_time_valid = time_valid;
    lane_trained = trained;

    for (int lane = 0; lane < 16; lane++) begin
      bit v;
      v = lane_q[lane].size() > 0 && lane_q[lane][0].avail <= cycle_count;
      fifo_rd_valid[lane] = v;
      fifo_rd_data[lane] = v ? lane_q[lane][0].word : 34'h0;
    end

    open_valid = 1'b0;
    if (opens_enabled && open_next < windows.size()) begin
      bit due;
      due = windows[open_next].on_close ? last_close_seen == cycle_count - 1
                                        : windows[open_next].open_at <= cycle_count;
      if (due) begin
        issue_open(open_next);
        open_next++;
      end
    end

    if (hold_mode == 1) begin
      if (hold_left > 0) begin
        hold_left--;
        hold_level = 1'b1;
      end else if (pick(0, 99) < hold_percent) begin
        hold_left = pick(0, hold_burst_max - 1);
        hold_level = 1'b1;
      end else
        hold_level = 1'b0;
      wb_hold = hold_level;
    end

    for (int port = 0; port < 3; port++) begin
      bit v;
      v = 1'b0;
      if (requests[port].active && !requests[port].presented) begin
        v = 1'b1;
        requests[port].presented = 1'b1;
        requests[port].req_cycle = cycle_count;
      end else if (requests[port].active && requests[port].hold_valid && !requests[port].done)
        v = 1'b1;
      case (port)
        MAIN: begin
          csr_valid = v;
          csr_write = requests[port].write;
          csr_addr = requests[port].addr;
          csr_wdata = requests[port].wdata;
        end
        GEOMETRY: begin
          geometry_csr_valid = v;
          geometry_csr_write = requests[port].write;
          geometry_csr_addr = requests[port].addr;
          geometry_csr_wdata = requests[port].wdata;
        end
        default: begin
          base_csr_valid = v;
          base_csr_write = requests[port].write;
          base_csr_addr = requests[port].addr;
          base_csr_wdata = requests[port].wdata;
        end
      endcase
    end
  endfunction

  function void issue_open(int index);
    int slot;
    slot = windows[index].force_slot;
    if (slot < 0)
      for (int s = 31; s >= 0; s--)
        if (slot_window[s] < 0)
          slot = s;
    if (slot < 0) begin
      windows[index].overflow = 1'b1;
      return;
    end
    open_valid = 1'b1;
    open_slot = 5'(slot);
    open_tag = 7'(next_tag);
    open_t0 = 18'(windows[index].t0 % RANGE);
    windows[index].slot = slot;
    windows[index].tag = next_tag;
    windows[index].issued = 1'b1;
    windows[index].open_cycle = cycle_count;
    next_tag = (next_tag + 1) % 128;
    if (flush_active)
      windows[index].ignored = 1'b1;
    else if (windows[index].force_slot >= 0 && slot_window[slot] >= 0)
      windows[index].silent = 1'b1;
    else begin
      slot_window[slot] = index;
      order.push_back(index);
    end
  endfunction

  // Monitor, on the rising edge
  function void monitor();
    longint m;
    m = cycle_count;
    exp_hist[slot_of(m)] = exp_abs;
    expv_hist[slot_of(m)] = exp_time_valid;
    hold_hist[slot_of(m)] = wb_hold;
    flush_hist[slot_of(m)] = flush_active;
    rst_hist[slot_of(m)] = rst_exp;
    if (m > 4) begin
      monitor_reset(m);
      monitor_flush(m);
      monitor_close(m);
      monitor_bus(m);
      monitor_lanes(m);
      track_windows(m);
      monitor_registers(m);
    end
    cycle_count = m + 1;
  endfunction

  function void monitor_reset(longint m);
    if (rst_hist[slot_of(m)] && rst_hist[slot_of(m - 1)]) begin
      check(fifo_rd_ready == 0, $sformatf("fifo_rd_ready %04h during reset", fifo_rd_ready));
      check(!close_valid, "close_valid during reset");
      check(wb_hit_valid == 0 && !wb_evt_valid, "window bus valid during reset");
      check(!csr_ready && !geometry_csr_ready && !base_csr_ready, "register ready during reset");
    end
  endfunction

  // The unit clears its slot table and its queues on a flush, and the
  // scheduler forgets its windows too.
  function void monitor_flush(longint m);
    if (!flush_hist[slot_of(m - 1)])
      return;
    check(!close_valid, $sformatf("close_valid for slot %0d during flush", close_slot));
    check(wb_hit_valid == 0 && !wb_evt_valid, "window bus valid during flush");
    clear_windows();
  endfunction

  function void clear_windows();
    for (int s = 0; s < 32; s++) begin
      bus_open[s] = 1'b0;
      bus_window[s] = -1;
      slot_window[s] = -1;
    end
    foreach (windows[i])
      if (windows[i].issued && !windows[i].bus_closed && !windows[i].cleared && !windows[i].ignored) begin
        may_for_window(i);
        windows[i].cleared = 1'b1;
      end
    order.delete();
    foreach (hits[key])
      if (hits[key].taken && hits[key].seen == 0)
        hits[key].may = 1'b1;
  endfunction

  function void may_for_window(int index);
    foreach (hits[key])
      if (in_range(hits[key].stamp, windows[index].t0))
        hits[key].may = 1'b1;
  endfunction

  // A lane's release point as the specification defines it, the stamp of the
  // word at its FIFO head or else of the last word taken. The close must wait
  // for it on every trained lane.
  function bit lane_passed(int lane, longint stop);
    if (has_bound[lane] && sdiff(bound[lane] % RANGE, stop % RANGE) >= 0)
      return 1'b1;
    if (fifo_rd_valid[lane] && lane_q[lane].size() > 0 && lane_q[lane][0].trusted &&
        sdiff(lane_q[lane][0].stamp % RANGE, stop % RANGE) >= 0)
      return 1'b1;
    return 1'b0;
  endfunction

  function void monitor_close(longint m);
    int index, slot;
    if (!close_valid || rst_exp)
      return;
    closes_seen++;
    slot = int'(close_slot);
    index = slot_window[slot];
    check(index >= 0, $sformatf("close_valid for slot %0d, which holds no window", slot));
    if (index < 0)
      return;
    if (check_order)
      check(order.size() > 0 && order[0] == index,
            $sformatf("close of tag %0d out of open order, oldest is tag %0d", tag_of(index),
                      order.size() > 0 ? tag_of(order[0]) : -1));
    for (int i = 0; i < order.size(); i++)
      if (order[i] == index) begin
        order.delete(i);
        break;
      end
    check(m - last_close_cycle >= 4, $sformatf("closes %0d cycles apart", m - last_close_cycle));
    check(close_flags[3:1] == 0, $sformatf("close flags %b", close_flags));
    if (close_flags[0]) begin
      check(expv_hist[slot_of(m - 2)] &&
            sdiff(exp_hist[slot_of(m - 2)], windows[index].t0) >= reg_collect,
            $sformatf("tag %0d closed by the collect limit at exp_time - T0 = %0d, limit %0d",
                      tag_of(index), exp_hist[slot_of(m - 2)] - windows[index].t0, reg_collect));
    end else begin
      for (int lane = 0; lane < 16; lane++)
        if (lane_trained[lane])
          check(lane_passed(lane, windows[index].t0 + 200),
                $sformatf("tag %0d (T0 %0d) closed in band while lane %0d is at %0d", tag_of(index),
                          windows[index].t0, lane, has_bound[lane] ? bound[lane] : -1));
    end
    windows[index].closed = 1'b1;
    windows[index].close_cycle = m;
    windows[index].flags = close_flags;
    slot_window[slot] = -1;
    last_close_cycle = m;
    last_close_seen = m;
  endfunction

  function int sent_hits(int index);
    int count;
    count = 0;
    foreach (hits[key])
      if (!hits[key].may && hits[key].seen > 0 && hits[key].beat_mask[windows[index].slot] &&
          in_range(hits[key].stamp, windows[index].t0))
        count++;
    return count;
  endfunction

  function int expected_hits(int index);
    int count;
    count = 0;
    foreach (hits[key])
      if (!hits[key].may && !hits[key].miss && hits[key].force_seen != 0 &&
          in_range(hits[key].stamp, windows[index].t0))
        count++;
    return count;
  endfunction

  function void monitor_bus(longint m);
    if (!rst_exp && m > 8 && hold_hist[slot_of(m - 3)])
      check(wb_hit_valid == 0 && !wb_evt_valid,
            $sformatf("window bus sends in cycle %0d, three cycles after wb_hold", m));
    for (int b = 0; b < 2; b++)
      if (wb_hit_valid[b])
        beat(b, m);
    if (wb_evt_valid)
      bus_event(m);
  endfunction

  function void beat(int b, longint m);
    logic [31:0] key, mask, want;
    logic [50:0] entry;
    bit          miss;
    int          got [$], expected [$];
    key = {wb_hit_id[b], wb_hit_time[b]};
    beats_total++;
    beats[b]++;
    if (first_beat[b] < 0)
      first_beat[b] = m;
    last_beat[b] = m;
    if (!hits.exists(key)) begin
      check(1'b0, $sformatf("beat %0d id %04h time %0d was never sent by a lane", b, wb_hit_id[b],
                            wb_hit_time[b]));
      return;
    end
    hits[key].seen++;
    hits[key].beat_cycle = m;
    hits[key].beat_mask = wb_hit_mask[b];
    hits[key].beat_index = b;
    check(hits[key].seen == 1, $sformatf("hit %08h sent %0d times", key, hits[key].seen));
    check(hits[key].taken, $sformatf("hit %08h sent before it was taken from its FIFO", key));
    check(hits[key].lane / 8 == b, $sformatf("hit %08h of lane %0d on beat %0d", key, hits[key].lane, b));
    if (lane_last_beat[hits[key].lane] > 0 && m - lane_last_beat[hits[key].lane] > lane_gap_max[hits[key].lane])
      lane_gap_max[hits[key].lane] = m - lane_last_beat[hits[key].lane];
    lane_last_beat[hits[key].lane] = m;
    check(hits[key].force_seen != 0 || hits[key].may, $sformatf("hit %08h sent, expected dropped", key));
    miss = table_miss(key, entry);
    check(!miss, $sformatf("hit %08h sent although the tables refuse it", key));
    if (!miss)
      check(wb_hit_x[b] == entry[23:0] && wb_hit_y[b] == entry[47:24] && wb_hit_stereo[b] == entry[49:48],
            $sformatf("hit %08h geometry x %06h y %06h stereo %0d, table has x %06h y %06h stereo %0d", key,
                      wb_hit_x[b], wb_hit_y[b], wb_hit_stereo[b], entry[23:0], entry[47:24], entry[49:48]));

    mask = wb_hit_mask[b];
    check(mask != 0, $sformatf("hit %08h sent with a zero mask", key));
    want = '0;
    for (int s = 0; s < 32; s++)
      if (bus_open[s] && 18'(wb_hit_time[b] - bus_t0[s]) < 200)
        want[s] = 1'b1;
    check(mask == want, $sformatf("hit %08h time %0d mask %08h, the slots open on the bus give %08h", key,
                                  wb_hit_time[b], mask, want));
    for (int s = 0; s < 32; s++)
      if (mask[s] && bus_window[s] >= 0)
        got.push_back(bus_window[s]);
    if (check_sets && !hits[key].may) begin
      foreach (windows[i])
        if (usable(i) && in_range(hits[key].stamp, windows[i].t0))
          expected.push_back(i);
      got.sort();
      check(same(got, expected), $sformatf("hit %08h (stamp %0d) in %0d windows, %0d expected", key,
                                       hits[key].stamp, got.size(), expected.size()));
    end

    if (check_hold && m > 9 && expv_hist[slot_of(m - 9)])
      check(sdiff(exp_hist[slot_of(m - 9)], hits[key].stamp) >= reg_t0_hold,
            $sformatf("hit %08h (stamp %0d) on the bus in cycle %0d, exp_time %0d nine cycles before, hold %0d",
                      key, hits[key].stamp, m, exp_hist[slot_of(m - 9)], reg_t0_hold));
    if (track_latency || exact_latency >= 0) begin
      longint at, start, latency;
      at = m - 9;
      while (at > m - HISTORY + 16 && at > 4 && expv_hist[slot_of(at)] &&
             sdiff(exp_hist[slot_of(at)], hits[key].stamp) >= reg_t0_hold)
        at--;
      start = at + 1 > hits[key].taken_cycle ? at + 1 : hits[key].taken_cycle;
      latency = m - start;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (exact_latency >= 0)
        check(latency == exact_latency,
              $sformatf("hit %08h on the bus %0d cycles after it was taken and releasable, expected %0d",
                        key, latency, exact_latency));
    end
  endfunction

  function bit same(int a [$], int b [$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function void bus_event(longint m);
    int slot, index;
    slot = int'(wb_evt_slot);
    if (!wb_evt_kind) begin
      check(!bus_open[slot], $sformatf("open for slot %0d, which is open on the bus", slot));
      index = -1;
      foreach (windows[i])
        if (index < 0 && windows[i].issued && !windows[i].bus_opened && !windows[i].ignored &&
            !windows[i].overflow && windows[i].slot == slot && windows[i].tag == int'(wb_evt_tag))
          index = i;
      check(index >= 0, $sformatf("open on the bus for slot %0d tag %0d that was never opened", slot, wb_evt_tag));
      if (index >= 0) begin
        check(!windows[index].silent, $sformatf("open of tag %0d on the bus, expected lost", wb_evt_tag));
        check(wb_evt_t0 == 18'(windows[index].t0 % RANGE),
              $sformatf("open of tag %0d T0 %0d, expected %0d", wb_evt_tag, wb_evt_t0, windows[index].t0 % RANGE));
        windows[index].bus_opened = 1'b1;
        windows[index].bus_open_cycle = m;
        if (exact_events)
          check(m - windows[index].open_cycle == 5,
                $sformatf("open of tag %0d on the bus %0d cycles after open_valid", wb_evt_tag,
                          m - windows[index].open_cycle));
      end
      bus_open[slot] = 1'b1;
      bus_t0[slot] = wb_evt_t0;
      bus_window[slot] = index;
    end else begin
      check(bus_open[slot], $sformatf("close on the bus for slot %0d, which is not open", slot));
      index = bus_window[slot];
      if (index >= 0) begin
        check(int'(wb_evt_tag) == windows[index].tag,
              $sformatf("close of slot %0d carries tag %0d, opened as %0d", slot, wb_evt_tag, windows[index].tag));
        check(windows[index].closed && windows[index].close_cycle < m,
              $sformatf("close of tag %0d on the bus before close_valid", windows[index].tag));
        check(wb_evt_flags == windows[index].flags,
              $sformatf("close of tag %0d flags %b, close_valid had %b", windows[index].tag, wb_evt_flags,
                        windows[index].flags));
        if (exact_events && windows[index].closed)
          check(m - windows[index].close_cycle == 3,
                $sformatf("close of tag %0d on the bus %0d cycles after close_valid", windows[index].tag,
                          m - windows[index].close_cycle));
        if (check_complete) begin
          int want;
          want = expected_hits(index);
          windows[index].hits_seen = sent_hits(index);
          check(windows[index].hits_seen == want,
                $sformatf("tag %0d (T0 %0d) closed on the bus with %0d of its %0d hits sent", windows[index].tag,
                          windows[index].t0, windows[index].hits_seen, want));
        end
        windows[index].bus_closed = 1'b1;
        windows[index].bus_close_cycle = m;
      end
      bus_open[slot] = 1'b0;
      bus_window[slot] = -1;
    end
  endfunction

  function void monitor_lanes(longint m);
    int queued;
    for (int lane = 0; lane < 16; lane++) begin
      if (!lane_trained[lane])
        has_bound[lane] = 1'b0;
      if (fifo_rd_valid[lane] && fifo_rd_ready[lane]) begin
        lane_word_t w;
        w = lane_q[lane].pop_front();
        words_taken++;
        if (w.trusted) begin
          bound[lane] = w.stamp;
          has_bound[lane] = lane_trained[lane];
        end else
          untrusted_taken++;
        if (w.word[33:32] == 2'd0 && hits.exists(w.word[31:0])) begin
          logic [50:0] entry;
          hits[w.word[31:0]].taken = 1'b1;
          hits[w.word[31:0]].taken_cycle = m;
          hits[w.word[31:0]].miss = table_miss(w.word[31:0], entry);
        end
      end
      if (track_backlog) begin
        queued = 0;
        foreach (lane_q[lane][i]) begin
          if (lane_q[lane][i].avail > m || queued > 64 ||
              sdiff(exp_abs, lane_q[lane][i].stamp % RANGE) < reg_t0_hold + 32)
            break;
          queued++;
        end
        if (queued > backlog_peak)
          backlog_peak = queued;
      end
    end
  endfunction

  function bit passed_by_taken(int index);
    for (int lane = 0; lane < 16; lane++)
      if (lane_trained[lane] &&
          !(has_bound[lane] && sdiff(bound[lane] % RANGE, (windows[index].t0 + 200) % RANGE) >= 0))
        return 1'b0;
    return 1'b1;
  endfunction

  function void track_windows(longint m);
    foreach (order[i]) begin
      int index;
      index = order[i];
      if (windows[index].ready_cycle < 0 && passed_by_taken(index))
        windows[index].ready_cycle = m;
      if (windows[index].limit_cycle < 0 && exp_time_valid &&
          sdiff(exp_abs, windows[index].t0) >= reg_collect)
        windows[index].limit_cycle = m;
    end
  endfunction

  function bit port_ready(int port);
    case (port)
      MAIN:     return csr_ready;
      GEOMETRY: return geometry_csr_ready;
      default:  return base_csr_ready;
    endcase
  endfunction

  function void monitor_registers(longint m);
    for (int port = 0; port < 3; port++) begin
      if (!port_ready(port))
        continue;
      if (!requests[port].active || requests[port].done || !requests[port].presented) begin
        check(1'b0, $sformatf("answer on register port %0d with no request outstanding", port));
        continue;
      end
      requests[port].done = 1'b1;
      requests[port].answer_cycle = m;
      case (port)
        MAIN:     begin requests[port].rdata = csr_rdata;          requests[port].error = csr_error; end
        GEOMETRY: begin requests[port].rdata = geometry_csr_rdata; requests[port].error = geometry_csr_error; end
        default:  begin requests[port].rdata = base_csr_rdata;     requests[port].error = base_csr_error; end
      endcase
    end
  endfunction

  // Register accesses
  task access_start(int port, bit write, logic [15:0] addr, logic [31:0] wdata, bit hold_valid = 1'b0);
    requests[port] = '{default: 0};
    requests[port].write = write;
    requests[port].addr = addr;
    requests[port].wdata = wdata;
    requests[port].hold_valid = hold_valid;
    requests[port].active = 1'b1;
  endtask

  task access_wait(int port, output logic [31:0] rdata, output bit error, output int latency);
    int waited;
    waited = 0;
    while (!requests[port].done && waited < 200) begin
      tick();
      waited++;
    end
    check(requests[port].done, $sformatf("no answer on register port %0d to %s of %04h", port,
                                         requests[port].write ? "write" : "read", requests[port].addr));
    rdata = requests[port].rdata;
    error = requests[port].error;
    latency = requests[port].done ? int'(requests[port].answer_cycle - requests[port].req_cycle) : -1;
    requests[port].active = 1'b0;
    tick();
  endtask

  task access(int port, bit write, logic [15:0] addr, logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output int latency, input bit hold_valid = 1'b0);
    access_start(port, write, addr, wdata, hold_valid);
    access_wait(port, rdata, error, latency);
  endtask

  task read_reg(logic [15:0] addr, output logic [31:0] value);
    bit error;
    int latency;
    access(MAIN, 1'b0, addr, '0, value, error, latency);
    check(!error, $sformatf("read of register %02h answers an error", addr));
    check(latency == 2, $sformatf("read of register %02h answered after %0d cycles", addr, latency));
  endtask

  task write_reg(logic [15:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    int latency;
    access(MAIN, 1'b1, addr, value, rdata, error, latency);
    check(!error, $sformatf("write of register %02h answers an error", addr));
    check(latency == 2, $sformatf("write of register %02h answered after %0d cycles", addr, latency));
    case (addr & 16'hFFFC)
      CONTROL:       reg_ingest = value[0];
      T0_HOLD:       reg_t0_hold = value[16:0];
      FUTURE_LIMIT:  reg_future = value[16:0];
      COLLECT_LIMIT: reg_collect = value[16:0];
      default: ;
    endcase
  endtask

  task expect_reg(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] got;
    read_reg(addr, got);
    check((got & mask) == (value & mask), $sformatf("%s reads %0h, expected %0h (mask %0h)", what, got & mask,
                                                     value & mask, mask));
  endtask

  task expect_error(int port, bit write, logic [15:0] addr, int latency_expected, string what);
    logic [31:0] rdata;
    bit error;
    int latency;
    access(port, write, addr, 32'hDEAD_BEEF, rdata, error, latency);
    check(error, $sformatf("%s answers without error", what));
    check(latency == latency_expected, $sformatf("%s answered after %0d cycles, expected %0d", what, latency,
                                                 latency_expected));
  endtask

  // Table entries through the register ports. A write updates the bench's
  // copy only when the unit accepts it.
  task geometry_write(int entry, bit valid, logic [1:0] stereo, logic [23:0] x, logic [23:0] y,
                                output bit error);
    logic [31:0] rdata;
    bit error0;
    int latency;
    access(GEOMETRY, 1'b1, 16'(entry * 8), {8'd0, x}, rdata, error0, latency);
    check(latency == 1, $sformatf("word 0 write of entry %0d answered after %0d cycles", entry, latency));
    access(GEOMETRY, 1'b1, 16'(entry * 8 + 4), {valid, 5'd0, stereo, y}, rdata, error, latency);
    check(error == error0, $sformatf("entry %0d word 0 error %0d, word 1 error %0d", entry, error0, error));
    if (error)
      check(latency == 1, $sformatf("refused write of entry %0d answered after %0d cycles", entry, latency));
    else begin
      check(latency == 4, $sformatf("word 1 write of entry %0d answered after %0d cycles", entry, latency));
      table_model[entry] = {valid, stereo, y, x};
    end
  endtask

  task base_write(int row, int base, int length, output bit error);
    logic [31:0] rdata;
    int latency;
    access(BASE, 1'b1, 16'(row * 4), {14'd0, 6'(length), 12'(base)}, rdata, error, latency);
    if (error)
      check(latency == 1, $sformatf("refused write of base row %0d answered after %0d cycles", row, latency));
    else begin
      check(latency == 4, $sformatf("write of base row %0d answered after %0d cycles", row, latency));
      base_model[row] = {6'(length), 12'(base)};
    end
  endtask

  task geometry_expect(int entry, int latency_low, int latency_high);
    logic [31:0] rdata;
    bit error;
    int latency;
    access(GEOMETRY, 1'b0, 16'(entry * 8), '0, rdata, error, latency);
    check(!error && rdata[23:0] == table_model[entry][23:0],
          $sformatf("entry %0d word 0 reads %06h error %0d, table has x %06h", entry, rdata[23:0], error,
                    table_model[entry][23:0]));
    check(latency >= latency_low && latency <= latency_high,
          $sformatf("read of entry %0d word 0 answered after %0d cycles", entry, latency));
    access(GEOMETRY, 1'b0, 16'(entry * 8 + 4), '0, rdata, error, latency);
    check(!error && rdata[31] == table_model[entry][50] && rdata[25:24] == table_model[entry][49:48] &&
          rdata[23:0] == table_model[entry][47:24],
          $sformatf("entry %0d word 1 reads %08h error %0d, table has valid %0d stereo %0d y %06h", entry, rdata,
                    error, table_model[entry][50], table_model[entry][49:48], table_model[entry][47:24]));
    check(latency >= latency_low && latency <= latency_high,
          $sformatf("read of entry %0d word 1 answered after %0d cycles", entry, latency));
  endtask

  task base_expect(int row, int latency_low, int latency_high);
    logic [31:0] rdata;
    bit error;
    int latency;
    access(BASE, 1'b0, 16'(row * 4), '0, rdata, error, latency);
    check(!error && rdata[17:0] == base_model[row],
          $sformatf("base row %0d reads %05h error %0d, table has %05h", row, rdata[17:0], error, base_model[row]));
    check(latency >= latency_low && latency <= latency_high,
          $sformatf("read of base row %0d answered after %0d cycles", row, latency));
  endtask

  // Case steps
  task start(longint abs_now, logic [15:0] lanes);
    rst_exp = 1'b1;
    time_valid = 1'b0;
    tick(8);
    set_time(abs_now);
    trained = lanes;
    time_valid = 1'b1;
    rst_exp = 1'b0;
    tick(4);
  endtask

  task wait_until(longint abs_ns);
    while (now_abs() < abs_ns)
      tick();
  endtask

  task wait_cycle(longint at);
    while (cycle_count < at)
      tick();
  endtask

  function int lane_words();
    int count;
    count = 0;
    for (int lane = 0; lane < 16; lane++)
      count += lane_q[lane].size();
    return count;
  endfunction

  function int windows_open();
    int count;
    count = open_next < windows.size() ? windows.size() - open_next : 0;
    foreach (windows[i])
      if (usable(i) && !(windows[i].closed && windows[i].bus_closed))
        count++;
    return count;
  endfunction

  task drain(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while ((lane_words() > 0 || windows_open() > 0) && waited < limit_cycles) begin
      tick();
      waited++;
    end
    check(lane_words() == 0 && windows_open() == 0,
          $sformatf("drain: %0d words in the FIFOs, %0d windows still collecting after %0d cycles", lane_words(),
                    windows_open(), waited));
    tick(reg_t0_hold / 8 + 40);
  endtask

  // Every hit against the windows, and the counters against the hits
  task final_checks(bit exact = 1'b1);
    longint in_count, matched, misses, late, unmatched, limit_closes, all_limit_closes;
    logic [31:0] value;
    in_count = 0;
    matched = 0;
    misses = 0;
    foreach (hits[key]) begin
      bit want;
      if (hits[key].taken && hits[key].trusted && hits[key].taken_cycle >= count_start) begin
        in_count++;
        if (hits[key].miss)
          misses++;
        matched += hits[key].seen;
      end
      if (hits[key].may)
        continue;
      check(hits[key].taken, $sformatf("hit %08h (lane %0d, stamp %0d) never taken", key, hits[key].lane,
                                       hits[key].stamp));
      want = 1'b0;
      if (hits[key].force_seen == 1)
        want = 1'b1;
      else if (hits[key].force_seen == AUTO && !hits[key].miss)
        foreach (windows[i])
          if (usable(i) && in_range(hits[key].stamp, windows[i].t0))
            want = 1'b1;
      check(hits[key].seen == int'(want), $sformatf("hit %08h (lane %0d, stamp %0d) sent %0d times, expected %0d",
                                                   key, hits[key].lane, hits[key].stamp, hits[key].seen, want));
    end
    limit_closes = 0;
    all_limit_closes = 0;
    foreach (windows[i]) begin
      if (windows[i].closed && windows[i].flags[0])
        all_limit_closes++;
      if (windows[i].closed && windows[i].flags[0] && windows[i].close_cycle >= count_start)
        limit_closes++;
      if (!usable(i))
        continue;
      check(windows[i].bus_opened, $sformatf("tag %0d (T0 %0d) never opened on the bus", windows[i].tag,
                                             windows[i].t0));
      check(windows[i].closed && windows[i].bus_closed, $sformatf("tag %0d (T0 %0d) never closed", windows[i].tag,
                                                                  windows[i].t0));
    end
    check(all_limit_closes == expected_limit_closes, $sformatf("%0d windows closed by the collect limit, %0d expected",
                                                               all_limit_closes, expected_limit_closes));
    if (!exact)
      return;
    late = expected_late;
    unmatched = in_count - matched - misses - late;
    expect_reg(HITS_IN, 32'(in_count), '1, "hits_in");
    expect_reg(HITS_MATCHED, 32'(beats_total), '1, "hits_matched");
    expect_reg(HITS_UNMATCHED, 32'(unmatched), '1, "hits_unmatched");
    expect_reg(HITS_LATE, 32'(late), '1, "hits_late");
    expect_reg(TABLE_MISSES, 32'(misses), '1, "table_misses");
    expect_reg(FUTURE_DROPPED, 32'(untrusted_taken), '1, "future_dropped");
    expect_reg(IDLE_DROPPED, 32'(expected_idle), '1, "idle_dropped");
    expect_reg(COLLECT_LIMIT_CLOSES, 32'(limit_closes), '1, "collect_limit_closes");
    expect_reg(EVENTS_LOST, 32'(expected_lost), '1, "events_lost");
  endtask

  task counters_identity(int in_flight_max);
    logic [31:0] in_count, matched, unmatched, late, misses;
    read_reg(HITS_IN, in_count);
    read_reg(HITS_MATCHED, matched);
    read_reg(HITS_UNMATCHED, unmatched);
    read_reg(HITS_LATE, late);
    read_reg(TABLE_MISSES, misses);
    check(matched == 32'(beats_total), $sformatf("hits_matched %0d, %0d beats seen", matched, beats_total));
    check(longint'(in_count) - longint'(matched + unmatched + late + misses) >= 0 &&
          longint'(in_count) - longint'(matched + unmatched + late + misses) <= in_flight_max,
          $sformatf("hits_in %0d against matched %0d + unmatched %0d + late %0d + misses %0d", in_count, matched,
                    unmatched, late, misses));
  endtask

  task mark_may(longint from_abs, longint to_abs);
    foreach (hits[key])
      if (hits[key].stamp >= from_abs && hits[key].stamp < to_abs)
        hits[key].may = 1'b1;
  endtask

  // Bench state after a reset of the unit
  task bench_reset();
    clear_windows();
    for (int lane = 0; lane < 16; lane++)
      has_bound[lane] = 1'b0;
    registers_to_reset();
    last_close_cycle = -100;
    untrusted_taken = 0;
    beats_total = 0;
    count_start = cycle_count;
    foreach (hits[key])
      if (hits[key].taken)
        hits[key].may = 1'b1;
  endtask

`include "tb_window_builder_cases.svh"

  task run(string table_file, string base_file);
    int seed;
    longint limit;
    for (int s = 0; s < 32; s++) begin
      slot_window[s] = -1;
      bus_window[s] = -1;
      bus_open[s] = 1'b0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      lane_last_stamp[lane] = 0;
      lane_last_arrival[lane] = 0;
    end
    if (!$value$plusargs("case=%s", case_name))
      case_name = "registers";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(table_file, table_model);
    $readmemh(base_file, base_model);
    check(table_model[7] == 51'h4000000100000, $sformatf("table file entry 7 is %013h", table_model[7]));
    limit = 2000;
    void'($value$plusargs("limit=%d", limit));
    limit_ns = limit * 1000;
    run_case(case_name);
    report();
  endtask

  function void report();
    if (latency_max > 0)
      $display("tb_window_builder %s: %0d checks, %0d failed, %0d beats, release to bus %0d to %0d cycles",
               case_name, checks, failures, beats_total, latency_min, latency_max);
    else
      $display("tb_window_builder %s: %0d checks, %0d failed, %0d beats", case_name, checks, failures, beats_total);
    if (failures == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  endfunction

endclass

module tb_window_builder #(
  parameter string TABLE_FILE = "",
  parameter string BASE_FILE  = ""
);
  timeunit 1ns;
  timeprecision 1ps;

  logic clk_exp = 1'b0;
  always #4 clk_exp = ~clk_exp;

  logic              rst_exp = 1'b1;
  logic [15:0]       fifo_rd_valid;
  logic [15:0][33:0] fifo_rd_data;
  logic [15:0]       fifo_rd_ready;
  logic [15:0]       lane_trained;
  logic [17:0]       exp_time;
  logic              exp_time_valid;
  logic              flush_active;
  logic              open_valid;
  logic [4:0]        open_slot;
  logic [6:0]        open_tag;
  logic [17:0]       open_t0;
  logic              close_valid;
  logic [4:0]        close_slot;
  logic [3:0]        close_flags;
  logic [1:0]        wb_hit_valid;
  logic [1:0][13:0]  wb_hit_id;
  logic [1:0][17:0]  wb_hit_time;
  logic [1:0][23:0]  wb_hit_x;
  logic [1:0][23:0]  wb_hit_y;
  logic [1:0][1:0]   wb_hit_stereo;
  logic [1:0][31:0]  wb_hit_mask;
  logic              wb_evt_valid;
  logic              wb_evt_kind;
  logic [4:0]        wb_evt_slot;
  logic [6:0]        wb_evt_tag;
  logic [17:0]       wb_evt_t0;
  logic [3:0]        wb_evt_flags;
  logic              wb_hold;
  logic              csr_valid, csr_write;
  logic [15:0]       csr_addr;
  logic [31:0]       csr_wdata;
  logic              csr_ready, csr_error;
  logic [31:0]       csr_rdata;
  logic              geometry_csr_valid, geometry_csr_write;
  logic [15:0]       geometry_csr_addr;
  logic [31:0]       geometry_csr_wdata;
  logic              geometry_csr_ready, geometry_csr_error;
  logic [31:0]       geometry_csr_rdata;
  logic              base_csr_valid, base_csr_write;
  logic [15:0]       base_csr_addr;
  logic [31:0]       base_csr_wdata;
  logic              base_csr_ready, base_csr_error;
  logic [31:0]       base_csr_rdata;

  window_builder #(
    .GEOMETRY_TABLE_FILE (TABLE_FILE),
    .GEOMETRY_BASE_FILE  (BASE_FILE)
  ) dut (
    .clk_exp            (clk_exp),
    .rst_exp            (rst_exp),
    .fifo_rd_valid      (fifo_rd_valid),
    .fifo_rd_data       (fifo_rd_data),
    .fifo_rd_ready      (fifo_rd_ready),
    .lane_trained       (lane_trained),
    .exp_time           (exp_time),
    .exp_time_valid     (exp_time_valid),
    .flush_active       (flush_active),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .open_tag           (open_tag),
    .open_t0            (open_t0),
    .close_valid        (close_valid),
    .close_slot         (close_slot),
    .close_flags        (close_flags),
    .wb_hit_valid       (wb_hit_valid),
    .wb_hit_id          (wb_hit_id),
    .wb_hit_time        (wb_hit_time),
    .wb_hit_x           (wb_hit_x),
    .wb_hit_y           (wb_hit_y),
    .wb_hit_stereo      (wb_hit_stereo),
    .wb_hit_mask        (wb_hit_mask),
    .wb_evt_valid       (wb_evt_valid),
    .wb_evt_kind        (wb_evt_kind),
    .wb_evt_slot        (wb_evt_slot),
    .wb_evt_tag         (wb_evt_tag),
    .wb_evt_t0          (wb_evt_t0),
    .wb_evt_flags       (wb_evt_flags),
    .wb_hold            (wb_hold),
    .csr_valid          (csr_valid),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ready          (csr_ready),
    .csr_error          (csr_error),
    .csr_rdata          (csr_rdata),
    .geometry_csr_valid (geometry_csr_valid),
    .geometry_csr_write (geometry_csr_write),
    .geometry_csr_addr  (geometry_csr_addr),
    .geometry_csr_wdata (geometry_csr_wdata),
    .geometry_csr_ready (geometry_csr_ready),
    .geometry_csr_error (geometry_csr_error),
    .geometry_csr_rdata (geometry_csr_rdata),
    .base_csr_valid     (base_csr_valid),
    .base_csr_write     (base_csr_write),
    .base_csr_addr      (base_csr_addr),
    .base_csr_wdata     (base_csr_wdata),
    .base_csr_ready     (base_csr_ready),
    .base_csr_error     (base_csr_error),
    .base_csr_rdata     (base_csr_rdata)
  );

  tb_window_builder_bench bench;

  initial begin
    bench = new();
    bench.run(TABLE_FILE, BASE_FILE);
  end

  // Inputs change on the falling edge, outputs are read on the rising edge
  always @(negedge clk_exp)
    if (bench != null) begin
      bench.drive();
      rst_exp = bench.rst_exp;
      fifo_rd_valid = bench.fifo_rd_valid;
      fifo_rd_data = bench.fifo_rd_data;
      lane_trained = bench.lane_trained;
      exp_time = bench.exp_time;
      exp_time_valid = bench.exp_time_valid;
      flush_active = bench.flush_active;
      open_valid = bench.open_valid;
      open_slot = bench.open_slot;
      open_tag = bench.open_tag;
      open_t0 = bench.open_t0;
      wb_hold = bench.wb_hold;
      csr_valid = bench.csr_valid;
      csr_write = bench.csr_write;
      csr_addr = bench.csr_addr;
      csr_wdata = bench.csr_wdata;
      geometry_csr_valid = bench.geometry_csr_valid;
      geometry_csr_write = bench.geometry_csr_write;
      geometry_csr_addr = bench.geometry_csr_addr;
      geometry_csr_wdata = bench.geometry_csr_wdata;
      base_csr_valid = bench.base_csr_valid;
      base_csr_write = bench.base_csr_write;
      base_csr_addr = bench.base_csr_addr;
      base_csr_wdata = bench.base_csr_wdata;
    end

  always @(posedge clk_exp)
    if (bench != null) begin
      bench.fifo_rd_ready = fifo_rd_ready;
      bench.close_valid = close_valid;
      bench.close_slot = close_slot;
      bench.close_flags = close_flags;
      bench.wb_hit_valid = wb_hit_valid;
      bench.wb_hit_id = wb_hit_id;
      bench.wb_hit_time = wb_hit_time;
      bench.wb_hit_x = wb_hit_x;
      bench.wb_hit_y = wb_hit_y;
      bench.wb_hit_stereo = wb_hit_stereo;
      bench.wb_hit_mask = wb_hit_mask;
      bench.wb_evt_valid = wb_evt_valid;
      bench.wb_evt_kind = wb_evt_kind;
      bench.wb_evt_slot = wb_evt_slot;
      bench.wb_evt_tag = wb_evt_tag;
      bench.wb_evt_t0 = wb_evt_t0;
      bench.wb_evt_flags = wb_evt_flags;
      bench.csr_ready = csr_ready;
      bench.csr_error = csr_error;
      bench.csr_rdata = csr_rdata;
      bench.geometry_csr_ready = geometry_csr_ready;
      bench.geometry_csr_error = geometry_csr_error;
      bench.geometry_csr_rdata = geometry_csr_rdata;
      bench.base_csr_ready = base_csr_ready;
      bench.base_csr_error = base_csr_error;
      bench.base_csr_rdata = base_csr_rdata;
      bench.monitor();
    end

  // Watchdog
  initial begin
    #10;
    while ($time < bench.limit_ns)
      #1000;
    bench.check(1'b0, $sformatf("time-out after %0d us of simulated time", bench.limit_ns / 1000));
    bench.report();
  end

endmodule

/* verilator coverage_on */
