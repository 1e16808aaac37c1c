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

  // register index, offset / 4
  localparam logic [3:0] REG_DEADLINE       = 4'd0;
  localparam logic [3:0] REG_PT_THRESHOLD   = 4'd1;
  localparam logic [3:0] REG_Z_WINDOW       = 4'd2;
  localparam logic [3:0] REG_PASS_THRESHOLD = 4'd3;
  localparam logic [3:0] REG_STATUS         = 4'd4;
  localparam logic [3:0] REG_RECORDS        = 4'd5;
  localparam logic [3:0] REG_TIMEOUTS       = 4'd6;
  localparam logic [3:0] REG_LATE           = 4'd7;
  localparam logic [3:0] REG_OVERFLOWS      = 4'd8;
  localparam logic [3:0] REG_STORE_FULL     = 4'd9;
  localparam logic [3:0] REG_ABORTS_DROPPED = 4'd10;
  localparam logic [3:0] REG_PROTOCOL       = 4'd11;

  logic [31:0] records;
  logic [15:0] timeouts, late, overflows, store_full, aborts_dropped, protocol_errors;
  logic        clear_records, clear_timeouts, clear_late, clear_overflows;
  logic        clear_store_full, clear_aborts_dropped, clear_protocol;
  logic        write;

  // settings are at most 16 bits wide
  logic unused_wdata;
  assign unused_wdata = ^csr_wdata[31:16];

  logic       in_block;
  logic [3:0] index;

  assign in_block = csr_addr[15:6] == 10'd0 && csr_addr[1:0] == 2'd0;
  assign index    = csr_addr[5:2];
  assign write    = csr_valid && csr_write && in_block;

  // a write to a counter clears it
  assign clear_records        = write && index == REG_RECORDS;
  assign clear_timeouts       = write && index == REG_TIMEOUTS;
  assign clear_late           = write && index == REG_LATE;
  assign clear_overflows      = write && index == REG_OVERFLOWS;
  assign clear_store_full     = write && index == REG_STORE_FULL;
  assign clear_aborts_dropped = write && index == REG_ABORTS_DROPPED;
  assign clear_protocol       = write && index == REG_PROTOCOL;

  // settings
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      deadline_cycles <= 12'd1638;
      pt_threshold    <= 16'd400;
      z_window        <= 16'd20;
      pass_threshold  <= 5'd1;
    end else if (write) begin
      case (index)
        REG_DEADLINE:       deadline_cycles <= csr_wdata[11:0];
        REG_PT_THRESHOLD:   pt_threshold    <= csr_wdata[15:0];
        REG_Z_WINDOW:       z_window        <= csr_wdata[15:0];
        REG_PASS_THRESHOLD: pass_threshold  <= csr_wdata[4:0];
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
      if (csr_valid && !in_block) begin
        csr_error <= 1'b1;
      end else if (csr_valid) begin
        case (index)
          REG_DEADLINE:       csr_rdata <= {20'b0, deadline_cycles};
          REG_PT_THRESHOLD:   csr_rdata <= {16'b0, pt_threshold};
          REG_Z_WINDOW:       csr_rdata <= {16'b0, z_window};
          REG_PASS_THRESHOLD: csr_rdata <= {27'b0, pass_threshold};
          REG_STATUS:         begin
                                csr_rdata <= status;
                                csr_error <= csr_write;
                              end
          REG_RECORDS:        csr_rdata <= records;
          REG_TIMEOUTS:       csr_rdata <= {16'b0, timeouts};
          REG_LATE:           csr_rdata <= {16'b0, late};
          REG_OVERFLOWS:      csr_rdata <= {16'b0, overflows};
          REG_STORE_FULL:     csr_rdata <= {16'b0, store_full};
          REG_ABORTS_DROPPED: csr_rdata <= {16'b0, aborts_dropped};
          REG_PROTOCOL:       csr_rdata <= {16'b0, protocol_errors};
          default:            csr_error <= 1'b1;
        endcase
      end
    end
  end

endmodule

`default_nettype wire
