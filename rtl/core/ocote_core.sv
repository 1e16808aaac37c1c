// Core of the trigger: the dispatcher, the engines, a round-robin merge of
// their result messages onto the record bus, and the engine and drift table
// registers.

`default_nettype none

module ocote_core #(
  parameter string VARIANT          = "A",
  parameter int    N_ENGINES        = (VARIANT == "B") ? 7 : 5,
  parameter bit    PHIZ_ENABLE      = (VARIANT == "B") ? 1'b0 : 1'b1,
  parameter string DRIFT_TABLE_FILE = ""
) (
  input  wire logic              clk_exp,
  input  wire logic              rst_exp,
  input  wire logic              clk_eng,
  input  wire logic              rst_eng,

  // window bus, clk_exp
  input  wire logic [1:0]        wb_hit_valid,
  input  wire logic [1:0][13:0]  wb_hit_id,
  input  wire logic [1:0][17:0]  wb_hit_time,
  input  wire logic [1:0][23:0]  wb_hit_x,
  input  wire logic [1:0][23:0]  wb_hit_y,
  input  wire logic [1:0][1:0]   wb_hit_stereo,
  input  wire logic [1:0][31:0]  wb_hit_mask,
  input  wire logic              wb_evt_valid,
  input  wire logic              wb_evt_kind,
  input  wire logic [4:0]        wb_evt_slot,
  input  wire logic [6:0]        wb_evt_tag,
  input  wire logic [17:0]       wb_evt_t0,
  input  wire logic [3:0]        wb_evt_flags,
  output logic                   wb_hold,

  // record bus and aborts, clk_eng
  output logic                   rb_valid,
  input  wire logic              rb_ready,
  output logic [31:0]            rb_data,
  output logic                   rb_last,
  input  wire logic              ab_valid,
  input  wire logic [6:0]        ab_tag,
  output logic                   ab_ready,

  // flush
  input  wire logic              flush_active,
  input  wire logic              core_flush,
  output logic                   core_idle,

  output logic [2:0]             track_words,

  // engine registers, clk_eng
  input  wire logic              csr_valid,
  input  wire logic              csr_write,
  input  wire logic [15:0]       csr_addr,
  // every engine register is read-only
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire logic [31:0]       csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   csr_ready,
  output logic [31:0]            csr_rdata,
  output logic                   csr_error,

  // drift table, clk_eng
  input  wire logic              drift_csr_valid,
  input  wire logic              drift_csr_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire logic [15:0]       drift_csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire logic [31:0]       drift_csr_wdata,
  output logic                   drift_csr_ready,
  output logic [31:0]            drift_csr_rdata,
  output logic                   drift_csr_error
);

  localparam int TRACK_WORDS = (VARIANT == "B") ? 3 : 4;

  assign track_words = 3'(TRACK_WORDS);

  // Dispatcher
  logic [N_ENGINES-1:0]         cmd_valid;
  logic [N_ENGINES-1:0][2:0]    cmd_window;
  logic [N_ENGINES-1:0][1:0]    cmd_beats;
  logic [1:0][13:0]             cmd_id;
  logic [1:0][17:0]             cmd_time;
  logic [1:0][23:0]             cmd_x, cmd_y;
  logic [1:0][1:0]              cmd_stereo;
  logic                         evt_valid, evt_close, evt_shared, evt_collect_limit;
  logic [2:0]                   evt_engine, evt_window;
  logic [6:0]                   evt_tag;
  logic [17:0]                  evt_t0;
  logic [N_ENGINES-1:0][5:0]    free_pages;
  logic [N_ENGINES-1:0]         release_valid, event_room;
  logic [N_ENGINES-1:0][2:0]    release_window;

  dispatch #(.N_ENGINES(N_ENGINES)) dispatcher (
    .clk_exp, .rst_exp, .flush_active,
    .wb_hit_valid, .wb_hit_id, .wb_hit_time, .wb_hit_x, .wb_hit_y, .wb_hit_stereo,
    .wb_hit_mask, .wb_evt_valid, .wb_evt_kind, .wb_evt_slot, .wb_evt_tag, .wb_evt_t0,
    .wb_evt_flags, .wb_hold,
    .cmd_valid, .cmd_window, .cmd_beats, .cmd_id, .cmd_time, .cmd_x, .cmd_y, .cmd_stereo,
    .evt_valid, .evt_close, .evt_engine, .evt_window, .evt_tag, .evt_t0, .evt_shared,
    .evt_collect_limit,
    .free_pages, .release_valid, .release_window, .event_room
  );

  // Aborts go to every engine a cycle after they are taken. The outputs of
  // the ports are gated with the reset, which is asserted asynchronously.
  logic                  abort_valid, ab_ready_q, rb_valid_q;
  logic [6:0]            abort_tag;
  logic [N_ENGINES-1:0]  abort_room;

  assign ab_ready = ab_ready_q && !rst_eng;
  assign rb_valid = rb_valid_q && !rst_eng;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      ab_ready_q  <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      ab_ready_q  <= &abort_room && !core_flush && !(ab_valid && ab_ready);
      abort_valid <= ab_valid && ab_ready;
    end
    abort_tag <= ab_tag;
  end

  // Drift table writes go to every fitter
  logic        drift_we;
  logic [7:0]  drift_addr;
  logic [31:0] drift_wdata;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      drift_we        <= 1'b0;
      drift_csr_ready <= 1'b0;
    end else begin
      drift_we        <= drift_csr_valid && drift_csr_write && drift_csr_addr[15:10] == '0;
      drift_csr_ready <= drift_csr_valid;
    end
    drift_addr      <= drift_csr_addr[9:2];
    drift_wdata     <= drift_csr_wdata;
    drift_csr_rdata <= '0;
    drift_csr_error <= !drift_csr_write || drift_csr_addr[15:10] != '0;
  end

  // Engines
  logic [N_ENGINES-1:0]             msg_valid, msg_ready, msg_last, idle;
  logic [N_ENGINES-1:0][31:0]       msg_data;
  logic [N_ENGINES-1:0][5:0][31:0]  counters;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    engine #(
      .TRACK_WORDS(TRACK_WORDS), .PHIZ_ENABLE(PHIZ_ENABLE), .DRIFT_TABLE_FILE(DRIFT_TABLE_FILE)
    ) unit (
      .clk_exp, .rst_exp, .flush_active, .clk_eng, .rst_eng, .core_flush,
      .cmd_valid(cmd_valid[e]), .cmd_window(cmd_window[e]), .cmd_beats(cmd_beats[e]),
      .cmd_id, .cmd_time, .cmd_x, .cmd_y, .cmd_stereo,
      .open_valid(evt_valid && !evt_close && evt_engine == 3'(e)),
      .close_valid(evt_valid && evt_close && evt_engine == 3'(e)),
      .evt_window, .evt_tag, .evt_t0, .evt_shared, .evt_collect_limit,
      .free_pages(free_pages[e]), .release_valid(release_valid[e]),
      .release_window(release_window[e]), .event_room(event_room[e]),
      .msg_valid(msg_valid[e]), .msg_ready(msg_ready[e]), .msg_data(msg_data[e]),
      .msg_last(msg_last[e]),
      .abort_valid, .abort_tag, .abort_room(abort_room[e]),
      .drift_we, .drift_addr, .drift_wdata,
      .idle(idle[e]), .counters(counters[e])
    );
  end

  always_ff @(posedge clk_eng)
    core_idle <= &idle;

  // Record bus: one message at a time, engines in turn
  logic [2:0] last_grant, lock_engine, pick;
  logic       locked, pick_any, take;

  // Engines in turn from the one after the last grant
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*N_ENGINES-1:0] doubled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [N_ENGINES-1:0]   rotated;
  logic [2:0]             offset;

  always_comb begin
    doubled = {msg_valid, msg_valid} >> (int'(last_grant) + 1);
    rotated = doubled[N_ENGINES-1:0];
    offset  = '0;
    for (int i = N_ENGINES - 1; i >= 0; i--)
      if (rotated[i])
        offset = 3'(i);
    pick     = locked ? lock_engine
                      : 3'((int'(last_grant) + 1 + int'(offset)) % N_ENGINES);
    pick_any = locked || rotated != '0;
    take     = pick_any && msg_valid[pick] && (!rb_valid_q || rb_ready);
    for (int e = 0; e < N_ENGINES; e++)
      msg_ready[e] = take && pick == 3'(e);
  end

  // A core flush cuts a message in progress
  always_ff @(posedge clk_eng) begin
    if (rst_eng || core_flush) begin
      rb_valid_q  <= 1'b0;
      locked      <= 1'b0;
      last_grant  <= 3'(N_ENGINES - 1);
      lock_engine <= '0;
    end else begin
      if (take) begin
        rb_valid_q  <= 1'b1;
        locked      <= !msg_last[pick];
        lock_engine <= pick;
        if (msg_last[pick])
          last_grant <= pick;
      end else if (rb_ready)
        rb_valid_q <= 1'b0;
    end
    if (take) begin
      rb_data <= msg_data[pick];
      rb_last <= msg_last[pick];
    end
  end

  // Engine registers
  logic [2:0] csr_engine;
  logic [9:0] csr_index;

  assign csr_engine = csr_addr[14:12];
  assign csr_index  = csr_addr[11:2];

  always_ff @(posedge clk_eng) begin
    if (rst_eng)
      csr_ready <= 1'b0;
    else
      csr_ready <= csr_valid;
    csr_error <= csr_write || csr_addr[15] || int'(csr_engine) >= N_ENGINES
                 || csr_index > 10'd5 || csr_addr[1:0] != '0;
    csr_rdata <= '0;
    if (!csr_addr[15] && int'(csr_engine) < N_ENGINES && csr_index <= 10'd5)
      csr_rdata <= counters[csr_engine][csr_index[2:0]];
  end

endmodule

`default_nettype wire
