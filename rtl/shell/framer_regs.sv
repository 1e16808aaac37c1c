// Counters of the output framer

`default_nettype none

module framer_regs (
  input  wire logic        sclk_out,
  input  wire logic        rst_out,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic [31:0]      csr_rdata,
  output logic             csr_error,

  input  wire logic        count_record,
  input  wire logic        count_cut,
  input  wire logic        count_fill,
  input  wire logic        count_discard
);

  localparam logic [15:0] ADDR_RECORDS  = 16'h0000;
  localparam logic [15:0] ADDR_CUT      = 16'h0004;
  localparam logic [15:0] ADDR_FILL     = 16'h0008;
  localparam logic [15:0] ADDR_DISCARDS = 16'h000C;

  logic [31:0] records;
  logic [15:0] cut, fill, discards;
  logic        write;

  // counters are cleared by any write, the data is not used
  logic unused_wdata;
  assign unused_wdata = ^csr_wdata;

  assign write = csr_valid && csr_write;

  always_ff @(posedge sclk_out) begin
    if (rst_out || (write && csr_addr == ADDR_RECORDS))
      records <= '0;
    else if (count_record)
      records <= records + 32'd1;

    if (rst_out || (write && csr_addr == ADDR_CUT))
      cut <= '0;
    else if (count_cut)
      cut <= cut + 16'd1;

    if (rst_out || (write && csr_addr == ADDR_FILL))
      fill <= '0;
    else if (count_fill)
      fill <= fill + 16'd1;

    if (rst_out || (write && csr_addr == ADDR_DISCARDS))
      discards <= '0;
    else if (count_discard)
      discards <= discards + 16'd1;
  end

  always_ff @(posedge sclk_out) begin
    if (rst_out) begin
      csr_ready <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ready <= csr_valid;
      csr_error <= 1'b0;
      csr_rdata <= '0;
      if (csr_valid) begin
        case (csr_addr)
          ADDR_RECORDS:  csr_rdata <= records;
          ADDR_CUT:      csr_rdata <= {16'b0, cut};
          ADDR_FILL:     csr_rdata <= {16'b0, fill};
          ADDR_DISCARDS: csr_rdata <= {16'b0, discards};
          default:       csr_error <= 1'b1;
        endcase
      end
    end
  end

endmodule

`default_nettype wire
