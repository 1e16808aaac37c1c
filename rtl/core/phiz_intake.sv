// Stereo hits of two candidates, held until their circles arrive
//
// A candidate fills one bank while the other waits for the front. Hits more
// than 64 cm out in x or y and hits past the sixteenth are counted but not
// stored, because the fit drops the former and fails on the latter.

`default_nettype none

module phiz_intake (
  input  logic        clk_eng,
  input  logic        rst_eng,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic        cand_last,
  // wires sit on the 2^-11 cm grid, so bits 4:0 are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] cand_x,
  input  logic [23:0] cand_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  cand_drift,
  input  logic [1:0]  cand_stereo,

  output logic        head_valid,
  output logic [4:0]  head_stored,
  output logic [4:0]  head_given,
  input  logic        head_release,
  input  logic [3:0]  read_index,
  input  logic        read_clear,       // read zeros instead, for a track head
  output logic [44:0] read_data         // {x, y, drift, minus}, one cycle after the index
);

  logic [44:0] store [32];
  logic        fill, drain;
  logic [1:0]  complete;
  logic [4:0]  stored [2];
  logic [4:0]  given [2];

  wire stereo   = (cand_stereo == 2'd1) || (cand_stereo == 2'd2);
  wire in_range = (cand_x[23] == cand_x[22]) && (cand_y[23] == cand_y[22]);
  wire take     = cand_valid && cand_ready;

  assign cand_ready  = !rst_eng && !complete[fill];
  assign head_valid  = complete[drain];
  assign head_stored = stored[drain];
  assign head_given  = given[drain];

  always_ff @(posedge clk_eng) begin
    if (take && stereo && in_range && stored[fill] != 5'd16)
      store[{fill, stored[fill][3:0]}] <= {cand_x[22:5], cand_y[22:5], cand_drift,
                                           cand_stereo == 2'd2};
    read_data <= read_clear ? '0 : store[{drain, read_index}];
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      fill     <= 1'b0;
      drain    <= 1'b0;
      complete <= '0;
      stored   <= '{default: '0};
      given    <= '{default: '0};
    end else begin
      if (take) begin
        if (stereo && in_range && stored[fill] != 5'd16)
          stored[fill] <= stored[fill] + 1'b1;
        if (stereo && given[fill] != 5'd31)
          given[fill] <= given[fill] + 1'b1;
        if (cand_last) begin
          complete[fill] <= 1'b1;
          fill           <= !fill;
        end
      end
      if (head_release) begin
        complete[drain] <= 1'b0;
        stored[drain]   <= '0;
        given[drain]    <= '0;
        drain           <= !drain;
      end
    end
  end

endmodule

`default_nettype wire
