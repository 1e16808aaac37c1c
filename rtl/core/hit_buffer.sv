// Engine hit buffer: two banks of 1,024 hits, written in clk_exp, read in clk_eng

`default_nettype none

module hit_buffer (
  input  wire logic             clk_exp,
  input  wire logic [1:0]       wr_enable,
  input  wire logic [1:0][9:0]  wr_addr,
  input  wire logic [1:0][71:0] wr_data,

  input  wire logic             clk_eng,
  input  wire logic [1:0]       rd_enable,
  input  wire logic [1:0][9:0]  rd_addr,
  output logic      [1:0][71:0] rd_data
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sdp_ram #(.WIDTH(72), .DEPTH_LOG2(10)) ram (
      .wclk  (clk_exp),
      .we    (wr_enable[bank]),
      .waddr (wr_addr[bank]),
      .wdata (wr_data[bank]),
      .rclk  (clk_eng),
      .re    (rd_enable[bank]),
      .raddr (rd_addr[bank]),
      .rdata (rd_data[bank])
    );
  end

endmodule

`default_nettype wire
