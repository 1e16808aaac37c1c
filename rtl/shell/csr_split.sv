// Fans one local register port out to the units of a domain by block number.
// A block that no unit has is answered with an error.

`default_nettype none

module csr_split #(
  parameter int                      PORTS  = 2,
  parameter logic [PORTS-1:0][7:0]   BLOCKS = '0
) (
  input  wire logic        clk,
  input  wire logic        rst,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [7:0]  csr_block,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic      [31:0] csr_rdata,
  output logic             csr_error,

  output logic      [PORTS-1:0]       port_valid,
  output logic                        port_write,
  output logic      [15:0]            port_addr,
  output logic      [31:0]            port_wdata,
  input  wire logic [PORTS-1:0]       port_ready,
  input  wire logic [PORTS-1:0][31:0] port_rdata,
  input  wire logic [PORTS-1:0]       port_error
);

  logic [PORTS-1:0] match;

  always_comb begin
    for (int port = 0; port < PORTS; port++)
      match[port] = csr_block == BLOCKS[port];
  end

  // Both directions are registered, because the units of a domain sit far
  // apart on the die and a combinational answer crossed it twice. The request
  // fields load only with a request, so that two splitters fed alike keep
  // their own registers and Yosys does not merge them into one far away.
  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= '0;
    else
      port_valid <= csr_valid ? match : '0;
    if (csr_valid) begin
      port_write <= csr_write;
      port_addr  <= csr_addr;
      port_wdata <= csr_wdata;
    end
  end

  // Answers. Only the addressed unit answers, and only once.
  logic             answer_ready, answer_error;
  logic [31:0]      answer_rdata;

  always_comb begin
    answer_ready = csr_valid && match == '0;
    answer_error = answer_ready;
    answer_rdata = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (port_ready[port]) begin
        answer_ready = 1'b1;
        answer_error = port_error[port];
        answer_rdata = port_rdata[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_ready <= 1'b0;
      csr_error <= 1'b0;
    end else begin
      csr_ready <= answer_ready;
      csr_error <= answer_error;
    end
    csr_rdata <= answer_rdata;
  end

endmodule

`default_nettype wire
