`default_nettype none

// Window matcher and window bus output. The time of each hit is compared with
// the T0 of all 32 slots one cycle before its geometry arrives, and the mask is
// the set of open slots it falls in. Events take effect after the hits of their
// cycle: a new T0 is written as the event is popped, and the slot state one
// cycle later, when the range bits of that cycle's hits meet it.
module window_match (
  input  wire logic             clk_exp,
  input  wire logic             rst_exp,
  input  wire logic             advance,
  input  wire logic             clear,

  input  wire logic [1:0][17:0] compare_time,

  input  wire logic [1:0]       in_valid,
  input  wire logic [1:0][31:0] in_word,
  input  wire logic [1:0]       in_miss,
  input  wire logic [1:0][23:0] in_x,
  input  wire logic [1:0][23:0] in_y,
  input  wire logic [1:0][1:0]  in_stereo,

  input  wire logic             event_available,
  input  wire logic [34:0]      event_data,
  output logic                  event_pop,

  output logic      [1:0]       wb_hit_valid,
  output logic      [1:0][13:0] wb_hit_id,
  output logic      [1:0][17:0] wb_hit_time,
  output logic      [1:0][23:0] wb_hit_x,
  output logic      [1:0][23:0] wb_hit_y,
  output logic      [1:0][1:0]  wb_hit_stereo,
  output logic      [1:0][31:0] wb_hit_mask,
  output logic                  wb_evt_valid,
  output logic                  wb_evt_kind,
  output logic      [4:0]       wb_evt_slot,
  output logic      [6:0]       wb_evt_tag,
  output logic      [17:0]      wb_evt_t0,
  output logic      [3:0]       wb_evt_flags,

  output logic      [1:0]       count_matched,
  output logic      [1:0]       count_unmatched,
  output logic      [1:0]       count_late,
  output logic      [1:0]       count_miss
);

  // Slot table
  logic [31:0]       slot_open;
  logic [31:0]       slot_closed;
  logic [17:0]       slot_t0 [32];

  // Event fields: {kind, slot[4:0], tag[6:0], t0[17:0], flags[3:0]}
  wire        event_kind = event_data[34];
  wire [4:0]  event_slot = event_data[33:29];
  wire [17:0] event_t0   = event_data[21:4];

  logic             staged_event_valid;
  logic [34:0]      staged_event;
  logic [1:0][31:0] in_range;
  logic [1:0][31:0] range_registered;

  assign event_pop = advance && event_available;

  // Range compare, 0 <= t - T0 < 200 modulo 2^18
  // The bound 200 is 25 steps of 8, so only bits 17:3 of the offset matter,
  // and the low byte is spelled out to keep Yosys from building a second carry
  // chain for the compare.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    for (genvar slot = 0; slot < 32; slot++) begin : g_slot
      wire [17:3] offset = 15'((compare_time[pipe] - slot_t0[slot]) >> 3);

      assign in_range[pipe][slot] = offset[17:8] == 10'd0
                                    && (!(offset[7] && offset[6]) || offset[5:3] == 3'd0);
    end
  end

  always_ff @(posedge clk_exp) begin
    if (advance) range_registered <= in_range;
    if (event_pop && !event_kind) slot_t0[event_slot] <= event_t0;
  end

  // Slot state, one cycle behind the T0 write
  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) begin
      staged_event_valid <= 1'b0;
      slot_open          <= '0;
      slot_closed        <= '0;
    end else if (advance) begin
      staged_event_valid <= event_available;
      if (staged_event_valid) begin
        slot_open[staged_event[33:29]]   <= !staged_event[34];
        slot_closed[staged_event[33:29]] <= staged_event[34];
      end
    end
  end

  always_ff @(posedge clk_exp) begin
    if (advance) staged_event <= event_data;
  end

  // Hit outcome
  logic [1:0][31:0] mask;
  logic [1:0]       sent, unmatched, late, missed;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_outcome
    wire any_late = |(range_registered[pipe] & slot_closed);
    wire empty    = mask[pipe] == '0;
    wire looked   = in_valid[pipe] && !in_miss[pipe];

    assign mask[pipe]      = range_registered[pipe] & slot_open;
    assign missed[pipe]    = in_valid[pipe] && in_miss[pipe];
    assign sent[pipe]      = looked && !empty;
    assign late[pipe]      = looked && empty && any_late;
    assign unmatched[pipe] = looked && empty && !any_late;
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) begin
      count_matched   <= '0;
      count_unmatched <= '0;
      count_late      <= '0;
      count_miss      <= '0;
    end else begin
      count_matched   <= advance ? sent : 2'b00;
      count_unmatched <= advance ? unmatched : 2'b00;
      count_late      <= advance ? late : 2'b00;
      count_miss      <= advance ? missed : 2'b00;
    end
  end

  // Window bus
  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear || !advance) begin
      wb_hit_valid <= '0;
      wb_evt_valid <= 1'b0;
    end else begin
      wb_hit_valid <= sent;
      wb_evt_valid <= staged_event_valid;
    end
  end

  always_ff @(posedge clk_exp) begin
    if (advance) begin
      wb_hit_id     <= {in_word[1][31:18], in_word[0][31:18]};
      wb_hit_time   <= {in_word[1][17:0], in_word[0][17:0]};
      wb_hit_x      <= in_x;
      wb_hit_y      <= in_y;
      wb_hit_stereo <= in_stereo;
      wb_hit_mask   <= mask;
      wb_evt_kind   <= staged_event[34];
      wb_evt_slot   <= staged_event[33:29];
      wb_evt_tag    <= staged_event[28:22];
      wb_evt_t0     <= staged_event[21:4];
      wb_evt_flags  <= staged_event[3:0];
    end
  end

endmodule

`default_nettype wire
