// Register bus master. Takes one operation at a time from the UDP engine,
// puts it on the bus for one cycle and waits for the answer of the port that
// claims the address. An address that no port claims is answered with an
// error two cycles after the start. Every port answers within its own
// time-out, so the master needs none.

`default_nettype none

module csr_master #(
  parameter int PORTS = 1
) (
  input  wire logic        clk_eth,
  input  wire logic        rst_eth,

  input  wire logic        request_valid,
  output logic             request_ready,
  input  wire logic        request_write,
  input  wire logic [23:0] request_address,
  input  wire logic [31:0] request_wdata,
  output logic             answer_valid,
  output logic             answer_error,
  output logic      [31:0] answer_rdata,

  output logic             bus_start,
  output logic             bus_write,
  output logic      [23:0] bus_address,
  output logic      [31:0] bus_wdata,
  input  wire logic [PORTS-1:0]       port_claim,
  input  wire logic [PORTS-1:0]       port_done,
  input  wire logic [PORTS-1:0]       port_error,
  input  wire logic [PORTS-1:0][31:0] port_rdata
);

  typedef enum logic [1:0] {Idle, Start, Wait, Refuse} state_t;

  state_t state;

  // Ports drive zero data while they are not answering
  logic [31:0] rdata_any;

  always_comb begin
    rdata_any = '0;
    for (int port = 0; port < PORTS; port++)
      rdata_any = rdata_any | port_rdata[port];
  end

  assign request_ready = state == Idle;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      state        <= Idle;
      bus_start    <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      bus_start    <= 1'b0;
      answer_valid <= 1'b0;

      case (state)
        Idle: begin
          if (request_valid) begin
            bus_write   <= request_write;
            bus_address <= request_address;
            bus_wdata   <= request_wdata;
            bus_start   <= 1'b1;
            state       <= Start;
          end
        end

        Start: begin
          if (port_claim == '0) begin
            state <= Refuse;
          end else begin
            state <= Wait;
          end
        end

        Refuse: begin
          answer_valid <= 1'b1;
          answer_error <= 1'b1;
          answer_rdata <= '0;
          state        <= Idle;
        end

        Wait: begin
          if (port_done != '0) begin
            answer_valid <= 1'b1;
            answer_error <= |(port_done & port_error);
            answer_rdata <= rdata_any;
            state        <= Idle;
          end
        end
      endcase
    end
  end

endmodule

`default_nettype wire
