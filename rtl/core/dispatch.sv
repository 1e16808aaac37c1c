// Window bus front end of the core. Bus cycles are queued, each opened window
// is given to an engine, and every hit beat becomes a write command for the
// engines whose windows it belongs to. An engine writes one window per cycle,
// so a beat wanted by two windows of one engine (a shared window) is sent one
// slot per cycle, and the queue raises wb_hold well before it can overflow.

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

  // write commands, one window per engine and cycle; the hit data comes
  // straight from the queue's block RAM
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
  localparam int PAYLOAD_W  = 164;

  logic clear;
  assign clear = rst_exp | flush_active;

  // Boundary registers
  logic [1:0]           in_hit_valid;
  logic [1:0][31:0]     in_mask;
  logic                 in_evt_valid, in_evt_kind, in_collect_limit;
  logic [4:0]           in_slot;
  logic [6:0]           in_tag;
  logic [17:0]          in_t0;
  logic [PAYLOAD_W-1:0] in_payload;
  logic                 in_valid;

  always_ff @(posedge clk_exp) begin
    in_hit_valid     <= wb_hit_valid;
    in_mask          <= wb_hit_mask;
    in_evt_valid     <= wb_evt_valid;
    in_evt_kind      <= wb_evt_kind;
    in_slot          <= wb_evt_slot;
    in_tag           <= wb_evt_tag;
    in_t0            <= wb_evt_t0;
    in_collect_limit <= wb_evt_flags[0];
    in_payload       <= {wb_hit_id, wb_hit_time, wb_hit_x, wb_hit_y, wb_hit_stereo};
    if (clear)
      in_valid <= 1'b0;
    else
      in_valid <= (|wb_hit_valid) | wb_evt_valid;
  end

  // Bus cycle queue. Each part of a bus cycle sits in its own RAM and is
  // read where it is needed: the slots and event when the cycle leaves the
  // queue, the masks when it is decoded, and the hit data with an open's tag
  // and T0, in block RAM, as it goes on. An entry stays in use until its
  // cycle leaves stage 1, and the hold level counts every entry in use, so
  // that the six cycles that can still arrive after wb_hold rises find room.
  typedef struct packed {
    logic [31:0] slots;
    logic        evt_valid;
    logic        evt_kind;
    logic [4:0]  slot;
    logic        collect_limit;
  } head_t;

  typedef struct packed {
    logic [1:0]       hit_valid;
    logic [1:0][31:0] mask;
  } masks_t;

  logic [QUEUE_LOG2-1:0] queue_wr, queue_rd;
  logic [QUEUE_LOG2:0]   queue_count, queue_used;
  logic                  queue_push, queue_pop, wb_hold_q;
  logic                  push_q;
  logic [QUEUE_LOG2-1:0] push_entry;
  logic [3:0][3:0]       push_bytes;
  logic [5:0]            push_count;
  logic                  d1_go, d1_load, d1_valid;
  logic [31:0]           in_slots;
  head_t                 in_head;

  // high through a reset, which is asserted asynchronously
  assign wb_hold = wb_hold_q || rst_exp;

  assign queue_push = in_valid && queue_used != (QUEUE_LOG2 + 1)'(2**QUEUE_LOG2);
  assign in_slots   = (in_hit_valid[0] ? in_mask[0] : '0) | (in_hit_valid[1] ? in_mask[1] : '0);
  assign in_head    = '{slots: in_slots, evt_valid: in_evt_valid, evt_kind: in_evt_kind, slot: in_slot,
                        collect_limit: in_collect_limit};

  head_t                head_ram  [2**QUEUE_LOG2];
  logic [5:0]           count_ram [2**QUEUE_LOG2];
  masks_t               masks_ram [2**QUEUE_LOG2];
  (* ram_style = "block", no_rw_check *)
  logic [PAYLOAD_W+24:0] payload_ram [2**QUEUE_LOG2];

  always_ff @(posedge clk_exp) begin
    if (queue_push) begin
      head_ram[queue_wr]    <= in_head;
      masks_ram[queue_wr]   <= '{hit_valid: in_hit_valid, mask: in_mask};
      payload_ram[queue_wr] <= {in_tag, in_t0, in_payload};
    end
  end

  // The pop comes late in the cycle, so both outcomes are ready before it
  logic [QUEUE_LOG2-1:0] queue_rd_next;
  logic [QUEUE_LOG2:0]   queue_count_stay, queue_count_pop;

  assign queue_rd_next    = queue_rd + 1'b1;
  assign queue_count_stay = queue_count + (QUEUE_LOG2 + 1)'(push_q);
  assign queue_count_pop  = queue_count_stay - 1'b1;

  // The number of slots of each cycle is summed in two steps, and written a
  // cycle after the rest; the cycle counts in the queue from then on.
  always_comb
    push_count = (6'(push_bytes[0]) + 6'(push_bytes[1])) + (6'(push_bytes[2]) + 6'(push_bytes[3]));

  function automatic logic [3:0] byte_ones(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++)
      sum += 4'(bits[i]);
    return sum;
  endfunction

  always_ff @(posedge clk_exp) begin
    for (int b = 0; b < 4; b++)
      push_bytes[b] <= byte_ones(in_slots[8*b +: 8]);
    push_entry <= queue_wr;
    if (clear)
      push_q <= 1'b0;
    else
      push_q <= queue_push;
    if (push_q)
      count_ram[push_entry] <= push_count;
  end

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
      queue_used  <= '0;
      wb_hold_q   <= 1'b1;
    end else begin
      queue_wr    <= queue_wr + QUEUE_LOG2'(queue_push);
      queue_rd    <= queue_pop ? queue_rd_next : queue_rd;
      queue_count <= queue_pop ? queue_count_pop : queue_count_stay;
      queue_used  <= queue_used + (QUEUE_LOG2 + 1)'(queue_push) - (QUEUE_LOG2 + 1)'(d1_go);
      wb_hold_q   <= queue_used >= (QUEUE_LOG2 + 1)'(HOLD_LEVEL);
    end
  end

  // Slot and engine tables. Each slot's engine and window are kept in LUT
  // RAM, one copy for every reader, and the members of every engine in
  // registers for the decode.
  logic [N_ENGINES-1:0][31:0] member;
  logic [N_ENGINES-1:0][3:0]  collecting;
  logic [N_ENGINES-1:0][7:0]  window_used;
  // {open, engine, window} of each slot
  logic [6:0]                 close_ram [32];
  logic [6:0]                 shared_ram [32];
  logic [17:0]                last_t0_ram [8];

  // Pending open. The engine choice takes a few cycles, so an open leaves its
  // bus cycle and waits while later hits go on. Only a later event or a hit
  // for the pending slot has to wait for it.
  logic        pend_valid, pend_inject, pend_armed, pend_load, room_q;
  logic [PAYLOAD_W+24:0] payload_q;
  logic [4:0]  pend_slot;
  logic [6:0]  pend_tag;
  logic [17:0] pend_t0;
  logic [2:0]  choice_engine, choice_window;
  logic        choice_shared;

  // Stage 0: one bus cycle behind the queue
  typedef struct packed {
    head_t                 head;
    logic [5:0]            slot_count;
    logic [QUEUE_LOG2-1:0] entry;
  } stage_t;

  stage_t d0;
  logic   d0_valid;

  assign queue_pop = queue_count != '0 && (!d0_valid || d1_load);

  always_ff @(posedge clk_exp) begin
    if (clear)
      d0_valid <= 1'b0;
    else if (queue_pop)
      d0_valid <= 1'b1;
    else if (d1_load)
      d0_valid <= 1'b0;
    if (queue_pop)
      d0 <= '{head: head_ram[queue_rd], slot_count: count_ram[queue_rd], entry: queue_rd};
  end

  // Decode, as a cycle enters stage 1: for each engine the beats it takes,
  // as four bytes of slots that stage 1 joins, and the number of its slot.
  // An engine holds two or more of the cycle's slots when the cycle has
  // more slots than engines that take a beat.
  masks_t                         decode_masks;
  logic [N_ENGINES-1:0][31:0]     touch;
  logic [N_ENGINES-1:0][1:0][3:0] decode_parts;
  logic [N_ENGINES-1:0][4:0]      decode_slot;

  // stage 1 has the slot count only as compared in stage 0
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t     d1;
  /* verilator lint_on UNUSEDSIGNAL */
  masks_t     d1_masks;
  logic       d1_open, d1_close;
  logic       d1_wait_pend, d1_hold, d1_pend_hit, d1_serial;
  // kept apart, so that d1_go only enters the last logic level
  (* keep *) logic wait_pending, wait_leaving;
  logic       d0_hit_pending, d0_hit_leaving;
  logic [N_ENGINES-1:0][1:0][3:0] d1_parts;
  logic [N_ENGINES-1:0][1:0]      d1_beats;
  logic [2:0]                     engine_count;
  logic [N_ENGINES-1:0]           engine_touched, d1_touched;
  logic [7:0]                     d1_more_than;
  logic [N_ENGINES-1:0][4:0]      d1_slot;
  logic       d1_multi, d1_found;
  logic [2:0] d1_close_engine, d1_close_window;
  logic       d2_free;

  assign decode_masks = masks_ram[d0.entry];

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      touch[e] = d0.head.slots & member[e];
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < 4; k++)
          decode_parts[e][b][k] = decode_masks.hit_valid[b]
                                  && (decode_masks.mask[b][8*k +: 8] & member[e][8*k +: 8]) != '0;
      decode_slot[e] = '0;
      for (int s = 0; s < 32; s++)
        if (touch[e][s])
          decode_slot[e] |= 5'(s);
    end
  end

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++)
      engine_touched[e] = touch[e] != '0;
    engine_count = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      engine_count += 3'(d1_touched[e]);
      for (int b = 0; b < 2; b++)
        d1_beats[e][b] = d1_parts[e][b] != '0;
    end
    d1_multi = d1_serial || d1_more_than[engine_count];
  end

  assign d0_hit_pending = d0.head.slots[pend_slot];
  assign d0_hit_leaving = d0.head.slots[d1.head.slot];

  // Why stage 1 cannot go, kept in registers: an event or a hit on the
  // pending slot waits for the pending open. An open only leaves stage 1
  // while no other open is pending.
  assign wait_pending = pend_valid && (d0.head.evt_valid || d0_hit_pending);
  assign wait_leaving = d1_open && (d0.head.evt_valid || d0_hit_leaving);

  // A cycle with a hit for the pending open was decoded without it, or with
  // the slot still on the engine of its last window if that close has not
  // reached the tables. It is sent one slot at a time from the tables as
  // they stand then. Its close, if it closes that slot, takes the open's
  // engine and window.
  always_ff @(posedge clk_exp) begin
    if (clear) begin
      d1_valid     <= 1'b0;
      d1_wait_pend <= 1'b0;
      d1_hold      <= 1'b0;
    end else begin
      if (d1_load)
        d1_valid <= 1'b1;
      else if (d1_go)
        d1_valid <= 1'b0;

      if (d1_load) begin
        d1_wait_pend <= wait_pending || (d1_go && wait_leaving);
        d1_hold      <= wait_pending || (d1_go && wait_leaving);
      end else if (pend_inject) begin
        d1_wait_pend <= 1'b0;
        d1_hold      <= 1'b0;
      end
    end

    if (d1_load) begin
      d1          <= d0;
      d1_masks    <= decode_masks;
      d1_parts    <= decode_parts;
      d1_slot     <= decode_slot;
      // the engines are counted in stage 1, against the slot count
      // compared with every possible engine count here
      d1_touched <= engine_touched;
      for (int k = 0; k < 8; k++)
        d1_more_than[k] <= d0.slot_count[5:3] != '0 || d0.slot_count[2:0] > 3'(k);
      {d1_found, d1_close_engine, d1_close_window} <= close_ram[d0.head.slot];
      d1_pend_hit <= (d1_go && d1_open) ? d0_hit_leaving : d0_hit_pending;
      d1_serial   <= 1'b0;
    end else if (pend_inject && d1_wait_pend) begin
      d1_serial <= d1_pend_hit;
      if (d1.head.slot == pend_slot)
        {d1_found, d1_close_engine, d1_close_window} <= {1'b1, choice_engine, choice_window};
    end
  end

  always_comb begin
    d1_open  = d1.head.evt_valid && !d1.head.evt_kind;
    d1_close = d1.head.evt_valid && d1.head.evt_kind && d1_found;
  end

  // no load while an open takes effect
  assign d1_load = d0_valid && (!d1_valid || d1_go) && !pend_inject;
  assign d1_go   = d1_valid && !d1_hold && !pend_inject && d2_free && room_q;

  // Engine choice for the pending open, one engine per cycle: engines
  // holding no collecting window within 200 ns first, then the fewest
  // unfinished windows, then the most free pages, then the lowest index. An
  // engine with all eight window entries in use never wins. Each key carries
  // the engine's lowest free window.
  localparam int SCAN_W = $clog2(N_ENGINES + 1);

  logic [SCAN_W-1:0] scan;
  logic              scanning, key_valid, key_first;
  logic              read_valid, read_first, read_near_free;
  logic [7:0]        read_used;
  logic [5:0]        read_pages;
  logic [2:0]        read_engine;
  logic [11:0]       key, key_q, best_key;
  logic [3:0]        read_unused;
  // only the free-entry bit of the running best is looked at
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]       best_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]        key_window, key_window_q, key_engine_q, best_engine, best_window;
  logic [17:0]       t0_distance;
  logic [7:0]        scan_used;
  logic              best_take;

  // The engine's state is read in one cycle and made into a key in the next
  always_comb begin
    scan_used   = window_used[3'(scan)];
    t0_distance = pend_t0 - last_t0_ram[3'(scan)];
    key         = '0;
    read_unused = '0;
    for (int w = 0; w < 8; w++)
      read_unused = read_unused + 4'(!read_used[w]);
    if (read_used != 8'hFF)
      key = {read_near_free, 1'b1, read_unused, read_pages};
    key_window = '0;
    for (int w = 7; w >= 0; w--)
      if (!read_used[w])
        key_window = 3'(w);
    best_take = key_valid && (key_first || key_q > best_key);
    best_next = best_take ? key_q : best_key;
  end

  // the event FIFOs' room is a cycle old, well within their margin
  always_ff @(posedge clk_exp)
    room_q <= &event_room;

  assign pend_inject = pend_armed && d2_free && room_q;

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      pend_valid <= 1'b0;
      pend_armed <= 1'b0;
      scanning   <= 1'b0;
      read_valid <= 1'b0;
      key_valid  <= 1'b0;
    end else begin
      if (d1_go && d1_open)
        pend_valid <= 1'b1;
      else if (pend_inject)
        pend_valid <= 1'b0;

      // a new scan starts with the open, and again after one that found
      // no engine with a free window entry
      read_valid <= scanning;
      key_valid  <= read_valid;
      if (pend_load || (key_valid && !scanning && !read_valid && !pend_armed && !best_next[10]))
        scanning <= 1'b1;
      else if (scan == SCAN_W'(N_ENGINES - 1))
        scanning <= 1'b0;

      if (pend_inject)
        pend_armed <= 1'b0;
      else if (key_valid && !scanning && !read_valid && best_next[10])
        pend_armed <= 1'b1;
    end

    if (!scanning)
      scan <= '0;
    else
      scan <= scan + 1'b1;
    read_used      <= scan_used;
    read_pages     <= free_pages[3'(scan)];
    read_near_free <= collecting[3'(scan)] == '0 || t0_distance >= 18'd200;
    read_engine    <= 3'(scan);
    read_first     <= scan == '0;
    key_q        <= key;
    key_window_q <= key_window;
    key_engine_q <= read_engine;
    key_first    <= read_first;
    if (best_take) begin
      best_key    <= key_q;
      best_engine <= key_engine_q;
      best_window <= key_window_q;
    end

    // the open's tag and T0 come out of the block RAM a cycle after it goes
    pend_load <= !clear && d1_go && d1_open;
    if (d1_go && d1_open)
      pend_slot <= d1.head.slot;
    if (pend_load)
      {pend_tag, pend_t0} <= payload_q[PAYLOAD_W +: 25];
  end

  // a window entry taken now stays free, because only an open takes one
  assign choice_engine = best_engine;
  assign choice_window = best_window;
  assign choice_shared = ~best_key[11];

  // Stage 2 and the commands. A cycle goes out the cycle after it leaves
  // stage 1. A cycle with two or more slots on one engine spends three idle
  // cycles, then sends one slot per cycle to that slot's engine: the lowest
  // remaining slot is picked as a one-hot bit, turned into its number in the
  // next cycle, and its engine and window are read in the one after.
  logic                  d2_busy, d2_last, d2_pick_valid, d2_slot_valid, d2_emit_valid;
  logic                  d2_emit_open;
  logic [2:0]            d2_emit_engine, d2_emit_window;
  logic [1:0]            d2_emit_beats;
  logic [31:0]           d2_remain, d2_lowest, d2_pick;
  logic [4:0]            d2_slot, d2_pick_slot;
  logic [1:0]            d2_slot_beats;
  masks_t                d2_masks;
  logic                  d2_close, d2_collect_limit;
  logic [2:0]            d2_close_engine, d2_close_window, shared_engine, shared_window;
  logic                  shared_open;
  logic [4:0]            d2_close_slot;

  assign d2_free   = !d2_busy;
  assign d2_last   = d2_emit_valid && !d2_slot_valid && !d2_pick_valid;
  assign d2_lowest = d2_remain & (~d2_remain + 32'd1);
  assign {shared_open, shared_engine, shared_window} = shared_ram[d2_slot];

  always_comb begin
    d2_pick_slot = '0;
    for (int s = 0; s < 32; s++)
      if (d2_pick[s])
        d2_pick_slot |= 5'(s);
  end

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      d2_busy       <= 1'b0;
      d2_pick_valid <= 1'b0;
      d2_slot_valid <= 1'b0;
      d2_emit_valid <= 1'b0;
    end else if (d1_go) begin
      d2_busy       <= d1_multi;
      d2_pick_valid <= 1'b0;
      d2_slot_valid <= 1'b0;
      d2_emit_valid <= 1'b0;
    end else if (d2_busy) begin
      d2_pick_valid <= d2_remain != '0;
      d2_slot_valid <= d2_pick_valid;
      d2_emit_valid <= d2_slot_valid;
      if (d2_last)
        d2_busy <= 1'b0;
    end

    if (d1_go) begin
      d2_remain        <= d1.head.slots;
      d2_masks         <= d1_masks;
      d2_close         <= d1_close;
      d2_close_engine  <= d1_close_engine;
      d2_close_window  <= d1_close_window;
      d2_close_slot    <= d1.head.slot;
      d2_collect_limit <= d1.head.collect_limit;
    end else if (d2_busy) begin
      d2_pick   <= d2_lowest;
      d2_slot   <= d2_pick_slot;
      for (int b = 0; b < 2; b++)
        d2_slot_beats[b] <= d2_masks.hit_valid[b] && (d2_masks.mask[b] & d2_pick) != '0;
      {d2_emit_open, d2_emit_engine, d2_emit_window} <= {shared_open, shared_engine, shared_window};
      d2_emit_beats <= d2_slot_beats;
      d2_remain <= d2_remain & ~d2_lowest;
    end
  end

  // Hit data: read from the block RAM as the cycle goes on, and held while
  // a shared cycle is sent

  always_ff @(posedge clk_exp) begin
    if (d1_go)
      payload_q <= payload_ram[d1.entry];
  end

  assign {cmd_id, cmd_time, cmd_x, cmd_y, cmd_stereo} = payload_q[PAYLOAD_W-1:0];

  // The window of each engine's slot, read as the cycle goes on
  logic [N_ENGINES-1:0][2:0] slot_window;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_window
    logic [2:0] window_ram [32];

    always_ff @(posedge clk_exp) begin
      if (pend_inject)
        window_ram[pend_slot] <= choice_window;
    end

    assign slot_window[e] = window_ram[d1_slot[e]];
  end

  logic       closing;
  logic [4:0] closing_slot;

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      cmd_valid <= '0;
      evt_valid <= 1'b0;
    end else if (pend_inject) begin
      cmd_valid <= '0;
      evt_valid <= 1'b1;
    end else if (d1_go) begin
      for (int e = 0; e < N_ENGINES; e++)
        cmd_valid[e] <= !d1_multi && d1_beats[e] != '0;
      evt_valid <= !d1_multi && d1_close;
    end else if (d2_busy && d2_emit_valid) begin
      for (int e = 0; e < N_ENGINES; e++)
        cmd_valid[e] <= d2_emit_open && d2_emit_engine == 3'(e);
      evt_valid <= d2_last && d2_close;
    end else begin
      cmd_valid <= '0;
      evt_valid <= 1'b0;
    end

    if (pend_inject) begin
      evt_close  <= 1'b0;
      evt_engine <= choice_engine;
      evt_window <= choice_window;
      evt_shared <= choice_shared;
    end else if (d1_go) begin
      cmd_window        <= slot_window;
      cmd_beats         <= d1_beats;
      evt_close         <= 1'b1;
      evt_engine        <= d1_close_engine;
      evt_window        <= d1_close_window;
      evt_shared        <= 1'b0;
      evt_collect_limit <= d1.head.collect_limit;
      closing_slot      <= d1.head.slot;
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        cmd_window[e] <= d2_emit_window;
        cmd_beats[e]  <= d2_emit_beats;
      end
      evt_close         <= 1'b1;
      evt_engine        <= d2_close_engine;
      evt_window        <= d2_close_window;
      evt_shared        <= 1'b0;
      evt_collect_limit <= d2_collect_limit;
      closing_slot      <= d2_close_slot;
    end
    evt_tag <= pend_tag;
    evt_t0  <= pend_t0;
  end

  // A close reaches the tables in the cycle after it is sent. A later hit on
  // the slot belongs to a new window whose open is pending, and waits for it.
  assign closing = evt_valid && evt_close;

  always_ff @(posedge clk_exp) begin
    if (clear) begin
      member      <= '0;
      collecting  <= '0;
      window_used <= '0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        if (release_valid[e])
          window_used[e][release_window[e]] <= 1'b0;
        collecting[e] <= collecting[e] + 4'(pend_inject && choice_engine == 3'(e))
                                       - 4'(closing && evt_engine == 3'(e));
      end

      if (pend_inject) begin
        member[choice_engine][pend_slot]          <= 1'b1;
        window_used[choice_engine][choice_window] <= 1'b1;
      end

      // an open and a close never reach the tables in the same cycle
      if (closing)
        member[evt_engine][closing_slot] <= 1'b0;
    end

    // the slot tables are not cleared: a flush ends every window, and the
    // shell opens a slot again before it sends hits for it
    if (pend_inject) begin
      close_ram[pend_slot]       <= {1'b1, choice_engine, choice_window};
      shared_ram[pend_slot]      <= {1'b1, choice_engine, choice_window};
      last_t0_ram[choice_engine] <= pend_t0;
    end else if (closing) begin
      close_ram[closing_slot]    <= {1'b0, evt_engine, evt_window};
      shared_ram[closing_slot]   <= {1'b0, evt_engine, evt_window};
    end
  end

endmodule

`default_nettype wire
