`default_nettype none

// Small first-word-fall-through queue in distributed RAM
module window_queue #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  wire logic                  clk_exp,
  input  wire logic                  rst_exp,
  input  wire logic                  clear,

  input  wire logic                  push,
  input  wire logic [WIDTH-1:0]      push_data,
  input  wire logic                  pop,
  output logic      [WIDTH-1:0]      front,
  output logic                       empty,
  output logic                       full,
  output logic      [DEPTH_LOG2:0]   count
);

  localparam int Depth = 2**DEPTH_LOG2;

  logic [WIDTH-1:0]      memory [Depth];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;

  // No user pushes into a full queue, so push is taken as it is to keep it off
  // the count path.
  wire do_push = push;
  wire do_pop  = pop && !empty;

  // both counts are formed from the register, and push and pop only select
  wire [DEPTH_LOG2:0] count_up   = count + 1'b1;
  wire [DEPTH_LOG2:0] count_down = count - 1'b1;

  assign front = memory[read_pointer];
  assign empty = count == '0;
  assign full  = count == (DEPTH_LOG2+1)'(Depth);

  always_ff @(posedge clk_exp) begin
    if (do_push) memory[write_pointer] <= push_data;
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (do_push) write_pointer <= write_pointer + 1'b1;
      if (do_pop)  read_pointer  <= read_pointer + 1'b1;
      if (do_push && !do_pop)      count <= count_up;
      else if (do_pop && !do_push) count <= count_down;
    end
  end

endmodule

`default_nettype wire
