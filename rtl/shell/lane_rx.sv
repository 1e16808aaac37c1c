// Hit lane receiver. The sclk side turns the 4-bit samples of one lane into
// 10-bit symbols, trains on idle commas with the input delay at the eye
// centre, decodes slots, and writes hit words and time marks into the
// elastic FIFO. The clk_exp side reads the FIFO and holds the control and
// status registers, with every counter brought over gray-coded.

`default_nettype none

module lane_rx
  import ocote_pkg::*;
#(
  parameter int TAPS         = 128,
  parameter int ACQUIRE_LOG2 = 18,
  parameter int TRACK_LOG2   = 17
) (
  // The FIFO clears its handshake flags asynchronously while this module
  // resets synchronously, so both resets feed both kinds of flop.
  /* verilator lint_off SYNCASYNCNET */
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
  /* verilator lint_on SYNCASYNCNET */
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

  logic trained, sweeping;
  logic code_error, disparity_error, comma, comma_in_place;
  logic entry_valid;
  logic [LANE_ENTRY_BITS-1:0] entry;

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
    .entry_valid     (entry_valid),
    .entry           (entry)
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
  logic       fifo_wr_ready;
  logic [LANE_FIFO_DEPTH_LOG2:0] fifo_rd_level_unused, fifo_wr_level_unused;

  async_fifo #(.WIDTH(LANE_ENTRY_BITS), .DEPTH_LOG2(LANE_FIFO_DEPTH_LOG2)) fifo (
    .wr_clk   (sclk),
    .wr_rst   (rst_sclk),
    .wr_valid (entry_valid),
    .wr_data  (entry),
    .wr_ready (fifo_wr_ready),
    .wr_count (fifo_wr_level_unused),
    .rd_clk   (clk_exp),
    .rd_rst   (rst_exp),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_ready (fifo_rd_ready),
    .rd_count (fifo_rd_level_unused)
  );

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
    entry_valid && !fifo_wr_ready,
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

  // Status into clk_exp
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
