// Register bus port for a block in clk_eth, so no crossing is needed

`default_nettype none

module csr_port #(
  parameter logic [7:0] BLOCK   = 8'h00,
  parameter int         TIMEOUT = 1024
) (
  input  wire logic        clk_eth,
  input  wire logic        rst_eth,

  input  wire logic        bus_start,
  input  wire logic        bus_write,
  input  wire logic [23:0] bus_address,
  input  wire logic [31:0] bus_wdata,
  output logic             bus_claim,
  output logic             bus_done,
  output logic             bus_error,
  output logic      [31:0] bus_rdata,

  output logic             csr_valid,
  output logic             csr_write,
  output logic      [15:0] csr_addr,
  output logic      [31:0] csr_wdata,
  input  wire logic        csr_ready,
  input  wire logic [31:0] csr_rdata,
  input  wire logic        csr_error
);

  logic                       busy;
  logic [$clog2(TIMEOUT)-1:0] timer;

  assign bus_claim = bus_address[23:16] == BLOCK;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      busy      <= 1'b0;
      csr_valid <= 1'b0;
      bus_done  <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;
    end else begin
      csr_valid <= 1'b0;
      bus_done  <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;

      if (!busy) begin
        if (bus_start && bus_claim) begin
          csr_valid <= 1'b1;
          csr_write <= bus_write;
          csr_addr  <= bus_address[15:0];
          csr_wdata <= bus_wdata;
          timer     <= '0;
          busy      <= 1'b1;
        end
      end else begin
        timer <= timer + 1'b1;
        if (csr_ready) begin
          busy      <= 1'b0;
          bus_done  <= 1'b1;
          bus_error <= csr_error;
          bus_rdata <= csr_rdata;
        end else if (timer == $clog2(TIMEOUT)'(TIMEOUT - 1)) begin
          busy      <= 1'b0;
          bus_done  <= 1'b1;
          bus_error <= 1'b1;
        end
      end
    end
  end

endmodule

`default_nettype wire
