// 10-to-4 gearbox of one output lane, bit 0 first in time. The framer shares
// one bit count between the lanes, so every lane loads its symbol in the same
// cycle and the lanes stay aligned. A symbol only ever lands on 0 or 2 held
// bits (the count runs 0, 6, 2, 8, 4), so the shift has two positions.

`default_nettype none

module framer_gearbox (
  input  wire logic       sclk_out,
  input  wire logic       clear,
  input  wire logic       load,        // append a symbol this cycle
  input  wire logic       held_two,    // two bits are left from the last symbol
  input  wire logic [9:0] symbol,
  output logic      [3:0] bits
);

  logic [11:0] buffer;
  logic [11:0] merged;

  always_comb begin
    merged = buffer;
    if (load)
      merged = held_two ? {symbol, buffer[1:0]} : {2'b00, symbol};
  end

  assign bits = merged[3:0];

  always_ff @(posedge sclk_out)
    if (clear)
      buffer <= '0;
    else
      buffer <= {4'b0000, merged[11:4]};

endmodule

`default_nettype wire
