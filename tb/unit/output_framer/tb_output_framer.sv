// Unit testbench of output_framer, one case per run (+case=NAME)

`default_nettype none

module tb_output_framer;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] RECORDS  = 16'h00;
  localparam logic [15:0] CUT      = 16'h04;
  localparam logic [15:0] FILL     = 16'h08;
  localparam logic [15:0] DISCARDS = 16'h0C;

  // Symbols as the receiver names them
  localparam int SYM_DATA = 0;
  localparam int SYM_IDLE = 1;   // K28.5
  localparam int SYM_SOF  = 2;   // K27.7
  localparam int SYM_EOF  = 3;   // K29.7
  localparam int SYM_BAD  = 4;

  // sclk_out at 125 MHz
  logic sclk_out = 1'b0;
  always #4 sclk_out = ~sclk_out;

  // Unit under test
  logic             rst_out = 1'b1;
  logic             rst_out_start = 1'b1;
  logic             rec_valid = 1'b0;
  logic [31:0]      rec_data = '0;
  logic             rec_first = 1'b0, rec_last = 1'b0;
  logic             rec_ready;
  logic [3:0][3:0]  lane_bits;
  logic [3:0]       clock_bits;
  logic             csr_valid = 1'b0, csr_write = 1'b0;
  logic [15:0]      csr_addr = '0;
  logic [31:0]      csr_wdata = '0;
  logic             csr_ready, csr_error;
  logic [31:0]      csr_rdata;

  output_framer dut (.*);

  // the datapath's own reset ends with the first release of rst_out, as
  // after power-up, and never comes again
  initial begin
    wait (!rst_out);
    rst_out_start = 1'b0;
  end

  //--------------------------------------------------------------------------
  // Checks

  string  case_name = "";
  int     checks = 0, failures = 0;
  longint cyc = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 60)
        $display("%0d ns cycle %0d tb_output_framer %s: FAIL %s", $time, cyc, case_name, what);
    end
  endfunction

  function automatic void note(string what);
    $display("%0d ns cycle %0d tb_output_framer %s: %s", $time, cyc, case_name, what);
  endfunction

  //--------------------------------------------------------------------------
  // 8b/10b from the code tables of the standard. Codes are written in line
  // order, bit a first, so a code vector [0:9] holds the bits as they go out.

  localparam logic [0:5] CODE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [0:3] CODE4 [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  // Control characters in their RD- form; the RD+ form is the complement
  localparam logic [7:0] K_VALUE [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                          8'hF7, 8'hFB, 8'hFD, 8'hFE};
  localparam logic [0:9] K_CODE [12] = '{
    10'b001111_0100, 10'b001111_1001, 10'b001111_0101, 10'b001111_0011, 10'b001111_0010, 10'b001111_1010,
    10'b001111_0110, 10'b001111_1000, 10'b111010_1000, 10'b110110_1000, 10'b101110_1000, 10'b011110_1000};

  function automatic bit rd_after(logic [0:9] code, bit rd);
    int ones;
    ones = $countones(code);
    return ones > 5 ? 1'b1 : (ones < 5 ? 1'b0 : rd);
  endfunction

  function automatic logic [0:9] encode(logic [7:0] value, bit k, bit rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [0:5] six;
    logic [0:3] four;
    bit         middle;
    if (k) begin
      foreach (K_VALUE[i])
        if (K_VALUE[i] == value)
          return rd ? ~K_CODE[i] : K_CODE[i];
      return 'x;
    end
    x = value[4:0];
    y = value[7:5];
    six = CODE6[x];
    if (rd && ($countones(six) != 3 || six == 6'b111000))
      six = ~six;
    middle = $countones(six) > 3 ? 1'b1 : ($countones(six) < 3 ? 1'b0 : rd);
    four = CODE4[y];
    if (y == 3'd7 && ((!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    if (middle && ($countones(four) != 2 || four == 4'b1100))
      four = ~four;
    return {six, four};
  endfunction

  // code -> {k, value} for each running disparity
  logic [8:0] decode_table [bit [10:0]];

  initial begin
    logic [0:9] code;
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256; value++) begin
        code = encode(8'(value), 1'b0, rd[0]);
        decode_table[{rd[0], code}] = {1'b0, 8'(value)};
      end
      foreach (K_VALUE[i]) begin
        code = encode(K_VALUE[i], 1'b1, rd[0]);
        decode_table[{rd[0], code}] = {1'b1, K_VALUE[i]};
      end
    end
  end

  //--------------------------------------------------------------------------
  // X10 read side and the records in it

  class Record;
    logic [31:0] word [$];
    bit          cut;        // a new first word follows before its last word
    longint      offered = -1;
    bit          at_head;    // its first word was offered to the framer
    bit          taken_first, taken_last;
    bit          before_reset;
    bit          optional;   // K27.7 may have been chosen before the reset, no word taken
    bit          after_reset;
  endclass

  logic [33:0] x10 [$];      // {first, last, data}
  bit          x10_enable = 1'b1;
  Record       sent [$];     // records in X10 order, the receiver's expectation
  Record       taking;       // record whose words X10 is giving up
  bit          mark_after_reset = 1'b0;
  longint      n_records = 0, n_cut = 0, n_fill = 0, n_discard = 0;
  longint      pops = 0;

  function automatic Record push_record(int words, int cut_after = -1);
    Record r;
    r = new();
    for (int i = 0; i < words; i++)
      r.word.push_back($urandom);
    for (int i = 0; i < words && (cut_after < 0 || i < cut_after); i++)
      x10.push_back({i == 0, i == words - 1, r.word[i]});
    if (cut_after >= 0) begin
      r.cut = 1'b1;
      r.word = r.word[0:cut_after - 1];
    end
    r.after_reset = mark_after_reset;
    mark_after_reset = 1'b0;
    sent.push_back(r);
    return r;
  endfunction

  function automatic Record next_untaken();
    foreach (sent[i])
      if (!sent[i].taken_first)
        return sent[i];
    return null;
  endfunction

  function automatic void word_taken(logic [33:0] word);
    if (word[33]) begin
      taking = next_untaken();
      if (taking != null)
        taking.taken_first = 1'b1;
    end
    if (word[32] && taking != null)
      taking.taken_last = 1'b1;
  endfunction

  function automatic void push_orphans(int count);
    for (int i = 0; i < count; i++)
      x10.push_back({1'b0, i == count - 1, 32'($urandom)});
    n_discard += count;
  endfunction

  //--------------------------------------------------------------------------
  // Receiver: serial bits per lane, comma alignment, decoding, framing

  bit          lane_bit [4][$];
  longint      lane_bit_cycle [4][$];
  bit          aligned [4];
  bit          nonzero_seen [4];
  longint      dropped_bits [4];
  longint      bit_count [4];
  logic [6:0]  recent [4];    // last seven bits, newest in bit 0
  bit          run_started [4];
  bit          run_bit [4];
  int          run_length [4];
  bit          rd [4];
  bit          rd_known [4];
  longint      symbols = 0;
  bit          open = 1'b0;
  logic [31:0] got [$];
  int          pending_fill = 0;
  int          record_fill = 0;
  int          record_symbols = 0;
  int          idle_since_eof = 0;
  bit          after_eof = 1'b0;
  bit          back_to_back = 1'b0;
  int          latency_limit = -1;
  longint      worst_latency = 0;
  bit          first_idle_checked = 1'b0;
  bit          check_first_code = 1'b0;
  longint      idle_symbols = 0;
  int          idle_run = 0;         // K28.5 symbol times right before this one
  int          sof_idle_run = 0;     // the same at the open record's K27.7

  // sclk_out resets as the receiver sees them
  longint      reset_began = 0;
  longint      reset_ended = 0;
  longint      in_flight_symbol = -1;
  int          in_flight_bits = 0;
  int          resets = 0, resets_mid_symbol = 0, resets_mid_record = 0;
  localparam int RESET_DRAIN = 12;   // cycles allowed for the symbols chosen before a reset

  function automatic int decode(int lane, logic [0:9] code, output logic [7:0] value);
    logic [8:0] entry;
    bit         this_rd;
    value = '0;
    if (!rd_known[lane]) begin
      // the standard starts a transmitter at negative disparity
      check(code == K_CODE[5], $sformatf("lane %0d: first symbol %b after power-up is not K28.5 in its RD- form",
                                         lane, code));
      rd_known[lane] = 1'b1;
      rd[lane] = 1'b0;
    end
    this_rd = rd[lane];
    if (decode_table.exists({this_rd, code})) begin
      entry = decode_table[{this_rd, code}];
    end else begin
      check(1'b0, $sformatf("lane %0d symbol %0d: code %b is %s", lane, symbols, code,
                            decode_table.exists({!this_rd, code}) ? "of the wrong running disparity" : "no 8b/10b code"));
      rd[lane] = rd_after(code, this_rd);
      return SYM_BAD;
    end
    rd[lane] = rd_after(code, this_rd);
    value = entry[7:0];
    if (!entry[8])
      return SYM_DATA;
    case (entry[7:0])
      8'hBC:   return SYM_IDLE;
      8'hFB:   return SYM_SOF;
      8'hFD:   return SYM_EOF;
      default: return SYM_BAD;
    endcase
  endfunction

  function automatic void record_done(bit cut_seen);
    Record r;

    // K27.7 of the record at the head of X10 may or may not have gone out
    while (sent.size() != 0 && sent[0].optional && !(cut_seen && got.size() == 0))
      void'(sent.pop_front());
    if (sent.size() == 0) begin
      check(1'b0, $sformatf("record of %0d words on the lanes, none was sent", got.size()));
      return;
    end
    r = sent.pop_front();

    if (cut_seen) begin
      check(r.cut || r.before_reset, $sformatf("record of %0d words cut, %0d were sent", got.size(), r.word.size()));
    end else begin
      if (r.before_reset)
        check(!r.cut, $sformatf("record cut by the reset after %0d words ended with K29.7", got.size()));
      else
        check(!r.cut, "record that should have been cut ended with K29.7");
      check(record_symbols == r.word.size() + 2 + record_fill,
            $sformatf("record of %0d words took %0d symbol times", r.word.size(), record_symbols));
    end
    check(got.size() == r.word.size() || (cut_seen && got.size() <= r.word.size()),
          $sformatf("record of %0d words received with %0d", r.word.size(), got.size()));
    for (int i = 0; i < got.size() && i < r.word.size(); i++)
      check(got[i] == r.word[i], $sformatf("record word %0d is %08h, sent %08h", i, got[i], r.word[i]));

    // framing around a reset
    if (r.before_reset && cut_seen)
      check(idle_run > 0, "no K28.5 between the record cut by the reset and the next K27.7");
    if (r.after_reset)
      check(sof_idle_run > 0, "first record after the reset starts without a K28.5 before its K27.7");

    // the framer's counters were cleared by the reset
    if (!r.before_reset) begin
      if (cut_seen)
        n_cut++;
      else
        n_records++;
      n_fill += record_fill;
    end
  endfunction

  function automatic void symbol_time(int kind [4], logic [7:0] value [4], longint first_bit_cycle);
    for (int lane = 1; lane < 4; lane++)
      check(kind[lane] == kind[0], $sformatf("symbol %0d: lane %0d carries kind %0d, lane 0 kind %0d", symbols, lane,
                                             kind[lane], kind[0]));
    symbols++;
    if (open)
      record_symbols++;
    case (kind[0])
      SYM_IDLE: begin
        idle_symbols++;
        if (open)
          pending_fill++;
        else if (after_eof)
          idle_since_eof++;
      end
      SYM_SOF: begin
        if (open) begin
          // a cut: the framer went back to idle for one symbol, the
          // K28.5 before that were fillers
          record_fill += pending_fill > 0 ? pending_fill - 1 : 0;
          pending_fill = 0;
          record_done(1'b1);
        end
        sof_idle_run = idle_run;
        if (after_eof && back_to_back)
          check(idle_since_eof == 0, $sformatf("%0d idle symbols between two records with the next one waiting",
                                               idle_since_eof));
        if (latency_limit > 0 && sent.size() != 0 && sent[0].offered >= 0) begin
          if (first_bit_cycle - sent[0].offered > worst_latency)
            worst_latency = first_bit_cycle - sent[0].offered;
          check(first_bit_cycle - sent[0].offered <= latency_limit,
                $sformatf("record start on the lanes %0d cycles after its first word was offered",
                          first_bit_cycle - sent[0].offered));
        end
        open = 1'b1;
        got.delete();
        record_symbols = 1;
        pending_fill = 0;
        record_fill = 0;
        after_eof = 1'b0;
      end
      SYM_DATA: begin
        check(open, $sformatf("data symbol %02h %02h %02h %02h outside a record", value[0], value[1], value[2],
                              value[3]));
        record_fill += pending_fill;
        pending_fill = 0;
        got.push_back({value[0], value[1], value[2], value[3]});
      end
      SYM_EOF: begin
        check(open, "K29.7 outside a record");
        if (open) begin
          record_fill += pending_fill;
          record_done(1'b0);
        end
        open = 1'b0;
        after_eof = 1'b1;
        idle_since_eof = 0;
        pending_fill = 0;
      end
      default: ;
    endcase
    idle_run = kind[0] == SYM_IDLE ? idle_run + 1 : 0;
  endfunction

  function automatic void receive();
    int          kind [4];
    logic [7:0]  value [4];
    logic [0:9]  code;
    bit          ready;
    bit          line_bit;
    longint      first_bit_cycle, last_bit_cycle;
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 4; i++) begin
        line_bit = lane_bits[lane][i];
        lane_bit[lane].push_back(line_bit);
        lane_bit_cycle[lane].push_back(cyc);
        bit_count[lane]++;

        // run length, from the first one after power-up
        if (!run_started[lane]) begin
          run_started[lane] = line_bit;
          run_bit[lane] = line_bit;
          run_length[lane] = 1;
        end else if (line_bit == run_bit[lane]) begin
          run_length[lane]++;
          if (run_length[lane] == 6)
            check(1'b0, $sformatf("lane %0d: run of more than five %0ds", lane, line_bit));
        end else begin
          run_bit[lane] = line_bit;
          run_length[lane] = 1;
        end

        // A comma can only start on the symbol grid, because the framer sends
        // no K28.7. One anywhere else would realign a receiver.
        recent[lane] = {recent[lane][5:0], line_bit};
        if (aligned[lane] && (recent[lane] == 7'b0011111 || recent[lane] == 7'b1100000))
          check((bit_count[lane] - 7 - dropped_bits[lane]) % 10 == 0,
                $sformatf("lane %0d: comma %0d bits off the symbol grid", lane,
                          (bit_count[lane] - 7 - dropped_bits[lane]) % 10));
      end

    // comma alignment
    for (int lane = 0; lane < 4; lane++)
      while (!aligned[lane] && lane_bit[lane].size() >= 10) begin
        for (int i = 0; i < 10; i++)
          code[i] = lane_bit[lane][i];
        if (code == K_CODE[5] || code == ~K_CODE[5]) begin
          aligned[lane] = 1'b1;
          if (lane > 0)
            check(dropped_bits[lane] == dropped_bits[0],
                  $sformatf("lane %0d aligned at bit %0d, lane 0 at bit %0d", lane, dropped_bits[lane], dropped_bits[0]));
          if (check_first_code && lane == 0) begin
            // bit order on the line: K28.5 RD- is 0011111010 from bit a
            check(code == 10'b0011111010, $sformatf("first symbol on lane 0 goes out as %b", code));
            check_first_code = 1'b0;
          end
        end else begin
          // after power-up the lanes send zeros until the first K28.5
          if (lane_bit[lane][0] && !nonzero_seen[lane]) begin
            check(1'b0, $sformatf("lane %0d: a one before the first K28.5 after power-up (first symbol is not K28.5)",
                                  lane));
            nonzero_seen[lane] = 1'b1;
          end
          void'(lane_bit[lane].pop_front());
          void'(lane_bit_cycle[lane].pop_front());
          dropped_bits[lane]++;
          check(dropped_bits[lane] < 200, $sformatf("lane %0d finds no K28.5 after power-up", lane));
        end
      end

    // whole symbols on every lane
    forever begin
      ready = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        ready &= aligned[lane] && lane_bit[lane].size() >= 10;
      if (!ready)
        break;
      first_bit_cycle = lane_bit_cycle[0][0];
      last_bit_cycle = lane_bit_cycle[0][9];
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < 10; i++) begin
          code[i] = lane_bit[lane].pop_front();
          void'(lane_bit_cycle[lane].pop_front());
        end
        kind[lane] = decode(lane, code, value[lane]);
      end

      // the symbol that had started when the reset came
      if (symbols == in_flight_symbol) begin
        for (int lane = 0; lane < 4; lane++)
          check(kind[lane] != SYM_BAD, $sformatf("lane %0d: symbol in flight at the reset (%0d bits out) is cut", lane,
                                                 in_flight_bits));
        in_flight_symbol = -1;
      end

      // once the symbols chosen before the reset are out, idle until it ends
      if (first_bit_cycle >= reset_began + RESET_DRAIN && last_bit_cycle < reset_ended)
        check(kind[0] == SYM_IDLE, $sformatf("symbol of kind %0d %0d cycles into a reset", kind[0],
                                             first_bit_cycle - reset_began));

      symbol_time(kind, value, first_bit_cycle);
    end
  endfunction

  //--------------------------------------------------------------------------
  // One cycle

  bit     in_reset_last = 1'b1;   // the power-up reset is not counted
  int     reset_cycles = 0;
  bit     reset_hold_valid = 1'b0;

  // records the framer may still send after a reset starts
  function automatic void keep_started_records();
    Record kept [$];
    bit    head_kept;
    head_kept = 1'b0;
    foreach (sent[i]) begin
      if (sent[i].taken_first) begin
        sent[i].before_reset = 1'b1;
        if (!sent[i].taken_last)
          sent[i].cut = 1'b1;
        kept.push_back(sent[i]);
      end else if (sent[i].at_head && !head_kept) begin
        sent[i].before_reset = 1'b1;
        sent[i].optional = 1'b1;
        sent[i].cut = 1'b1;
        kept.push_back(sent[i]);
        head_kept = 1'b1;
      end
    end
    sent = kept;
    taking = null;
  endfunction

  always @(posedge sclk_out) begin
    cyc++;
    check(clock_bits == 4'b0101, $sformatf("clock_bits %b", clock_bits));
    receive();
    if (rst_out) begin
      reset_cycles++;
      check(!rec_ready, "rec_ready high in reset");
      if (reset_cycles > 1)
        check(!csr_ready, "csr_ready high in reset");
      if (!in_reset_last) begin
        resets++;
        reset_began = cyc;
        reset_ended = longint'(1) << 62;
        if (open)
          resets_mid_record++;
        if (aligned[0] && lane_bit[0].size() != 0) begin
          resets_mid_symbol++;
          in_flight_symbol = symbols;
          in_flight_bits = lane_bit[0].size();
        end
        keep_started_records();
        mark_after_reset = 1'b1;
      end

      // X10 is flushed on both sides
      if (!reset_hold_valid)
        x10.delete();
      n_records = 0;
      n_cut = 0;
      n_fill = 0;
      n_discard = 0;
    end else begin
      if (in_reset_last)
        reset_ended = cyc;
      reset_cycles = 0;
      if (rec_valid && rec_first) begin
        Record head;
        head = next_untaken();
        if (head != null)
          head.at_head = 1'b1;
      end
      if (rec_valid && rec_ready) begin
        word_taken(x10[0]);
        void'(x10.pop_front());
        pops++;
      end
    end
    in_reset_last = rst_out;

    // X10 show-ahead read side
    rec_valid <= x10_enable && x10.size() != 0;
    if (x10.size() != 0) begin
      rec_first <= x10[0][33];
      rec_last  <= x10[0][32];
      rec_data  <= x10[0][31:0];
      if (x10[0][33] && x10_enable && !rst_out)
        foreach (sent[i])
          if (sent[i].offered < 0) begin
            sent[i].offered = cyc + 1;
            break;
          end
    end
  end

  //--------------------------------------------------------------------------
  // Stimulus helpers, called at the falling edge

  task automatic cycles(int count);
    repeat (count) @(negedge sclk_out);
  endtask

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit error);
    int waited;
    csr_valid = 1'b1;
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    waited = 0;
    #1;
    while (!csr_ready && waited < 16) begin
      @(negedge sclk_out);
      csr_valid = 1'b0;
      waited++;
      #1;
    end
    check(csr_ready, $sformatf("register 0x%02h not answered", address));
    value = csr_rdata;
    error = csr_error;
    csr_valid = 1'b0;
    @(negedge sclk_out);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          error;
    csr_access(1'b0, address, '0, value, error);
    check(!error, $sformatf("%s: read of register 0x%02h answered an error", what, address));
    check(value == expected, $sformatf("%s: register 0x%02h reads %0d, expected %0d", what, address, value, expected));
  endtask

  task automatic clear_register(input logic [15:0] address);
    logic [31:0] value;
    bit          error;
    csr_access(1'b1, address, 32'hFFFF_FFFF, value, error);
    check(!error, $sformatf("write to register 0x%02h answered an error", address));
  endtask

  task automatic check_counters(input string what);
    expect_register(RECORDS, 32'(n_records), {what, ", RECORDS"});
    expect_register(CUT, 32'(n_cut & 16'hFFFF), {what, ", CUT"});
    expect_register(FILL, 32'(n_fill & 16'hFFFF), {what, ", FILL"});
    expect_register(DISCARDS, 32'(n_discard & 16'hFFFF), {what, ", DISCARDS"});
  endtask

  task automatic drain(input string what, input int limit = 20000);
    int waited;
    waited = 0;
    while ((x10.size() != 0 || sent.size() != 0 || open) && waited < limit) begin
      @(negedge sclk_out);
      waited++;
    end
    check(x10.size() == 0 && sent.size() == 0 && !open,
          $sformatf("%s: %0d words in X10 and %0d records not received after %0d cycles", what, x10.size(), sent.size(),
                    limit));
    cycles(20);
  endtask

  // X10 contents replaced at the falling edge show at once on its read side
  function automatic void present_head();
    rec_valid = x10_enable && x10.size() != 0;
    if (x10.size() != 0) begin
      rec_first = x10[0][33];
      rec_last  = x10[0][32];
      rec_data  = x10[0][31:0];
      if (x10[0][33] && !rst_out)
        foreach (sent[i])
          if (sent[i].offered < 0) begin
            sent[i].offered = cyc + 1;
            break;
          end
    end
  endfunction

  task automatic reset_framer(input int length);
    rst_out = 1'b1;
    cycles(length);
    rst_out = 1'b0;
  endtask

  // record sizes of the merger: 3 words and 2 + 4n + 1 or 2 + 3n + 1
  function automatic int record_size();
    int tracks;
    tracks = $urandom_range(3) == 0 ? $urandom_range(0, 16) : $urandom_range(0, 3);
    return 3 + tracks * ($urandom_range(1) == 0 ? 4 : 3);
  endfunction

  //--------------------------------------------------------------------------
  // Cases

  task automatic case_idle();
    logic [31:0] value;
    bit          error;
    logic [15:0] unknown [4] = '{16'h10, 16'h14, 16'h40, 16'hFFFC};
    check_first_code = 1'b1;
    cycles(5);
    rst_out = 1'b0;
    // a read in the first cycle after reset
    expect_register(RECORDS, 0, "first cycle after reset");
    expect_register(CUT, 0, "reset value");
    expect_register(FILL, 0, "reset value");
    expect_register(DISCARDS, 0, "reset value");
    foreach (unknown[i]) begin
      csr_access(1'b0, unknown[i], '0, value, error);
      check(error, $sformatf("read of unknown offset 0x%02h answered without an error", unknown[i]));
      csr_access(1'b1, unknown[i], '1, value, error);
      check(error, $sformatf("write to unknown offset 0x%02h answered without an error", unknown[i]));
    end
    cycles(500);
    check(idle_symbols > 180, $sformatf("%0d idle symbols in 500 cycles", idle_symbols));
    check(!check_first_code, "no K28.5 seen after reset");
    check_counters("idle");
  endtask

  // C11: records back to back, no idle between them, n + 2 symbol times each
  task automatic case_records();
    Record r;
    cycles(3);
    rst_out = 1'b0;
    cycles(20);
    back_to_back = 1'b1;
    for (int i = 0; i < 300; i++) begin
      r = push_record(record_size());
      while (x10.size() > 150)
        @(negedge sclk_out);
    end
    drain("back to back");
    check_counters("back to back");
  endtask

  task automatic case_gaps();
    cycles(3);
    rst_out = 1'b0;
    cycles(20);
    latency_limit = 12;
    for (int i = 0; i < 200; i++) begin
      void'(push_record(record_size()));
      while (x10.size() != 0)
        @(negedge sclk_out);
      cycles($urandom_range(0, 40));
    end
    drain("records with gaps");
    check(idle_symbols > 200, "no idle symbols between records");
    check_counters("records with gaps");
  endtask

  // A word missing inside a record becomes K28.5 filler
  task automatic case_filler();
    Record r;
    logic [33:0] held [$];
    cycles(3);
    rst_out = 1'b0;
    cycles(20);
    for (int i = 0; i < 100; i++) begin
      r = push_record(record_size());
      // hold back the words after a random one
      held.delete();
      while (x10.size() > 1 + $urandom_range(0, 3))
        held.push_front(x10.pop_back());
      while (x10.size() != 0)
        @(negedge sclk_out);
      cycles($urandom_range(0, 30));
      foreach (held[j])
        x10.push_back(held[j]);
      while (x10.size() != 0)
        @(negedge sclk_out);
    end
    drain("fillers");
    check(n_fill > 50, $sformatf("only %0d fillers", n_fill));
    check_counters("fillers");
  endtask

  // A first word inside an open record cuts it
  task automatic case_cut();
    cycles(3);
    rst_out = 1'b0;
    cycles(20);
    for (int i = 0; i < 60; i++) begin
      void'(push_record(8 + $urandom_range(0, 20), 1 + $urandom_range(0, 6)));
      if ($urandom_range(1))
        cycles($urandom_range(0, 30));
      void'(push_record(record_size()));
      while (x10.size() != 0)
        @(negedge sclk_out);
      cycles($urandom_range(0, 20));
    end
    drain("cut records");
    check_counters("cut records");
  endtask

  // Words without their first word are dropped while idle
  task automatic case_discard();
    cycles(3);
    rst_out = 1'b0;
    cycles(20);
    for (int i = 0; i < 60; i++) begin
      push_orphans($urandom_range(1, 12));
      void'(push_record(record_size()));
      while (x10.size() != 0)
        @(negedge sclk_out);
      cycles($urandom_range(0, 20));
    end
    drain("discards");
    check_counters("discards");
  endtask

  task automatic reset_summary(input int minimum);
    note($sformatf("%0d resets, %0d in mid-symbol, %0d in mid-record", resets, resets_mid_symbol, resets_mid_record));
    check(resets_mid_symbol >= minimum, "too few resets in mid-symbol");
    check(resets_mid_record >= minimum, "too few resets in mid-record");
  endtask

  // sclk_out reset in mid-record, then a transfer and a register read in the
  // first cycle after it
  task automatic case_reset();
    Record r;
    int    length;
    cycles(3);
    rst_out = 1'b0;
    cycles(20);
    for (int i = 0; i < 40; i++) begin
      void'(push_record(20 + $urandom_range(0, 40)));
      void'(push_record(record_size()));
      cycles($urandom_range(10, 120));

      // one cycle, a few, or long enough to see idle inside the reset
      if (i < 6)
        length = 1;
      else if (i % 4 == 3)
        length = $urandom_range(16, 40);
      else
        length = $urandom_range(1, 5);

      // during the reset the X10 read side still offers a word
      reset_hold_valid = 1'b1;
      x10.delete();
      x10.push_back({i % 2 == 0, 1'b0, 32'($urandom)});
      rst_out = 1'b1;
      present_head();
      cycles(length);
      x10.delete();
      reset_hold_valid = 1'b0;

      // the merger may still write the tail of the cut record, then the next
      if (i % 3 == 0)
        push_orphans($urandom_range(1, 6));
      r = push_record(record_size());
      rst_out = 1'b0;
      present_head();
      expect_register(RECORDS, 0, "first cycle after the reset");
      while (x10.size() != 0)
        @(negedge sclk_out);
      drain($sformatf("reset %0d", i));
      check_counters($sformatf("reset %0d", i));
    end
    reset_summary(10);
  endtask

  // Resets of mostly one cycle in mid-record with X10 empty around them, then
  // leftover words and the next record
  task automatic case_reset_short();
    cycles(3);
    rst_out = 1'b0;
    cycles(20);
    for (int i = 0; i < 40; i++) begin
      void'(push_record(20 + $urandom_range(0, 40)));
      cycles($urandom_range(10, 120));
      x10_enable = 1'b0;
      cycles(1);
      rst_out = 1'b1;
      cycles(1 + (i % 4 == 3 ? $urandom_range(1, 6) : 0));
      x10.delete();
      x10_enable = 1'b1;
      rst_out = 1'b0;
      cycles($urandom_range(4, 20));
      if (i % 3 == 0)
        push_orphans($urandom_range(1, 6));
      void'(push_record(record_size()));
      drain($sformatf("short reset %0d", i));
      check_counters($sformatf("short reset %0d", i));
    end
    reset_summary(10);
  endtask

  // Counter widths and clearing writes
  task automatic case_counters();
    cycles(3);
    rst_out = 1'b0;
    cycles(20);
    for (int i = 0; i < 20; i++) begin
      void'(push_record(6, 3));
      void'(push_record(5));
      push_orphans(2);
    end
    drain("some of everything");
    check_counters("some of everything");
    clear_register(RECORDS);
    clear_register(CUT);
    clear_register(FILL);
    clear_register(DISCARDS);
    n_records = 0;
    n_cut = 0;
    n_fill = 0;
    n_discard = 0;
    check_counters("after the clearing writes");

    // DISCARDS wraps at 16 bits
    for (int i = 0; i < 65537; i += 1000) begin
      push_orphans(65537 - i < 1000 ? 65537 - i : 1000);
      while (x10.size() > 100)
        @(negedge sclk_out);
    end
    drain("65,537 discards", 400000);
    check_counters("after 65,537 discards");

    // RECORDS counts past 16 bits, and FILL wraps at 16 bits
    for (int i = 0; i < 65537; i++) begin
      void'(push_record(3));
      while (x10.size() > 60)
        @(negedge sclk_out);
    end
    drain("65,537 records", 1000000);
    for (int i = 0; i < 65537; i += 4096) begin
      Record r;
      r = new();
      r.word.push_back($urandom);
      x10.push_back({1'b1, 1'b0, r.word[0]});
      sent.push_back(r);
      while (x10.size() != 0)
        @(negedge sclk_out);
      cycles(((65537 - i < 4096) ? 65537 - i : 4096) * 5 / 2);
      r.word.push_back($urandom);
      x10.push_back({1'b0, 1'b1, r.word[1]});
      while (x10.size() != 0)
        @(negedge sclk_out);
    end
    drain("fillers", 400000);
    note($sformatf("%0d fillers counted by the receiver", n_fill));
    check(n_fill >= 65537, "fewer than 65,537 fillers");
    check_counters("after 65,537 records and fillers");
  endtask

  task automatic run_case(input string name);
    case (name)
      "idle":     case_idle();
      "records":  case_records();
      "gaps":     case_gaps();
      "filler":   case_filler();
      "cut":      case_cut();
      "discard":  case_discard();
      "reset":    case_reset();
      "reset_short": case_reset_short();
      "counters": case_counters();
      default:    check(1'b0, $sformatf("unknown case %s", name));
    endcase
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "records";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    run_case(case_name);
    cycles(10);
    $display("tb_output_framer %s: %0d checks, %0d failed, %0d cycles, %0d symbol times, worst start latency %0d cycles",
             case_name, checks, failures, cyc, symbols, worst_latency);
    if (failures == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule

`default_nettype wire
