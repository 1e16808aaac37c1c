// Spy source in clk_exp: the words of one selected lane. The lane is taken
// while the source is disabled and held while it runs. A word that finds the
// FIFO full is lost and counted as an overrun.

`default_nettype none

module spy_lane_input (
  input  wire logic              clk_exp,
  input  wire logic              rst_exp,

  input  wire logic [15:0]       lane_valid,
  input  wire logic [15:0][33:0] lane_data,

  input  wire logic              enable,
  input  wire logic [3:0]        lane_select,

  output logic                   fifo_valid,
  output logic      [31:0]       fifo_data,
  input  wire logic              fifo_ready,

  output logic      [7:0]        overrun_gray
);

  logic [15:0] lane;

  always_ff @(posedge clk_exp) begin
    if (!enable)
      lane <= 16'b1 << lane_select;
  end

  // Each lane strip's eight lanes are selected and registered on their own,
  // because a select over all sixteen block RAM outputs spanned the die in
  // one cycle.
  logic [1:0]       side_valid;
  logic [1:0][33:0] side_entry;

  always_ff @(posedge clk_exp) begin
    for (int side = 0; side < 2; side++) begin
      side_entry[side] <= '0;
      for (int i = 8 * side; i < 8 * side + 8; i++)
        if (lane[i])
          side_entry[side] <= lane_data[i];
    end
    if (rst_exp)
      side_valid <= '0;
    else
      for (int side = 0; side < 2; side++)
        side_valid[side] <= (lane_valid[8*side +: 8] & lane[8*side +: 8]) != '0;
  end

  // A hit word is kept as it is. Other entries get sector 7, which no hit
  // uses, with the kind in bits 19:18 and the stamp in bits 17:0.
  logic [33:0] entry;

  assign entry = side_entry[0] | side_entry[1];

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      fifo_valid <= 1'b0;
    end else begin
      fifo_valid <= enable && side_valid != '0;
      fifo_data  <= entry[33:32] == 2'd0 ? entry[31:0] : {3'b111, 9'b0, entry[33:32], entry[17:0]};
    end
  end

  // Overruns, a free-running gray count for the crossing
  logic [7:0] overruns;

  initial begin
    overruns     = '0;
    overrun_gray = '0;
  end

  always_ff @(posedge clk_exp) begin
    if (fifo_valid && !fifo_ready)
      overruns <= overruns + 1'b1;
    overrun_gray <= overruns ^ (overruns >> 1);
  end

endmodule

`default_nettype wire
