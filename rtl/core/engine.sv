// One engine: the write side in clk_exp, the hit buffer between the clocks,
// and in clk_eng the window control, the two maps, the finder, the candidate
// stream, both fitters and the result side.

`default_nettype none

module engine
  import ocote_pkg::*;
#(
  parameter int    TRACK_WORDS      = 4,
  parameter bit    PHIZ_ENABLE      = 1'b1,
  parameter string DRIFT_TABLE_FILE = ""
) (
  input  wire logic              clk_exp,
  input  wire logic              rst_exp,
  input  wire logic              flush_active,
  input  wire logic              clk_eng,
  // Resets are released synchronously, so the FIFOs may take them as
  // asynchronous resets while the rest of the engine samples them
  /* verilator lint_off SYNCASYNCNET */
  input  wire logic              rst_eng,
  /* verilator lint_on SYNCASYNCNET */
  input  wire logic              core_flush,

  // write side, from the dispatcher
  input  wire logic              cmd_valid,
  input  wire logic [2:0]        cmd_window,
  input  wire logic [1:0]        cmd_beats,
  input  wire logic [1:0][13:0]  cmd_id,
  input  wire logic [1:0][17:0]  cmd_time,
  input  wire logic [1:0][23:0]  cmd_x,
  input  wire logic [1:0][23:0]  cmd_y,
  input  wire logic [1:0][1:0]   cmd_stereo,
  input  wire logic              open_valid,
  input  wire logic              close_valid,
  input  wire logic [2:0]        evt_window,
  input  wire logic [6:0]        evt_tag,
  input  wire logic [17:0]       evt_t0,
  input  wire logic              evt_shared,
  input  wire logic              evt_collect_limit,
  output logic [5:0]             free_pages,
  output logic                   release_valid,
  output logic [2:0]             release_window,
  output logic                   event_room,

  // result messages and aborts
  output logic                   msg_valid,
  input  wire logic              msg_ready,
  output logic [31:0]            msg_data,
  output logic                   msg_last,
  input  wire logic              abort_valid,
  input  wire logic [6:0]        abort_tag,
  output logic                   abort_room,

  input  wire logic              drift_we,
  input  wire logic [7:0]        drift_addr,
  input  wire logic [31:0]       drift_wdata,

  output logic                   idle,
  output logic [5:0][31:0]       counters
);

  // Write side
  logic [1:0]       bank_we;
  logic [1:0][9:0]  bank_waddr;
  logic [1:0][71:0] bank_wdata;
  logic             event_wr_valid, event_wr_ready;
  logic [27:0]      event_wr_data;
  logic [5:0]       event_wr_count;
  logic             release_rd_valid, release_rd_ready;
  logic [4:0]       release_rd_data;

  engine_write write_side (
    .clk_exp, .rst_exp, .flush_active,
    .cmd_valid, .cmd_window, .cmd_beats, .cmd_id, .cmd_time, .cmd_x, .cmd_y, .cmd_stereo,
    .open_valid, .close_valid, .evt_window, .evt_tag, .evt_t0, .evt_shared, .evt_collect_limit,
    .bank_we, .bank_addr(bank_waddr), .bank_data(bank_wdata),
    .event_valid(event_wr_valid), .event_data(event_wr_data), .event_ready(event_wr_ready),
    .event_count(event_wr_count), .event_room,
    .release_in_valid(release_rd_valid), .release_in_data(release_rd_data),
    .release_in_ready(release_rd_ready),
    .release_valid, .release_window,
    .free_pages
  );

  // Crossings: window events to clk_eng, releases back to clk_exp
  // FIFO fill levels that nothing here needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  event_rd_count;
  logic [4:0]  release_wr_count, release_rd_count;
  logic [15:0] find_reads;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        event_rd_valid, event_rd_ready;
  logic [27:0] event_rd_data;
  logic        release_wr_valid, release_wr_ready;
  logic [4:0]  release_wr_data;

  // The exp side also empties the event FIFO while a flush lasts, and the eng
  // side the release FIFO. The FIFO takes these as asynchronous resets.
  /* verilator lint_off SYNCASYNCNET */
  logic event_fifo_reset, release_fifo_reset;
  /* verilator lint_on SYNCASYNCNET */

  assign event_fifo_reset   = rst_exp | flush_active;
  assign release_fifo_reset = rst_eng | core_flush;

  async_fifo #(.WIDTH(28), .DEPTH_LOG2(5)) window_events (
    .wr_clk(clk_exp), .wr_rst(event_fifo_reset), .wr_valid(event_wr_valid),
    .wr_data(event_wr_data), .wr_ready(event_wr_ready), .wr_count(event_wr_count),
    .rd_clk(clk_eng), .rd_rst(rst_eng), .rd_valid(event_rd_valid),
    .rd_data(event_rd_data), .rd_ready(event_rd_ready), .rd_count(event_rd_count)
  );

  async_fifo #(.WIDTH(5), .DEPTH_LOG2(4)) page_releases (
    .wr_clk(clk_eng), .wr_rst(release_fifo_reset), .wr_valid(release_wr_valid),
    .wr_data(release_wr_data), .wr_ready(release_wr_ready), .wr_count(release_wr_count),
    .rd_clk(clk_exp), .rd_rst(rst_exp), .rd_valid(release_rd_valid),
    .rd_data(release_rd_data), .rd_ready(release_rd_ready), .rd_count(release_rd_count)
  );

  // The finder, stream, fitters and result side restart on a core flush
  logic flush_q, rst_back;

  always_ff @(posedge clk_eng)
    flush_q <= core_flush;

  assign rst_back = rst_eng | flush_q;

  // Hit buffer, the stream first on each bank
  logic             stream_read;
  logic [10:0]      stream_hit;
  logic             stream_bank_q;
  logic             build_read, build_bank, build_grant;
  logic [9:0]       build_addr;
  logic [1:0]       rd_enable;
  logic [1:0][9:0]  rd_addr;
  logic [1:0][71:0] rd_data;

  assign build_grant = !(stream_read && stream_hit[0] == build_bank);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rd_enable[b] = (stream_read && stream_hit[0] == 1'(b)) || (build_read && build_bank == 1'(b));
      rd_addr[b]   = (stream_read && stream_hit[0] == 1'(b)) ? stream_hit[10:1] : build_addr;
    end
  end

  always_ff @(posedge clk_eng)
    stream_bank_q <= stream_hit[0];

  hit_buffer hits (
    .clk_exp, .wr_enable(bank_we), .wr_addr(bank_waddr), .wr_data(bank_wdata),
    .clk_eng, .rd_enable, .rd_addr, .rd_data
  );

  // Control and maps
  logic        mark_valid, mark_map;
  logic [10:0] mark_hit;
  logic [13:0] mark_id;
  logic [1:0]  clear_start, clear_busy;
  logic        map_read_valid, map_read_map;
  logic [7:0]  map_read_row;
  logic [71:0] map_read_data;
  logic        link_valid;
  logic [10:0] link_hit;
  logic [17:0] link_data;

  logic        find_start, find_map, find_stop, find_ready, find_search_done, find_done;
  logic        find_search_map;
  logic        find_track_limit;
  logic [4:0]  find_tracks;
  logic        stream_info;
  logic [4:0]  stream_axial, stream_stereo;

  logic        result_window;
  logic [2:0]  result_id, current_window;
  logic [6:0]  result_tag;
  logic [4:0]  result_tracks, result_status;
  logic        answered, answered_abort, completed, window_clear;
  logic [2:0]  answered_window, completed_window, window_clear_id;
  logic        abort_match;
  logic [2:0]  abort_window;
  logic [6:0]  abort_match_tag;

  engine_control control (
    .clk_eng, .rst_eng, .core_flush,
    .event_valid(event_rd_valid), .event_data(event_rd_data), .event_ready(event_rd_ready),
    .release_valid(release_wr_valid), .release_data(release_wr_data),
    .release_ready(release_wr_ready),
    .build_read, .build_bank, .build_addr, .build_grant, .hit_data(rd_data),
    .mark_valid, .mark_map, .mark_hit, .mark_id, .clear_start, .clear_busy,
    .find_start, .find_map, .find_stop, .find_ready, .find_search_done, .find_search_map,
    .find_done, .find_tracks,
    .find_track_limit,
    .stream_info,
    .result_window, .result_id, .result_tag, .result_tracks, .result_status, .current_window,
    .answered, .answered_abort, .answered_window, .completed, .completed_window,
    .window_clear, .window_clear_id,
    .abort_valid, .abort_tag, .abort_match, .abort_window, .abort_match_tag,
    .idle, .counters
  );

  occupancy_map maps (
    .clk_eng, .rst_eng,
    .mark_valid, .mark_map, .mark_hit, .mark_id,
    .clear_start, .clear_busy,
    .read_valid(map_read_valid), .read_map(map_read_map), .read_row(map_read_row),
    .read_data(map_read_data),
    .link_valid, .link_hit, .link_data
  );

  // Finder and candidate stream
  logic        ref_valid, ref_ready, ref_last;
  logic [10:0] ref_hit;
  logic [4:0]  ref_axial, ref_stereo;

  finder find (
    .clk_eng, .rst_eng(rst_back),
    .start(find_start), .start_map(find_map), .ready(find_ready), .stop_seeds(find_stop),
    .search_done(find_search_done), .search_done_map(find_search_map),
    .done(find_done), .done_tracks(find_tracks), .done_track_limit(find_track_limit),
    .read_valid(map_read_valid), .read_map(map_read_map), .read_row(map_read_row),
    .read_data(map_read_data),
    .link_valid, .link_hit, .link_data,
    .claim_clear(mark_valid), .claim_clear_hit(mark_hit),
    .ref_valid, .ref_ready, .ref_last, .ref_hit, .ref_axial, .ref_stereo,
    .stat_reads(find_reads)
  );

  logic        cand_valid, cand_ready, cand_last;
  logic [23:0] cand_x, cand_y;
  logic [7:0]  cand_drift;
  logic [1:0]  cand_stereo;
  logic        phiz_cand_ready;
  // the phi-z words go nowhere without the phi-z fitter
  /* verilator lint_off UNUSEDSIGNAL */
  logic        phiz_cand_valid, phiz_cand_last;
  logic [23:0] phiz_cand_x, phiz_cand_y;
  logic [7:0]  phiz_cand_drift;
  logic [1:0]  phiz_cand_stereo;
  /* verilator lint_on UNUSEDSIGNAL */

  engine_stream #(.PHIZ_ENABLE(PHIZ_ENABLE)) stream (
    .clk_eng, .rst_eng(rst_back),
    .ref_valid, .ref_ready, .ref_last, .ref_hit, .ref_axial, .ref_stereo,
    .hit_read(stream_read), .hit_number(stream_hit), .hit_data(rd_data[stream_bank_q]),
    .cand_valid, .cand_ready, .cand_last, .cand_x, .cand_y, .cand_drift, .cand_stereo,
    .phiz_valid(phiz_cand_valid), .phiz_ready(phiz_cand_ready), .phiz_last(phiz_cand_last),
    .phiz_x(phiz_cand_x), .phiz_y(phiz_cand_y), .phiz_drift(phiz_cand_drift),
    .phiz_stereo(phiz_cand_stereo),
    .info_valid(stream_info), .info_axial(stream_axial), .info_stereo(stream_stereo)
  );

  // Fitters. The circle fitter takes the stream, and the phi-z fitter the
  // same words from the stream's queue for it.
  logic                      circle_cand_ready;
  logic                      circle_valid, circle_ready;
  logic [23:0]               circle_a, circle_b;
  logic [15:0]               circle_pt;
  // the record takes the finder's axial count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                circle_axial;
  /* verilator lint_on UNUSEDSIGNAL */
  // without the phi-z fitter only FIT_FAIL is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                circle_flags;
  logic [CIRCLE_EXTRA_W-1:0] circle_extra;
  /* verilator lint_on UNUSEDSIGNAL */

  logic cand_room, counts_full;

  assign cand_room  = !(cand_last && counts_full);
  assign cand_ready = circle_cand_ready && cand_room;

  circle_fit #(.DRIFT_TABLE_FILE(DRIFT_TABLE_FILE)) circle (
    .clk_eng, .rst_eng(rst_back),
    .cand_valid(cand_valid && cand_room), .cand_ready(circle_cand_ready),
    .cand_last, .cand_x, .cand_y, .cand_drift, .cand_stereo,
    .res_valid(circle_valid), .res_ready(circle_ready),
    .res_a(circle_a), .res_b(circle_b), .res_pt(circle_pt), .res_flags(circle_flags),
    .res_axial_hits(circle_axial), .res_extra(circle_extra),
    .drift_we, .drift_addr, .drift_wdata
  );

  logic        track_valid, track_ready;
  logic [23:0] track_a, track_b;
  logic [15:0] track_pt, track_k, track_phi0;
  logic [7:0]  track_flags;
  logic [3:0]  track_axial, track_stereo;
  logic        fit_fail, phiz_fail, fit_ok;
  logic [15:0] phiz_k, phiz_phi0;

  // The record's hit counts are the finder's, saturated at 15, and wait
  // here in candidate order. A candidate's last hit waits for room.
  logic [15:0][7:0] counts;
  logic [4:0]       counts_fill;

  assign counts_full = counts_fill == 5'd16;

  always_ff @(posedge clk_eng) begin
    if (rst_back)
      counts_fill <= '0;
    else
      counts_fill <= counts_fill + 5'(stream_info) - 5'(track_valid && track_ready);
    if (track_valid && track_ready)
      for (int i = 0; i < 15; i++)
        counts[i] <= counts[i+1];
    if (stream_info)
      counts[4'(counts_fill - 5'(track_valid && track_ready))]
        <= {stream_axial > 5'd15 ? 4'd15 : stream_axial[3:0],
            stream_stereo > 5'd15 ? 4'd15 : stream_stereo[3:0]};
  end

  if (PHIZ_ENABLE) begin : g_phiz
    // Circle results wait here for the phi-z result of the same candidate
    logic [3:0][64:0] held;
    logic [2:0]       held_count;
    logic             held_push, held_pop;
    logic             phiz_circ_ready, phiz_valid;
    // PHIZ_FAIL is the phi-z fitter's only flag here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]       phiz_flags;
    /* verilator lint_on UNUSEDSIGNAL */
    // the record takes the finder's stereo count
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]       phiz_stereo;
    /* verilator lint_on UNUSEDSIGNAL */

    assign circle_ready = phiz_circ_ready && held_count != 3'd4;
    assign held_push    = circle_valid && circle_ready;
    assign held_pop     = track_valid && track_ready;

    phiz_fit #(.DRIFT_TABLE_FILE(DRIFT_TABLE_FILE)) phiz (
      .clk_eng, .rst_eng(rst_back),
      .cand_valid(phiz_cand_valid), .cand_ready(phiz_cand_ready),
      .cand_last(phiz_cand_last), .cand_x(phiz_cand_x), .cand_y(phiz_cand_y),
      .cand_drift(phiz_cand_drift), .cand_stereo(phiz_cand_stereo),
      .circ_valid(circle_valid && held_count != 3'd4), .circ_ready(phiz_circ_ready),
      .circ_a(circle_a), .circ_b(circle_b), .circ_flags(circle_flags), .circ_extra(circle_extra),
      .res_valid(phiz_valid), .res_ready(track_ready && held_count != '0 && counts_fill != '0),
      .res_k(phiz_k), .res_phi0(phiz_phi0), .res_flags(phiz_flags),
      .res_stereo_hits(phiz_stereo),
      .drift_we, .drift_addr, .drift_wdata
    );

    always_ff @(posedge clk_eng) begin
      if (rst_back)
        held_count <= '0;
      else
        held_count <= held_count + 3'(held_push) - 3'(held_pop);
      if (held_pop)
        for (int i = 0; i < 3; i++)
          held[i] <= held[i+1];
      if (held_push)
        held[held_count - 3'(held_pop)] <= {circle_a, circle_b, circle_pt, circle_flags[0]};
    end

    assign track_valid = phiz_valid && held_count != '0 && counts_fill != '0;
    assign fit_fail    = held[0][0];
    assign phiz_fail   = phiz_flags[1];
    assign track_a     = held[0][64:41];
    assign track_b     = held[0][40:17];
    assign track_pt    = held[0][16:1];
  end else begin : g_no_phiz
    assign phiz_cand_ready = 1'b1;
    assign circle_ready    = track_ready && counts_fill != '0;
    assign track_valid     = circle_valid && counts_fill != '0;
    assign fit_fail        = circle_flags[0];
    assign phiz_fail       = 1'b0;
    assign phiz_k          = '0;
    assign phiz_phi0       = '0;
    assign track_a         = circle_a;
    assign track_b         = circle_b;
    assign track_pt        = circle_pt;
  end

  // A failed circle fit leaves every field zero and no PHIZ_FAIL; k and phi0
  // are zero unless the phi-z fit succeeded
  assign fit_ok       = !fit_fail && !phiz_fail;
  assign track_flags  = {6'b0, phiz_fail && !fit_fail, fit_fail};
  assign track_k      = fit_ok ? phiz_k : '0;
  assign track_phi0   = fit_ok ? phiz_phi0 : '0;
  assign track_axial  = counts[0][7:4];
  assign track_stereo = counts[0][3:0];

  engine_result #(.TRACK_WORDS(TRACK_WORDS)) result (
    .clk_eng, .rst_eng(rst_back),
    .window_valid(result_window), .window_id(result_id), .window_tag(result_tag),
    .window_tracks(result_tracks), .window_status(result_status), .current_window,
    .track_valid, .track_ready, .track_a, .track_b, .track_pt, .track_k, .track_phi0,
    .track_flags, .track_axial, .track_stereo,
    .abort_valid(abort_match), .abort_window, .abort_tag(abort_match_tag), .abort_room,
    .msg_valid, .msg_ready, .msg_data, .msg_last,
    .answered, .answered_abort, .answered_window, .completed, .completed_window,
    .window_clear, .window_clear_id
  );

endmodule

`default_nettype wire
