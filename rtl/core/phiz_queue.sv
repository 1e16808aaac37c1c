// Small first-word-fall-through queue in registers

`default_nettype none

module phiz_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
) (
  input  logic             clk_eng,
  input  logic             rst_eng,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer, read_pointer;
  logic [POINTER_W:0]   count;

  assign in_ready  = !rst_eng && count != (POINTER_W+1)'(DEPTH);
  assign out_valid = count != '0;
  assign out_data  = entry[read_pointer];

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (in_valid && in_ready) begin
        entry[write_pointer] <= in_data;
        write_pointer        <= advance(write_pointer);
      end
      if (out_valid && out_ready)
        read_pointer <= advance(read_pointer);
      count <= count + (POINTER_W+1)'(in_valid && in_ready) - (POINTER_W+1)'(out_valid && out_ready);
    end
  end

endmodule

`default_nettype wire
