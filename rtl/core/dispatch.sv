// Window bus front end of the core. Bus cycles are queued, each opened window
// is given to an engine, and every hit beat becomes a write command for the
// engines whose windows it belongs to. An engine writes one window per cycle,
// so a beat wanted by two windows of one engine (a shared window) takes extra
// cycles, and the queue raises wb_hold well before it can overflow.

`default_nettype none

module dispatch #(
  parameter int N_ENGINES = 5
) (
  input  wire logic                        clk_exp,
  input  wire logic                        rst_exp,
  input  wire logic                        flush_active,

  input  wire logic [1:0]                  wb_hit_valid,
  input  wire logic [1:0][13:0]            wb_hit_id,
  input  wire logic [1:0][17:0]            wb_hit_time,
  input  wire logic [1:0][23:0]            wb_hit_x,
  input  wire logic [1:0][23:0]            wb_hit_y,
  input  wire logic [1:0][1:0]             wb_hit_stereo,
  input  wire logic [1:0][31:0]            wb_hit_mask,
  input  wire logic                        wb_evt_valid,
  input  wire logic                        wb_evt_kind,
  input  wire logic [4:0]                  wb_evt_slot,
  input  wire logic [6:0]                  wb_evt_tag,
  input  wire logic [17:0]                 wb_evt_t0,
  // only COLLECT_LIMIT is defined among the close flags
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire logic [3:0]                  wb_evt_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             wb_hold,

  // write commands, one window per engine and cycle
  output logic [N_ENGINES-1:0]             cmd_valid,
  output logic [N_ENGINES-1:0][2:0]        cmd_window,
  output logic [N_ENGINES-1:0][1:0]        cmd_beats,
  output logic [1:0][13:0]                 cmd_id,
  output logic [1:0][17:0]                 cmd_time,
  output logic [1:0][23:0]                 cmd_x,
  output logic [1:0][23:0]                 cmd_y,
  output logic [1:0][1:0]                  cmd_stereo,

  // window events, after the commands of the same cycle
  output logic                             evt_valid,
  output logic                             evt_close,
  output logic [2:0]                       evt_engine,
  output logic [2:0]                       evt_window,
  output logic [6:0]                       evt_tag,
  output logic [17:0]                      evt_t0,
  output logic                             evt_shared,
  output logic                             evt_collect_limit,

  input  wire logic [N_ENGINES-1:0][5:0]   free_pages,
  input  wire logic [N_ENGINES-1:0]        release_valid,
  input  wire logic [N_ENGINES-1:0][2:0]   release_window,
  input  wire logic [N_ENGINES-1:0]        event_room
);

  localparam int QUEUE_LOG2 = 4;
  localparam int HOLD_LEVEL = 6;

  // A bus cycle: what the dispatch decides on, and the hit data it passes on
  typedef struct packed {
    logic [1:0]       hit_valid;
    logic [1:0][31:0] mask;
    logic             evt_valid;
    logic             evt_kind;
    logic [4:0]       evt_slot;
    logic [6:0]       evt_tag;
    logic [17:0]      evt_t0;
    logic             evt_collect_limit;
  } bus_control_t;

  typedef struct packed {
    logic [1:0][13:0] id;
    logic [1:0][17:0] time_ns;
    logic [1:0][23:0] x;
    logic [1:0][23:0] y;
    logic [1:0][1:0]  stereo;
  } bus_payload_t;

  typedef struct packed {
    bus_control_t ctl;
    bus_payload_t pay;
  } bus_record_t;

  logic clear;
  assign clear = rst_exp | flush_active;

  // Boundary registers
  bus_record_t in_record;
  logic        in_valid;

  always_ff @(posedge clk_exp) begin
    in_record.ctl <= '{hit_valid: wb_hit_valid, mask: wb_hit_mask,
                       evt_valid: wb_evt_valid, evt_kind: wb_evt_kind, evt_slot: wb_evt_slot,
                       evt_tag: wb_evt_tag, evt_t0: wb_evt_t0, evt_collect_limit: wb_evt_flags[0]};
    in_record.pay <= '{id: wb_hit_id, time_ns: wb_hit_time, x: wb_hit_x, y: wb_hit_y,
                       stereo: wb_hit_stereo};
    if (clear)
      in_valid <= 1'b0;
    else
      in_valid <= (|wb_hit_valid) | wb_evt_valid;
  end

  // Bus cycle queue, in LUT RAM. The hold level leaves room for the six
  // cycles that can still arrive after wb_hold rises.
  bus_record_t           queue [2**QUEUE_LOG2];
  logic [QUEUE_LOG2-1:0] queue_wr, queue_rd;
  logic [QUEUE_LOG2:0]   queue_count;
  logic                  queue_push, queue_pop;
  logic                  wb_hold_q;

  // high through a reset, which is asserted asynchronously
  assign wb_hold = wb_hold_q || rst_exp;

  assign queue_push = in_valid & (queue_count != (QUEUE_LOG2 + 1)'(2**QUEUE_LOG2));

  always_ff @(posedge clk_exp) begin
    if (queue_push)
      queue[queue_wr] <= in_record;
  end

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      wb_hold_q   <= 1'b1;
    end else begin
      queue_wr    <= queue_wr + QUEUE_LOG2'(queue_push);
      queue_rd    <= queue_rd + QUEUE_LOG2'(queue_pop);
      queue_count <= queue_count + (QUEUE_LOG2 + 1)'(queue_push) - (QUEUE_LOG2 + 1)'(queue_pop);
      wb_hold_q   <= queue_count >= (QUEUE_LOG2 + 1)'(HOLD_LEVEL);
    end
  end

  // Slot and engine tables
  logic [31:0]                slot_open;
  logic [31:0][2:0]           slot_engine;
  logic [31:0][2:0]           slot_window;
  logic [N_ENGINES-1:0][31:0] member;
  logic [N_ENGINES-1:0][3:0]  collecting;
  logic [N_ENGINES-1:0][17:0] last_t0;
  logic [N_ENGINES-1:0][7:0]  window_used;

  // Pending open. The engine choice takes six cycles, so an open leaves its
  // bus cycle and waits while later hits go on. Only a later event or a hit
  // for the pending slot has to wait for it.
  logic        pend_valid;
  logic [2:0]  pend_phase;
  logic [4:0]  pend_slot;
  logic [31:0] pend_onehot;
  logic [6:0]  pend_tag;
  logic [17:0] pend_t0;
  logic        pend_inject, pend_armed, room_q;
  logic [2:0]  choice_engine, choice_window;
  logic [N_ENGINES-1:0] choice_onehot;
  logic        choice_shared, choice_ok;

  // Stage 0: two entries behind the queue, so that the queue pops on
  // registered state alone. The beats' slot masks are gated and merged.
  // The hit data waits in a small RAM of its own until stage 2 takes it.
  (* ram_style = "logic" *) bus_control_t d0 [2];
  logic [1:0][31:0]  d0_any;
  logic [1:0]        d0_count;
  logic              d0_wr, d0_rd;
  bus_control_t      d0_head;
  logic [31:0]       d0_head_any;
  bus_control_t      d1;
  logic              d1_valid;
  logic [31:0]       d1_slot_onehot;
  logic [N_ENGINES-1:0][31:0] d0_touch, d1_touch;
  logic                       d1_multi;
  logic                       d1_close;
  logic [2:0]                 d1_close_engine, d1_close_window;
  logic                       close_found, close_injected, close_wait;
  logic [2:0]                 close_engine, close_window;
  // per engine and slot byte: {two or more, any} of the cycle's slots
  logic [N_ENGINES-1:0][3:0][1:0] d1_bytes;
  // kept apart, so that the choice between them is the last logic level
  (* keep *) logic [N_ENGINES-1:0][31:0]     patched;
  (* keep *) logic [N_ENGINES-1:0][3:0][1:0] patched_bytes, d0_bytes;
  logic              d1_go, d1_load, d2_free;
  logic              d1_pend_hit, d1_open;
  bus_record_t       queue_head;
  logic [31:0]       queue_any;

  assign queue_head = queue[queue_rd];
  assign queue_any  = (queue_head.ctl.hit_valid[0] ? queue_head.ctl.mask[0] : '0)
                    | (queue_head.ctl.hit_valid[1] ? queue_head.ctl.mask[1] : '0);
  assign queue_pop  = (queue_count != '0) && d0_count != 2'd2;
  // no load while an open takes effect, so that the decode below sees it
  assign d1_load    = d0_count != '0 && (!d1_valid || d1_go) && !pend_inject;

  // Hit data of the cycles in stages 0 and 1, at most three
  bus_payload_t payload [4];
  logic [1:0]   payload_wr, payload_rd;

  always_ff @(posedge clk_exp) begin
    if (queue_pop)
      payload[payload_wr] <= queue_head.pay;
    if (clear) begin
      payload_wr <= '0;
      payload_rd <= '0;
    end else begin
      payload_wr <= payload_wr + 2'(queue_pop);
      payload_rd <= payload_rd + 2'(d1_go);
    end
  end

  // Whether the cycle hits the pending slot, against the pending open as
  // it stands or against the open leaving stage 1 in this cycle
  logic d0_hit_pending, d0_hit_leaving;
  assign d0_head        = d0[d0_rd];
  assign d0_head_any    = d0_any[d0_rd];
  assign d0_hit_pending = (d0_head_any & pend_onehot) != '0;
  assign d0_hit_leaving = (d0_head_any & d1_slot_onehot) != '0;

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      d0_count <= '0;
      d0_wr    <= 1'b0;
      d0_rd    <= 1'b0;
      d1_valid <= 1'b0;
    end else begin
      d0_count <= d0_count + 2'(queue_pop) - 2'(d1_load);
      d0_wr    <= d0_wr ^ queue_pop;
      d0_rd    <= d0_rd ^ d1_load;
      if (d1_load)
        d1_valid <= 1'b1;
      else if (d1_go)
        d1_valid <= 1'b0;
    end

    if (queue_pop) begin
      d0[d0_wr]     <= queue_head.ctl;
      d0_any[d0_wr] <= queue_any;
    end

    // A close is looked up in the cycle after it loads, and waits that
    // cycle. Its slot can only change later if its open is pending, and then
    // the injection takes over.
    close_found  <= slot_open[d1.evt_slot];
    close_engine <= slot_engine[d1.evt_slot];
    close_window <= slot_window[d1.evt_slot];
    close_wait   <= d1_load && d0_head.evt_valid && d0_head.evt_kind;
    if (d1_load)
      close_injected <= 1'b0;
    else if (pend_inject && d1.evt_slot == pend_slot)
      close_injected <= 1'b1;

    if (d1_load) begin
      d1             <= d0_head;
      d1_slot_onehot <= 32'd1 << d0_head.evt_slot;
      d1_pend_hit    <= (d1_go && d1_open) ? d0_hit_leaving : d0_hit_pending;
      d1_touch       <= d0_touch;
      d1_bytes       <= d0_bytes;
    end else if (pend_inject && d1_pend_hit) begin
      d1_touch <= patched;
      d1_bytes <= patched_bytes;
    end
  end

  // A cycle waiting for the pending open sees its slot at the injection, on
  // the new engine only: the slot's close may not have reached the tables
  // when the cycle was decoded
  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      patched[e] = (d1_touch[e] & ~pend_onehot) | (choice_onehot[e] ? pend_onehot : '0);
      for (int b = 0; b < 4; b++)
        patched_bytes[e][b] = byte_count(patched[e][8*b +: 8]);
    end
  end

  // Stage 1: decoded against the tables as they stand, which already hold
  // every earlier event. The cycle goes on unless it has to wait for the
  // pending open.

  // Whether a byte of slot bits has any, and two or more, set: a tree of
  // pairs, where a node has two when either half has two or both have one
  function automatic logic [1:0] byte_count(input logic [7:0] bits);
    logic [3:0] any_1, two_1;
    logic [1:0] any_2, two_2;
    for (int i = 0; i < 4; i++) begin
      any_1[i] = bits[2*i] | bits[2*i+1];
      two_1[i] = bits[2*i] & bits[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      any_2[i] = any_1[2*i] | any_1[2*i+1];
      two_2[i] = two_1[2*i] | two_1[2*i+1] | (any_1[2*i] & any_1[2*i+1]);
    end
    return {two_2[0] | two_2[1] | (any_2[0] & any_2[1]), any_2[0] | any_2[1]};
  endfunction

  // The cycle's slots on each engine are decoded a stage early; a later
  // close cannot matter, and an open stops the stage for a cycle
  always_comb begin
    d1_multi = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      d0_touch[e] = d0_head_any & member[e];
      for (int b = 0; b < 4; b++)
        d0_bytes[e][b] = byte_count(d0_touch[e][8*b +: 8]);
      d1_multi   |= (d1_bytes[e][0][1] | d1_bytes[e][1][1] | d1_bytes[e][2][1] | d1_bytes[e][3][1])
                    | (d1_bytes[e][0][0] & (d1_bytes[e][1][0] | d1_bytes[e][2][0] | d1_bytes[e][3][0]))
                    | (d1_bytes[e][1][0] & (d1_bytes[e][2][0] | d1_bytes[e][3][0]))
                    | (d1_bytes[e][2][0] & d1_bytes[e][3][0]);
    end
  end

  always_comb begin
    d1_open         = d1.evt_valid && !d1.evt_kind;
    d1_close        = d1.evt_valid && d1.evt_kind && (close_found || close_injected);
    d1_close_engine = close_injected ? choice_engine : close_engine;
    d1_close_window = close_injected ? choice_window : close_window;
  end

  assign d1_go = d1_valid && !(pend_valid && (d1.evt_valid || d1_pend_hit)) && !close_wait
                 && !pend_inject && d2_free && room_q;

  // Engine choice for the pending open: engines holding no collecting window
  // within 200 ns first, then the most free pages, then the lowest index. An
  // engine with all eight window entries in use never wins.
  logic [7:0][7:0] key, key_q;
  logic [17:0]     t0_distance [N_ENGINES];

  always_comb begin
    key = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      t0_distance[e] = pend_t0 - last_t0[e];
      if (window_used[e] != 8'hFF)
        key[e] = {(collecting[e] == '0) || (t0_distance[e] >= 18'd200), 1'b1, free_pages[e]};
    end
  end

  // Argmax tree, ties to the lower index
  logic [3:0][7:0] pair_key, pair_key_q;
  logic [3:0][2:0] pair_engine, pair_engine_q;
  logic [7:0]      quad_key [2], quad_key_q [2];
  logic [2:0]      quad_engine [2], quad_engine_q [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]      best_key;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]      best_engine;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (key_q[2*i+1] > key_q[2*i]) begin
        pair_key[i]    = key_q[2*i+1];
        pair_engine[i] = 3'(2*i+1);
      end else begin
        pair_key[i]    = key_q[2*i];
        pair_engine[i] = 3'(2*i);
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (pair_key_q[2*i+1] > pair_key_q[2*i]) begin
        quad_key[i]    = pair_key_q[2*i+1];
        quad_engine[i] = pair_engine_q[2*i+1];
      end else begin
        quad_key[i]    = pair_key_q[2*i];
        quad_engine[i] = pair_engine_q[2*i];
      end
    end

    if (quad_key_q[1] > quad_key_q[0]) begin
      best_key    = quad_key_q[1];
      best_engine = quad_engine_q[1];
    end else begin
      best_key    = quad_key_q[0];
      best_engine = quad_engine_q[0];
    end
  end

  logic [7:0] choice_free;
  logic [2:0] free_window;

  always_comb begin
    choice_free = ~window_used[choice_engine];
    free_window = '0;
    for (int w = 7; w >= 0; w--)
      if (choice_free[w])
        free_window = 3'(w);
  end

  // the event FIFOs' room is a cycle old, well within their margin
  always_ff @(posedge clk_exp)
    room_q <= &event_room;

  // armed: the open is in its last phase with an engine chosen
  always_ff @(posedge clk_exp) begin
    if (clear || pend_inject)
      pend_armed <= 1'b0;
    else if (pend_valid && pend_phase == 3'd4 && choice_ok)
      pend_armed <= 1'b1;
  end

  assign pend_inject = pend_armed && d2_free && room_q;

  always_ff @(posedge clk_exp) begin
    key_q         <= key;
    pair_key_q    <= pair_key;
    pair_engine_q <= pair_engine;
    quad_key_q    <= quad_key;
    quad_engine_q <= quad_engine;

    if (clear)
      pend_phase <= '0;
    else if (!pend_valid || (pend_phase == 3'd5 && !choice_ok))
      pend_phase <= '0;
    else if (pend_phase != 3'd5)
      pend_phase <= pend_phase + 3'd1;

    if (pend_phase == 3'd3) begin
      choice_engine <= best_engine;
      for (int e = 0; e < N_ENGINES; e++)
        choice_onehot[e] <= best_engine == 3'(e);
      choice_shared <= ~best_key[7];
      choice_ok     <= best_key[6];
    end
    // a window entry taken now stays free, because only an open takes one
    if (pend_phase == 3'd4)
      choice_window <= free_window;

    if (clear)
      pend_valid <= 1'b0;
    else if (d1_go && d1_open)
      pend_valid <= 1'b1;
    else if (pend_inject)
      pend_valid <= 1'b0;
    if (d1_go && d1_open) begin
      pend_slot   <= d1.evt_slot;
      pend_onehot <= d1_slot_onehot;
      pend_tag    <= d1.evt_tag;
      pend_t0     <= d1.evt_t0;
    end
  end

  // Table updates as a close leaves stage 1 or the pending open is taken
  logic        closing;
  logic [4:0]  closing_slot;
  logic [31:0] closing_onehot;
  logic [2:0]  closing_engine;

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      slot_open   <= '0;
      member      <= '0;
      collecting  <= '0;
      window_used <= '0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++)
        if (release_valid[e])
          window_used[e][release_window[e]] <= 1'b0;

      if (pend_inject) begin
        slot_open[pend_slot]                      <= 1'b1;
        slot_engine[pend_slot]                    <= choice_engine;
        slot_window[pend_slot]                    <= choice_window;
        member[choice_engine]                     <= member[choice_engine] | pend_onehot;
        collecting[choice_engine]                 <= collecting[choice_engine] + 4'd1;
        last_t0[choice_engine]                    <= pend_t0;
        window_used[choice_engine][choice_window] <= 1'b1;
      end

      // A close reaches the tables a cycle after it leaves stage 1. A later
      // hit on the slot belongs to a new window whose open is pending, and
      // the open's injection corrects it.
      if (closing) begin
        slot_open[closing_slot]           <= 1'b0;
        member[closing_engine]            <= member[closing_engine] & ~closing_onehot;
        collecting[closing_engine]        <= collecting[closing_engine] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk_exp) begin
    if (clear)
      closing <= 1'b0;
    else
      closing <= d1_go && d1_close;
    closing_slot   <= d1.evt_slot;
    closing_onehot <= 32'd1 << d1.evt_slot;
    closing_engine <= d1_close_engine;
  end

  // Stage 2: one cycle per bus cycle. A shared engine's cycle takes nine: an
  // idle first one, then one window per engine and cycle for at most eight
  // windows. The slots written after the first cycle are picked a cycle
  // ahead, and whether the stage is free is known a cycle ahead.
  /* verilator lint_off UNUSEDSIGNAL */
  bus_control_t               d2;
  bus_payload_t               d2_pay;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       d2_valid, d2_first, d2_multi, d2_free_q;
  logic [3:0]                 d2_count;
  logic [N_ENGINES-1:0][31:0] d2_touch, d2_rem, d2_pick, select, remaining;
  logic                       d2_evt_valid, d2_evt_close;
  logic [2:0]                 d2_evt_engine, d2_evt_window;
  logic                       d2_evt_shared;
  logic                       d2_last;
  logic [N_ENGINES-1:0][31:0] pick_next, rem_next;

  assign d2_last = d2_count == '0;
  assign d2_free = d2_free_q;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      if (d2_first) begin
        select[e]    = d2_multi ? '0 : d2_touch[e];
        remaining[e] = d2_multi ? d2_touch[e] : '0;
      end else begin
        select[e]    = d2_pick[e];
        remaining[e] = d2_rem[e];
      end
      pick_next[e] = remaining[e] & (~remaining[e] + 32'd1);
      rem_next[e]  = remaining[e] & ~pick_next[e];
    end
  end

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      d2_valid  <= 1'b0;
      d2_free_q <= 1'b1;
      d2_count  <= '0;
    end else if (d1_go || pend_inject) begin
      d2_valid  <= 1'b1;
      d2_free_q <= !(d1_go && d1_multi);
      d2_count  <= (d1_go && d1_multi) ? 4'd8 : 4'd0;
    end else if (d2_valid && !d2_last) begin
      d2_free_q <= d2_count == 4'd1;
      d2_count  <= d2_count - 4'd1;
    end else begin
      d2_valid  <= 1'b0;
      d2_free_q <= 1'b1;
    end

    d2_first <= d1_go || pend_inject;
    d2_rem   <= rem_next;
    d2_pick  <= pick_next;

    if (pend_inject) begin
      d2.hit_valid  <= '0;
      d2.evt_tag    <= pend_tag;
      d2.evt_t0     <= pend_t0;
      d2_touch      <= '0;
      d2_multi      <= 1'b0;
      d2_evt_valid  <= 1'b1;
      d2_evt_close  <= 1'b0;
      d2_evt_engine <= choice_engine;
      d2_evt_window <= choice_window;
      d2_evt_shared <= choice_shared;
    end else if (d1_go) begin
      d2            <= d1;
      d2_pay        <= payload[payload_rd];
      d2_touch      <= d1_touch;
      d2_multi      <= d1_multi;
      d2_evt_valid  <= d1_close;
      d2_evt_close  <= 1'b1;
      d2_evt_engine <= d1_close_engine;
      d2_evt_window <= d1_close_window;
      d2_evt_shared <= 1'b0;
    end
  end

  // Commands to the engines
  logic [N_ENGINES-1:0][2:0] window_of;
  logic [N_ENGINES-1:0][1:0] beats_of;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      window_of[e] = '0;
      for (int s = 0; s < 32; s++)
        if (select[e][s])
          window_of[e] |= slot_window[s];
      beats_of[e] = {(d2.mask[1] & select[e]) != '0 && d2.hit_valid[1],
                     (d2.mask[0] & select[e]) != '0 && d2.hit_valid[0]};
    end
  end

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      cmd_valid <= '0;
      evt_valid <= 1'b0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++)
        cmd_valid[e] <= d2_valid && select[e] != '0;
      evt_valid <= d2_valid & d2_last & d2_evt_valid;
    end
    cmd_window        <= window_of;
    cmd_beats         <= beats_of;
    cmd_id            <= d2_pay.id;
    cmd_time          <= d2_pay.time_ns;
    cmd_x             <= d2_pay.x;
    cmd_y             <= d2_pay.y;
    cmd_stereo        <= d2_pay.stereo;
    evt_close         <= d2_evt_close;
    evt_engine        <= d2_evt_engine;
    evt_window        <= d2_evt_window;
    evt_tag           <= d2.evt_tag;
    evt_t0            <= d2.evt_t0;
    evt_shared        <= d2_evt_shared;
    evt_collect_limit <= d2.evt_collect_limit;
  end

endmodule

`default_nettype wire
