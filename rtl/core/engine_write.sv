// Write side of one engine's hit buffer, in clk_exp. Each window fills pages
// of 64 hits taken from a free list, hit k of a window going to bank k[0] so
// that the two hits of a beat pair always land in different banks. Page
// grants, opens and closes go to clk_eng as one event word per cycle, and
// page and window releases come back from it. The window's state is read in
// one cycle and updated in the next, with the update forwarded.

`default_nettype none

module engine_write (
  input  wire logic              clk_exp,
  input  wire logic              rst_exp,
  input  wire logic              flush_active,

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
  // drift times are kept modulo 256, so only the low T0 bits matter
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire logic [17:0]       evt_t0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire logic              evt_shared,
  input  wire logic              evt_collect_limit,

  // hit buffer banks
  output logic [1:0]             bank_we,
  output logic [1:0][9:0]        bank_addr,
  output logic [1:0][71:0]       bank_data,

  // event words to clk_eng
  output logic                   event_valid,
  output logic [27:0]            event_data,
  input  wire logic              event_ready,
  input  wire logic [5:0]        event_count,
  output logic                   event_room,

  // releases from clk_eng: {free window, window, free its pages}
  input  wire logic              release_in_valid,
  input  wire logic [4:0]        release_in_data,
  output logic                   release_in_ready,
  output logic                   release_valid,
  output logic [2:0]             release_window,

  output logic [5:0]             free_pages
);

  // the same net also resets the event FIFO's write side
  /* verilator lint_off SYNCASYNCNET */
  logic clear;
  /* verilator lint_on SYNCASYNCNET */
  assign clear = rst_exp | flush_active;

  // Window state in LUT RAM, read in stage 1 and written in stage 2. The
  // close reads the hit count and PAGE_FULL from a copy of its own.
  typedef struct packed {
    logic [7:0]  t0;
    logic [11:0] count;
    logic [4:0]  page;
    logic        full;
  } window_state_t;

  window_state_t    state_ram [8];
  logic [12:0]      close_ram [8];
  window_state_t    state_read, state_write;
  logic [2:0]       state_address;
  logic             state_we;

  // Stage 1 registers
  logic              s_valid, s_open, s_close;
  logic [2:0]        s_window, s_evt_window;
  logic [1:0]        s_beats;
  logic [1:0][13:0]  s_id;
  logic [1:0][7:0]   s_time;
  logic [1:0][23:0]  s_x, s_y;
  logic [1:0][1:0]   s_stereo;
  logic [6:0]        s_tag;
  logic [7:0]        s_t0;
  logic              s_shared, s_collect_limit;
  logic [11:0]       s_count;
  logic              s_low0, s_low63;   // s_count[5:0] is 0, 63
  logic [4:0]        s_page;
  logic              s_full;
  logic [7:0]        s_window_t0;

  // Stage 2 results, forwarded to stage 1
  logic [11:0] count_next;
  logic        low0_next, low63_next;
  logic [4:0]  page_next;
  logic        full_next;

  assign state_read = state_ram[cmd_window];

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      s_valid <= 1'b0;
      s_open  <= 1'b0;
      s_close <= 1'b0;
    end else begin
      s_valid <= cmd_valid;
      s_open  <= open_valid;
      s_close <= close_valid;
    end
    s_window        <= cmd_window;
    s_evt_window    <= evt_window;
    s_beats         <= cmd_beats;
    s_id            <= cmd_id;
    s_time          <= {cmd_time[1][7:0], cmd_time[0][7:0]};
    s_x             <= cmd_x;
    s_y             <= cmd_y;
    s_stereo        <= cmd_stereo;
    s_tag           <= evt_tag;
    s_t0            <= evt_t0[7:0];
    s_shared        <= evt_shared;
    s_collect_limit <= evt_collect_limit;

    s_count     <= state_read.count;
    s_low0      <= state_read.count[5:0] == 6'd0;
    s_low63     <= state_read.count[5:0] == 6'd63;
    s_page      <= state_read.page;
    s_full      <= state_read.full;
    s_window_t0 <= state_read.t0;
    if (s_valid && s_window == cmd_window) begin
      s_count <= count_next;
      s_low0  <= low0_next;
      s_low63 <= low63_next;
      s_page  <= page_next;
      s_full  <= full_next;
    end
    if (s_open && s_evt_window == cmd_window) begin
      s_count     <= '0;
      s_low0      <= 1'b1;
      s_low63     <= 1'b0;
      s_full      <= 1'b0;
      s_window_t0 <= s_t0;
    end
  end

  // Free pages, with two spares kept ready so that a grant never waits for
  // the priority encoder. The lowest free page is found a cycle ahead, and a
  // refill waits a cycle for the next one.
  logic [31:0]     free_mask;
  logic [1:0][4:0] spare;
  logic [1:0]      spare_count;
  logic            take;
  logic [4:0]      lowest_free;
  logic            refill;
  logic [5:0]      free_count;

  logic [3:0][2:0] byte_first;
  logic [3:0]      byte_any;
  logic [4:0]      lowest_index;
  logic            lowest_valid;

  function automatic logic [2:0] first_of_byte(input logic [7:0] bits);
    casez (bits)
      8'b???????1: return 3'd0;
      8'b??????10: return 3'd1;
      8'b?????100: return 3'd2;
      8'b????1000: return 3'd3;
      8'b???10000: return 3'd4;
      8'b??100000: return 3'd5;
      8'b?1000000: return 3'd6;
      default:     return 3'd7;
    endcase
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_any[b]   = free_mask[8*b +: 8] != '0;
      byte_first[b] = first_of_byte(free_mask[8*b +: 8]);
    end
    casez (byte_any)
      4'b???1: lowest_index = {2'd0, byte_first[0]};
      4'b??10: lowest_index = {2'd1, byte_first[1]};
      4'b?100: lowest_index = {2'd2, byte_first[2]};
      default: lowest_index = {2'd3, byte_first[3]};
    endcase
    refill = spare_count != 2'd2 && lowest_valid;
  end

  // The pages of a released window are found by a scan of the owner table,
  // one page a cycle, and the release FIFO waits meanwhile. A page is in use
  // when it is neither free nor a spare.
  logic [2:0] owner_ram [32];
  logic       scanning, scan_match, scan_free;
  logic [4:0] scan_page, scan_free_page;
  logic [2:0] scan_window;

  assign release_in_ready = !scanning;
  assign scan_match = scanning && !free_mask[scan_page] && owner_ram[scan_page] == scan_window
                      && !(spare_count != 2'd0 && spare[0] == scan_page)
                      && !(spare_count == 2'd2 && spare[1] == scan_page);

  always_ff @(posedge clk_exp) begin
    if (take)
      owner_ram[spare[0]] <= s_window;
    if (clear)
      scanning <= 1'b0;
    else if (!scanning)
      scanning <= release_in_valid && release_in_data[0];
    else if (scan_page == 5'd31)
      scanning <= 1'b0;
    if (!scanning) begin
      scan_page   <= '0;
      scan_window <= release_in_data[3:1];
    end else
      scan_page <= scan_page + 5'd1;
    // a page found is freed in the next cycle
    scan_free      <= !clear && scan_match;
    scan_free_page <= scan_page;
  end

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      free_mask    <= '1;
      free_count   <= 6'd32;
      spare_count  <= '0;
      lowest_valid <= 1'b0;
    end else begin
      free_mask <= (refill ? free_mask & ~(32'd1 << lowest_free) : free_mask)
                   | (scan_free ? 32'd1 << scan_free_page : '0);
      free_count   <= free_count + 6'(scan_free) - 6'(take);
      lowest_valid <= free_mask != '0 && !refill;
      lowest_free  <= lowest_index;
      case ({refill, take})
        2'b10: begin
          spare[spare_count[0]] <= lowest_free;
          spare_count           <= spare_count + 2'd1;
        end
        2'b01: begin
          spare[0]    <= spare[1];
          spare_count <= spare_count - 2'd1;
        end
        // a grant and a refill together only happen with one spare left
        2'b11: spare[0] <= lowest_free;
        default: ;
      endcase
    end
  end

  // free pages, spares included
  always_ff @(posedge clk_exp)
    free_pages <= free_count;

  always_ff @(posedge clk_exp) begin
    if (clear)
      release_valid <= 1'b0;
    else
      release_valid <= release_in_valid && release_in_ready && release_in_data[4];
    release_window <= release_in_data[3:1];
  end

  // Stage 2: hit k of a window lives in page k/64 of its list, at bank k[0]
  // and bank address {page, k[5:1]}
  logic       first_needs, second_needs, need_page, have_page, both;
  logic [1:0] write;

  always_comb begin
    both         = s_beats == 2'b11;
    first_needs  = s_low0;
    second_needs = both && s_low63;
    need_page    = s_valid && !s_full && (first_needs || second_needs);
    have_page    = spare_count != 2'd0;
    take         = need_page && have_page;

    write = '0;
    if (s_valid && !s_full) begin
      write[0] = !first_needs || have_page;
      write[1] = both && (!(first_needs || second_needs) || have_page);
    end

    count_next = s_count + 12'(write[0]) + 12'(write[1]);
    // write[1] implies write[0]
    low0_next  = !write[0] ? s_low0  : !write[1] ? s_count[5:0] == 6'd63 : s_count[5:0] == 6'd62;
    low63_next = !write[0] ? s_low63 : !write[1] ? s_count[5:0] == 6'd62 : s_count[5:0] == 6'd61;
    page_next  = take ? spare[0] : s_page;
    full_next  = s_full || (s_valid && need_page && !have_page);
  end

  // Beats in window order, placed on the banks by the parity of their
  // position, and written straight from this stage
  logic [1:0][71:0] entry;
  logic [1:0][7:0]  drift;
  logic             lone_beat;

  assign lone_beat = s_beats == 2'b10;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      drift[i] = s_time[i] - s_window_t0;
      entry[i] = {s_id[i], drift[i], s_x[i], s_y[i], s_stereo[i]};
    end
    for (int b = 0; b < 2; b++) begin
      // the hit at an even position goes to bank 0
      logic first_here;
      first_here   = s_count[0] == 1'(b);
      bank_we[b]   = !clear && (first_here ? write[0] : write[1]);
      bank_addr[b] = first_here ? {first_needs ? spare[0] : s_page, s_count[5:1]}
                                : {(first_needs || second_needs) ? spare[0] : s_page,
                                   5'((s_count[5:0] + 6'd1) >> 1)};
      bank_data[b] = (first_here ? lone_beat : !lone_beat) ? entry[1] : entry[0];
    end
  end

  // An open and a write never come in the same cycle
  always_comb begin
    state_we      = s_valid || s_open;
    state_address = s_open ? s_evt_window : s_window;
    state_write   = s_open ? '{t0: s_t0, count: '0, page: s_page, full: 1'b0}
                           : '{t0: s_window_t0, count: count_next, page: page_next, full: full_next};
  end

  always_ff @(posedge clk_exp) begin
    if (state_we) begin
      state_ram[state_address] <= state_write;
      close_ram[state_address] <= {state_write.count, state_write.full};
    end
  end

  // Event word: {page valid, page window, page, event valid, close, window,
  // payload}. An open carries {tag, shared}, a close {count, page full,
  // collect limit}. Opens and closes are sent a cycle after their hits, from
  // the updated window state, and the control side takes the window event
  // of a word before its page grant.
  logic        e_open, e_close, e_shared, e_collect_limit;
  logic [2:0]  e_window;
  logic [6:0]  e_tag;

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      e_open  <= 1'b0;
      e_close <= 1'b0;
    end else begin
      e_open  <= s_open;
      e_close <= s_close;
    end
    e_window        <= s_evt_window;
    e_tag           <= s_tag;
    e_shared        <= s_shared;
    e_collect_limit <= s_collect_limit;
  end

  always_ff @(posedge clk_exp) begin
    if (clear)
      event_valid <= 1'b0;
    else
      event_valid <= take | e_open | e_close;
    event_data[27]    <= take;
    event_data[26:24] <= s_window;
    event_data[23:19] <= spare[0];
    event_data[18]    <= e_open | e_close;
    event_data[17]    <= e_close;
    event_data[16:14] <= e_window;
    event_data[13:0]  <= e_close ? {close_ram[e_window], e_collect_limit}
                                 : {6'b0, e_tag, e_shared};
  end

  // Room for every event the dispatcher can still send
  always_ff @(posedge clk_exp) begin
    if (clear)
      event_room <= 1'b0;
    else
      event_room <= event_ready && event_count <= 6'd16;
  end

endmodule

`default_nettype wire
