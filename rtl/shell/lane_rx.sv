// Hit lane receiver. The sclk side turns the 4-bit samples of one lane into
// 10-bit symbols, trains on idle commas with the input delay at the eye
// centre, decodes slots, and writes hit words and time marks into the
// elastic FIFO. The clk_exp side reads the FIFO and holds the control and
// status registers, with every counter brought over gray-coded.
//
// The FIFO word of a slot is filled byte by byte at the free place after the
// committed entries, and it is committed only when the next slot is clean.
// Its pointers stay in gray code, and a reset on either side never moves
// them: the read side drains up to the write pointer instead.

`default_nettype none

module lane_rx
  import ocote_pkg::*;
#(
  parameter int TAPS         = 128,
  parameter int ACQUIRE_LOG2 = 18,
  parameter int TRACK_LOG2   = 17
) (
  // Lane side
  input  wire logic        sclk,
  input  wire logic        rst_sclk,
  input  wire logic [3:0]  sample,
  output logic             delay_loadn,
  output logic             delay_move,
  output logic             delay_direction,
  input  wire logic        delay_cflag,

  // Experiment side
  input  wire logic        clk_exp,
  input  wire logic        rst_exp,
  output logic             fifo_rd_valid,
  output logic [LANE_ENTRY_BITS-1:0] fifo_rd_data,
  input  wire logic        fifo_rd_ready,
  output logic             lane_trained_exp,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic [31:0]      csr_rdata,
  output logic             csr_error
);

  // Controls from clk_exp
  logic control_enable, control_track, retrain_toggle;
  logic enable_s, track_s, retrain_s, retrain_last;

  sync_bits #(.WIDTH(3)) control_sync (
    .clk (sclk),
    .d   ({control_enable, control_track, retrain_toggle}),
    .q   ({enable_s, track_s, retrain_s})
  );

  always_ff @(posedge sclk)
    retrain_last <= retrain_s;

  // Symbols
  logic       align_enable, symbol_valid, comma_misaligned;
  logic [9:0] symbol;

  lane_gearbox gearbox (
    .sclk             (sclk),
    .rst_sclk         (rst_sclk),
    .sample           (sample),
    .align_enable     (align_enable),
    .symbol_valid     (symbol_valid),
    .symbol           (symbol),
    .comma_misaligned (comma_misaligned)
  );

  logic       trained, sweeping;
  logic       code_error, disparity_error, comma, comma_in_place;
  logic [3:0] byte_write;
  logic [8:0] byte_data;
  logic       slot_first, slot_end, slot_clean, slot_entry;

  lane_symbols symbols (
    .sclk            (sclk),
    .rst_sclk        (rst_sclk),
    .symbol_valid    (symbol_valid),
    .symbol          (symbol),
    .trained         (trained),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .comma           (comma),
    .comma_in_place  (comma_in_place),
    .byte_write      (byte_write),
    .byte_data       (byte_data),
    .slot_first      (slot_first),
    .slot_end        (slot_end),
    .slot_clean      (slot_clean),
    .slot_entry      (slot_entry)
  );

  // Training and delay
  logic [6:0] tap;
  logic       drop_event, drift_event;

  lane_control #(
    .TAPS         (TAPS),
    .ACQUIRE_LOG2 (ACQUIRE_LOG2),
    .TRACK_LOG2   (TRACK_LOG2)
  ) control (
    .sclk             (sclk),
    .rst_sclk         (rst_sclk),
    .enable           (enable_s),
    .track_enable     (track_s),
    .retrain          (retrain_s != retrain_last),
    .symbol_valid     (symbol_valid),
    .symbol_error     (code_error || disparity_error),
    .comma            (comma),
    .comma_in_place   (comma_in_place),
    .comma_misaligned (comma_misaligned),
    .align_enable     (align_enable),
    .trained          (trained),
    .sweeping         (sweeping),
    .tap              (tap),
    .drop_event       (drop_event),
    .drift_event      (drift_event),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .delay_cflag      (delay_cflag)
  );

  // Elastic FIFO
  // The one pointer bit that changes on the next count. With even parity that
  // is bit 0, otherwise the bit above the lowest one.
  function automatic logic [9:0] gray_flip(input logic [9:0] gray);
    logic odd;
    odd = ^gray;
    gray_flip[0] = !odd;
    for (int i = 1; i < 10; i++)
      gray_flip[i] = odd && gray[i-1] && (gray & 10'((1 << (i - 1)) - 1)) == '0;
    gray_flip[9] = gray_flip[9] || (odd && gray[8:0] == '0);
  endfunction

  // The RAM address of pointer value p is gray9(p mod 512), which is the
  // gray code's lower nine bits with bit 8 taken from bit 8 xor bit 9
  function automatic logic [8:0] ram_address(input logic [9:0] gray);
    return {gray[9] ^ gray[8], gray[7:0]};
  endfunction

  logic [3:0][8:0] fifo_ram [2**LANE_FIFO_DEPTH_LOG2];
  logic [3:0][8:0] fifo_word;

  // Write side. The slot being assembled goes to the place after a held entry.
  logic [9:0] write_gray, write_flip, slot_gray, read_gray_sclk;
  logic       held, held_lost, slot_room, room, commit;

  initial write_gray = '0;

  assign write_flip = gray_flip(write_gray);
  assign slot_gray  = held ? write_gray ^ write_flip : write_gray;
  assign commit     = slot_end && slot_clean && held;

  // The room flag is a cycle old. The slot's place moves forward only at a
  // slot end while trained, when the next byte is at least two cycles away.
  // Otherwise it only moves back, and the read pointer only adds room, so a
  // stale flag errs on the safe side.
  always_ff @(posedge sclk)
    room <= slot_gray != {~read_gray_sclk[9:8], read_gray_sclk[7:0]};

  always_ff @(posedge sclk) begin
    for (int lane = 0; lane < 4; lane++)
      if (byte_write[lane] && room)
        fifo_ram[ram_address(slot_gray)][lane] <= byte_data;
  end

  // No reset on the pointer, so the read side never sees it jump; it holds
  // while rst_sclk is high
  always_ff @(posedge sclk) begin
    if (commit && !rst_sclk)
      write_gray <= write_gray ^ write_flip;
  end

  // An entry without room is counted as dropped only when it would have been
  // committed
  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      held      <= 1'b0;
      held_lost <= 1'b0;
      slot_room <= 1'b0;
    end else begin
      if (slot_first)
        slot_room <= room;
      if (slot_end) begin
        held      <= slot_entry && slot_clean && slot_room;
        held_lost <= slot_entry && slot_clean && !slot_room;
      end else if (!trained) begin
        held      <= 1'b0;
        held_lost <= 1'b0;
      end
    end
  end

  // Read side, first word fall through. The RAM reads the word at the next
  // pointer every cycle.
  logic [9:0] read_gray, read_flip, read_next, write_gray_exp;
  logic       stored, draining, advance, flush_exp;

  initial begin
    read_gray = '0;
    stored    = 1'b0;
    draining  = 1'b0;
  end

  sync_bits #(.WIDTH(10)) read_pointer_sync (
    .clk (sclk),
    .d   (read_gray),
    .q   (read_gray_sclk)
  );

  // rst_sclk comes from a reset synchronizer and lasts at least three cycles,
  // so its level crosses without a handshake. It also flushes the FIFO.
  sync_bits #(.WIDTH(11)) write_pointer_sync (
    .clk (clk_exp),
    .d   ({write_gray, rst_sclk}),
    .q   ({write_gray_exp, flush_exp})
  );

  assign read_flip     = gray_flip(read_gray);
  assign fifo_rd_valid = stored && !draining && !flush_exp && !rst_exp;
  assign advance       = (fifo_rd_valid && fifo_rd_ready) || (draining && stored);
  assign read_next     = advance ? read_gray ^ read_flip : read_gray;

  always_ff @(posedge clk_exp)
    fifo_word <= fifo_ram[ram_address(read_next)];

  assign fifo_rd_data = {1'b0, fifo_word[0], fifo_word[1][7:0], fifo_word[2][7:0], fifo_word[3][7:0]};

  // A flush drains every entry the read side knows of and ends on an empty
  // FIFO. Both outcomes of the compare are ready before advance, which comes
  // late.
  always_ff @(posedge clk_exp) begin
    read_gray  <= read_next;
    stored     <= advance ? (read_gray ^ read_flip) != write_gray_exp : read_gray != write_gray_exp;
    if (rst_exp || flush_exp)
      draining <= 1'b1;
    else if (!stored)
      draining <= 1'b0;
  end

  // Event counts, errors only while trained. A count is only as wide as the
  // events between two visits of the reader need. Code and disparity errors
  // come once a symbol, FIFO drops once a slot, and the others at most once a
  // training or a probe.
  localparam int COUNTERS   = 6;
  localparam int EVENT_BITS = 3;
  localparam int GRAY_BITS  = 11;
  localparam int WIDTHS  [COUNTERS] = '{3, 3, 1, 1, 2, 1};
  localparam int OFFSETS [COUNTERS] = '{0, 3, 6, 7, 8, 10};

  logic [COUNTERS-1:0] events;
  assign events = {
    drift_event,
    slot_end && slot_clean && held_lost,
    drop_event,
    trained && ((comma && !comma_in_place) || comma_misaligned),
    trained && disparity_error,
    trained && code_error
  };

  logic [GRAY_BITS-1:0] event_gray, event_gray_exp;

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    lane_counter #(.WIDTH(WIDTHS[i])) event_count (
      .clk         (sclk),
      .event_pulse (events[i]),
      .gray        (event_gray[OFFSETS[i] +: WIDTHS[i]])
    );
  end

  logic [6:0] tap_gray;
  always_ff @(posedge sclk) begin
    if (rst_sclk)
      tap_gray <= '0;
    else
      tap_gray <= tap ^ (tap >> 1);
  end

  // Status into clk_exp. The tap moves one step at a time except when
  // training restarts, where it falls to zero at once, so a STATUS read in
  // that cycle can show a wrong tap. Nothing but STATUS uses the copy.
  logic [6:0] tap_gray_exp;
  logic       sweeping_exp;

  sync_bits #(.WIDTH(GRAY_BITS + 9)) status_sync (
    .clk (clk_exp),
    .d   ({event_gray, tap_gray, sweeping, trained}),
    .q   ({event_gray_exp, tap_gray_exp, sweeping_exp, lane_trained_exp})
  );

  logic [COUNTERS*EVENT_BITS-1:0] event_slots;
  for (genvar i = 0; i < COUNTERS; i++) begin : slot
    assign event_slots[i*EVENT_BITS +: EVENT_BITS] = EVENT_BITS'(event_gray_exp[OFFSETS[i] +: WIDTHS[i]]);
  end

  lane_registers #(.COUNTERS(COUNTERS), .EVENT_BITS(EVENT_BITS), .WIDTHS(WIDTHS)) registers (
    .clk_exp        (clk_exp),
    .rst_exp        (rst_exp),
    .enable         (control_enable),
    .track_enable   (control_track),
    .retrain_toggle (retrain_toggle),
    .event_gray     (event_slots),
    .tap_gray       (tap_gray_exp),
    .sweeping       (sweeping_exp),
    .trained        (lane_trained_exp),
    .csr_valid      (csr_valid),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ready      (csr_ready),
    .csr_rdata      (csr_rdata),
    .csr_error      (csr_error)
  );

endmodule

`default_nettype wire
