// Self-check of handshake_word with resets of either side in mid-traffic

`default_nettype none

module tb_handshake_word;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 32;

  logic src_clk = 0, dst_clk = 0;
  logic src_rst = 1, dst_rst = 1;
  logic src_valid = 0, dst_ready = 0;
  logic [WIDTH-1:0] src_data, dst_data;
  logic src_ready, dst_valid;

  always #4.0 src_clk = ~src_clk;
  always #5.55 dst_clk = ~dst_clk;

  handshake_word #(.WIDTH(WIDTH)) dut (.*);

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("%0t tb_handshake_word: ERROR %s", $time, what);
  endtask

  int unsigned next_value = 1;
  int unsigned last_value = 0;
  int sent = 0, received = 0, resets = 0;
  bit gap_allowed = 0;
  int dst_rst_src_cycles = 0;

  assign src_data = next_value;

  always @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      next_value <= next_value + 1;
      sent++;
    end
    if (src_rst && src_ready)
      fail("src_ready high during src_rst");
    if (dst_rst_src_cycles > 4 && src_ready)
      fail("src_ready high while the destination is in reset");
    dst_rst_src_cycles = dst_rst ? dst_rst_src_cycles + 1 : 0;
    src_valid <= $urandom_range(99) < 60;
  end

  always @(posedge dst_clk) begin
    if (dst_valid && dst_ready) begin
      if (dst_rst)
        fail("word delivered during dst_rst");
      if (dst_data >= next_value || dst_data <= last_value)
        fail($sformatf("received %0d after %0d, next to send %0d", dst_data, last_value, next_value));
      if (dst_data != last_value + 1 && !gap_allowed)
        fail($sformatf("lost words between %0d and %0d without a reset", last_value, dst_data));
      last_value = dst_data;
      gap_allowed = 0;
      received++;
    end
    if (dst_rst && dst_valid)
      fail("dst_valid high during dst_rst");
    dst_ready <= $urandom_range(99) < 60;
  end

  initial begin
    repeat (4) @(posedge dst_clk);
    #0.1 src_rst = 0;
    dst_rst = 0;
    for (int n = 0; n < 400; n++) begin
      repeat ($urandom_range(20, 200)) @(posedge src_clk);
      #($urandom_range(1, 9000) * 1ps);
      resets++;
      if ($urandom_range(1)) begin
        src_rst = 1;
        repeat ($urandom_range(1, 10)) @(posedge src_clk);
        #0.1 src_rst = 0;
      end else begin
        dst_rst = 1;
        gap_allowed = 1;
        repeat ($urandom_range(1, 10)) @(posedge dst_clk);
        #0.1 dst_rst = 0;
      end
    end
    repeat (50) @(posedge dst_clk);
    $display("tb_handshake_word: %0d sent, %0d received, %0d resets, %0d errors",
             sent, received, resets, errors);
    if (errors != 0 || received < 1000)
      $fatal(1, "tb_handshake_word failed");
    $finish;
  end

endmodule

`default_nettype wire
