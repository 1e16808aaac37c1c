// 8b/10b encoder (IEEE 802.3 clause 36 code groups), combinational.
// code[0] is bit a, the first bit on the line, and code[9] is bit j. rd is 0
// for negative and 1 for positive running disparity. With k set, only K28.0
// to K28.7, K23.7, K27.7, K29.7 and K30.7 are control characters. Any other
// value is sent as the data character.

`default_nettype none

module enc8b10b
  import code8b10b_pkg::*;
(
  input  wire logic [7:0] data,
  input  wire logic       k,
  input  wire logic       rd_in,
  output logic      [9:0] code,
  output logic            rd_out
);

  logic [4:0] x;
  logic [2:0] y;
  logic       k28, kx7;
  logic [6:0] entry6;
  logic [4:0] entry4;
  logic [5:0] six;
  logic [3:0] four;
  logic       rd6;

  assign x   = data[4:0];
  assign y   = data[7:5];
  assign k28 = k && x == 5'd28;
  assign kx7 = k && y == 3'd7 && k_x7(x);

  always_comb begin
    // 6b sub-block
    entry6 = k28 ? {K28_RD_MINUS, 1'b1} : code6(x);
    six = (rd_in && entry6[0]) ? ~entry6[6:1] : entry6[6:1];
    rd6 = rd_after6(six, rd_in);

    // 4b sub-block. K28.1, .2, .5 and .6 alternate where the data codes do not.
    entry4 = code4(y);
    if (y == 3'd7 && (kx7 || k28 || needs_a7(x, rd6)))
      entry4 = {A7_RD_MINUS, 1'b1};
    else if (k28 && entry4[0] == 1'b0)
      entry4 = {~entry4[4:1], 1'b1};
    four = (rd6 && entry4[0]) ? ~entry4[4:1] : entry4[4:1];
    rd_out = rd_after4(four, rd6);

    code = {four[0], four[1], four[2], four[3],
            six[0], six[1], six[2], six[3], six[4], six[5]};
  end

endmodule

`default_nettype wire
