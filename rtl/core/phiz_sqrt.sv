// Integer square root of the phi-z fitter, two root bits a cycle
//
// A start loads the radicand, and the root is complete ROOT_W / 2 + 1 cycles
// after start. It is then held until the next start. The remainder never
// exceeds twice the root, so every trial difference fits ROOT_W + 3 bits and
// its top bit is the borrow.

`default_nettype none

module phiz_sqrt #(
  parameter int ROOT_W = 24
) (
  input  logic                clk_eng,
  input  logic                start,
  input  logic [2*ROOT_W-1:0] radicand,
  output logic [ROOT_W-1:0]   root
);

  localparam int STEPS   = ROOT_W / 2;
  localparam int COUNT_W = $clog2(STEPS + 1);

  logic [2*ROOT_W-1:0] bits;
  logic [ROOT_W:0]     partial;
  logic [COUNT_W-1:0]  left;

  // {remainder, root} after one more root bit
  function automatic logic [2*ROOT_W:0] step(input logic [ROOT_W:0] remainder,
                                               input logic [ROOT_W-1:0] so_far,
                                               input logic [1:0] pair);
    logic [ROOT_W+2:0] shifted, difference;
    shifted    = {remainder, pair};
    difference = shifted - {1'b0, so_far, 2'b01};
    if (difference[ROOT_W+2])
      return {shifted[ROOT_W:0], so_far[ROOT_W-2:0], 1'b0};
    return {difference[ROOT_W:0], so_far[ROOT_W-2:0], 1'b1};
  endfunction

  logic [2*ROOT_W:0] high, low;

  assign high = step(partial, root, bits[2*ROOT_W-1 -: 2]);
  assign low  = step(high[2*ROOT_W:ROOT_W], high[ROOT_W-1:0], bits[2*ROOT_W-3 -: 2]);

  always_ff @(posedge clk_eng) begin
    if (start) begin
      partial <= '0;
      root    <= '0;
      bits    <= radicand;
      left    <= COUNT_W'(STEPS);
    end else if (left != '0) begin
      {partial, root} <= low;
      bits            <= bits << 4;
      left            <= left - 1'b1;
    end
  end

endmodule

`default_nettype wire
