// Window control of one engine in clk_eng. Events from the write side build
// the window table and each window's page chain. Closed windows are marked
// into whichever map is free, in close order, while the finder searches the
// other map. A map is cleared as soon as the finder's seeds are done with
// it. Pages go back to clk_exp once a window's candidates have been read out
// of the buffer, and the window entry once it is answered.

`default_nettype none

module engine_control (
  input  wire logic         clk_eng,
  input  wire logic         rst_eng,
  input  wire logic         core_flush,

  // events from clk_exp: {page valid, page window, page, event valid, close,
  // window, payload}
  input  wire logic         event_valid,
  input  wire logic [27:0]  event_data,
  output logic              event_ready,

  // releases to clk_exp: {free window, window, free its pages}
  output logic              release_valid,
  output logic [4:0]        release_data,
  input  wire logic         release_ready,

  // hit buffer reads for marking, granted unless the stream takes the bank
  output logic              build_read,
  output logic              build_bank,
  output logic [9:0]        build_addr,
  input  wire logic         build_grant,
  input  wire logic [1:0][71:0] hit_data,

  output logic              mark_valid,
  output logic              mark_map,
  output logic [10:0]       mark_hit,
  output logic [13:0]       mark_id,
  output logic [1:0]        clear_start,
  input  wire logic [1:0]   clear_busy,

  output logic              find_start,
  output logic              find_map,
  output logic              find_stop,
  input  wire logic         find_ready,
  input  wire logic         find_search_done,
  input  wire logic         find_search_map,
  input  wire logic         find_done,
  input  wire logic [4:0]   find_tracks,
  input  wire logic         find_track_limit,

  input  wire logic         stream_info,

  output logic              result_window,
  output logic [2:0]        result_id,
  output logic [6:0]        result_tag,
  output logic [4:0]        result_tracks,
  output logic [4:0]        result_status,
  output logic [2:0]        current_window,
  input  wire logic         answered,
  input  wire logic         answered_abort,
  input  wire logic [2:0]   answered_window,
  input  wire logic         completed,
  input  wire logic [2:0]   completed_window,
  output logic              window_clear,
  output logic [2:0]        window_clear_id,

  input  wire logic         abort_valid,
  input  wire logic [6:0]   abort_tag,
  output logic              abort_match,
  output logic [2:0]        abort_window,
  output logic [6:0]        abort_match_tag,

  output logic              idle,
  output logic [5:0][31:0]  counters
);

  // Window table. The tags are compared all at once for aborts, the hit
  // counts and page chains are read one window at a time from LUT RAM.
  logic [7:0]        live, closed, answered_flag, pages_freed, in_backend, aborted;
  logic [7:0]        free_pages_pending;
  logic              shared_ram [8];
  logic [1:0]        close_flags_ram [8];
  logic [7:0][6:0]   tag;
  logic [11:0]       hit_count [8];
  logic [7:0]        has_page;
  logic [4:0]        first_page [8];
  logic [4:0]        last_page [8];
  logic [4:0]        next_page [32];

  // Aborts of windows still collecting, acknowledged after their close, and
  // the tags they came with
  logic              abort_now;
  logic [7:0]        ack_wait;
  logic [6:0]        ack_tag [8];

  // Close queue
  logic [2:0]        close_queue [8];
  logic [2:0]        close_write, close_read, close_head;
  logic [3:0]        close_count;
  logic              close_pop, close_push;

  // Event word fields
  logic        page_valid, window_event, close_event;
  logic [2:0]  page_window, event_window;
  logic [4:0]  page_number;

  assign event_ready  = !core_flush;
  assign page_valid   = event_valid && event_ready && event_data[27];
  assign page_window  = event_data[26:24];
  assign page_number  = event_data[23:19];
  assign window_event = event_valid && event_ready && event_data[18];
  assign close_event  = event_data[17];
  assign event_window = event_data[16:14];

  // Page chains, in LUT RAM: the page after each page of a window
  logic chain_page;
  assign chain_page = page_valid && has_page[page_window]
                      && !(window_event && !close_event && event_window == page_window);

  always_ff @(posedge clk_eng) begin
    if (chain_page)
      next_page[last_page[page_window]] <= page_number;
    if (page_valid) begin
      last_page[page_window] <= page_number;
      if (!chain_page)
        first_page[page_window] <= page_number;
    end
    if (close_push) begin
      hit_count[event_window]       <= event_data[13:2];
      close_flags_ram[event_window] <= event_data[1:0];
    end
    if (window_event && !close_event)
      shared_ram[event_window] <= event_data[0];
    if (close_push)
      close_queue[close_write] <= event_window;
  end

  assign close_push = window_event && close_event && live[event_window];
  assign close_head = close_queue[close_read];

  // Maps
  typedef enum logic [2:0] {MAP_CLEARING, MAP_FREE, MAP_BUILDING, MAP_BUILT, MAP_SEARCH} map_state_t;
  map_state_t      map_state [2];
  logic [1:0][2:0] map_window;
  logic [1:0][3:0] map_order;
  logic [3:0]      build_order;

  // Marking
  logic        building;
  logic        build_map;
  logic [11:0] build_k, build_count;
  logic [4:0]  build_page;
  logic [2:0]  build_drain;
  logic        read_bank_q;
  logic [10:0] read_hit_q;
  logic        read_valid_q;

  logic       build_map_free;
  logic       free_map;
  assign build_map_free = map_state[0] == MAP_FREE || map_state[1] == MAP_FREE;
  assign free_map       = map_state[0] == MAP_FREE ? 1'b0 : 1'b1;
  // a waiting acknowledgment leaves with its window, but not in a cycle with
  // an abort, which may need the path to the result side
  assign close_pop      = !building && close_count != '0 && build_map_free && !core_flush
                          && !(abort_valid && ack_wait[close_head]);

  assign build_read = building && build_k != build_count;
  assign build_bank = build_k[0];
  assign build_addr = {build_page, build_k[5:1]};

  // The hit buffer's output is registered before the marking uses it
  always_ff @(posedge clk_eng) begin
    if (rst_eng || core_flush) begin
      read_valid_q <= 1'b0;
      mark_valid   <= 1'b0;
    end else begin
      read_valid_q <= build_read && build_grant;
      mark_valid   <= read_valid_q;
    end
    read_bank_q <= build_bank;
    read_hit_q  <= {build_page, build_k[5:0]};
    mark_hit    <= read_hit_q;
    mark_id     <= hit_data[read_bank_q][71:58];
  end

  assign mark_map = build_map;

  // Search: the finder seeds one window at a time and retires them in order
  logic       search_pick;
  logic       search_ready;
  logic       seeding;
  logic [2:0] seed_window;
  logic       seed_map;
  logic [1:0][2:0] finder_queue;
  logic [1:0]      finder_count;

  always_comb begin
    search_ready = 1'b1;
    search_pick  = 1'b0;
    if (map_state[0] == MAP_BUILT && map_state[1] == MAP_BUILT)
      search_pick = signed'(map_order[1] - map_order[0]) < 0;
    else if (map_state[1] == MAP_BUILT)
      search_pick = 1'b1;
    else if (map_state[0] != MAP_BUILT)
      search_ready = 1'b0;
  end

  assign find_start     = search_ready && find_ready && !core_flush;
  assign find_map       = search_pick;
  assign find_stop      = seeding && aborted[seed_window];
  assign current_window = finder_queue[0];

  // Windows whose candidates are still being read from the buffer, at most
  // the eight an engine holds
  logic [7:0]      drain_queue [8];
  logic [2:0]      drain_write, drain_read;
  logic [7:0]      drain_head;
  logic [3:0]      drain_count;
  logic [4:0]      drain_streamed;
  logic            drain_done;

  assign drain_head = drain_queue[drain_read];
  assign drain_done = drain_count != '0
                      && drain_streamed + 5'(stream_info) == drain_head[4:0];

  always_ff @(posedge clk_eng) begin
    if (find_done)
      drain_queue[drain_write] <= {finder_queue[0], find_tracks};
  end

  // Aborts, matched against the window table and registered before the
  // result side sees them. A window still collecting is acknowledged only
  // after its close, when it leaves the close queue unmarked.
  logic       abort_hit, ack_pop;
  logic [2:0] abort_hit_window;

  always_comb begin
    abort_hit        = 1'b0;
    abort_now        = 1'b0;
    abort_hit_window = '0;
    for (int w = 7; w >= 0; w--)
      if (abort_valid && live[w] && !answered_flag[w] && !aborted[w] && tag[w] == abort_tag) begin
        abort_hit        = 1'b1;
        abort_now        = closed[w];
        abort_hit_window = 3'(w);
      end
  end

  assign ack_pop = close_pop && ack_wait[close_head];

  always_ff @(posedge clk_eng) begin
    if (rst_eng || core_flush)
      abort_match <= 1'b0;
    else
      abort_match <= abort_now || ack_pop;
    abort_window    <= abort_now ? abort_hit_window : close_head;
    abort_match_tag <= abort_now ? abort_tag : ack_tag[close_head];
    if (abort_hit && !abort_now)
      ack_tag[abort_hit_window] <= abort_tag;
  end

  // Releases: pages once read out, the window once answered and done
  logic [7:0] window_done;
  logic [7:0] release_any;
  logic [2:0] release_pick;

  always_comb begin
    for (int w = 0; w < 8; w++)
      window_done[w] = live[w] && closed[w] && answered_flag[w] && pages_freed[w] && !in_backend[w];
    release_any  = window_done | free_pages_pending;
    release_pick = '0;
    for (int w = 7; w >= 0; w--)
      if (release_any[w])
        release_pick = 3'(w);
  end

  assign release_valid = release_any != '0 && !core_flush;
  assign release_data  = {window_done[release_pick], release_pick, free_pages_pending[release_pick]};
  assign window_clear    = release_valid && release_ready && window_done[release_pick];
  assign window_clear_id = release_pick;

  assign idle = live == '0;

  // Per-window timing for the counters
  logic [15:0]      search_cycles;

  always_ff @(posedge clk_eng) begin
    result_window <= 1'b0;

    if (rst_eng || core_flush) begin
      live               <= '0;
      closed             <= '0;
      answered_flag      <= '0;
      pages_freed        <= '0;
      in_backend         <= '0;
      aborted            <= '0;
      has_page           <= '0;
      ack_wait           <= '0;
      free_pages_pending <= '0;
      close_count        <= '0;
      close_write        <= '0;
      close_read         <= '0;
      drain_write        <= '0;
      drain_read         <= '0;
      building           <= 1'b0;
      seeding            <= 1'b0;
      finder_count       <= '0;
      drain_count        <= '0;
      drain_streamed     <= '0;
      build_order        <= '0;
      map_state[0]       <= MAP_CLEARING;
      map_state[1]       <= MAP_CLEARING;
    end else begin

      // Events from the write side. A word's window event comes before its
      // page grant, which is then the window's first page.
      if (window_event && !close_event) begin
        live[event_window]          <= 1'b1;
        closed[event_window]        <= 1'b0;
        answered_flag[event_window] <= 1'b0;
        pages_freed[event_window]   <= 1'b0;
        in_backend[event_window]    <= 1'b0;
        aborted[event_window]       <= 1'b0;
        has_page[event_window]      <= 1'b0;
        tag[event_window]           <= event_data[7:1];
      end

      if (page_valid)
        has_page[page_window] <= 1'b1;

      if (close_push) begin
        closed[event_window]        <= 1'b1;
      end

      close_count <= close_count + 4'(close_push) - 4'(close_pop);
      close_write <= close_write + 3'(close_push);
      close_read  <= close_read + 3'(close_pop);

      // Start marking the oldest closed window, or skip it if it was aborted
      if (close_pop) begin
        if (aborted[close_head]) begin
          free_pages_pending[close_head] <= 1'b1;
        end else begin
          building     <= 1'b1;
          build_map    <= free_map;
          build_k      <= '0;
          build_count  <= hit_count[close_head];
          build_page   <= first_page[close_head];
          build_drain  <= '0;
          map_state[free_map]  <= MAP_BUILDING;
          map_window[free_map] <= close_head;
          map_order[free_map]  <= build_order;
          build_order          <= build_order + 4'd1;
        end
      end

      if (build_read && build_grant) begin
        build_k <= build_k + 12'd1;
        if (build_k[5:0] == 6'd63)
          build_page <= next_page[build_page];
      end

      // Seven cycles for the last marks to reach the map
      if (building && build_k == build_count) begin
        build_drain <= build_drain + 3'd1;
        if (build_drain == 3'd7) begin
          building             <= 1'b0;
          map_state[build_map] <= MAP_BUILT;
        end
      end

      // Search
      if (find_start) begin
        seeding                <= 1'b1;
        seed_window            <= map_window[search_pick];
        seed_map               <= search_pick;
        map_state[search_pick] <= MAP_SEARCH;
        in_backend[map_window[search_pick]] <= 1'b1;
      end
      if (find_search_done)
        map_state[find_search_map] <= MAP_CLEARING;
      if (find_search_done && find_search_map == seed_map)
        seeding <= 1'b0;

      if (find_done) begin
        finder_queue[0] <= finder_queue[1];
        result_window   <= 1'b1;
        result_id       <= finder_queue[0];
        result_tag      <= tag[finder_queue[0]];
        result_tracks   <= find_tracks;
        result_status   <= {close_flags_ram[finder_queue[0]][0], shared_ram[finder_queue[0]],
                            find_track_limit, close_flags_ram[finder_queue[0]][1], 1'b0};
      end
      finder_count <= finder_count + 2'(find_start) - 2'(find_done);
      if (find_start)
        finder_queue[finder_count - 2'(find_done)] <= map_window[search_pick];

      // Pages of a window go back once all its candidates were read out
      drain_count <= drain_count + 4'(find_done) - 4'(drain_done);
      drain_write <= drain_write + 3'(find_done);
      drain_read  <= drain_read + 3'(drain_done);
      if (drain_done) begin
        drain_streamed <= '0;
        free_pages_pending[drain_head[7:5]] <= 1'b1;
      end else if (stream_info)
        drain_streamed <= drain_streamed + 5'd1;

      for (int m = 0; m < 2; m++)
        if (map_state[m] == MAP_CLEARING && !clear_busy[m] && !clear_start[m])
          map_state[m] <= MAP_FREE;

      // Answers and completions from the result side
      if (answered)
        answered_flag[answered_window] <= 1'b1;
      if (completed)
        in_backend[completed_window] <= 1'b0;

      if (abort_match && !answered_flag[abort_window])
        aborted[abort_window] <= 1'b1;
      if (abort_hit && !abort_now) begin
        aborted[abort_hit_window]  <= 1'b1;
        ack_wait[abort_hit_window] <= 1'b1;
      end
      if (ack_pop)
        ack_wait[close_head] <= 1'b0;

      if (release_valid && release_ready) begin
        if (free_pages_pending[release_pick]) begin
          free_pages_pending[release_pick] <= 1'b0;
          pages_freed[release_pick]        <= 1'b1;
        end
        if (window_done[release_pick])
          live[release_pick] <= 1'b0;
      end
    end
  end

  // Clearing: a map restarts clearing while the flush lasts, so that no
  // mark in flight is left behind
  always_comb begin
    clear_start = '0;
    if (core_flush)
      clear_start = 2'b11;
    else if (find_search_done)
      clear_start[find_search_map] = 1'b1;
  end

  // Counters
  logic [31:0] count_results, count_aborts, count_tracks, count_full, count_busy;
  logic [15:0] last_cycles;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      search_cycles <= '0;
      count_results <= '0;
      count_aborts  <= '0;
      count_tracks  <= '0;
      count_full    <= '0;
      count_busy    <= '0;
      last_cycles   <= '0;
    end else begin
      // cycles since the last finder start, the same as the difference of
      // two cycle counts, and wrapping the same way
      search_cycles <= find_start ? 16'd1 : search_cycles + 16'd1;
      if (answered && !answered_abort)
        count_results <= count_results + 32'd1;
      if (answered && answered_abort)
        count_aborts <= count_aborts + 32'd1;
      if (find_done)
        count_tracks <= count_tracks + 32'(find_tracks);
      if (window_event && close_event && event_data[1])
        count_full <= count_full + 32'd1;
      if (find_search_done)
        last_cycles <= search_cycles;
      if (building || seeding || in_backend != '0)
        count_busy <= count_busy + 32'd1;
    end
  end

  assign counters = {count_busy, 16'd0, last_cycles, count_full, count_tracks,
                     count_aborts, count_results};

endmodule

`default_nettype wire
