// True dual-port RAM, registered reads, independent clocks

`default_nettype none

module tdp_ram #(
  parameter int    WIDTH      = 32,
  parameter int    DEPTH_LOG2 = 9,
  parameter string INIT_FILE  = ""
) (
  input  wire logic                  a_clk,
  input  wire logic                  a_en,
  input  wire logic                  a_we,
  input  wire logic [DEPTH_LOG2-1:0] a_addr,
  input  wire logic [WIDTH-1:0]      a_wdata,
  output logic      [WIDTH-1:0]      a_rdata,

  input  wire logic                  b_clk,
  input  wire logic                  b_en,
  input  wire logic                  b_we,
  input  wire logic [DEPTH_LOG2-1:0] b_addr,
  input  wire logic [WIDTH-1:0]      b_wdata,
  output logic      [WIDTH-1:0]      b_rdata
);

  // Both ports write the array, which always_ff forbids, so the port blocks
  // below are plain always. A read during a write on the same port returns
  // the old word. Writes to one address from both ports at once are undefined.
  /* verilator lint_off MULTIDRIVEN */
  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];
  /* verilator lint_on MULTIDRIVEN */

  initial begin
    if (INIT_FILE != "")
      $readmemh(INIT_FILE, mem);
  end

  always @(posedge a_clk) begin
    if (a_en) begin
      if (a_we)
        mem[a_addr] <= a_wdata;
      a_rdata <= mem[a_addr];
    end
  end

  always @(posedge b_clk) begin
    if (b_en) begin
      if (b_we)
        mem[b_addr] <= b_wdata;
      b_rdata <= mem[b_addr];
    end
  end

endmodule

`default_nettype wire
