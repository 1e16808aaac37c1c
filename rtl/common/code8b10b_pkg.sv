// 8b/10b sub-block tables shared by the encoder and the decoder

`default_nettype none

package code8b10b_pkg;

  // A user of the package needs only some of its constants
  /* verilator lint_off UNUSEDPARAM */

  // 5b/6b, RD- column as abcdei, and whether RD+ uses the complement
  function automatic logic [6:0] code6(input logic [4:0] x);
    case (x)
      5'd0:  return {6'b100111, 1'b1};
      5'd1:  return {6'b011101, 1'b1};
      5'd2:  return {6'b101101, 1'b1};
      5'd3:  return {6'b110001, 1'b0};
      5'd4:  return {6'b110101, 1'b1};
      5'd5:  return {6'b101001, 1'b0};
      5'd6:  return {6'b011001, 1'b0};
      5'd7:  return {6'b111000, 1'b1};
      5'd8:  return {6'b111001, 1'b1};
      5'd9:  return {6'b100101, 1'b0};
      5'd10: return {6'b010101, 1'b0};
      5'd11: return {6'b110100, 1'b0};
      5'd12: return {6'b001101, 1'b0};
      5'd13: return {6'b101100, 1'b0};
      5'd14: return {6'b011100, 1'b0};
      5'd15: return {6'b010111, 1'b1};
      5'd16: return {6'b011011, 1'b1};
      5'd17: return {6'b100011, 1'b0};
      5'd18: return {6'b010011, 1'b0};
      5'd19: return {6'b110010, 1'b0};
      5'd20: return {6'b001011, 1'b0};
      5'd21: return {6'b101010, 1'b0};
      5'd22: return {6'b011010, 1'b0};
      5'd23: return {6'b111010, 1'b1};
      5'd24: return {6'b110011, 1'b1};
      5'd25: return {6'b100110, 1'b0};
      5'd26: return {6'b010110, 1'b0};
      5'd27: return {6'b110110, 1'b1};
      5'd28: return {6'b001110, 1'b0};
      5'd29: return {6'b101110, 1'b1};
      5'd30: return {6'b011110, 1'b1};
      default: return {6'b101011, 1'b1};
    endcase
  endfunction

  localparam logic [5:0] K28_RD_MINUS = 6'b001111;

  // 3b/4b, RD- column as fghj, and whether RD+ uses the complement.
  // y = 7 gives the primary code P7.
  function automatic logic [4:0] code4(input logic [2:0] y);
    case (y)
      3'd0: return {4'b1011, 1'b1};
      3'd1: return {4'b1001, 1'b0};
      3'd2: return {4'b0101, 1'b0};
      3'd3: return {4'b1100, 1'b1};
      3'd4: return {4'b1101, 1'b1};
      3'd5: return {4'b1010, 1'b0};
      3'd6: return {4'b0110, 1'b0};
      default: return {4'b1110, 1'b1};
    endcase
  endfunction

  localparam logic [3:0] A7_RD_MINUS = 4'b0111;

  // Running disparity at the end of a sub-block
  function automatic logic rd_after6(input logic [5:0] block, input logic rd);
    if (block == 6'b000111) return 1'b1;
    if (block == 6'b111000) return 1'b0;
    case ($countones(block))
      4: return 1'b1;
      2: return 1'b0;
      default: return rd;
    endcase
  endfunction

  function automatic logic rd_after4(input logic [3:0] block, input logic rd);
    if (block == 4'b0011) return 1'b1;
    if (block == 4'b1100) return 1'b0;
    case ($countones(block))
      3: return 1'b1;
      1: return 1'b0;
      default: return rd;
    endcase
  endfunction

  // Whether a sub-block may follow the given running disparity
  function automatic logic allowed6(input logic [5:0] block, input logic rd);
    if (block == 6'b111000) return !rd;
    if (block == 6'b000111) return rd;
    case ($countones(block))
      4: return !rd;
      2: return rd;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic allowed4(input logic [3:0] block, input logic rd);
    if (block == 4'b1100) return !rd;
    if (block == 4'b0011) return rd;
    case ($countones(block))
      3: return !rd;
      1: return rd;
      default: return 1'b1;
    endcase
  endfunction

  // D.x.A7 replaces D.x.P7 after these 6b codes to avoid a run of five
  function automatic logic needs_a7(input logic [4:0] x, input logic rd6);
    return (!rd6 && (x == 5'd17 || x == 5'd18 || x == 5'd20))
        || ( rd6 && (x == 5'd11 || x == 5'd13 || x == 5'd14));
  endfunction

  function automatic logic k_x7(input logic [4:0] x);
    return x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage

`default_nettype wire
