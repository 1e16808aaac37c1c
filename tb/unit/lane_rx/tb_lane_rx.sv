// Unit testbench of lane_rx, one case per run (+case=NAME)

`default_nettype none

module tb_lane_rx;
  timeunit 1ns;
  timeprecision 1ps;

  import tb_line_code::*;

  parameter int ACQUIRE_LOG2 = 13;
  parameter int TRACK_LOG2   = 12;

  localparam int UNIT_PS    = 2000;
  localparam int TAP_PS     = 25;
  localparam int TAPS       = 128;
  localparam int FIFO_DEPTH = 512;

  localparam logic [15:0] CONTROL          = 16'h00;
  localparam logic [15:0] STATUS           = 16'h04;
  localparam logic [15:0] CODE_ERRORS      = 16'h20;
  localparam logic [15:0] DISPARITY_ERRORS = 16'h24;
  localparam logic [15:0] COMMA_ERRORS     = 16'h28;
  localparam logic [15:0] TRAINING_DROPS   = 16'h2C;
  localparam logic [15:0] FIFO_DROPS       = 16'h30;
  localparam logic [15:0] DRIFT_STEPS      = 16'h34;

  // Clocks, same frequency, unrelated phase
  logic sclk = 1'b0, clk_exp = 1'b0;
  logic rst_sclk = 1'b1, rst_exp = 1'b1;

  always #4 sclk = ~sclk;
  initial begin
    #2.7;
    forever #4 clk_exp = ~clk_exp;
  end

  // Unit under test
  logic [3:0]  sample = '0;
  logic        delay_loadn, delay_move, delay_direction, delay_cflag;
  logic        fifo_rd_valid, fifo_rd_ready = 1'b0;
  logic [33:0] fifo_rd_data;
  logic        lane_trained_exp;
  logic        csr_valid = 1'b0, csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ready, csr_error;
  logic [31:0] csr_rdata;

  lane_rx #(
    .TAPS         (TAPS),
    .ACQUIRE_LOG2 (ACQUIRE_LOG2),
    .TRACK_LOG2   (TRACK_LOG2)
  ) dut (.*);

  // Checks
  string case_name = "";
  int    checks = 0, failures = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 30)
        $display("%0d ns tb_lane_rx %s: FAIL %s", $time, case_name, what);
    end
  endfunction

  function automatic void note(string what);
    $display("%0d ns tb_lane_rx %s: %s", $time, case_name, what);
  endfunction

  longint sclk_cycle = 0, exp_cycle = 0;

  // Line model. The transition zone of each bit is zone_ps wide on either
  // side of the edge, and a sample that falls in it takes one of the two
  // bits at random. The delay model follows the DELAYF pins.
  real    phase_ps = 500.0;
  real    drift_ps = 0.0;
  int     zone_ps = 400;
  int     tap_limit = TAPS - 1;
  int     line_tap = 0;

  localparam int BUFFER = 1 << 14;
  bit         line_bits [BUFFER];
  longint     bits_made = 0;
  logic [9:0] current_symbol;
  int         symbol_bits_left = 0;
  logic [9:0] symbols [$];
  bit         tx_rd = 1'b0;
  int         slip_request = 0;
  bit         slip_before_idle = 1'b0;

  // Traffic shape and injections
  typedef enum int {PLAIN, INJECT_CODE, INJECT_DISPARITY, INJECT_COMMA} injection_t;

  int          idle_permille = 250, mark_permille = 150;
  int          idle_every = 256;
  int          since_idle = 0;
  injection_t  injections [$];
  int          injection_gap = 0, gap_left = 0;
  longint      slots_made = 0;
  logic [23:0] word_count = '0;
  logic [17:0] mark_time = '0;
  bit          last_slot_entry = 1'b0;

  typedef struct {
    logic [33:0] entry;
    bit          dropped;
    longint      end_cycle;
  } sent_t;

  sent_t  sent [$];
  longint entries_sent = 0, entries_received = 0;

  // Slots
  function automatic void push_bytes(logic [7:0] bytes [4], bit control_first, injection_t injection);
    for (int i = 0; i < 4; i++) begin
      fault_t     fault;
      bit         control;
      logic [9:0] code;
      fault = CLEAN;
      control = (i == 0) && control_first;
      if (i == 1 && injection == INJECT_CODE)
        fault = CODE_FAULT;
      if (i == 1 && injection == INJECT_DISPARITY)
        fault = DISPARITY_FAULT;
      if (i == 2 && injection == INJECT_COMMA)
        control = 1'b1;
      {tx_rd, code} = encode(bytes[i], control, tx_rd, fault);
      symbols.push_back(code);
    end
  endfunction

  function automatic void make_slot();
    injection_t  injection;
    logic [7:0]  bytes [4];
    int          pick;
    sent_t       item;

    injection = PLAIN;
    if (injections.size() != 0) begin
      if (gap_left == 0) begin
        injection = injections.pop_front();
        gap_left = injection_gap;
      end else begin
        gap_left--;
      end
    end

    pick = $urandom_range(999);
    slots_made++;
    item.dropped = 1'b0;
    item.end_cycle = sclk_cycle + 10;

    if (injection != PLAIN) begin
      // D21.5 on both sides of the fault, whose alternating bits cannot
      // join the fault's runs of four into a comma
      bytes = '{8'hB5, 8'h00, 8'hB5, 8'($urandom)};
      if (injection == INJECT_COMMA)
        bytes[2] = 8'hBC;
      push_bytes(bytes, 1'b0, injection);
      // The entry held before this slot is dropped with it
      if (last_slot_entry && sent.size() != 0)
        sent[$].dropped = 1'b1;
      last_slot_entry = 1'b0;
      since_idle++;
    end else if (since_idle >= idle_every - 1 || pick < idle_permille) begin
      // A slip here moves the comma one bit off the symbol alignment
      if (slip_before_idle) begin
        slip_request = 1;
        slip_before_idle = 1'b0;
      end
      bytes = '{8'hBC, 8'h00, 8'h00, 8'h00};
      push_bytes(bytes, 1'b1, PLAIN);
      last_slot_entry = 1'b0;
      since_idle = 0;
    end else if (pick < idle_permille + mark_permille) begin
      mark_time += 18'($urandom_range(1, 12));
      bytes = '{8'h3C, {6'b0, mark_time[17:16]}, mark_time[15:8], mark_time[7:0]};
      push_bytes(bytes, 1'b1, PLAIN);
      item.entry = {2'd1, 8'h00, 6'b0, mark_time};
      sent.push_back(item);
      entries_sent++;
      last_slot_entry = 1'b1;
      since_idle = 0;
    end else begin
      word_count++;
      bytes = '{8'($urandom), word_count[23:16], word_count[15:8], word_count[7:0]};
      push_bytes(bytes, 1'b0, PLAIN);
      item.entry = {2'd0, bytes[0], bytes[1], bytes[2], bytes[3]};
      sent.push_back(item);
      entries_sent++;
      last_slot_entry = 1'b1;
      since_idle++;
    end
  endfunction

  function automatic void make_bits(longint upto);
    while (bits_made <= upto) begin
      if (slip_request > 0) begin
        line_bits[bits_made % BUFFER] = line_bits[(bits_made + BUFFER - 1) % BUFFER];
        bits_made++;
        slip_request--;
        continue;
      end
      if (symbol_bits_left == 0) begin
        if (symbols.size() == 0)
          make_slot();
        current_symbol = symbols.pop_front();
        symbol_bits_left = 10;
      end
      line_bits[bits_made % BUFFER] = current_symbol[10 - symbol_bits_left];
      symbol_bits_left--;
      bits_made++;
    end
  endfunction

  // Value seen by sample k, taken at k * UNIT_PS on the sampling clock
  function automatic bit line_value(longint k);
    real    x;
    longint b;
    real    m;
    x = real'(k) * UNIT_PS - line_tap * TAP_PS - phase_ps;
    b = longint'($floor(x / UNIT_PS));
    m = x - real'(b) * UNIT_PS;
    make_bits(b + 1);
    if (b < 1)
      return 1'b0;
    if (m < zone_ps && $urandom_range(1))
      return line_bits[(b - 1) % BUFFER];
    if (m > UNIT_PS - zone_ps && $urandom_range(1))
      return line_bits[(b + 1) % BUFFER];
    return line_bits[b % BUFFER];
  endfunction

  // Clean taps at the present phase, and the centre of the longest run
  function automatic bit tap_clean(int tap);
    real x, m;
    x = -tap * TAP_PS - phase_ps;
    m = x - $floor(x / UNIT_PS) * UNIT_PS;
    return m >= zone_ps && m <= UNIT_PS - zone_ps;
  endfunction

  function automatic int longest_run();
    int best, run;
    best = 0;
    run = 0;
    for (int t = 0; t <= tap_limit; t++) begin
      run = tap_clean(t) ? run + 1 : 0;
      if (run > best)
        best = run;
    end
    return best;
  endfunction

  function automatic bit near_centre(int tap, int slack);
    int best, run;
    best = longest_run();
    run = 0;
    for (int t = 0; t <= tap_limit; t++) begin
      run = tap_clean(t) ? run + 1 : 0;
      if (run == best && (t + 1 > tap_limit || !tap_clean(t + 1))) begin
        if (2 * tap >= 2 * t - (best - 1) - 2 * slack && 2 * tap <= 2 * t - (best - 1) + 2 * slack)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Distance in taps from tap to the nearest unclean tap
  function automatic int margin(int tap);
    for (int d = 0; d < TAPS; d++)
      if (!tap_clean(tap - d) || !tap_clean(tap + d))
        return d;
    return TAPS;
  endfunction

  // Delay pins, sampler and the delay control rules
  assign delay_cflag = delay_direction ? line_tap == 0 : line_tap == tap_limit;

  int  since_move = 100;
  bit  move_last = 1'b0, direction_last = 1'b0, loadn_last = 1'b1;
  int  loadn_pulses = 0, moves_seen = 0;
  int  moves_beyond = 0;

  always @(posedge sclk) begin
    logic [3:0] next_sample;
    sclk_cycle++;

    if (!rst_sclk) begin
      if (delay_move) begin
        check(!move_last, "delay_move high for more than one cycle");
        check(since_move + 1 >= 8, $sformatf("delay_move %0d cycles after the previous one", since_move + 1));
        check(delay_direction == direction_last, "delay_direction changed in the cycle of the move");
        moves_seen++;
        since_move = 0;
      end else begin
        since_move++;
      end
      if (!delay_loadn) begin
        check(loadn_last, "delay_loadn low for more than one cycle");
        loadn_pulses++;
      end
    end
    move_last = delay_move;
    direction_last = delay_direction;
    loadn_last = delay_loadn;

    if (!delay_loadn) begin
      line_tap = 0;
    end else if (delay_move) begin
      if (!delay_direction && line_tap < tap_limit)
        line_tap++;
      else if (delay_direction && line_tap > 0)
        line_tap--;
      else
        moves_beyond++;
    end

    phase_ps += drift_ps;
    for (int j = 0; j < 4; j++)
      next_sample[j] = line_value(4 * (sclk_cycle + 8) + j);
    sample <= next_sample;
  end

  // Reader and entry checks
  int     ready_permille = 1000;
  bit     gap_ok = 1'b0;
  bit     corrupt_ok = 1'b0;
  longint corrupted = 0;
  longint skipped_total = 0;
  longint stale_cycle = -1;
  longint stale_from_exp = -1;
  longint last_latency = 0, max_latency = 0;

  // Periods without training, in sclk cycles, for the untrained rule
  longint untrained_from [$] = '{0};
  longint untrained_to [$] = '{64'h7FFF_FFFF_FFFF};
  bit     trained_last = 1'b0;
  int     training_falls = 0;

  function automatic void receive(logic [33:0] data);
    int     found, skipped;
    entries_received++;
    check(data[33:32] <= 2'd1, $sformatf("entry kind %0d", data[33:32]));

    found = -1;
    for (int i = 0; i < sent.size(); i++)
      if (sent[i].entry == data) begin
        found = i;
        break;
      end
    if (found < 0) begin
      if (corrupt_ok) begin
        corrupted++;
        note($sformatf("entry %h was never sent, next expected %h", data, sent.size() != 0 ? sent[0].entry : 34'h0));
      end else begin
        check(1'b0, $sformatf("entry %h was never sent, next expected %h", data,
                              sent.size() != 0 ? sent[0].entry : 34'h0));
      end
      return;
    end

    check(!sent[found].dropped, $sformatf("entry %h was written although the slot after it had an error", data));
    skipped = 0;
    for (int i = 0; i < found; i++)
      if (!sent[i].dropped)
        skipped++;
    if (!gap_ok)
      check(skipped == 0, $sformatf("%0d entries lost before %h, first %h", skipped, data, sent[0].entry));
    skipped_total += skipped;

    if (stale_from_exp >= 0 && exp_cycle >= stale_from_exp)
      check(sent[found].end_cycle >= stale_cycle,
            $sformatf("entry %h sent at cycle %0d read after the reset at %0d", data,
                      sent[found].end_cycle, stale_cycle));

    for (int i = 0; i < untrained_from.size(); i++)
      check(!(sent[found].end_cycle > untrained_from[i] + 24 && sent[found].end_cycle < untrained_to[i] - 24),
            $sformatf("entry %h sent at cycle %0d while the lane was untrained (%0d to %0d)", data,
                      sent[found].end_cycle, untrained_from[i], untrained_to[i]));

    last_latency = exp_cycle - sent[found].end_cycle;
    if (last_latency > max_latency)
      max_latency = last_latency;

    for (int i = 0; i <= found; i++)
      void'(sent.pop_front());
  endfunction

  int reset_exp_cycles = 0, reset_sclk_cycles = 0;
  always @(posedge sclk)
    reset_sclk_cycles = rst_sclk ? reset_sclk_cycles + 1 : 0;

  always @(posedge clk_exp) begin
    exp_cycle++;
    reset_exp_cycles = rst_exp ? reset_exp_cycles + 1 : 0;
    if (rst_exp || reset_sclk_cycles > 4)
      check(!fifo_rd_valid, "fifo_rd_valid high during a reset");
    if (fifo_rd_valid && fifo_rd_ready)
      receive(fifo_rd_data);
    fifo_rd_ready <= $urandom_range(999) < ready_permille;

    if (lane_trained_exp != trained_last) begin
      if (!lane_trained_exp) begin
        training_falls++;
        untrained_from.push_back(sclk_cycle);
        untrained_to.push_back(64'h7FFF_FFFF_FFFF);
      end else if (untrained_to.size() != 0) begin
        untrained_to[$] = sclk_cycle;
      end
      trained_last = lane_trained_exp;
    end
  end

  // Register port
  // Stimulus from the case tasks changes 1 ns after a clock edge. With now
  // set, the request starts in the present cycle, which the caller has just
  // entered.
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

  // Counters, compared with what the case expects. A negative value skips.
  localparam logic [15:0] COUNTER_ADDRESS [6] = '{CODE_ERRORS, DISPARITY_ERRORS, COMMA_ERRORS,
                                                  TRAINING_DROPS, FIFO_DROPS, DRIFT_STEPS};
  localparam string COUNTER_NAME [6] = '{"CODE_ERRORS", "DISPARITY_ERRORS", "COMMA_ERRORS",
                                         "TRAINING_DROPS", "FIFO_DROPS", "DRIFT_STEPS"};
  int expected_count [6] = '{0, 0, 0, 0, 0, 0};

  task automatic check_counters(string label, bit [5:0] mask = 6'h3F);
    logic [31:0] value;
    repeat (40) @(posedge clk_exp);
    for (int i = 0; i < 6; i++) begin
      read_register(COUNTER_ADDRESS[i], value);
      if (mask[i])
        check(value == 32'(expected_count[i] & 16'hFFFF),
              $sformatf("%s: %s reads %0d, expected %0d", label, COUNTER_NAME[i], value, expected_count[i] & 16'hFFFF));
    end
  endtask

  task automatic read_counter(int index, output int value);
    logic [31:0] word;
    read_register(COUNTER_ADDRESS[index], word);
    value = int'(word);
  endtask

  task automatic read_status(output bit trained, output bit sweeping, output int tap);
    logic [31:0] value;
    read_register(STATUS, value);
    trained = value[0];
    sweeping = value[1];
    tap = int'(value[14:8]);
    check(value[31:15] == '0 && value[7:2] == '0, $sformatf("STATUS 0x%h has reserved bits set", value));
  endtask

  // Sequences
  task automatic reset_all(int cycles = 10);
    rst_sclk = 1'b1;
    rst_exp = 1'b1;
    repeat (cycles) @(posedge sclk);
    @(posedge sclk);
    #1 rst_sclk = 1'b0;
    @(posedge clk_exp);
    #1 rst_exp = 1'b0;
  endtask

  task automatic wait_trained(string label, int limit = 3000000);
    int waited;
    waited = 0;
    while (!lane_trained_exp && waited < limit) begin
      @(posedge clk_exp);
      waited++;
    end
    check(lane_trained_exp, $sformatf("%s: lane not trained after %0d cycles", label, waited));
  endtask

  task automatic check_trained_tap(string label);
    bit trained, sweeping;
    int tap;
    repeat (4) @(posedge clk_exp);
    read_status(trained, sweeping, tap);
    check(trained && !sweeping, $sformatf("%s: STATUS trained=%0d sweeping=%0d", label, trained, sweeping));
    check(tap == line_tap, $sformatf("%s: STATUS tap %0d, delay line at %0d", label, tap, line_tap));
    check(near_centre(line_tap, 1), $sformatf("%s: tap %0d not at the centre of the longest clean run (%0d taps, margin %0d)",
                                              label, line_tap, longest_run(), margin(line_tap)));
  endtask

  task automatic run_slots(int count);
    longint target;
    target = slots_made + count;
    while (slots_made < target)
      @(posedge sclk);
  endtask

  task automatic drain(int cycles = 2000);
    int saved;
    saved = ready_permille;
    ready_permille = 1000;
    repeat (cycles) @(posedge clk_exp);
    ready_permille = saved;
  endtask

  task automatic inject(injection_t kind, int count, int gap);
    injection_gap = gap;
    gap_left = 0;
    for (int i = 0; i < count; i++)
      injections.push_back(kind);
    while (injections.size() != 0)
      @(posedge sclk);
    run_slots(4);
  endtask

  // Trains from a random phase and delay tap. Probes are turned off unless
  // asked for, because an injected error during a probe moves the delay.
  task automatic start_lane(string label, bit track = 1'b0);
    line_tap = $urandom_range(TAPS - 1);
    phase_ps = real'($urandom_range(UNIT_PS - 1));
    note($sformatf("%s: phase %0.0f ps, delay line starts at tap %0d, longest clean run %0d taps",
                   label, phase_ps, line_tap, longest_run()));
    gap_ok = 1'b1;
    reset_all();
    if (!track)
      write_register(CONTROL, 32'h1);
    wait_trained(label);
    check_trained_tap(label);
    run_slots(100);
    drain();
    gap_ok = 1'b0;
    skipped_total = 0;
  endtask

  // Cases
  task automatic case_train();
    bit trained, sweeping;
    int tap, first_loadn;
    for (int trial = 0; trial < 3; trial++) begin
      string label;
      label = $sformatf("trial %0d", trial);
      line_tap = $urandom_range(TAPS - 1);
      phase_ps = real'($urandom_range(UNIT_PS - 1));
      note($sformatf("%s: phase %0.0f ps, delay line starts at tap %0d, longest clean run %0d taps",
                     label, phase_ps, line_tap, longest_run()));
      rst_sclk = 1'b1;
      rst_exp = 1'b1;
      repeat (10) @(posedge sclk);
      first_loadn = loadn_pulses;
      gap_ok = 1'b1;
      @(posedge sclk);
      #1 rst_sclk = 1'b0;
      @(posedge clk_exp);
      #1 rst_exp = 1'b0;
      repeat (2000) @(posedge clk_exp);
      read_status(trained, sweeping, tap);
      check(!trained && sweeping, $sformatf("%s: STATUS during the sweep trained=%0d sweeping=%0d", label, trained, sweeping));
      check(loadn_pulses == first_loadn + 1, $sformatf("%s: %0d delay_loadn pulses at the start of the sweep",
                                                       label, loadn_pulses - first_loadn));
      check(!lane_trained_exp && entries_received == 0, $sformatf("%s: trained or entries before the sweep ended", label));
      wait_trained(label);
      check_trained_tap(label);
      run_slots(100);
      drain();
      gap_ok = 1'b0;
      run_slots(3000);
      drain();
      check(entries_received > 0, $sformatf("%s: no entry arrived", label));
      check_counters(label);
      entries_received = 0;
      sent.delete();
    end
  endtask

  task automatic case_full_rate();
    start_lane("start");
    drain();

    // Hit words only, an idle every 256 slots, reader always ready
    idle_permille = 0;
    mark_permille = 0;
    max_latency = 0;
    run_slots(20000);
    drain();
    note($sformatf("full rate: %0d entries, longest latency %0d cycles", entries_received, max_latency));
    check(max_latency <= 20, $sformatf("full rate: entry latency up to %0d cycles", max_latency));

    // Time marks and hits mixed, reader stalling
    mark_permille = 300;
    ready_permille = 150;
    run_slots(20000);
    drain();
    ready_permille = 1000;
    check(sent.size() < 5, $sformatf("%0d entries still waiting after the drain", sent.size()));
    check_counters("full rate");
  endtask

  task automatic drift(real taps, int cycles_per_tap);
    int   cycles;
    bit   trained, sweeping;
    int   tap_before, tap_after, steps, code, disparity;
    read_status(trained, sweeping, tap_before);
    gap_ok = 1'b1;
    drift_ps = (taps < 0 ? -TAP_PS : TAP_PS) / real'(cycles_per_tap);
    cycles = int'((taps < 0 ? -taps : taps) * cycles_per_tap);
    repeat (cycles) @(posedge sclk);
    drift_ps = 0.0;
    repeat (5 * (1 << TRACK_LOG2)) @(posedge sclk);
    drain();

    // STATUS shows a probe's tap while TRACK is set, so tracking is stopped
    // and any probe under way (2^11 symbols) is let finish before the read
    write_register(CONTROL, 32'h1);
    repeat (3 * 2048 * 5 / 2) @(posedge sclk);
    drain();
    read_status(trained, sweeping, tap_after);
    read_counter(5, steps);
    read_counter(0, code);
    read_counter(1, disparity);
    note($sformatf("drift of %0.0f taps: tap %0d to %0d, %0d drift steps, %0d code and %0d disparity errors, %0d entries lost, %0d corrupted",
                   taps, tap_before, tap_after, steps, code, disparity, skipped_total, corrupted));
    check(trained && lane_trained_exp, "lane lost training during the drift");
    check(training_falls == 0, "lane_trained_exp fell during the drift");
    check(steps > 0 && steps == (tap_after > tap_before ? tap_after - tap_before : tap_before - tap_after),
          $sformatf("DRIFT_STEPS %0d against a tap move of %0d", steps, tap_after - tap_before));
    check(tap_after == line_tap, $sformatf("STATUS tap %0d, delay line at %0d", tap_after, line_tap));
    check(margin(line_tap) >= 2, $sformatf("tap %0d ends %0d taps from the eye edge", line_tap, margin(line_tap)));
    check(skipped_total < entries_received / 100, $sformatf("%0d entries lost of %0d", skipped_total, entries_received));
    check(corrupted <= entries_received / 1000, $sformatf("%0d corrupted entries of %0d", corrupted, entries_received));
    expected_count[5] = steps;
    check_counters("drift", 6'b001000);
  endtask

  task automatic case_drift(real taps);
    zone_ps = 600;
    start_lane("start", 1'b1);
    corrupt_ok = 1'b1;
    drift(taps, 4 * ((1 << TRACK_LOG2) + 4200));
  endtask

  task automatic case_errors_below();
    start_lane("start");
    drain();

    // Bursts 300 slots apart, so that no two share a block of 256
    inject(INJECT_CODE, 7, 0);
    drain();
    expected_count[0] += 7;
    check_counters("7 code errors in a row");
    run_slots(300);

    inject(INJECT_DISPARITY, 7, 0);
    drain();
    expected_count[1] += 7;
    check_counters("7 disparity errors in a row");
    run_slots(300);

    for (int i = 0; i < 7; i++)
      injections.push_back(i % 2 ? INJECT_CODE : INJECT_DISPARITY);
    inject(PLAIN, 0, 3);
    drain();
    expected_count[0] += 3;
    expected_count[1] += 4;
    check_counters("7 mixed errors within 25 slots");
    run_slots(300);

    // Eight errors, but never eight within 256 slots
    inject(INJECT_CODE, 8, 40);
    drain();
    expected_count[0] += 8;
    check_counters("8 code errors over 288 slots");
    check(lane_trained_exp && training_falls == 0, "lane dropped training below the error limit");
  endtask

  task automatic drop_and_retrain(string label);
    gap_ok = 1'b1;
    repeat (20) @(posedge clk_exp);
    check(!lane_trained_exp, $sformatf("%s: lane still trained", label));
    wait_trained(label, 200000);
    run_slots(200);
    drain();
    gap_ok = 1'b0;
    expected_count[3]++;
  endtask

  task automatic case_errors_above();
    start_lane("start");
    drain();

    for (int trial = 0; trial < 4; trial++) begin
      run_slots($urandom_range(1, 300));
      inject(INJECT_CODE, 8, 15);
      expected_count[0] += 8;
      drop_and_retrain($sformatf("8 code errors within 113 slots, trial %0d", trial));
      check_counters($sformatf("code errors, trial %0d", trial));
    end

    inject(INJECT_DISPARITY, 8, 0);
    expected_count[1] += 8;
    drop_and_retrain("8 disparity errors in a row");
    check_counters("disparity errors");

    for (int i = 0; i < 8; i++)
      injections.push_back(i % 2 ? INJECT_CODE : INJECT_DISPARITY);
    inject(PLAIN, 0, 17);
    expected_count[0] += 4;
    expected_count[1] += 4;
    drop_and_retrain("8 mixed errors within 127 slots");
    check_counters("mixed errors");
  endtask

  task automatic case_comma_misplaced();
    int loadn_before;
    start_lane("start");
    drain();
    loadn_before = loadn_pulses;
    inject(INJECT_COMMA, 1, 0);
    expected_count[2]++;
    drop_and_retrain("K28.5 in slot position 2");
    check_counters("misplaced comma");
    check(loadn_pulses == loadn_before, "the lane swept again after a drop");
    check_trained_tap("after the drop");
  endtask

  task automatic case_bit_slip();
    int loadn_before;
    start_lane("start");
    drain();
    loadn_before = loadn_pulses;
    slip_before_idle = 1'b1;
    while (slip_before_idle)
      @(posedge sclk);
    repeat (200) @(posedge sclk);
    expected_count[2]++;
    drop_and_retrain("one bit slip before an idle slot");
    check_counters("bit slip", 6'b111100);
    check(loadn_pulses == loadn_before, "the lane swept again after a drop");
    begin
      int code, disparity;
      read_counter(0, code);
      read_counter(1, disparity);
      check(code + disparity < 8, $sformatf("%0d code and %0d disparity errors before the comma", code, disparity));
    end
  endtask

  task automatic case_fifo_full();
    longint received_before, sent_before;
    int held;
    start_lane("start");
    idle_permille = 0;
    mark_permille = 100;
    drain();

    // Reader stopped long enough for the 16-bit drop count to wrap
    ready_permille = 0;
    repeat (20) @(posedge clk_exp);
    received_before = entries_received;
    sent_before = entries_sent;
    gap_ok = 1'b1;
    skipped_total = 0;
    repeat (10 * 70000) @(posedge sclk);
    check(fifo_rd_valid, "fifo_rd_valid low with a full FIFO");

    // The first gap in the read order must come after the FIFO's depth
    ready_permille = 1000;
    held = 0;
    while (skipped_total == 0 && held < 2000) begin
      @(posedge clk_exp);
      held = int'(entries_received - received_before);
    end
    check(held == FIFO_DEPTH + 1, $sformatf("first gap after %0d entries, expected after %0d", held - 1, FIFO_DEPTH));
    expected_count[4] = int'(skipped_total);
    note($sformatf("FIFO full: %0d entries sent while stopped, %0d dropped", entries_sent - sent_before, skipped_total));
    gap_ok = 1'b0;
    drain();
    check_counters("FIFO drops after 70,000 entries");
    check(skipped_total > 65536, "too few drops to wrap the counter");
  endtask

  task automatic case_registers();
    logic [31:0] value;
    bit error, trained, sweeping;
    int tap, loadn_before, moves_before;

    // Reset values, the first read in the first cycle after rst_exp
    gap_ok = 1'b1;
    rst_sclk = 1'b1;
    rst_exp = 1'b1;
    repeat (10) @(posedge clk_exp);
    #1;
    rst_sclk = 1'b0;
    rst_exp = 1'b0;
    csr_access(1'b0, CONTROL, '0, value, error, 1'b1);
    check(value == 32'h0000_0003 && !error, $sformatf("CONTROL resets to 0x%h", value));
    read_register(STATUS, value);
    check(value[0] == 1'b0 && value[14:8] == '0, $sformatf("STATUS after reset 0x%h", value));
    for (int i = 0; i < 6; i++) begin
      read_register(COUNTER_ADDRESS[i], value);
      check(value == '0, $sformatf("%s resets to %0d", COUNTER_NAME[i], value));
    end

    // Read-only registers and unused addresses
    wait_trained("start");
    run_slots(100);
    drain();
    gap_ok = 1'b0;
    write_register(STATUS, 32'hFFFF_FFFF, 1'b1);
    for (int i = 0; i < 6; i++)
      write_register(COUNTER_ADDRESS[i], 32'h1234, 1'b1);
    foreach (COUNTER_ADDRESS[i]) begin
      read_register(COUNTER_ADDRESS[i], value);
      check(value == '0, $sformatf("%s changed by a write", COUNTER_NAME[i]));
    end
    write_register(16'h08, 32'h1, 1'b1);
    write_register(16'h1C, 32'h1, 1'b1);
    write_register(16'h38, 32'h1, 1'b1);
    write_register(16'hFC, 32'h1, 1'b1);
    write_register(16'h02, 32'h1, 1'b1);
    read_status(trained, sweeping, tap);
    check(trained && tap == line_tap, "STATUS changed by a write");

    // TRACK off: no probes while trained
    write_register(CONTROL, 32'h1);
    read_register(CONTROL, value);
    check(value == 32'h1, $sformatf("CONTROL reads 0x%h after writing 0x1", value));
    repeat (100) @(posedge sclk);
    moves_before = moves_seen;
    repeat (3 << TRACK_LOG2) @(posedge sclk);
    check(moves_seen == moves_before, $sformatf("%0d delay moves with TRACK clear", moves_seen - moves_before));
    write_register(CONTROL, 32'h3);
    repeat (3 << TRACK_LOG2) @(posedge sclk);
    check(moves_seen > moves_before, "no probe with TRACK set");

    // RETRAIN starts a sweep and reads back as zero
    loadn_before = loadn_pulses;
    write_register(CONTROL, 32'h103);
    read_register(CONTROL, value);
    check(value == 32'h3, $sformatf("CONTROL reads 0x%h after RETRAIN", value));
    repeat (20) @(posedge clk_exp);
    check(loadn_pulses == loadn_before + 1, "RETRAIN started no sweep");
    check(!lane_trained_exp, "lane still trained after RETRAIN");
    read_status(trained, sweeping, tap);
    check(sweeping && !trained, "STATUS does not show the sweep after RETRAIN");
    gap_ok = 1'b1;
    wait_trained("after RETRAIN");
    check_trained_tap("after RETRAIN");

    // ENABLE clear stops the lane and its delay control
    write_register(CONTROL, 32'h2);
    repeat (20) @(posedge clk_exp);
    check(!lane_trained_exp, "lane still trained with ENABLE clear");
    moves_before = moves_seen;
    loadn_before = loadn_pulses;
    repeat (20000) @(posedge sclk);
    check(moves_seen == moves_before && loadn_pulses == loadn_before, "delay control active with ENABLE clear");
    read_status(trained, sweeping, tap);
    check(!trained && !sweeping, "STATUS shows activity with ENABLE clear");
    drain();
    entries_received = 0;
    repeat (5000) @(posedge sclk);
    check(entries_received == 0, "entries written with ENABLE clear");
    write_register(CONTROL, 32'h3);
    repeat (20) @(posedge clk_exp);
    check(loadn_pulses == loadn_before + 1, "setting ENABLE started no sweep");
    wait_trained("after ENABLE");
    check_trained_tap("after ENABLE");
    drain();
    check_counters("registers", 6'b110111);
  endtask

  task automatic case_reset_sclk();
    int loadn_before, waited;
    start_lane("start");
    drain();
    inject(INJECT_CODE, 3, 5);
    inject(INJECT_DISPARITY, 2, 5);
    inject(INJECT_COMMA, 1, 0);
    expected_count[0] += 3;
    expected_count[1] += 2;
    expected_count[2] += 1;
    drop_and_retrain("misplaced comma before the reset");
    check_counters("before rst_sclk");

    // Reset with entries waiting in the FIFO
    ready_permille = 0;
    repeat (300) @(posedge clk_exp);
    check(fifo_rd_valid, "no entry waiting before the reset");
    gap_ok = 1'b1;
    @(posedge sclk);
    #1 rst_sclk = 1'b1;
    repeat (2) @(posedge sclk);
    stale_cycle = sclk_cycle;
    stale_from_exp = exp_cycle + 2;
    ready_permille = 1000;
    repeat (20) @(posedge sclk);
    loadn_before = loadn_pulses;
    #1 rst_sclk = 1'b0;
    waited = 0;
    while (loadn_pulses == loadn_before && waited < 50) begin
      @(posedge sclk);
      waited++;
    end
    check(waited <= 8, $sformatf("sweep started %0d cycles after rst_sclk", waited));
    check(!lane_trained_exp, "lane_trained_exp high after rst_sclk");
    wait_trained("after rst_sclk");
    check_trained_tap("after rst_sclk");
    run_slots(500);
    drain();
    gap_ok = 1'b0;
    run_slots(500);
    drain();
    check_counters("after rst_sclk");
  endtask

  task automatic case_reset_exp();
    logic [31:0] value;
    bit error;
    int loadn_before;
    start_lane("start");
    drain();

    // An odd number of RETRAIN writes before the reset
    write_register(CONTROL, 32'h103);
    gap_ok = 1'b1;
    repeat (20) @(posedge clk_exp);
    wait_trained("after RETRAIN");
    run_slots(200);
    drain();
    gap_ok = 1'b0;
    inject(INJECT_CODE, 3, 5);
    drain();
    expected_count[0] += 3;
    check_counters("before rst_exp");

    ready_permille = 0;
    repeat (300) @(posedge clk_exp);
    loadn_before = loadn_pulses;
    training_falls = 0;
    gap_ok = 1'b1;
    @(posedge clk_exp);
    #1 rst_exp = 1'b1;
    @(posedge clk_exp);
    // Entries still in the sclk pipeline at the reset may follow the flush
    stale_cycle = sclk_cycle - 40;
    stale_from_exp = exp_cycle + 1;
    repeat (10) @(posedge clk_exp);
    ready_permille = 1000;
    #1 rst_exp = 1'b0;
    csr_access(1'b0, CODE_ERRORS, '0, value, error, 1'b1);
    check(value == 0 && !error, $sformatf("CODE_ERRORS reads %0d in the first cycle after rst_exp", value));
    read_register(CONTROL, value);
    check(value == 32'h3, $sformatf("CONTROL reads 0x%h after rst_exp", value));
    expected_count = '{0, 0, 0, 0, 0, 0};
    run_slots(2000);
    drain();
    gap_ok = 1'b0;
    check(lane_trained_exp && training_falls == 0, "rst_exp stopped training");
    check(loadn_pulses == loadn_before, "rst_exp started a sweep");
    run_slots(1000);
    drain();
    // Entries that met the flush after the reset are counted as FIFO drops
    check_counters("after rst_exp", 6'b101111);
  endtask

  task automatic case_narrow_eye();
    bit trained, sweeping;
    int tap;
    zone_ps = 975;
    line_tap = $urandom_range(TAPS - 1);
    note($sformatf("longest clean run %0d taps", longest_run()));
    reset_all();
    while (loadn_pulses < 3 && sclk_cycle < 2000000)
      @(posedge sclk);
    check(loadn_pulses >= 3, $sformatf("%0d sweeps with an eye of %0d taps", loadn_pulses, longest_run()));
    check(!lane_trained_exp && training_falls == 0 && entries_received == 0,
          "lane trained on an eye below 4 taps");

    // A wide eye but no comma at all: every tap gives up waiting
    zone_ps = 400;
    idle_every = 1 << 30;
    idle_permille = 0;
    mark_permille = 0;
    reset_all();
    loadn_pulses = 0;
    while (loadn_pulses < 2 && sclk_cycle < 3000000)
      @(posedge sclk);
    check(loadn_pulses >= 2, "no second sweep without commas");
    check(!lane_trained_exp && training_falls == 0 && entries_received == 0, "lane trained without commas");
  endtask

  task automatic case_cflag();
    tap_limit = 80;
    start_lane("tap range 0 to 80");
    check(moves_beyond == 0, $sformatf("%0d moves past the end of the delay range", moves_beyond));
    run_slots(2000);
    drain();
    check_counters("short delay range");
  endtask

  task automatic case_acquire_timeout();
    int loadn_before;
    start_lane("start");
    drain();

    // An idle every 256 slots gives 64 commas only after 2^17 cycles
    idle_permille = 0;
    mark_permille = 0;
    loadn_before = loadn_pulses;
    gap_ok = 1'b1;
    write_register(CONTROL, 32'h103);
    while (loadn_pulses < loadn_before + 2 && sclk_cycle < 4000000)
      @(posedge sclk);
    check(loadn_pulses >= loadn_before + 2, "no second sweep after the acquisition time-out");
    check(!lane_trained_exp, "lane trained on too few commas");
    idle_permille = 250;
    mark_permille = 150;
    wait_trained("after the time-out");
    check_trained_tap("after the time-out");
  endtask

  // Case selection and the end of the run
  longint limit = 8000000;

  function automatic void finish();
    $display("tb_lane_rx %s: %0d checks, %0d failed, %0d entries sent, %0d received",
             case_name, checks, failures, entries_sent, entries_received);
    if (failures == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("limit=%d", limit));
    while (sclk_cycle < limit)
      @(posedge sclk);
    check(1'b0, $sformatf("time-out after %0d cycles", limit));
    finish();
  end

  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "train";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    case (case_name)
      "train":           case_train();
      "full_rate":       case_full_rate();
      "drift_late":      case_drift(24.0);
      "drift_early":     case_drift(-24.0);
      "errors_below":    case_errors_below();
      "errors_above":    case_errors_above();
      "comma_misplaced": case_comma_misplaced();
      "bit_slip":        case_bit_slip();
      "fifo_full":       case_fifo_full();
      "registers":       case_registers();
      "reset_sclk":      case_reset_sclk();
      "reset_exp":       case_reset_exp();
      "narrow_eye":      case_narrow_eye();
      "cflag":           case_cflag();
      "acquire_timeout": case_acquire_timeout();
      default:           check(1'b0, "unknown case");
    endcase
    finish();
  end

endmodule

`default_nettype wire
