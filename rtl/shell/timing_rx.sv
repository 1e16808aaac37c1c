// Timing-link receiver. Two bits a cycle are cut into 10-bit symbols, aligned
// on commas and decoded, and every error-free four-symbol message is acted
// on: a T0 mark is passed on, a time-sync checks or sets the experiment time
// counter. A time-sync that would move a running counter is held, and taken
// only when the next one shows the same offset. The link's input delay
// follows a register, one tap at a time.

`default_nettype none

module timing_rx
  import ocote_pkg::*;
#(parameter int DELAY_RESET = 34) (
  input  wire logic        clk_exp,
  input  wire logic        rst_exp,
  input  wire logic [1:0]  tlink_bits,
  output logic             delay_loadn,
  output logic             delay_move,
  output logic             delay_direction,

  output logic [TIME_BITS-1:0] exp_time,
  output logic             exp_time_valid,
  output logic             t0_valid,
  output logic [TIME_BITS-1:0] t0_time,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic [31:0]      csr_rdata,
  output logic             csr_error
);

  localparam int LOCK_COMMAS = 4;
  localparam logic [TIME_BITS-1:0] STEP = TIME_BITS'(NS_PER_CYCLE);

  // From the first bit of a time-sync's K character on tlink_bits to the
  // cycle that compares it with the counter: 20 cycles of message and 4 of
  // pipeline. The odd bit phase adds 4 ns that is not corrected.
  localparam logic [TIME_BITS-1:0] RECEIVE_NS = TIME_BITS'(192);

  // Gearbox: history oldest bit lowest, symbols cut at positions 5 or 6,
  // commas searched at positions 7 and 8
  logic [15:0] history;
  logic [3:0]  start, start_now;
  logic [1:0]  comma_at;
  logic        comma_found, comma_held, comma_misaligned;
  logic [3:0]  comma_start, comma_next;
  logic        symbol_valid;
  logic [9:0]  symbol;
  logic        locked;

  always_comb begin
    for (int i = 0; i < 2; i++)
      comma_at[i] = history[7 + i +: 7] == 7'b1111100 || history[7 + i +: 7] == 7'b0000011;
    comma_found = |comma_at;
    comma_start = comma_at[0] ? 4'd7 : 4'd8;
  end

  assign start_now = (!locked && comma_held) ? comma_next : start;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      history          <= '0;
      start            <= 4'd6;
      comma_held       <= 1'b0;
      comma_next       <= '0;
      comma_misaligned <= 1'b0;
      symbol_valid     <= 1'b0;
      symbol           <= '0;
    end else begin
      history          <= {tlink_bits, history[15:2]};
      comma_held       <= comma_found && comma_start != start;
      comma_next       <= comma_start - 4'd2;
      comma_misaligned <= comma_found && comma_start != start && locked;
      symbol_valid     <= start_now <= 4'd6;
      symbol           <= start_now[0] ? history[5 +: 10] : history[6 +: 10];
      start            <= (start_now <= 4'd6) ? start_now + 4'd8 : start_now - 4'd2;
    end
  end

  // Decode
  logic       running_disparity;
  logic [7:0] decoder_data;
  logic       decoder_k, decoder_rd, decoder_code_error, decoder_disparity_error;

  dec8b10b decoder (
    .code            (symbol),
    .rd_in           (running_disparity),
    .data            (decoder_data),
    .k               (decoder_k),
    .rd_out          (decoder_rd),
    .code_error      (decoder_code_error),
    .disparity_error (decoder_disparity_error)
  );

  logic       held_valid, held_k, held_error;
  logic [7:0] held_data;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      running_disparity <= 1'b0;
      held_valid        <= 1'b0;
      held_k            <= 1'b0;
      held_data         <= '0;
      held_error        <= 1'b0;
    end else begin
      held_valid <= symbol_valid;
      if (symbol_valid) begin
        running_disparity <= decoder_rd;
        held_k            <= decoder_k;
        held_data         <= decoder_data;
        held_error        <= decoder_code_error || decoder_disparity_error;
      end
    end
  end

  // Messages. Before lock every comma restarts the message count. After
  // LOCK_COMMAS commas in place the count runs freely, and a control
  // character anywhere but first loses lock.
  logic       is_comma;
  logic [1:0] position;
  logic [2:0] commas;
  logic [7:0] kind;
  logic [15:0] bytes;
  logic       message_bad, message_done, lock_lost;
  logic [TIME_BITS-1:0] message_time;

  assign is_comma = held_k && (held_data == K28_5 || held_data == K28_1);

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      position     <= '0;
      commas       <= '0;
      locked       <= 1'b0;
      kind         <= '0;
      bytes        <= '0;
      message_bad  <= 1'b0;
      message_done <= 1'b0;
      lock_lost    <= 1'b0;
      message_time <= '0;
    end else begin
      message_done <= 1'b0;
      lock_lost    <= 1'b0;

      if (comma_misaligned) begin
        locked    <= 1'b0;
        lock_lost <= 1'b1;
        commas    <= '0;
      end else if (held_valid) begin
        if (!locked && is_comma) begin
          position <= 2'd1;
          commas   <= (position == 2'd0 && commas != 3'(LOCK_COMMAS)) ? commas + 1'b1 : 3'd1;
          if (position == 2'd0 && commas == 3'(LOCK_COMMAS - 1))
            locked <= 1'b1;
        end else begin
          position <= position + 1'b1;
        end

        if (locked && held_k && position != 2'd0) begin
          locked    <= 1'b0;
          lock_lost <= 1'b1;
          commas    <= '0;
        end

        if (position == 2'd0 || (!locked && is_comma)) begin
          kind        <= held_k ? held_data : 8'h00;
          message_bad <= held_error || !held_k;
        end else begin
          bytes       <= {bytes[7:0], held_data};
          message_bad <= message_bad || held_error || held_k;
        end

        // The time field is 18 bits, so a set bit above it marks a bad message
        message_done <= locked && position == 2'd3 && bytes[15:10] == '0
                     && !(message_bad || held_error || held_k);
        message_time <= {bytes[9:0], held_data};
      end
    end
  end

  // Time-sync pipeline. The first time-sync sets the counter in the cycle
  // after it is decoded. A later one is compared over three cycles and
  // applied in the fourth, which is safe because its offset from the counter
  // does not change while both run on.
  logic [TIME_BITS-1:0] tsync_latency;
  logic [2:0]           sync_stage;
  logic [TIME_BITS-1:0] sync_target, offset, offset_bias, confirm_bias, held_offset;
  logic                 held_present, offset_small, offset_confirms;
  logic                 sync_decoded;

  assign sync_decoded = message_done && kind == K28_3;
  assign confirm_bias = offset_bias - held_offset;

  // Events for the counters
  logic event_in_sync, event_moved, event_rejected;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      t0_valid        <= 1'b0;
      t0_time         <= '0;
      sync_stage      <= '0;
      sync_target     <= '0;
      offset          <= '0;
      offset_bias     <= '0;
      offset_small    <= 1'b0;
      offset_confirms <= 1'b0;
      exp_time        <= '0;
      exp_time_valid  <= 1'b0;
      held_offset     <= '0;
      held_present    <= 1'b0;
      event_in_sync   <= 1'b0;
      event_moved     <= 1'b0;
      event_rejected  <= 1'b0;
    end else begin
      t0_valid       <= message_done && kind == K28_1;
      t0_time        <= message_time;
      sync_stage     <= {sync_stage[1:0], sync_decoded && exp_time_valid};
      event_in_sync  <= 1'b0;
      event_moved    <= 1'b0;
      event_rejected <= 1'b0;

      // Target for the counter in the cycle after the decode, plus the 8 ns
      // tolerance
      sync_target     <= message_time + tsync_latency + RECEIVE_NS + STEP;

      // Offsets with the tolerance added, so that within tolerance is 0 to 16
      offset_bias     <= sync_target - exp_time;
      offset          <= offset_bias - STEP;
      offset_small    <= offset_bias <= 2 * STEP;
      offset_confirms <= confirm_bias <= 2 * STEP;

      exp_time <= exp_time + STEP;
      if (sync_decoded && !exp_time_valid) begin
        exp_time       <= message_time + tsync_latency + RECEIVE_NS;
        exp_time_valid <= 1'b1;
      end

      if (sync_stage[2]) begin
        if (offset_small) begin
          event_in_sync  <= 1'b1;
          event_rejected <= held_present;
          held_present   <= 1'b0;
        end else if (held_present && offset_confirms) begin
          exp_time     <= exp_time + offset + STEP;
          event_moved  <= 1'b1;
          held_present <= 1'b0;
        end else begin
          event_rejected <= held_present;
          held_offset    <= offset;
          held_present   <= 1'b1;
        end
      end
    end
  end

  // Counters. Code errors count only while locked, because every symbol cut
  // at the wrong boundary before lock is one.
  localparam int COUNTERS = 6;
  logic [COUNTERS-1:0] events;
  logic [15:0]         count [COUNTERS];
  logic [15:0]         t0_count_high;

  assign events = {
    lock_lost,
    held_valid && held_error && locked,
    event_rejected,
    event_moved,
    event_in_sync,
    t0_valid
  };

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      for (int i = 0; i < COUNTERS; i++)
        count[i] <= '0;
      t0_count_high <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        if (events[i])
          count[i] <= count[i] + 1'b1;
      if (t0_valid && count[0] == 16'hFFFF)
        t0_count_high <= t0_count_high + 1'b1;
    end
  end

  // Registers
  localparam logic [15:0] REG_STATUS        = 16'h00;
  localparam logic [15:0] REG_TSYNC_LATENCY = 16'h04;
  localparam logic [15:0] REG_EXP_TIME      = 16'h08;
  localparam logic [15:0] REG_LINK_DELAY    = 16'h0C;
  localparam logic [15:0] REG_T0_MARKS      = 16'h10;

  logic       request, count_address;
  logic [6:0] delay_target, delay_tap;
  logic [3:0] count_index;
  logic       wdata_unused;

  assign request       = csr_valid && !csr_ready;
  assign count_index   = csr_addr[5:2] - REG_T0_MARKS[5:2];
  assign count_address = csr_addr[15:6] == '0 && csr_addr[1:0] == 2'b00
                      && csr_addr >= REG_T0_MARKS && count_index < 4'(COUNTERS);
  assign wdata_unused  = ^csr_wdata[31:TIME_BITS];

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      tsync_latency <= TIME_BITS'(48);
      delay_target  <= 7'(DELAY_RESET);
      csr_ready     <= 1'b0;
      csr_rdata     <= '0;
      csr_error     <= 1'b0;
    end else begin
      csr_ready <= request;
      csr_error <= 1'b0;
      csr_rdata <= '0;
      if (request) begin
        if (csr_addr == REG_TSYNC_LATENCY) begin
          if (csr_write)
            tsync_latency <= csr_wdata[TIME_BITS-1:0];
          csr_rdata <= 32'(tsync_latency);
        end else if (csr_addr == REG_LINK_DELAY) begin
          if (csr_write) delay_target <= csr_wdata[6:0];
          csr_rdata <= {17'b0, delay_tap, 1'b0, delay_target};
        end else if (csr_write) begin
          csr_error <= 1'b1;
        end else if (csr_addr == REG_STATUS) begin
          csr_rdata <= {29'b0, held_present, exp_time_valid, locked};
        end else if (csr_addr == REG_EXP_TIME) begin
          csr_rdata <= 32'(exp_time);
        end else if (count_address) begin
          csr_rdata <= (count_index == '0) ? {t0_count_high, count[0]} : {16'b0, count[count_index[2:0]]};
        end else begin
          csr_error <= 1'b1;
        end
      end
    end
  end

  // Link input delay. Through reset DELAYF is held at its DEL_VALUE, which
  // must equal DELAY_RESET. It then walks one tap every 8 cycles towards
  // delay_target, with the direction set four cycles ahead of a move and held
  // across it.
  logic [2:0] delay_timer;
  logic       delay_lower;

  assign delay_lower = delay_target < delay_tap;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      delay_tap       <= 7'(DELAY_RESET);
      delay_timer     <= '0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
      delay_timer <= delay_timer + 1'b1;

      if (delay_timer == 3'd3)
        delay_direction <= delay_lower;

      if (delay_timer == 3'd7 && delay_tap != delay_target && delay_direction == delay_lower) begin
        delay_move <= 1'b1;
        delay_tap  <= delay_lower ? delay_tap - 1'b1 : delay_tap + 1'b1;
      end
    end
  end

endmodule

`default_nettype wire
