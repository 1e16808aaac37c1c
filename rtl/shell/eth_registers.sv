// Ethernet MAC block: station addresses and UDP port

`default_nettype none

module eth_registers #(
  parameter logic [47:0] DEFAULT_MAC  = 48'h02_00_4F_43_00_01,
  parameter logic [31:0] DEFAULT_IP   = 32'hC0_A8_0A_14,
  parameter logic [15:0] DEFAULT_PORT = 16'h4F43
) (
  input  wire logic        clk_eth,
  input  wire logic        rst_eth,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic      [31:0] csr_rdata,
  output logic             csr_error,

  output logic      [47:0] station_mac,
  output logic      [31:0] station_ip,
  output logic      [15:0] udp_port
);

  // The answer is combinational, because the port holds the address until it
  // has taken the answer. The read data only matters for a read that is not
  // refused, so it is chosen by the two offset bits alone.
  wire       listed = csr_addr[15:4] == '0;
  wire [3:0] select = listed ? 4'b0001 << csr_addr[3:2] : 4'b0000;
  wire [3:0] write  = csr_valid && csr_write ? select : 4'b0000;

  wire unused_address = &{1'b0, csr_addr[1:0]};

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      station_mac <= DEFAULT_MAC;
      station_ip  <= DEFAULT_IP;
      udp_port    <= DEFAULT_PORT;
    end else begin
      if (write[0]) station_mac[47:32] <= csr_wdata[15:0];
      if (write[1]) station_mac[31:0] <= csr_wdata;
      if (write[2]) station_ip <= csr_wdata;
      if (write[3]) udp_port <= csr_wdata[15:0];
    end
  end

  assign csr_ready = csr_valid;
  assign csr_error = !listed;
  always_comb begin
    case (csr_addr[3:2])
      2'd0:    csr_rdata = {16'b0, station_mac[47:32]};
      2'd1:    csr_rdata = station_mac[31:0];
      2'd2:    csr_rdata = station_ip;
      default: csr_rdata = {16'b0, udp_port};
    endcase
  end

endmodule

`default_nettype wire
