`default_nettype none

// Round-robin grant of one releasable lane head per cycle
module window_select #(
  parameter int LANES = 8
) (
  input  wire logic             clk_exp,
  input  wire logic             rst_exp,
  input  wire logic             enable,
  input  wire logic [LANES-1:0] request,
  output logic      [LANES-1:0] grant
);

  // The mask of lanes after the last grant is kept in flops, so that it stays
  // off the request-to-grant path.
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] after_grant;
  logic [LANES-1:0] upper_request;
  logic             found_upper;
  logic             found_any;

  always_comb begin
    after_grant = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      after_grant[lane] = after_grant[lane-1] | grant[lane-1];
    end
  end

  assign upper_request = request & after_last;

  always_comb begin
    grant       = '0;
    found_upper = 1'b0;
    found_any   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (upper_request[lane] && !found_upper) begin
        grant[lane] = 1'b1;
        found_upper = 1'b1;
      end
    end
    if (!found_upper) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (request[lane] && !found_any) begin
          grant[lane] = 1'b1;
          found_any   = 1'b1;
        end
      end
    end
    if (!enable) grant = '0;
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      after_last <= '0;
    end else if (enable && |request) begin
      after_last <= after_grant;
    end
  end

endmodule

`default_nettype wire
