// Stand-in core for the flow: the window bus folded into one record word
// Several stand-ins share the module name and use only part of the bus.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */

`default_nettype none

module ocote_core #(
  parameter string VARIANT = "A"
) (
  input  wire logic              clk_exp,
  input  wire logic              rst_exp,
  input  wire logic              clk_eng,
  input  wire logic              rst_eng,

  input  wire logic [1:0]        wb_hit_valid,
  input  wire logic [1:0][13:0]  wb_hit_id,
  input  wire logic [1:0][17:0]  wb_hit_time,
  input  wire logic [1:0][23:0]  wb_hit_x,
  input  wire logic [1:0][23:0]  wb_hit_y,
  input  wire logic [1:0][1:0]   wb_hit_stereo,
  input  wire logic [1:0][31:0]  wb_hit_mask,
  input  wire logic              wb_evt_valid,
  input  wire logic              wb_evt_kind,
  input  wire logic [4:0]        wb_evt_slot,
  input  wire logic [6:0]        wb_evt_tag,
  input  wire logic [17:0]       wb_evt_t0,
  input  wire logic [3:0]        wb_evt_flags,
  output logic                   wb_hold,

  output logic                   rb_valid,
  input  wire logic              rb_ready,
  output logic [31:0]            rb_data,
  output logic                   rb_last,
  input  wire logic              ab_valid,
  input  wire logic [6:0]        ab_tag,
  output logic                   ab_ready,

  input  wire logic              flush_active,
  input  wire logic              core_flush,
  output logic                   core_idle,

  output logic [2:0]             track_words,

  input  wire logic              csr_valid,
  input  wire logic              csr_write,
  input  wire logic [15:0]       csr_addr,
  input  wire logic [31:0]       csr_wdata,
  output logic                   csr_ready,
  output logic [31:0]            csr_rdata,
  output logic                   csr_error,

  input  wire logic              drift_csr_valid,
  input  wire logic              drift_csr_write,
  input  wire logic [15:0]       drift_csr_addr,
  input  wire logic [31:0]       drift_csr_wdata,
  output logic                   drift_csr_ready,
  output logic [31:0]            drift_csr_rdata,
  output logic                   drift_csr_error
);

  logic [31:0] fold;
  (* async_reg = "true" *) logic [31:0] fold_meta, fold_sync;

  always_ff @(posedge clk_exp or posedge rst_exp)
    if (rst_exp) fold <= '0;
    else if (|wb_hit_valid || wb_evt_valid)
      fold <= wb_hit_mask[0] ^ wb_hit_mask[1] ^ {wb_hit_x[0][23:0], wb_hit_id[1][7:0]} ^
              {wb_hit_y[1][23:0], wb_hit_id[0][13:6]} ^ {wb_hit_time[0], wb_hit_time[1][13:0]} ^
              {wb_evt_kind, wb_evt_slot, wb_evt_tag, wb_evt_t0, wb_hit_stereo[0][0]} ^
              {wb_evt_flags, wb_hit_stereo[1], wb_hit_id[0][5:0], wb_hit_id[1][13:8], 14'b0};

  always_ff @(posedge clk_eng or posedge rst_eng)
    if (rst_eng) begin
      fold_meta <= '0;
      fold_sync <= '0;
      rb_valid  <= 1'b0;
    end else begin
      fold_meta <= fold;
      fold_sync <= fold_meta;
      rb_valid  <= fold_sync[0] || (ab_valid && ab_tag[0]);
    end

  assign rb_data         = fold_sync;
  assign rb_last         = rb_ready;
  assign ab_ready        = !rst_eng;
  assign wb_hold         = 1'b0;
  assign core_idle       = !flush_active && !core_flush;
  assign track_words     = VARIANT == "A" ? 3'd4 : 3'd3;
  assign csr_ready       = csr_valid;
  assign csr_rdata       = fold_sync;
  assign csr_error       = csr_write;
  assign drift_csr_ready = drift_csr_valid;
  assign drift_csr_rdata = drift_csr_wdata;
  assign drift_csr_error = drift_csr_write;

endmodule

`default_nettype wire
