// 4-to-10 gearbox of a hit lane with comma search. Samples shift through a
// 20-bit history, oldest bit lowest, and a symbol is cut out at the position
// of the next symbol start whenever ten bits are there. Every bit position
// passes the comma window (positions 10 to 13) exactly once. A comma found
// there off the symbol start is registered, and in the next cycle, four
// positions lower, it moves the symbol start onto itself while align_enable
// is set. Otherwise it is reported as misaligned.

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

  logic [19:0] history;
  logic [4:0]  start;

  // Comma search, both polarities, a first
  logic [3:0] comma_at;
  always_comb begin
    for (int i = 0; i < 4; i++)
      comma_at[i] = history[10 + i +: 7] == 7'b1111100 || history[10 + i +: 7] == 7'b0000011;
  end

  logic       comma_found;
  logic [4:0] comma_start;
  always_comb begin
    comma_found = |comma_at;
    comma_start = 5'd10;
    for (int i = 3; i >= 0; i--)
      if (comma_at[i])
        comma_start = 5'(10 + i);
  end

  logic       comma_held;
  logic [4:0] comma_next;

  // Symbol start, in history positions, after a possible realignment
  logic [4:0] start_now;
  assign start_now = (align_enable && comma_held) ? comma_next : start;

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      history          <= '0;
      start            <= 5'd10;
      comma_held       <= 1'b0;
      comma_next       <= '0;
      symbol_valid     <= 1'b0;
      symbol           <= '0;
      comma_misaligned <= 1'b0;
    end else begin
      history <= {sample, history[19:4]};

      comma_held <= comma_found && comma_start != start;
      comma_next <= comma_start - 5'd4;

      symbol_valid <= start_now <= 5'd10;
      case (start_now)
        5'd6:    symbol <= history[6 +: 10];
        5'd7:    symbol <= history[7 +: 10];
        5'd8:    symbol <= history[8 +: 10];
        5'd9:    symbol <= history[9 +: 10];
        default: symbol <= history[10 +: 10];
      endcase
      start <= (start_now <= 5'd10) ? start_now + 5'd6 : start_now - 5'd4;

      comma_misaligned <= comma_found && comma_start != start && !align_enable;
    end
  end

endmodule

`default_nettype wire
