// 4-to-10 gearbox of a hit lane with comma search. Samples shift into a
// 13-bit history (positions 7 to 19, oldest bit lowest), and a symbol is cut
// at positions 7 to 10 as soon as all ten of its bits are there. Every bit
// position passes the comma windows at 7 to 10 once. While align_enable is set
// a comma off the expected symbol start is cut at once and the symbol count
// restarts there. Otherwise it is reported as misaligned.

`default_nettype none

module lane_gearbox (
  input  wire logic       sclk,
  input  wire logic       rst_sclk,
  input  wire logic [3:0] sample,
  input  wire logic       align_enable,
  output logic            symbol_valid,
  output logic      [9:0] symbol,
  output logic            comma_misaligned
);

  // history[k] holds position 7 + k
  logic [12:0] history;

  // Start of the next symbol, as position - 7 (0 to 9)
  logic [3:0] start;

  // Comma windows, both polarities, found a cycle ahead: the next cycle's
  // positions 7 to 16 are positions 11 to 19 now and the first new sample.
  // Bits 3 to 6 of a window must be equal, and bits 0 to 3 read 0011 or 1100.
  logic [9:0] ahead;
  logic [3:0] comma_at;
  logic [1:0] comma_first;
  assign ahead = {sample[0], history[12:4]};

  always_comb begin
    for (int i = 0; i < 4; i++)
      comma_at[i] = (ahead[i+3 +: 4] == 4'b0000 || ahead[i+3 +: 4] == 4'b1111)
                 && ahead[i] == ahead[i+1] && ahead[i+1] != ahead[i+2]
                 && ahead[i+2] == ahead[i+3];
    comma_first = 2'd3;
    for (int i = 2; i >= 0; i--)
      if (comma_at[i])
        comma_first = 2'(i);
  end

  logic       comma_found, comma_off, realign, cut;
  logic [1:0] comma_start, cut_at;

  assign comma_off = comma_found && start != {2'b00, comma_start};
  assign realign   = align_enable && comma_off;
  assign cut       = realign || start < 4'd4;
  assign cut_at    = realign ? comma_start : start[1:0];

  // Symbol cut in two steps, odd offset first
  logic [11:0] shifted;
  logic [9:0]  cut_bits;
  always_comb begin
    for (int k = 0; k < 12; k++)
      shifted[k] = cut_at[0] ? history[k + 1] : history[k];
    for (int j = 0; j < 10; j++)
      cut_bits[j] = cut_at[1] ? shifted[j + 2] : shifted[j];
  end

  // Valid only with symbol_valid
  always_ff @(posedge sclk)
    symbol <= cut_bits;

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      history          <= '0;
      comma_found      <= 1'b0;
      comma_start      <= '0;
      start            <= '0;
      symbol_valid     <= 1'b0;
      comma_misaligned <= 1'b0;
    end else begin
      history          <= {sample, history[12:4]};
      comma_found      <= comma_at != '0;
      comma_start      <= comma_first;
      start            <= cut ? {2'b01, cut_at} + 4'd2 : start - 4'd4;
      symbol_valid     <= cut;
      comma_misaligned <= comma_off && !align_enable;
    end
  end

endmodule

`default_nettype wire
