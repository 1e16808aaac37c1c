// Training and delay control of a hit lane. After reset the input delay is
// swept over every tap. At each tap the lane aligns on a comma and watches for
// errors for 2^11 symbols, and the longest run of clean taps is the eye. The
// delay goes to the eye centre and the lane trains on 64 commas in the same
// slot position. While trained, the delay is probed every 2^(TRACK_LOG2-1)
// symbols at a quarter of the eye width, later and earlier in turn. Errors at a
// probe mean that edge has drifted in, so the delay moves one tap away from it.
//
// One timer counts symbols (2.5 cycles each) and restarts with every state
// change and every delay step. The delay walks one tap every 8 symbols towards
// a target, and one adder serves the steps, the sweep, the centre, the probe
// targets and their range checks.

`default_nettype none

module lane_control #(
  parameter int TAPS         = 128,
  parameter int ACQUIRE_LOG2 = 18,
  parameter int TRACK_LOG2   = 17
) (
  input  wire logic       sclk,
  input  wire logic       rst_sclk,
  input  wire logic       enable,
  input  wire logic       track_enable,
  input  wire logic       retrain,

  input  wire logic       symbol_valid,
  input  wire logic       symbol_error,
  input  wire logic       comma,
  input  wire logic       comma_in_place,
  input  wire logic       comma_misaligned,

  output logic            align_enable,
  output logic            trained,
  output logic            sweeping,
  output logic [6:0]      tap,
  output logic            drop_event,
  output logic            drift_event,

  output logic            delay_loadn,
  output logic            delay_move,
  output logic            delay_direction,
  input  wire logic       delay_cflag
);

  import ocote_pkg::TRAIN_COMMAS;
  import ocote_pkg::ERROR_LIMIT;

  // Timer bits, in symbols
  localparam int STEP_BIT    = 3;
  localparam int MEASURE_BIT = 11;
  localparam int ACQUIRE_BIT = ACQUIRE_LOG2 - 1;
  localparam int TRACK_BIT   = TRACK_LOG2 - 1;
  localparam int LONG_BIT    = (ACQUIRE_BIT > TRACK_BIT) ? ACQUIRE_BIT : TRACK_BIT;
  localparam int TIMER_BITS  = 1 + ((LONG_BIT > MEASURE_BIT) ? LONG_BIT : MEASURE_BIT);

  localparam logic [6:0] LAST_TAP = 7'(TAPS - 1);

  // A skipped probe clears the timer from bit 10 up
  if (TRACK_LOG2 < 11) begin : track_check
    $error("lane_control: TRACK_LOG2 must be at least 11");
  end

  // Sweep states have bit 2 set (TO_MIDDLE aside), trained states bit 3
  typedef enum logic [3:0] {
    IDLE       = 4'b0000,
    ACQUIRE    = 4'b0001,
    TO_MIDDLE  = 4'b0010,
    SETTLE     = 4'b0100,
    ALIGN      = 4'b0101,
    MEASURE    = 4'b0110,
    TO_END     = 4'b0111,
    WATCH      = 4'b1000,
    PROBE_OUT  = 4'b1001,
    PROBE      = 4'b1010,
    PROBE_BACK = 4'b1011
  } state_t;

  state_t                state, state_next;
  logic [TIMER_BITS-1:0] timer, elapsed;
  logic                  fresh;
  logic [6:0]            target, count, best_length, best_end;
  logic                  bad, probe_early;

  assign elapsed = fresh ? '0 : timer;

  // Faults that spoil a sweep tap or a probe
  logic comma_off, fault;
  assign comma_off = comma && !comma_in_place;
  assign fault     = symbol_error || comma_misaligned || comma_off;

  // Delay steps towards the target
  // While trained the symbols come in a fixed pattern, so 4 symbols are at
  // least 9 cycles. While aligning, a cut at a comma can add a symbol, so
  // steps wait 8 symbols there. moving is a cycle late, which the timer
  // covers, because every step clears the timer.
  logic moving, step, settled;
  assign step    = moving && (trained ? elapsed[STEP_BIT-1] : elapsed[STEP_BIT]) && state != IDLE;
  assign settled = !moving && elapsed[STEP_BIT];

  // Shared adder, tap plus or minus one, a half or a quarter of the eye. The
  // direction register gives the sign, and the top bit of the sum the range.
  // The range check is registered, so the probe and drift steps that use it
  // start only on a standing delay.
  logic [6:0] operand;
  logic [7:0] sum;
  logic       fits, below_end, room;

  always_comb begin
    if (moving)
      operand = 7'd1;
    else if (state == TO_END)
      operand = {1'b0, best_length[6:1]};
    else if (state == WATCH || state == PROBE_OUT || state == PROBE)
      operand = {2'b00, best_length[6:2]};
    else
      operand = 7'd1;
    sum  = {1'b0, tap} + {1'b0, delay_direction ? ~operand : operand} + 8'(delay_direction);
    fits = delay_direction ? sum[7] : !sum[7] && below_end;
  end

  if (TAPS < 128) begin : short_range
    assign below_end = sum[6:0] <= LAST_TAP;
  end else begin : full_range
    assign below_end = 1'b1;
  end

  // Error limit, counted in two block sets of 256 slots (1,024 symbols)
  // staggered by 128. A block starts when timer bit 8 falls, and timer bit 9
  // tells which set.
  logic       watching, counted_error, half_start, half_bit, error_limit;
  logic [1:0] block_start, block_full;
  logic [2:0] block_errors [2];

  assign watching      = state == WATCH && !moving;
  assign counted_error = symbol_error && watching;
  assign half_start    = half_bit && !timer[8];
  assign error_limit   = counted_error && block_full != '0;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      block_start[i] = !watching || (half_start && timer[9] == 1'(i));
      block_full[i]  = !block_start[i] && block_errors[i] == 3'(ERROR_LIMIT - 1);
    end
  end

  always_ff @(posedge sclk) begin
    half_bit <= timer[8];
    for (int i = 0; i < 2; i++) begin
      if (block_start[i])
        block_errors[i] <= 3'(counted_error);
      else if (counted_error)
        block_errors[i] <= block_errors[i] + 1'b1;
    end
  end

  // Sequence
  logic measure_done, sweep_done, narrow, drop, probe_due, probe_done, back;
  assign measure_done = state == MEASURE && (elapsed[MEASURE_BIT] || bad);
  assign narrow       = best_length[6:2] == '0;
  assign drop         = comma_off || comma_misaligned || error_limit;
  assign probe_due    = state == WATCH && elapsed[TRACK_BIT];
  assign probe_done   = state == PROBE && (elapsed[MEASURE_BIT] || bad);
  assign back         = state == PROBE_BACK && settled;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:       if (enable) state_next = SETTLE;
      SETTLE:     if (settled) state_next = ALIGN;
      ALIGN:      if (comma || elapsed[MEASURE_BIT]) state_next = MEASURE;
      MEASURE:    if (measure_done) state_next = sweep_done ? TO_END : SETTLE;
      TO_END:     if (narrow) state_next = IDLE; else if (settled) state_next = TO_MIDDLE;
      TO_MIDDLE:  if (settled) state_next = ACQUIRE;
      ACQUIRE:    if (count == 7'(TRAIN_COMMAS)) state_next = WATCH;
                  else if (elapsed[ACQUIRE_BIT]) state_next = IDLE;
      WATCH:      if (drop) state_next = ACQUIRE;
                  else if (probe_due && track_enable && room) state_next = PROBE_OUT;
      PROBE_OUT:  if (settled) state_next = PROBE;
      PROBE:      if (probe_done) state_next = PROBE_BACK;
      PROBE_BACK: if (settled) state_next = WATCH;
      default:    state_next = IDLE;
    endcase
    if (retrain || !enable)
      state_next = IDLE;
  end

  logic start;
  assign start = state == IDLE && enable && !retrain;

  // The sweep flag taken from the present state, because no way out of WATCH
  // leads into a sweep, and so the error limit stays off its path
  logic sweeping_next;
  always_comb begin
    case (state)
      IDLE:                   sweeping_next = enable;
      SETTLE, ALIGN, MEASURE: sweeping_next = 1'b1;
      TO_END:                 sweeping_next = !narrow;
      TO_MIDDLE:              sweeping_next = !settled;
      default:                sweeping_next = 1'b0;
    endcase
    if (retrain || !enable)
      sweeping_next = 1'b0;
  end

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      state       <= IDLE;
      trained     <= 1'b0;
      sweeping    <= 1'b0;
      bad         <= 1'b0;
      room        <= 1'b0;
      sweep_done  <= 1'b0;
      moving      <= 1'b0;
      probe_early <= 1'b0;
      drop_event  <= 1'b0;
      drift_event <= 1'b0;
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
    end else begin
      state       <= state_next;
      trained     <= state_next[3];
      sweeping    <= sweeping_next;
      drop_event  <= state == WATCH && state_next == ACQUIRE;
      drift_event <= back && bad && room;
      delay_loadn <= !start;
      delay_move  <= step;
      room        <= fits;
      sweep_done  <= tap == LAST_TAP || (delay_cflag && tap != '0);
      moving      <= (tap ^ target) != '0;

      if (state == ALIGN)
        bad <= elapsed[MEASURE_BIT];
      else if (state == MEASURE || state == PROBE)
        bad <= bad || fault;
      else if (state != PROBE_BACK)
        bad <= 1'b0;

      if (probe_due)
        probe_early <= !probe_early;
    end
  end

  // A state change, written out per state so that it need not wait for the
  // whole of state_next
  logic leaving;
  always_comb begin
    case (state)
      IDLE:       leaving = enable;
      SETTLE:     leaving = settled;
      ALIGN:      leaving = comma || elapsed[MEASURE_BIT];
      MEASURE:    leaving = measure_done;
      TO_END:     leaving = narrow || settled;
      TO_MIDDLE:  leaving = settled;
      ACQUIRE:    leaving = count == 7'(TRAIN_COMMAS) || elapsed[ACQUIRE_BIT];
      WATCH:      leaving = drop || (probe_due && track_enable && room);
      PROBE_OUT:  leaving = settled;
      PROBE:      leaving = probe_done;
      PROBE_BACK: leaving = settled;
      default:    leaving = 1'b1;
    endcase
    if (retrain || !enable)
      leaving = state != IDLE;
  end

  // The timer restarts a cycle after a step or a state change, and reads as
  // zero in that cycle. A probe that is not made (TRACK clear, or no room)
  // clears only the top of the timer, so the error halves keep their phase.
  always_ff @(posedge sclk) begin
    if (rst_sclk)
      fresh <= 1'b1;
    else
      fresh <= step || leaving;
  end

  always_ff @(posedge sclk) begin
    if (rst_sclk || fresh) begin
      timer <= '0;
    end else begin
      if (symbol_valid)
        timer <= timer + 1'b1;
      if (probe_due)
        timer[TIMER_BITS-1:10] <= '0;
    end
  end

  // The probe target is set in the first cycle of PROBE_OUT rather than with
  // the transition, which keeps the error limit out of the target's enable.
  // The first step comes only after 4 symbols, so the delay moves as early.
  logic probe_start;

  always_ff @(posedge sclk) begin
    if (rst_sclk)
      probe_start <= 1'b0;
    else
      probe_start <= state == WATCH && state_next == PROBE_OUT;
  end

  // Delay position and target
  always_ff @(posedge sclk) begin
    if (rst_sclk || start) begin
      tap             <= '0;
      target          <= '0;
      delay_direction <= 1'b0;
    end else begin
      if (step)
        tap <= sum[6:0];

      if (measure_done && sweep_done)
        target <= best_end;
      else if (measure_done || (state == TO_END && settled)
               || probe_start || probe_done || (back && bad && room))
        target <= sum[6:0];

      // The direction changes only while the delay stands still
      if (measure_done && sweep_done)
        delay_direction <= 1'b1;
      else if (state == WATCH && settled && !probe_due)
        delay_direction <= probe_early;
      else if (state == PROBE_OUT && settled)
        delay_direction <= !delay_direction;
    end
  end

  // Run length during the sweep, comma count during training
  always_ff @(posedge sclk) begin
    if (rst_sclk || start) begin
      count       <= '0;
      best_length <= '0;
      best_end    <= '0;
    end else begin
      if (measure_done && !bad && !(count < best_length)) begin
        best_length <= count + 1'b1;
        best_end    <= tap;
      end

      case (state)
        SETTLE, ALIGN: ;
        MEASURE:
          if (measure_done)
            count <= bad ? '0 : count + 1'b1;
        ACQUIRE:
          if (symbol_error || comma_misaligned)
            count <= '0;
          else if (comma)
            count <= comma_in_place ? count + 1'b1 : 7'd1;
        default:
          count <= '0;
      endcase
    end
  end

  assign align_enable = !(state == MEASURE || trained);

endmodule

`default_nettype wire
