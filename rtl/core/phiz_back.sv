// Second pass of the phi-z fit, one kept point every 8 cycles
//
// Tokens move through two phases of one period each. The first picks the
// side of the first line, B z against A phi, and moves the point to the end
// of its drift ellipse. The second forms the products and adds them to the
// five sums, centred on the heaviest hit of the first pass. The two
// multipliers are free in slots 4 to 7, which the solve and quotient stages
// use through the service ports.

`default_nettype none

module phiz_back #(
  parameter int INFO_W = 10
) (
  input  logic                clk_eng,
  input  logic                rst_eng,
  input  logic [2:0]          slot,

  // token, presented in slot 7
  input  logic                in_valid,
  input  logic                in_head,
  input  logic                in_last,
  input  logic signed [17:0]  in_z,
  input  logic [15:0]         in_shift,
  input  logic signed [24:0]  in_phi,
  input  logic [16:0]         in_w,

  // track values, taken with a head
  input  logic signed [17:0]  track_slope_den,
  input  logic signed [17:0]  track_slope_num,
  input  logic signed [17:0]  track_z_ref,
  input  logic signed [24:0]  track_phi_ref,
  input  logic [INFO_W-1:0]   track_info,

  // multipliers in slots 4 to 7, products two cycles later
  input  logic signed [17:0]  service_a [2],
  input  logic signed [17:0]  service_b [2],
  output logic signed [35:0]  service_p [2],

  // second-pass sums of a finished track, in slot 7
  output logic                done_valid,
  output logic [INFO_W-1:0]   done_info,
  output logic                done_overflow,    // a phase too far from the centre
  output logic [20:0]         done_sw,
  output logic signed [38:0]  done_sz,
  output logic signed [38:0]  done_sf,
  output logic signed [55:0]  done_szz,
  output logic signed [55:0]  done_szf
);

  function automatic logic signed [17:0] low_part(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  logic signed [17:0] mul_a [2];
  logic signed [17:0] mul_b [2];
  logic signed [35:0] mul_p [2];

  for (genvar m = 0; m < 2; m++) begin : g_mul
    phiz_mult18 multiplier (.clk_eng, .a(mul_a[m]), .b(mul_b[m]), .product(mul_p[m]));
  end

  assign service_p = mul_p;

  wire period_end = (slot == 3'd7);

  // track registers
  logic signed [17:0] slope_den, slope_num, z_ref;
  logic signed [24:0] phi_ref;
  logic [INFO_W-1:0]  info_0, info_1;

  // phase registers
  logic               valid_0, head_0, last_0, valid_1, head_1, last_1, far_1;
  logic signed [17:0] z_0;
  logic [15:0]        shift_0;
  logic signed [24:0] phi_0;
  logic [16:0]        w_0, w_1;
  logic signed [17:0] zc_1, phc_1;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      if (in_valid && in_head) begin
        slope_den <= track_slope_den;
        slope_num <= track_slope_num;
        z_ref    <= track_z_ref;
        phi_ref  <= track_phi_ref;
        info_0    <= track_info;
      end
      if (valid_0 && head_0)
        info_1 <= info_0;
    end
  end

  //--------------------------------------------------------------------------
  // phase 0: side and moved point

  logic signed [17:0] zc_up, zc_down;
  logic signed [25:0] phi_centred;
  logic signed [36:0] residual;
  logic               side_up;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      valid_0 <= in_valid;
      head_0  <= in_head;
      last_0  <= in_last;
      z_0     <= in_z;
      shift_0 <= in_shift;
      phi_0   <= in_phi;
      w_0     <= in_w;
    end
    if (rst_eng)
      valid_0 <= 1'b0;
  end

  // both moved points first, the side picks one at the end of the phase
  always_ff @(posedge clk_eng) begin
    if (slot == 3'd1) begin
      zc_up       <= 18'(19'(z_0) + 19'($signed({1'b0, shift_0})) - 19'(z_ref));
      zc_down     <= 18'(19'(z_0) - 19'($signed({1'b0, shift_0})) - 19'(z_ref));
      phi_centred <= 26'(phi_0) - 26'(phi_ref);
    end
    if (slot == 3'd3)
      residual <= 37'(mul_p[0]) - 37'(mul_p[1]);
    if (slot == 3'd4)
      side_up <= (residual >= 0) == (slope_num >= 0);
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      valid_1 <= valid_0;
      head_1  <= head_0;
      last_1  <= last_0;
      w_1     <= w_0;
      zc_1    <= side_up ? zc_up : zc_down;
      phc_1   <= 18'(phi_centred >>> 5);
      far_1   <= phi_centred[25:22] != {4{phi_centred[25]}};
    end
    if (rst_eng)
      valid_1 <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 1: products and sums

  logic signed [34:0] wzc_held, wzc;
  logic signed [34:0] wf;
  logic signed [51:0] wzz, wzf;
  logic [20:0]        sw;
  logic signed [38:0] sz, sf;
  logic signed [55:0] szz, szf;
  logic               overflow;

  assign wzc = (slot == 3'd2) ? 35'(mul_p[0]) : wzc_held;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd2) begin
      wzc_held <= 35'(mul_p[0]);
      wf       <= 35'(mul_p[1]);
    end
    if (slot == 3'd4)
      wzz <= (52'(mul_p[0]) <<< 17) + 52'(mul_p[1]);
    if (slot == 3'd5)
      wzf <= (52'(mul_p[0]) <<< 17) + 52'(mul_p[1]);
    if (slot == 3'd6) begin
      if (valid_1 && head_1) begin
        sw       <= '0;
        sz       <= '0;
        sf       <= '0;
        szz      <= '0;
        szf      <= '0;
        overflow <= 1'b0;
      end else if (valid_1) begin
        sw       <= sw + 21'(w_1);
        sz       <= sz + 39'(wzc_held);
        sf       <= sf + 39'(wf);
        szz      <= szz + 56'(wzz);
        szf      <= szf + 56'(wzf);
        overflow <= overflow || far_1;
      end
    end
  end

  assign done_valid    = valid_1 && last_1 && period_end;
  assign done_info     = info_1;
  assign done_overflow = overflow;
  assign done_sw       = sw;
  assign done_sz       = sz;
  assign done_sf       = sf;
  assign done_szz      = szz;
  assign done_szf      = szf;

  //--------------------------------------------------------------------------
  // multiplier schedule

  always_comb begin
    mul_a = '{default: '0};
    mul_b = '{default: '0};
    case (slot)
      3'd0: begin
        mul_a[0] = low_part(w_1);              mul_b[0] = zc_1;
        mul_a[1] = low_part(w_1);              mul_b[1] = phc_1;
      end
      3'd1: begin
        mul_a[0] = 18'(phi_0 >>> 7);           mul_b[0] = slope_den;
        mul_a[1] = z_0;                        mul_b[1] = slope_num;
      end
      3'd2: begin
        mul_a[0] = 18'(wzc >>> 17);            mul_b[0] = zc_1;
        mul_a[1] = low_part(wzc[16:0]);        mul_b[1] = zc_1;
      end
      3'd3: begin
        mul_a[0] = 18'(wzc >>> 17);            mul_b[0] = phc_1;
        mul_a[1] = low_part(wzc[16:0]);        mul_b[1] = phc_1;
      end
      default: begin
        mul_a = service_a;
        mul_b = service_b;
      end
    endcase
  end

endmodule

`default_nettype wire
