// T0 scheduler. Every T0 mark accepted takes the next sequence number, whose
// low seven bits are its tag, and either opens a window in the lowest free
// collecting slot or overflows. Each accepted T0 goes to the merger as a T0
// event over X3, and tags come back over X4 once retired. The exp side of
// the flush handshake runs after every reset of either domain. After a
// clk_eng reset every outstanding tag is replayed to the merger as a
// complete ENG_RESET entry, with its T0 time and its RESYNC and T0_LOST
// flags from a RAM indexed by tag.

`default_nettype none

module t0_scheduler
  import ocote_pkg::*;
(
  // The FIFOs clear their handshake flags asynchronously while this module
  // resets synchronously, so the resets feed both kinds of flop.
  /* verilator lint_off SYNCASYNCNET */
  input  wire logic        clk_exp,
  input  wire logic        rst_exp,
  input  wire logic        clk_eng,
  input  wire logic        rst_eng,
  /* verilator lint_on SYNCASYNCNET */

  // Timing receiver
  input  wire logic        exp_time_valid,
  input  wire logic        t0_valid,
  input  wire logic [TIME_BITS-1:0] t0_time,

  // Window builder
  output logic             open_valid,
  output logic [SLOT_BITS-1:0] open_slot,
  output logic [TAG_BITS-1:0]  open_tag,
  output logic [TIME_BITS-1:0] open_t0,
  input  wire logic        close_valid,
  input  wire logic [SLOT_BITS-1:0] close_slot,
  output logic             flush_active,

  // Core, a constant
  input  wire logic [6:0]  window_capacity,

  // Merger, clk_eng
  output logic             t0evt_valid,
  output logic [T0EVT_BITS-1:0] t0evt_data,
  input  wire logic        t0evt_ready,
  input  wire logic        retire_valid,
  input  wire logic [TAG_BITS-1:0] retire_tag,
  output logic             retire_ready,

  // Flush handshake
  output logic             flush_req,
  input  wire logic        flush_ack,
  input  wire logic [SEQUENCE_BITS-1:0] resume_sequence,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic [31:0]      csr_rdata,
  output logic             csr_error
);

  // Crossings from clk_eng
  logic                     flush_ack_s, rst_eng_s;
  logic [SEQUENCE_BITS-1:0] resume_s;

  sync_bits #(.WIDTH(2)) levels_from_eng (
    .clk (clk_exp),
    .d   ({flush_ack, rst_eng}),
    .q   ({flush_ack_s, rst_eng_s})
  );

  // The merger sets resume_sequence a few of its cycles before it raises
  // flush_ack and holds it while flush_ack is high. The word is still taken
  // only after flush_ack_s has been high for ACK_SETTLE more cycles, so that
  // a bit which lands a cycle after flush_ack (routing skew and a metastable
  // first stage) cannot be taken with its old value.
  localparam int ACK_SETTLE = 2;

  sync_bits #(.WIDTH(SEQUENCE_BITS)) resume_from_eng (
    .clk (clk_exp),
    .d   (resume_sequence),
    .q   (resume_s)
  );

  // T0 events, X3
  logic                  event_valid, event_ready;
  logic [T0EVT_BITS-1:0] event_data;
  logic                  event_wanted;
  t0_event_t             event_word, replay_word;
  logic [4:0]            event_level_unused, event_read_level_unused;
  logic [4:0]            retire_level_unused, retire_read_level_unused;

  async_fifo #(.WIDTH(T0EVT_BITS), .DEPTH_LOG2(4)) event_fifo (
    .wr_clk   (clk_exp),
    .wr_rst   (rst_exp),
    .wr_valid (event_valid),
    .wr_data  (event_data),
    .wr_ready (event_ready),
    .wr_count (event_level_unused),
    .rd_clk   (clk_eng),
    .rd_rst   (rst_eng),
    .rd_valid (t0evt_valid),
    .rd_data  (t0evt_data),
    .rd_ready (t0evt_ready),
    .rd_count (event_read_level_unused)
  );

  // Retired tags, X4
  logic                retired_valid, retired_ready;
  logic [TAG_BITS-1:0] retired_tag;

  async_fifo #(.WIDTH(TAG_BITS), .DEPTH_LOG2(4)) retire_fifo (
    .wr_clk   (clk_eng),
    .wr_rst   (rst_eng),
    .wr_valid (retire_valid),
    .wr_data  (retire_tag),
    .wr_ready (retire_ready),
    .wr_count (retire_level_unused),
    .rd_clk   (clk_exp),
    .rd_rst   (rst_exp),
    .rd_valid (retired_valid),
    .rd_data  (retired_tag),
    .rd_ready (retired_ready),
    .rd_count (retire_read_level_unused)
  );

  // Registers written by the register port
  logic       t0_enable;
  logic [6:0] live_limit;
  logic [5:0] slot_limit;
  logic [N_SLOTS-1:0] slot_mask;

  // State
  typedef enum logic [2:0] {
    FLUSH_WAIT_ACK, FLUSH_WAIT_DROP, REPLAY_READ, REPLAY_HOLD, REPLAY_PUSH, RUN
  } state_t;

  state_t     state;
  logic       after_eng_reset;
  logic [1:0] ack_age;

  logic [SEQUENCE_BITS-1:0] next_sequence;
  logic [TAG_BITS-1:0]      head, tail;
  logic [6:0]               live_bound;
  logic                     strays_possible;
  logic [7:0]               outstanding, replay_left;
  logic [6:0]               live;
  logic [N_SLOTS-1:0]       busy;
  logic                     resync_pending, lost_pending;
  logic                     flush_request;

  // flush_req is held low through a clk_exp reset and rises in the first
  // cycle after it, so the merger always sees it fall and rise again. The
  // gate cannot glitch because flush_request stays high across the release.
  assign flush_req = flush_request && !rst_exp;

  assign head = next_sequence[TAG_BITS-1:0];

  // Lowest free slot, as a one-hot, and whether a window can open. Both are
  // registered from the slots left after this cycle's close, without this
  // cycle's opening, which is safe because T0 marks are at least 20 cycles
  // apart.
  logic [N_SLOTS-1:0]   free_next, lowest_next, lowest_free, closing;
  logic [SLOT_BITS-1:0] lowest_index;
  logic                 room;

  assign closing     = (close_valid ? N_SLOTS'(1) : '0) << close_slot;
  assign free_next   = ~(busy & ~closing) & slot_mask;
  assign lowest_next = free_next & (~free_next + 1'b1);

  always_ff @(posedge clk_exp)
    lowest_free <= lowest_next;

  always_comb begin
    lowest_index = '0;
    for (int i = 0; i < N_SLOTS; i++)
      if (lowest_free[i])
        lowest_index |= SLOT_BITS'(i);
  end

  // Per tag: T0 time and flags for the replay, and whether a window was opened
  logic [TIME_BITS+1:0] replay_read;
  logic                 window_open [N_TAGS];
  logic                 flag_write, flag_value;
  logic [TAG_BITS-1:0]  flag_tag;

  initial begin
    for (int i = 0; i < N_TAGS; i++)
      window_open[i] = 1'b0;
  end

  always_ff @(posedge clk_exp) begin
    if (flag_write)
      window_open[flag_tag] <= flag_value;
  end

  // Retires. A tag is freed in the cycle it leaves X4, and its window
  // leaves the live count two cycles later. Until the first retire in tag
  // order after a clk_exp reset, a retire of another tag is dropped, because
  // it can only belong to the ring from before the reset.
  logic retire_seen, retire_in_order, retiring, retire_dropped, retired_last;
  logic retire_looked_up, retire_window_late, retired_window;
  logic ring_empty, ring_full;

  // The outstanding count takes a retire a cycle late, to keep the X4 read
  // port off its adder, so the ring tests correct for it
  assign ring_empty = outstanding == '0 || (outstanding == 8'd1 && retired_last);
  assign ring_full  = outstanding == 8'(N_TAGS) && !retired_last;

  assign retired_ready   = 1'b1;
  assign retire_seen     = retired_valid && state != FLUSH_WAIT_ACK && state != FLUSH_WAIT_DROP;
  assign retire_in_order = retired_tag == tail;
  assign retiring        = retire_seen && !ring_empty && (retire_in_order || !strays_possible);
  assign retire_dropped  = retire_seen && !retiring;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      retired_last       <= 1'b0;
      retire_looked_up   <= 1'b0;
      retire_window_late <= 1'b0;
    end else begin
      retired_last       <= retiring;
      retire_looked_up   <= retiring && window_open[tail];
      retire_window_late <= retire_looked_up;
    end
  end

  assign retired_window = retire_window_late && state != FLUSH_WAIT_ACK && state != FLUSH_WAIT_DROP;

  // Decisions on a T0 mark
  logic taking, accept, overflow, lost, opening;
  logic [TIME_BITS-1:0] t0_held;

  // A T0 mark is checked in the cycle it arrives and taken in the next
  assign taking   = t0_valid && state == RUN && !rst_eng_s && t0_enable && exp_time_valid
                 && (!ring_full || retiring) && event_ready && !event_valid;
  assign lost     = t0_valid && !taking;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      accept  <= 1'b0;
      t0_held <= '0;
    end else begin
      accept  <= taking && state == RUN && !rst_eng_s;
      t0_held <= t0_time;
    end
  end

  assign overflow = !room;
  assign opening  = accept && !overflow;

  // The replay walks from the oldest outstanding tag up to the head
  logic [TAG_BITS-1:0]      replay_tag;
  logic [SEQUENCE_BITS-1:0] replay_sequence;
  logic                     replay_push;
  assign replay_push = state == REPLAY_PUSH && event_ready && !event_valid;

  // A replay keeps the RESYNC and T0_LOST of the tag's own event. Without
  // them a tag accepted first after a flush, or after lost T0s, would be
  // sent again with neither flag and the gap it marked would vanish.
  sdp_ram #(.WIDTH(TIME_BITS + 2), .DEPTH_LOG2(TAG_BITS)) t0_times (
    .wclk  (clk_exp),
    .we    (accept),
    .waddr (head),
    .wdata ({resync_pending, lost_pending, t0_held}),
    .rclk  (clk_exp),
    .re    (1'b1),
    .raddr (replay_tag),
    .rdata (replay_read)
  );

  always_comb begin
    flag_write = accept || state == REPLAY_HOLD;
    flag_tag   = accept ? head : replay_tag;
    flag_value = accept && !overflow;
  end

  // Events leave through a register. The FIFO was ready when the event was
  // decided and nothing else wrote since, so it only refuses the word while
  // it is being flushed by a clk_eng reset, and then the tag is replayed.
  assign event_wanted = accept || replay_push;

  always_comb begin
    event_word                        = '0;
    event_word.flags[T0EVT_OVERFLOW]  = overflow;
    event_word.flags[T0EVT_RESYNC]    = resync_pending;
    event_word.flags[T0EVT_T0_LOST]   = lost_pending;
    event_word.tag                    = head;
    event_word.sequence_number        = next_sequence;
    event_word.t0                     = t0_held;
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      event_valid <= 1'b0;
      event_data  <= '0;
    end else begin
      event_valid <= event_wanted;
      event_data  <= replay_push ? replay_word : event_word;
    end
  end

  // Main state
  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      state           <= FLUSH_WAIT_ACK;
      after_eng_reset <= 1'b0;
      ack_age         <= '0;
      next_sequence   <= '0;
      tail            <= '0;
      outstanding     <= '0;
      replay_left     <= '0;
      replay_tag      <= '0;
      replay_sequence <= '0;
      live            <= '0;
      busy            <= '0;
      live_bound      <= '0;
      room            <= 1'b0;
      strays_possible <= 1'b1;
      resync_pending  <= 1'b1;
      lost_pending    <= 1'b0;
      flush_request   <= 1'b1;
      flush_active    <= 1'b1;
      open_valid      <= 1'b0;
      open_slot       <= '0;
      open_tag        <= '0;
      open_t0         <= '0;
    end else begin
      open_valid <= opening;
      if (accept) begin
        open_slot      <= lowest_index;
        open_tag       <= head;
        open_t0        <= t0_held;
        next_sequence  <= next_sequence + 1'b1;
        resync_pending <= 1'b0;
        lost_pending   <= 1'b0;
      end
      if (lost)
        lost_pending <= 1'b1;

      // Slots and live windows
      busy <= (busy | (opening ? lowest_free : '0)) & ~closing;
      live <= live + 7'(opening) - 7'(retired_window);
      live_bound <= (window_capacity < live_limit) ? window_capacity : live_limit;
      room       <= free_next != '0 && live < live_bound;

      // Tag ring
      if (retiring)
        tail <= tail + 1'b1;
      if (retiring && retire_in_order)
        strays_possible <= 1'b0;
      outstanding <= outstanding + 8'(accept) - 8'(retired_last);

      ack_age <= '0;

      case (state)
        FLUSH_WAIT_ACK: begin
          flush_request <= 1'b1;
          flush_active  <= 1'b1;
          busy          <= '0;
          if (flush_ack_s)
            ack_age <= ack_age + 1'b1;
          if (flush_ack_s && ack_age == 2'(ACK_SETTLE)) begin
            flush_request <= 1'b0;
            state         <= FLUSH_WAIT_DROP;
            // After an exp reset the ring starts again where the merger
            // stands. After an eng reset it keeps its own place.
            if (!after_eng_reset) begin
              next_sequence <= resume_s;
              tail          <= resume_s[TAG_BITS-1:0];
              outstanding   <= '0;
              live          <= '0;
            end
          end
        end

        FLUSH_WAIT_DROP: begin
          busy <= '0;
          if (!flush_ack_s) begin
            replay_left     <= outstanding;
            replay_tag      <= tail;
            replay_sequence <= next_sequence - SEQUENCE_BITS'(outstanding);
            if (after_eng_reset && outstanding != '0) begin
              state <= REPLAY_READ;
            end else begin
              state        <= RUN;
              flush_active <= 1'b0;
            end
          end
        end

        // Each tag takes a cycle to read the RAM and one to hold the word,
        // which keeps the RAM output off the FIFO input path
        REPLAY_READ: begin
          busy  <= '0;
          state <= REPLAY_HOLD;
        end

        REPLAY_HOLD: begin
          busy  <= '0;
          state <= REPLAY_PUSH;
          replay_word                        <= '0;
          replay_word.flags[T0EVT_ENG_RESET] <= 1'b1;
          replay_word.flags[T0EVT_OVERFLOW]  <= !window_open[replay_tag];
          replay_word.flags[T0EVT_RESYNC]    <= replay_read[TIME_BITS+1];
          replay_word.flags[T0EVT_T0_LOST]   <= replay_read[TIME_BITS];
          replay_word.tag                    <= replay_tag;
          replay_word.sequence_number        <= replay_sequence;
          replay_word.t0                     <= replay_read[TIME_BITS-1:0];
        end

        REPLAY_PUSH: begin
          busy <= '0;
          if (replay_push) begin
            replay_left     <= replay_left - 1'b1;
            replay_tag      <= replay_tag + 1'b1;
            replay_sequence <= replay_sequence + 1'b1;
            if (replay_left == 8'd1) begin
              state        <= RUN;
              flush_active <= 1'b0;
            end else begin
              state <= REPLAY_READ;
            end
          end
        end

        default: ;
      endcase

      // A clk_eng reset forgets every window in the core, at any point, and
      // the first T0 after its flush carries RESYNC as after any other flush
      if (rst_eng_s) begin
        state           <= FLUSH_WAIT_ACK;
        after_eng_reset <= 1'b1;
        ack_age         <= '0;
        resync_pending  <= 1'b1;
        flush_request   <= 1'b1;
        flush_active    <= 1'b1;
        live            <= '0;
        busy            <= '0;
      end
    end
  end

  // Counters. Events are registered first to keep the X4 read port off the
  // counter enables.
  localparam int COUNTERS = 7;
  logic [COUNTERS-1:0] events, events_seen;
  logic [15:0]         count [COUNTERS];
  logic                retire_mismatch, flush_started;

  assign retire_mismatch = retire_dropped || (retiring && !retire_in_order);
  assign flush_started   = rst_eng_s && state != FLUSH_WAIT_ACK;

  assign events = {
    retire_mismatch,
    flush_started,
    replay_push,
    lost,
    accept && overflow,
    opening,
    accept
  };

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      for (int i = 0; i < COUNTERS; i++)
        count[i] <= '0;
      events_seen <= '0;
    end else begin
      events_seen <= events;
      for (int i = 0; i < COUNTERS; i++)
        if (events_seen[i])
          count[i] <= count[i] + 1'b1;
    end
  end

  // Registers, at 0x100 in the timing block
  localparam logic [15:0] REG_CONTROL    = 16'h100;
  localparam logic [15:0] REG_STATUS     = 16'h104;
  localparam logic [15:0] REG_SEQUENCE   = 16'h108;
  localparam logic [15:0] REG_LIVE_LIMIT = 16'h10C;
  localparam logic [15:0] REG_SLOT_LIMIT = 16'h110;
  localparam logic [15:0] REG_SLOTS      = 16'h114;
  localparam logic [15:0] REG_COUNT0     = 16'h120;

  logic       request, count_address;
  logic [2:0] count_index;
  logic       wdata_unused;

  assign request       = csr_valid && !csr_ready;
  assign count_index   = csr_addr[4:2];
  assign count_address = csr_addr[15:5] == REG_COUNT0[15:5] && csr_addr[1:0] == 2'b00
                      && count_index < 3'(COUNTERS);
  assign wdata_unused  = ^csr_wdata[31:7];

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      t0_enable  <= 1'b1;
      live_limit <= 7'(MAX_LIVE);
      slot_limit <= 6'(N_SLOTS);
      slot_mask  <= '1;
      csr_ready  <= 1'b0;
      csr_rdata  <= '0;
      csr_error  <= 1'b0;
    end else begin
      csr_ready <= request;
      csr_error <= 1'b0;
      csr_rdata <= '0;
      slot_mask <= ~({N_SLOTS{1'b1}} << slot_limit);
      if (slot_limit == 6'(N_SLOTS))
        slot_mask <= '1;

      if (request) begin
        case (csr_addr)
          REG_CONTROL: begin
            if (csr_write)
              t0_enable <= csr_wdata[0];
            csr_rdata <= {31'b0, t0_enable};
          end
          REG_LIVE_LIMIT: begin
            // Limits are clamped to what the design holds
            if (csr_write)
              live_limit <= (csr_wdata[6:0] > 7'(MAX_LIVE)) ? 7'(MAX_LIVE) : csr_wdata[6:0];
            csr_rdata <= 32'(live_limit);
          end
          REG_SLOT_LIMIT: begin
            if (csr_write)
              slot_limit <= (csr_wdata[5:0] > 6'(N_SLOTS)) ? 6'(N_SLOTS) : csr_wdata[5:0];
            csr_rdata <= 32'(slot_limit);
          end
          REG_STATUS: begin
            if (csr_write)
              csr_error <= 1'b1;
            csr_rdata <= {1'b0, live, outstanding, 13'b0, flush_ack_s, flush_req, flush_active};
          end
          REG_SEQUENCE: begin
            if (csr_write)
              csr_error <= 1'b1;
            csr_rdata <= {9'b0, tail, next_sequence};
          end
          REG_SLOTS: begin
            if (csr_write)
              csr_error <= 1'b1;
            csr_rdata <= busy;
          end
          default: begin
            if (count_address && !csr_write)
              csr_rdata <= {16'b0, count[count_index]};
            else
              csr_error <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule

`default_nettype wire
