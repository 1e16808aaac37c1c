// Small gray-coded event count. The reader in the other clock adds up the
// differences, so this count only has to outrun the events between two of
// its visits.

`default_nettype none

module lane_counter #(
  parameter int WIDTH = 3
) (
  input  wire logic             clk,
  input  wire logic             event_pulse,
  output logic      [WIDTH-1:0] gray
);

  // One bit wider, so that the shift for the gray code also works at WIDTH 1
  logic [WIDTH-1:0] count;
  logic [WIDTH:0]   count_next;

  always_comb begin
    count[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      count[i] = count[i+1] ^ gray[i];
    count_next = {1'b0, count + WIDTH'(event_pulse)};
  end

  // No reset. A count that jumped back at rst_sclk would be added to the
  // totals in clk_exp as a burst of events, so it gets a power-up value only.
  initial gray = '0;

  always_ff @(posedge clk)
    gray <= count_next[WIDTH-1:0] ^ count_next[WIDTH:1];

endmodule

`default_nettype wire
