// Record emitter of the merger. It writes one record at a time to X10: the two
// header words, the stored track words with the PASS bit set from the track
// mask, and the CRC word. Every word takes two cycles from issue to the output
// buffer, store words through the RAM and the others through a register, so
// the order holds and the CRC is ready when its word is built. The four-entry
// buffer lets the emitter run one word per cycle against rec_ready.

`default_nettype none

module merger_emitter (
  input  wire logic        clk_eng,
  input  wire logic        rst_eng,

  // one record
  input  wire logic        start,
  input  wire logic [15:0] sequence_number,
  input  wire logic [15:0] flags,
  input  wire logic [17:0] t0,
  input  wire logic [4:0]  track_count,     // tracks sent
  input  wire logic [4:0]  pass_count,
  input  wire logic        decision,
  input  wire logic        variant,
  input  wire logic [3:0]  slot,
  input  wire logic [15:0] pass_mask,
  input  wire logic [2:0]  track_words,
  output logic             idle,            // ready for the next start
  output logic             slot_done,       // last store read of the record issued
  output logic [3:0]       slot_freed,

  // record store read port
  output logic             store_re,
  output logic [9:0]       store_raddr,
  input  wire logic [31:0] store_rdata,

  // X10 write side
  output logic             rec_valid,
  output logic [31:0]      rec_data,
  output logic             rec_first,
  output logic             rec_last,
  input  wire logic        rec_ready,
  output logic             record_left      // last word of a record accepted by X10
);

  typedef enum logic [1:0] { W_HEADER0, W_HEADER1, W_TRACK, W_CRC } word_kind_t;

  // record held while it goes out
  logic        active;
  logic [15:0] r_sequence, r_flags, r_mask;
  logic [17:0] r_t0;
  logic [4:0]  r_count, r_pass_count;
  logic        r_decision, r_variant;
  logic [3:0]  r_slot;
  logic [2:0]  r_words;
  word_kind_t  kind;
  logic [5:0]  store_index;
  logic [4:0]  track_index;
  logic [2:0]  word_in_track;

  // issue stage to data stage
  logic        s2_valid;
  word_kind_t  s2_kind;
  logic        s2_pass;
  logic        s2_word0;

  // word registered before the CRC and the buffer
  logic        s3_valid;
  word_kind_t  s3_kind;
  logic [31:0] s3_word;

  // output buffer
  logic [33:0] buffer [4];
  logic [2:0]  buffer_count;
  logic [1:0]  buffer_rd, buffer_wr;
  logic        pop, push;
  logic [33:0] push_entry;

  logic        issue;
  logic [15:0] crc;
  logic        crc_enable, crc_clear;
  logic [31:0] data_word;

  assign pop  = rec_valid && rec_ready;
  assign push = s3_valid;

  // two words may be on their way, so issue only with room for them
  logic [2:0] in_flight;
  assign in_flight = buffer_count + 3'(s2_valid) + 3'(s3_valid);
  assign issue     = active && (in_flight < 3'd4 || (in_flight == 3'd4 && pop));

  assign idle = !active;

  // issue stage
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      active    <= 1'b0;
      s2_valid  <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      s2_valid  <= issue;
      slot_done <= 1'b0;

      if (start && !active) begin
        active        <= 1'b1;
        kind          <= W_HEADER0;
        r_sequence    <= sequence_number;
        r_flags       <= flags;
        r_t0          <= t0;
        r_count       <= track_count;
        r_pass_count  <= pass_count;
        r_decision    <= decision;
        r_variant     <= variant;
        r_slot        <= slot;
        r_mask        <= pass_mask;
        r_words       <= track_words;
        store_index   <= '0;
        track_index   <= '0;
        word_in_track <= '0;
      end

      if (issue) begin
        s2_kind  <= kind;
        s2_word0 <= word_in_track == 3'd0;
        s2_pass  <= r_mask[track_index[3:0]];
        case (kind)
          W_HEADER0: begin
            kind <= W_HEADER1;
          end
          W_HEADER1: begin
            kind <= (r_count != 5'd0) ? W_TRACK : W_CRC;
          end
          W_TRACK: begin
            store_index <= store_index + 6'd1;
            if (word_in_track == r_words - 3'd1) begin
              word_in_track <= '0;
              track_index   <= track_index + 5'd1;
              if (track_index == r_count - 5'd1) begin
                kind      <= W_CRC;
                slot_done <= 1'b1;
              end
            end else begin
              word_in_track <= word_in_track + 3'd1;
            end
          end
          default: begin
            active <= 1'b0;
          end
        endcase
      end
    end
  end

  assign store_re    = issue && kind == W_TRACK;
  assign store_raddr = {r_slot, store_index};
  assign slot_freed  = r_slot;

  // data stage
  // The header fields are built here from the record registers, which hold
  // until the CRC word has been issued.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_kind  <= s2_kind;
      case (s2_kind)
        W_HEADER0: s3_word <= {r_sequence, r_flags};
        W_HEADER1: s3_word <= {r_t0, r_count, r_pass_count, r_decision, r_variant, 2'b00};
        default:   s3_word <= s2_word0 ? {store_rdata[31:3], s2_pass, store_rdata[1:0]} : store_rdata;
      endcase
    end
  end

  // CRC stage: the CRC covers every word before its own
  always_comb begin
    data_word  = (s3_kind == W_CRC) ? {crc, 16'h0000} : s3_word;
    push_entry = {s3_kind == W_HEADER0, s3_kind == W_CRC, data_word};
  end

  assign crc_enable = s3_valid && s3_kind != W_CRC;
  assign crc_clear  = s3_valid && s3_kind == W_HEADER0;

  crc16_ccitt #(.DATA_WIDTH(32)) record_crc (
    .clk    (clk_eng),
    .clear  (crc_clear),
    .enable (crc_enable),
    .data   (s3_word),
    .crc    (crc)
  );

  // output buffer
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      buffer_count <= '0;
      buffer_rd    <= '0;
      buffer_wr    <= '0;
    end else begin
      if (push) begin
        buffer[buffer_wr] <= push_entry;
        buffer_wr <= buffer_wr + 2'd1;
      end
      if (pop)
        buffer_rd <= buffer_rd + 2'd1;
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  assign rec_valid   = buffer_count != 3'd0;
  assign rec_first   = buffer[buffer_rd][33];
  assign rec_last    = buffer[buffer_rd][32];
  assign rec_data    = buffer[buffer_rd][31:0];
  assign record_left = pop && rec_last;

endmodule

`default_nettype wire
