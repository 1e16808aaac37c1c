// Small gray-coded event count. The reader in the other clock adds up the
// differences, so this count only has to outrun the events between two of
// its samples.

`default_nettype none

module lane_counter #(
  parameter int WIDTH = 3
) (
  input  wire logic             clk,
  input  wire logic             rst,
  input  wire logic             event_pulse,
  output logic      [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count, count_next;
  assign count_next = count + WIDTH'(event_pulse);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      gray  <= '0;
    end else begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule

`default_nettype wire
