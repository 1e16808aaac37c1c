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

  localparam logic [15:0] AddrMacHigh = 16'h0000;
  localparam logic [15:0] AddrMacLow  = 16'h0004;
  localparam logic [15:0] AddrIp      = 16'h0008;
  localparam logic [15:0] AddrPort    = 16'h000C;

  wire unused_address = &{1'b0, csr_addr[1:0]};

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      station_mac <= DEFAULT_MAC;
      station_ip  <= DEFAULT_IP;
      udp_port    <= DEFAULT_PORT;
      csr_ready   <= 1'b0;
      csr_error   <= 1'b0;
      csr_rdata   <= '0;
    end else begin
      csr_ready <= csr_valid;
      if (csr_valid) begin
        csr_error <= 1'b0;
        csr_rdata <= '0;
        case ({csr_addr[15:2], 2'b00})
          AddrMacHigh: if (csr_write) station_mac[47:32] <= csr_wdata[15:0];
                       else csr_rdata <= {16'b0, station_mac[47:32]};
          AddrMacLow:  if (csr_write) station_mac[31:0] <= csr_wdata;
                       else csr_rdata <= station_mac[31:0];
          AddrIp:      if (csr_write) station_ip <= csr_wdata;
                       else csr_rdata <= station_ip;
          AddrPort:    if (csr_write) udp_port <= csr_wdata[15:0];
                       else csr_rdata <= {16'b0, udp_port};
          default:     csr_error <= 1'b1;
        endcase
      end
    end
  end

endmodule

`default_nettype wire
