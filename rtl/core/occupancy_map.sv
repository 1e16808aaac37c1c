// Two occupancy maps of one engine and their straw-to-hit index. A row word
// holds the tube bits of a sector and layer (36, the most tubes of any
// layer) and the row's two most recent first hits, {valid, hit, tube} each.
// Older first hits hang off a link table indexed by hit, shared by both maps
// because hit numbers are unique in the engine. Marking is a
// read-modify-write at one hit per cycle, with the word written last
// forwarded to the two marks behind it, and a map is cleared by rewriting
// the 162 rows the finder can read.

`default_nettype none

module occupancy_map (
  input  wire logic         clk_eng,
  input  wire logic         rst_eng,

  // marking, one hit per cycle
  input  wire logic         mark_valid,
  input  wire logic         mark_map,
  input  wire logic [10:0]  mark_hit,
  input  wire logic [13:0]  mark_id,

  input  wire logic [1:0]   clear_start,
  output logic      [1:0]   clear_busy,

  // row reads, two cycles
  input  wire logic         read_valid,
  input  wire logic         read_map,
  input  wire logic [7:0]   read_row,
  output logic      [71:0]  read_data,

  // link reads, two cycles
  input  wire logic         link_valid,
  input  wire logic [10:0]  link_hit,
  output logic      [17:0]  link_data
);

  // Tubes per layer, from the geometry document, and none past layer 26
  function automatic logic [5:0] tubes_of(input int layer);
    case (layer)
      21:      return 6'd36;
      22:      return 6'd33;
      23:      return 6'd30;
      24:      return 6'd25;
      25:      return 6'd18;
      26:      return 6'd9;
      default: return layer > 26 ? 6'd0 : 6'(15 + layer);
    endcase
  endfunction

  function automatic logic [31:0][5:0] tubes_table();
    for (int l = 0; l < 32; l++)
      tubes_table[l] = tubes_of(l);
  endfunction

  localparam logic [31:0][5:0] TUBES = tubes_table();

  // Marking pipeline: read, old word, update and write. A tube ID that names
  // no straw is not marked: the finder then needs no tube mask, and no row
  // that clearing skips is ever written, so no stale entry there can be
  // pushed into the link table over a live one.
  logic        mark_valid_1, mark_valid_2;
  logic        mark_map_1, mark_map_2;
  logic [10:0] mark_hit_1, mark_hit_2;
  logic [7:0]  mark_row_1, mark_row_2;
  logic [5:0]  mark_tube_1, mark_tube_2;
  logic        mark_exists_1, mark_exists_2;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      mark_valid_1 <= 1'b0;
      mark_valid_2 <= 1'b0;
    end else begin
      mark_valid_1 <= mark_valid;
      mark_valid_2 <= mark_valid_1;
    end
    mark_map_1    <= mark_map;
    mark_hit_1    <= mark_hit;
    mark_row_1    <= mark_id[13:6];
    mark_tube_1   <= mark_id[5:0];
    mark_exists_1 <= mark_id[13:11] < 3'd6 && mark_id[5:0] < TUBES[mark_id[10:6]];
    mark_map_2    <= mark_map_1;
    mark_hit_2    <= mark_hit_1;
    mark_row_2    <= mark_row_1;
    mark_tube_2   <= mark_tube_1;
    mark_exists_2 <= mark_exists_1;
  end

  // The row read of a mark misses the writes of the two marks ahead of it.
  // The word written last is kept: it goes into the old word of the mark two
  // behind as that word leaves the RAM, and of the next mark in its update.
  // The row comparisons are made a cycle early.
  logic [1:0][71:0] ram_rdata;
  logic [71:0]      written;
  logic             written_valid;
  logic             match_1, match_2;
  logic [71:0]      mark_old_ram, mark_old, mark_new;
  logic             mark_write;
  logic [63:0]      mark_bits;
  logic [17:0]      entry_0, entry_1;

  always_ff @(posedge clk_eng) begin
    match_1 <= {mark_map, mark_id[13:6]} == {mark_map_2, mark_row_2};
    match_2 <= {mark_map_1, mark_row_1} == {mark_map_2, mark_row_2};
    mark_old_ram <= (match_1 && written_valid) ? written : ram_rdata[mark_map_1];
  end

  always_comb begin
    mark_old   = (match_2 && written_valid) ? written : mark_old_ram;
    entry_0    = mark_old[53:36];
    entry_1    = mark_old[71:54];
    // the straw's bit, by a shifter with the longest shift first, which
    // Yosys maps smaller than an indexed select
    mark_bits  = {28'd0, mark_old[35:0]};
    for (int b = 5; b >= 0; b--)
      if (mark_tube_2[b])
        mark_bits = mark_bits >> (1 << b);
    mark_write = mark_valid_2 && mark_exists_2 && !mark_bits[0];
    mark_new   = {entry_0, 1'b1, mark_hit_2, mark_tube_2, mark_old[35:0]};
    for (int t = 0; t < 36; t++)
      if (mark_tube_2 == 6'(t))
        mark_new[t] = 1'b1;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng)
      written_valid <= 1'b0;
    else
      written_valid <= mark_write;
    written <= mark_new;
  end

  // Link table: the entry pushed out of the row word's second place. The
  // RAMs here never read a word in the cycle it is written, or do not use
  // what they read then, so no_rw_check spares the read-first emulation.
  (* no_rw_check *) logic [17:0] links [2048];
  logic [17:0] link_data_ram;

  always_ff @(posedge clk_eng) begin
    if (mark_write && entry_0[17])
      links[entry_0[16:6]] <= entry_1;
  end

  always_ff @(posedge clk_eng) begin
    if (link_valid)
      link_data_ram <= links[link_hit];
    link_data <= link_data_ram;
  end

  // Clearing sweeps sectors 0 to 5 and layers 0 to 26, the rows the finder
  // reads. After reset both maps are swept, because the RAMs keep their data.
  logic [1:0][2:0] clear_sector;
  logic [1:0][4:0] clear_layer;

  for (genvar m = 0; m < 2; m++) begin : g_clear
    always_ff @(posedge clk_eng) begin
      if (rst_eng || clear_start[m]) begin
        clear_busy[m]   <= 1'b1;
        clear_sector[m] <= '0;
        clear_layer[m]  <= '0;
      end else if (clear_busy[m]) begin
        if (clear_layer[m] == 5'd26) begin
          clear_layer[m]  <= '0;
          clear_sector[m] <= clear_sector[m] + 3'd1;
          if (clear_sector[m] == 3'd5)
            clear_busy[m] <= 1'b0;
        end else
          clear_layer[m] <= clear_layer[m] + 5'd1;
      end
    end
  end

  // Map RAMs
  logic read_map_q;

  for (genvar m = 0; m < 2; m++) begin : g_map
    (* no_rw_check *) logic [71:0] rows [256];
    logic       we, re, marking;
    logic [7:0] waddr, raddr;

    assign marking = mark_valid && mark_map == 1'(m);
    assign we      = clear_busy[m] | (mark_write && mark_map_2 == 1'(m));
    assign waddr   = clear_busy[m] ? {clear_sector[m], clear_layer[m]} : mark_row_2;
    assign re      = (read_valid && read_map == 1'(m)) || marking;
    assign raddr   = marking ? mark_id[13:6] : read_row;

    // Clearing zeroes the tube bits and the two valid bits only. The
    // rest of an entry is never used while its valid bit is clear.
    always_ff @(posedge clk_eng) begin
      if (we)
        rows[waddr] <= {mark_new[71] & !clear_busy[m], mark_new[70:54],
                        mark_new[53] & !clear_busy[m], mark_new[52:36],
                        mark_new[35:0] & {36{!clear_busy[m]}}};
    end

    always_ff @(posedge clk_eng) begin
      if (re)
        ram_rdata[m] <= rows[raddr];
    end
  end

  always_ff @(posedge clk_eng) begin
    read_map_q <= read_map;
    read_data  <= ram_rdata[read_map_q];
  end

endmodule

`default_nettype wire
