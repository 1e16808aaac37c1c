// Track finder of one engine. Seeds are the marked layer-0 straws of a
// window's map in tube-ID order. Running seeds live in a ring of six pipeline
// stages, one seed per stage, so each seed issues one map-row read per turn
// and no stage picks one seed out of many. The ring carries only each seed's
// control bits; its positions, slope and history stay in small distributed
// RAMs addressed by the ring place. Finished seeds retire in seed order:
// short and duplicate candidates are dropped, and the hits of the first 16
// kept ones leave as hit numbers in layer order. A window's map is free once
// its seeds have finished, and the next window may start seeding while the
// last one is still retiring.

`default_nettype none

module finder (
  input  wire logic         clk_eng,
  input  wire logic         rst_eng,

  input  wire logic         start,
  input  wire logic         start_map,
  output logic              ready,
  input  wire logic         stop_seeds,
  output logic              search_done,
  output logic              search_done_map,
  output logic              done,
  output logic [4:0]        done_tracks,
  output logic              done_track_limit,

  output logic              read_valid,
  output logic              read_map,
  output logic [7:0]        read_row,
  input  wire logic [71:0]  read_data,

  output logic              link_valid,
  output logic [10:0]       link_hit,
  input  wire logic [17:0]  link_data,

  // hits of the window being marked lose any old claim
  input  wire logic         claim_clear,
  input  wire logic [10:0]  claim_clear_hit,

  output logic              ref_valid,
  input  wire logic         ref_ready,
  output logic              ref_last,
  output logic [10:0]       ref_hit,
  output logic [4:0]        ref_axial,
  output logic [4:0]        ref_stereo,

  output logic [15:0]       stat_reads
);

  localparam int STAGES    = 6;
  localparam int SLOTS     = 8;
  localparam int MAX_SEEDS = 32;
  localparam int MAX_KEPT  = 16;
  localparam int REF_LOG2  = 5;

  // Layer constants: tube count n, edge 2(n - 1) and corner 73 + 4L. They
  // are built into tables at elaboration so that no adder sits on a layer
  // number.
  function automatic int tubes_of(input int layer);
    case (layer)
      21:      return 36;
      22:      return 33;
      23:      return 30;
      24:      return 25;
      25:      return 18;
      26:      return 9;
      default: return 15 + layer;
    endcase
  endfunction

  function automatic int corner_of(input int layer);
    return 73 + 4 * layer;
  endfunction

  // kind 0: edge + k, 1: corner, 3: edge + corner + k, 4: corner of the
  // layer (k + 1) below, 5: edge - corner + k, 6: its negative, 7: minus the
  // corner, 8: minus the corner of the layer (k + 1) below
  function automatic logic [31:0][15:0] layer_table(input int kind, input int k);
    for (int l = 0; l < 32; l++) begin
      int half_width;
      half_width = 2 * (tubes_of(l) - 1);
      case (kind)
        0:       layer_table[l] = 16'(half_width + k);
        1:       layer_table[l] = 16'(corner_of(l));
        3:       layer_table[l] = 16'(half_width + corner_of(l) + k);
        5:       layer_table[l] = 16'(half_width - corner_of(l) + k);
        6:       layer_table[l] = 16'(corner_of(l) - half_width - k);
        7:       layer_table[l] = 16'(-corner_of(l));
        8:       layer_table[l] = 16'(-corner_of(l - k - 1));
        default: layer_table[l] = 16'(corner_of(l - k - 1));
      endcase
    end
  endfunction

  // u is the target plus the edge plus 32 in the frame of the row being
  // read, so that u / 4 is the tube below the target plus 8, and 0 to 50
  // when the window can hold a tube
  localparam logic [31:0][15:0] EDGE           = layer_table(0, 0);
  localparam logic [31:0][15:0] U_OWN          = layer_table(0, 32);
  localparam logic [31:0][15:0] U_UP           = layer_table(5, 32);
  localparam logic [31:0][15:0] U_DOWN         = layer_table(3, 32);
  localparam logic [31:0][15:0] CORNER         = layer_table(1, 0);
  localparam logic [31:0][15:0] CORNER_NEG     = layer_table(7, 0);
  localparam logic [31:0][15:0] CORNER_BELOW_1 = layer_table(4, 0);
  localparam logic [31:0][15:0] CORNER_BELOW_2 = layer_table(4, 1);
  localparam logic [31:0][15:0] CORNER_BELOW_3 = layer_table(4, 2);
  localparam logic [31:0][15:0] CORNER_BELOW_4 = layer_table(4, 3);
  localparam logic [31:0][15:0] BELOW_NEG_1    = layer_table(8, 0);
  localparam logic [31:0][15:0] BELOW_NEG_2    = layer_table(8, 1);
  localparam logic [31:0][15:0] BELOW_NEG_3    = layer_table(8, 2);
  localparam logic [31:0][15:0] BELOW_NEG_4    = layer_table(8, 3);
  localparam logic [31:0][15:0] LOW_NORMAL     = layer_table(5, 6);
  localparam logic [31:0][15:0] LOW_WIDE       = layer_table(5, 24);
  localparam logic [31:0][15:0] HIGH_NORMAL    = layer_table(6, 6);
  localparam logic [31:0][15:0] HIGH_WIDE      = layer_table(6, 24);

  // the corner of layer (k + 1) below, added when the frame moves down a
  // sector and subtracted when it moves up
  function automatic logic signed [15:0] corner_below(input logic [4:0] layer, input int k,
                                                     input logic up);
    case (k)
      0:       return up ? BELOW_NEG_1[layer] : CORNER_BELOW_1[layer];
      1:       return up ? BELOW_NEG_2[layer] : CORNER_BELOW_2[layer];
      2:       return up ? BELOW_NEG_3[layer] : CORNER_BELOW_3[layer];
      default: return up ? BELOW_NEG_4[layer] : CORNER_BELOW_4[layer];
    endcase
  endfunction

  function automatic logic is_stereo(input logic [4:0] layer);
    return layer >= 5'd8 && layer <= 5'd15;
  endfunction

  // stereo+ are layers 8, 9, 12, 13 and stereo- 10, 11, 14, 15
  function automatic logic stereo_minus(input logic [4:0] layer);
    return is_stereo(layer) && layer[1];
  endfunction

  // Seed control in the ring. The place never changes and addresses the
  // seed's words in the context RAMs.
  typedef struct packed {
    logic                busy;
    logic                running;
    logic                fresh;
    logic                reading;
    logic                map;
    logic [2:0]          place;
    logic [2:0]          slot;
    logic [2:0]          sector;
    logic [4:0]          layer;
    logic                missed;
    logic [2:0]          rows;
    logic                rows_known;
    logic [1:0]          dir;
    logic                last;
    logic                found;
  } seed_t;

  seed_t ring [STAGES];
  seed_t next [STAGES];

  // Track state of a seed, written when a layer is done or a seed starts.
  // The stereo offset is kept as measured, P - Q, with the sign of the layer
  // it was measured in, and a target applies the product of the two signs.
  typedef struct packed {
    logic signed [15:0]  q;
    logic signed [15:0]  slope;
    logic signed [7:0]   offset;
    logic                offset_minus;
    logic                has_offset;
    logic                outer;
    logic [3:0]          hist_valid;
    logic [3:0][11:0]    hist;
    logic [4:0]          count;
    logic [4:0]          axial;
    logic [3:0]          stereo;
  } track_t;

  // Best straw of the layer so far, written in stage 4
  typedef struct packed {
    logic [5:0]          key;
    logic [1:0]          dir;
  } best_key_t;

  typedef struct packed {
    logic [5:0]          tube;
    logic [11:0]         ref_hit;
  } best_t;

  // Context RAMs, a word per ring place, in distributed RAM. The track state
  // is written in stage 5 and read in stage 4, the best straw written in
  // stage 4 and read a stage early. The seed in stage 0 left stage 5 a cycle
  // ago, so stage 0 takes its fields from a register.
  track_t     track_ram [8];
  logic signed [15:0] q_ram [8];
  best_key_t  best_key_ram [8];
  best_t      best_ram [8];

  logic       track_we, track_we_0;
  logic [2:0] track_waddr;
  track_t     track_wdata;
  logic       best_we;
  best_key_t  best_key_wdata;
  best_t      best_wdata;

  // stage 0 reads only the fields of the target
  /* verilator lint_off UNUSEDSIGNAL */
  track_t     track_0;
  /* verilator lint_on UNUSEDSIGNAL */
  track_t     track_4, track_5;
  best_t      best_4, best_5;
  logic [1:0] best_dir_4;
  logic [5:0] best_key_3;

  // The projection q is the last result of stage 5, so it is written a
  // cycle later from the stage 0 register, into a RAM of its own
  always_ff @(posedge clk_eng) begin
    if (track_we)
      track_ram[track_waddr] <= {16'd0, track_wdata[$bits(track_t)-17:0]};
    track_we_0 <= track_we;
    if (track_we_0)
      q_ram[ring[0].place] <= track_0.q;
    if (best_we) begin
      best_key_ram[ring[4].place] <= best_key_wdata;
      best_ram[ring[4].place]     <= best_wdata;
    end
  end

  always_comb begin
    track_4   = track_ram[ring[4].place];
    track_4.q = q_ram[ring[4].place];
  end

  // The best straw so far is read a stage early, to keep the RAMs out of
  // the paths from the key comparison to the frame move and from the
  // position to stage 5. A seed's entry was written five cycles before.
  assign best_key_3 = best_key_ram[ring[3].place].key;

  always_ff @(posedge clk_eng) begin
    best_dir_4 <= best_key_ram[ring[3].place].dir;
    best_4     <= best_ram[ring[3].place];
  end

  function automatic logic signed [15:0] hist_value(input logic [3:0][11:0] hist, input int k);
    return 16'($signed(hist[k]));
  endfunction

  // The window whose seeds are being launched
  logic        launching;
  logic        launch_map;
  logic        seeds_stopped;
  logic [5:0]  seeds_issued;
  logic        seed_limit;
  logic [6:0]  seed_seq;
  logic [6:0]  ret_seq;
  logic [1:0][3:0] running;

  // Windows in the finder, oldest first: {map, seeds all launched, search
  // reported, more than 32 seeds, sequence number after its last seed}
  logic [1:0]      window_map, window_launched, window_reported, window_limit;
  logic [1:0][6:0] window_end;
  logic [1:0]      window_count;
  logic [4:0]      kept;
  logic            kept_limit;

  // Finished candidates wait in slots, by sequence number modulo 8, until
  // they retire, so a ring context is free as soon as its seed stops. Slots
  // are taken and freed in sequence order, so a slot is free when fewer than
  // eight seeds are between launch and retirement.
  logic [SLOTS-1:0] slot_finished;
  logic [3:0]       slots_used;
  logic             slot_retired;

  // The hit counts of a finished candidate, read by the retirement at
  // slot ret_seq modulo 8
  logic [8:0]   slot_counts [SLOTS];
  logic [4:0]   slot_axial;
  logic [3:0]   slot_stereo;

  // Seed scan of the six layer-0 rows, whose words {entries, tubes} are kept
  // in distributed RAM
  logic              scan_issuing;
  logic [2:0]        scan_issue;
  logic [1:0]        scan_valid;
  logic [1:0][2:0]   scan_sector;
  logic [2:0]        scan_returned;
  logic              seeds_ready;
  logic [50:0]       seed_words [8];
  logic [2:0]        seed_sector;

  always_ff @(posedge clk_eng) begin
    if (scan_valid[1])
      seed_words[scan_sector[1]] <= {read_data[71:36], read_data[14:0]};
  end

  // Stage 0: target and reach, and the read of the layer's own row or of
  // the next neighbour row. Target and reach are worked out on every turn of
  // a layer, from state that only changes when the layer is done.
  logic signed [15:0] prep_target;
  logic               prep_wide;
  logic [2:0]         issue_sector;
  logic               issue;
  logic [1:0]         issue_dir;
  logic signed [15:0] target_1;
  logic               wide_1, wide_2, wide_3;

  logic               prep_negate;
  logic signed [15:0] prep_offset;
  // sums with a carry in: the low bit is dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]        prep_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    next[0]     = ring[0];
    prep_negate = stereo_minus(ring[0].layer) != track_0.offset_minus;
    prep_offset = '0;
    if (is_stereo(ring[0].layer) && track_0.has_offset)
      prep_offset = 16'(track_0.offset) ^ {16{prep_negate}};
    else
      prep_negate = 1'b0;
    prep_sum    = {track_0.q, 1'b1} + {prep_offset, prep_negate};
    prep_target = prep_sum[16:1];
    prep_wide = is_stereo(ring[0].layer) ? !track_0.has_offset
                                         : (ring[0].layer >= 5'd16 && !track_0.outer);
    if (ring[0].fresh) begin
      next[0].fresh      = 1'b0;
      next[0].found      = 1'b0;
      next[0].rows       = 3'b001;
      next[0].rows_known = 1'b0;
    end

    // a fresh layer reads its own row first, which needs no comparison
    issue        = ring[0].busy && ring[0].running && !ring[0].reading
                   && (ring[0].fresh || ring[0].rows != '0) && !scan_issuing;
    issue_dir    = ring[0].fresh ? 2'd0
                                 : (ring[0].rows[0] ? 2'd0 : (ring[0].rows[1] ? 2'd1 : 2'd2));
    issue_sector = ring[0].sector;
    if (issue_dir == 2'd1)
      issue_sector = (ring[0].sector == 3'd5) ? 3'd0 : ring[0].sector + 3'd1;
    else if (issue_dir == 2'd2)
      issue_sector = (ring[0].sector == 3'd0) ? 3'd5 : ring[0].sector - 3'd1;

    read_valid = issue || scan_issuing;
    read_map   = scan_issuing ? launch_map : ring[0].map;
    read_row   = scan_issuing ? {scan_issue, 5'd0} : {issue_sector, ring[0].layer};

    if (issue) begin
      next[0].reading = 1'b1;
      next[0].dir     = issue_dir;
      next[0].rows[issue_dir] = 1'b0;
      case (issue_dir)
        2'd0:    next[0].last = ring[0].rows[2:1] == '0;
        2'd1:    next[0].last = !ring[0].rows[2];
        default: next[0].last = 1'b1;
      endcase
    end
  end

  // Stage 1: the target in tube units of the row being read
  logic signed [15:0] u_1, u_2;
  logic signed [15:0] u_shift;

  // A neighbour's row is read when target and reach get past its first
  // tube, on the next turn
  logic [15:0] threshold_low, threshold_high;
  logic [1:0]  neighbours;

  always_comb begin
    next[1] = ring[1];
    threshold_low  = wide_1 ? LOW_WIDE[ring[1].layer] : LOW_NORMAL[ring[1].layer];
    threshold_high = wide_1 ? HIGH_WIDE[ring[1].layer] : HIGH_NORMAL[ring[1].layer];
    neighbours = {target_1 <= $signed(threshold_low),
                  target_1 >= $signed(threshold_high)};
    if (!ring[1].rows_known && ring[1].busy) begin
      next[1].rows_known = 1'b1;
      next[1].rows[2:1]  = neighbours;
      if (ring[1].reading && ring[1].dir == 2'd0)
        next[1].last = neighbours == '0;
    end

    case (ring[1].dir)
      2'd1:    u_shift = U_UP[ring[1].layer];
      2'd2:    u_shift = U_DOWN[ring[1].layer];
      default: u_shift = U_OWN[ring[1].layer];
    endcase
    u_1 = target_1 + u_shift;
  end

  // Stage 2: the row's tubes around the target. The map marks only straws
  // that exist, so the row needs no mask.
  logic [35:0]         row_tubes;
  logic [63:0]         row_padded;
  logic [5:0]          tube_index;
  logic [12:0]         window_bits, window_3;
  logic [1:0]          fraction_3;
  logic [5:0]          floor_3;
  logic [35:0]         entries_3;

  always_comb begin
    next[2]    = ring[2];
    row_tubes  = read_data[35:0];
    tube_index = u_2[7:2];
    // Written out as a shifter with the longest shift first, which Yosys
    // maps into a third fewer LUTs than the indexed part select. A straw 7
    // tubes above the floor is beyond the wide reach, so 13 bits do.
    row_padded = {14'd0, row_tubes, 14'd0};
    for (int b = 5; b >= 0; b--)
      if (tube_index[b])
        row_padded = row_padded >> (1 << b);
    window_bits = '0;
    if (u_2[15:8] == '0 && u_2[7:0] < 8'd204)
      window_bits = row_padded[12:0];
  end

  // Stage 3: nearest marked straw within reach. Window bit k + 6 is the
  // tube k above the floor, at distance |4k - f| from the target. The
  // nearest tube at or below the floor and the nearest one above are found
  // apart, and the lower one wins a tie. The key, 2|4k - f| plus one above
  // the target, orders the straws of all rows read for the layer.
  logic              better_4;
  logic [5:0]        key_3;
  logic [2:0]        span_3;
  logic [2:0]        below_index, above_index, below_span, above_span;
  logic [4:0]        below_distance, above_distance, reach_3;
  logic              below_ok, above_ok, pick_below;
  logic [5:0]        floor_4;
  logic [35:0]       entries_4;

  always_comb begin
    next[3] = ring[3];
    below_index = '0;
    for (int i = 0; i <= 6; i++)
      if (window_3[i])
        below_index = 3'(i);
    above_index = '0;
    for (int i = 12; i >= 7; i--)
      if (window_3[i])
        above_index = 3'(i - 7);
    below_span     = 3'd6 - below_index;
    above_span     = above_index + 3'd1;
    below_distance = {below_span, fraction_3};
    above_distance = 5'({above_span, 2'b00} - 5'(fraction_3));
    reach_3        = wide_3 ? 5'd24 : 5'd6;
    below_ok       = window_3[6:0] != '0 && below_distance <= reach_3;
    above_ok       = window_3[12:7] != '0 && above_distance <= reach_3;
    pick_below     = below_ok && (!above_ok || below_distance <= above_distance);
    key_3          = pick_below ? {below_distance, 1'b0} : {above_distance, 1'b1};
    span_3         = pick_below ? below_span : above_span;
  end

  // Stage 4: best of the layer's rows, compared by key in stage 3, and the
  // move into a neighbour's frame
  logic               better;
  logic [1:0]         final_dir;
  logic signed [15:0] corner_4;
  logic [11:0]        ref_4;
  // the straw is span tubes below or above the floor
  logic               below_4;
  logic [2:0]         span_4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]         tube_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         key_4, tube_4;
  best_t              best_next;

  always_comb begin
    tube_sum = {floor_4, 1'b1} + {6'(span_4) ^ {6{below_4}}, below_4};
    tube_4   = tube_sum[6:1];
  end

  // the straw's hit, when it is one of the row's two newest first hits
  always_comb begin
    if (entries_4[17] && entries_4[5:0] == tube_4)
      ref_4 = {1'b1, entries_4[16:6]};
    else if (entries_4[35] && entries_4[23:18] == tube_4)
      ref_4 = {1'b1, entries_4[34:24]};
    else
      ref_4 = {1'b0, entries_4[34:24]};
  end

  track_t track_moved;
  logic   move_up, move_down;

  // The position of the layer's straw and the history entry of the longest
  // lever go to stage 5 in registers, which keeps stage 5 to a subtraction,
  // a shift and an addition. The straw sits in the sector the seed ends up
  // in, so its position there is 4 tube - edge whichever row it came from.
  logic signed [15:0] here_5, lever_base_5;
  logic [1:0]         lever_shift_5;
  logic               lever_valid_5;

  always_comb begin
    next[4]  = ring[4];
    corner_4 = CORNER[ring[4].layer];
    better   = better_4;
    best_we        = better;
    best_key_wdata = {key_4, ring[4].dir};
    best_wdata     = {tube_4, ref_4};
    best_next      = better ? best_wdata : best_4;
    if (better)
      next[4].found = 1'b1;
    final_dir = better ? ring[4].dir : best_dir_4;

    move_up   = 1'b0;
    move_down = 1'b0;
    if (ring[4].reading) begin
      next[4].reading = 1'b0;
      if (ring[4].last && next[4].found) begin
        move_up   = final_dir == 2'd1;
        move_down = final_dir == 2'd2;
      end
    end
    if (move_up)
      next[4].sector = (ring[4].sector == 3'd5) ? 3'd0 : ring[4].sector + 3'd1;
    if (move_down)
      next[4].sector = (ring[4].sector == 3'd0) ? 3'd5 : ring[4].sector - 3'd1;

    track_moved       = track_4;
    track_moved.q     = track_4.q + (move_up ? CORNER_NEG[ring[4].layer]
                                             : (move_down ? corner_4 : 16'sd0));
    track_moved.slope = track_4.slope + (move_up ? -16'sd4 : (move_down ? 16'sd4 : 16'sd0));
    for (int k = 0; k < 4; k++)
      track_moved.hist[k] = track_4.hist[k]
                            + ((move_up || move_down) ? 12'(corner_below(ring[4].layer, k, move_up))
                                                      : 12'd0);
  end

  always_ff @(posedge clk_eng) begin
    here_5        <= 16'({best_next.tube, 2'b00}) - EDGE[ring[4].layer];
    best_5        <= best_next;
    lever_valid_5 <= ring[4].busy && (track_moved.hist_valid[3] || track_moved.hist_valid[1]
                                      || track_moved.hist_valid[0]);
    if (track_moved.hist_valid[3]) begin
      lever_base_5  <= hist_value(track_moved.hist, 3);
      lever_shift_5 <= 2'd2;
    end else if (track_moved.hist_valid[1]) begin
      lever_base_5  <= hist_value(track_moved.hist, 1);
      lever_shift_5 <= 2'd1;
    end else begin
      lever_base_5  <= hist_value(track_moved.hist, 0);
      lever_shift_5 <= 2'd0;
    end
  end

  // Stage 5: slope from the longest lever, stereo offset, candidate entry,
  // step to the next layer or stop, or take a new seed
  logic               layer_done, finish, launch;
  logic signed [15:0] lever, lever_span;
  logic               attach_axial, attach_stereo;
  logic [11:0]        here_next;
  logic               seed_available;
  logic [3:0]         seed_tube;
  logic signed [15:0] seed_position;
  logic [11:0]        seed_ref;

  // Seeds are taken a sector at a time: the sector's tubes are loaded from
  // the scanned words, and the lowest one left is the next seed
  logic               seed_load;
  logic [14:0]        seed_row, seed_lowest, seed_left;
  logic               seed_advance;
  logic               seeds_done;
  logic [17:0]        find_entry_0, find_entry_1;

  always_comb begin
    seed_lowest = '0;
    for (int t = 14; t >= 0; t--)
      if (seed_row[t])
        seed_lowest = 15'(1) << t;
    seed_tube   = '0;
    for (int t = 14; t >= 0; t--)
      if (seed_row[t])
        seed_tube = 4'(t);
    seed_position = 16'($signed({1'b0, seed_tube, 2'b00}) - 8'sd28);
    {find_entry_1, find_entry_0} = seed_words[seed_sector][50:15];
    if (find_entry_0[17] && find_entry_0[5:0] == 6'(seed_tube))
      seed_ref = {1'b1, find_entry_0[16:6]};
    else if (find_entry_1[17] && find_entry_1[5:0] == 6'(seed_tube))
      seed_ref = {1'b1, find_entry_1[16:6]};
    else
      seed_ref = {1'b0, find_entry_1[16:6]};
    seeds_done = !seed_load && seed_row == '0 && seed_sector == 3'd5;
  end

  always_comb begin
    seed_left    = launch ? seed_row & ~seed_lowest : seed_row;
    seed_advance = launching && !seed_load && seed_left == '0 && seed_sector != 3'd5
                   && !seeds_stopped;
  end

  always_comb begin
    seed_available = launching && !seed_load && seed_row != '0 && !seeds_stopped && !seed_limit;
    layer_done = ring[5].busy && ring[5].running && !ring[5].fresh && !ring[5].reading
                 && ring[5].rows == '0;
    finish     = layer_done && (ring[5].layer == 5'd26 || (!ring[5].found && ring[5].missed));
    launch     = !ring[5].busy && seed_available && seeds_issued != 6'(MAX_SEEDS)
                 && !slots_used[3];

    lever_span = here_5 - lever_base_5;
    case (lever_shift_5)
      2'd2:    lever = lever_span >>> 2;
      2'd1:    lever = lever_span >>> 1;
      default: lever = lever_span;
    endcase
    if (!lever_valid_5)
      lever = track_5.slope;

    next[5]     = ring[5];
    track_we    = layer_done || launch;
    track_waddr = ring[5].place;
    // The state after the layer, written only when the layer is done. A
    // history entry is written every layer and its valid bit tells.
    attach_axial           = (ring[5].found && !is_stereo(ring[5].layer)) || launch;
    attach_stereo          = ring[5].found && is_stereo(ring[5].layer) && !launch;
    here_next              = launch ? seed_position[11:0] : here_5[11:0];
    track_wdata            = track_5;
    track_wdata.hist_valid = {track_5.hist_valid[2:0], attach_axial};
    track_wdata.hist       = {track_5.hist[2:0], here_next};
    // the seed position joins after the adder, which keeps the seed logic
    // out of the projection's path
    track_wdata.q          = launch ? seed_position
                                    : (attach_axial ? here_5 + lever : track_5.q + track_5.slope);
    track_wdata.count      = track_5.count + 5'(ring[5].found || launch);
    if (attach_stereo) begin
      track_wdata.stereo       = track_5.stereo + 4'd1;
      track_wdata.has_offset   = 1'b1;
      track_wdata.offset       = 8'(here_5 - track_5.q);
      track_wdata.offset_minus = stereo_minus(ring[5].layer);
    end
    if (attach_axial) begin
      track_wdata.axial = track_5.axial + 5'd1;
      track_wdata.slope = lever;
      if (ring[5].layer >= 5'd16 && !launch)
        track_wdata.outer = 1'b1;
    end

    if (layer_done) begin
      next[5].layer  = ring[5].layer + 5'd1;
      next[5].fresh  = 1'b1;
      next[5].missed = !ring[5].found;
      if (finish) begin
        next[5].busy    = 1'b0;
        next[5].running = 1'b0;
      end
    end

    // A new seed takes an empty place, whose state is zero in stage 5, so
    // the seed straw is written as an attached axial straw at the seed's
    // position. Its offset and older history are never read before they are
    // written.
    if (launch) begin
      next[5]         = '0;
      next[5].place   = ring[5].place;
      next[5].busy    = 1'b1;
      next[5].running = 1'b1;
      next[5].fresh   = 1'b1;
      next[5].slot    = seed_seq[2:0];
      next[5].map     = launch_map;
      next[5].sector  = seed_sector;
      next[5].layer   = 5'd1;
    end
  end

  // Candidate entries {tube, resolved, hit} by slot, in layer order. A
  // launching context attaches nothing in the same cycle, so the seed's
  // entry shares the write port. A slot's entries are read only after its
  // seed has finished, so no read meets a write.
  (* no_rw_check *) logic [17:0] entries [256];
  logic [7:0]  entry_waddr, entry_raddr;
  logic [17:0] entry_rdata;
  logic        entry_we;

  assign entry_we    = (layer_done && ring[5].found) || launch;
  assign entry_waddr = launch ? {seed_seq[2:0], 5'd0} : {ring[5].slot, track_5.count};

  always_ff @(posedge clk_eng) begin
    if (entry_we)
      entries[entry_waddr] <= launch ? {2'b0, seed_tube, seed_ref} : {best_5.tube, best_5.ref_hit};
  end

  always_ff @(posedge clk_eng)
    entry_rdata <= entries[entry_raddr];

  // Ring and token registers
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      for (int s = 0; s < STAGES; s++) begin
        ring[s]       <= '0;
        ring[s].place <= 3'(s);
      end
    end else begin
      for (int s = 0; s < STAGES; s++)
        ring[(s + 1) % STAGES] <= next[s];
    end

    target_1 <= prep_target;
    wide_1   <= prep_wide;
    wide_2   <= wide_1;
    wide_3   <= wide_2;
    // an empty place enters stage 5 with a zero state, from which a new seed
    // starts as if its seed straw were attached
    if (ring[4].busy)
      track_5 <= track_moved;
    else
      track_5 <= '0;
    track_0  <= track_we ? track_wdata : track_5;

    u_2        <= u_1;
    window_3   <= window_bits;
    fraction_3 <= u_2[1:0];
    floor_3    <= tube_index - 6'd8;
    entries_3  <= read_data[71:36];
    key_4      <= key_3;
    below_4    <= pick_below;
    span_4     <= span_3;
    // the comparison with the layer's best so far is made here, a stage
    // early, so that the frame move starts from a register
    better_4   <= ring[3].reading
                  && (pick_below ? (!ring[3].found || {below_distance, 1'b0} < best_key_3)
                                 : (above_ok && (!ring[3].found
                                                 || {above_distance, 1'b1} < best_key_3)));
    floor_4    <= floor_3;
    entries_4  <= entries_3;
  end

  // Retirement. For each attached layer the entry is read, its hit number
  // found (walking the link table if needed), and the hit claimed with a
  // read-before-write of the claim table, which tells whether an earlier
  // kept candidate holds it. A candidate that is not kept gives its new
  // claims back.
  typedef enum logic [1:0] {RET_IDLE, RET_PASS, RET_UNDO} ret_state_t;
  ret_state_t           ret;
  logic [2:0]           ret_id;
  logic [4:0]           ret_index;
  logic [4:0]           ret_end;
  logic [4:0]           ret_shared;
  logic                 ret_pick_any;
  logic [2:0]           ret_pick;
  logic                 ret_short;

  assign ret_pick     = ret_seq[2:0];
  assign ret_pick_any = slot_finished[ret_pick];
  assign {slot_axial, slot_stereo} = slot_counts[ret_pick];
  assign ret_short    = slot_axial < 5'd3 || slot_stereo < 4'd2;

  always_ff @(posedge clk_eng) begin
    if (finish)
      slot_counts[ring[5].slot] <= {track_wdata.axial, track_wdata.stereo};
  end

  // Pass pipeline: entry read, entry register, hit number and claim. An
  // entry that needs a walk sends the pass back to the entry after it, and
  // the entry already read behind it is dropped.
  logic        pass_step, pass_read, pass_empty;
  logic        read_valid_1, read_first_1, read_last_1;
  logic [4:0]  read_index_1;
  logic        entry_valid, entry_first, entry_last;
  logic [4:0]  entry_index;
  logic [17:0] entry;
  logic        walk_start;
  logic        claim_valid, claim_first, claim_last;
  logic [10:0] claim_hit;
  logic        claim_old;
  logic        resolved_valid, resolved_first, resolved_last;
  logic [10:0] resolved_hit;
  logic        ref_full;

  typedef enum logic [1:0] {WALK_IDLE, WALK_READ, WALK_WAIT, WALK_CHECK} walk_t;
  walk_t       walk;
  logic [10:0] walk_hit;
  logic [5:0]  walk_tube;
  logic        walk_first, walk_last, walk_found;

  assign walk_start  = entry_valid && !entry[11];
  assign pass_step   = ret == RET_PASS && ret_index != ret_end && !ref_full
                       && walk == WALK_IDLE && !walk_start;
  assign pass_read   = pass_step;
  assign pass_empty  = !read_valid_1 && !entry_valid && walk == WALK_IDLE && !claim_valid;
  assign entry_raddr = {ret_id, ret_index};

  // A walk ends on the straw's entry, or on the list end, which cannot
  // happen for a marked straw
  assign walk_found = walk == WALK_CHECK && (link_data[5:0] == walk_tube || !link_data[17]);
  assign link_valid = walk == WALK_READ;
  assign link_hit   = walk_hit;

  always_comb begin
    resolved_valid = entry_valid && entry[11];
    resolved_hit   = entry[10:0];
    resolved_first = entry_first;
    resolved_last  = entry_last;
    if (walk_found) begin
      resolved_valid = 1'b1;
      resolved_hit   = link_data[17] ? link_data[16:6] : walk_hit;
      resolved_first = walk_first;
      resolved_last  = walk_last;
    end
  end

  // Claim table, a bit per hit, claimed by read-before-write. Marking clears
  // the bits of the hits it marks on the other port.
  logic        claim_we, claim_wdata, claim_rdata;
  logic [10:0] claim_addr;
  logic        undo_write;
  logic [10:0] undo_hit;

  assign claim_we    = resolved_valid || undo_write;
  assign claim_wdata = !undo_write;
  assign claim_addr  = undo_write ? undo_hit : resolved_hit;

  // The retiring window and the window being marked never share a hit, so
  // the two ports never meet on one address, and no_rw_check lets the
  // table map to one DP16KD
  /* verilator lint_off MULTIDRIVEN */
  (* no_rw_check *) logic claims [2048];
  /* verilator lint_on MULTIDRIVEN */

  // one process per port, so that each maps to its own RAM port
  /* verilator lint_off MULTIDRIVEN */
  always @(posedge clk_eng) begin
    if (claim_we)
      claims[claim_addr] <= claim_wdata;
    claim_rdata <= claims[claim_addr];
  end

  always @(posedge clk_eng) begin
    if (claim_clear)
      claims[claim_clear_hit] <= 1'b0;
  end
  /* verilator lint_on MULTIDRIVEN */

  assign claim_old = claim_rdata;

  // Reference queue with a speculative tail, {last, hit, axial and stereo
  // counts}. The undo pass reads its own copy of {newly claimed, hit}.
  logic [20:0]         ref_mem [2**REF_LOG2];
  logic [11:0]         undo_mem [2**REF_LOG2];
  logic [REF_LOG2:0]   ref_write, ref_commit, ref_read, undo_read;
  logic                ref_push;
  logic [20:0]         ref_word;
  logic [11:0]         undo_word;

  assign ref_full  = (ref_write - ref_read) >= (REF_LOG2 + 1)'(2**REF_LOG2 - 4);
  assign ref_push  = claim_valid;

  assign undo_word  = undo_mem[undo_read[REF_LOG2-1:0]];
  assign undo_write = ret == RET_UNDO && undo_read != ref_write && undo_word[11];
  assign undo_hit   = undo_word[10:0];

  always_ff @(posedge clk_eng) begin
    if (ref_push) begin
      ref_mem[ref_write[REF_LOG2-1:0]]  <= {claim_last, claim_hit, slot_axial, slot_stereo};
      undo_mem[ref_write[REF_LOG2-1:0]] <= {!claim_old, claim_hit};
    end
  end

  assign ref_word   = ref_mem[ref_read[REF_LOG2-1:0]];
  assign ref_valid  = ref_read != ref_commit;
  assign ref_last   = ref_word[20];
  assign ref_hit    = ref_word[19:9];
  assign ref_axial  = ref_word[8:4];
  assign ref_stereo = 5'(ref_word[3:0]);

  // Window control, seeds, slot records and retirement
  logic ret_duplicate, launch_over, window_retired;
  logic search_pick_any, search_pick;
  logic newest;

  // more than half of the hits after the seed are shared: 2 * shared > hits - 1
  assign ret_duplicate  = {ret_shared, 1'b0} >= 6'(ret_end);
  assign slot_retired   = (ret == RET_IDLE && ret_pick_any && ret_short)
                          || (ret == RET_PASS && ret_index == ret_end && pass_empty);
  assign launch_over    = launching && seeds_ready && !launch
                          && (seeds_stopped || seed_limit || seeds_done);
  assign window_retired = window_count != '0 && window_launched[0] && window_reported[0]
                          && ret_seq == window_end[0] && ret == RET_IDLE;
  assign ready          = !launching && window_count != 2'd2;
  assign newest         = 1'(window_count - 2'd1);

  // A window's map is free once its seeds are launched and none still runs
  always_comb begin
    search_pick_any = 1'b0;
    search_pick     = 1'b0;
    for (int i = 1; i >= 0; i--)
      if (2'(i) < window_count && window_launched[i] && !window_reported[i]
          && running[window_map[i]] == '0) begin
        search_pick_any = 1'b1;
        search_pick     = 1'(i);
      end
  end

  always_ff @(posedge clk_eng) begin
    done        <= 1'b0;
    search_done <= 1'b0;

    if (rst_eng) begin
      launching      <= 1'b0;
      scan_issuing   <= 1'b0;
      scan_valid     <= '0;
      seeds_ready    <= 1'b0;
      seed_seq       <= '0;
      running        <= '0;
      window_count   <= '0;
      kept           <= '0;
      kept_limit     <= 1'b0;
      slot_finished  <= '0;
      slots_used     <= '0;
      ret            <= RET_IDLE;
      ret_seq        <= '0;
      read_valid_1   <= 1'b0;
      entry_valid    <= 1'b0;
      claim_valid    <= 1'b0;
      walk           <= WALK_IDLE;
      ref_write      <= '0;
      ref_commit     <= '0;
      ref_read       <= '0;
      stat_reads     <= '0;
    end else begin

      // Window start and the layer-0 scan
      if (start && ready) begin
        launching     <= 1'b1;
        launch_map    <= start_map;
        seeds_stopped <= 1'b0;
        seeds_issued  <= '0;
        seed_limit    <= 1'b0;
        seed_sector   <= '0;
        seed_load     <= 1'b1;
        seed_row      <= '0;
        seeds_ready   <= 1'b0;
        scan_issuing  <= 1'b1;
        scan_issue    <= '0;
        scan_returned <= '0;
        stat_reads    <= 16'd6;
      end

      if (scan_issuing) begin
        scan_issue <= scan_issue + 3'd1;
        if (scan_issue == 3'd5)
          scan_issuing <= 1'b0;
      end
      scan_valid  <= {scan_valid[0], scan_issuing};
      scan_sector <= {scan_sector[0], scan_issue};
      if (scan_valid[1]) begin
        scan_returned <= scan_returned + 3'd1;
        if (scan_returned == 3'd5)
          seeds_ready <= 1'b1;
      end

      // a stop in the cycle a window starts belongs to the window before it
      if (stop_seeds && !(start && ready))
        seeds_stopped <= 1'b1;
      if (issue)
        stat_reads <= stat_reads + 16'd1;

      // Seeds: tube-ID order, at most 32
      // a sector's word is loaded once the scan has returned it
      if (launching && seed_load && scan_returned > seed_sector) begin
        seed_row  <= seed_words[seed_sector][14:0];
        seed_load <= 1'b0;
      end
      if (seed_advance) begin
        seed_sector <= seed_sector + 3'd1;
        seed_load   <= 1'b1;
      end
      if (seed_available && seeds_issued == 6'(MAX_SEEDS))
        seed_limit <= 1'b1;

      if (launch) begin
        seed_row                       <= seed_row & ~seed_lowest;
        seeds_issued                   <= seeds_issued + 6'd1;
        seed_seq                       <= seed_seq + 7'd1;
      end

      if (finish)
        slot_finished[ring[5].slot] <= 1'b1;
      slots_used <= slots_used + 4'(launch) - 4'(slot_retired);

      for (int m = 0; m < 2; m++)
        running[m] <= running[m] + 4'(launch && launch_map == 1'(m))
                                 - 4'(finish && ring[5].map == 1'(m));

      // Windows: the map is reported free once its seeds are done, and the
      // window leaves in order once its last candidate has retired
      if (search_pick_any) begin
        search_done     <= 1'b1;
        search_done_map <= window_map[search_pick];
      end

      if (window_retired) begin
        done             <= 1'b1;
        done_tracks      <= kept;
        done_track_limit <= kept_limit | window_limit[0];
        kept             <= '0;
        kept_limit       <= 1'b0;
      end

      for (int i = 0; i < 2; i++) begin
        logic [1:0] from;
        from = window_retired ? 2'(i + 1) : 2'(i);
        if (from < 2'd2) begin
          window_map[i]      <= window_map[from[0]];
          window_launched[i] <= window_launched[from[0]];
          window_reported[i] <= window_reported[from[0]]
                                || (search_pick_any && search_pick == from[0]);
          window_limit[i]    <= window_limit[from[0]];
          window_end[i]      <= window_end[from[0]];
          if (launch_over && from[0] == newest) begin
            window_launched[i] <= 1'b1;
            window_end[i]      <= seed_seq;
            window_limit[i]    <= seed_limit;
          end
        end
      end
      if (start && ready) begin
        window_map[1'(window_count - 2'(window_retired))]      <= start_map;
        window_launched[1'(window_count - 2'(window_retired))] <= 1'b0;
        window_reported[1'(window_count - 2'(window_retired))] <= 1'b0;
      end
      window_count <= window_count + 2'(start && ready) - 2'(window_retired);

      if (launch_over) begin
        launching   <= 1'b0;
      end

      // Retirement in seed order
      read_valid_1 <= pass_read;
      read_first_1 <= ret_index == 5'd0;
      read_last_1  <= ret_index + 5'd1 == ret_end;
      read_index_1 <= ret_index;
      entry_valid  <= read_valid_1 && !walk_start;
      entry        <= entry_rdata;
      entry_first  <= read_first_1;
      entry_last   <= read_last_1;
      entry_index  <= read_index_1;
      claim_valid <= resolved_valid;
      claim_hit   <= resolved_hit;
      claim_first <= resolved_first;
      claim_last  <= resolved_last;

      if (ref_push) begin
        ref_write <= ref_write + 1'b1;
        if (claim_old && !claim_first)
          ret_shared <= ret_shared + 5'd1;
      end

      case (walk)
        WALK_IDLE:
          if (walk_start) begin
            walk       <= WALK_READ;
            walk_hit   <= entry[10:0];
            walk_tube  <= entry[17:12];
            walk_first <= entry_first;
            walk_last  <= entry_last;
          end
        WALK_READ:  walk <= WALK_WAIT;
        WALK_WAIT:  walk <= WALK_CHECK;
        WALK_CHECK: begin
          if (walk_found)
            walk <= WALK_IDLE;
          else begin
            walk     <= WALK_READ;
            walk_hit <= link_data[16:6];
          end
        end
      endcase

      case (ret)
        RET_IDLE: begin
          if (ret_pick_any) begin
            if (ret_short) begin
              slot_finished[ret_pick] <= 1'b0;
              ret_seq              <= ret_seq + 7'd1;
            end else begin
              ret        <= RET_PASS;
              ret_id     <= ret_pick;
              ret_index     <= '0;
              ret_end       <= slot_axial + 5'(slot_stereo);
              ret_shared    <= '0;
            end
          end
        end
        RET_PASS: begin
          // shared claims only grow, so a duplicate is known early
          if (ret_duplicate)
            ret_index <= ret_end;
          else if (walk_start)
            ret_index <= entry_index + 5'd1;
          else if (pass_step)
            ret_index <= ret_index + 5'd1;

          // the last claim has landed once the pipeline is empty
          if (ret_index == ret_end && pass_empty) begin
            slot_finished[ret_id] <= 1'b0;
            ret_seq            <= ret_seq + 7'd1;
            if (ret_duplicate || kept == 5'(MAX_KEPT)) begin
              if (!ret_duplicate)
                kept_limit <= 1'b1;
              undo_read <= ref_commit;
              ret       <= RET_UNDO;
            end else begin
              kept       <= kept + 5'd1;
              ref_commit <= ref_write;
              ret        <= RET_IDLE;
            end
          end
        end
        RET_UNDO: begin
          if (undo_read != ref_write)
            undo_read <= undo_read + 1'b1;
          else begin
            ref_write <= ref_commit;
            ret       <= RET_IDLE;
          end
        end
        default: ret <= RET_IDLE;
      endcase

      if (ref_valid && ref_ready)
        ref_read <= ref_read + 1'b1;
    end
  end

endmodule

`default_nettype wire
