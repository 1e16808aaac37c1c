// Track finder of one engine. Seeds are the marked layer-0 straws of a
// window's map in tube-ID order. Running seeds live in a ring of six pipeline
// stages, one seed per stage, so each seed issues one map-row read per turn
// and no stage picks one seed out of many. Finished seeds retire in seed
// order: short and duplicate candidates are dropped, and the hits of the
// first 16 kept ones leave as hit numbers in layer order. A window's map is
// free once its seeds have finished, and the next window may start seeding
// while the last one is still retiring.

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

  // kind 0: edge, 1: corner, 2: edge - corner, 3: edge + corner,
  // 4: corner of the layer (k + 1) below, 5: edge - corner + k, 6: its negative
  function automatic logic [31:0][15:0] layer_table(input int kind, input int k);
    for (int l = 0; l < 32; l++) begin
      int half_width;
      half_width = 2 * (tubes_of(l) - 1);
      case (kind)
        0:       layer_table[l] = 16'(half_width);
        1:       layer_table[l] = 16'(corner_of(l));
        2:       layer_table[l] = 16'(half_width - corner_of(l));
        3:       layer_table[l] = 16'(half_width + corner_of(l));
        5:       layer_table[l] = 16'(half_width - corner_of(l) + k);
        6:       layer_table[l] = 16'(corner_of(l) - half_width - k);
        default: layer_table[l] = 16'(corner_of(l - k - 1));
      endcase
    end
  endfunction

  function automatic logic [31:0][35:0] mask_table();
    for (int l = 0; l < 32; l++)
      mask_table[l] = 36'((64'd1 << tubes_of(l)) - 64'd1);
  endfunction

  localparam logic [31:0][15:0] EDGE           = layer_table(0, 0);
  localparam logic [31:0][15:0] CORNER         = layer_table(1, 0);
  localparam logic [31:0][15:0] EDGE_MINUS     = layer_table(2, 0);
  localparam logic [31:0][15:0] EDGE_PLUS      = layer_table(3, 0);
  localparam logic [31:0][15:0] CORNER_BELOW_1 = layer_table(4, 0);
  localparam logic [31:0][15:0] CORNER_BELOW_2 = layer_table(4, 1);
  localparam logic [31:0][15:0] CORNER_BELOW_3 = layer_table(4, 2);
  localparam logic [31:0][15:0] CORNER_BELOW_4 = layer_table(4, 3);
  localparam logic [31:0][35:0] TUBE_MASK      = mask_table();
  localparam logic [31:0][15:0] LOW_NORMAL     = layer_table(5, 6);
  localparam logic [31:0][15:0] LOW_WIDE       = layer_table(5, 24);
  localparam logic [31:0][15:0] HIGH_NORMAL    = layer_table(6, 6);
  localparam logic [31:0][15:0] HIGH_WIDE      = layer_table(6, 24);

  function automatic logic signed [15:0] corner_below(input logic [4:0] layer, input int k);
    case (k)
      0:       return CORNER_BELOW_1[layer];
      1:       return CORNER_BELOW_2[layer];
      2:       return CORNER_BELOW_3[layer];
      default: return CORNER_BELOW_4[layer];
    endcase
  endfunction

  function automatic logic is_stereo(input logic [4:0] layer);
    return layer >= 5'd8 && layer <= 5'd15;
  endfunction

  // stereo+ are layers 8, 9, 12, 13 and stereo- 10, 11, 14, 15
  function automatic logic stereo_minus(input logic [4:0] layer);
    return is_stereo(layer) && layer[1];
  endfunction

  // Nearest-straw order for target fraction f: offsets k from tube floor(u/4)
  // sorted by |4k - f| and then by k (the lower position wins a tie)
  localparam logic [12:0][3:0] ORDER_0 = {4'd6, -4'sd6, 4'd5, -4'sd5, 4'd4, -4'sd4, 4'd3,
                                          -4'sd3, 4'd2, -4'sd2, 4'd1, -4'sd1, 4'd0};
  localparam logic [12:0][3:0] ORDER_1 = {-4'sd6, 4'd6, -4'sd5, 4'd5, -4'sd4, 4'd4, -4'sd3,
                                          4'd3, -4'sd2, 4'd2, -4'sd1, 4'd1, 4'd0};
  localparam logic [12:0][3:0] ORDER_3 = {4'd7, -4'sd5, 4'd6, -4'sd4, 4'd5, -4'sd3, 4'd4,
                                          -4'sd2, 4'd3, -4'sd1, 4'd2, 4'd0, 4'd1};

  function automatic logic signed [3:0] order_k(input logic [1:0] f, input int i);
    case (f)
      2'd0:    return ORDER_0[i];
      2'd3:    return ORDER_3[i];
      default: return ORDER_1[i];
    endcase
  endfunction

  function automatic logic [5:0] order_distance(input logic [1:0] f, input int i);
    int d;
    d = 4 * int'(order_k(f, i)) - int'(f);
    return 6'(d < 0 ? -d : d);
  endfunction

  // Per fraction and rank: {rank key 2|delta| + (delta > 0), delta}, as a
  // table so that nothing is added after the priority encoder
  function automatic logic [63:0][12:0] straw_table();
    for (int f = 0; f < 4; f++)
      for (int i = 0; i < 16; i++) begin
        int k, d;
        k = (i < 13) ? int'(order_k(2'(f), i)) : 0;
        d = 4 * k - f;
        straw_table[f * 16 + i] = {6'(2 * (d < 0 ? -d : d) + (d > 0 ? 1 : 0)), 7'(d)};
      end
  endfunction

  localparam logic [63:0][12:0] STRAW = straw_table();

  // Seed state in the ring
  typedef struct packed {
    logic                busy;
    logic                running;
    logic                fresh;
    logic                reading;
    logic                map;
    logic [2:0]          slot;
    logic [2:0]          sector;
    logic [4:0]          layer;
    logic signed [15:0]  q;
    logic signed [15:0]  slope;
    logic signed [7:0]   offset;
    logic                has_offset;
    logic                outer;
    logic                missed;
    logic [3:0]          hist_valid;
    logic [3:0][11:0]    hist;
    logic [2:0]          rows;
    logic                rows_known;
    logic                wide;
    logic signed [15:0]  target;
    logic [1:0]          dir;
    logic                last;
    logic                found;
    logic [1:0]          best_dir;
    logic [5:0]          best_key;
    logic [5:0]          best_tube;
    logic [11:0]         best_ref;
    logic signed [15:0]  here;
  } seed_t;

  seed_t ring [STAGES];
  seed_t next [STAGES];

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
  logic [1:0][3:0] running;

  // Windows in the finder, oldest first: {map, seeds all launched, search
  // reported, more than 32 seeds, sequence number after its last seed}
  logic [1:0]      window_map, window_launched, window_reported, window_limit;
  logic [1:0][6:0] window_end;
  logic [1:0]      window_count;
  logic [4:0]      kept;
  logic            kept_limit;

  // Finished candidates wait in slots, by sequence number modulo 8, until
  // they retire, so a ring context is free as soon as its seed stops
  typedef enum logic [1:0] {SLOT_FREE, SLOT_RUNNING, SLOT_FINISHED} slot_state_t;
  slot_state_t  slot_state  [SLOTS];
  logic [4:0]   slot_axial  [SLOTS];
  logic [4:0]   slot_stereo [SLOTS];
  logic [SLOTS-1:0] slot_few_axial, slot_few_stereo;   // below 3 axial, 2 stereo
  logic [26:0]  slot_layers [SLOTS];

  // Seed scan of the six layer-0 rows
  logic              scan_issuing;
  logic [2:0]        scan_issue;
  logic [1:0]        scan_valid;
  logic [1:0][2:0]   scan_sector;
  logic [2:0]        scan_returned;
  logic [5:0][14:0]  seed_bits;
  logic [35:0]       seed_entries [6];
  logic              seeds_ready;
  logic              seed_valid;
  logic [2:0]        seed_sector;

  // Stage 0: target and reach of a fresh layer, and the read of its own row
  // or of the next neighbour row
  logic signed [15:0] prep_target;
  logic               prep_wide;
  logic [2:0]         issue_sector;
  logic               issue;
  logic [1:0]         issue_dir;

  always_comb begin
    next[0]     = ring[0];
    prep_target = ring[0].q;
    if (is_stereo(ring[0].layer) && ring[0].has_offset)
      prep_target = stereo_minus(ring[0].layer) ? ring[0].q - 16'(ring[0].offset)
                                                : ring[0].q + 16'(ring[0].offset);
    prep_wide = is_stereo(ring[0].layer) ? !ring[0].has_offset
                                         : (ring[0].layer >= 5'd16 && !ring[0].outer);
    if (ring[0].fresh) begin
      next[0].fresh      = 1'b0;
      next[0].target     = prep_target;
      next[0].wide       = prep_wide;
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

  // Stage 1: the target in tube units of the row being read, and the base
  // that turns a straw's delta into its position in the frame the seed ends
  // up in
  logic signed [15:0] u_1, u_2;
  logic signed [15:0] base_1, base_2, base_3, base_4;

  // A neighbour's row is read when target and reach get past its first
  // tube, on the next turn
  logic [15:0] threshold_low, threshold_high;
  logic [1:0]  neighbours;

  always_comb begin
    next[1] = ring[1];
    threshold_low  = ring[1].wide ? LOW_WIDE[ring[1].layer] : LOW_NORMAL[ring[1].layer];
    threshold_high = ring[1].wide ? HIGH_WIDE[ring[1].layer] : HIGH_NORMAL[ring[1].layer];
    neighbours = {ring[1].target <= $signed(threshold_low),
                  ring[1].target >= $signed(threshold_high)};
    if (!ring[1].rows_known) begin
      next[1].rows_known = 1'b1;
      next[1].rows[2:1]  = neighbours;
      if (ring[1].reading && ring[1].dir == 2'd0)
        next[1].last = neighbours == '0;
    end

    case (ring[1].dir)
      2'd1:    base_1 = ring[1].target - $signed(CORNER[ring[1].layer]);
      2'd2:    base_1 = ring[1].target + $signed(CORNER[ring[1].layer]);
      default: base_1 = ring[1].target;
    endcase
    case (ring[1].dir)
      2'd1:    u_1 = ring[1].target + $signed(EDGE_MINUS[ring[1].layer]);
      2'd2:    u_1 = ring[1].target + $signed(EDGE_PLUS[ring[1].layer]);
      default: u_1 = ring[1].target + $signed(EDGE[ring[1].layer]);
    endcase
  end

  // Stage 2: the row's tubes around the target
  logic [35:0]         row_tubes;
  logic [63:0]         row_padded;
  logic signed [15:0]  tube_floor;
  logic [13:0]         window_bits, window_3;
  logic [1:0]          fraction_3;
  logic [5:0]          floor_3;
  logic [35:0]         entries_3;

  always_comb begin
    next[2]    = ring[2];
    row_tubes  = read_data[35:0] & TUBE_MASK[ring[2].layer];
    row_padded = {14'd0, row_tubes, 14'd0};
    tube_floor = u_2 >>> 2;
    window_bits = '0;
    if (tube_floor >= -16'sd8 && tube_floor <= 16'sd42)
      window_bits = row_padded[6'(tube_floor + 16'sd8) +: 14];
  end

  // Stage 3: nearest marked straw within reach, by its rank in the order
  logic [12:0]       ordered;
  logic              found_4;
  logic [3:0]        rank;
  logic [5:0]        floor_4;
  logic [35:0]       entries_4;

  always_comb begin
    next[3] = ring[3];
    for (int i = 0; i < 13; i++)
      ordered[i] = window_3[order_k(fraction_3, i) + 6]
                   && order_distance(fraction_3, i) <= (ring[3].wide ? 6'd24 : 6'd6);
    rank = '0;
    for (int i = 12; i >= 0; i--)
      if (ordered[i])
        rank = 4'(i);
  end

  // Stage 4: best of the layer's rows, and the move into a neighbour's frame.
  // A straw's rank is 2|delta| plus one above the target, so the lower rank
  // wins and a tie goes to the lower position.
  logic               better;
  logic [1:0]         final_dir;
  logic signed [15:0] corner_4, here_4;
  logic [11:0]        ref_4;
  logic signed [3:0]  k_4;
  logic signed [6:0]  delta_4;
  logic [5:0]         key_4, tube_4;

  always_comb
    tube_4 = floor_4 + 6'(k_4);

  // the straw's hit, when it is one of the row's two newest first hits
  always_comb begin
    if (entries_4[17] && entries_4[5:0] == tube_4)
      ref_4 = {1'b1, entries_4[16:6]};
    else if (entries_4[35] && entries_4[23:18] == tube_4)
      ref_4 = {1'b1, entries_4[34:24]};
    else
      ref_4 = {1'b0, entries_4[34:24]};
  end

  always_comb begin
    next[4]  = ring[4];
    corner_4 = CORNER[ring[4].layer];
    here_4   = base_4 + 16'(delta_4);
    better   = ring[4].reading && found_4 && (!ring[4].found || key_4 < ring[4].best_key);
    if (better) begin
      next[4].found     = 1'b1;
      next[4].best_dir  = ring[4].dir;
      next[4].best_key  = key_4;
      next[4].best_tube = tube_4;
      next[4].best_ref  = ref_4;
      next[4].here      = here_4;
    end
    final_dir = next[4].best_dir;

    if (ring[4].reading) begin
      next[4].reading = 1'b0;
      if (ring[4].last && next[4].found) begin
        if (final_dir == 2'd1) begin
          next[4].sector = (ring[4].sector == 3'd5) ? 3'd0 : ring[4].sector + 3'd1;
          next[4].q      = ring[4].q - corner_4;
          next[4].slope  = ring[4].slope - 16'sd4;
          for (int k = 0; k < 4; k++)
            next[4].hist[k] = 12'(hist_value(ring[4].hist, k) - corner_below(ring[4].layer, k));
        end else if (final_dir == 2'd2) begin
          next[4].sector = (ring[4].sector == 3'd0) ? 3'd5 : ring[4].sector - 3'd1;
          next[4].q      = ring[4].q + corner_4;
          next[4].slope  = ring[4].slope + 16'sd4;
          for (int k = 0; k < 4; k++)
            next[4].hist[k] = 12'(hist_value(ring[4].hist, k) + corner_below(ring[4].layer, k));
        end
      end
    end
  end

  // Stage 5: slope from the longest lever, stereo offset, candidate entry,
  // step to the next layer or stop, or take a new seed
  logic               layer_done, finish, launch;
  logic signed [15:0] lever;
  logic               seed_available;
  logic [3:0]         seed_tube;
  logic signed [15:0] seed_position;
  logic [11:0]        seed_ref;

  // The next seed is looked up ahead in two steps: the lowest sector with a
  // marked layer-0 tube, then its first tube and that tube's hit from the
  // scanned row word
  logic [5:0]         sector_any;
  logic [2:0]         find_sector;
  logic               seed_row_valid;
  logic [14:0]        seed_row;
  logic [35:0]        seed_row_entries;
  logic [3:0]         find_tube;
  logic [17:0]        find_entry_0, find_entry_1;

  always_comb begin
    for (int i = 0; i < 6; i++)
      sector_any[i] = seed_bits[i] != '0;
    find_sector = '0;
    for (int i = 5; i >= 0; i--)
      if (sector_any[i])
        find_sector = 3'(i);
    find_tube = '0;
    for (int t = 14; t >= 0; t--)
      if (seed_row[t])
        find_tube = 4'(t);
    find_entry_0 = seed_row_entries[17:0];
    find_entry_1 = seed_row_entries[35:18];
  end

  always_comb begin
    seed_available = launching && seeds_ready && seed_valid && !seeds_stopped && !seed_limit;
    layer_done = ring[5].busy && ring[5].running && !ring[5].fresh && !ring[5].reading
                 && ring[5].rows == '0;
    finish     = layer_done && (ring[5].layer == 5'd26 || (!ring[5].found && ring[5].missed));
    launch     = !ring[5].busy && seed_available && seeds_issued != 6'(MAX_SEEDS)
                 && slot_state[seed_seq[2:0]] == SLOT_FREE;

    lever = ring[5].slope;
    if (ring[5].hist_valid[3])
      lever = (ring[5].here - hist_value(ring[5].hist, 3)) >>> 2;
    else if (ring[5].hist_valid[1])
      lever = (ring[5].here - hist_value(ring[5].hist, 1)) >>> 1;
    else if (ring[5].hist_valid[0])
      lever = ring[5].here - hist_value(ring[5].hist, 0);

    next[5] = ring[5];

    if (layer_done) begin
      next[5].layer      = ring[5].layer + 5'd1;
      next[5].fresh      = 1'b1;
      next[5].hist_valid = {ring[5].hist_valid[2:0], 1'b0};
      next[5].hist       = {ring[5].hist[2:0], 12'd0};
      next[5].q          = ring[5].q + ring[5].slope;
      next[5].missed     = !ring[5].found;
      if (ring[5].found) begin
        if (is_stereo(ring[5].layer)) begin
          next[5].has_offset = 1'b1;
          next[5].offset     = 8'(stereo_minus(ring[5].layer) ? ring[5].q - ring[5].here
                                                               : ring[5].here - ring[5].q);
        end else begin
          next[5].slope      = lever;
          next[5].q          = ring[5].here + lever;
          next[5].hist_valid = {ring[5].hist_valid[2:0], 1'b1};
          next[5].hist       = {ring[5].hist[2:0], ring[5].here[11:0]};
          if (ring[5].layer >= 5'd16)
            next[5].outer = 1'b1;
        end
      end
      if (finish) begin
        next[5].busy    = 1'b0;
        next[5].running = 1'b0;
      end
    end

    if (launch) begin
      next[5]            = '0;
      next[5].busy       = 1'b1;
      next[5].running    = 1'b1;
      next[5].fresh      = 1'b1;
      next[5].slot       = seed_seq[2:0];
      next[5].map        = launch_map;
      next[5].sector     = seed_sector;
      next[5].layer      = 5'd1;
      next[5].q          = seed_position;
      next[5].hist_valid = 4'b0001;
      next[5].hist[0]    = seed_position[11:0];
    end
  end

  // Candidate entries {tube, resolved, hit} by slot and layer
  logic [7:0]  entry_waddr, entry_raddr;
  logic [17:0] entry_rdata;
  logic        entry_we;

  // A launching context attaches nothing in the same cycle, so the seed's
  // entry shares the write port
  assign entry_we    = (layer_done && ring[5].found) || launch;
  assign entry_waddr = launch ? {seed_seq[2:0], 5'd0} : {ring[5].slot, ring[5].layer};

  sdp_ram #(.WIDTH(18), .DEPTH_LOG2(8)) entries (
    .wclk(clk_eng), .we(entry_we), .waddr(entry_waddr),
    .wdata(launch ? {2'b0, seed_tube, seed_ref} : {ring[5].best_tube, ring[5].best_ref}),
    .rclk(clk_eng), .re(1'b1), .raddr(entry_raddr), .rdata(entry_rdata)
  );

  // Ring and token registers
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      for (int s = 0; s < STAGES; s++)
        ring[s] <= '0;
    end else begin
      for (int s = 0; s < STAGES; s++)
        ring[(s + 1) % STAGES] <= next[s];
    end

    u_2        <= u_1;
    base_2     <= base_1;
    base_3     <= base_2;
    base_4     <= base_3;
    window_3   <= window_bits;
    fraction_3 <= u_2[1:0];
    floor_3    <= 6'(tube_floor);
    entries_3  <= read_data[71:36];
    found_4    <= ordered != '0;
    // the straw from its rank: offset k, delta 4k - f, and the rank 2|delta|
    // plus one above the target
    k_4        <= order_k(fraction_3, int'(rank));
    {key_4, delta_4} <= STRAW[{fraction_3, rank}];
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
  logic [6:0]           ret_seq;
  logic [4:0]           ret_layer;
  logic [26:0]          ret_remaining;
  logic [4:0]           ret_shared;
  logic [5:0]           ret_hits;   // hits - 1
  logic                 ret_pick_any;
  logic [2:0]           ret_pick;
  logic                 ret_short;

  assign ret_pick     = ret_seq[2:0];
  assign ret_pick_any = slot_state[ret_pick] == SLOT_FINISHED;
  assign ret_short    = slot_few_axial[ret_pick] || slot_few_stereo[ret_pick];

  // Pass pipeline: entry read, entry register, hit number and claim. An
  // entry that needs a walk sends the pass back to the layer after it, and
  // the entry already read behind it is dropped.
  logic        pass_step, pass_read, pass_empty;
  logic        read_valid_1, read_first_1, read_last_1;
  logic [26:0] read_rest_1;
  logic        entry_valid, entry_first, entry_last;
  logic [26:0] entry_rest;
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
  assign pass_step   = ret == RET_PASS && ret_remaining != '0 && !ref_full
                       && walk == WALK_IDLE && !walk_start;
  assign pass_read   = pass_step;
  assign pass_empty  = !read_valid_1 && !entry_valid && walk == WALK_IDLE && !claim_valid;
  assign entry_raddr = {ret_id, ret_layer};

  // The pass visits the attached layers only
  always_comb begin
    ret_layer = '0;
    for (int l = 26; l >= 0; l--)
      if (ret_remaining[l])
        ret_layer = 5'(l);
  end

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

  // Reference queue with a speculative tail: {last, newly claimed, hit,
  // axial and stereo counts}
  logic [22:0]         ref_mem [2**REF_LOG2];
  logic [REF_LOG2:0]   ref_write, ref_commit, ref_read, undo_read;
  logic                ref_push;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0]         undo_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ref_full  = (ref_write - ref_read) >= (REF_LOG2 + 1)'(2**REF_LOG2 - 4);
  assign ref_push  = claim_valid;
  assign undo_word = ref_mem[undo_read[REF_LOG2-1:0]];
  assign undo_write = ret == RET_UNDO && undo_read != ref_write && undo_word[21];
  assign undo_hit   = undo_word[20:10];

  always_ff @(posedge clk_eng) begin
    if (ref_push)
      ref_mem[ref_write[REF_LOG2-1:0]] <= {claim_last, !claim_old, claim_hit,
                                           slot_axial[ret_id], slot_stereo[ret_id]};
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] ref_word;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ref_word   = ref_mem[ref_read[REF_LOG2-1:0]];
  assign ref_valid  = ref_read != ref_commit;
  assign ref_last   = ref_word[22];
  assign ref_hit    = ref_word[20:10];
  assign ref_axial  = ref_word[9:5];
  assign ref_stereo = ref_word[4:0];

  // Window control, seeds, slot records and retirement
  logic ret_duplicate, launch_over, window_retired;
  logic search_pick_any, search_pick;
  logic newest;

  assign ret_duplicate  = {ret_shared, 1'b0} > ret_hits;
  assign launch_over    = launching && seeds_ready && !launch
                          && (seeds_stopped || seed_limit
                              || (sector_any == '0 && !seed_valid && !seed_row_valid));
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
      seeds_ready    <= 1'b0;
      scan_issuing   <= 1'b0;
      scan_valid     <= '0;
      seed_seq       <= '0;
      running        <= '0;
      window_count   <= '0;
      kept           <= '0;
      kept_limit     <= 1'b0;
      for (int i = 0; i < SLOTS; i++)
        slot_state[i] <= SLOT_FREE;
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
        seeds_ready   <= 1'b0;
        seeds_stopped <= 1'b0;
        seeds_issued  <= '0;
        seed_limit    <= 1'b0;
        seed_valid    <= 1'b0;
        seed_row_valid <= 1'b0;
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
        seed_bits[scan_sector[1]]    <= read_data[14:0];
        seed_entries[scan_sector[1]] <= read_data[71:36];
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
      seed_row_valid <= 1'b0;
      seed_valid     <= 1'b0;
      if (!launch && !seed_valid && !seed_row_valid && launching && seeds_ready
          && sector_any != '0) begin
        seed_row_valid   <= 1'b1;
        seed_sector      <= find_sector;
        seed_row         <= seed_bits[find_sector];
        seed_row_entries <= seed_entries[find_sector];
      end
      if (seed_valid && !launch && launching && !launch_over)
        seed_valid <= 1'b1;
      if (seed_row_valid) begin
        seed_valid    <= 1'b1;
        seed_tube     <= find_tube;
        seed_position <= 16'(4 * int'(find_tube)) - 16'sd28;
        if (find_entry_0[17] && find_entry_0[5:0] == 6'(find_tube))
          seed_ref <= {1'b1, find_entry_0[16:6]};
        else if (find_entry_1[17] && find_entry_1[5:0] == 6'(find_tube))
          seed_ref <= {1'b1, find_entry_1[16:6]};
        else
          seed_ref <= {1'b0, find_entry_1[16:6]};
      end
      if (seed_available && seeds_issued == 6'(MAX_SEEDS))
        seed_limit <= 1'b1;

      if (launch) begin
        seed_bits[seed_sector][seed_tube] <= 1'b0;
        seeds_issued                   <= seeds_issued + 6'd1;
        seed_seq                       <= seed_seq + 7'd1;
        slot_state[seed_seq[2:0]]      <= SLOT_RUNNING;
        slot_axial[seed_seq[2:0]]      <= 5'd1;
        slot_stereo[seed_seq[2:0]]     <= 5'd0;
        slot_few_axial[seed_seq[2:0]]  <= 1'b1;
        slot_few_stereo[seed_seq[2:0]] <= 1'b1;
        slot_layers[seed_seq[2:0]]     <= 27'd1;
      end

      if (layer_done && ring[5].found) begin
        slot_layers[ring[5].slot][ring[5].layer] <= 1'b1;
        if (is_stereo(ring[5].layer)) begin
          slot_stereo[ring[5].slot]     <= slot_stereo[ring[5].slot] + 5'd1;
          slot_few_stereo[ring[5].slot] <= slot_stereo[ring[5].slot] == 5'd0;
        end else begin
          slot_axial[ring[5].slot]     <= slot_axial[ring[5].slot] + 5'd1;
          slot_few_axial[ring[5].slot] <= slot_axial[ring[5].slot] <= 5'd1;
        end
      end

      if (finish)
        slot_state[ring[5].slot] <= SLOT_FINISHED;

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
        seeds_ready <= 1'b0;
      end

      // Retirement in seed order
      read_valid_1 <= pass_read;
      read_first_1 <= ret_layer == 5'd0;
      read_last_1  <= (ret_remaining & (ret_remaining - 27'd1)) == '0;
      read_rest_1  <= ret_remaining & (ret_remaining - 27'd1);
      entry_valid  <= read_valid_1 && !walk_start;
      entry        <= entry_rdata;
      entry_first  <= read_first_1;
      entry_last   <= read_last_1;
      entry_rest   <= read_rest_1;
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
              slot_state[ret_pick] <= SLOT_FREE;
              ret_seq              <= ret_seq + 7'd1;
            end else begin
              ret        <= RET_PASS;
              ret_id     <= ret_pick;
              ret_remaining <= slot_layers[ret_pick];
              ret_shared    <= '0;
              ret_hits      <= 6'(slot_axial[ret_pick]) + 6'(slot_stereo[ret_pick]) - 6'd1;
            end
          end
        end
        RET_PASS: begin
          // shared claims only grow, so a duplicate is known early
          if (ret_duplicate)
            ret_remaining <= '0;
          else if (walk_start)
            ret_remaining <= entry_rest;
          else if (pass_step)
            ret_remaining <= ret_remaining & (ret_remaining - 27'd1);

          // the last claim has landed once the pipeline is empty
          if (ret_remaining == '0 && pass_empty) begin
            slot_state[ret_id] <= SLOT_FREE;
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
