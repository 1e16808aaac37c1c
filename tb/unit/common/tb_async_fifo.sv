// Self-check of async_fifo: unrelated clocks, random valid and ready, resets
// of either side in mid-traffic, and a stopped clock on the side in reset

`default_nettype none

module tb_async_fifo;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int  DEPTH_LOG2 = 4;
  parameter int  WIDTH      = 34;
  parameter real WR_HALF    = 4.0;
  parameter real RD_HALF    = 5.55;
  parameter int  CYCLES     = 200000;

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_clk_run = 1, rd_clk_run = 1;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, rd_ready = 0;
  logic [WIDTH-1:0] wr_data;
  logic wr_ready, rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic [DEPTH_LOG2:0] wr_count, rd_count;

  always #(WR_HALF) if (wr_clk_run) wr_clk = ~wr_clk;
  always #(RD_HALF) if (rd_clk_run) rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("%0t tb_async_fifo: ERROR %s", $time, what);
  endtask

  // Traffic shape, set by the control process
  int  write_load = 70, read_load = 70;
  bit  gap_allowed = 0;
  int  floor_state = 0;
  bit  floor_valid = 0;
  longint floor_value = 0;
  bit  force_write = 0, force_read = 0;

  // Writer
  longint next_value = 0;
  longint writes = 0;
  int  full_seen = 0;
  int  wr_rst_rd_cycles = 0, rd_rst_wr_cycles = 0;

  assign wr_data = WIDTH'(next_value);

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      if (wr_rst)
        fail("write accepted during wr_rst");
      if (floor_state == 2) begin
        floor_value = next_value;
        floor_valid = 1;
        floor_state = 0;
      end
      next_value <= next_value + 1;
      writes++;
    end
    if (floor_state == 1 && !wr_ready)
      floor_state = 2;
    if (wr_rst && wr_ready)
      fail("wr_ready high during wr_rst");
    if (rd_rst_wr_cycles > 4 && wr_ready)
      fail("wr_ready high while the read side is in reset");
    rd_rst_wr_cycles = rd_rst ? rd_rst_wr_cycles + 1 : 0;
    if (int'(wr_count) > DEPTH)
      fail($sformatf("wr_count %0d above depth", wr_count));
    if (!wr_ready && !wr_rst && int'(wr_count) == DEPTH)
      full_seen++;
    wr_valid <= force_write || ($urandom_range(99) < write_load);
  end

  // Reader
  longint last_value = -1;
  longint reads = 0;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      longint value;
      value = longint'(rd_data);
      if (rd_rst)
        fail("read accepted during rd_rst");
      if (value >= next_value)
        fail($sformatf("read %0d never written", value));
      if (last_value >= 0 && value <= last_value)
        fail($sformatf("read %0d after %0d", value, last_value));
      if (last_value >= 0 && value != last_value + 1 && !gap_allowed)
        fail($sformatf("lost words between %0d and %0d without a reset", last_value, value));
      if (floor_valid && value < floor_value)
        fail($sformatf("stale word %0d read after the flush (first new word %0d)", value, floor_value));
      last_value = value;
      if (floor_valid && value >= floor_value)
        gap_allowed = 0;
      reads++;
    end
    if (rd_rst && rd_valid)
      fail("rd_valid high during rd_rst");
    if (wr_rst_rd_cycles > 4 && rd_valid)
      fail("rd_valid high while the write side is in reset");
    wr_rst_rd_cycles = wr_rst ? wr_rst_rd_cycles + 1 : 0;
    if (int'(rd_count) > DEPTH)
      fail($sformatf("rd_count %0d above depth", rd_count));
    rd_ready <= force_read || ($urandom_range(99) < read_load);
  end

  // A pointer may only jump back to zero while the other side is flushing
  // and ignores it. In a zero-delay simulation an early jump rarely shows as
  // bad data, so the order is checked directly.
  logic [DEPTH_LOG2:0] last_wr_gray = '0, last_rd_gray = '0;
  int jumps = 0;

  function automatic logic [DEPTH_LOG2:0] next_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] bin;
    bin[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    bin = bin + 1'b1;
    return bin ^ (bin >> 1);
  endfunction

  always @(posedge wr_clk) begin
    #0.05;
    if (dut.wr_gray != last_wr_gray && dut.wr_gray != next_gray(last_wr_gray)) begin
      jumps++;
      if (!dut.rd_flushing)
        fail("write pointer jumped while the read side was not flushing");
    end
    last_wr_gray = dut.wr_gray;
  end

  always @(posedge rd_clk) begin
    #0.05;
    if (dut.rd_gray != last_rd_gray && dut.rd_gray != next_gray(last_rd_gray)) begin
      jumps++;
      if (!dut.wr_flushing)
        fail("read pointer jumped while the write side was not flushing");
    end
    last_rd_gray = dut.rd_gray;
  end

  // Resets, asserted at any time and released just after a clock edge
  int resets = 0;

  // Words may be lost from the start of a reset until the first word
  // written after the flush has been read
  task automatic start_reset();
    gap_allowed = 1;
    floor_valid = 0;
    floor_state = 1;
    resets++;
  endtask

  task automatic pulse_wr_reset(input int cycles, input bit stop_clock);
    #($urandom_range(1, 9000) * 1ps);
    wr_rst = 1;
    start_reset();
    if (stop_clock) begin
      wr_clk_run = 0;
      #(cycles * 20.0);
      wr_clk_run = 1;
    end
    repeat (cycles) @(posedge wr_clk);
    #0.1 wr_rst = 0;
    force_write = 1;
    @(posedge wr_clk);
    #0.1 force_write = 0;
  endtask

  task automatic pulse_rd_reset(input int cycles, input bit stop_clock);
    #($urandom_range(1, 9000) * 1ps);
    rd_rst = 1;
    start_reset();
    if (stop_clock) begin
      rd_clk_run = 0;
      #(cycles * 20.0);
      rd_clk_run = 1;
    end
    repeat (cycles) @(posedge rd_clk);
    #0.1 rd_rst = 0;
    force_read = 1;
    @(posedge rd_clk);
    #0.1 force_read = 0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    start_reset();
    repeat (5) @(posedge rd_clk);
    fork
      begin @(posedge wr_clk); #0.1 wr_rst = 0; end
      begin @(posedge rd_clk); #0.1 rd_rst = 0; end
    join

    for (int phase = 0; phase < CYCLES / 1000; phase++) begin
      case ($urandom_range(9))
        0: begin write_load = 95; read_load = 10; end
        1: begin write_load = 10; read_load = 95; end
        2: begin write_load = 100; read_load = 100; end
        default: begin write_load = $urandom_range(20, 90); read_load = $urandom_range(20, 90); end
      endcase
      fork
        repeat (1000) @(posedge wr_clk);
        begin
          case ($urandom_range(11))
            0: pulse_wr_reset($urandom_range(1, 20), 0);
            1: pulse_rd_reset($urandom_range(1, 20), 0);
            2: fork
                 pulse_wr_reset($urandom_range(1, 20), 0);
                 pulse_rd_reset($urandom_range(1, 20), 0);
               join
            3: pulse_wr_reset($urandom_range(5, 30), 1);
            4: pulse_rd_reset($urandom_range(5, 30), 1);
            default: ;
          endcase
        end
      join
    end

    // Drain
    write_load = 0;
    read_load = 100;
    repeat (8 * DEPTH + 50) @(posedge rd_clk);
    if (last_value != next_value - 1)
      fail($sformatf("after draining, last read %0d but last written %0d", last_value, next_value - 1));
    if (full_seen == 0)
      fail("the FIFO was never seen full");
    if (jumps == 0)
      fail("no pointer was ever cleared");

    $display("tb_async_fifo DEPTH_LOG2=%0d: %0d writes, %0d reads, %0d resets, %0d pointer clears, %0d errors",
             DEPTH_LOG2, writes, reads, resets, jumps, errors);
    if (errors != 0)
      $fatal(1, "tb_async_fifo failed");
    $finish;
  end

endmodule

`default_nettype wire
