// Training and delay control of a hit lane. After reset the input delay is
// swept over every tap. At each tap the lane aligns on a comma and watches
// for errors during 4,096 cycles, and the longest run of clean taps is the
// eye. The delay goes to the eye centre and the lane trains on 64 commas in
// the same slot position. While trained, the delay is probed every
// 2^TRACK_LOG2 cycles at a quarter of the eye width, early and late in turn.
// Errors at a probe mean that edge has drifted in, so the delay moves one tap
// away from it.

`default_nettype none

module lane_control #(
  parameter int TAPS           = 128,
  parameter int SETTLE_LOG2    = 4,
  parameter int ALIGN_LOG2     = 12,
  parameter int MEASURE_LOG2   = 12,
  parameter int MIN_EYE_TAPS   = 4,
  parameter int ACQUIRE_LOG2   = 18,
  parameter int TRACK_LOG2     = 17,
  parameter int MOVE_GAP       = 8
) (
  input  wire logic       sclk,
  input  wire logic       rst_sclk,
  input  wire logic       enable,
  input  wire logic       track_enable,
  input  wire logic       retrain,

  input  wire logic       symbol_error,
  input  wire logic       comma,
  input  wire logic       comma_in_place,
  input  wire logic       comma_misplaced,
  input  wire logic       comma_misaligned,
  input  wire logic       slot_tick,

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

  localparam int TIMER_BITS = ACQUIRE_LOG2 + 1;
  localparam logic [6:0] LAST_TAP = 7'(TAPS - 1);

  typedef enum logic [2:0] {
    IDLE, SWEEP, ALIGN, MEASURE, EVALUATE, CENTER, ACQUIRE, LOCKED
  } state_t;

  typedef enum logic [1:0] {
    PROBE_WAIT, PROBE_OUT, PROBE_MEASURE, PROBE_BACK
  } probe_t;

  state_t state;
  probe_t probe_state;

  logic [TIMER_BITS-1:0] timer;
  logic                  bad;
  logic [6:0]            commas;

  // Delay steps, one every MOVE_GAP cycles with the direction set a cycle
  // ahead of the move
  logic [6:0] moves;
  logic [3:0] move_gap;
  logic       move_down, moving, settled;

  assign moving  = moves != '0 || move_gap != '0;
  assign settled = !moving && timer[SETTLE_LOG2];

  // Eye: the longest run of clean taps ends at best_end
  logic [6:0] run_length, best_length, best_end, probe_offset;
  logic       late_fits, early_fits;
  logic       probe_late, probe_failed;

  // Probe room, a cycle behind the tap
  always_ff @(posedge sclk) begin
    probe_offset <= (best_length < 7'd8) ? 7'd1 : best_length >> 2;
    late_fits    <= 8'(tap) + 8'(probe_offset) <= 8'(LAST_TAP);
    early_fits   <= tap >= probe_offset;
  end

  // Error limit, counted in two block sets of 256 slots staggered by 128
  logic [7:0] slot_number;
  logic [2:0] block_errors [2];
  logic       counted_error, error_limit;

  assign counted_error = symbol_error && state == LOCKED && probe_state == PROBE_WAIT;
  assign error_limit   = counted_error
                      && (block_errors[0] == 3'(ERROR_LIMIT - 1) || block_errors[1] == 3'(ERROR_LIMIT - 1));

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      slot_number     <= '0;
      block_errors[0] <= '0;
      block_errors[1] <= '0;
    end else begin
      if (slot_tick)
        slot_number <= slot_number + 1'b1;
      for (int i = 0; i < 2; i++) begin
        if (state != LOCKED || (slot_tick && slot_number[6:0] == 7'h7F && slot_number[7] == 1'(i)))
          block_errors[i] <= '0;
        else if (counted_error)
          block_errors[i] <= block_errors[i] + 1'b1;
      end
    end
  end

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      state           <= IDLE;
      probe_state     <= PROBE_WAIT;
      timer           <= '0;
      bad             <= 1'b0;
      commas          <= '0;
      tap             <= '0;
      moves           <= '0;
      move_gap        <= '0;
      move_down       <= 1'b0;
      run_length      <= '0;
      best_length     <= '0;
      best_end        <= '0;
      probe_late      <= 1'b0;
      probe_failed    <= 1'b0;
      align_enable    <= 1'b1;
      trained         <= 1'b0;
      sweeping        <= 1'b0;
      drop_event      <= 1'b0;
      drift_event     <= 1'b0;
      delay_loadn     <= 1'b1;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      drop_event      <= 1'b0;
      drift_event     <= 1'b0;
      delay_loadn     <= 1'b1;
      delay_move      <= 1'b0;
      delay_direction <= move_down;
      timer           <= moving ? '0 : timer + 1'b1;

      if (move_gap != '0) begin
        move_gap <= move_gap - 1'b1;
      end else if (moves != '0 && delay_direction == move_down) begin
        delay_move <= 1'b1;
        tap        <= move_down ? tap - 1'b1 : tap + 1'b1;
        moves      <= moves - 1'b1;
        move_gap   <= 4'(MOVE_GAP - 1);
      end

      case (state)
        IDLE: begin
          trained      <= 1'b0;
          sweeping     <= 1'b0;
          align_enable <= 1'b1;
          if (enable) begin
            // Delay back to tap 0
            delay_loadn <= 1'b0;
            tap         <= '0;
            moves       <= '0;
            move_gap    <= 4'(MOVE_GAP - 1);
            run_length  <= '0;
            best_length <= '0;
            sweeping    <= 1'b1;
            state       <= SWEEP;
          end
        end

        // Eye search, one tap at a time
        SWEEP: begin
          align_enable <= 1'b1;
          if (settled) begin
            timer <= '0;
            state <= ALIGN;
          end
        end

        ALIGN: begin
          bad <= 1'b0;
          if (comma) begin
            align_enable <= 1'b0;
            timer        <= '0;
            state        <= MEASURE;
          end else if (timer[ALIGN_LOG2]) begin
            bad   <= 1'b1;
            timer <= '0;
            state <= MEASURE;
          end
        end

        MEASURE: begin
          if (symbol_error || comma_misaligned || (comma && !comma_in_place))
            bad <= 1'b1;
          if (timer[MEASURE_LOG2] || bad) begin
            if (bad) begin
              run_length <= '0;
            end else begin
              run_length <= run_length + 1'b1;
              if (run_length >= best_length) begin
                best_length <= run_length + 1'b1;
                best_end    <= tap;
              end
            end
            align_enable <= 1'b1;
            timer        <= '0;
            if (tap == LAST_TAP || (delay_cflag && tap != '0)) begin
              state <= EVALUATE;
            end else begin
              moves     <= 7'd1;
              move_down <= 1'b0;
              state     <= SWEEP;
            end
          end
        end

        EVALUATE: begin
          moves     <= tap - best_end + (best_length >> 1);
          move_down <= 1'b1;
          state     <= CENTER;
        end

        CENTER: begin
          commas <= '0;
          if (best_length < 7'(MIN_EYE_TAPS))
            state <= IDLE;
          else if (settled)
            state <= ACQUIRE;
        end

        // Training on commas in one slot position
        ACQUIRE: begin
          sweeping     <= 1'b0;
          align_enable <= 1'b1;
          if (symbol_error || comma_misaligned)
            commas <= '0;
          else if (comma)
            commas <= comma_in_place ? commas + 1'b1 : 7'd1;

          if (commas == 7'(TRAIN_COMMAS)) begin
            trained      <= 1'b1;
            align_enable <= 1'b0;
            probe_state  <= PROBE_WAIT;
            timer        <= '0;
            state        <= LOCKED;
          end else if (timer[ACQUIRE_LOG2]) begin
            state <= IDLE;
          end
        end

        LOCKED: begin
          // A probe that reaches the edge of the eye may slip a bit, so
          // misplaced commas during a probe count against the probe only
          if (probe_state == PROBE_WAIT && (comma_misplaced || comma_misaligned || error_limit)) begin
            trained      <= 1'b0;
            drop_event   <= 1'b1;
            align_enable <= 1'b1;
            timer        <= '0;
            commas       <= '0;
            state        <= ACQUIRE;
          end else begin
            case (probe_state)
              PROBE_WAIT: begin
                if (timer[TRACK_LOG2]) begin
                  timer      <= '0;
                  probe_late <= !probe_late;
                  moves      <= probe_offset;
                  move_down  <= !probe_late;
                  probe_failed <= 1'b0;
                  if (track_enable && (probe_late ? late_fits : early_fits))
                    probe_state <= PROBE_OUT;
                  else
                    moves <= '0;
                end
              end

              PROBE_OUT: begin
                if (settled) begin
                  timer       <= '0;
                  probe_state <= PROBE_MEASURE;
                end
              end

              // The first error ends the probe, to lose as little as
              // possible
              PROBE_MEASURE: begin
                if (symbol_error || comma_misplaced || comma_misaligned)
                  probe_failed <= 1'b1;
                if (timer[MEASURE_LOG2] || probe_failed) begin
                  moves       <= probe_offset;
                  move_down   <= !move_down;
                  probe_state <= PROBE_BACK;
                end
              end

              default: begin
                if (!moving) begin
                  // One tap away from the edge that failed
                  probe_state <= PROBE_WAIT;
                  timer       <= '0;
                  if (probe_failed) begin
                    drift_event <= 1'b1;
                    moves       <= 7'd1;
                  end
                end
              end
            endcase
          end
        end

        default: state <= IDLE;
      endcase

      if (retrain || !enable) begin
        trained  <= 1'b0;
        sweeping <= 1'b0;
        state    <= IDLE;
      end
    end
  end

endmodule

`default_nettype wire
