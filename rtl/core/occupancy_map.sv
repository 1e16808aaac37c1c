// Two occupancy maps of one engine and their straw-to-hit index. A row word
// holds the tube bits of a sector and layer (36, the most tubes of any
// layer) and the row's two most recent first hits, {valid, hit, tube} each.
// Older first hits hang off a link table indexed by hit, shared by both maps
// because hit numbers are unique in the engine. Marking is a
// read-modify-write at one hit per cycle with forwarding, and a map is
// cleared by rewriting the 162 rows the finder can read.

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

  // Marking pipeline: address, RAM, register, update
  logic        mark_valid_1, mark_valid_2;
  logic        mark_map_1, mark_map_2;
  logic [10:0] mark_hit_1, mark_hit_2;
  logic [7:0]  mark_row_1, mark_row_2;
  logic [5:0]  mark_tube_1, mark_tube_2;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      mark_valid_1 <= 1'b0;
      mark_valid_2 <= 1'b0;
    end else begin
      mark_valid_1 <= mark_valid;
      mark_valid_2 <= mark_valid_1;
    end
    mark_map_1  <= mark_map;
    mark_hit_1  <= mark_hit;
    mark_row_1  <= mark_id[13:6];
    mark_tube_1 <= mark_id[5:0];
    mark_map_2  <= mark_map_1;
    mark_hit_2  <= mark_hit_1;
    mark_row_2  <= mark_row_1;
    mark_tube_2 <= mark_tube_1;
  end

  logic [1:0][71:0] ram_rdata;
  logic [71:0]      mark_old_ram;

  always_ff @(posedge clk_eng)
    mark_old_ram <= ram_rdata[mark_map_1];

  // The three writes before this one have not reached the word read for
  // it, the newest of them wins. The row comparisons are made a cycle
  // early, and the tube bit is picked from each word before the choice.
  logic          forward_valid [3];
  logic [8:0]    forward_key [3];
  logic [71:0]   forward_word [3];
  logic [2:0]    forward_match;
  logic [71:0]   mark_old, mark_new;
  logic          mark_write, marked;
  logic [17:0]   entry_0, entry_1;

  always_ff @(posedge clk_eng) begin
    forward_match[0] <= {mark_map_1, mark_row_1} == {mark_map_2, mark_row_2};
    forward_match[1] <= {mark_map_1, mark_row_1} == forward_key[0];
    forward_match[2] <= {mark_map_1, mark_row_1} == forward_key[1];
  end

  always_comb begin
    mark_old = mark_old_ram;
    marked   = mark_old_ram[7'(mark_tube_2)];
    for (int i = 2; i >= 0; i--)
      if (forward_valid[i] && forward_match[i]) begin
        mark_old = forward_word[i];
        marked   = forward_word[i][7'(mark_tube_2)];
      end

    entry_0    = mark_old[53:36];
    entry_1    = mark_old[71:54];
    mark_write = mark_valid_2 && mark_tube_2 < 6'd36 && !marked;
    mark_new   = {entry_0, 1'b1, mark_hit_2, mark_tube_2,
                  mark_old[35:0] | (36'd1 << mark_tube_2)};
  end

  // Writes leave from registers, a cycle after the update
  logic        write_valid, write_map, write_link;
  logic [7:0]  write_row;
  logic [71:0] write_word;
  logic [10:0] write_link_hit;
  logic [17:0] write_link_entry;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      write_valid <= 1'b0;
      for (int i = 0; i < 3; i++)
        forward_valid[i] <= 1'b0;
    end else begin
      write_valid      <= mark_write;
      forward_valid[0] <= mark_write;
      forward_valid[1] <= forward_valid[0];
      forward_valid[2] <= forward_valid[1];
    end
    write_map        <= mark_map_2;
    write_row        <= mark_row_2;
    write_word       <= mark_new;
    write_link       <= mark_write && entry_0[17];
    write_link_hit   <= entry_0[16:6];
    write_link_entry <= entry_1;
    forward_key[0]   <= {mark_map_2, mark_row_2};
    forward_word[0]  <= mark_new;
    forward_key[1]   <= forward_key[0];
    forward_word[1]  <= forward_word[0];
    forward_key[2]   <= forward_key[1];
    forward_word[2]  <= forward_word[1];
  end

  // Link table: the entry pushed out of the row word's second place
  logic [17:0] link_data_ram;

  sdp_ram #(.WIDTH(18), .DEPTH_LOG2(11)) links (
    .wclk  (clk_eng),
    .we    (write_valid && write_link),
    .waddr (write_link_hit),
    .wdata (write_link_entry),
    .rclk  (clk_eng),
    .re    (link_valid),
    .raddr (link_hit),
    .rdata (link_data_ram)
  );

  always_ff @(posedge clk_eng)
    link_data <= link_data_ram;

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
    logic       we, re, marking;
    logic [7:0] waddr, raddr;

    assign marking = mark_valid && mark_map == 1'(m);
    assign we      = clear_busy[m] | (write_valid && write_map == 1'(m));
    assign waddr   = clear_busy[m] ? {clear_sector[m], clear_layer[m]} : write_row;
    assign re      = (read_valid && read_map == 1'(m)) || marking;
    assign raddr   = marking ? mark_id[13:6] : read_row;

    sdp_ram #(.WIDTH(72), .DEPTH_LOG2(8)) rows (
      .wclk  (clk_eng),
      .we    (we),
      .waddr (waddr),
      .wdata (clear_busy[m] ? '0 : write_word),
      .rclk  (clk_eng),
      .re    (re),
      .raddr (raddr),
      .rdata (ram_rdata[m])
    );
  end

  always_ff @(posedge clk_eng) begin
    read_map_q <= read_map;
    read_data  <= ram_rdata[read_map_q];
  end

endmodule

`default_nettype wire
