// Spy buffer control in clk_sdram: registers, the circular write pointer, the
// readout and the choice of the next SDRAM burst. A burst never crosses a
// 256-byte block. A write burst goes first whenever the selected source FIFO
// can fill the rest of the current block, or has held a part of it for
// FLUSH_CYCLES, or the source is disabled. A read burst for the readout goes
// when the readout FIFO has room for it. One burst runs at a time.

`default_nettype none

module spy_control #(
  parameter int RECORD_FIFO_LOG2   = 10,
  parameter int LANE_FIFO_LOG2     = 9,
  parameter int READOUT_LOG2       = 9,
  parameter int ADDRESS_WORDS_LOG2 = 23,
  parameter int FLUSH_CYCLES       = 1024
) (
  input  wire logic        clk_sdram,
  input  wire logic        rst_sdram,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic      [31:0] csr_rdata,
  output logic             csr_error,

  output logic             records_enable,
  output logic             lanes_enable,
  output logic      [3:0]  lane_select,
  input  wire logic [7:0]  dropped_gray,
  input  wire logic [7:0]  overrun_gray,

  input  wire logic                        record_valid,
  input  wire logic [31:0]                 record_data,
  output logic                             record_ready,
  input  wire logic [RECORD_FIFO_LOG2:0]   record_count,
  input  wire logic                        lane_valid,
  input  wire logic [31:0]                 lane_data,
  output logic                             lane_ready,
  input  wire logic [LANE_FIFO_LOG2:0]     lane_count,

  input  wire logic        init_done,
  output logic             burst_valid,
  input  wire logic        burst_ready,
  output logic             burst_write,
  output logic      [22:0] burst_address,
  output logic      [6:0]  burst_words,
  input  wire logic        burst_done,
  output logic             write_valid,
  output logic      [31:0] write_data,
  input  wire logic        write_ready,
  input  wire logic        read_valid,
  input  wire logic [31:0] read_data,

  output logic                      readout_valid,
  output logic      [35:0]          readout_data,
  input  wire logic                 readout_ready,
  input  wire logic [READOUT_LOG2:0] readout_count
);

  localparam int BlockWords = 64;
  localparam int Margin     = 4;

  // Register offsets 0x00 to 0x20, one bit each: CONTROL, STATUS,
  // WRITE_POINTER, WRAP_COUNT, DROPPED_RECORDS, OVERRUNS, READOUT_ADDRESS,
  // READOUT_LENGTH and WORDS_WRITTEN
  wire       listed = csr_addr[15:6] == '0 && csr_addr[5:2] <= 4'd8;
  wire [8:0] select = listed ? 9'(1) << csr_addr[5:2] : 9'b0;

  // A write to a counter clears it, and a step in the same cycle is lost
  wire clear_dropped  = csr_valid && csr_write && select[4];
  wire clear_overruns = csr_valid && csr_write && select[5];
  wire clear_words    = csr_valid && csr_write && select[8];

  // A length of 1 to the buffer size, in whole words
  wire [ADDRESS_WORDS_LOG2+2:0] length_bytes = csr_wdata[ADDRESS_WORDS_LOG2+2:0];
  wire [ADDRESS_WORDS_LOG2+2:0] buffer_bytes = {1'b1, (ADDRESS_WORDS_LOG2 + 2)'(0)};
  wire        length_usable = length_bytes != '0 && length_bytes[1:0] == 2'b00
                              && (!length_bytes[ADDRESS_WORDS_LOG2+2] || length_bytes == buffer_bytes)
                              && csr_wdata[27:ADDRESS_WORDS_LOG2+3] == '0;

  wire unused_bits = &{1'b0, readout_ready};

  // Control. The source used by the bursts follows the register only between
  // bursts, and the choice settles after every change.
  logic enable, source, restart, active_source;

  // The lane number is set in the same write as the enable, so the lane
  // enable follows it by a few cycles. That way the lane input has taken
  // the new number before its copy of the enable rises.
  logic [2:0] enable_age;

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram || !enable)
      enable_age <= '0;
    else if (enable_age != 3'd7)
      enable_age <= enable_age + 1'b1;
  end

  // Registered, because both go straight into synchronizers
  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      records_enable <= 1'b0;
      lanes_enable   <= 1'b0;
    end else begin
      records_enable <= enable && !source;
      lanes_enable   <= enable && source && enable_age == 3'd7;
    end
  end

  // Selected source. The other FIFO is emptied and its words are thrown away.
  wire        selected_valid = active_source ? lane_valid : record_valid;
  wire [31:0] selected_data  = active_source ? lane_data : record_data;
  wire [10:0] selected_count = active_source ? 11'(lane_count) : 11'(record_count);

  assign write_valid  = selected_valid;
  assign write_data   = selected_data;
  assign record_ready = active_source ? record_valid : write_ready;
  assign lane_ready   = active_source ? write_ready : lane_valid;

  // Counters from the source domains
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [7:0] dropped_now, overruns_now;

  always_ff @(posedge clk_sdram) begin
    dropped_now  <= gray_to_binary(dropped_gray);
    overruns_now <= gray_to_binary(overrun_gray);
  end

  // Write side
  logic [ADDRESS_WORDS_LOG2-1:0] write_pointer;
  logic [$clog2(FLUSH_CYCLES):0] age;

  // The burst choice is computed in two registered steps from the pointers
  // and levels, so a burst is only chosen once they have settled after the
  // last one (Settle below).
  logic [6:0]  block_left, write_words;
  logic [10:0] count_seen;
  logic        write_due;

  always_ff @(posedge clk_sdram) begin
    block_left  <= 7'(BlockWords) - {1'b0, write_pointer[5:0]};
    count_seen  <= selected_count;
    write_words <= count_seen >= 11'(block_left) ? block_left : 7'(count_seen);
    write_due   <= count_seen != '0
                   && (count_seen >= 11'(block_left) || age[$clog2(FLUSH_CYCLES)] || !enable);
  end

  // A write burst can end early (see sdram_controller), so the pointer moves
  // by the words actually taken
  logic [6:0] words_taken;

  wire [ADDRESS_WORDS_LOG2:0] pointer_sum = {1'b0, write_pointer} + (ADDRESS_WORDS_LOG2 + 1)'(words_taken);

  // Readout
  logic [ADDRESS_WORDS_LOG2-1:0] readout_address;
  logic [ADDRESS_WORDS_LOG2:0]   readout_left;
  logic [3:0]                    readout_tag;
  logic [7:0]                    in_flight;
  logic [31:0]                   readout_address_register;

  // A read burst waits until the readout FIFO has room for a whole block
  logic [6:0]            read_block_left, read_words;
  logic [READOUT_LOG2:0] readout_used;
  logic                  read_due;

  always_ff @(posedge clk_sdram) begin
    read_block_left <= 7'(BlockWords) - {1'b0, readout_address[5:0]};
    readout_used    <= readout_count + (READOUT_LOG2 + 1)'(in_flight);
    read_words      <= (readout_left[ADDRESS_WORDS_LOG2:6] == '0 && 7'(readout_left) < read_block_left)
                       ? 7'(readout_left) : read_block_left;
    read_due        <= readout_left != '0
                       && readout_used <= (READOUT_LOG2 + 1)'(2 ** READOUT_LOG2 - BlockWords - Margin);
  end

  typedef enum logic [1:0] {Free, Issue, Busy, Settle} burst_state_t;

  burst_state_t burst_state;
  logic [1:0]   settle;

  // A READOUT_LENGTH write that starts a readout is answered when the burst
  // choice takes it, once the data of the read burst in flight has arrived.
  // The port holds the length and tag until then.
  logic length_waiting;
  wire  length_pending = (csr_valid || length_waiting) && csr_write && select[7] && length_usable;
  wire  starting       = length_pending && burst_state == Free && active_source == source && !restart
                         && in_flight == '0;

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram)
      length_waiting <= 1'b0;
    else
      length_waiting <= length_pending && !starting;
  end

  // A write with bit 31 set takes the next of the tags 8 to 15. The count has
  // no reset and moves only at a start, so a new tag differs from those of
  // the two UDP readouts before it, whose words may still be in the FIFO.
  logic [2:0] udp_tag;

  initial udp_tag = '0;

  wire [3:0] start_tag = csr_wdata[31] ? {1'b1, udp_tag + 1'b1} : csr_wdata[31:28];

  always_ff @(posedge clk_sdram) begin
    if (starting && csr_wdata[31] && !rst_sdram)
      udp_tag <= udp_tag + 1'b1;
  end

  // Burst choice. Both pointers hold still from the choice to the end of the
  // burst, so the address is not registered again.
  assign burst_address = burst_write ? 23'(write_pointer) : 23'(readout_address);

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      burst_state   <= Free;
      burst_valid   <= 1'b0;
      active_source <= 1'b0;
      write_pointer <= '0;
      age           <= '0;
      readout_left  <= '0;
      readout_tag   <= '0;
      in_flight     <= '0;
    end else begin
      if (selected_count == '0 || (burst_state == Issue && burst_ready && burst_write))
        age <= '0;
      else if (!age[$clog2(FLUSH_CYCLES)])
        age <= age + 1'b1;

      in_flight <= in_flight + ((burst_state == Issue && burst_ready && !burst_write) ? 8'(burst_words) : 8'd0)
                   - 8'(read_valid);

      case (burst_state)
        Free: begin
          settle      <= '0;
          words_taken <= '0;
          if (active_source != source) begin
            active_source <= source;
            burst_state   <= Settle;
          end else if (restart) begin
            write_pointer <= '0;
            burst_state   <= Settle;
          end else if (starting) begin
            readout_address <= ADDRESS_WORDS_LOG2'(readout_address_register >> 2);
            readout_left    <= length_bytes[ADDRESS_WORDS_LOG2+2:2];
            readout_tag     <= start_tag;
            burst_state     <= Settle;
          end else if (init_done && write_due) begin
            burst_valid   <= 1'b1;
            burst_write   <= 1'b1;
            burst_words   <= write_words;
            burst_state   <= Issue;
          end else if (init_done && read_due && !length_pending) begin
            burst_valid   <= 1'b1;
            burst_write   <= 1'b0;
            burst_words   <= read_words;
            burst_state   <= Issue;
          end
        end

        Issue: begin
          if (burst_ready) begin
            burst_valid <= 1'b0;
            burst_state <= Busy;
          end
        end

        Busy: begin
          settle <= '0;
          if (write_ready)
            words_taken <= words_taken + 1'b1;
          if (burst_done) begin
            burst_state <= Settle;
            if (burst_write) begin
              write_pointer <= pointer_sum[ADDRESS_WORDS_LOG2-1:0];
            end else begin
              readout_address <= readout_address + ADDRESS_WORDS_LOG2'(burst_words);
              readout_left    <= readout_left - (ADDRESS_WORDS_LOG2 + 1)'(burst_words);
            end
          end
        end

        // The levels trail the pops by two cycles and the choice by two more
        Settle: begin
          settle <= settle + 1'b1;
          if (&settle)
            burst_state <= Free;
        end

        default: burst_state <= Free;
      endcase
    end
  end

  // Counter bank: DROPPED_RECORDS, OVERRUNS, WORDS_WRITTEN and WRAP_COUNT in
  // a small distributed RAM with one adder. The counters are visited in turn,
  // one a cycle, and a visit adds what has come in since the one before. A
  // clear drops the steps seen so far and marks the counter, so its next
  // visit writes zero plus the steps after the clear. A read of a counter is
  // answered at its visit, with the sum written there. The step of a counter
  // is taken and registered in the cycle before its visit, to keep the
  // subtraction out of the adder path.
  localparam int CounterDropped  = 0;
  localparam int CounterOverruns = 1;
  localparam int CounterWords    = 2;
  localparam int CounterWraps    = 3;

  logic [31:0] counts [4];
  logic [1:0]  visit;
  logic [3:0]  zeroed;
  logic [7:0]  dropped_seen, overruns_seen;
  logic [6:0]  words_pending;
  logic        wrap_pending;
  logic [7:0]  step, step_taken;
  logic [31:0] count_sum;
  wire  [1:0]  next_visit = visit + 1'b1;

  wire restarting = burst_state == Free && active_source == source && restart;
  wire wrapped    = burst_state == Busy && burst_done && burst_write && pointer_sum[ADDRESS_WORDS_LOG2];
  wire words_done = burst_state == Busy && burst_done && burst_write;

  wire [3:0] clear_now = {restarting, clear_words, clear_overruns, clear_dropped};

  always_comb begin
    case (next_visit)
      2'd0:    step = dropped_now - dropped_seen;
      2'd1:    step = overruns_now - overruns_seen;
      2'd2:    step = {1'b0, words_pending};
      default: step = {7'b0, wrap_pending};
    endcase
    count_sum = (zeroed[visit] ? 32'd0 : counts[visit]) + {24'b0, step_taken};
  end

  always_ff @(posedge clk_sdram) begin
    counts[visit] <= clear_now[visit] ? 32'd0 : count_sum;
    visit         <= visit + 1'b1;
  end

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      zeroed        <= '1;
      dropped_seen  <= dropped_now;
      overruns_seen <= overruns_now;
      words_pending <= '0;
      wrap_pending  <= 1'b0;
      step_taken    <= '0;
    end else begin
      zeroed     <= (zeroed & ~(4'b0001 << visit)) | (clear_now & ~(4'b0001 << visit));
      step_taken <= clear_now[next_visit] ? 8'd0 : step;

      if (next_visit == 2'(CounterDropped) || clear_dropped)
        dropped_seen <= dropped_now;
      if (next_visit == 2'(CounterOverruns) || clear_overruns)
        overruns_seen <= overruns_now;

      if (clear_words)
        words_pending <= '0;
      else if (words_done)
        words_pending <= words_taken;
      else if (next_visit == 2'(CounterWords))
        words_pending <= '0;

      if (restarting)
        wrap_pending <= 1'b0;
      else if (wrapped)
        wrap_pending <= 1'b1;
      else if (next_visit == 2'(CounterWraps))
        wrap_pending <= 1'b0;
    end
  end

  // Readout data, tagged with the request it belongs to
  assign readout_valid = read_valid;
  assign readout_data  = {readout_tag, read_data};

  // Registers. The port holds the address and data until it has taken the
  // answer, so the answer is combinational, and a counter read or a readout
  // start can wait for its turn.
  wire csr_take = csr_valid && csr_write;
  wire unused_address = &{1'b0, csr_addr[1:0]};

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram) begin
      enable                   <= 1'b0;
      source                   <= 1'b0;
      lane_select              <= '0;
      restart                  <= 1'b0;
      readout_address_register <= '0;
    end else begin
      if (restarting)
        restart <= 1'b0;

      if (csr_take && select[0]) begin
        enable <= csr_wdata[0];
        if (!enable || !csr_wdata[0]) begin
          source      <= csr_wdata[1];
          lane_select <= csr_wdata[7:4];
        end
        if (csr_wdata[8])
          restart <= 1'b1;
      end

      if (csr_take && select[6])
        readout_address_register <= csr_wdata;

    end
  end

  wire [31:0] status_word = {23'b0, readout_left != '0 || in_flight != '0,
                             7'b0, init_done};

  // A read of a counter, or of WRITE_POINTER with its wrap bits, waits for
  // the visit of the counter
  logic      read_waiting;
  wire       counter_read = !csr_write && (select[2] || select[3] || select[4] || select[5] || select[8]);
  wire [1:0] wanted       = select[4] ? 2'(CounterDropped) : select[5] ? 2'(CounterOverruns)
                            : select[8] ? 2'(CounterWords) : 2'(CounterWraps);
  wire       read_now     = (csr_valid || read_waiting) && counter_read && visit == wanted;

  always_ff @(posedge clk_sdram) begin
    if (rst_sdram)
      read_waiting <= 1'b0;
    else
      read_waiting <= (csr_valid || read_waiting) && counter_read && !read_now;
  end

  assign csr_ready = (csr_valid && !counter_read && !length_pending) || read_now || starting;
  assign csr_error = !listed || (csr_write && (select[1] || select[2] || select[3]))
                     || (csr_write && select[7] && !length_usable);

  // The data only matters for a read that is not refused and for the answer
  // to a READOUT_LENGTH write, so it is chosen by the offset bits alone
  always_comb begin
    case (csr_addr[5:2])
      4'd0:    csr_rdata = {23'b0, restart, lane_select, 2'b00, source, enable};
      4'd1:    csr_rdata = status_word;
      4'd2:    csr_rdata = {count_sum[6:0], 25'(write_pointer) << 2};
      4'd6:    csr_rdata = readout_address_register;
      4'd7:    csr_rdata = csr_write ? {start_tag, 2'b00, 26'(length_bytes)}
                                     : {readout_tag, 2'b00, 26'(readout_left) << 2};
      default: csr_rdata = count_sum;
    endcase
  end

endmodule

`default_nettype wire
