`default_nettype none

// Window builder. Lane words are held until experiment time passes their stamp
// plus the T0 hold, then up to two hits a cycle are looked up in the geometry
// table and matched against the 32 collecting windows. Lanes 0 to 7 feed pipe 0
// and lanes 8 to 15 pipe 1, each in round-robin order. Windows close in band on
// the lanes' bounds or at the collect limit, in T0 order.
module window_builder #(
  parameter GEOMETRY_TABLE_FILE = "",
  parameter GEOMETRY_BASE_FILE  = ""
) (
  input  wire logic              clk_exp,
  input  wire logic              rst_exp,

  // Lane FIFO read sides
  input  wire logic [15:0]       fifo_rd_valid,
  input  wire logic [15:0][33:0] fifo_rd_data,
  output logic      [15:0]       fifo_rd_ready,
  input  wire logic [15:0]       lane_trained,

  // Timing receiver and T0 scheduler
  input  wire logic [17:0]       exp_time,
  input  wire logic              exp_time_valid,
  input  wire logic              flush_active,
  input  wire logic              open_valid,
  input  wire logic [4:0]        open_slot,
  input  wire logic [6:0]        open_tag,
  input  wire logic [17:0]       open_t0,
  output logic                   close_valid,
  output logic      [4:0]        close_slot,
  output logic      [3:0]        close_flags,

  // Window bus
  output logic      [1:0]        wb_hit_valid,
  output logic      [1:0][13:0]  wb_hit_id,
  output logic      [1:0][17:0]  wb_hit_time,
  output logic      [1:0][23:0]  wb_hit_x,
  output logic      [1:0][23:0]  wb_hit_y,
  output logic      [1:0][1:0]   wb_hit_stereo,
  output logic      [1:0][31:0]  wb_hit_mask,
  output logic                   wb_evt_valid,
  output logic                   wb_evt_kind,
  output logic      [4:0]        wb_evt_slot,
  output logic      [6:0]        wb_evt_tag,
  output logic      [17:0]       wb_evt_t0,
  output logic      [3:0]        wb_evt_flags,
  input  wire logic              wb_hold,

  // Registers, block 0x030000
  input  wire logic              csr_valid,
  input  wire logic              csr_write,
  input  wire logic [15:0]       csr_addr,
  input  wire logic [31:0]       csr_wdata,
  output logic                   csr_ready,
  output logic      [31:0]       csr_rdata,
  output logic                   csr_error,

  // Geometry table, block 0x040000
  input  wire logic              geometry_csr_valid,
  input  wire logic              geometry_csr_write,
  input  wire logic [15:0]       geometry_csr_addr,
  input  wire logic [31:0]       geometry_csr_wdata,
  output logic                   geometry_csr_ready,
  output logic      [31:0]       geometry_csr_rdata,
  output logic                   geometry_csr_error,

  // Geometry base table, block 0x050000
  input  wire logic              base_csr_valid,
  input  wire logic              base_csr_write,
  input  wire logic [15:0]       base_csr_addr,
  input  wire logic [31:0]       base_csr_wdata,
  output logic                   base_csr_ready,
  output logic      [31:0]       base_csr_rdata,
  output logic                   base_csr_error
);

  // Close lag
  // A hit granted in cycle c-1 reaches the range compare in c+3. A close built on
  // a lane bound taken in cycle c is voted in c+1, agreed in c+2, fired in c+3
  // and taken by the compare stage in c+5 at the earliest, so it always follows
  // the hits that the bound covers. Any stage added to the lookup must be added
  // to the close path too.

  // Registers
  logic        ingest_enable;
  logic [16:0] t0_hold;
  logic [16:0] future_limit;
  logic [16:0] collect_limit;

  // Hold, flush and time
  // wb_hold is sampled, and the pipeline stops one cycle later, so that the bus
  // is quiet from the second cycle after the shell sees the hold.
  logic        hold_seen;
  logic        hold_active;
  logic        running;
  logic [17:0] release_line;
  logic [17:0] future_line;

  wire advance = !hold_active;

  // The lane selects take their enables from their own flops, because the
  // advance net reaches most of the unit and is slow. select_advance is
  // formed so that Yosys does not merge it with hold_active.
  logic select_advance, low_enable;
  logic table_busy, table_busy_next;
  wire  unused_table_busy = table_busy;

  always_ff @(posedge clk_exp) begin
    select_advance <= rst_exp || !hold_seen;
    low_enable     <= (rst_exp || !hold_seen) && !table_busy_next;
  end

  always_ff @(posedge clk_exp) begin
    if (rst_exp) begin
      hold_seen   <= 1'b0;
      hold_active <= 1'b0;
      running     <= 1'b0;
    end else begin
      hold_seen   <= wb_hold;
      hold_active <= hold_seen;
      running     <= exp_time_valid && !flush_active && ingest_enable;
    end
    release_line <= exp_time - {1'b0, t0_hold};
    future_line  <= exp_time + {1'b0, future_limit} + 18'd1;
  end

  // Lane heads
  logic [15:0]       want_hit;
  logic [15:0]       pick;
  logic [15:0][31:0] lane_word;
  logic [15:0]       passed;
  logic [15:0]       future_drops;
  logic [15:0]       idle_drops;
  logic [17:0]       close_end;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    window_lane lane_head (
      .clk_exp       (clk_exp),
      .rst_exp       (rst_exp),
      .fifo_rd_valid (fifo_rd_valid[lane]),
      .fifo_rd_data  (fifo_rd_data[lane]),
      .fifo_rd_ready (fifo_rd_ready[lane]),
      .trained       (lane_trained[lane]),
      .running       (running),
      .time_valid    (exp_time_valid),
      .advance       (advance),
      .release_line  (release_line),
      .future_line   (future_line),
      .close_end     (close_end),
      .pick          (pick[lane]),
      .want_hit      (want_hit[lane]),
      .word          (lane_word[lane]),
      .passed        (passed[lane]),
      .drop_future   (future_drops[lane]),
      .drop_idle     (idle_drops[lane])
    );
  end

  // Lane selection

  window_select #(.LANES(8)) select_low (
    .clk_exp (clk_exp),
    .rst_exp (rst_exp),
    .enable  (low_enable),
    .request (want_hit[7:0]),
    .grant   (pick[7:0])
  );

  window_select #(.LANES(8)) select_high (
    .clk_exp (clk_exp),
    .rst_exp (rst_exp),
    .enable  (select_advance),
    .request (want_hit[15:8]),
    .grant   (pick[15:8])
  );

  // Selected words
  // The granted head stays in its register for one more cycle, because a lane
  // reloads only from an empty head, so the word is muxed the cycle after.
  logic [1:0][7:0]  selected;
  logic [1:0]       selected_valid;
  logic [1:0][31:0] selected_word;

  always_ff @(posedge clk_exp) begin
    if (rst_exp || flush_active) begin
      selected_valid <= '0;
    end else if (advance) begin
      selected_valid <= {|pick[15:8], |pick[7:0]};
    end
    if (advance) selected <= {pick[15:8], pick[7:0]};
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_selected
    always_comb begin
      selected_word[pipe] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (selected[pipe][lane]) selected_word[pipe] = selected_word[pipe] | lane_word[8 * pipe + lane];
      end
    end
  end

  // Geometry lookup
  logic [1:0][17:0] compare_time;
  logic [1:0]       looked_valid;
  logic [1:0][31:0] looked_word;
  logic [1:0]       looked_miss;
  logic [1:0]       looked_entry_valid;
  logic [1:0][23:0] looked_x, looked_y;
  logic [1:0][1:0]  looked_stereo;

  geometry_lookup #(
    .GEOMETRY_TABLE_FILE (GEOMETRY_TABLE_FILE),
    .GEOMETRY_BASE_FILE  (GEOMETRY_BASE_FILE)
  ) lookup (
    .clk_exp            (clk_exp),
    .rst_exp            (rst_exp),
    .advance            (advance),
    .clear              (flush_active),
    .ingest_enable      (ingest_enable),
    .in_valid           (selected_valid),
    .in_word            (selected_word),
    .compare_time       (compare_time),
    .out_valid          (looked_valid),
    .out_word           (looked_word),
    .out_miss           (looked_miss),
    .out_entry_valid    (looked_entry_valid),
    .out_x              (looked_x),
    .out_y              (looked_y),
    .out_stereo         (looked_stereo),
    .table_busy         (table_busy),
    .table_busy_next    (table_busy_next),
    .geometry_csr_valid (geometry_csr_valid),
    .geometry_csr_write (geometry_csr_write),
    .geometry_csr_addr  (geometry_csr_addr),
    .geometry_csr_wdata (geometry_csr_wdata),
    .geometry_csr_ready (geometry_csr_ready),
    .geometry_csr_rdata (geometry_csr_rdata),
    .geometry_csr_error (geometry_csr_error),
    .base_csr_valid     (base_csr_valid),
    .base_csr_write     (base_csr_write),
    .base_csr_addr      (base_csr_addr),
    .base_csr_wdata     (base_csr_wdata),
    .base_csr_ready     (base_csr_ready),
    .base_csr_rdata     (base_csr_rdata),
    .base_csr_error     (base_csr_error)
  );

  // Window close and events
  logic        event_pop;
  logic        event_available;
  logic [34:0] event_data;
  logic        limit_closed, event_lost;
  logic [5:0]  collecting;

  window_close close (
    .clk_exp         (clk_exp),
    .rst_exp         (rst_exp),
    .advance         (advance),
    .clear           (flush_active),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .open_tag        (open_tag),
    .open_t0         (open_t0),
    .passed          (passed),
    .exp_time        (exp_time),
    .collect_limit   (collect_limit),
    .close_end       (close_end),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .close_flags     (close_flags),
    .event_pop       (event_pop),
    .event_available (event_available),
    .event_data      (event_data),
    .count_limit     (limit_closed),
    .count_lost      (event_lost),
    .collecting      (collecting)
  );

  // Matching and window bus
  logic [1:0] hits_matched, hits_unmatched, hits_late, table_misses;

  window_match match (
    .clk_exp         (clk_exp),
    .rst_exp         (rst_exp),
    .advance         (advance),
    .clear           (flush_active),
    .compare_time    (compare_time),
    .in_valid        (looked_valid),
    .in_word         (looked_word),
    .in_miss         (looked_miss | ~looked_entry_valid),
    .in_x            (looked_x),
    .in_y            (looked_y),
    .in_stereo       (looked_stereo),
    .event_available (event_available),
    .event_data      (event_data),
    .event_pop       (event_pop),
    .wb_hit_valid    (wb_hit_valid),
    .wb_hit_id       (wb_hit_id),
    .wb_hit_time     (wb_hit_time),
    .wb_hit_x        (wb_hit_x),
    .wb_hit_y        (wb_hit_y),
    .wb_hit_stereo   (wb_hit_stereo),
    .wb_hit_mask     (wb_hit_mask),
    .wb_evt_valid    (wb_evt_valid),
    .wb_evt_kind     (wb_evt_kind),
    .wb_evt_slot     (wb_evt_slot),
    .wb_evt_tag      (wb_evt_tag),
    .wb_evt_t0       (wb_evt_t0),
    .wb_evt_flags    (wb_evt_flags),
    .count_matched   (hits_matched),
    .count_unmatched (hits_unmatched),
    .count_late      (hits_late),
    .count_miss      (table_misses)
  );

  // Registers and counters
  window_registers registers (
    .clk_exp        (clk_exp),
    .rst_exp        (rst_exp),
    .csr_valid      (csr_valid),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ready      (csr_ready),
    .csr_rdata      (csr_rdata),
    .csr_error      (csr_error),
    .ingest_enable  (ingest_enable),
    .t0_hold        (t0_hold),
    .future_limit   (future_limit),
    .collect_limit  (collect_limit),
    .exp_time_valid (exp_time_valid),
    .flush_active   (flush_active),
    .running        (running),
    .lane_trained   (lane_trained),
    .collecting     (collecting),
    .hits_in        (advance ? selected_valid : 2'b00),
    .hits_matched   (hits_matched),
    .hits_unmatched (hits_unmatched),
    .hits_late      (hits_late),
    .table_misses   (table_misses),
    .future_drops   (future_drops),
    .idle_drops     (idle_drops),
    .limit_closed   (limit_closed),
    .event_lost     (event_lost)
  );

endmodule

`default_nettype wire
