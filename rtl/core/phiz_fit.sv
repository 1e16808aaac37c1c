// Phi-z fitter: phi = K z + phi0 over the stereo hits of a candidate
//
// Stereo hits wait in the intake until the circle of their candidate
// arrives. The front then takes one hit every period of 8 cycles (crossing,
// phase and first-pass sums), the first stage reduces the first line, the
// back takes the kept points again (side and second-pass sums), and the
// solve and quotient stages form K and phi0. Tracks overlap in every stage,
// each stage holds its sums until the next one takes them, and results leave
// in candidate order. The drift table and the point store share the unit's
// one block RAM, on a fixed port schedule within the period.

`default_nettype none

module phiz_fit
  import ocote_pkg::*;
#(
  parameter string DRIFT_TABLE_FILE = ""
) (
  input  logic                      clk_eng,
  input  logic                      rst_eng,

  input  logic                      cand_valid,
  output logic                      cand_ready,
  input  logic                      cand_last,
  input  logic [23:0]               cand_x,
  input  logic [23:0]               cand_y,
  input  logic [7:0]                cand_drift,
  input  logic [1:0]                cand_stereo,

  input  logic                      circ_valid,
  output logic                      circ_ready,
  input  logic [23:0]               circ_a,
  input  logic [23:0]               circ_b,
  // only FIT_FAIL of the circle flags is needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                circ_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CIRCLE_EXTRA_W-1:0] circ_extra,

  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [15:0]               res_k,
  output logic [15:0]               res_phi0,
  output logic [7:0]                res_flags,
  output logic [3:0]                res_stereo_hits,

  input  logic                      drift_we,
  input  logic [7:0]                drift_addr,
  input  logic [31:0]               drift_wdata
);

  localparam int FAIL = 0, CIRCLE = 1, FEW_HITS = 2;

  //--------------------------------------------------------------------------
  // period

  logic [2:0] slot;
  logic       parity;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      slot   <= '0;
      parity <= '0;
    end else begin
      slot <= slot + 1'b1;
      if (slot == 3'd7)
        parity <= !parity;
    end
  end

  //--------------------------------------------------------------------------
  // intake and per-track setup

  logic        head_valid, head_release, front_busy;
  logic [4:0]  head_stored, head_given;
  logic [3:0]  read_index;
  logic [44:0] read_data;

  phiz_intake intake (
    .clk_eng, .rst_eng,
    .cand_valid, .cand_ready, .cand_last, .cand_x, .cand_y, .cand_drift, .cand_stereo,
    .head_valid, .head_stored, .head_given, .head_release, .read_index,
    .read_clear(!front_busy), .read_data
  );

  logic               setup_valid, setup_ready, setup_circle, setup_fit_fail;
  logic [23:0]        setup_rw;
  logic signed [25:0] setup_aw, setup_bw;
  logic [16:0]        setup_scale;
  logic [3:0]         setup_shift;

  phiz_setup setup (
    .clk_eng, .rst_eng,
    .in_valid(circ_valid), .in_ready(circ_ready),
    .in_a({circ_a, circ_extra[15:8]}), .in_b({circ_b, circ_extra[7:0]}),
    .in_root(circ_extra[47:16]), .in_fit_fail(circ_flags[0]),
    .out_valid(setup_valid), .out_ready(setup_ready),
    .out_circle(setup_circle), .out_fit_fail(setup_fit_fail),
    .out_rw(setup_rw), .out_aw(setup_aw), .out_bw(setup_bw), .out_scale(setup_scale),
    .out_shift(setup_shift)
  );

  //--------------------------------------------------------------------------
  // front dispatch: a head, then the stored hits, one token a period

  logic [3:0]  front_index, front_count;
  logic [1:0]  front_pending;  // started in the front, not yet taken by the first stage
  logic        front_room, front_held, front_done, first_take, first_ready;
  logic [2:0]  banks_free;
  logic        bank_release;
  logic [4:0]  front_flags;
  logic        front_start;
  logic        token_valid, token_head, token_last;

  always_comb begin
    front_flags = '0;
    if (setup_circle)
      front_flags = 5'b1 << FAIL | 5'b1 << CIRCLE;
    else if (head_given > 5'd16 || head_stored < 5'd2)
      front_flags = 5'b1 << FAIL | 5'b1 << FEW_HITS;
  end

  // The front holds its sums until the first stage takes them, and the next
  // head clears them in its last phase. A candidate may follow another into
  // the front only while the first stage is idle, so that the one ahead is
  // taken at its end.
  assign front_room  = front_pending == 2'd0 || (front_pending == 2'd1 && first_ready);
  assign front_start = slot == 3'd7 && !front_busy && head_valid && setup_valid
                       && banks_free != '0 && front_room;
  assign setup_ready = front_start;
  assign read_index  = front_index;

  always_comb begin
    token_valid  = front_start || (slot == 3'd7 && front_busy);
    token_head   = !front_busy;
    token_last   = front_busy ? front_index == front_count : front_flags[FAIL];
    head_release = (front_start && front_flags[FAIL])
                   || (slot == 3'd7 && front_busy && front_index == front_count);
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      front_busy    <= 1'b0;
      front_index   <= '0;
      front_pending <= '0;
      front_held    <= 1'b0;
      banks_free    <= 3'd4;
    end else begin
      if (front_start) begin
        front_busy  <= !front_flags[FAIL];
        front_index <= '0;
        front_count <= 4'(head_stored - 1'b1);
      end else if (slot == 3'd7 && front_busy) begin
        front_index <= front_index + 1'b1;
        if (front_index == front_count)
          front_busy <= 1'b0;
      end
      front_pending <= front_pending + 2'(front_start) - 2'(first_take);
      if (front_done)
        front_held <= 1'b1;
      else if (first_take)
        front_held <= 1'b0;
      banks_free    <= banks_free - 3'(front_start) + 3'(bank_release);
    end
  end

  //--------------------------------------------------------------------------
  // track table

  // Candidates pass every stage in order, so each stage counts them to find
  // its own entry. Sixteen entries are more than the eight candidates the unit
  // holds between the front and the result port.
  logic [3:0]  start_seq, done_seq, first_seq, back_seq, result_seq;
  logic [4:0]  flags_table [16];
  logic [5:0]  count_table [16];    // {given, fit_fail}
  logic [42:0] centre_table [16];   // {z_ref, phi_ref}
  logic [42:0] centre;
  logic        back_start, back_done;
  logic signed [17:0] front_z_ref;
  logic signed [24:0] front_phi_ref;

  always_ff @(posedge clk_eng) begin
    if (front_start) begin
      flags_table[start_seq] <= front_flags;
      count_table[start_seq] <= {head_given, setup_fit_fail};
    end
    if (front_done)
      centre_table[done_seq] <= {front_z_ref, front_phi_ref};
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      start_seq  <= '0;
      done_seq   <= '0;
      first_seq  <= '0;
      back_seq   <= '0;
      result_seq <= '0;
    end else begin
      start_seq  <= start_seq + 4'(front_start);
      done_seq   <= done_seq + 4'(front_done);
      first_seq  <= first_seq + 4'(first_take);
      back_seq   <= back_seq + 4'(back_start);
      result_seq <= result_seq + 4'(res_valid && res_ready);
    end
  end

  // The back reads the centre of its phase 0 token in slot 1, and that token
  // is of the last candidate it took. The quotient stage reads in slot 6. The
  // select is registered to keep the slot decode off the read path.
  logic       centre_for_back;
  logic [3:0] back_track;

  always_ff @(posedge clk_eng) begin
    centre_for_back <= slot == 3'd0;
    if (back_start)
      back_track <= back_seq;
  end

  assign centre = centre_table[centre_for_back ? back_track : result_seq];

  //--------------------------------------------------------------------------
  // front

  logic [7:0]         front_drift_addr;
  logic [31:0]        front_drift_word;
  logic               point_we;
  logic [3:0]         point_index;
  logic [35:0]        point_word;
  logic [4:0]         front_kept;
  logic signed [36:0] front_szz;
  logic signed [37:0] front_szf;

  phiz_front front (
    .clk_eng, .rst_eng, .slot, .parity,
    .in_valid(token_valid), .in_head(token_head), .in_last(token_last),
    .in_x(read_data[44:27]), .in_y(read_data[26:9]),
    .in_drift(read_data[8:1]), .in_minus(read_data[0]),
    .track_rw(setup_rw), .track_aw(setup_aw), .track_bw(setup_bw),
    .track_scale(setup_scale), .track_shift(setup_shift),
    .drift_addr(front_drift_addr), .drift_word(front_drift_word),
    .point_we, .point_index, .point_word,
    .done_valid(front_done), .done_kept(front_kept),
    .done_szz(front_szz), .done_szf(front_szf),
    .done_z_ref(front_z_ref), .done_phi_ref(front_phi_ref)
  );

  //--------------------------------------------------------------------------
  // first line

  assign first_take = front_held && first_ready;

  logic               first_valid, first_taken;
  logic [4:0]         first_flags, first_kept;
  logic signed [17:0] first_slope_den, first_slope_num;

  phiz_first first (
    .clk_eng, .rst_eng,
    .in_valid(front_held), .in_ready(first_ready),
    .in_flags(flags_table[first_seq]), .in_kept(front_kept),
    .in_szz(front_szz), .in_szf(front_szf),
    .out_valid(first_valid), .out_ready(first_taken),
    .out_flags(first_flags), .out_kept(first_kept),
    .out_slope_den(first_slope_den), .out_slope_num(first_slope_num)
  );

  //--------------------------------------------------------------------------
  // back dispatch: fetch a point a period, slots 1 to 4

  logic         back_busy;
  logic [3:0]   back_index, back_count;
  logic [1:0]   back_bank;
  logic [1:0]   back_pending;   // started in the back, not yet taken by the solve stage
  logic         back_held, solve_take, solve_ready;
  logic         back_valid, back_head, back_last;
  logic [16:0]  fetched_w;
  logic [35:0]  ram_rdata;

  // The back holds its sums until the solve stage takes them, and the next
  // head clears them in its phase 1. A candidate may follow another into the
  // back only while the solve stage is idle, so that the one ahead is taken
  // at its end.
  assign back_start  = slot == 3'd7 && !back_busy && first_valid
                       && (back_pending == 2'd0 || (back_pending == 2'd1 && solve_ready));
  assign first_taken = back_start;

  always_comb begin
    back_valid   = back_start || (slot == 3'd7 && back_busy);
    back_head    = !back_busy;
    back_last    = back_busy ? back_index == back_count : first_flags[FAIL];
    bank_release = (back_start && first_flags[FAIL])
                   || (slot == 3'd7 && back_busy && back_index == back_count);
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      back_busy    <= 1'b0;
      back_index   <= '0;
      back_pending <= '0;
      back_held    <= 1'b0;
    end else begin
      if (back_start) begin
        back_busy  <= !first_flags[FAIL];
        back_index <= '0;
        back_count <= 4'(first_kept - 1'b1);
        back_bank  <= back_seq[1:0];
      end else if (slot == 3'd7 && back_busy) begin
        back_index <= back_index + 1'b1;
        if (back_index == back_count)
          back_busy <= 1'b0;
      end
      back_pending <= back_pending + 2'(back_start) - 2'(solve_take);
      if (back_done)
        back_held <= 1'b1;
      else if (solve_take)
        back_held <= 1'b0;
    end
    if (slot == 3'd4)
      fetched_w <= ram_rdata[31:15];
  end

  //--------------------------------------------------------------------------
  // drift table and point store
  // Reads: slot 0 front drift, 1 and 2 back point, 3 back drift.
  // Writes: slots 4 and 5 front point, any other slot a held table write.

  logic        table_pending;
  logic [7:0]  table_addr;
  logic [31:0] table_data;
  logic        ram_we, table_write;
  logic [8:0]  ram_waddr, ram_raddr;
  logic [35:0] ram_wdata;

  assign table_write = table_pending && !(slot == 3'd6 || slot == 3'd7);

  always_ff @(posedge clk_eng) begin
    if (rst_eng)
      table_pending <= 1'b0;
    else if (drift_we)
      table_pending <= 1'b1;
    else if (table_write)
      table_pending <= 1'b0;
    if (drift_we) begin
      table_addr <= drift_addr;
      table_data <= drift_wdata;
    end
  end

  always_comb begin
    ram_we    = table_write;
    ram_waddr = {1'b0, table_addr};
    ram_wdata = {4'b0, table_data};
    if (slot == 3'd6 || slot == 3'd7) begin
      ram_we    = point_we;
      ram_waddr = {2'b10, done_seq[1:0], point_index, slot == 3'd6};
      ram_wdata = point_word;
    end
    case (slot)
      3'd0:    ram_raddr = {1'b0, front_drift_addr};
      3'd1:    ram_raddr = {2'b10, back_bank, back_index, 1'b0};
      3'd2:    ram_raddr = {2'b10, back_bank, back_index, 1'b1};
      default: ram_raddr = {1'b0, ram_rdata[10:3]};
    endcase
  end

  phiz_ram #(.WIDTH(36), .DEPTH_LOG2(9), .INIT_FILE(DRIFT_TABLE_FILE)) ram (
    .clk(clk_eng), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .raddr(ram_raddr), .rdata(ram_rdata)
  );

  assign front_drift_word = ram_rdata[31:0];

  //--------------------------------------------------------------------------
  // back

  logic                  back_overflow;
  logic [4:0]            back_done_flags;
  logic [20:0]           back_sw;
  logic signed [38:0]    back_sz, back_sf;
  logic signed [40:0]    back_szz, back_szf;
  logic signed [17:0]    service_a [2];
  logic signed [17:0]    service_b [2];
  logic signed [35:0]    service_p [2];

  phiz_back back (
    .clk_eng, .rst_eng, .slot,
    .in_valid(back_valid), .in_head(back_head), .in_last(back_last),
    .in_point(ram_rdata), .in_w(fetched_w),
    .track_slope_den(first_slope_den), .track_slope_num(first_slope_num),
    .centre_z(centre[42:25]), .centre_phi(centre[24:0]), .track_flags(first_flags),
    .service_a, .service_b, .service_p,
    .done_valid(back_done), .done_flags(back_done_flags), .done_overflow(back_overflow),
    .done_sw(back_sw), .done_sz(back_sz), .done_sf(back_sf), .done_szz(back_szz),
    .done_szf(back_szf)
  );

  //--------------------------------------------------------------------------
  // solve and quotient

  assign solve_take = back_held && solve_ready;

  logic                   solve_valid, quotient_ready;
  logic [4:0]             solve_flags, solve_shift_z;
  logic [5:0]             solve_shift_f;
  logic signed [36:0]     solve_det, solve_num_k, solve_num_0;
  logic signed [17:0]     solve_service_a [2];
  logic signed [17:0]     solve_service_b [2];
  logic signed [17:0]     quotient_service_a [2];
  logic signed [17:0]     quotient_service_b [2];

  phiz_solve solver (
    .clk_eng, .rst_eng, .slot,
    .in_valid(back_held), .in_ready(solve_ready),
    .in_flags(back_done_flags), .in_overflow(back_overflow),
    .in_sw(back_sw), .in_sz(back_sz), .in_sf(back_sf), .in_szz(back_szz), .in_szf(back_szf),
    .service_a(solve_service_a), .service_b(solve_service_b), .service_p,
    .out_valid(solve_valid), .out_ready(quotient_ready),
    .out_flags(solve_flags), .out_shift_f(solve_shift_f), .out_shift_z(solve_shift_z),
    .out_det(solve_det), .out_num_k(solve_num_k), .out_num_0(solve_num_0)
  );

  logic               quotient_valid, result_ready;
  logic [5:0]         quotient_tag;     // {given, fit_fail}
  logic [4:0]         quotient_flags;
  logic signed [31:0] quotient_k, quotient_phi0;

  phiz_quotient quotient (
    .clk_eng, .rst_eng, .slot,
    .in_valid(solve_valid), .in_ready(quotient_ready), .in_flags(solve_flags),
    .in_shift_f(solve_shift_f), .in_shift_z(solve_shift_z),
    .in_det(solve_det), .in_num_k(solve_num_k), .in_num_0(solve_num_0),
    .track_z_ref(centre[42:25]), .track_phi_ref(centre[24:0]),
    .service_a(quotient_service_a), .service_b(quotient_service_b), .service_p,
    .out_valid(quotient_valid), .out_ready(result_ready),
    .out_flags(quotient_flags), .out_k(quotient_k), .out_phi0(quotient_phi0)
  );

  assign quotient_tag = count_table[result_seq];

  // the back's multipliers: solve in slots 4 and 5, quotient in 6 and 7
  assign service_a = slot[1] ? quotient_service_a : solve_service_a;
  assign service_b = slot[1] ? quotient_service_b : solve_service_b;

  //--------------------------------------------------------------------------
  // result

  // out of range when the bits above 15 differ from the sign
  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    if (value[31:15] != {17{value[31]}})
      return value[31] ? 16'h8000 : 16'h7FFF;
    return value[15:0];
  endfunction

  logic [43:0] result_word;

  always_comb begin
    result_word[43:28] = saturate16(quotient_k >>> 8);
    result_word[27:12] = saturate16(quotient_phi0 >>> 10);
    result_word[11:4]  = {quotient_flags, 1'b0, quotient_flags[FAIL], quotient_tag[0]};
    result_word[3:0]   = (quotient_tag[5:1] > 5'd15) ? 4'd15 : quotient_tag[4:1];
  end

  // the quotient stage holds its result until res_ready
  assign res_valid    = quotient_valid;
  assign result_ready = res_ready;
  assign {res_k, res_phi0, res_flags, res_stereo_hits} = result_word;

endmodule

`default_nettype wire
