// ----------------------------------------------------------------------------
// dcr_ring.sv : Register ring frames, configuration and bridge
// ----------------------------------------------------------------------------

module dcr_ring #(
  parameter int FIR_TAPS = 15
) (
  // clk_ring side
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         smp_rst_n_ring,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // clk_smp side
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         ring_rst_n_smp,

  // Configuration
  output logic         nco_run,
  output logic         corr_en,
  output logic [1:0]   fit_passes,
  output logic [31:0]  if_word,
  output logic [23:0]  ref_slope,
  output logic [17:0]  fit_thresh,
  output logic [15:0]  profile_cfg,
  output logic [191:0] fir_coef,

  // Sine table access
  output logic         tbl_req,
  output logic         tbl_we,
  output logic [8:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_done,
  input  logic         tbl_refused,
  input  logic [31:0]  tbl_rdata,

  // Coefficient store access, address less 0x400
  output logic         cs_ring_req,
  output logic         cs_ring_we,
  output logic [8:0]   cs_ring_addr,
  output logic [31:0]  cs_ring_wdata,
  input  logic         cs_ring_done,
  input  logic [1:0]   cs_ring_status,
  input  logic [31:0]  cs_ring_rdata,

  // Status
  input  logic         fit_busy,
  input  logic         last_buf,
  input  logic [7:0]   profile_valid,
  input  logic         fit_done_pulse,
  input  logic         fit_abort_pulse,
  input  logic         fit_skip_pulse,
  input  logic [17:0]  fit_deviation,
  input  logic [17:0]  fit_residual,
  input  logic [2:0]   fit_passes_run,
  input  logic         link_drop_pulse,
  input  logic         ramp_pulse,
  input  logic         ramp_ignored,
  input  logic [10:0]  hist_count_a,
  input  logic [31:0]  hist_sum_a,
  input  logic [10:0]  hist_count_b,
  input  logic [31:0]  hist_sum_b
);

endmodule
