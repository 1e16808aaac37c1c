`default_nettype none

// Table RAM with one read-write port and one read port, inferred as DP16KD
module geometry_ram #(
  parameter int    WIDTH      = 51,
  parameter int    DEPTH_LOG2 = 12,
  parameter        INIT_FILE  = ""
) (
  input  wire logic                  clk_exp,

  input  wire logic                  a_enable,
  input  wire logic                  a_write,
  input  wire logic [DEPTH_LOG2-1:0] a_address,
  input  wire logic [WIDTH-1:0]      a_write_data,
  output logic      [WIDTH-1:0]      a_read_data,

  input  wire logic                  b_enable,
  input  wire logic [DEPTH_LOG2-1:0] b_address,
  output logic      [WIDTH-1:0]      b_read_data
);

  // Writes come only from the register port while ingest is stopped, so a read
  // on port B that meets a write needs no defined result. Without the attribute
  // Yosys keeps a second copy of the table for port B.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  initial begin
    if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
  end

  always_ff @(posedge clk_exp) begin
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_write_data;
      a_read_data <= memory[a_address];
    end
  end

  always_ff @(posedge clk_exp) begin
    if (b_enable) b_read_data <= memory[b_address];
  end

endmodule

`default_nettype wire
