`default_nettype none

// Window close and event queue. Windows are opened in T0 order and become
// closable in the same order, which means only the oldest collecting window has
// to be checked. It closes in band when every lane votes that its bound has
// passed T0 + 200 ns, or at the collect limit. Opens and closes share one queue
// towards the bus.
module window_close (
  input  wire logic        clk_exp,
  input  wire logic        rst_exp,
  input  wire logic        advance,
  input  wire logic        clear,

  input  wire logic        open_valid,
  input  wire logic [4:0]  open_slot,
  input  wire logic [6:0]  open_tag,
  input  wire logic [17:0] open_t0,

  input  wire logic [15:0] passed,
  input  wire logic [17:0] exp_time,
  input  wire logic [16:0] collect_limit,
  output logic      [17:0] close_end,

  output logic             close_valid,
  output logic      [4:0]  close_slot,
  output logic      [3:0]  close_flags,

  input  wire logic        event_pop,
  output logic             event_available,
  output logic      [34:0] event_data,

  output logic             count_limit,
  output logic             count_lost,
  output logic      [5:0]  collecting
);

  localparam logic [17:0] WindowLength = 18'd200;
  localparam int          EventDepthLog2 = 4;

  // Open input
  logic        open_q_valid;
  logic [4:0]  open_q_slot;
  logic [6:0]  open_q_tag;
  logic [17:0] open_q_t0;

  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) open_q_valid <= 1'b0;
    else                  open_q_valid <= open_valid;
    open_q_slot <= open_slot;
    open_q_tag  <= open_tag;
    open_q_t0   <= open_t0;
  end

  // Queues
  // Order entries are {silent, slot, tag, t0}. A silent window was opened while the
  // event queue was full, so neither its open nor its close goes on the bus, but
  // the slot is still handed back to the scheduler.
  logic        order_empty, queue_full;
  logic [5:0]  order_count;
  logic [30:0] order_front;
  logic        order_pop;

  logic        events_empty, events_full;
  logic [EventDepthLog2:0] events_count;
  logic        event_push;
  logic [34:0] event_push_data;

  // The head register holds one collecting window besides the queue, so the
  // limit of 32 is taken from the collecting count, not from the queue.
  wire order_full  = collecting[5];
  wire open_take   = open_q_valid && !order_full;
  wire open_silent = events_full;

  window_queue #(.WIDTH(31), .DEPTH_LOG2(5)) order_queue (
    .clk_exp   (clk_exp),
    .rst_exp   (rst_exp),
    .clear     (clear),
    .push      (open_take),
    .push_data ({open_silent, open_q_slot, open_q_tag, open_q_t0}),
    .pop       (order_pop),
    .front     (order_front),
    .empty     (order_empty),
    .full      (queue_full),
    .count     (order_count)
  );

  logic [34:0] events_front;
  wire         event_load = !event_available || event_pop;

  window_queue #(.WIDTH(35), .DEPTH_LOG2(EventDepthLog2)) event_queue (
    .clk_exp   (clk_exp),
    .rst_exp   (rst_exp),
    .clear     (clear),
    .push      (event_push),
    .push_data (event_push_data),
    .pop       (event_load),
    .front     (events_front),
    .empty     (events_empty),
    .full      (events_full),
    .count     (events_count)
  );

  // Queue output register, so that the matcher pops from flops
  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) begin
      event_available <= 1'b0;
    end else if (event_load) begin
      event_available <= !events_empty;
    end
    if (event_load) event_data <= events_front;
  end

  // Oldest collecting window
  logic        head_valid;
  logic        head_silent;
  logic [4:0]  head_slot;
  logic [6:0]  head_tag;
  logic [17:0] head_deadline;
  logic [1:0]  head_wait;
  logic        all_passed;
  logic        limit_reached;

  wire [17:0] front_t0 = order_front[17:0];
  wire [17:0] overdue  = exp_time - head_deadline;

  assign order_pop = advance && !head_valid && !order_empty;

  // A close needs a free event entry with one left over for an open arriving
  // next cycle, because opens cannot be refused.
  wire event_room = events_count <= (EventDepthLog2+1)'(2**EventDepthLog2 - 2);
  wire fire = advance && head_valid && head_wait == 2'd0 && (all_passed || limit_reached)
              && !open_q_valid && (head_silent || event_room);

  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) begin
      head_valid <= 1'b0;
      head_wait  <= 2'd0;
    end else if (order_pop) begin
      head_valid <= 1'b1;
      head_wait  <= 2'd2;
    end else if (fire) begin
      head_valid <= 1'b0;
    end else if (advance && head_wait != 2'd0) begin
      head_wait <= head_wait - 2'd1;
    end
  end

  always_ff @(posedge clk_exp) begin
    if (order_pop) begin
      head_silent   <= order_front[30];
      head_slot     <= order_front[29:25];
      head_tag      <= order_front[24:18];
      close_end     <= front_t0 + WindowLength;
      head_deadline <= front_t0 + {1'b0, collect_limit};
    end
  end

  // Votes are registered once more here, which the close lag counts on.
  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) begin
      all_passed    <= 1'b0;
      limit_reached <= 1'b0;
    end else if (advance) begin
      all_passed    <= &passed;
      limit_reached <= head_valid && !overdue[17];
    end
  end

  // Event queue writes, opens first
  always_comb begin
    event_push      = 1'b0;
    event_push_data = {1'b0, open_q_slot, open_q_tag, open_q_t0, 4'b0};
    if (open_take && !open_silent) begin
      event_push = 1'b1;
    end else if (fire && !head_silent) begin
      event_push      = 1'b1;
      event_push_data = {1'b1, head_slot, head_tag, 18'd0, 3'b0, !all_passed};
    end
  end

  // Scheduler side
  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear) begin
      close_valid  <= 1'b0;
      count_limit  <= 1'b0;
      count_lost   <= 1'b0;
    end else begin
      close_valid  <= fire;
      count_limit  <= fire && !all_passed;
      count_lost   <= open_q_valid && (order_full || open_silent);
    end
    close_slot  <= head_slot;
    close_flags <= {3'b0, !all_passed};
  end

  // Collecting count, the queue plus the head. Opens and closes never meet in
  // one cycle, because a close waits while an open is registered.
  always_ff @(posedge clk_exp) begin
    if (rst_exp || clear)  collecting <= '0;
    else if (open_take)    collecting <= collecting + 6'd1;
    else if (fire)         collecting <= collecting - 6'd1;
  end

  wire unused_bits = &{1'b0, overdue[16:0], queue_full, order_count};

endmodule

`default_nettype wire
