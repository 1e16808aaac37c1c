// Unit testbench of t0_scheduler, one case per run (+case=NAME)

`default_nettype none

module tb_t0_scheduler;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CONTROL        = 16'h100;
  localparam logic [15:0] STATUS         = 16'h104;
  localparam logic [15:0] SEQUENCE       = 16'h108;
  localparam logic [15:0] LIVE_LIMIT     = 16'h10C;
  localparam logic [15:0] SLOT_LIMIT     = 16'h110;
  localparam logic [15:0] SLOTS          = 16'h114;
  localparam logic [15:0] T0_ACCEPTED    = 16'h120;
  localparam logic [15:0] WINDOWS_OPENED = 16'h124;
  localparam logic [15:0] OVERFLOWS      = 16'h128;
  localparam logic [15:0] T0_LOST        = 16'h12C;
  localparam logic [15:0] REPLAYED       = 16'h130;
  localparam logic [15:0] ENG_FLUSHES    = 16'h134;
  localparam logic [15:0] RETIRE_ERRORS  = 16'h138;

  localparam int FLAG_OVERFLOW  = 0;
  localparam int FLAG_RESYNC    = 1;
  localparam int FLAG_T0_LOST   = 2;
  localparam int FLAG_ENG_RESET = 3;

  // Clocks: clk_exp 125 MHz, clk_eng 90 MHz
  logic clk_exp = 1'b0, clk_eng = 1'b0;
  logic rst_exp = 1'b1, rst_eng = 1'b1;
  always #4 clk_exp = ~clk_exp;
  initial begin
    #1.3;
    forever #5.5556 clk_eng = ~clk_eng;
  end

  // Unit under test
  logic        exp_time_valid = 1'b1, t0_valid = 1'b0;
  logic [17:0] t0_time = '0;
  logic        open_valid;
  logic [4:0]  open_slot;
  logic [6:0]  open_tag;
  logic [17:0] open_t0;
  logic        close_valid = 1'b0;
  logic [4:0]  close_slot = '0;
  logic        flush_active;
  logic        t0evt_valid, t0evt_ready = 1'b0;
  logic [44:0] t0evt_data;
  logic        retire_valid = 1'b0, retire_ready;
  logic [6:0]  retire_tag = '0;
  logic        flush_req, flush_ack = 1'b0;
  logic [6:0]  window_capacity = 7'd64;
  logic [15:0] resume_sequence;
  logic        csr_valid = 1'b0, csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ready, csr_error;
  logic [31:0] csr_rdata;

  t0_scheduler dut (.*);

  // resume_sequence as the merger drives it, and as it reaches the unit.
  // Bits set in resume_late_bits arrive one clk_exp period after the rest,
  // as with unmatched routing delays across X9.
  logic [15:0] merger_resume = '0, resume_late = '0, resume_late_bits = '0;

  always @(merger_resume) begin
    automatic logic [15:0] value = merger_resume;
    fork
      begin
        #8;
        resume_late = value;
      end
    join_none
  end

  assign resume_sequence = (merger_resume & ~resume_late_bits) | (resume_late & resume_late_bits);

  // The moment a retired tag leaves X4 sets the timing rules of the
  // document, and it is seen only on the FIFO's read port inside the unit
  wire       x4_leaving = dut.retire_fifo.rd_valid && dut.retire_fifo.rd_ready;
  wire [6:0] x4_tag     = dut.retire_fifo.rd_data;

  // Checks
  string case_name = "";
  int    checks = 0, failures = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("%0d ns tb_t0_scheduler %s: FAIL %s", $time, case_name, what);
    end
  endfunction

  function automatic void note(string what);
    $display("%0d ns tb_t0_scheduler %s: %s", $time, case_name, what);
  endfunction

  // clk_exp edge n is at 8n + 4 ns. A process woken by edge n sees the
  // signals of cycle n.
  function automatic longint cycle();
    return (longint'($time) + 4) / 8 - 1;
  endfunction

  function automatic string event_text(logic [44:0] word);
    return $sformatf("{flags %b, tag %0d, sequence %0d, t0 %0d}", word[44:41], word[40:34], word[33:18], word[17:0]);
  endfunction

  // Exp side model
  bit          t0_enable_model = 1'b1;
  int          live_limit_model = 64, slot_limit_model = 32;
  logic [15:0] next_sequence = '0;
  bit          sequence_known = 1'b0;
  logic [6:0]  tail = '0;
  int          outstanding = 0, live = 0;
  logic [31:0] busy = '0;
  bit          resync_pending = 1'b1, lost_pending = 1'b0;
  bit          tag_window [128];
  logic [17:0] tag_t0 [128];
  logic [15:0] tag_sequence [128];
  logic [1:0]  tag_flags [128];     // RESYNC and T0_LOST of the tag's own event
  longint      live_drops [$];
  int          x3_count = 0;
  int          exp_reset_cycles = 0;
  bit          after_eng_reset = 1'b0;
  bit          ack_phase = 1'b0;
  longint      ack_phase_end = -1;
  bit          flush_req_last = 1'b1, flush_active_last = 1'b1;

  // Outcomes counted by the model, in register order from T0_ACCEPTED
  longint      counts [7] = '{0, 0, 0, 0, 0, 0, 0};

  typedef struct {
    longint      at;
    logic [4:0]  slot;
    logic [6:0]  tag;
    logic [17:0] t0;
  } open_t;

  open_t       opens_expected [$];
  logic [44:0] events_expected [$];
  longint      events_seen = 0, opens_seen = 0;
  longint      t0_marks = 0;

  // A T0 decided in a cycle that the case marks as open to either outcome,
  // and the tags the unit opened a window for
  bit          either_window = 1'b0;
  bit          builder_open_tag_seen [128];

  always @(posedge clk_exp)
    if (open_valid)
      builder_open_tag_seen[open_tag] = 1'b1;

  function automatic void model_reset();
    t0_enable_model = 1'b1;
    live_limit_model = 64;
    slot_limit_model = 32;
    sequence_known = 1'b0;
    outstanding = 0;
    live = 0;
    busy = '0;
    resync_pending = 1'b1;
    lost_pending = 1'b0;
    live_drops.delete();
    x3_count = 0;
    after_eng_reset = 1'b0;
    ack_phase = 1'b0;
    opens_expected.delete();
    events_expected.delete();
    counts = '{0, 0, 0, 0, 0, 0, 0};
  endfunction

  function automatic int lowest_free();
    for (int i = 0; i < slot_limit_model; i++)
      if (!busy[i])
        return i;
    return -1;
  endfunction

  function automatic void decide_t0(longint at, logic [17:0] t0);
    bit          accept, window;
    int          slot;
    logic [44:0] word;
    logic [6:0]  tag;

    t0_marks++;
    accept = !flush_active && t0_enable_model && exp_time_valid && outstanding < 128 && x3_count < 16
          && !rst_eng;
    if (!accept) begin
      lost_pending = 1'b1;
      counts[3]++;
      return;
    end

    slot = lowest_free();
    window = slot >= 0 && live < live_limit_model;
    tag = next_sequence[6:0];
    word = {1'b0, 1'b0, 1'b0, 1'b0, tag, next_sequence, t0};
    word[41 + FLAG_OVERFLOW] = !window;
    word[41 + FLAG_RESYNC] = resync_pending;
    word[41 + FLAG_T0_LOST] = lost_pending;
    check(sequence_known, "T0 accepted before the sequence was set by the flush");
    events_expected.push_back(word);
    x3_count++;
    tag_window[tag] = window;
    tag_t0[tag] = t0;
    tag_sequence[tag] = next_sequence;
    tag_flags[tag] = {resync_pending, lost_pending};
    if (window) begin
      opens_expected.push_back('{at + 2, 5'(slot), tag, t0});
      busy[slot] = 1'b1;
      live++;
      counts[1]++;
    end else begin
      counts[2]++;
    end
    counts[0]++;
    next_sequence++;
    outstanding++;
    resync_pending = 1'b0;
    lost_pending = 1'b0;
  endfunction

  function automatic void take_retire(longint at, logic [6:0] tag);
    bit window;
    if (outstanding == 0) begin
      check(1'b0, $sformatf("retire of tag %0d with no tag outstanding", tag));
      return;
    end
    if (tag != tail)
      counts[6]++;
    // Handled as the oldest outstanding tag
    window = tag_window[tail];
    tag_window[tail] = 1'b0;
    tail++;
    outstanding--;
    if (window)
      live_drops.push_back(at + 3);
  endfunction

  function automatic void start_replay();
    logic [44:0] word;
    logic [6:0]  tag;
    tag = tail;
    for (int i = 0; i < outstanding; i++) begin
      // A replay keeps the tag's RESYNC and T0_LOST, so that the first
      // record after a flush or after lost T0s still says so (rule D10,
      // and the T0_LOST rule of the flush handshake)
      word = {4'b1000, tag, tag_sequence[tag], tag_t0[tag]};
      word[41 + FLAG_OVERFLOW] = !tag_window[tag];
      word[41 + FLAG_RESYNC] = tag_flags[tag][1];
      word[41 + FLAG_T0_LOST] = tag_flags[tag][0];
      events_expected.push_back(word);
      tag_window[tag] = 1'b0;
      tag++;
      counts[4]++;
    end
  endfunction

  // Window builder model: windows close after a random collect time
  int          collect_min = 60, collect_max = 400;
  bit          closes_enabled = 1'b1;
  longint      close_due [32];
  logic [6:0]  slot_tag [32];
  logic [31:0] builder_open = '0;
  bit          tag_closed [128];
  logic [4:0]  spurious_close [$];

  // T0 generator
  bit          t0_generate = 1'b0;
  int          t0_gap_min = 20, t0_gap_max = 80;
  longint      next_t0 = 0;
  longint      t0_requests [$];
  logic [17:0] t0_value = 18'd1000;

  // Requests that must land in an exact cycle are made by the process
  // below: a T0 mark a fixed number of cycles after a tag leaves X4, and a
  // close with a T0 mark in the same cycle
  int          x4_t0_delay = -1;
  bit          close_with_t0 = 1'b0;
  logic [4:0]  close_with_t0_slot = '0;

  always @(posedge clk_exp) begin
    longint n;
    int     due_slot;
    n = cycle();

    exp_reset_cycles = rst_exp ? exp_reset_cycles + 1 : 0;
    if (rst_exp) begin
      model_reset();
      builder_open = '0;
      // flush_req stays low through the reset (rule D8), flush_active high
      if (exp_reset_cycles > 1)
        check(!flush_req && flush_active, "flush_req high or flush_active low during rst_exp");
    end else begin
      // Closes of this cycle, then retires, then the T0 decision
      if (close_valid)
        busy[close_slot] = 1'b0;
      if (ack_phase && ack_phase_end >= 0 && n >= ack_phase_end) begin
        ack_phase = 1'b0;
        ack_phase_end = -1;
      end
      if (x4_leaving) begin
        if (!(flush_req || ack_phase))
          take_retire(n, x4_tag);
        if (x4_t0_delay > 0) begin
          t0_requests.push_back(n + x4_t0_delay);
          x4_t0_delay = -1;
        end
      end
      while (live_drops.size() != 0 && live_drops[0] <= n) begin
        live--;
        void'(live_drops.pop_front());
      end
      if (t0_valid && !either_window)
        decide_t0(n, t0_time);

      // Opens of this cycle
      if (open_valid) begin
        opens_seen++;
        if (either_window) begin
          ;
        end else if (opens_expected.size() == 0 || opens_expected[0].at != n) begin
          check(1'b0, $sformatf("open of slot %0d tag %0d in cycle %0d not expected", open_slot, open_tag, n));
        end else begin
          check(open_slot == opens_expected[0].slot && open_tag == opens_expected[0].tag && open_t0 == opens_expected[0].t0,
                $sformatf("open slot %0d tag %0d t0 %0d, expected slot %0d tag %0d t0 %0d", open_slot, open_tag, open_t0,
                          opens_expected[0].slot, opens_expected[0].tag, opens_expected[0].t0));
          void'(opens_expected.pop_front());
        end
        builder_open[open_slot] = 1'b1;
        slot_tag[open_slot] = open_tag;
        tag_closed[open_tag] = 1'b0;
        close_due[open_slot] = n + $urandom_range(collect_min, collect_max);
      end
      if (opens_expected.size() != 0 && opens_expected[0].at < n) begin
        check(1'b0, $sformatf("open of slot %0d tag %0d due in cycle %0d did not come", opens_expected[0].slot,
                              opens_expected[0].tag, opens_expected[0].at));
        void'(opens_expected.pop_front());
      end

      // Flush phases seen from the ports
      if (flush_active && !flush_active_last && !rst_exp)
        builder_open = '0;
      if (flush_active) begin
        busy = '0;
        live = 0;
        live_drops.delete();
      end
      if (flush_req_last && !flush_req) begin
        if (after_eng_reset) begin
          start_replay();
        end else begin
          next_sequence = merger_resume;
          sequence_known = 1'b1;
          tail = merger_resume[6:0];
          outstanding = 0;
        end
        ack_phase = 1'b1;
      end
    end
    flush_req_last = flush_req;
    flush_active_last = flush_active;

    // Stimulus for the next cycle
    t0_valid <= 1'b0;
    if ((t0_generate && n + 1 >= next_t0) || (t0_requests.size() != 0 && t0_requests[0] == n + 1)) begin
      t0_valid <= 1'b1;
      t0_value += 18'($urandom_range(20, 400));
      t0_time <= t0_value;
      if (t0_requests.size() != 0 && t0_requests[0] == n + 1)
        void'(t0_requests.pop_front());
      next_t0 = n + 1 + $urandom_range(t0_gap_min, t0_gap_max);
    end

    close_valid <= 1'b0;
    if (close_with_t0) begin
      close_valid <= 1'b1;
      close_slot <= close_with_t0_slot;
      t0_valid <= 1'b1;
      t0_value += 18'd100;
      t0_time <= t0_value;
      close_with_t0 = 1'b0;
    end else if (spurious_close.size() != 0) begin
      close_valid <= 1'b1;
      close_slot <= spurious_close.pop_front();
    end else if (closes_enabled && !rst_exp && !flush_active) begin
      due_slot = -1;
      for (int i = 0; i < 32; i++)
        if (builder_open[i] && close_due[i] <= n + 1 && (due_slot < 0 || close_due[i] < close_due[due_slot]))
          due_slot = i;
      if (due_slot >= 0) begin
        close_valid <= 1'b1;
        close_slot <= 5'(due_slot);
        builder_open[due_slot] = 1'b0;
        tag_closed[slot_tag[due_slot]] = 1'b1;
      end
    end
  end

  // Merger model in clk_eng: takes T0 events, retires its entries in order
  // once their windows closed, and answers the flush handshake
  typedef struct {
    logic [6:0] tag;
    bit         window;
    longint     ready_at;
  } entry_t;

  entry_t      entries [$];
  longint      eng_cycle = 0;
  int          ready_permille = 900;
  int          retire_min = 20, retire_max = 200;
  bit          retires_enabled = 1'b1;
  logic [15:0] merger_next = 16'h3A05;
  logic [1:0]  flush_req_sync = '0;
  longint      ack_delay = -1;
  int          retire_out_of_order = 0;
  int          retire_budget = -1;
  bit          send_stray_retire = 1'b0;
  int          ack_hold_min = 2, ack_hold_max = 20;

  always @(posedge clk_eng) begin
    eng_cycle++;
    flush_req_sync <= {flush_req_sync[0], flush_req};

    if (rst_eng) begin
      check(!t0evt_valid, "t0evt_valid during rst_eng");
      entries.delete();
      merger_next <= 16'($urandom);
      flush_ack <= 1'b0;
      retire_valid <= 1'b0;
      ack_delay = -1;
    end else begin
      // Events
      if (t0evt_valid && t0evt_ready) begin
        events_seen++;
        x3_count--;
        if (events_expected.size() == 0) begin
          check(1'b0, $sformatf("T0 event %s not expected", event_text(t0evt_data)));
        end else begin
          check(t0evt_data == events_expected[0], $sformatf("T0 event %s, expected %s", event_text(t0evt_data),
                                                            event_text(events_expected[0])));
          void'(events_expected.pop_front());
        end
        if (!flush_req_sync[1] && !flush_ack)
          entries.push_back('{t0evt_data[40:34], !t0evt_data[41 + FLAG_OVERFLOW] && !t0evt_data[41 + FLAG_ENG_RESET],
                              eng_cycle + $urandom_range(retire_min, retire_max)});
        merger_next <= t0evt_data[33:18] + 1'b1;
      end
      t0evt_ready <= $urandom_range(999) < ready_permille;

      // Retires in order
      if (retire_valid && retire_ready)
        retire_valid <= 1'b0;
      if (!(retire_valid && !retire_ready) && !flush_req_sync[1] && !flush_ack && retires_enabled && entries.size() != 0
          && retire_budget != 0 && entries[0].ready_at <= eng_cycle && (!entries[0].window || tag_closed[entries[0].tag])) begin
        retire_valid <= 1'b1;
        retire_tag <= entries[0].tag;
        // Out of order only where the two tags differ in having a window,
        // so that handling the retire as the oldest tag shows in the count
        if (retire_out_of_order > 0 && entries.size() > 1 && entries[0].window != entries[1].window) begin
          retire_tag <= entries[1].tag;
          retire_out_of_order--;
        end
        if (retire_budget > 0)
          retire_budget--;
        void'(entries.pop_front());
      end
      if (send_stray_retire && !retire_valid) begin
        retire_valid <= 1'b1;
        retire_tag <= 7'd99;
        send_stray_retire = 1'b0;
      end

      // Flush handshake: complete every entry, then acknowledge
      if (flush_req_sync[1] && !flush_ack) begin
        entries.delete();
        if (ack_delay < 0)
          ack_delay = eng_cycle + $urandom_range(5, 40);
        if (eng_cycle >= ack_delay) begin
          flush_ack <= 1'b1;
          merger_resume <= merger_next;
          ack_delay = -1;
        end
      end
      if (!flush_req_sync[1] && flush_ack) begin
        if (ack_delay < 0)
          ack_delay = eng_cycle + $urandom_range(ack_hold_min, ack_hold_max);
        if (eng_cycle >= ack_delay) begin
          flush_ack <= 1'b0;
          ack_delay = -1;
          // The exp side sees the drop within three of its cycles
          ack_phase_end = cycle() + 4;
        end
      end
    end
  end

  // Ports in reset and in the first cycle after it, when both crossings
  // are still being flushed
  int eng_reset_cycles = 0;
  bit rst_eng_last = 1'b1;
  always @(posedge clk_eng) begin
    eng_reset_cycles = rst_eng ? eng_reset_cycles + 1 : 0;
    if (eng_reset_cycles > 3)
      check(!retire_ready, "retire_ready high during rst_eng");
    if (rst_eng_last && !rst_eng && eng_cycle > 2) begin
      check(!retire_ready, "retire_ready high in the first cycle after rst_eng");
      check(!t0evt_valid, "t0evt_valid high in the first cycle after rst_eng");
    end
    rst_eng_last = rst_eng;
  end

  // Register port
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
    check(wait_cycles == 2, $sformatf("register 0x%03h answered %0d cycles after the request", address, wait_cycles - 1));
    value = csr_rdata;
    error = csr_error;
    #1 csr_valid = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    csr_access(1'b0, address, '0, value, error);
    check(!error, $sformatf("read of register 0x%03h answered an error", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit error_expected = 1'b0);
    logic [31:0] value;
    bit error;
    csr_access(1'b1, address, data, value, error);
    check(error == error_expected, $sformatf("write of 0x%h to 0x%03h answered error=%0d", data, address, error));
  endtask

  localparam string COUNTER_NAME [7] = '{"T0_ACCEPTED", "WINDOWS_OPENED", "OVERFLOWS", "T0_LOST",
                                         "REPLAYED", "ENG_FLUSHES", "RETIRE_ERRORS"};

  // Traffic stopped, everything settled, then registers against the model
  task automatic settle();
    t0_generate = 1'b0;
    repeat (60) @(posedge clk_exp);
  endtask

  task automatic check_registers(string label);
    logic [31:0] value;
    settle();
    read_register(STATUS, value);
    check(value[23:16] == 8'(outstanding) && value[30:24] == 7'(live),
          $sformatf("%s: STATUS shows %0d outstanding and %0d live, model %0d and %0d", label, value[23:16], value[30:24],
                    outstanding, live));
    check(value[2:0] == 3'b000 && value[15:3] == '0 && value[31] == 1'b0,
          $sformatf("%s: STATUS 0x%h while running", label, value));
    read_register(SEQUENCE, value);
    check(value[15:0] == next_sequence && value[22:16] == tail,
          $sformatf("%s: SEQUENCE shows next %0d oldest %0d, model %0d and %0d", label, value[15:0], value[22:16],
                    next_sequence, tail));
    read_register(SLOTS, value);
    check(value == busy, $sformatf("%s: SLOTS 0x%h, model 0x%h", label, value, busy));
    for (int i = 0; i < 7; i++) begin
      read_register(T0_ACCEPTED + 16'(4 * i), value);
      check(value == 32'(counts[i] & 16'hFFFF), $sformatf("%s: %s reads %0d, model %0d", label, COUNTER_NAME[i], value,
                                                          counts[i] & 16'hFFFF));
    end
  endtask

  // Every expected event and open delivered
  task automatic drain(string label, int cycles = 3000);
    t0_generate = 1'b0;
    repeat (cycles) @(posedge clk_exp);
    check(events_expected.size() == 0, $sformatf("%s: %0d T0 events never arrived, first %s", label, events_expected.size(),
                                                 events_expected.size() != 0 ? event_text(events_expected[0]) : ""));
    check(opens_expected.size() == 0, $sformatf("%s: %0d opens never came", label, opens_expected.size()));
  endtask

  task automatic wait_running(string label, int limit = 5000);
    int waited;
    waited = 0;
    while ((flush_active || flush_req) && waited < limit) begin
      @(posedge clk_exp);
      waited++;
    end
    check(!flush_active && !flush_req, $sformatf("%s: flush not finished after %0d cycles", label, waited));
  endtask

  // The eng side leaves reset well before the exp side, so that the exp side
  // does not see the eng reset and runs the flush of an exp reset
  task automatic start();
    rst_exp = 1'b1;
    rst_eng = 1'b1;
    repeat (10) @(posedge clk_exp);
    @(posedge clk_eng);
    #1 rst_eng = 1'b0;
    repeat (10) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    wait_running("start");
  endtask

  task automatic traffic(int cycles);
    t0_generate = 1'b1;
    next_t0 = cycle() + 5;
    repeat (cycles) @(posedge clk_exp);
    t0_generate = 1'b0;
  endtask

  // An eng reset with no T0 near either edge
  task automatic reset_eng(int cycles);
    bit generating;
    generating = t0_generate;
    t0_generate = 1'b0;
    repeat (30) @(posedge clk_exp);
    after_eng_reset = 1'b1;
    // rule D10: the first T0 event after any flush carries RESYNC
    resync_pending = 1'b1;
    counts[5]++;
    @(posedge clk_eng);
    #1 rst_eng = 1'b1;
    events_expected.delete();
    x3_count = 0;
    repeat (cycles) @(posedge clk_eng);
    #1 rst_eng = 1'b0;
    repeat (10) @(posedge clk_exp);
    t0_generate = generating;
    next_t0 = cycle() + 5;
  endtask

  // Cases
  task automatic case_normal();
    start();
    traffic(60000);
    drain("random traffic");
    check_registers("random traffic");

    // T0 marks at the maximum rate
    t0_gap_min = 20;
    t0_gap_max = 20;
    collect_min = 50;
    collect_max = 150;
    traffic(8000);
    drain("maximum rate");
    check_registers("maximum rate");
    note($sformatf("%0d T0 marks, %0d events, %0d opens, %0d overflows", t0_marks, events_seen, opens_seen, counts[2]));
    check(counts[2] == 0 && counts[3] == 0, "overflow or loss in ordinary traffic");
  endtask

  task automatic case_slot_overflow();
    start();

    // A burst at the maximum rate while windows collect for long
    t0_gap_min = 20;
    t0_gap_max = 20;
    collect_min = 1500;
    collect_max = 2500;
    traffic(100 * 20);
    drain("32 slots", 3000);
    note($sformatf("%0d overflows of %0d T0 marks", counts[2], t0_marks));
    check(counts[2] > 20, "the burst did not fill the collecting slots");
    check_registers("32 slots");

    // A smaller slot limit, and a limit above the design's size
    write_register(SLOT_LIMIT, 32'd5);
    slot_limit_model = 5;
    collect_min = 400;
    collect_max = 800;
    traffic(60 * 20);
    drain("slot limit 5");
    check_registers("slot limit 5");
    write_register(SLOT_LIMIT, 32'd40);
    begin
      logic [31:0] value;
      read_register(SLOT_LIMIT, value);
      check(value == 32, $sformatf("SLOT_LIMIT reads %0d after writing 40", value));
    end
    slot_limit_model = 32;
    traffic(2000);
    drain("slot limit back");
    check_registers("slot limit back");
  endtask

  task automatic case_live_overflow();
    start();

    // Windows close fast but their tags retire late
    collect_min = 30;
    collect_max = 60;
    retire_min = 2500;
    retire_max = 3500;
    t0_gap_min = 20;
    t0_gap_max = 30;
    traffic(100 * 25);
    drain("64 live", 6000);
    note($sformatf("%0d overflows of %0d T0 marks", counts[2], t0_marks));
    check(counts[2] > 10, "the burst did not reach 64 live windows");
    check_registers("64 live");

    write_register(LIVE_LIMIT, 32'd7);
    live_limit_model = 7;
    retire_min = 300;
    retire_max = 600;
    traffic(3000);
    drain("live limit 7");
    check_registers("live limit 7");
    write_register(LIVE_LIMIT, 32'd100);
    begin
      logic [31:0] value;
      read_register(LIVE_LIMIT, value);
      check(value == 64, $sformatf("LIVE_LIMIT reads %0d after writing 100", value));
    end
    live_limit_model = 64;
    write_register(LIVE_LIMIT, 32'd0);
    live_limit_model = 0;
    traffic(1000);
    drain("live limit 0");
    check_registers("live limit 0");
  endtask

  task automatic case_ring_full();
    start();

    // Events are taken but nothing retires, so the ring fills
    retires_enabled = 1'b0;
    collect_min = 30;
    collect_max = 60;
    t0_gap_min = 20;
    t0_gap_max = 40;
    traffic(140 * 30);
    drain("ring full", 2000);
    check(counts[3] > 0 && outstanding == 128, $sformatf("%0d outstanding, %0d lost", outstanding, counts[3]));
    check_registers("ring full");

    // One retire, and a T0 mark in the cycle after its tag leaves X4. The
    // tag is free at once, so the mark must be taken. Events wait in X3
    // until the model knows what the unit did with the mark.
    ready_permille = 0;
    repeat (20) @(posedge clk_exp);
    builder_open_tag_seen[next_sequence[6:0]] = 1'b0;
    either_window = 1'b1;
    retire_budget = 1;
    retires_enabled = 1'b1;
    x4_t0_delay = 1;
    repeat (200) @(posedge clk_exp);
    either_window = 1'b0;
    resolve_either("T0 mark in the cycle after a retire with the ring full", 1'b1);
    ready_permille = 900;
    check_registers("T0 in the cycle after the retire");
    retire_budget = -1;
    retires_enabled = 1'b1;
    retire_min = 20;
    retire_max = 200;
    traffic(6000);
    drain("after the ring was full");
    check_registers("after the ring was full");
  endtask

  task automatic case_x3_full();
    start();
    ready_permille = 0;
    t0_gap_min = 25;
    t0_gap_max = 40;
    traffic(30 * 33);
    note($sformatf("X3 holds %0d events, %0d T0 marks lost", x3_count, counts[3]));
    check(counts[3] > 0, "no T0 mark lost with X3 full");
    ready_permille = 900;
    repeat (200) @(posedge clk_exp);
    traffic(3000);
    drain("X3 full");
    check_registers("X3 full");
  endtask

  task automatic case_flush_exp();
    logic [31:0] value;
    bit error;
    start();
    drain("first flush");
    check(events_seen == 0, "events before the first T0");
    traffic(5000);

    // Reset with windows open and tags outstanding, then an access and a
    // T0 mark in the first cycle after it
    for (int trial = 0; trial < 3; trial++) begin
      t0_generate = 1'b1;
      repeat ($urandom_range(200, 2000)) @(posedge clk_exp);
      // Stop T0 marks long enough before the reset that no event is still
      // crossing X3, because one read in the few cycles before the flush
      // reaches the eng side may or may not arrive
      t0_generate = 1'b0;
      repeat (30) @(posedge clk_exp);
      #1 rst_exp = 1'b1;
      repeat (5) @(posedge clk_exp);
      #1 t0_requests.push_back(cycle() + 2);
      @(posedge clk_exp);
      #1 rst_exp = 1'b0;
      csr_access(1'b0, STATUS, '0, value, error, 1'b1);
      check(value == 32'h0000_0003 && !error, $sformatf("STATUS reads 0x%h in the first cycle after rst_exp", value));
      read_register(CONTROL, value);
      check(value == 1, $sformatf("CONTROL reads 0x%h after rst_exp", value));
      read_register(LIVE_LIMIT, value);
      check(value == 64, $sformatf("LIVE_LIMIT reads %0d after rst_exp", value));
      read_register(SLOT_LIMIT, value);
      check(value == 32, $sformatf("SLOT_LIMIT reads %0d after rst_exp", value));
      wait_running("after rst_exp");
      check(lost_pending, "the T0 mark during the flush was not lost");
      note($sformatf("resumed at sequence %0d", next_sequence));
      traffic(4000);
      drain($sformatf("after rst_exp %0d", trial));
      check_registers($sformatf("after rst_exp %0d", trial));
    end
  endtask

  task automatic case_flush_eng();
    start();
    t0_gap_min = 20;
    t0_gap_max = 60;
    collect_min = 200;
    collect_max = 600;
    retire_min = 300;
    retire_max = 1500;
    for (int trial = 0; trial < 4; trial++) begin
      // The later resets find overflowed tags outstanding too
      if (trial == 2) begin
        write_register(SLOT_LIMIT, 32'd3);
        slot_limit_model = 3;
      end
      traffic($urandom_range(1000, 4000));
      note($sformatf("eng reset %0d with %0d tags outstanding, %0d live", trial, outstanding, live));
      if (trial >= 2)
        check(outstanding > live, "no overflowed tag outstanding at the eng reset");
      check(outstanding > 0 || trial == 0, "no tag outstanding at the eng reset");
      t0_generate = 1'b1;
      reset_eng(trial + 3);

      // A T0 mark during the flush is lost and flagged on the next event
      t0_generate = 1'b0;
      repeat (8) @(posedge clk_exp);
      t0_requests.push_back(cycle() + 2);
      wait_running("after rst_eng");
      traffic(2000);
      drain($sformatf("after rst_eng %0d", trial));
      check_registers($sformatf("after rst_eng %0d", trial));
    end

    // A retire sent while flush_ack is high is discarded, so its tag is
    // replayed
    traffic(1500);
    retires_enabled = 1'b0;
    ack_hold_min = 80;
    ack_hold_max = 100;
    repeat (2000) @(posedge clk_exp);
    reset_eng(4);
    while (!flush_ack)
      @(posedge clk_eng);
    repeat (4) @(posedge clk_eng);
    send_stray_retire = 1'b1;
    repeat (4) @(posedge clk_eng);
    retires_enabled = 1'b1;
    wait_running("after the stray retire");
    drain("stray retire");
    check_registers("stray retire");

    // The first event after a flush, which also follows a lost T0, is still
    // outstanding at the next eng reset. Its replay keeps RESYNC and T0_LOST.
    retires_enabled = 1'b0;
    reset_eng(3);
    t0_generate = 1'b0;
    repeat (8) @(posedge clk_exp);
    t0_requests.push_back(cycle() + 2);
    wait_running("before the flagged tag");
    check(lost_pending && resync_pending, "no T0 lost during the flush");
    t0_requests.push_back(cycle() + 5);
    repeat (60) @(posedge clk_exp);
    check(outstanding > 0 && tag_flags[7'(next_sequence - 1'b1)] == 2'b11,
          "the tag after the flush is not outstanding with RESYNC and T0_LOST");
    reset_eng(3);
    wait_running("after the replay of the flagged tag");
    retires_enabled = 1'b1;
    drain("flagged replay");
    check_registers("flagged replay");
  endtask

  task automatic case_eng_reset_sweep();
    start();
    retire_min = 50;
    retire_max = 200;
    for (int offset = 0; offset < 16; offset++) begin
      traffic(1000);
      drain("before the sweep step", 1500);
      builder_open_tag_seen[next_sequence[6:0]] = 1'b0;

      // A T0 mark near the reset edge may be taken or lost, but not both
      either_window = 1'b1;
      @(posedge clk_exp);
      t0_requests.push_back(cycle() + 2 + offset / 2);
      after_eng_reset = 1'b1;
      counts[5]++;
      repeat (offset % 2) @(posedge clk_eng);
      #1 rst_eng = 1'b1;
      events_expected.delete();
      x3_count = 0;
      repeat (20) @(posedge clk_exp);
      either_window = 1'b0;
      resolve_either($sformatf("offset %0d", offset), 1'b0, 1'b0);
      // rule D10, once a mark near the edge has been taken or lost
      resync_pending = 1'b1;
      @(posedge clk_eng);
      #1 rst_eng = 1'b0;
      wait_running("after the reset");
      drain($sformatf("offset %0d", offset), 1500);
      check_registers($sformatf("offset %0d", offset));
    end
  endtask

  // An exp reset whose resume_sequence reaches the unit with some of its
  // bits one clk_exp period after flush_ack
  task automatic skewed_flush(logic [15:0] resume, logic [15:0] late_bits);
    logic [31:0] value;
    check(merger_next == resume, $sformatf("the merger's next sequence is 0x%04h, not 0x%04h", merger_next, resume));
    resume_late_bits = late_bits;
    repeat (30) @(posedge clk_exp);
    #1 rst_exp = 1'b1;
    repeat (5) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    wait_running($sformatf("flush to 0x%04h", resume));
    check(merger_resume == resume, $sformatf("the merger sent 0x%04h, not 0x%04h", merger_resume, resume));
    resume_late_bits = '0;
    read_register(SEQUENCE, value);
    check(value[15:0] == resume, $sformatf("SEQUENCE reads next 0x%04h after the flush, resume_sequence 0x%04h",
                                           value[15:0], resume));
    traffic(3000);
    drain($sformatf("after the flush to 0x%04h", resume));
    check_registers($sformatf("after the flush to 0x%04h", resume));
  endtask

  // The eng side leaves reset first, with its next sequence number set
  task automatic start_at(logic [15:0] sequence_number);
    rst_exp = 1'b1;
    rst_eng = 1'b1;
    repeat (10) @(posedge clk_exp);
    @(posedge clk_eng);
    #1 rst_eng = 1'b0;
    merger_next = sequence_number;
    repeat (10) @(posedge clk_exp);
    #1 rst_exp = 1'b0;
    wait_running("start");
    check(merger_resume == sequence_number, $sformatf("first flush resumed at 0x%04h", merger_resume));
  endtask

  // From 0x00FF to 0x0100, all nine changing bits late
  task automatic case_resume_skew();
    start_at(16'h00FF);
    t0_requests.push_back(cycle() + 5);
    drain("sequence 0x00FF", 1000);
    skewed_flush(16'h0100, 16'h01FF);
  endtask

  // From 0x0100 to 0x01FF, four of the eight changing bits late
  task automatic case_resume_skew_mixed();
    int waited;
    start_at(16'h0100);
    t0_gap_min = 20;
    t0_gap_max = 30;
    t0_generate = 1'b1;
    next_t0 = cycle() + 5;
    waited = 0;
    while (next_sequence != 16'h01FF && waited < 100000) begin
      @(posedge clk_exp);
      waited++;
    end
    t0_generate = 1'b0;
    check(next_sequence == 16'h01FF, $sformatf("next sequence 0x%04h, 0x01FF not reached", next_sequence));
    drain("sequence 0x01FF");
    skewed_flush(16'h01FF, 16'h0055);
  endtask

  // A T0 mark in an either window was left out of the model. The counters
  // tell whether the unit took it, and the model follows. With must_take
  // set, the document requires it to be taken. With the eng side running,
  // its event is still waiting in X3 and is expected now.
  task automatic resolve_either(string label, bit must_take, bit event_waits = 1'b1);
    logic [31:0] accepted, lost;
    logic [6:0]  tag;
    logic [44:0] word;
    read_register(T0_ACCEPTED, accepted);
    read_register(T0_LOST, lost);
    check(32'(counts[0] & 16'hFFFF) + 32'(counts[3] & 16'hFFFF) + 1 == accepted + lost,
          $sformatf("%s: the T0 mark counted %0d accepted and %0d lost", label, accepted - 32'(counts[0] & 16'hFFFF),
                    lost - 32'(counts[3] & 16'hFFFF)));
    if (must_take)
      check(accepted == 32'(counts[0] & 16'hFFFF) + 1, $sformatf("%s: not taken", label));
    t0_marks++;
    if (accepted == 32'(counts[0] & 16'hFFFF)) begin
      lost_pending = 1'b1;
      counts[3]++;
      return;
    end
    tag = next_sequence[6:0];
    tag_window[tag] = builder_open_tag_seen[tag];
    tag_t0[tag] = t0_value;
    tag_sequence[tag] = next_sequence;
    tag_flags[tag] = {resync_pending, lost_pending};
    word = {4'b0000, tag, next_sequence, t0_value};
    word[41 + FLAG_OVERFLOW] = !tag_window[tag];
    word[41 + FLAG_RESYNC] = resync_pending;
    word[41 + FLAG_T0_LOST] = lost_pending;
    if (event_waits) begin
      events_expected.push_back(word);
      x3_count++;
    end
    counts[0]++;
    if (tag_window[tag]) begin
      counts[1]++;
      live++;
      busy[open_slot] = 1'b1;
    end else begin
      counts[2]++;
    end
    next_sequence++;
    outstanding++;
    resync_pending = 1'b0;
    lost_pending = 1'b0;
  endtask

  task automatic case_boundaries();
    logic [31:0] value;
    start();

    // One slot: a close and a T0 mark in the same cycle
    write_register(SLOT_LIMIT, 32'd1);
    slot_limit_model = 1;
    collect_min = 100000;
    collect_max = 100000;
    t0_requests.push_back(cycle() + 5);
    repeat (40) @(posedge clk_exp);
    check(busy == 32'h1, "first window did not open");
    builder_open = '0;
    tag_closed[slot_tag[0]] = 1'b1;
    close_with_t0_slot = 5'd0;
    close_with_t0 = 1'b1;
    repeat (40) @(posedge clk_exp);
    check(counts[0] == 2 && counts[2] == 0, "the T0 mark in the cycle of the close overflowed");
    close_due[0] = cycle();

    // A close for a slot that is not open changes nothing
    write_register(SLOT_LIMIT, 32'd32);
    slot_limit_model = 32;
    spurious_close.push_back(5'd7);
    repeat (10) @(posedge clk_exp);
    check_registers("close of a free slot");

    // One live window: a retire in cycle r frees it for T0 marks from r + 3
    collect_min = 30;
    collect_max = 30;
    drain("one slot", 3000);
    write_register(LIVE_LIMIT, 32'd1);
    live_limit_model = 1;
    retires_enabled = 1'b0;
    t0_requests.push_back(cycle() + 5);
    repeat (200) @(posedge clk_exp);
    check(live == 1, "no live window to retire");
    x4_t0_delay = 3;
    retires_enabled = 1'b1;
    repeat (300) @(posedge clk_exp);
    check(opens_seen == 4, $sformatf("%0d opens, the T0 mark in cycle r + 3 found no room", opens_seen));
    drain("one live window");
    check_registers("one live window");

    // T0_ENABLE clear and exp_time_valid low lose T0 marks
    write_register(LIVE_LIMIT, 32'd64);
    live_limit_model = 64;
    write_register(CONTROL, 32'h0);
    t0_enable_model = 1'b0;
    read_register(CONTROL, value);
    check(value == 0, $sformatf("CONTROL reads 0x%h after writing 0", value));
    traffic(500);
    write_register(CONTROL, 32'h1);
    t0_enable_model = 1'b1;
    exp_time_valid = 1'b0;
    traffic(500);
    exp_time_valid = 1'b1;
    traffic(2000);
    drain("T0_ENABLE and exp_time_valid");
    check_registers("T0_ENABLE and exp_time_valid");

    // Read-only registers and unused addresses
    foreach (COUNTER_NAME[i])
      write_register(T0_ACCEPTED + 16'(4 * i), 32'h5, 1'b1);
    write_register(STATUS, 32'h0, 1'b1);
    write_register(SEQUENCE, 32'h0, 1'b1);
    write_register(SLOTS, 32'h0, 1'b1);
    write_register(16'h118, 32'h0, 1'b1);
    write_register(16'h13C, 32'h0, 1'b1);
    write_register(16'h1FC, 32'h0, 1'b1);
    check_registers("after writes to read-only registers");

    // A retire out of tag order is counted and taken as the oldest. One
    // slot makes every other T0 mark overflow.
    write_register(SLOT_LIMIT, 32'd1);
    slot_limit_model = 1;
    retire_out_of_order = 1;
    collect_min = 30;
    collect_max = 60;
    t0_gap_min = 20;
    t0_gap_max = 40;
    traffic(3000);
    drain("retire out of order");
    check(retire_out_of_order == 0, "no retire was sent out of order");
    check_registers("retire out of order");
  endtask

  // Case selection and the end of the run
  longint limit = 2000000;

  function automatic void finish();
    $display("tb_t0_scheduler %s: %0d checks, %0d failed, %0d T0 marks, %0d events, %0d opens",
             case_name, checks, failures, t0_marks, events_seen, opens_seen);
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
      case_name = "normal";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 128; i++) begin
      tag_window[i] = 1'b0;
      tag_closed[i] = 1'b1;
      builder_open_tag_seen[i] = 1'b0;
    end

    case (case_name)
      "normal":            case_normal();
      "slot_overflow":     case_slot_overflow();
      "live_overflow":     case_live_overflow();
      "ring_full":         case_ring_full();
      "x3_full":           case_x3_full();
      "flush_exp":         case_flush_exp();
      "flush_eng":         case_flush_eng();
      "eng_reset_sweep":   case_eng_reset_sweep();
      "boundaries":        case_boundaries();
      "resume_skew":       case_resume_skew();
      "resume_skew_mixed": case_resume_skew_mixed();
      default:             check(1'b0, "unknown case");
    endcase
    finish();
  end

endmodule

`default_nettype wire
