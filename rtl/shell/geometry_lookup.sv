`default_nettype none

// Geometry lookup for the two hit pipes. A hit's sector and layer address the
// base table, base plus tube addresses the geometry table, and pipe 0 and pipe 1
// use port A and port B of each table. The register ports of both tables borrow
// port A in a cycle where pipe 0 carries no hit at that table.
module geometry_lookup #(
  parameter GEOMETRY_TABLE_FILE = "",
  parameter GEOMETRY_BASE_FILE  = ""
) (
  input  wire logic             clk_exp,
  input  wire logic             rst_exp,
  input  wire logic             advance,
  input  wire logic             clear,
  input  wire logic             ingest_enable,

  input  wire logic [1:0]       in_valid,
  input  wire logic [1:0][31:0] in_word,

  output logic      [1:0][17:0] compare_time,

  output logic      [1:0]       out_valid,
  output logic      [1:0][31:0] out_word,
  output logic      [1:0]       out_miss,
  output logic      [1:0]       out_entry_valid,
  output logic      [1:0][23:0] out_x,
  output logic      [1:0][23:0] out_y,
  output logic      [1:0][1:0]  out_stereo,

  output logic                  table_busy,
  output logic                  table_busy_next,

  input  wire logic             geometry_csr_valid,
  input  wire logic             geometry_csr_write,
  input  wire logic [15:0]      geometry_csr_addr,
  input  wire logic [31:0]      geometry_csr_wdata,
  output logic                  geometry_csr_ready,
  output logic      [31:0]      geometry_csr_rdata,
  output logic                  geometry_csr_error,

  input  wire logic             base_csr_valid,
  input  wire logic             base_csr_write,
  input  wire logic [15:0]      base_csr_addr,
  input  wire logic [31:0]      base_csr_wdata,
  output logic                  base_csr_ready,
  output logic      [31:0]      base_csr_rdata,
  output logic                  base_csr_error
);

  // Pipeline registers
  logic [1:0]       s2_valid, s3_valid, s4_valid;
  logic [1:0][31:0] s2_word, s3_word, s4_word;
  logic [1:0][17:0] s3_base;
  logic [1:0]       s4_miss;

  logic [17:0]      base_a_data, base_b_data;
  logic [50:0]      table_a_data, table_b_data;
  logic [1:0][11:0] dense;
  logic [1:0]       s3_miss;

  // Register access state
  logic        geometry_pending, geometry_capture, geometry_answer;
  logic        geometry_req_write, geometry_req_word;
  logic [11:0] geometry_req_index;
  logic [31:0] geometry_req_data;
  logic [23:0] x_stage;

  logic        base_pending, base_capture, base_answer;
  logic        base_req_write;
  logic [7:0]  base_req_index;
  logic [17:0] base_req_data;

  wire geometry_op = geometry_pending && advance && !s3_valid[0];
  wire base_op     = base_pending && advance && !in_valid[0];

  assign table_busy = geometry_pending || base_pending;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_compare_time
    assign compare_time[pipe] = s4_word[pipe][17:0];
  end

  wire unused_bits = &{1'b0, geometry_csr_addr[1:0], base_csr_addr[1:0], base_csr_wdata[31:18],
                       geometry_req_data[30:26]};

  // Base table
  geometry_ram #(
    .WIDTH      (18),
    .DEPTH_LOG2 (8),
    .INIT_FILE  (GEOMETRY_BASE_FILE)
  ) base_table (
    .clk_exp      (clk_exp),
    .a_enable     (advance),
    .a_write      (base_op && base_req_write),
    .a_address    (base_op ? base_req_index : in_word[0][31:24]),
    .a_write_data (base_req_data),
    .a_read_data  (base_a_data),
    .b_enable     (advance),
    .b_address    (in_word[1][31:24]),
    .b_read_data  (base_b_data)
  );

  // Geometry table
  geometry_ram #(
    .WIDTH      (51),
    .DEPTH_LOG2 (12),
    .INIT_FILE  (GEOMETRY_TABLE_FILE)
  ) geometry_table (
    .clk_exp      (clk_exp),
    .a_enable     (advance),
    .a_write      (geometry_op && geometry_req_write),
    .a_address    (geometry_op ? geometry_req_index : dense[0]),
    .a_write_data ({geometry_req_data[31], geometry_req_data[25:0], x_stage}),
    .a_read_data  (table_a_data),
    .b_enable     (advance),
    .b_address    (dense[1]),
    .b_read_data  (table_b_data)
  );

  // Dense straw number and row checks
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_dense
    wire [11:0] base  = s3_base[pipe][11:0];
    wire [5:0]  tubes = s3_base[pipe][17:12];
    wire [5:0]  tube  = s3_word[pipe][23:18];
    wire [12:0] sum   = {1'b0, base} + {7'b0, tube};

    assign dense[pipe]   = sum[11:0];
    assign s3_miss[pipe] = (&base) || sum[12] || (tubes != 6'd0 && tube >= tubes);
  end

  // Pipe stages
  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) begin
      s2_valid  <= '0;
      s3_valid  <= '0;
      s4_valid  <= '0;
      out_valid <= '0;
    end else if (advance) begin
      s2_valid  <= in_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      out_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk_exp) begin
    if (advance) begin
      s2_word    <= in_word;
      s3_word    <= s2_word;
      s3_base    <= {base_b_data, base_a_data};
      s4_word    <= s3_word;
      s4_miss    <= s3_miss;
      out_word   <= s4_word;
      out_miss   <= s4_miss;
      out_entry_valid <= {table_b_data[50], table_a_data[50]};
      out_stereo <= {table_b_data[49:48], table_a_data[49:48]};
      out_y      <= {table_b_data[47:24], table_a_data[47:24]};
      out_x      <= {table_b_data[23:0], table_a_data[23:0]};
    end
  end

  // Geometry table register port
  // Entry n sits at byte 8n. Word 0 stages x and word 1 writes the whole entry,
  // so a host writes word 0 first.
  // A table read is taken from the pipe 0 output registers, which load the
  // port A output in the next cycle that advances. The EBR clock-to-output
  // leaves no room for a second load or a mux on that path.
  wire geometry_busy = geometry_pending || geometry_capture || geometry_answer
                       || geometry_csr_ready;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      geometry_pending   <= 1'b0;
      geometry_capture   <= 1'b0;
      geometry_answer    <= 1'b0;
      geometry_csr_ready <= 1'b0;
      geometry_csr_error <= 1'b0;
      geometry_csr_rdata <= '0;
    end else begin
      geometry_csr_ready <= 1'b0;

      if (geometry_csr_valid && !geometry_busy) begin
        geometry_req_write <= geometry_csr_write;
        geometry_req_word  <= geometry_csr_addr[2];
        geometry_req_index <= geometry_csr_addr[14:3];
        geometry_req_data  <= geometry_csr_wdata;
        if (geometry_csr_addr[15] || (geometry_csr_write && ingest_enable)) begin
          geometry_csr_ready <= 1'b1;
          geometry_csr_error <= 1'b1;
          geometry_csr_rdata <= '0;
        end else if (geometry_csr_write && !geometry_csr_addr[2]) begin
          geometry_csr_ready <= 1'b1;
          geometry_csr_error <= 1'b0;
          geometry_csr_rdata <= '0;
        end else begin
          geometry_pending <= 1'b1;
        end
      end

      if (geometry_op) begin
        geometry_pending <= 1'b0;
        geometry_capture <= 1'b1;
      end

      if (geometry_capture && advance) begin
        geometry_capture <= 1'b0;
        geometry_answer  <= 1'b1;
      end

      if (geometry_answer) begin
        geometry_answer    <= 1'b0;
        geometry_csr_ready <= 1'b1;
        geometry_csr_error <= 1'b0;
        if (geometry_req_write)
          geometry_csr_rdata <= '0;
        else if (geometry_req_word)
          geometry_csr_rdata <= {out_entry_valid[0], 5'b0, out_stereo[0], out_y[0]};
        else
          geometry_csr_rdata <= {8'b0, out_x[0]};
      end
    end
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      x_stage <= '0;
    end else if (geometry_csr_valid && !geometry_busy && geometry_csr_write
                 && !geometry_csr_addr[2] && !geometry_csr_addr[15] && !ingest_enable) begin
      x_stage <= geometry_csr_wdata[23:0];
    end
  end

  // Base table register port
  wire base_busy = base_pending || base_capture || base_answer || base_csr_ready;

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      base_pending   <= 1'b0;
      base_capture   <= 1'b0;
      base_answer    <= 1'b0;
      base_csr_ready <= 1'b0;
      base_csr_error <= 1'b0;
      base_csr_rdata <= '0;
    end else begin
      base_csr_ready <= 1'b0;

      if (base_csr_valid && !base_busy) begin
        base_req_write <= base_csr_write;
        base_req_index <= base_csr_addr[9:2];
        base_req_data  <= base_csr_wdata[17:0];
        if (base_csr_addr[15:10] != 6'd0 || (base_csr_write && ingest_enable)) begin
          base_csr_ready <= 1'b1;
          base_csr_error <= 1'b1;
          base_csr_rdata <= '0;
        end else begin
          base_pending <= 1'b1;
        end
      end

      if (base_op) begin
        base_pending <= 1'b0;
        base_capture <= 1'b1;
      end

      if (base_capture && advance) begin
        base_capture <= 1'b0;
        base_answer  <= 1'b1;
      end

      if (base_answer) begin
        base_answer    <= 1'b0;
        base_csr_ready <= 1'b1;
        base_csr_error <= 1'b0;
        base_csr_rdata <= base_req_write ? 32'd0 : {14'd0, s3_base[0]};
      end
    end
  end

  // table_busy of the next cycle, so that the lane select can take it from
  // its own flop
  wire geometry_start = geometry_csr_valid && !geometry_busy && !geometry_csr_addr[15]
                        && !(geometry_csr_write && (ingest_enable || !geometry_csr_addr[2]));
  wire base_start     = base_csr_valid && !base_busy && base_csr_addr[15:10] == 6'd0
                        && !(base_csr_write && ingest_enable);

  assign table_busy_next = !rst_exp && ((geometry_pending ? !geometry_op : geometry_start)
                                        || (base_pending ? !base_op : base_start));

endmodule

`default_nettype wire
