// Simple dual-port RAM of the phi-z fitter, registered read, one clock
//
// Like sdp_ram, but a read of the word written in the same cycle is left
// undefined (no_rw_check). Point store reads and writes never meet, and only a
// drift table write can meet a read of its own entry. Without the attribute
// Yosys builds read-first bypass logic around the block RAM, and its path from
// the RAM output was the slowest in the unit.

`default_nettype none

module phiz_ram #(
  parameter int    WIDTH      = 36,
  parameter int    DEPTH_LOG2 = 9,
  parameter string INIT_FILE  = ""
) (
  input  logic                  clk,
  input  logic                  we,
  input  logic [DEPTH_LOG2-1:0] waddr,
  input  logic [WIDTH-1:0]      wdata,
  input  logic [DEPTH_LOG2-1:0] raddr,
  output logic [WIDTH-1:0]      rdata
);

  (* no_rw_check *)
  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

  initial begin
    if (INIT_FILE != "")
      $readmemh(INIT_FILE, mem);
  end

  always_ff @(posedge clk) begin
    if (we)
      mem[waddr] <= wdata;
    rdata <= mem[raddr];
  end

endmodule

`default_nettype wire
