// Simple dual-port RAM, registered read, independent clocks

`default_nettype none

module sdp_ram #(
  parameter int    WIDTH      = 32,
  parameter int    DEPTH_LOG2 = 9,
  parameter string INIT_FILE  = ""
) (
  input  wire logic                  wclk,
  input  wire logic                  we,
  input  wire logic [DEPTH_LOG2-1:0] waddr,
  input  wire logic [WIDTH-1:0]      wdata,

  input  wire logic                  rclk,
  input  wire logic                  re,
  input  wire logic [DEPTH_LOG2-1:0] raddr,
  output logic      [WIDTH-1:0]      rdata
);

  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

  initial begin
    if (INIT_FILE != "")
      $readmemh(INIT_FILE, mem);
  end

  always_ff @(posedge wclk) begin
    if (we)
      mem[waddr] <= wdata;
  end

  always_ff @(posedge rclk) begin
    if (re)
      rdata <= mem[raddr];
  end

endmodule

`default_nettype wire
