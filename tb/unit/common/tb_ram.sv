// Self-check of sdp_ram and tdp_ram: random writes and reads against a model

`default_nettype none

module tb_ram;

  localparam int WIDTH = 36;
  localparam int DEPTH_LOG2 = 9;

  logic clk_a = 0, clk_b = 0;
  always #4.0 clk_a = ~clk_a;
  always #5.55 clk_b = ~clk_b;

  logic                  we, re;
  logic [DEPTH_LOG2-1:0] waddr, raddr;
  logic [WIDTH-1:0]      wdata, rdata;

  sdp_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) simple (
    .wclk (clk_a), .we (we), .waddr (waddr), .wdata (wdata),
    .rclk (clk_b), .re (re), .raddr (raddr), .rdata (rdata)
  );

  logic                  a_en, a_we, b_en, b_we;
  logic [DEPTH_LOG2-1:0] a_addr, b_addr;
  logic [WIDTH-1:0]      a_wdata, a_rdata, b_wdata, b_rdata;

  tdp_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dual (
    .a_clk (clk_a), .a_en (a_en), .a_we (a_we), .a_addr (a_addr), .a_wdata (a_wdata), .a_rdata (a_rdata),
    .b_clk (clk_b), .b_en (b_en), .b_we (b_we), .b_addr (b_addr), .b_wdata (b_wdata), .b_rdata (b_rdata)
  );

  logic [WIDTH-1:0] model [2**DEPTH_LOG2];
  int errors = 0;

  task automatic check(input string name, input logic [WIDTH-1:0] got, input logic [WIDTH-1:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 10)
        $display("tb_ram: ERROR %s read %h, expected %h", name, got, want);
    end
  endtask

  initial begin
    we = 0; re = 0; a_en = 0; a_we = 0; b_en = 0; b_we = 0;

    // Fill both through their write ports
    for (int i = 0; i < 2**DEPTH_LOG2; i++) begin
      @(negedge clk_a);
      model[i] = {$urandom, 4'($urandom)};
      we = 1; waddr = DEPTH_LOG2'(i); wdata = model[i];
      a_en = 1; a_we = 1; a_addr = DEPTH_LOG2'(i); a_wdata = model[i];
    end
    @(negedge clk_a);
    we = 0; a_en = 0; a_we = 0;

    // Read back on the other clock, one cycle latency
    for (int n = 0; n < 2000; n++) begin
      int address;
      address = $urandom_range(2**DEPTH_LOG2 - 1);
      @(negedge clk_b);
      re = 1; raddr = DEPTH_LOG2'(address);
      b_en = 1; b_we = 0; b_addr = DEPTH_LOG2'(address);
      @(negedge clk_b);
      re = 0; b_en = 0;
      check("sdp", rdata, model[address]);
      check("tdp port b", b_rdata, model[address]);
    end

    // Port b writes, port a reads
    for (int n = 0; n < 500; n++) begin
      int address;
      address = $urandom_range(2**DEPTH_LOG2 - 1);
      @(negedge clk_b);
      model[address] = {$urandom, 4'($urandom)};
      b_en = 1; b_we = 1; b_addr = DEPTH_LOG2'(address); b_wdata = model[address];
      @(negedge clk_b);
      b_en = 0; b_we = 0;
      @(negedge clk_a);
      a_en = 1; a_addr = DEPTH_LOG2'(address);
      @(negedge clk_a);
      a_en = 0;
      check("tdp port a", a_rdata, model[address]);
    end

    $display("tb_ram: 2500 reads, %0d errors", errors);
    if (errors != 0)
      $fatal(1, "tb_ram failed");
    $finish;
  end

endmodule

`default_nettype wire
