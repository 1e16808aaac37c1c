// Output framer. Record words from X10 go out striped over four 8b/10b lanes,
// byte 3 on lane 0, framed by K27.7 and K29.7 on every lane in the same
// symbol time, with K28.5 between records. One symbol per lane takes 2.5
// sclk_out cycles. The symbols pass three registered steps before the
// gearboxes: choice, encoding for both running disparities, and selection by
// the running disparity, which keeps the disparity loop down to a mux. A word
// missing inside a record is replaced by K28.5 filler, and a first word
// arriving inside a record cuts the old one without K29.7.

`default_nettype none

module output_framer
  import ocote_pkg::*;
(
  input  wire logic             sclk_out,
  input  wire logic             rst_out,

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

  // encoding step, both disparities
  logic            coded;
  logic [3:0][9:0] code_neg, code_pos;
  logic [3:0]      rd_after_neg, rd_after_pos;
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

  assign rec_ready = pop;

  // two encoders per lane, lane 0 carries byte 3
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [9:0] neg, pos;
    logic       after_neg, after_pos;

    enc8b10b encoder_neg (
      .data   (chosen_byte[3 - lane]),
      .k      (chosen_k),
      .rd_in  (1'b0),
      .code   (neg),
      .rd_out (after_neg)
    );

    enc8b10b encoder_pos (
      .data   (chosen_byte[3 - lane]),
      .k      (chosen_k),
      .rd_in  (1'b1),
      .code   (pos),
      .rd_out (after_pos)
    );

    always_ff @(posedge sclk_out) begin
      if (move_code) begin
        code_neg[lane]     <= neg;
        code_pos[lane]     <= pos;
        rd_after_neg[lane] <= after_neg;
        rd_after_pos[lane] <= after_pos;
      end
      if (move_select)
        next_code[lane] <= rd[lane] ? code_pos[lane] : code_neg[lane];
    end

    framer_gearbox gearbox (
      .sclk_out,
      .clear  (rst_out),
      .load,
      .held_two (held[1]),
      .symbol (next_code[lane]),
      .bits   (lane_bits[lane])
    );
  end

  always_ff @(posedge sclk_out) begin
    if (rst_out) begin
      frame      <= F_IDLE;
      sent_first <= 1'b0;
      held       <= '0;
      chosen     <= 1'b0;
      coded      <= 1'b0;
      ready      <= 1'b0;
      rd         <= '0;
    end else begin
      // after a reset the lanes send zeros until the first symbol is ready
      if (load)
        held <= held + 4'd6;
      else if (held >= 4'd4)
        held <= held - 4'd4;

      if (move_select) begin
        ready <= 1'b1;
        for (int lane = 0; lane < 4; lane++)
          rd[lane] <= rd[lane] ? rd_after_pos[lane] : rd_after_neg[lane];
      end else if (load) begin
        ready <= 1'b0;
      end

      if (move_code)
        coded <= 1'b1;
      else if (move_select)
        coded <= 1'b0;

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
