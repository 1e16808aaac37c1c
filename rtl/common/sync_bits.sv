// Multi-flop synchronizer for levels and gray-coded counts

`default_nettype none

module sync_bits #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  wire logic             clk,
  input  wire logic [WIDTH-1:0] d,
  output logic      [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] sync_q [STAGES];

  // Power-up value, so that a four-state simulation of a stopped clock
  // domain shows zeros rather than unknowns
  initial begin
    for (int i = 0; i < STAGES; i++)
      sync_q[i] = '0;
  end

  always_ff @(posedge clk) begin
    sync_q[0] <= d;
    for (int i = 1; i < STAGES; i++)
      sync_q[i] <= sync_q[i-1];
  end

  assign q = sync_q[STAGES-1];

endmodule

`default_nettype wire
