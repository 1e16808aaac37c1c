// Vectoring CORDIC of the phi-z fitter, eight steps on one step unit
//
// A start pre-rotates (x, y) into the right half plane and takes step 0
// with the load, and steps 1 to 7 follow one a cycle. Eight cycles after the
// start, in the cycle in which the next start may come, angle holds the sum of
// the eight arctangents in 2^-22 rad and residual the last y, which fits 18
// bits for a vector of length below 2^22. The caller adds
// residual * scale >> 16, the angle of what is left, using the known length of
// the vector. Nothing is held after that cycle.

`default_nettype none

module phiz_cordic (
  input  logic               clk_eng,
  input  logic               start,
  input  logic signed [22:0] x_in,
  input  logic signed [22:0] y_in,
  output logic signed [24:0] angle,
  output logic signed [17:0] residual
);

  localparam logic signed [24:0] HALF_PI = 25'sd6588397;
  localparam logic signed [24:0] ATAN [8] = '{
    25'sd3294199, 25'sd1944679, 25'sd1027515, 25'sd521583,
    25'sd261803,  25'sd131029,  25'sd65531,   25'sd32767
  };

  logic signed [23:0] x, y;
  logic [2:0]         index;

  // a + b or a - b on one carry chain: the carry-in rides in an extra low bit
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [23:0] add_sub(input logic signed [23:0] a,
                                                 input logic signed [23:0] b,
                                                 input logic negate);
    logic [24:0] sum;
    sum = {a, 1'b1} + {b ^ {24{negate}}, negate};
    return sum[24:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // one step with shift i; {x, y, angle}
  function automatic logic [72:0] step(input logic signed [23:0] sx, input logic signed [23:0] sy,
                                       input logic signed [24:0] sa, input logic [2:0] i);
    logic up;
    up = !sy[23];
    return {add_sub(sx, sy >>> i, !up), add_sub(sy, sx >>> i, up),
            sa + (up ? ATAN[i] : -ATAN[i])};
  endfunction

  // pre-rotation, negating by ones' complement, which needs no adder
  logic signed [23:0] entry_x, entry_y;
  logic signed [24:0] entry_angle;

  always_comb begin
    entry_x     = 24'(x_in);
    entry_y     = 24'(y_in);
    entry_angle = '0;
    if (x_in < 0) begin
      if (y_in >= 0) begin
        entry_x     = 24'(y_in);
        entry_y     = ~24'(x_in);
        entry_angle = HALF_PI;
      end else begin
        entry_x     = ~24'(y_in);
        entry_y     = 24'(x_in);
        entry_angle = -HALF_PI;
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (start) begin
      {x, y, angle} <= step(entry_x, entry_y, entry_angle, 3'd0);
      index         <= 3'd1;
    end else begin
      {x, y, angle} <= step(x, y, angle, index);
      index         <= index + 1'b1;
    end
  end

  assign residual = 18'(y);

endmodule

`default_nettype wire
