// Vectoring CORDIC of the phi-z fit, four step units in a ring
//
// Returns the angle of (x, y) in 2^-22 rad after a quarter-turn pre-rotation
// and 24 steps, bit for bit as the arithmetic document gives them. A start
// pre-rotates the input into ring register 0, and every cycle each register
// moves on to the next through one step unit, so unit j does steps j, j + 4,
// j + 8 and so on. After 22 steps the angle is completed (step 22 only adds
// its direction, step 23 nothing) and held in angle from 24 cycles after the
// start until the next result. From step 8 on every ATAN value is a power of
// two, so those steps only record their direction.
//
// A start takes the ring position of the computation that entered 24 cycles
// before, so starts must not fall into an occupied position. Starts 6 cycles
// apart, with every third and fourth of four delayed by one cycle, use the
// four positions in turn and never collide.

`default_nettype none

module phiz_cordic (
  input  logic               clk_eng,
  input  logic               start,
  input  logic signed [28:0] x_in,
  input  logic signed [28:0] y_in,
  output logic signed [25:0] angle
);

  localparam logic signed [25:0] HALF_PI = 26'sd6588397;
  localparam logic signed [25:0] ATAN [8] = '{
    26'sd3294199, 26'sd1944679, 26'sd1027515, 26'sd521583,
    26'sd261803,  26'sd131029,  26'sd65531,   26'sd32767
  };

  typedef struct packed {
    logic [29:0]        x;      // never negative after the pre-rotation
    logic signed [30:0] y;
    logic signed [25:0] a;      // angle of steps 0 to 7
    logic [13:0]        d;      // directions of steps 8 to 21, step 8 first
    logic [4:0]         k;      // steps done
  } state_t;

  // a + b or a - b on one carry chain: the carry-in rides in an extra low bit,
  // so the lowest sum bit is not used
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] add_sub(input logic [30:0] a, input logic [30:0] b,
                                          input logic negate);
    return {a, 1'b1} + {b ^ {31{negate}}, negate};
  endfunction

  // one step of unit j, which does step j + 4m after 4m + j steps
  function automatic state_t step(input state_t s, input int j);
    state_t             n;
    logic               up;
    logic [2:0]         m;
    logic [29:0]        x_shift;
    logic signed [30:0] y_shift;
    logic [31:0]        x_sum, y_sum;
    m       = 3'(s.k >> 2);
    up      = (s.y >= 0);
    x_shift = s.x >> j;
    y_shift = s.y >>> j;
    if (m[0]) begin x_shift = x_shift >> 4;  y_shift = y_shift >>> 4;  end
    if (m[1]) begin x_shift = x_shift >> 8;  y_shift = y_shift >>> 8;  end
    if (m[2]) begin x_shift = x_shift >> 16; y_shift = y_shift >>> 16; end
    x_sum = add_sub({1'b0, s.x}, y_shift, !up);
    y_sum = add_sub(s.y, {1'b0, x_shift}, up);
    n     = s;
    n.x   = x_sum[30:1];
    n.y   = y_sum[31:1];
    n.k   = (s.k == 5'd23) ? s.k : s.k + 1'b1;
    if (m == 3'd0)
      n.a = up ? s.a + ATAN[j] : s.a - ATAN[j];
    else if (m == 3'd1)
      n.a = up ? s.a + ATAN[j + 4] : s.a - ATAN[j + 4];
    else
      n.d = {s.d[12:0], up};
    return n;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  state_t ring [4];
  state_t entry;

  // pre-rotation
  always_comb begin
    entry.x = 30'(x_in);
    entry.y = 31'(y_in);
    entry.a = '0;
    entry.d = '0;
    entry.k = '0;
    if (x_in < 0) begin
      if (y_in >= 0) begin
        entry.x = 30'(y_in);
        entry.y = -31'(x_in);
        entry.a = HALF_PI;
      end else begin
        entry.x = -30'(y_in);
        entry.y = 31'(x_in);
        entry.a = -HALF_PI;
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    ring[0] <= start ? entry : step(ring[3], 3);
    ring[1] <= step(ring[0], 0);
    ring[2] <= step(ring[1], 1);
    ring[3] <= step(ring[2], 2);
  end

  // After 22 steps a computation is always in register 2. Step 22 adds its
  // direction, and the steps from 8 on add +-2^(22-i), 2 * {d} - (2^15 - 1).
  always_ff @(posedge clk_eng)
    if (ring[2].k == 5'd22)
      angle <= ring[2].a + 26'({ring[2].d, ring[2].y >= 0, 1'b0}) - 26'sd32767;

endmodule

`default_nettype wire
