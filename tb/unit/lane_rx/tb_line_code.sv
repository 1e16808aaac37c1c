// 8b/10b transmitter for the lane and timing-link testbenches, kept apart
// from the RTL coder so that the benches do not check the RTL against itself

`default_nettype none

package tb_line_code;

  typedef enum int {CLEAN, CODE_FAULT, DISPARITY_FAULT} fault_t;

  // 5b/6b RD- column, abcdei with a as the top bit
  localparam logic [5:0] SIX [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };

  // 3b/4b RD- column, fghj with f as the top bit
  localparam logic [3:0] FOUR_DATA [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };
  localparam logic [3:0] FOUR_CONTROL [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111
  };

  function automatic int ones6(input logic [5:0] value);
    return $countones(value);
  endfunction

  function automatic int ones4(input logic [3:0] value);
    return $countones(value);
  endfunction

  // Returns {running disparity after, code group}, with rd 1 for RD+ and
  // code bit 0 = a, the first bit on the line. The disparity is returned
  // because an inout argument lost its write-back under Verilator 5.046 in
  // this bench.
  //
  // Both faults need value 0x00 (D0.0), whose sub-blocks are both
  // unbalanced. CODE_FAULT sends a 6b block that is no code group but has the
  // right one's disparity. DISPARITY_FAULT sends the code group of the other
  // running disparity. Either way the receiver's running disparity stays
  // with the transmitter's, so exactly one error is seen. The code fault
  // starts with four equal bits, so its neighbours must not end or start
  // with a run that would make a comma of it.
  function automatic logic [10:0] encode(input logic [7:0] value, input bit control,
                                         input bit rd_in, input fault_t fault = CLEAN);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    bit         rd_start, rd;

    x = value[4:0];
    y = value[7:5];
    rd = rd_in;
    if (fault == DISPARITY_FAULT)
      rd = !rd;
    rd_start = rd;

    six = (control && x == 5'd28) ? 6'b001111 : SIX[x];
    if (rd && (ones6(six) != 3 || (!control && x == 5'd7)))
      six = ~six;
    if (ones6(six) != 3)
      rd = !rd;

    if (control)
      four = FOUR_CONTROL[y];
    else if (y == 3'd7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    else
      four = FOUR_DATA[y];
    if (rd && (control || ones4(four) != 2 || y == 3'd3))
      four = ~four;
    if (ones4(four) != 2)
      rd = !rd;

    if (fault == CODE_FAULT)
      six = rd_start ? 6'b000011 : 6'b111100;

    return {rd, four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

endpackage

`default_nettype wire
