// Integer square root of the phi-z fitter, one root bit a cycle
//
// The first step is taken with the load, so the root is complete ROOT_W
// cycles after start, in the cycle in which the next start may come. It is
// not held: the unit keeps stepping, so the root must be taken in that cycle. The remainder never exceeds twice the root, so every trial
// difference fits ROOT_W + 3 bits and its top bit is the borrow.

`default_nettype none

module phiz_sqrt #(
  parameter int ROOT_W = 24
) (
  input  logic                clk_eng,
  input  logic                start,
  input  logic [2*ROOT_W-1:0] radicand,
  output logic [ROOT_W-1:0]   root
);

  logic [2*ROOT_W-1:0] bits;
  logic [ROOT_W:0]     partial;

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

  logic [2*ROOT_W:0] first, next;

  assign first = step('0, '0, radicand[2*ROOT_W-1 -: 2]);
  assign next  = step(partial, root, bits[2*ROOT_W-1 -: 2]);

  always_ff @(posedge clk_eng) begin
    if (start) begin
      {partial, root} <= first;
      bits            <= radicand << 2;
    end else begin
      {partial, root} <= next;
      bits            <= bits << 2;
    end
  end

endmodule

`default_nettype wire
