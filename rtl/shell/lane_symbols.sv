/* verilator lint_off DECLFILENAME */

// 8b/10b decode and slot assembly of a hit lane. Before training, every comma
// character restarts the slot count. Once trained the count runs freely. Each
// byte goes straight into its lane of the FIFO word, and the slot's kind and
// cleanliness are handed on at its end, where the FIFO decides what to keep.

`default_nettype none

module lane_symbols
  import ocote_pkg::*;
(
  input  wire logic        sclk,
  input  wire logic        rst_sclk,
  input  wire logic        symbol_valid,
  input  wire logic [9:0]  symbol,
  input  wire logic        trained,

  output logic             code_error,
  output logic             disparity_error,
  output logic             comma,
  output logic             comma_in_place,

  // Bytes into the FIFO word, one-hot by symbol position
  output logic      [3:0]  byte_write,
  output logic      [8:0]  byte_data,
  output logic             slot_first,
  output logic             slot_end,
  output logic             slot_clean,
  output logic             slot_entry
);

  // Decode
  logic       running_disparity;
  logic [7:0] decoder_data;
  logic       decoder_k, decoder_k28, decoder_rd, decoder_code_error, decoder_forced, decoder_demand;
  logic       decoder_disparity_error_unused;

  lane_decoder decoder (
    .code            (symbol),
    .rd_in           (running_disparity),
    .data            (decoder_data),
    .k               (decoder_k),
    .k28             (decoder_k28),
    .rd_out          (decoder_rd),
    .code_error      (decoder_code_error),
    .disparity_error (decoder_disparity_error_unused),
    .forced          (decoder_forced),
    .demand          (decoder_demand)
  );

  logic       held_valid, held_k, held_code_error, held_disparity_error;
  logic       held_forced, held_demand, held_rd;
  logic       is_comma, is_idle, is_mark, is_bad;
  logic [7:0] held_data;

  // The decoder is the slowest path in sclk, so its outputs are taken every
  // cycle without an enable and used only with held_valid. The disparity
  // check against rd_in is left for after the register. A control character
  // keeps only its class and stores a zero byte, which is what a time mark
  // writes as its first byte. K28.1, K28.5 and K28.7 carry the comma.
  always_ff @(posedge sclk) begin
    held_k          <= decoder_k;
    held_data       <= decoder_k ? 8'h00 : decoder_data;
    held_code_error <= decoder_code_error;
    held_forced     <= decoder_forced;
    held_demand     <= decoder_demand;
    held_rd         <= running_disparity;
    is_comma        <= decoder_k28 && decoder_data[5] && !(decoder_data[6] && !decoder_data[7]);
    is_idle         <= decoder_k28 && decoder_data[7:5] == K28_5[7:5];
    is_mark         <= decoder_k28 && decoder_data[7:5] == K28_1[7:5];
  end

  assign held_disparity_error = !held_code_error && held_forced && held_demand != held_rd;

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      running_disparity <= 1'b0;
      held_valid        <= 1'b0;
    end else begin
      held_valid <= symbol_valid;
      if (symbol_valid)
        running_disparity <= decoder_rd;
    end
  end

  assign is_bad = held_code_error || held_disparity_error;

  // Slot position and assembly
  logic [1:0] position;
  logic       first, slot_bad;

  assign first       = position == 2'd0 || (is_comma && !trained);
  assign slot_first  = held_valid && first;
  assign slot_clean  = !(slot_bad || is_bad || held_k);
  assign slot_end    = held_valid && position == 2'd3 && trained;

  // The kind bit goes beside the first byte
  assign byte_data = {is_mark, held_data};

  always_comb begin
    byte_write = '0;
    if (held_valid)
      byte_write[first ? 2'd0 : position] = 1'b1;
  end

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      position        <= '0;
      slot_entry      <= 1'b0;
      slot_bad        <= 1'b0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
      comma           <= 1'b0;
      comma_in_place  <= 1'b0;
    end else begin
      // A control character other than a comma counts as a code error
      code_error      <= held_valid && (held_code_error || (held_k && !is_comma));
      disparity_error <= held_valid && held_disparity_error;
      comma           <= held_valid && is_comma;
      comma_in_place  <= held_valid && is_comma && position == 2'd0;

      if (held_valid) begin
        position <= first ? 2'd1 : position + 2'd1;

        if (first) begin
          slot_entry <= !is_idle;
          slot_bad   <= is_bad || (held_k && !(is_idle || is_mark));
        end else begin
          slot_bad   <= slot_bad || is_bad || held_k;
        end
      end
    end
  end

endmodule

// 8b/10b decoder of the lanes. Its outputs equal those of the common
// dec8b10b for every code group and running disparity, but the 6b sub-block
// is looked up in one table of 64 entries, which maps into fewer LUTs.
module lane_decoder
  import code8b10b_pkg::*;
(
  input  wire logic [9:0] code,
  input  wire logic       rd_in,
  output logic      [7:0] data,
  output logic            k,
  output logic            k28,
  output logic            rd_out,
  output logic            code_error,
  output logic            disparity_error,

  // Parts of disparity_error, for a user that compares with rd_in later
  output logic            forced,
  output logic            demand
);

  // 6b entry: valid, x, K28, forced, demanded and resulting disparity, x of
  // a Kx.7, and A7 needed after the block when the 4b block demands RD- or
  // RD+. The last three save the 4b side two levels of logic on x.
  typedef struct packed {
    logic       valid;
    logic [4:0] x;
    logic       k28;
    logic       forced;
    logic       demand;
    logic       fixed;
    logic       k_x7;
    logic       a7_minus;
    logic       a7_plus;
  } entry6_t;

  // The table and the 4b case are elaborated into constants, and Verilator
  // reports their lines as never run, so they are kept out of line coverage
  /* verilator coverage_off */
  function automatic entry6_t entry6(input logic [5:0] block);
    logic [6:0] table_entry;
    entry6_t    entry;
    entry = '0;
    for (int i = 0; i < 32; i++) begin
      table_entry = code6(5'(i));
      if (block == table_entry[6:1] || (table_entry[0] && block == ~table_entry[6:1])) begin
        entry.valid    = 1'b1;
        entry.x        = 5'(i);
        entry.k_x7     = k_x7(5'(i));
        entry.a7_minus = needs_a7(5'(i), 1'b0);
        entry.a7_plus  = needs_a7(5'(i), 1'b1);
      end
    end
    if (block == K28_RD_MINUS || block == ~K28_RD_MINUS) begin
      entry.valid    = 1'b1;
      entry.x        = 5'd28;
      entry.k28      = 1'b1;
      entry.k_x7     = 1'b0;
      entry.a7_minus = 1'b0;
      entry.a7_plus  = 1'b0;
    end
    entry.forced = !allowed6(block, 1'b0) || !allowed6(block, 1'b1);
    entry.demand = allowed6(block, 1'b1);
    entry.fixed  = rd_after6(block, entry.demand);
    return entry;
  endfunction

  function automatic entry6_t [63:0] table6();
    for (int i = 0; i < 64; i++)
      table6[i] = entry6(6'(i));
  endfunction

  localparam entry6_t [63:0] TABLE6 = table6();

  function automatic logic [3:0] decode4(input logic [3:0] block);
    case (block)
      4'b1011, 4'b0100: return {1'b1, 3'd0};
      4'b1001:          return {1'b1, 3'd1};
      4'b0101:          return {1'b1, 3'd2};
      4'b1100, 4'b0011: return {1'b1, 3'd3};
      4'b1101, 4'b0010: return {1'b1, 3'd4};
      4'b1010:          return {1'b1, 3'd5};
      4'b0110:          return {1'b1, 3'd6};
      4'b1110, 4'b0001,
      4'b0111, 4'b1000: return {1'b1, 3'd7};
      default:          return {1'b0, 3'd0};
    endcase
  endfunction
  /* verilator coverage_on */

  logic [5:0] six;
  logic [3:0] four;
  entry6_t    entry;

  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // An explicit tree of multiplexers rather than an index, so that synthesis
  // keeps the table as logic and does not pull the symbol register into a
  // ROM. Node i has children 2i + 1 and 2i + 2, and the leaves are the table.
  entry6_t tree [127];

  always_comb begin
    for (int i = 0; i < 64; i++)
      tree[63 + i] = TABLE6[i];
    for (int i = 62; i >= 0; i--)
      tree[i] = six[6 - $clog2(i + 2)] ? tree[2 * i + 2] : tree[2 * i + 1];
    entry = tree[0];
  end

  // 4b sub-block, complemented under K28 in its RD+ form
  logic [3:0] entry4;
  logic       a7, p7, forced4, demand4, a7_needed;

  assign entry4  = decode4((six == ~K28_RD_MINUS) ? ~four : four);
  assign a7      = four == A7_RD_MINUS || four == ~A7_RD_MINUS;
  assign p7      = four == 4'b1110 || four == 4'b0001;
  assign forced4 = !allowed4(four, 1'b0) || !allowed4(four, 1'b1);
  assign demand4 = allowed4(four, 1'b1);

  assign a7_needed = demand4 ? entry.a7_plus : entry.a7_minus;

  // Structure, independent of rd_in
  logic special, structural;
  always_comb begin
    if (entry.k28)
      special = !p7;
    else if (a7)
      special = entry.k_x7 || a7_needed;
    else if (p7)
      special = !a7_needed;
    else
      special = 1'b1;
  end

  assign structural = entry.valid && entry4[3] && special
                   && !(entry.forced && forced4 && entry.fixed != demand4);
  assign demand     = entry.forced ? entry.demand : demand4;

  assign data            = {entry4[2:0], entry.x};
  assign k28             = entry.k28;
  assign k               = entry.k28 || (entry.k_x7 && a7);
  assign rd_out          = rd_after4(four, entry.forced ? entry.fixed : rd_in);
  assign code_error      = !structural;
  assign forced          = entry.forced || forced4;
  assign disparity_error = structural && forced && demand != rd_in;

endmodule

`default_nettype wire
