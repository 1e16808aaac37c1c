// 8b/10b decoder (IEEE 802.3 clause 36 code groups), combinational.
// code[0] is bit a, the first bit on the line. A code group that the encoder
// produces for rd_in decodes cleanly. One that it produces only for the other
// running disparity sets disparity_error, and anything else sets code_error.
// rd_out follows the sub-block rule of the standard in every case, so the
// running disparity resynchronizes after an error.

`default_nettype none

module dec8b10b
  import code8b10b_pkg::*;
(
  input  wire logic [9:0] code,
  input  wire logic       rd_in,
  output logic      [7:0] data,
  output logic            k,
  output logic            rd_out,
  output logic            code_error,
  output logic            disparity_error
);

  // A sum of matches rather than a case table, so that synthesis keeps it
  // as logic and does not fold the symbol register in front of it into a ROM
  function automatic logic [5:0] decode6(input logic [5:0] block);
    logic [5:0] result;
    logic [6:0] table_entry;
    result = (block == K28_RD_MINUS || block == ~K28_RD_MINUS) ? {1'b1, 5'd28} : 6'd0;
    for (int i = 0; i < 32; i++) begin
      table_entry = code6(5'(i));
      if (block == table_entry[6:1] || (table_entry[0] && block == ~table_entry[6:1]))
        result = result | {1'b1, 5'(i)};
    end
    return result;
  endfunction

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

  logic [5:0] six;
  logic [3:0] four;
  logic       k28, a7, p7;

  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};
  assign k28  = six == K28_RD_MINUS || six == ~K28_RD_MINUS;
  assign a7   = four == A7_RD_MINUS || four == ~A7_RD_MINUS;
  assign p7   = four == 4'b1110 || four == 4'b0001;

  // 6b sub-block
  logic       valid6;
  logic [4:0] x;
  assign {valid6, x} = decode6(six);

  // 4b sub-block. Under K28 in its RD+ form the 4b block is complemented,
  // so it decodes as in the RD- form.
  logic [3:0] entry4;
  assign entry4 = decode4((six == ~K28_RD_MINUS) ? ~four : four);

  // Running disparity demanded by each sub-block. A forced 6b block demands
  // rd_in and fixes the disparity after it. A forced 4b block demands the
  // disparity after the 6b block.
  logic forced6, demand6, fixed6, forced4, demand4;
  assign forced6 = !allowed6(six, 1'b0) || !allowed6(six, 1'b1);
  assign demand6 = allowed6(six, 1'b1);
  assign fixed6  = rd_after6(six, demand6);
  assign forced4 = !allowed4(four, 1'b0) || !allowed4(four, 1'b1);
  assign demand4 = allowed4(four, 1'b1);

  // Structure, independent of rd_in. A7 and P7 are both forced, so their
  // rules see the disparity the 4b block demands.
  logic special, structural, demand;
  always_comb begin
    if (k28)
      special = !p7;
    else if (a7)
      special = k_x7(x) || needs_a7(x, demand4);
    else if (p7)
      special = !needs_a7(x, demand4);
    else
      special = 1'b1;
  end

  assign structural = valid6 && entry4[3] && special && !(forced6 && forced4 && fixed6 != demand4);
  assign demand     = forced6 ? demand6 : demand4;

  assign data   = {entry4[2:0], x};
  assign k      = k28 || (k_x7(x) && a7);
  assign rd_out = rd_after4(four, rd_after6(six, rd_in));
  assign code_error      = !structural;
  assign disparity_error = structural && (forced6 || forced4) && demand != rd_in;

endmodule

`default_nettype wire
