// Result side of one engine. Fitter results are packed into track words as
// they arrive, and a header is queued once the window's last track is in.
// The engine's answer for a window is decided here: an abort that comes
// before the header starts to leave turns the answer into an abort
// acknowledgment and its track words are skipped.

`default_nettype none

module engine_result #(
  parameter int TRACK_WORDS = 4
) (
  input  wire logic         clk_eng,
  input  wire logic         rst_eng,

  // windows in finder order, with the number of candidates sent to the fitters
  input  wire logic         window_valid,
  input  wire logic [2:0]   window_id,
  input  wire logic [6:0]   window_tag,
  input  wire logic [4:0]   window_tracks,
  input  wire logic [4:0]   window_status,
  input  wire logic [2:0]   current_window,

  // one track per candidate
  input  wire logic         track_valid,
  output logic              track_ready,
  input  wire logic [23:0]  track_a,
  input  wire logic [23:0]  track_b,
  input  wire logic [15:0]  track_pt,
  input  wire logic [15:0]  track_k,
  input  wire logic [15:0]  track_phi0,
  input  wire logic [7:0]   track_flags,
  input  wire logic [3:0]   track_axial,
  input  wire logic [3:0]   track_stereo,

  // aborts already matched to a live window
  input  wire logic         abort_valid,
  input  wire logic [2:0]   abort_window,
  input  wire logic [6:0]   abort_tag,
  output logic              abort_room,

  output logic              msg_valid,
  input  wire logic         msg_ready,
  output logic [31:0]       msg_data,
  output logic              msg_last,

  output logic              answered,
  output logic              answered_abort,
  output logic [2:0]        answered_window,
  output logic              completed,
  output logic [2:0]        completed_window,

  input  wire logic         window_clear,
  input  wire logic [2:0]   window_clear_id
);

  localparam int WORDS_LOG2 = 6;
  localparam int HEADS_LOG2 = 4;

  typedef enum logic [1:0] {HEAD_RESULT, HEAD_ACK, HEAD_SKIP} head_kind_t;

  // Per-window answer state, cleared when the engine frees the window. A
  // window is committed once its header is taken for the bus, and later
  // aborts for it are ignored.
  logic [7:0] aborted, result_queued, committed;

  // Window order queue: {window, tag, tracks, status}. An engine holds at
  // most eight windows, so eight entries never overflow. The head is kept in
  // a register, so that the track path starts from flops.
  logic [19:0]      order [8];
  logic [2:0]       order_write, order_read;
  logic [3:0]       order_count;
  logic [19:0]      order_head;
  logic             order_pop;
  logic [2:0]       head_window;
  logic [4:0]       head_tracks;
  logic [19:0]      order_next;
  logic [2:0]       read_next;

  assign head_window = order_head[19:17];
  assign head_tracks = order_head[9:5];
  assign read_next   = order_read + 3'(order_pop);
  assign order_next  = (window_valid && order_write == read_next)
                       ? {window_id, window_tag, window_tracks, window_status}
                       : order[read_next];

  always_ff @(posedge clk_eng) begin
    if (window_valid)
      order[order_write] <= {window_id, window_tag, window_tracks, window_status};
    order_head <= order_next;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      order_count <= '0;
      order_write <= '0;
      order_read  <= '0;
    end else begin
      order_write <= order_write + 3'(window_valid);
      order_read  <= read_next;
      order_count <= order_count + 4'(window_valid) - 4'(order_pop);
    end
  end

  // Track words, written one per cycle straight from the track, which holds
  // still until it is taken with its last word
  logic [31:0]          words [2**WORDS_LOG2];
  logic [WORDS_LOG2:0]  word_write, word_read;
  logic [1:0]           word_index;
  logic [4:0]           collected;
  logic [4:0]           written;
  logic [2:0]           collect_window;
  logic                 word_room, window_full, dropping, packing, last_word;
  logic [31:0]          track_word;

  // a window on its way into the order queue already owns the tracks
  assign collect_window = (order_count != '0) ? head_window
                        : window_valid ? window_id : current_window;
  assign window_full    = order_count != '0 && collected == head_tracks;
  assign word_room      = (word_write - word_read) <= (WORDS_LOG2 + 1)'(2**WORDS_LOG2 - TRACK_WORDS);
  // a track already started is finished, so that the skip count holds
  assign dropping       = word_index == '0 && aborted[collect_window];
  assign packing        = track_valid && !window_full && !dropping
                          && (word_index != '0 || word_room);
  assign last_word      = word_index == 2'(TRACK_WORDS - 1);
  assign track_ready    = !window_full && (dropping || (packing && last_word));

  always_comb begin
    case (word_index)
      2'd0:    track_word = {track_a, track_flags};
      2'd1:    track_word = {track_b, track_axial, track_stereo};
      2'd2:    track_word = {track_pt, (TRACK_WORDS == 4) ? track_k : 16'b0};
      default: track_word = {track_phi0, 16'b0};
    endcase
  end

  always_ff @(posedge clk_eng) begin
    if (packing)
      words[word_write[WORDS_LOG2-1:0]] <= track_word;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      word_index <= '0;
      word_write <= '0;
      collected  <= '0;
      written    <= '0;
    end else begin
      if (packing) begin
        word_write <= word_write + 1'b1;
        word_index <= last_word ? 2'd0 : word_index + 2'd1;
      end
      if (track_valid && track_ready) begin
        collected <= collected + 5'd1;
        if (!dropping)
          written <= written + 5'd1;
      end
      if (order_pop) begin
        collected <= '0;
        written   <= '0;
      end
    end
  end

  // Header queue: {kind, window, tag, status, count}
  logic [24:0]          heads [2**HEADS_LOG2];
  logic [HEADS_LOG2:0]  head_write, head_read;
  logic                 head_push;
  logic [24:0]          head_word;
  logic                 abort_push;

  assign abort_room = (head_write - head_read) < (HEADS_LOG2 + 1)'(2**HEADS_LOG2 - 3);

  // An abort takes the queue first, and a completing window waits a cycle
  assign abort_push = abort_valid && !aborted[abort_window] && !committed[abort_window]
                      && !result_queued[abort_window];
  assign order_pop  = window_full && !abort_valid;

  always_comb begin
    head_push = 1'b0;
    head_word = '0;
    if (abort_push) begin
      head_push = 1'b1;
      head_word = {HEAD_ACK, abort_window, abort_tag, 8'd1, 5'd0};
    end else if (order_pop) begin
      if (aborted[head_window]) begin
        head_push = written != '0;
        head_word = {HEAD_SKIP, head_window, 7'd0, 8'd0, written};
      end else begin
        head_push = 1'b1;
        head_word = {HEAD_RESULT, head_window, order_head[16:10], 3'b0, order_head[4:0], head_tracks};
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (head_push)
      heads[head_write[HEADS_LOG2-1:0]] <= head_word;
  end

  // Sender
  typedef enum logic [1:0] {SEND_IDLE, SEND_HEADER, SEND_TRACKS} send_t;
  send_t       send;
  logic [24:0] current;
  logic [6:0]  words_left;
  logic [6:0]  current_words;
  logic        current_aborted;
  head_kind_t  current_kind;
  logic [2:0]  current_window_id;

  assign current_kind      = head_kind_t'(current[24:23]);
  assign current_window_id = current[22:20];
  assign current_words     = 7'(int'(current[4:0]) * TRACK_WORDS);
  assign current_aborted   = current_kind == HEAD_RESULT && aborted[current_window_id];

  always_ff @(posedge clk_eng) begin
    answered  <= 1'b0;
    completed <= 1'b0;

    if (rst_eng) begin
      head_write    <= '0;
      head_read     <= '0;
      word_read     <= '0;
      send          <= SEND_IDLE;
      aborted       <= '0;
      result_queued <= '0;
      committed     <= '0;
    end else begin
      if (head_push)
        head_write <= head_write + 1'b1;

      if (abort_valid && !committed[abort_window])
        aborted[abort_window] <= 1'b1;

      if (order_pop) begin
        completed        <= 1'b1;
        completed_window <= head_window;
        if (!aborted[head_window])
          result_queued[head_window] <= 1'b1;
      end

      if (window_clear) begin
        aborted[window_clear_id]       <= 1'b0;
        result_queued[window_clear_id] <= 1'b0;
        committed[window_clear_id]     <= 1'b0;
      end

      case (send)
        SEND_IDLE: begin
          if (head_read != head_write) begin
            current   <= heads[head_read[HEADS_LOG2-1:0]];
            if (heads[head_read[HEADS_LOG2-1:0]][24:23] != HEAD_SKIP)
              committed[heads[head_read[HEADS_LOG2-1:0]][22:20]] <= 1'b1;
            head_read <= head_read + 1'b1;
            send      <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (current_kind == HEAD_SKIP) begin
            word_read <= word_read + (WORDS_LOG2 + 1)'(current_words);
            send      <= SEND_IDLE;
          end else if (msg_ready) begin
            answered        <= 1'b1;
            answered_abort  <= current_kind == HEAD_ACK || current_aborted;
            answered_window <= current_window_id;
            if (current_kind == HEAD_RESULT && current_aborted)
              word_read <= word_read + (WORDS_LOG2 + 1)'(current_words);
            if (current_kind == HEAD_RESULT && !current_aborted && current_words != '0) begin
              words_left <= current_words;
              send       <= SEND_TRACKS;
            end else
              send <= SEND_IDLE;
          end
        end
        SEND_TRACKS: begin
          if (msg_ready) begin
            word_read  <= word_read + 1'b1;
            words_left <= words_left - 7'd1;
            if (words_left == 7'd1)
              send <= SEND_IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  // A result whose window was aborted after it was queued leaves as an
  // acknowledgment with no tracks
  always_comb begin
    msg_valid = 1'b0;
    msg_last  = 1'b0;
    msg_data  = words[word_read[WORDS_LOG2-1:0]];
    case (send)
      SEND_HEADER: begin
        msg_valid = current_kind != HEAD_SKIP;
        if (current_aborted) begin
          msg_data = {current[19:13], 8'd1, 5'd0, 12'd0};
          msg_last = 1'b1;
        end else begin
          msg_data = {current[19:13], current[12:5], current[4:0], 12'd0};
          msg_last = current_kind == HEAD_ACK || current[4:0] == '0;
        end
      end
      SEND_TRACKS: begin
        msg_valid = 1'b1;
        msg_last  = words_left == 7'd1;
      end
      default: ;
    endcase
  end

endmodule

`default_nettype wire
