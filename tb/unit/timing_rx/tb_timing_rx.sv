// Unit testbench of timing_rx, one case per run (+case=NAME)

`default_nettype none

module tb_timing_rx;
  timeunit 1ns;
  timeprecision 1ps;

  import tb_line_code::*;

  localparam logic [15:0] STATUS        = 16'h00;
  localparam logic [15:0] TSYNC_LATENCY = 16'h04;
  localparam logic [15:0] EXP_TIME      = 16'h08;
  localparam logic [15:0] LINK_DELAY    = 16'h0C;
  localparam logic [15:0] T0_MARKS      = 16'h10;
  localparam logic [15:0] SYNC_IN       = 16'h14;
  localparam logic [15:0] SYNC_MOVED    = 16'h18;
  localparam logic [15:0] SYNC_REJECTED = 16'h1C;
  localparam logic [15:0] CODE_ERRORS   = 16'h20;
  localparam logic [15:0] LOCK_LOSSES   = 16'h24;

  localparam longint TIME_RANGE = 1 << 18;

  logic clk_exp = 1'b0;
  logic rst_exp = 1'b1;
  always #4 clk_exp = ~clk_exp;

  // Unit under test
  logic [1:0]  tlink_bits = '0;
  logic        delay_loadn, delay_move, delay_direction;
  logic [17:0] exp_time, t0_time;
  logic        exp_time_valid, t0_valid;
  logic        csr_valid = 1'b0, csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ready, csr_error;
  logic [31:0] csr_rdata;

  timing_rx dut (.*);

  // Checks
  string case_name = "";
  int    checks = 0, failures = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 30)
        $display("%0d ns tb_timing_rx %s: FAIL %s", $time, case_name, what);
    end
  endfunction

  function automatic void note(string what);
    $display("%0d ns tb_timing_rx %s: %s", $time, case_name, what);
  endfunction

  // Cycle numbers from the time, so that every process agrees on them. A
  // process woken by a rising edge sees the signals of the cycle that the
  // edge ends, under the number of that edge.
  function automatic longint cycle();
    return ($time + 4) / 8;
  endfunction

  // Time of the timing system. A bit that the DUT samples in cycle c was
  // sent at true_time(c) less the link delay, which equals the register
  // TSYNC_LATENCY unless a case says otherwise.
  longint time_base = 100000;
  int     link_delay = 48;

  function automatic longint true_time(longint at);
    return (time_base + 8 * at) % TIME_RANGE;
  endfunction

  function automatic longint signed_difference(longint a, longint b);
    longint d;
    d = (a - b) % TIME_RANGE;
    if (d < 0)
      d += TIME_RANGE;
    return d >= TIME_RANGE / 2 ? d - TIME_RANGE : d;
  endfunction

  // Messages
  typedef enum int {IDLE, T0_MARK, TIME_SYNC, OTHER_K, DATA_FIRST, K_IN_BODY} message_kind_t;

  typedef struct {
    message_kind_t kind;
    longint        offset;     // time-sync: error added to the true time
    bit            moves;      // time-sync: the DUT must move its counter
    longint        new_shift;
    logic [17:0]   t0;
    bit            bad_top;    // byte 1 with a bit above the time field
    int            fault_symbol;
    fault_t        fault;
  } message_t;

  message_t messages [$];
  bit       bits [$];
  int       slip_request = 0;
  bit       tx_rd = 1'b0;

  // Expected actions
  typedef struct {
    logic [17:0] t0;
    longint      start;
  } mark_t;

  mark_t  marks_expected [$];
  longint marks_seen = 0, marks_sent = 0;
  bit     marks_ok = 1'b1;   // clear while marks may be lost (no lock)

  typedef struct {
    longint offset;
    longint start;
  } sync_t;

  sync_t  syncs_sent [$];

  function automatic message_t plain(message_kind_t kind);
    message_t m;
    m.kind = kind;
    m.offset = 0;
    m.moves = 1'b0;
    m.new_shift = 0;
    m.t0 = '0;
    m.bad_top = 1'b0;
    m.fault_symbol = -1;
    m.fault = CLEAN;
    return m;
  endfunction

  function automatic void send_t0(logic [17:0] t0, bit expected = 1'b1);
    message_t m;
    m = plain(T0_MARK);
    m.t0 = t0;
    m.fault_symbol = expected ? -1 : -2;
    messages.push_back(m);
  endfunction

  function automatic void send_sync(longint offset, bit moves = 1'b0, longint new_shift = 0);
    message_t m;
    m = plain(TIME_SYNC);
    m.offset = offset;
    m.moves = moves;
    m.new_shift = new_shift;
    messages.push_back(m);
  endfunction

  // Encodes the next message. Its K character goes out first in cycle
  // at, bit position phase.
  function automatic void encode_message(longint at, int phase);
    message_t   m;
    logic [7:0] bytes [4];
    bit         control [4];
    logic [9:0] code;
    longint     value;

    m = messages.size() != 0 ? messages.pop_front() : plain(IDLE);
    control = '{1'b1, 1'b0, 1'b0, 1'b0};
    case (m.kind)
      T0_MARK: begin
        bytes = '{8'h3C, {6'b0, m.t0[17:16]}, m.t0[15:8], m.t0[7:0]};
        if (m.bad_top)
          bytes[1][2] = 1'b1;
        if (m.fault_symbol == -1 && !m.bad_top) begin
          marks_expected.push_back('{m.t0, at});
          marks_sent++;
        end
      end
      TIME_SYNC: begin
        value = (true_time(at) + 4 * phase - link_delay + m.offset + 4 * TIME_RANGE) % TIME_RANGE;
        bytes = '{8'h7C, {6'b0, value[17:16]}, value[15:8], value[7:0]};
        syncs_sent.push_back('{m.offset, at});
        pause_from = at + 20;
        pause_until = at + 28;
        if (m.moves) begin
          shift_at = at + effect_delay;
          shift_next = m.new_shift;
        end
      end
      OTHER_K:    bytes = '{8'h1C, 8'h00, 8'h00, 8'h00};
      DATA_FIRST: begin
        bytes = '{8'h3C, 8'h00, 8'h12, 8'h34};
        control[0] = 1'b0;
      end
      K_IN_BODY: begin
        bytes = '{8'hBC, 8'h00, 8'h1C, 8'h00};
        control[2] = 1'b1;
      end
      default:    bytes = '{8'hBC, 8'h00, 8'h00, 8'h00};
    endcase

    // The faults need D0.0, and D21.5 after it keeps commas from forming
    if (m.fault_symbol == 1) begin
      bytes[1] = 8'h00;
      bytes[2] = 8'hB5;
    end

    for (int i = 0; i < 4; i++) begin
      {tx_rd, code} = encode(bytes[i], control[i], tx_rd, i == m.fault_symbol ? m.fault : CLEAN);
      for (int b = 0; b < 10; b++)
        bits.push_back(code[b]);
    end
  endfunction

  // Driver, two bits a cycle, bit 0 first
  always @(posedge clk_exp) begin
    logic [1:0] next;
    for (int p = 0; p < 2; p++) begin
      if (slip_request > 0) begin
        next[p] = p == 1 ? next[0] : tlink_bits[1];
        slip_request--;
        continue;
      end
      if (bits.size() == 0)
        encode_message(cycle() + 1, p);
      next[p] = bits.pop_front();
    end
    tlink_bits <= next;
  end

  // Experiment time against the model. Expected exp_time is the true time
  // plus shift, and shift changes when a case moves the true time or the
  // DUT is expected to take a move. Around a change the check pauses.
  // The adoption case checks the counter against the formula of the unit
  // document. The other cases take the counter error and the delay that the
  // adoption gave as their reference for exp_time, so that a fault there
  // shows once. Time-sync offsets are always against the true time.
  bit     time_expected = 1'b0;
  longint base_error = 0;
  int     effect_delay = 24;
  longint shift = 0;
  longint shift_at = -1, shift_next = 0;
  longint pause_from = -1, pause_until = -1;
  int     time_slack = 0;
  logic [17:0] time_last;
  bit     valid_last = 1'b0;
  longint time_errors = 0;

  always @(posedge clk_exp) begin
    bit paused;
    if (shift_at >= 0 && cycle() >= shift_at) begin
      shift = shift_next;
      shift_at = -1;
    end
    paused = cycle() >= pause_from && cycle() <= pause_until;
    if (!rst_exp && exp_time_valid && valid_last && !paused)
      check(exp_time == 18'(time_last + 8), $sformatf("exp_time stepped from %0d to %0d", time_last, exp_time));
    if (!rst_exp && time_expected && !paused) begin
      longint d;
      check(exp_time_valid, "exp_time_valid low");
      d = signed_difference(exp_time, true_time(cycle()) + shift + base_error);
      if (d > time_slack || d < -time_slack) begin
        time_errors++;
        if (time_errors <= 5)
          check(1'b0, $sformatf("exp_time %0d, expected %0d", exp_time,
                                (true_time(cycle()) + shift + base_error + 4 * TIME_RANGE) % TIME_RANGE));
      end
    end
    time_last = exp_time;
    valid_last = exp_time_valid && !rst_exp;
  end

  // T0 marks: each expected mark once, in order, 25 cycles after its start
  int mark_latency_min = 1000, mark_latency_max = 0;

  always @(posedge clk_exp) begin
    if (rst_exp)
      check(!t0_valid, "t0_valid during reset");
    if (t0_valid && !rst_exp) begin
      marks_seen++;
      while (!marks_ok && marks_expected.size() != 0 && marks_expected[0].t0 != t0_time)
        void'(marks_expected.pop_front());
      if (marks_expected.size() == 0) begin
        check(1'b0, $sformatf("t0_valid with t0_time %0d, no mark expected", t0_time));
      end else begin
        longint latency;
        latency = cycle() - marks_expected[0].start;
        check(marks_expected[0].t0 == t0_time, $sformatf("t0_time %0d, expected %0d", t0_time, marks_expected[0].t0));
        check(latency >= 24 && latency <= 26, $sformatf("T0 mark %0d passed on %0d cycles after its first bit",
                                                        t0_time, latency));
        if (latency < mark_latency_min)
          mark_latency_min = int'(latency);
        if (latency > mark_latency_max)
          mark_latency_max = int'(latency);
        void'(marks_expected.pop_front());
      end
    end
    if (marks_ok && marks_expected.size() != 0 && cycle() - marks_expected[0].start > 26) begin
      check(1'b0, $sformatf("T0 mark %0d never passed on", marks_expected[0].t0));
      void'(marks_expected.pop_front());
    end
  end

  // Link input delay as the DELAYF sees it. The cell reloads DELAY_RESET
  // while LOADN is low and steps one tap on each rising edge of MOVE, up
  // when DIRECTION is low. Every move must go towards the value last
  // written to LINK_DELAY, which a clk_exp reset returns to DELAY_RESET.
  localparam int DELAY_RESET = 34;
  localparam int DELAY_INTERVAL = 8;
  localparam int DELAY_SETTLE = 4;
  localparam int DELAY_FIRST = 16;

  int     delay_cell = DELAY_RESET;
  int     delay_goal = DELAY_RESET;
  int     delay_goal_next = DELAY_RESET;
  longint delay_goal_from = -1;
  int     delay_walk_start = DELAY_RESET;
  longint delay_walk_moves = 0;
  longint delay_due = -1;
  longint delay_moves = 0, delay_loadn_low = 0;
  longint move_at = -100, direction_at = -100;
  int     delay_history [16];
  logic   move_last = 1'b0, direction_last = 1'b0, rst_last = 1'b1;
  bit     delay_started = 1'b0;

  always @(posedge clk_exp) begin
    if (delay_started) begin
      if (rst_last)
        check(delay_loadn === 1'b0, "delay_loadn not low in reset");
      else
        check(delay_loadn === 1'b1, "delay_loadn not high out of reset");
      if (!rst_last)
        check(!$isunknown({delay_move, delay_direction}), "delay_move or delay_direction unknown");
    end
    delay_started = 1'b1;

    // Register value
    if (rst_last) begin
      delay_goal = DELAY_RESET;
      delay_goal_from = -1;
      delay_due = -1;
    end else if (delay_goal_from >= 0 && cycle() >= delay_goal_from) begin
      delay_goal = delay_goal_next;
      delay_goal_from = -1;
      delay_walk_start = delay_cell;
      delay_walk_moves = 0;
      delay_due = cycle() + DELAY_FIRST - 2;
    end

    // Cell
    if (delay_loadn === 1'b0) begin
      delay_cell = DELAY_RESET;
      if (cycle() > 1)
        delay_loadn_low++;
    end else if (delay_loadn === 1'b1) begin
      if (delay_move === 1'b1 && move_last === 1'b1)
        check(1'b0, "delay_move high for two cycles");
      if (delay_direction !== direction_last) begin
        if (cycle() - move_at < DELAY_SETTLE)
          check(1'b0, $sformatf("delay_direction changed %0d cycles after a delay_move pulse", cycle() - move_at));
        direction_at = cycle();
      end
      if (delay_move === 1'b1 && move_last !== 1'b1) begin
        if (delay_cell == delay_goal)
          check(1'b0, $sformatf("delay_move with the delay at its setting %0d", delay_goal));
        else
          check(delay_direction == (delay_cell > delay_goal),
                $sformatf("delay_move with delay_direction %0d from tap %0d towards %0d", delay_direction, delay_cell, delay_goal));
        if (cycle() - direction_at < DELAY_SETTLE)
          check(1'b0, $sformatf("delay_move %0d cycles after delay_direction changed", cycle() - direction_at));
        if (delay_walk_moves > 0)
          check(cycle() - move_at == DELAY_INTERVAL, $sformatf("delay_move %0d cycles after the previous one", cycle() - move_at));
        else
          check(cycle() - move_at >= DELAY_INTERVAL, $sformatf("delay_move %0d cycles after the previous one", cycle() - move_at));
        if (delay_direction == 1'b0 && delay_cell < 127)
          delay_cell++;
        else if (delay_direction == 1'b1 && delay_cell > 0)
          delay_cell--;
        move_at = cycle();
        delay_moves++;
        delay_walk_moves++;
        delay_due = cycle() + DELAY_INTERVAL;
      end
      if (delay_due >= 0 && delay_cell != delay_goal && cycle() > delay_due) begin
        check(1'b0, $sformatf("delay stopped at tap %0d on its way to %0d", delay_cell, delay_goal));
        delay_due = -1;
      end
    end
    delay_history[cycle() % 16] = delay_cell;
    move_last = delay_move;
    direction_last = delay_direction;
    rst_last = rst_exp;
  end

  // Register port. Stimulus changes 1 ns after a clock edge. With now set,
  // the request starts in the present cycle.
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit error, input bit now = 1'b0);
    int wait_cycles;
    if (!now) begin
      @(posedge clk_exp);
      #1;
    end
    csr_valid = 1'b1;
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    wait_cycles = 0;
    do begin
      @(posedge clk_exp);
      wait_cycles++;
    end while (!csr_ready && wait_cycles < 20);
    check(wait_cycles == 2, $sformatf("register 0x%02h answered %0d cycles after the request", address, wait_cycles - 1));
    value = csr_rdata;
    error = csr_error;
    #1 csr_valid = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    csr_access(1'b0, address, '0, value, error);
    check(!error, $sformatf("read of register 0x%02h answered an error", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit error_expected = 1'b0);
    logic [31:0] value;
    bit error;
    csr_access(1'b1, address, data, value, error);
    check(error == error_expected, $sformatf("write of 0x%h to 0x%02h answered error=%0d", data, address, error));
  endtask

  localparam logic [15:0] COUNTER_ADDRESS [6] = '{T0_MARKS, SYNC_IN, SYNC_MOVED, SYNC_REJECTED, CODE_ERRORS, LOCK_LOSSES};
  localparam string COUNTER_NAME [6] = '{"T0_MARKS", "SYNC_IN", "SYNC_MOVED", "SYNC_REJECTED", "CODE_ERRORS", "LOCK_LOSSES"};
  longint expected_count [6] = '{0, 0, 0, 0, 0, 0};

  task automatic check_counters(string label, bit [5:0] mask = 6'h3F);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      if (!mask[i])
        continue;
      read_register(COUNTER_ADDRESS[i], value);
      check(value == 32'(i == 0 ? expected_count[i] : expected_count[i] & 16'hFFFF),
              $sformatf("%s: %s reads %0d, expected %0d", label, COUNTER_NAME[i], value,
                        i == 0 ? expected_count[i] : expected_count[i] & 16'hFFFF));
    end
  endtask

  task automatic read_counter(int index, output longint value);
    logic [31:0] word;
    read_register(COUNTER_ADDRESS[index], word);
    value = longint'(word);
  endtask

  task automatic read_status(output bit locked, output bit valid, output bit held);
    logic [31:0] value;
    read_register(STATUS, value);
    locked = value[0];
    valid = value[1];
    held = value[2];
    check(value[31:3] == '0, $sformatf("STATUS 0x%h has reserved bits set", value));
  endtask

  // Sequences
  task automatic wait_messages();
    while (messages.size() != 0)
      @(posedge clk_exp);
    repeat (60) @(posedge clk_exp);
  endtask

  task automatic wait_locked(string label);
    bit locked, valid, held;
    repeat (200) @(posedge clk_exp);
    read_status(locked, valid, held);
    check(locked, $sformatf("%s: not locked", label));
  endtask

  // A time-sync and what the DUT must do with it
  // Outcome 0 in sync, 1 held, 2 moves the counter to true time + new_shift
  task automatic sync_and_expect(longint offset, string label, int outcome, longint new_shift = 0);
    bit locked, valid, held;
    send_sync(offset, outcome == 2, new_shift);
    wait_messages();
    read_status(locked, valid, held);
    if (outcome == 1)
      check(held, $sformatf("%s: time-sync not held", label));
    else
      check(!held, $sformatf("%s: a time-sync is held", label));
  endtask

  task automatic reset_dut(int cycles = 10);
    @(posedge clk_exp);
    #1 rst_exp = 1'b1;
    time_expected = 1'b0;
    repeat (cycles) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
  endtask

  // The first setting must show in cycle k + 23 or k + 24 for a time-sync
  // that starts in cycle k, four cycles after its last bits
  task automatic adopt(string label, bit strict = 1'b0);
    longint start, rise;
    wait_locked(label);
    send_sync(0);
    while (messages.size() != 0)
      @(posedge clk_exp);
    start = syncs_sent[$].start;
    while (!exp_time_valid && cycle() < start + 60)
      @(posedge clk_exp);
    rise = cycle() - start;
    check(exp_time_valid, $sformatf("%s: first time-sync not adopted", label));
    base_error = signed_difference(exp_time, true_time(cycle()));
    if (strict) begin
      check(rise >= 23 && rise <= 24, $sformatf("%s: exp_time_valid rose %0d cycles after the time-sync's first bit", label, rise));
      check(base_error == 0, $sformatf("%s: exp_time %0d is %0d ns off the time-sync's time plus TSYNC_LATENCY",
                                       label, exp_time, base_error));
    end else begin
      effect_delay = int'(rise);
    end
    shift = 0;
    time_expected = 1'b1;
  endtask

  // Cases
  task automatic case_adopt();
    logic [31:0] value;
    bit error, locked, valid, held;

    // Reset values in the first cycle after reset
    rst_exp = 1'b1;
    repeat (5) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    csr_access(1'b0, EXP_TIME, '0, value, error, 1'b1);
    check(value == 0 && !error, $sformatf("EXP_TIME reads %0d in the first cycle after reset", value));
    read_register(STATUS, value);
    check(value == 0, $sformatf("STATUS reads 0x%h after reset", value));
    read_register(TSYNC_LATENCY, value);
    check(value == 48, $sformatf("TSYNC_LATENCY resets to %0d", value));
    check(!exp_time_valid, "exp_time_valid high after reset");

    // Adoption, then time-syncs within 8 ns
    adopt("first time-sync", 1'b1);
    expected_count[4] = 0;
    sync_and_expect(0, "offset 0", 0);
    sync_and_expect(8, "offset +8", 0);
    sync_and_expect(-8, "offset -8", 0);
    sync_and_expect(16, "offset +16", 1);
    sync_and_expect(0, "offset 0 after a held one", 0);
    expected_count[1] = 4;
    expected_count[3] = 1;
    repeat (5) begin
      send_t0(18'($urandom));
      wait_messages();
    end
    expected_count[0] = 5;

    // A different link delay
    write_register(TSYNC_LATENCY, 32'd100);
    read_register(TSYNC_LATENCY, value);
    check(value == 100, $sformatf("TSYNC_LATENCY reads %0d after writing 100", value));
    link_delay = 100;
    sync_and_expect(0, "link delay 100", 0);
    expected_count[1]++;
    check_counters("adopt", 6'b001111);
    read_status(locked, valid, held);
    check(locked && valid && !held, "STATUS after in-sync time-syncs");

    // EXP_TIME is the counter in the cycle of the read
    begin
      logic [17:0] at_request;
      @(posedge clk_exp);
      #1;
      at_request = 18'(true_time(cycle() + 1) + shift + base_error);
      csr_access(1'b0, EXP_TIME, '0, value, error, 1'b1);
      check(value == 32'(at_request) && !error, $sformatf("EXP_TIME reads %0d, counter %0d", value, at_request));
    end
  endtask

  task automatic case_move();
    longint moved, rejected;
    adopt("start");

    // One bad time-sync, then a good one: rejected, no move
    sync_and_expect(5000, "single time-sync 5 us off", 1);
    sync_and_expect(0, "good time-sync after it", 0);
    expected_count[1] = 1;
    expected_count[3] = 1;

    // The timing system moves its time by 400 ns: held, then taken
    time_base += 400;
    shift = -400;
    sync_and_expect(0, "first moved time-sync", 1);
    sync_and_expect(0, "second moved time-sync", 2, 0);
    expected_count[2] = 1;

    // Two bad ones that disagree: the first is dropped, the second held
    sync_and_expect(3000, "bad time-sync A", 1);
    sync_and_expect(-7000, "bad time-sync B", 1);
    sync_and_expect(0, "good time-sync", 0);
    expected_count[3] += 2;
    expected_count[1]++;

    // Held offsets within 8 ns of each other confirm. Either of the two may
    // be the one taken, so the check allows 4 ns either way.
    time_base += 1000;
    shift = -1000;
    sync_and_expect(0, "moved by 1000, first", 1);
    time_slack = 4;
    sync_and_expect(8, "moved by 1008, second", 2, 4);
    expected_count[2]++;

    // A backward move
    time_base -= 5000;
    shift += 5000;
    sync_and_expect(0, "moved by -5000, first", 1);
    sync_and_expect(0, "moved by -5000, second", 2, 0);
    time_slack = 0;
    repeat (100) @(posedge clk_exp);
    expected_count[2]++;
    check_counters("moves", 6'b001110);
  endtask

  task automatic case_max_rate();
    logic [17:0] t0;
    adopt("start");
    t0 = 18'($urandom);
    for (int i = 0; i < 2000; i++) begin
      t0 += 18'(20);
      send_t0(t0);
    end
    wait_messages();
    note($sformatf("%0d T0 marks back to back, latency %0d to %0d cycles", marks_sent, mark_latency_min, mark_latency_max));
    check(marks_seen == 2000 && marks_expected.size() == 0, $sformatf("%0d of 2000 T0 marks passed on", marks_seen));
    expected_count[0] = 2000;
    expected_count[1] = 0;
    check_counters("max rate", 6'b001111);
  endtask

  task automatic wait_before_wrap(longint ns);
    while (true_time(cycle()) < TIME_RANGE - ns || true_time(cycle()) > TIME_RANGE - ns + 200)
      @(posedge clk_exp);
  endtask

  task automatic case_wrap();
    logic [17:0] t0;

    // Adoption a few microseconds before the counter wraps
    time_base = (4 * TIME_RANGE - 8 * (cycle() + 800)) % TIME_RANGE;
    adopt("near the wrap");
    t0 = 18'(TIME_RANGE - 300);
    for (int i = 0; i < 20; i++) begin
      send_t0(t0);
      t0 += 18'(37);
    end
    wait_messages();

    // In-sync time-syncs on both sides of the next wrap
    wait_before_wrap(2000);
    for (int i = 0; i < 10; i++)
      sync_and_expect(i % 3 - 1, "in sync across the wrap", 0);

    // A move whose offset crosses the wrap
    wait_before_wrap(1000);
    time_base += 3000;
    shift = -3000;
    sync_and_expect(0, "moved across the wrap, first", 1);
    sync_and_expect(0, "moved across the wrap, second", 2, 0);
    repeat (100) @(posedge clk_exp);
    expected_count[0] = 20;
    expected_count[1] = 10;
    expected_count[2] = 1;
    check_counters("wrap", 6'b001111);
  endtask

  task automatic case_lock();
    logic [17:0] t0;
    longint losses;

    // The first three messages after reset are not acted on
    rst_exp = 1'b1;
    repeat (5) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    for (int i = 0; i < 3; i++)
      send_t0(18'(1000 + i), 1'b0);
    for (int i = 0; i < 20; i++)
      send_t0(18'(2000 + i));
    wait_messages();
    check(marks_seen == 20, $sformatf("%0d of the 20 marks after lock passed on", marks_seen));
    adopt("start");

    // Bit slip: comma off alignment
    slip_request = 1;
    marks_ok = 1'b0;
    repeat (400) @(posedge clk_exp);
    marks_expected.delete();
    marks_ok = 1'b1;
    expected_count[5]++;
    read_counter(5, losses);
    check(losses == expected_count[5], $sformatf("LOCK_LOSSES %0d after a bit slip", losses));
    wait_locked("after the bit slip");

    // Odd bit phase: a time-sync now agrees within 4 ns
    time_slack = 4;
    sync_and_expect(0, "odd bit phase", 0);
    send_t0(18'd5555);
    wait_messages();

    // A control character in symbol 2
    marks_ok = 1'b0;
    messages.push_back(plain(K_IN_BODY));
    wait_messages();
    repeat (200) @(posedge clk_exp);
    marks_expected.delete();
    marks_ok = 1'b1;
    expected_count[5]++;
    read_counter(5, losses);
    check(losses == expected_count[5], $sformatf("LOCK_LOSSES %0d after a control character in symbol 2", losses));
    wait_locked("after the control character");
    send_t0(18'd6666);
    wait_messages();
  endtask

  task automatic case_errors();
    message_t m;
    longint code_errors;
    adopt("start");
    read_counter(4, code_errors);
    expected_count[4] = code_errors;

    // T0 marks that must not be passed on
    m = plain(T0_MARK);
    m.t0 = {2'b00, 8'hB5, 8'h11};
    m.fault_symbol = 1;
    m.fault = CODE_FAULT;
    messages.push_back(m);
    m.fault = DISPARITY_FAULT;
    m.t0 = {2'b00, 8'hB5, 8'h22};
    messages.push_back(m);
    m = plain(T0_MARK);
    m.t0 = 18'h0_0033;
    m.bad_top = 1'b1;
    messages.push_back(m);
    messages.push_back(plain(DATA_FIRST));
    messages.push_back(plain(OTHER_K));
    send_t0(18'h0_0044);
    wait_messages();
    expected_count[4] += 2;
    expected_count[0] = 1;
    expected_count[1] = 0;

    // A time-sync with an error is ignored, so nothing is held
    m = plain(TIME_SYNC);
    m.offset = 4096;
    m.fault_symbol = 1;
    m.fault = CODE_FAULT;
    messages.push_back(m);
    wait_messages();
    expected_count[4]++;
    sync_and_expect(0, "time-sync after a bad one", 0);
    expected_count[1]++;
    check_counters("errors");
  endtask

  task automatic case_reset();
    logic [31:0] value;
    bit error;
    adopt("start");
    write_register(TSYNC_LATENCY, 32'd60);
    for (int i = 0; i < 30; i++)
      send_t0(18'(i * 100));

    // Reset in mid-traffic, then the first cycle after it
    repeat (300) @(posedge clk_exp);
    marks_ok = 1'b0;
    @(posedge clk_exp);
    #1 rst_exp = 1'b1;
    time_expected = 1'b0;
    repeat (6) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    csr_access(1'b0, TSYNC_LATENCY, '0, value, error, 1'b1);
    check(value == 48 && !error, $sformatf("TSYNC_LATENCY reads %0d after reset", value));
    check(!exp_time_valid, "exp_time_valid high after reset");
    for (int i = 0; i < 4; i++) begin
      read_register(COUNTER_ADDRESS[i], value);
      check(value == 0, $sformatf("%s reads %0d after reset", COUNTER_NAME[i], value));
    end
    wait_messages();
    marks_expected.delete();
    marks_ok = 1'b1;
    marks_seen = 0;
    adopt("after reset");
    for (int i = 0; i < 10; i++)
      send_t0(18'(i * 100 + 7));
    wait_messages();
    check(marks_seen == 10, $sformatf("%0d of 10 marks after the reset", marks_seen));
  endtask

  task automatic case_registers();
    logic [31:0] value;
    bit error;
    longint count;

    // Reset values of every counter, the first read in the first cycle
    rst_exp = 1'b1;
    repeat (5) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    csr_access(1'b0, COUNTER_ADDRESS[0], '0, value, error, 1'b1);
    check(value == 0 && !error, $sformatf("%s reads %0d, error %0d after reset", COUNTER_NAME[0], value, error));
    for (int i = 1; i < 6; i++) begin
      read_register(COUNTER_ADDRESS[i], value);
      check(value == 0, $sformatf("%s reads %0d after reset", COUNTER_NAME[i], value));
    end
    adopt("start");

    // Read-only registers and unused addresses
    begin
      logic [31:0] previous [6];
      foreach (COUNTER_ADDRESS[i])
        read_register(COUNTER_ADDRESS[i], previous[i]);
      write_register(STATUS, 32'h7, 1'b1);
      write_register(EXP_TIME, 32'h1, 1'b1);
      foreach (COUNTER_ADDRESS[i])
        write_register(COUNTER_ADDRESS[i], 32'h55, 1'b1);
      foreach (COUNTER_ADDRESS[i]) begin
        read_register(COUNTER_ADDRESS[i], value);
        check(value == previous[i], $sformatf("%s changed from %0d to %0d by a write", COUNTER_NAME[i], previous[i], value));
      end
    end
    write_register(16'h28, 32'h1, 1'b1);
    write_register(16'h2C, 32'h1, 1'b1);
    write_register(16'hFC, 32'h1, 1'b1);
    write_register(TSYNC_LATENCY, 32'hFFFF_FFFF);
    read_register(TSYNC_LATENCY, value);
    check(value == 32'h3_FFFF, $sformatf("TSYNC_LATENCY reads 0x%h after writing all ones", value));
    write_register(TSYNC_LATENCY, 32'd48);

    // T0_MARKS up to and past 16 bits, and SYNC_IN around its wrap
    for (int i = 0; i < 65600; i++) begin
      send_t0(18'(i));
      if (i % 2 == 0)
        send_sync(0);
      while (messages.size() > 4)
        @(posedge clk_exp);
      if (i == 65534) begin
        wait_messages();
        read_counter(0, count);
        check(count == 65535, $sformatf("T0_MARKS reads %0d after 65535 marks", count));
      end
    end
    wait_messages();
    read_counter(0, count);
    check(count == 65600, $sformatf("T0_MARKS reads %0d after 65600 marks", count));
    read_counter(1, count);
    check(count == 32800, $sformatf("SYNC_IN reads %0d after 32800 time-syncs", count));
    for (int i = 0; i < 32800; i++) begin
      send_sync(0);
      while (messages.size() > 4)
        @(posedge clk_exp);
    end
    wait_messages();
    read_counter(1, count);
    check(count == (65600 & 16'hFFFF), $sformatf("SYNC_IN reads %0d after 65600 time-syncs", count));
  endtask

  // Link input delay. A write takes effect at the clock edge that takes
  // the request, so the monitor applies it to moves from two cycles later.
  task automatic write_link_delay(input logic [31:0] data);
    logic [31:0] value;
    bit error;
    @(posedge clk_exp);
    #1;
    delay_goal_next = int'(data[6:0]);
    delay_goal_from = cycle() + 3;
    csr_access(1'b1, LINK_DELAY, data, value, error, 1'b1);
    check(!error, $sformatf("write of 0x%h to LINK_DELAY answered an error", data));
  endtask

  // The tap reached is read at the request's clock edge, so it must equal
  // the cell's tap of that cycle, give or take one cycle
  task automatic check_link_delay(string label, int tap = -1);
    logic [31:0] value;
    bit error, found;
    longint request;
    @(posedge clk_exp);
    #1;
    request = cycle() + 1;
    csr_access(1'b0, LINK_DELAY, '0, value, error, 1'b1);
    @(posedge clk_exp);
    check(!error, $sformatf("%s: read of LINK_DELAY answered an error", label));
    check(value[31:15] == '0 && !value[7], $sformatf("%s: LINK_DELAY 0x%h has reserved bits set", label, value));
    check(int'(value[6:0]) == delay_goal, $sformatf("%s: LINK_DELAY setting reads %0d, written %0d", label, value[6:0], delay_goal));
    found = 1'b0;
    for (longint at = request - 1; at <= request + 1; at++)
      found |= int'(value[14:8]) == delay_history[at % 16];
    check(found, $sformatf("%s: LINK_DELAY tap reached reads %0d, the DELAYF is at %0d", label, value[14:8],
                           delay_history[request % 16]));
    if (tap >= 0)
      check(int'(value[14:8]) == tap, $sformatf("%s: LINK_DELAY tap reached reads %0d, expected %0d", label, value[14:8], tap));
  endtask

  // One walk under link traffic, then the register at its end
  longint walk_marks = 0, walk_syncs = 0;

  task automatic walk(input logic [31:0] data, string label);
    int goal;
    longint began;
    goal = int'(data[6:0]);
    write_link_delay(data);
    began = cycle();
    while ((delay_goal_from >= 0 || delay_cell != goal) && cycle() < began + DELAY_FIRST + DELAY_INTERVAL * 128) begin
      if (messages.size() < 2) begin
        send_t0(18'($urandom));
        walk_marks++;
        if (walk_marks % 4 == 0) begin
          send_sync(0);
          walk_syncs++;
        end
      end
      check_link_delay(label);
      repeat (10) @(posedge clk_exp);
    end
    check(delay_cell == goal, $sformatf("%s: the DELAYF is at tap %0d, expected %0d", label, delay_cell, goal));
    check(delay_walk_moves == (goal > delay_walk_start ? goal - delay_walk_start : delay_walk_start - goal),
          $sformatf("%s: %0d delay_move pulses from tap %0d", label, delay_walk_moves, delay_walk_start));
    repeat (3 * DELAY_INTERVAL) @(posedge clk_exp);
    check_link_delay(label, goal);
  endtask

  task automatic case_link_delay();
    logic [31:0] value;
    bit error, locked, valid, held;
    longint loadn_before, moves_before;

    // Reset value in the first cycle after reset
    rst_exp = 1'b1;
    repeat (5) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    csr_access(1'b0, LINK_DELAY, '0, value, error, 1'b1);
    check(value == 32'h2222 && !error, $sformatf("LINK_DELAY reads 0x%h, error %0d in the first cycle after reset", value, error));
    check(delay_loadn_low == 5, $sformatf("delay_loadn low for %0d cycles of a 5-cycle reset", delay_loadn_low));
    repeat (40) @(posedge clk_exp);
    check(delay_cell == DELAY_RESET && delay_moves == 0, $sformatf("%0d delay_move pulses with nothing written", delay_moves));

    // Walks under a running link
    adopt("start");
    walk(32'd3, "down to 3");
    walk(32'd127, "up to 127");
    walk(32'(DELAY_RESET), "back to 34");
    write_link_delay(32'd114);
    repeat (DELAY_FIRST + DELAY_INTERVAL * 16) begin
      @(posedge clk_exp);
      if (delay_cell == 50)
        break;
    end
    check(delay_cell == 50, $sformatf("DELAYF at tap %0d on its way from 34 to 114", delay_cell));
    walk(32'd20, "turned at 50");
    walk(32'd0, "down to 0");

    // Bits outside the setting
    walk(32'hFFFF_FF80 | 32'd50, "written with bits 31:7 set");
    walk(32'h0000_7F05, "written with the tap reached field set");
    wait_messages();
    note($sformatf("%0d delay_move pulses, %0d T0 marks and %0d time-syncs sent during the walks",
                   delay_moves, walk_marks, walk_syncs));
    expected_count[0] = walk_marks;
    expected_count[1] = walk_syncs;
    check_counters("after the walks");
    read_status(locked, valid, held);
    check(locked && valid && !held, "STATUS after the walks");

    // clk_exp reset in the middle of a walk
    write_link_delay(32'd120);
    repeat (200) @(posedge clk_exp);
    check(delay_cell > 20 && delay_cell < 120, $sformatf("DELAYF at tap %0d before the reset", delay_cell));
    loadn_before = delay_loadn_low;
    @(posedge clk_exp);
    #1 rst_exp = 1'b1;
    time_expected = 1'b0;
    repeat (6) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    csr_access(1'b0, LINK_DELAY, '0, value, error, 1'b1);
    check(value == 32'h2222 && !error, $sformatf("LINK_DELAY reads 0x%h, error %0d in the first cycle after a reset", value, error));
    check(delay_loadn_low - loadn_before == 6, $sformatf("delay_loadn low for %0d cycles of a 6-cycle reset",
                                                         delay_loadn_low - loadn_before));
    check(delay_cell == DELAY_RESET, $sformatf("DELAYF at tap %0d after the reset", delay_cell));
    moves_before = delay_moves;
    repeat (200) @(posedge clk_exp);
    check(delay_moves == moves_before, $sformatf("%0d delay_move pulses after the reset", delay_moves - moves_before));
    check_link_delay("after the reset", DELAY_RESET);
  endtask

  // Case selection and the end of the run
  longint limit = 4000000;

  function automatic void finish();
    if (time_errors != 0)
      check(1'b0, $sformatf("exp_time off in %0d cycles", time_errors));
    $display("tb_timing_rx %s: %0d checks, %0d failed, %0d marks sent, %0d passed on",
             case_name, checks, failures, marks_sent, marks_seen);
    if (failures == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("limit=%d", limit));
    while (cycle() < limit)
      @(posedge clk_exp);
    check(1'b0, $sformatf("time-out after %0d cycles", limit));
    finish();
  end

  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "adopt";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    if (case_name != "adopt" && case_name != "lock" && case_name != "registers"
        && case_name != "link_delay") begin
      repeat (5) @(posedge clk_exp);
      #1 rst_exp = 1'b0;
    end

    case (case_name)
      "adopt":     case_adopt();
      "move":      case_move();
      "max_rate":  case_max_rate();
      "wrap":      case_wrap();
      "lock":      case_lock();
      "errors":    case_errors();
      "reset":     case_reset();
      "registers": case_registers();
      "link_delay": case_link_delay();
      default:     check(1'b0, "unknown case");
    endcase
    repeat (100) @(posedge clk_exp);
    finish();
  end

endmodule

`default_nettype wire
