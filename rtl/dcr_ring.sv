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

  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_toggle;
  logic        response_toggle;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  // ==========================================================================
  // clk_ring side
  // ==========================================================================

  dcr_ring_frame u_frame (
    .clk             (clk_ring),
    .rst_n           (rst_ring_n),
    .smp_rst_n       (smp_rst_n_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_toggle  (request_toggle),
    .response_toggle (response_toggle),
    .response_status (response_status),
    .response_data   (response_data)
  );

  // ==========================================================================
  // clk_smp side
  // ==========================================================================

  dcr_ring_regs #(
    .FIR_TAPS (FIR_TAPS)
  ) u_regs (
    .clk             (clk_smp),
    .rst_n           (rst_smp_n),
    .ring_rst_n      (ring_rst_n_smp),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_toggle  (request_toggle),
    .response_toggle (response_toggle),
    .response_status (response_status),
    .response_data   (response_data),
    .nco_run         (nco_run),
    .corr_en         (corr_en),
    .fit_passes      (fit_passes),
    .if_word         (if_word),
    .ref_slope       (ref_slope),
    .fit_thresh      (fit_thresh),
    .profile_cfg     (profile_cfg),
    .fir_coef        (fir_coef),
    .tbl_req         (tbl_req),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_refused     (tbl_refused),
    .tbl_rdata       (tbl_rdata),
    .cs_ring_req     (cs_ring_req),
    .cs_ring_we      (cs_ring_we),
    .cs_ring_addr    (cs_ring_addr),
    .cs_ring_wdata   (cs_ring_wdata),
    .cs_ring_done    (cs_ring_done),
    .cs_ring_status  (cs_ring_status),
    .cs_ring_rdata   (cs_ring_rdata),
    .fit_busy        (fit_busy),
    .last_buf        (last_buf),
    .profile_valid   (profile_valid),
    .fit_done_pulse  (fit_done_pulse),
    .fit_abort_pulse (fit_abort_pulse),
    .fit_skip_pulse  (fit_skip_pulse),
    .fit_deviation   (fit_deviation),
    .fit_residual    (fit_residual),
    .fit_passes_run  (fit_passes_run),
    .link_drop_pulse (link_drop_pulse),
    .ramp_pulse      (ramp_pulse),
    .ramp_ignored    (ramp_ignored),
    .hist_count_a    (hist_count_a),
    .hist_sum_a      (hist_sum_a),
    .hist_count_b    (hist_count_b),
    .hist_sum_b      (hist_sum_b)
  );

endmodule
