`default_nettype none

// Lane head for the window builder. The head word of one lane FIFO is held here
// until experiment time releases it, and the lane's bound (the stamp below which
// it will send nothing more) is kept for the in-band close.
module window_lane (
  input  wire logic        clk_exp,
  input  wire logic        rst_exp,

  input  wire logic        fifo_rd_valid,
  input  wire logic [33:0] fifo_rd_data,
  output logic             fifo_rd_ready,

  input  wire logic        trained,
  input  wire logic        running,
  input  wire logic        time_valid,
  input  wire logic        advance,
  input  wire logic [17:0] release_line,
  input  wire logic [17:0] future_line,
  input  wire logic [17:0] close_end,
  input  wire logic        pick,

  output logic             want_hit,
  output logic [31:0]      word,
  output logic             passed,
  output logic             drop_future,
  output logic             drop_idle
);

  logic        head_valid;
  logic        head_checked;
  logic        head_future;
  logic        head_release;
  logic [33:0] head;
  logic [17:0] bound;
  logic        has_bound;
  logic        picked;

  wire [1:0]  kind  = head[33:32];
  wire [17:0] stamp = head[17:0];

  // Times compare by the sign of their 18-bit difference
  function automatic logic earlier(input logic [17:0] a, input logic [17:0] b);
    return 1'((a - b) >> 17);
  endfunction

  // A granted word is muxed into the lookup in the next cycle that advances,
  // so the head must not reload before then.
  wire can_load = !head_valid && !(picked && !advance);

  assign fifo_rd_ready = can_load && !rst_exp;
  assign word          = head[31:0];

  // Head decisions
  wire ready     = head_valid && head_checked;
  wire untrusted = head_future || kind[1];
  wire take_mark = ready && running && !untrusted && kind == 2'd1 && advance;

  // The request is a flop, cleared by its own grant, to keep the grant path
  // short. A grant in the first cycle after running falls is harmless, because
  // a flush clears the pipe.
  always_ff @(posedge clk_exp) begin
    if (rst_exp) want_hit <= 1'b0;
    else         want_hit <= ready && running && !untrusted && kind == 2'd0 && head_release && !pick;
  end

  assign drop_idle   = ready && !running;
  assign drop_future = ready && running && untrusted;

  wire consume = drop_idle || drop_future || take_mark || pick;

  // Head register
  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      head_valid   <= 1'b0;
      head_checked <= 1'b0;
    end else if (!head_valid) begin
      head_valid   <= fifo_rd_valid && can_load;
      head_checked <= 1'b0;
    end else if (consume) begin
      head_valid   <= 1'b0;
      head_checked <= 1'b0;
    end else begin
      head_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk_exp) begin
    if (can_load) head <= fifo_rd_data;
    head_future  <= !earlier(stamp, future_line);
    head_release <= !earlier(release_line, stamp);
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp)      picked <= 1'b0;
    else if (pick)    picked <= 1'b1;
    else if (advance) picked <= 1'b0;
  end

  // Lane bound and close vote
  // Both move only in cycles where the lookup pipeline moves, so that the close
  // lag counts the same cycles as the hits it must wait for.
  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      has_bound <= 1'b0;
      passed    <= 1'b0;
    end else begin
      if (!trained) begin
        has_bound <= 1'b0;
      end else if (advance && ready && !untrusted && time_valid) begin
        has_bound <= 1'b1;
      end

      if (advance) passed <= !trained || (has_bound && !earlier(bound, close_end));
    end
  end

  always_ff @(posedge clk_exp) begin
    if (advance && ready && !untrusted && time_valid) bound <= stamp;
  end

endmodule

`default_nettype wire
