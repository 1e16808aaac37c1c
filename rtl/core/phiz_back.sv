// Second pass of the phi-z fit, one kept point every 6 cycles
//
// Tokens move through three phases of one period each, like the first pass.
// The first phase picks the side of the first line (K1 * z against phi) and
// moves the point to the end of its drift ellipse, the second forms the
// products on the two multipliers and the third adds them to the five sums.

`default_nettype none

module phiz_back #(
  parameter int INFO_W = 10
) (
  input  logic                clk_eng,
  input  logic                rst_eng,
  input  logic [2:0]          slot,

  // token, presented in slot 5
  input  logic                in_valid,
  input  logic                in_head,
  input  logic                in_last,
  input  logic signed [17:0]  in_z,
  input  logic [15:0]         in_shift,
  input  logic signed [24:0]  in_phi,
  input  logic [16:0]         in_w,

  // track values, taken with a head
  input  logic signed [31:0]  track_k1,
  input  logic signed [17:0]  track_first_z,
  input  logic [INFO_W-1:0]   track_info,

  // second-pass sums of a finished track
  output logic                done_valid,
  output logic [INFO_W-1:0]   done_info,
  output logic [20:0]         done_sw,
  output logic signed [38:0]  done_sz,
  output logic signed [55:0]  done_szz,
  output logic signed [45:0]  done_sf,
  output logic signed [62:0]  done_szf
);

  function automatic logic signed [17:0] low_part(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  logic signed [17:0] mul_a [2];
  logic signed [17:0] mul_b [2];
  logic signed [35:0] mul_p [2];

  for (genvar m = 0; m < 2; m++) begin : g_mul
    fit_mult18 multiplier (.clk_eng, .a(mul_a[m]), .b(mul_b[m]), .product(mul_p[m]));
  end

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic signed [17:0] z;
    logic [15:0]        shift;
    logic signed [24:0] phi;
    logic [16:0]        w;
  } phase0_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic signed [17:0] zc;
    logic signed [24:0] phi;
    logic [16:0]        w;
  } phase1_t;

  typedef struct packed {
    logic               valid;
    logic               head;
    logic               last;
    logic [16:0]        w;
    logic signed [34:0] wzc;
    logic signed [51:0] wzz;
    logic signed [35:0] wzf_high;
    logic signed [35:0] wzf_cross;
  } phase2_t;

  phase0_t b0;
  phase1_t b1;
  phase2_t b2;

  wire period_end = (slot == 3'd5);

  // track registers
  logic signed [31:0] k1;
  logic signed [17:0] first_z;
  logic [INFO_W-1:0]  info_0, info_1, info_2;

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      if (in_valid && in_head) begin
        k1      <= track_k1;
        first_z <= track_first_z;
        info_0  <= track_info;
      end
      if (b0.valid && b0.head)
        info_1 <= info_0;
      if (b1.valid && b1.head)
        info_2 <= info_1;
    end
  end

  //--------------------------------------------------------------------------
  // phase 0: side and moved point

  logic signed [35:0] kz_high;
  logic signed [49:0] kz;
  logic signed [17:0] zc_up, zc_down;
  logic               side_up;

  always_ff @(posedge clk_eng) begin
    if (period_end)
      b0 <= '{valid: in_valid, head: in_head, last: in_last, z: in_z, shift: in_shift,
              phi: in_phi, w: in_w};
    if (rst_eng)
      b0.valid <= 1'b0;
  end

  // both moved points first, the side picks one at the end of the phase
  always_ff @(posedge clk_eng) begin
    if (slot == 3'd1) begin
      zc_up   <= 18'(19'(b0.z) + 19'($signed({1'b0, b0.shift})) - 19'(first_z));
      zc_down <= 18'(19'(b0.z) - 19'($signed({1'b0, b0.shift})) - 19'(first_z));
    end
    if (slot == 3'd2)
      kz_high <= mul_p[0];
    if (slot == 3'd3)
      kz <= (50'(kz_high) <<< 17) + 50'(mul_p[0]);
    if (slot == 3'd4)
      side_up <= ((40'(b0.phi) - 40'(kz >>> 11)) >= 0) == (k1 >= 0);
  end

  always_ff @(posedge clk_eng) begin
    if (period_end) begin
      b1.valid <= b0.valid;
      b1.head  <= b0.head;
      b1.last  <= b0.last;
      b1.zc    <= side_up ? zc_up : zc_down;
      b1.phi   <= b0.phi;
      b1.w     <= b0.w;
    end
    if (rst_eng)
      b1.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 1: w*zc, w*zc*zc, w*phi, w*zc*phi

  logic signed [34:0] wzc_held, wzc;
  logic signed [35:0] wzz_high, wzf_high;

  assign wzc = (slot == 3'd2) ? 35'(mul_p[1]) : wzc_held;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd2)
      wzc_held <= 35'(mul_p[1]);
    if (slot == 3'd4) begin
      wzz_high <= mul_p[0];
      wzf_high <= mul_p[1];
    end
    if (period_end) begin
      b2.valid     <= b1.valid;
      b2.head      <= b1.head;
      b2.last      <= b1.last;
      b2.w         <= b1.w;
      b2.wzc       <= wzc_held;
      b2.wzz       <= (52'(wzz_high) <<< 17) + 52'(mul_p[0]);
      b2.wzf_high  <= wzf_high;
      b2.wzf_cross <= mul_p[1];
    end
    if (rst_eng)
      b2.valid <= 1'b0;
  end

  //--------------------------------------------------------------------------
  // phase 2: sums

  logic signed [35:0] wf_high;
  logic signed [36:0] wzf_mid;
  logic signed [41:0] wf;
  logic signed [58:0] wzf;
  logic [20:0]        sw;
  logic signed [38:0] sz;
  logic signed [55:0] szz;
  logic signed [45:0] sf;
  logic signed [62:0] szf;

  always_ff @(posedge clk_eng) begin
    if (slot == 3'd0) begin
      wf_high <= mul_p[0];
      wzf_mid <= 37'(b2.wzf_cross) + 37'(mul_p[1]);
    end
    if (slot == 3'd1) begin
      wf  <= (42'(wf_high) <<< 17) + 42'(mul_p[0]);
      wzf <= (59'(b2.wzf_high) <<< 34) + (59'(wzf_mid) <<< 17) + 59'(mul_p[1]);
    end
    if (slot == 3'd2) begin
      if (b2.valid && b2.head) begin
        sw  <= '0;
        sz  <= '0;
        szz <= '0;
        sf  <= '0;
        szf <= '0;
      end else if (b2.valid) begin
        sw  <= sw + 21'(b2.w);
        sz  <= sz + 39'(b2.wzc);
        szz <= szz + 56'(b2.wzz);
        sf  <= sf + 46'(wf);
        szf <= szf + 63'(wzf);
      end
    end
  end

  assign done_valid = b2.valid && b2.last && period_end;
  assign done_info  = info_2;
  assign done_sw    = sw;
  assign done_sz    = sz;
  assign done_szz   = szz;
  assign done_sf    = sf;
  assign done_szf   = szf;

  //--------------------------------------------------------------------------
  // multiplier schedule

  always_comb begin
    logic signed [17:0] phi_high;
    phi_high = 18'($signed(b1.phi[24:17]));
    mul_a = '{default: '0};
    mul_b = '{default: '0};
    case (slot)
      3'd0: begin
        mul_a[0] = 18'($signed(k1[31:17]));           mul_b[0] = b0.z;
        mul_a[1] = low_part(b1.w);           mul_b[1] = b1.zc;
      end
      3'd1: begin
        mul_a[0] = low_part(k1[16:0]);       mul_b[0] = b0.z;
      end
      3'd2: begin
        mul_a[0] = wzc[34:17];               mul_b[0] = b1.zc;
        mul_a[1] = wzc[34:17];               mul_b[1] = phi_high;
      end
      3'd3: begin
        mul_a[0] = low_part(wzc[16:0]);      mul_b[0] = b1.zc;
        mul_a[1] = wzc[34:17];               mul_b[1] = low_part(b1.phi[16:0]);
      end
      3'd4: begin
        mul_a[0] = low_part(b1.w);           mul_b[0] = phi_high;
        mul_a[1] = low_part(wzc[16:0]);      mul_b[1] = phi_high;
      end
      default: begin
        mul_a[0] = low_part(b1.w);           mul_b[0] = low_part(b1.phi[16:0]);
        mul_a[1] = low_part(wzc[16:0]);      mul_b[1] = low_part(b1.phi[16:0]);
      end
    endcase
  end

endmodule

`default_nettype wire
