// Output framer. Record words from X10 go out striped over four 8b/10b lanes,
// byte 3 on lane 0, framed by K27.7 and K29.7 on every lane in the same
// symbol time, with K28.5 between records. One symbol per lane takes 2.5
// sclk_out cycles. The symbols pass three registered steps before the
// gearboxes: choice, a table lookup of both code words, and selection by the
// running disparity, which keeps the disparity loop down to a mux. A word
// missing inside a record is replaced by K28.5 filler, and a first word
// arriving inside a record cuts the old one without K29.7.

`default_nettype none

module output_framer
  import ocote_pkg::*;
  import code8b10b_pkg::*;
(
  input  wire logic             sclk_out,
  input  wire logic             rst_out,
  input  wire logic             rst_out_start,  // until the clock first runs, not by SOFT_RESET

  // X10 read side
  input  wire logic             rec_valid,
  input  wire logic [31:0]      rec_data,
  input  wire logic             rec_first,
  input  wire logic             rec_last,
  output logic                  rec_ready,

  // to the ODDRX2F cells, bit 0 first in time
  output logic      [3:0][3:0]  lane_bits,
  output logic      [3:0]       clock_bits,

  // registers
  input  wire logic             csr_valid,
  input  wire logic             csr_write,
  input  wire logic [15:0]      csr_addr,
  input  wire logic [31:0]      csr_wdata,
  output logic                  csr_ready,
  output logic      [31:0]      csr_rdata,
  output logic                  csr_error
);

  typedef enum logic [1:0] { F_IDLE, F_DATA, F_END } frame_t;

  frame_t      frame;
  logic        sent_first;      // the record's first word has gone out
  logic [3:0]  held;            // bits held in every gearbox
  logic        load;            // gearboxes append a symbol now

  // choice step
  logic            chosen;
  logic [3:0][7:0] chosen_byte;
  logic            chosen_k;
  logic            choose;

  // lookup step, both disparities
  logic            coded;
  logic [3:0][9:0] code_neg, code_pos;
  logic [3:0]      flip;        // the code is unbalanced and flips the disparity
  logic            move_code;

  // selection step
  logic            ready;
  logic [3:0][9:0] next_code;
  logic [3:0]      rd;          // running disparity after the last selected symbol
  logic            move_select;

  logic [3:0][7:0] next_byte;
  logic            next_k;
  logic            pop;
  logic            count_record, count_cut, count_fill, count_discard;

  // each step moves on when the one after it is empty or empties now
  assign load        = held < 4'd4 && ready;
  assign move_select = coded && (!ready || load);
  assign move_code   = chosen && (!coded || move_select);
  assign choose      = !chosen || move_code;

  // symbol choice
  always_comb begin
    next_byte     = {4{K28_5}};
    next_k        = 1'b1;
    pop           = 1'b0;
    count_record  = 1'b0;
    count_cut     = 1'b0;
    count_fill    = 1'b0;
    count_discard = 1'b0;
    if (choose) begin
      case (frame)
        F_IDLE: begin
          if (rec_valid && rec_first) begin
            next_byte = {4{K27_7}};
          end else if (rec_valid) begin
            // a word without its start, left over from a flush
            pop           = 1'b1;
            count_discard = 1'b1;
          end
        end
        F_DATA: begin
          if (rec_valid && rec_first && sent_first) begin
            count_cut = 1'b1;
          end else if (rec_valid) begin
            next_byte = {rec_data[31:24], rec_data[23:16], rec_data[15:8], rec_data[7:0]};
            next_k    = 1'b0;
            pop       = 1'b1;
          end else begin
            count_fill = 1'b1;
          end
        end
        default: begin
          next_byte    = {4{K29_7}};
          count_record = 1'b1;
        end
      endcase
    end
  end

  // no word is taken while in reset
  assign rec_ready = pop && !rst_out;

  // Code table indexed by {k, byte}, each entry {code for RD-, code for RD+,
  // flip}. It is the enc8b10b logic run once per index at elaboration, so
  // synthesis sees a flat 9-input table per bit instead of the encoder's ten
  // logic levels. Every code group is balanced or flips the disparity from
  // either side, so one flip bit serves both columns. A change to enc8b10b
  // must be repeated here.
  function automatic logic [20:0] table_entry(input logic [8:0] index);
    logic [4:0]      x;
    logic [2:0]      y;
    logic            k28, kx7, rd6, flips;
    logic [6:0]      entry6;
    logic [4:0]      entry4;
    logic [5:0]      six;
    logic [3:0]      four;
    logic [1:0][9:0] words;

    x     = index[4:0];
    y     = index[7:5];
    k28   = index[8] && x == 5'd28;
    kx7   = index[8] && y == 3'd7 && k_x7(x);
    flips = 1'b0;

    // as in enc8b10b, once from each running disparity
    for (int start = 0; start < 2; start++) begin
      entry6 = k28 ? {K28_RD_MINUS, 1'b1} : code6(x);
      six    = (start[0] && entry6[0]) ? ~entry6[6:1] : entry6[6:1];
      rd6    = rd_after6(six, start[0]);

      entry4 = code4(y);
      if (y == 3'd7 && (kx7 || k28 || needs_a7(x, rd6)))
        entry4 = {A7_RD_MINUS, 1'b1};
      else if (k28 && entry4[0] == 1'b0)
        entry4 = {~entry4[4:1], 1'b1};
      four = (rd6 && entry4[0]) ? ~entry4[4:1] : entry4[4:1];

      words[start] = {four[0], four[1], four[2], four[3],
                     six[0], six[1], six[2], six[3], six[4], six[5]};
      if (start == 0)
        flips = rd_after4(four, rd6);
    end

    return {words[0], words[1], flips};
  endfunction

  typedef logic [20:0] table_t [512];
  function automatic table_t build_table();
    table_t result;
    for (int index = 0; index < 512; index++)
      result[index] = table_entry(9'(index));
    return result;
  endfunction

  // Kept in LUTs on purpose. As a block RAM its 4.3 ns clock-to-output would
  // sit in front of the disparity select.
  (* rom_style = "logic" *)
  logic [20:0] code_table [512] = build_table();

  // lookup and selection per lane, lane 0 carries byte 3
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge sclk_out) begin
      if (move_code)
        {code_neg[lane], code_pos[lane], flip[lane]} <= code_table[{chosen_k, chosen_byte[3 - lane]}];
      if (move_select)
        next_code[lane] <= rd[lane] ? code_pos[lane] : code_neg[lane];
    end

    framer_gearbox gearbox (
      .sclk_out,
      .clear  (rst_out_start),
      .load,
      .held_two (held[1]),
      .symbol (next_code[lane]),
      .bits   (lane_bits[lane])
    );
  end

  // Lookup, selection and the gearboxes start once, with the clock, and run
  // through rst_out, so that a soft reset finishes the symbols already chosen
  // and keeps every lane's disparity and symbol grid. After power-up the lanes
  // send zeros until the first symbol is ready.
  always_ff @(posedge sclk_out) begin
    if (rst_out_start) begin
      held  <= '0;
      coded <= 1'b0;
      ready <= 1'b0;
      rd    <= '0;
    end else begin
      if (load)
        held <= held + 4'd6;
      else if (held >= 4'd4)
        held <= held - 4'd4;

      if (move_select) begin
        ready <= 1'b1;
        for (int lane = 0; lane < 4; lane++)
          rd[lane] <= rd[lane] ^ flip[lane];
      end else if (load) begin
        ready <= 1'b0;
      end

      if (move_code)
        coded <= 1'b1;
      else if (move_select)
        coded <= 1'b0;
    end
  end

  always_ff @(posedge sclk_out) begin
    if (rst_out) begin
      frame      <= F_IDLE;
      sent_first <= 1'b0;
      // K28.5 for as long as the reset lasts and first after it, even with a
      // record waiting, so that the receiver keeps its alignment
      chosen      <= 1'b1;
      chosen_byte <= {4{K28_5}};
      chosen_k    <= 1'b1;
    end else begin
      if (choose) begin
        chosen      <= 1'b1;
        chosen_byte <= next_byte;
        chosen_k    <= next_k;
        if (frame != F_DATA)
          sent_first <= 1'b0;
        else if (pop)
          sent_first <= 1'b1;
        case (frame)
          F_IDLE: if (rec_valid && rec_first) frame <= F_DATA;
          F_DATA: begin
            if (rec_valid && rec_first && sent_first)
              frame <= F_IDLE;
            else if (rec_valid && rec_last)
              frame <= F_END;
          end
          default: frame <= F_IDLE;
        endcase
      end
    end
  end

  // The forwarded clock is high in bit times 0 and 2, so it is edge aligned
  // with the data and the receiver's own delay centres it.
  assign clock_bits = 4'b0101;

  framer_regs regs (
    .sclk_out, .rst_out,
    .csr_valid, .csr_write, .csr_addr, .csr_wdata, .csr_ready, .csr_rdata, .csr_error,
    .count_record, .count_cut, .count_fill, .count_discard
  );

endmodule

`default_nettype wire
