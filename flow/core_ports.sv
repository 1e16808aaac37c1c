// Port list of ocote_core, the boundary between the shell and core netlists
// It must match rtl/core/ocote_core.sv, which the join checks port by port.

`default_nettype none

(* blackbox *)
module ocote_core (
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
endmodule

`default_nettype wire
