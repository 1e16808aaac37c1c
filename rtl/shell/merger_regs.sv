// Register block of the record merger and decision

`default_nettype none

module merger_regs (
  input  wire logic        clk_eng,
  input  wire logic        rst_eng,

  input  wire logic        csr_valid,
  input  wire logic        csr_write,
  input  wire logic [15:0] csr_addr,
  input  wire logic [31:0] csr_wdata,
  output logic             csr_ready,
  output logic [31:0]      csr_rdata,
  output logic             csr_error,

  output logic [11:0]      deadline_cycles,
  output logic [15:0]      pt_threshold,
  output logic [15:0]      z_window,
  output logic [4:0]       pass_threshold,

  input  wire logic [31:0] status,
  input  wire logic        count_record,
  input  wire logic        count_timeout,
  input  wire logic        count_late,
  input  wire logic        count_overflow,
  input  wire logic        count_store_full,
  input  wire logic        count_abort_dropped,
  input  wire logic        count_protocol_error
);

  localparam logic [15:0] ADDR_DEADLINE       = 16'h0000;
  localparam logic [15:0] ADDR_PT_THRESHOLD   = 16'h0004;
  localparam logic [15:0] ADDR_Z_WINDOW       = 16'h0008;
  localparam logic [15:0] ADDR_PASS_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_STATUS         = 16'h0010;
  localparam logic [15:0] ADDR_RECORDS        = 16'h0014;
  localparam logic [15:0] ADDR_TIMEOUTS       = 16'h0018;
  localparam logic [15:0] ADDR_LATE           = 16'h001C;
  localparam logic [15:0] ADDR_OVERFLOWS      = 16'h0020;
  localparam logic [15:0] ADDR_STORE_FULL     = 16'h0024;
  localparam logic [15:0] ADDR_ABORTS_DROPPED = 16'h0028;
  localparam logic [15:0] ADDR_PROTOCOL       = 16'h002C;

  logic [31:0] records;
  logic [15:0] timeouts, late, overflows, store_full, aborts_dropped, protocol_errors;
  logic        clear_records, clear_timeouts, clear_late, clear_overflows;
  logic        clear_store_full, clear_aborts_dropped, clear_protocol;
  logic        write;

  // settings are at most 16 bits wide
  logic unused_wdata;
  assign unused_wdata = ^csr_wdata[31:16];

  assign write = csr_valid && csr_write;

  // a write to a counter clears it
  assign clear_records        = write && csr_addr == ADDR_RECORDS;
  assign clear_timeouts       = write && csr_addr == ADDR_TIMEOUTS;
  assign clear_late           = write && csr_addr == ADDR_LATE;
  assign clear_overflows      = write && csr_addr == ADDR_OVERFLOWS;
  assign clear_store_full     = write && csr_addr == ADDR_STORE_FULL;
  assign clear_aborts_dropped = write && csr_addr == ADDR_ABORTS_DROPPED;
  assign clear_protocol       = write && csr_addr == ADDR_PROTOCOL;

  // settings
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      deadline_cycles <= 12'd1638;
      pt_threshold    <= 16'd400;
      z_window        <= 16'd20;
      pass_threshold  <= 5'd1;
    end else if (write) begin
      case (csr_addr)
        ADDR_DEADLINE:       deadline_cycles <= csr_wdata[11:0];
        ADDR_PT_THRESHOLD:   pt_threshold    <= csr_wdata[15:0];
        ADDR_Z_WINDOW:       z_window        <= csr_wdata[15:0];
        ADDR_PASS_THRESHOLD: pass_threshold  <= csr_wdata[4:0];
        default: ;
      endcase
    end
  end

  // counters
  always_ff @(posedge clk_eng) begin
    if (rst_eng || clear_records)
      records <= '0;
    else if (count_record)
      records <= records + 32'd1;

    if (rst_eng || clear_timeouts)
      timeouts <= '0;
    else if (count_timeout)
      timeouts <= timeouts + 16'd1;

    if (rst_eng || clear_late)
      late <= '0;
    else if (count_late)
      late <= late + 16'd1;

    if (rst_eng || clear_overflows)
      overflows <= '0;
    else if (count_overflow)
      overflows <= overflows + 16'd1;

    if (rst_eng || clear_store_full)
      store_full <= '0;
    else if (count_store_full)
      store_full <= store_full + 16'd1;

    if (rst_eng || clear_aborts_dropped)
      aborts_dropped <= '0;
    else if (count_abort_dropped)
      aborts_dropped <= aborts_dropped + 16'd1;

    if (rst_eng || clear_protocol)
      protocol_errors <= '0;
    else if (count_protocol_error)
      protocol_errors <= protocol_errors + 16'd1;
  end

  // answer the cycle after the request
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      csr_ready <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ready <= csr_valid;
      csr_error <= 1'b0;
      csr_rdata <= '0;
      if (csr_valid) begin
        case (csr_addr)
          ADDR_DEADLINE:       csr_rdata <= {20'b0, deadline_cycles};
          ADDR_PT_THRESHOLD:   csr_rdata <= {16'b0, pt_threshold};
          ADDR_Z_WINDOW:       csr_rdata <= {16'b0, z_window};
          ADDR_PASS_THRESHOLD: csr_rdata <= {27'b0, pass_threshold};
          ADDR_STATUS:         begin
                                 csr_rdata <= status;
                                 csr_error <= csr_write;
                               end
          ADDR_RECORDS:        csr_rdata <= records;
          ADDR_TIMEOUTS:       csr_rdata <= {16'b0, timeouts};
          ADDR_LATE:           csr_rdata <= {16'b0, late};
          ADDR_OVERFLOWS:      csr_rdata <= {16'b0, overflows};
          ADDR_STORE_FULL:     csr_rdata <= {16'b0, store_full};
          ADDR_ABORTS_DROPPED: csr_rdata <= {16'b0, aborts_dropped};
          ADDR_PROTOCOL:       csr_rdata <= {16'b0, protocol_errors};
          default:             csr_error <= 1'b1;
        endcase
      end
    end
  end

endmodule

`default_nettype wire
