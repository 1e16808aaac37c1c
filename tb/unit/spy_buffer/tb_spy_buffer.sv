// Unit testbench of spy_buffer with its SDRAM controller, one case per run (+case=NAME)

`default_nettype none

/* verilator coverage_off */

module tb_spy_buffer #(
  parameter int ADDRESS_LOG2 = 23
);

  // Registers
  localparam logic [15:0] CONTROL         = 16'h00;
  localparam logic [15:0] STATUS          = 16'h04;
  localparam logic [15:0] WRITE_POINTER   = 16'h08;
  localparam logic [15:0] WRAP_COUNT      = 16'h0C;
  localparam logic [15:0] DROPPED_RECORDS = 16'h10;
  localparam logic [15:0] OVERRUNS        = 16'h14;
  localparam logic [15:0] READOUT_ADDRESS = 16'h18;
  localparam logic [15:0] READOUT_LENGTH  = 16'h1C;
  localparam logic [15:0] WORDS_WRITTEN   = 16'h20;

  localparam int BUFFER_WORDS = 1 << ADDRESS_LOG2;
  localparam int FLUSH_CYCLES = 1024;
  localparam int INIT_CYCLES  = 20000;
  localparam int STALL_LIMIT  = 32;

  // Clocks: clk_eng 90 MHz, clk_exp and clk_eth 125 MHz, clk_sdram 100 MHz
  logic clk_eng = 1'b0, clk_exp = 1'b0, clk_sdram = 1'b0, clk_eth = 1'b0;
  initial forever #5.556 clk_eng = !clk_eng;
  initial forever #4.0   clk_exp = !clk_exp;
  initial begin #1.7; forever #4.001 clk_eth = !clk_eth; end
  initial begin #0.9; forever #5.0 clk_sdram = !clk_sdram; end

  logic rst_eng = 1'b1, rst_exp = 1'b1, rst_sdram = 1'b1, rst_eth = 1'b1;

  // Unit under test
  logic              record_valid = 1'b0, record_last = 1'b0;
  logic [31:0]       record_data = '0;
  logic [15:0]       lane_valid = '0;
  logic [15:0][33:0] lane_data = '0;
  logic              csr_valid = 1'b0, csr_write = 1'b0;
  logic [15:0]       csr_addr = '0;
  logic [31:0]       csr_wdata = '0;
  logic              csr_ready, csr_error;
  logic [31:0]       csr_rdata;
  logic              sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [1:0]        sd_ba, sd_dqm;
  logic [12:0]       sd_a;
  logic [15:0]       sd_dq_out, sd_dq_in;
  logic              readout_valid, readout_ready = 1'b0;
  logic [35:0]       readout_data;
  logic [9:0]        readout_count;

  spy_buffer dut (
    .clk_eng, .rst_eng, .record_valid, .record_data, .record_last,
    .clk_exp, .rst_exp, .lane_valid, .lane_data,
    .clk_sdram, .rst_sdram, .csr_valid, .csr_write, .csr_addr, .csr_wdata,
    .csr_ready, .csr_rdata, .csr_error,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .clk_eth, .rst_eth, .readout_valid, .readout_data, .readout_ready, .readout_count
  );

  sdram_model sdram (
    .clk(clk_sdram), .rst(rst_sdram), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n),
    .cas_n(sd_cas_n), .we_n(sd_we_n), .ba(sd_ba), .a(sd_a), .dqm(sd_dqm),
    .dq_out(sd_dq_out), .dq_oe(sd_dq_oe), .dq_in(sd_dq_in)
  );

  // Checks
  string case_name = "";
  int    checks = 0, failures = 0;
  bit    finished = 1'b0;

  function void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("%0d ns tb_spy_buffer %s: FAIL %s", $time, case_name, what);
    end
  endfunction

  function void note(string what);
    $display("%0d ns tb_spy_buffer %s: %s", $time, case_name, what);
  endfunction

  // A check on a hot path builds its message only when it fails
  `define CHECK(condition, message) if (condition) checks++; else check(1'b0, message);

  function automatic logic [15:0] hash16(int x);
    logic [31:0] h;
    h = x * 32'h85EBCA6B + 32'h1234567;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    return h[31:16] ^ h[15:0];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Cycle counters
  longint eng_cycle = 0, exp_cycle = 0, sdram_cycle = 0, eth_cycle = 0;
  always @(posedge clk_eng) eng_cycle++;
  always @(posedge clk_exp) exp_cycle++;
  always @(posedge clk_sdram) sdram_cycle++;
  always @(posedge clk_eth) eth_cycle++;

  // ---------------------------------------------------------------------------
  // Register port, clk_sdram
  // ---------------------------------------------------------------------------

  // One process drives the port. A case posts a request and waits for
  // csr_request to clear. With csr_release set, the driver also releases
  // rst_sdram in the cycle of the request.
  bit          csr_request = 1'b0, csr_release = 1'b0;
  bit          csr_req_write;
  logic [15:0] csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic [31:0] csr_ans_rdata;
  bit          csr_ans_error;
  int          csr_ans_latency;
  bit          csr_pending = 1'b0;
  int          csr_answers = 0;
  int          csr_waited = 0;
  longint      released_time = 0;

  always @(negedge clk_sdram) begin
    csr_valid = 1'b0;
    if (csr_request && !csr_pending) begin
      if (csr_release) begin
        rst_sdram = 1'b0;
        csr_release = 1'b0;
        released_time = $time;
      end
      csr_valid = 1'b1;
      csr_write = csr_req_write;
      csr_addr = csr_req_addr;
      csr_wdata = csr_req_wdata;
      csr_pending = 1'b1;
      csr_answers = 0;
      csr_waited = 0;
    end else if (csr_pending) begin
      csr_waited++;
      if (csr_waited > 2000) begin
        check(1'b0, $sformatf("no answer to a register %s at 0x%02h", csr_write ? "write" : "read",
                              csr_addr));
        csr_ans_error = 1'b1;
        csr_ans_rdata = 'x;
        csr_pending = 1'b0;
        csr_request = 1'b0;
      end
    end
  end

  always @(posedge clk_sdram) begin
    if (csr_ready) begin
      if (!csr_pending)
        check(1'b0, "csr_ready without a request");
      csr_answers++;
      if (csr_answers > 1)
        check(1'b0, "two answers to one request");
      if (csr_pending && csr_answers == 1) begin
        csr_ans_rdata = csr_rdata;
        csr_ans_error = csr_error;
        csr_ans_latency = csr_waited;
        csr_pending = 1'b0;
        csr_request = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record source, clk_eng, plays the merger's copy port
  // ---------------------------------------------------------------------------

  bit     record_on = 1'b0;
  int     record_rate_num = 23, record_rate_den = 90;
  int     record_len_min = 3, record_len_max = 43;
  int     record_credit = 0;
  int     records_to_send = -1;
  bit     record_in_progress = 1'b0;
  int     record_k = 0;
  int     next_seq = 0;
  int     rec_len [$];
  longint rec_start [$];
  int     rec_sent [$];
  bit     rec_cut [$];
  longint rec_writes_at_start [$];
  longint record_words_sent = 0;

  function automatic logic [31:0] record_word(int seq, int k, int len);
    if (k == 0)
      return {2'b11, 7'(len), 23'(seq)};
    return {1'b0, 7'(k), 8'(seq), hash16(seq * 67 + k)};
  endfunction

  always @(negedge clk_eng) begin
    record_valid = 1'b0;
    record_last = 1'b0;
    if (rst_eng) begin
      // The merger is in reset as well and abandons its record
      if (record_in_progress) begin
        rec_cut[$] = 1'b1;
        record_in_progress = 1'b0;
      end
      record_credit = 0;
    end else if (record_on) begin
      record_credit += record_rate_num;
      if (record_credit >= record_rate_den) begin
        record_credit -= record_rate_den;
        if (!record_in_progress && records_to_send != 0) begin
          rec_len.push_back(pick(record_len_min, record_len_max));
          rec_start.push_back(eng_cycle);
          rec_sent.push_back(0);
          rec_cut.push_back(1'b0);
          rec_writes_at_start.push_back(sdram.writes / 2);
          record_in_progress = 1'b1;
          record_k = 0;
          next_seq++;
          if (records_to_send > 0) records_to_send--;
        end
        if (record_in_progress) begin
          record_valid = 1'b1;
          record_data = record_word(next_seq - 1, record_k, rec_len[$]);
          record_last = record_k == rec_len[$] - 1;
          rec_sent[$] = record_k + 1;
          record_words_sent++;
          record_k++;
          if (record_last) record_in_progress = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane source, clk_exp, plays the sixteen lane FIFOs' read side
  // ---------------------------------------------------------------------------

  bit [15:0] lane_on = '0;
  int        lane_rate_num = 1, lane_rate_den = 10;
  int        lane_credit [16];
  int        lane_count [16];
  logic [31:0] lane_sent [16][$];
  longint      lane_sent_at [16][$];

  function automatic logic [33:0] lane_word(int lane, int n);
    logic [1:0] kind;
    kind = (n % 13 == 5) ? 2'd1 : (n % 97 == 50) ? 2'(2 + n % 2) : 2'd0;
    if (kind == 0)
      return {kind, 3'(n % 6), 4'(lane), 25'(n)};
    return {kind, 4'(lane), 10'(n >> 18), 18'(n)};
  endfunction

  function automatic logic [31:0] lane_stored(logic [33:0] word);
    if (word[33:32] == 2'd0)
      return word[31:0];
    return {3'b111, 9'b0, word[33:32], word[17:0]};
  endfunction

  initial
    for (int i = 0; i < 16; i++) begin
      lane_credit[i] = 0;
      lane_count[i] = 0;
    end

  always @(negedge clk_exp) begin
    lane_valid = '0;
    if (!rst_exp)
      for (int i = 0; i < 16; i++)
        if (lane_on[i]) begin
          lane_credit[i] += lane_rate_num;
          if (lane_credit[i] >= lane_rate_den) begin
            lane_credit[i] -= lane_rate_den;
            lane_valid[i] = 1'b1;
            lane_data[i] = lane_word(i, lane_count[i]);
            lane_sent[i].push_back(lane_stored(lane_data[i]));
            lane_sent_at[i].push_back(exp_cycle);
            lane_count[i]++;
          end
        end
  end

  // ---------------------------------------------------------------------------
  // Readout consumer, clk_eth, plays the UDP engine's side of X13
  // ---------------------------------------------------------------------------

  // The consumer checks each word of the expected tag against the buffer
  // as it pops it, and drops words of other tags as the UDP engine does.
  int     pop_interval = 10;
  bit     pop_on = 1'b1;
  int     pop_credit = 0;
  longint popped_total = 0;
  bit     expect_active = 1'b0;
  int     expect_tag = -1, expect_word = 0, expect_words = 0, expect_got = 0;
  int     closed_tag = -1;
  longint expect_first_at = -1, expect_last_at = -1;

  // Tags of the words popped while tag_log_on is set
  bit     tag_log_on = 1'b0;
  int     popped_tags [$];

  // The bench's copy of the buffer's tag count. A readout started with bit 31
  // set takes tag 8 + (udp_count + 1) % 8, so the first one after power-up
  // takes 9. Like the count, it has no reset.
  int     udp_count = 0;
  int     udp_tags_taken [$];

  always @(negedge clk_eth) begin
    if (pop_credit < pop_interval) pop_credit++;
    readout_ready = pop_on && !rst_eth && pop_credit >= pop_interval;
  end

  // A clk_eth reset ends the readout on the UDP side as well
  always @(posedge clk_eth) begin
    if (rst_eth && expect_active) begin
      expect_active = 1'b0;
      expect_tag = -1;
    end
    if (readout_valid && readout_ready) begin
      int tag;
      logic [31:0] word, stored;
      tag = int'(readout_data[35:32]);
      word = readout_data[31:0];
      popped_total++;
      pop_credit = 0;
      if (tag_log_on) popped_tags.push_back(tag);
      if (expect_active && tag == expect_tag) begin
        stored = sdram_word((expect_word + expect_got) % BUFFER_WORDS);
        `CHECK(word == stored,
               $sformatf("readout word %0d at byte 0x%07h is 0x%08h, the SDRAM holds 0x%08h", expect_got,
                         ((expect_word + expect_got) % BUFFER_WORDS) * 4, word, stored))
        if (expect_got == 0) expect_first_at = eth_cycle;
        expect_last_at = eth_cycle;
        expect_got++;
        if (expect_got == expect_words) begin
          expect_active = 1'b0;
          closed_tag = expect_tag;
        end
      end else if (tag == closed_tag) begin
        check(1'b0, $sformatf("readout word 0x%08h with tag %0d beyond its range", word, tag));
      end
    end
    if (rst_eth && readout_valid && eth_reset_cycles > 1)
      check(1'b0, "readout_valid high in reset");
    if (readout_count > 10'd512)
      check(1'b0, $sformatf("readout_count %0d above the FIFO depth", readout_count));
  end

  int eth_reset_cycles = 0;
  always @(posedge clk_eth) eth_reset_cycles = rst_eth ? eth_reset_cycles + 1 : 0;

  // ---------------------------------------------------------------------------
  // Burst monitor: every burst is one run of consecutive words in one block,
  // and write bursts follow the write pointer
  // ---------------------------------------------------------------------------

  int     open_row_seen [4];
  bit     burst_open = 1'b0;
  int     burst_kind = 0;
  int     burst_first = -1, burst_next = -1, burst_words = 0, burst_half = 0;
  longint burst_last_at = 0;
  int     expect_write_at = 0;
  bit     write_restart_allowed = 1'b0;
  longint words_written_seen = 0;
  longint read_words_seen = 0;
  int     write_bursts = 0, read_bursts = 0;
  int     last_write_burst_first = -1, last_write_burst_words = 0;
  longint write_burst_start_time = -1;
  int     max_end_gap = 0;

  function automatic void end_burst();
    if (burst_open && burst_words > 0) begin
      `CHECK(burst_half == 0, "burst ends after a high half")
      `CHECK(burst_words <= 64, $sformatf("burst of %0d words", burst_words))
      if (burst_kind == 1) begin
        if (int'(sdram_cycle - burst_last_at) > max_end_gap)
          max_end_gap = int'(sdram_cycle - burst_last_at);
        write_bursts++;
        last_write_burst_first = burst_first;
        last_write_burst_words = burst_words;
        expect_write_at = (burst_first + burst_words) % BUFFER_WORDS;
        write_restart_allowed = 1'b0;
      end else
        read_bursts++;
    end
    burst_open = 1'b0;
    burst_words = 0;
  endfunction

  // Command trace with +trace
  bit trace_commands = 1'b0;
  initial trace_commands = $test$plusargs("trace");

  always @(negedge clk_sdram) begin
    logic [2:0] kind;
    int word;
    kind = {sd_ras_n, sd_cas_n, sd_we_n};
    if (trace_commands && !sd_cs_n && kind != 3'b111)
      $display("%0d ns command %b bank %0d a 0x%04h dq 0x%04h oe %0d", $time, kind, sd_ba, sd_a,
               sd_dq_out, sd_dq_oe);
    if (rst_sdram) begin
      burst_open = 1'b0;
      burst_words = 0;
      expect_write_at = 0;
    end else if (!sd_cs_n) begin
      if (kind == 3'b011) begin
        open_row_seen[sd_ba] = int'(sd_a);
        burst_open = 1'b1;
        burst_words = 0;
        burst_half = 0;
      end else if (kind == 3'b100 || kind == 3'b101) begin
        word = (open_row_seen[sd_ba] << 10) | (int'(sd_ba) << 8) | int'(sd_a[8:1]);
        if (burst_words == 0 && burst_half == 0) begin
          burst_kind = kind == 3'b100 ? 1 : 2;
          burst_first = word;
          burst_next = word;
          if (burst_kind == 1) begin
            `CHECK(word == expect_write_at || (write_restart_allowed && word == 0),
                   $sformatf("write burst starts at word 0x%06h, the write pointer is at 0x%06h",
                             word, expect_write_at))
            write_burst_start_time = $time;
          end
        end
        `CHECK((kind == 3'b100) == (burst_kind == 1), "read and write commands in one burst")
        `CHECK(word == burst_next && int'(sd_a[0]) == burst_half,
               $sformatf("burst command at word 0x%06h half %0d, expected word 0x%06h half %0d",
                         word, sd_a[0], burst_next, burst_half))
        `CHECK(word >> 6 == burst_first >> 6,
               $sformatf("burst from word 0x%06h crosses its block at 0x%06h", burst_first, word))
        // A write burst without a word for STALL_LIMIT cycles has ended
        if (kind == 3'b100 && (burst_words > 0 || burst_half == 1))
          `CHECK(int'(sdram_cycle - burst_last_at) <= STALL_LIMIT,
                 $sformatf("WRITE %0d cycles after the one before it in the same burst",
                           sdram_cycle - burst_last_at))
        burst_last_at = sdram_cycle;
        if (burst_half == 1) begin
          burst_words++;
          burst_next++;
          if (kind == 3'b100) words_written_seen++;
          else read_words_seen++;
        end
        burst_half ^= 1;
      end else if (kind == 3'b010) begin
        end_burst();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Captured stream, read from the model's memory
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] sdram_word(int word);
    return sdram.peek_word(word % BUFFER_WORDS);
  endfunction

  function automatic bit record_at(int at);
    logic [31:0] word;
    int seq, len;
    word = sdram_word(at);
    seq = int'(word[22:0]);
    len = int'(word[29:23]);
    return word[31:30] == 2'b11 && seq < rec_len.size() && rec_len[seq] == len &&
           sdram_word(at + 1) == record_word(seq, 1, len);
  endfunction

  // Results of parse_records and match_lane
  int parse_first_seq, parse_last_seq, parse_missing, parse_found;
  int found_seq [$];
  int lane_first_index, lane_last_index;

  // ---------------------------------------------------------------------------
  // Steps and cases
  // ---------------------------------------------------------------------------

  // The bench's steps and cases are methods of a class, because Verilator
  // inlines every module task at each of its calls.
  class spy_bench;

    task automatic eng_ticks(int n);
      repeat (n) @(negedge clk_eng);
    endtask

    task automatic sdram_ticks(int n);
      repeat (n) @(negedge clk_sdram);
    endtask

    task automatic wait_us(real us);
      #(us * 1000.0);
    endtask

    task automatic csr_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int latency);
      csr_req_write = write;
      csr_req_addr = addr;
      csr_req_wdata = wdata;
      csr_request = 1'b1;
      wait (!csr_request);
      rdata = csr_ans_rdata;
      error = csr_ans_error;
      latency = csr_ans_latency;
    endtask

    task automatic csr_read(input logic [15:0] addr, output logic [31:0] value);
      bit error;
      int latency;
      csr_access(1'b0, addr, '0, value, error, latency);
      check(!error, $sformatf("read of 0x%02h answers an error", addr));
    endtask

    task automatic csr_write_ok(input logic [15:0] addr, input logic [31:0] value);
      logic [31:0] rdata;
      bit error;
      int latency;
      csr_access(1'b1, addr, value, rdata, error, latency);
      check(!error, $sformatf("write of 0x%08h to 0x%02h answers an error", value, addr));
    endtask

    task automatic expect_register(input logic [15:0] addr, input logic [31:0] mask,
                                   input logic [31:0] value, input string name);
      logic [31:0] got;
      csr_read(addr, got);
      check((got & mask) == (value & mask),
            $sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, got, value, mask));
    endtask

    task automatic wait_record_boundary();
      while (record_in_progress) @(negedge clk_eng);
    endtask

    task automatic stop_records();
      records_to_send = 0;
      wait_record_boundary();
      @(negedge clk_eng);
      record_on = 1'b0;
      records_to_send = -1;
    endtask

    // Walks the words [from, to) as records. Every record found must be one
    // the bench sent whole, in order. With allow_partial, one record may stop
    // short, as after a clk_eng reset.
    function automatic bit parse_records(int from, int to, bit allow_partial = 1'b1);
      int at = from, seq, len, previous = -1, k, partials = 0;
      logic [31:0] word;
      bit ok = 1'b1;
      parse_found = 0;
      parse_missing = 0;
      parse_first_seq = -1;
      parse_last_seq = -1;
      found_seq.delete();
      while (at < to) begin
        word = sdram_word(at);
        if (word[31:30] != 2'b11) begin
          check(1'b0, $sformatf("word %0d of the capture is 0x%08h, not a record header", at, word));
          return 1'b0;
        end
        seq = int'(word[22:0]);
        len = int'(word[29:23]);
        if (seq >= rec_len.size() || rec_len[seq] != len) begin
          check(1'b0, $sformatf("header at word %0d names record %0d of %0d words, never sent", at,
                                seq, len));
          return 1'b0;
        end
        if (previous >= 0 && seq <= previous) begin
          check(1'b0, $sformatf("record %0d at word %0d after record %0d", seq, at, previous));
          return 1'b0;
        end
        for (k = 1; k < len && at + k < to; k++)
          if (sdram_word(at + k) != record_word(seq, k, len))
            break;
        if (k < len) begin
          if (!(allow_partial && partials == 0 && (at + k >= to || record_at(at + k)))) begin
            check(1'b0, $sformatf("record %0d at word %0d has %0d of its %0d words, then 0x%08h%s", seq,
                                  at, k, len, sdram_word(at + k), rec_cut[seq] ? " (cut)" : ""));
            return 1'b0;
          end
          partials++;
        end else begin
          if (rec_cut[seq] && rec_sent[seq] < len) begin
            check(1'b0, $sformatf("record %0d was cut after %0d words but is whole", seq, rec_sent[seq]));
            ok = 1'b0;
          end
          parse_found++;
          found_seq.push_back(seq);
        end
        if (parse_first_seq < 0) parse_first_seq = seq;
        if (previous >= 0)
          for (int s = previous + 1; s < seq; s++)
            if (!rec_cut[s]) parse_missing++;
        previous = seq;
        parse_last_seq = seq;
        at += k;
      end
      return ok;
    endfunction

    // Captured lane words [from, to) must be an ordered subsequence of what
    // the lane sent. Returns the number of words skipped between the first and
    // the last captured word, or -1.
    function automatic int match_lane(int lane, int from, int to);
      int index = 0, lost = 0;
      logic [31:0] word;
      lane_first_index = -1;
      for (int at = from; at < to; at++) begin
        word = sdram_word(at);
        while (index < lane_sent[lane].size() && lane_sent[lane][index] != word) begin
          if (lane_first_index >= 0) lost++;
          index++;
        end
        if (index >= lane_sent[lane].size()) begin
          check(1'b0, $sformatf("captured word %0d (0x%08h) is not the next word of lane %0d", at, word,
                                lane));
          return -1;
        end
        if (lane_first_index < 0) lane_first_index = index;
        lane_last_index = index;
        index++;
      end
      return lost;
    endfunction

    // A tag of 8 to 15 sets bit 31, and the readout then takes the next tag
    // of the buffer's count instead
    task automatic start_readout(int address, int length, int tag, output bit error);
      logic [31:0] rdata, wdata, answer;
      int latency, taken;
      taken = tag >= 8 ? 8 + (udp_count + 1) % 8 : tag;
      wdata = {4'(tag), 2'b00, 26'(length)};
      answer = {4'(taken), 2'b00, 26'(length)};
      csr_write_ok(READOUT_ADDRESS, 32'(address));
      expect_tag = taken;
      expect_word = (address / 4) % BUFFER_WORDS;
      expect_words = length / 4;
      expect_got = 0;
      expect_first_at = -1;
      if (closed_tag == taken) closed_tag = -1;
      expect_active = 1'b1;
      csr_access(1'b1, READOUT_LENGTH, wdata, rdata, error, latency);
      if (error) begin
        expect_active = 1'b0;
      end else begin
        if (tag >= 8) begin
          udp_count = (udp_count + 1) % 8;
          udp_tags_taken.push_back(int'(rdata[31:28]));
        end
        check(rdata == answer, $sformatf("READOUT_LENGTH write 0x%08h answers 0x%08h, expected 0x%08h",
                                         wdata, rdata, answer));
      end
    endtask

    // A readout into an empty readout FIFO. Every word popped until it has
    // ended must carry its tag.
    task automatic tagged_readout(int address, int length, int tag);
      bit error;
      int own = 0;
      longint first_at, last_at;
      popped_tags.delete();
      tag_log_on = 1'b1;
      start_readout(address, length, tag, error);
      check(!error, $sformatf("readout of %0d bytes at 0x%07h refused", length, address));
      collect_readout(50.0, first_at, last_at);
      wait_eth(200);
      tag_log_on = 1'b0;
      foreach (popped_tags[i])
        if (popped_tags[i] == expect_tag) own++;
      check(own == length / 4 && popped_tags.size() == own,
            $sformatf("readout of %0d words with tag %0d: %0d words popped, %0d with that tag", length / 4,
                      expect_tag, popped_tags.size(), own));
    endtask

    // Waits until the current readout has delivered every word
    task automatic collect_readout(real limit_us, output longint first_at, output longint last_at);
      longint started = eth_cycle;
      while (expect_active && eth_cycle - started < longint'(limit_us * 125.0))
        @(posedge clk_eth);
      check(!expect_active, $sformatf("readout of %0d words at word 0x%06h tag %0d: %0d words after %0.0f us",
                                      expect_words, expect_word, expect_tag, expect_got, limit_us));
      expect_active = 1'b0;
      first_at = expect_first_at;
      last_at = expect_last_at;
    endtask

    task automatic wait_eth(int cycles);
      repeat (cycles) @(posedge clk_eth);
    endtask

    task automatic wait_initialized();
      logic [31:0] status;
      int tries = 0;
      do begin
        sdram_ticks(200);
        csr_read(STATUS, status);
        tries++;
      end while (!status[0] && tries < 200);
      check(status[0] == 1'b1, "STATUS initialized never set");
    endtask

    task automatic release_resets();
      fork
        begin eng_ticks(4); @(negedge clk_eng); rst_eng = 1'b0; end
        begin repeat (4) @(negedge clk_exp); rst_exp = 1'b0; end
        begin repeat (4) @(negedge clk_eth); rst_eth = 1'b0; end
        begin sdram_ticks(4); rst_sdram = 1'b0; end
      join
    endtask

    task automatic start();
      release_resets();
      wait_initialized();
    endtask

    task automatic enable_records();
      csr_write_ok(CONTROL, 32'h0000_0001);
    endtask

    task automatic enable_lane(int lane);
      csr_write_ok(CONTROL, 32'h0);
      csr_write_ok(CONTROL, {24'b0, 4'(lane), 2'b00, 1'b1, 1'b0});
      csr_write_ok(CONTROL, {24'b0, 4'(lane), 2'b00, 1'b1, 1'b1});
    endtask

    task automatic disable_source();
      logic [31:0] control;
      csr_read(CONTROL, control);
      csr_write_ok(CONTROL, control & ~32'h1);
    endtask

    // Waits until no write burst has run for a while and returns the pointer
    task automatic settle(output int pointer_bytes);
      logic [31:0] value;
      longint seen;
      do begin
        seen = words_written_seen;
        sdram_ticks(FLUSH_CYCLES + 300);
      end while (seen != words_written_seen);
      csr_read(WRITE_POINTER, value);
      pointer_bytes = int'(value[24:0]);
    endtask

    task automatic expect_counter(input logic [15:0] addr, input longint value, input string name);
      logic [31:0] got;
      csr_read(addr, got);
      check(longint'(got) == value, $sformatf("%s reads %0d, expected %0d", name, got, value));
    endtask

    function automatic void finish_model();
      check(sdram.errors == 0, $sformatf("%0d SDRAM command errors", sdram.errors));
    endfunction

  `include "tb_spy_buffer_cases.svh"

  endclass

  spy_bench bench;

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  longint limit_us = 3000;

  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_name)) case_name = "init";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sdram.where = case_name;
    bench = new();
    bench.run_case(case_name);
    bench.finish_model();
    report();
  end

  function void report();
    if (finished) return;
    finished = 1'b1;
    $display("tb_spy_buffer %s: %0d checks, %0d failed, %0d write bursts, %0d read bursts, %0d refreshes, max refresh gap %0d",
             case_name, checks, failures, write_bursts, read_bursts, sdram.refreshes,
             sdram.max_refresh_gap);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  endfunction

  initial begin
    #10;
    while ($time < limit_us * 1000)
      #1000;
    check(1'b0, $sformatf("time-out after %0d us of simulated time", limit_us));
    report();
  end

endmodule

/* verilator coverage_on */
