// ----------------------------------------------------------------------------
// bolsena_dcr.sv : FMCW receive back end, top level
// ----------------------------------------------------------------------------

module bolsena_dcr #(
  parameter int FIR_TAPS = 11
) (
  // Clocks, resets, test
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // ADC bus, west
  input  logic [59:0] adc_data,
  input  logic        adc_valid,

  // Chirp generator, south
  output logic [31:0] chirp_wdata,
  output logic [5:0]  chirp_addr,
  output logic        chirp_strobe,
  input  logic        chirp_ramp_start,
  input  logic [2:0]  chirp_profile,

  // Range FFT credit link, east
  output logic [63:0] fft_data,
  output logic        fft_valid,
  input  logic        fft_credit,

  // Register ring, north
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_smp_root;
  logic clk_ring_root;
  logic clk_irls;
  logic rst_smp_sync_n;
  logic rst_ring_sync_n;
  logic ring_rst_n_smp;
  logic smp_rst_n_ring;

  dcr_clock_mux u_clk_mux_smp (
    .clk_func (clk_smp),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (clk_smp_root)
  );

  dcr_clock_mux u_clk_mux_ring (
    .clk_func (clk_ring),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (clk_ring_root)
  );

  dcr_reset_sync u_rst_sync_smp (
    .clk       (clk_smp_root),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_smp_sync_n)
  );

  dcr_reset_sync u_rst_sync_ring (
    .clk       (clk_ring_root),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // Each domain's reset also clears the other side of the ring handshake
  dcr_reset_sync u_rst_sync_ring_to_smp (
    .clk       (clk_smp_root),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n_smp)
  );

  dcr_reset_sync u_rst_sync_smp_to_ring (
    .clk       (clk_ring_root),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_n_ring)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'h00;

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic         nco_run;
  logic         corr_en;
  logic [1:0]   fit_passes;
  logic [31:0]  if_word;
  logic [23:0]  ref_slope;
  logic [17:0]  fit_thresh;
  logic [15:0]  profile_cfg;
  logic [191:0] fir_coef;

  logic         tbl_req;
  logic         tbl_we;
  logic [8:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         tbl_done;
  logic         tbl_refused;
  logic [31:0]  tbl_rdata;

  logic         cs_ring_req;
  logic         cs_ring_we;
  logic [8:0]   cs_ring_addr;
  logic [31:0]  cs_ring_wdata;
  logic         cs_ring_done;
  logic [1:0]   cs_ring_status;
  logic [31:0]  cs_ring_rdata;

  logic         fit_busy;
  logic         last_buf;
  logic [7:0]   profile_valid;
  logic         fit_done_pulse;
  logic         fit_abort_pulse;
  logic         fit_skip_pulse;
  logic [17:0]  fit_deviation;
  logic [17:0]  fit_residual;
  logic [2:0]   fit_passes_run;
  logic         link_drop_pulse;
  logic [10:0]  hist_count_a;
  logic [31:0]  hist_sum_a;
  logic [10:0]  hist_count_b;
  logic [31:0]  hist_sum_b;

  // ==========================================================================
  // Ramp start
  // ==========================================================================

  logic         ramp_pulse;
  logic [2:0]   ramp_profile;
  logic         ramp_ignored;
  logic         ramp_buf;
  logic         sync_nco;
  logic [4:0]   sync_cic;
  logic [2:0]   sync_profile;
  logic         wr_strobe;
  logic [5:0]   wr_addr;
  logic [31:0]  wr_data;

  dcr_chirp_port u_chirp_port (
    .clk              (clk_smp_root),
    .rst_n            (rst_smp_sync_n),
    .chirp_ramp_start (chirp_ramp_start),
    .chirp_profile    (chirp_profile),
    .chirp_strobe     (chirp_strobe),
    .chirp_addr       (chirp_addr),
    .chirp_wdata      (chirp_wdata),
    .ramp_pulse       (ramp_pulse),
    .ramp_profile     (ramp_profile),
    .ramp_ignored     (ramp_ignored),
    .sync_nco         (sync_nco),
    .sync_cic         (sync_cic),
    .sync_profile     (sync_profile),
    .wr_strobe        (wr_strobe),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data)
  );

  // ==========================================================================
  // Receive datapath
  // ==========================================================================

  logic [59:0]  smp;
  logic         nco_load;
  logic [191:0] nco_words;
  logic         tab_zero;
  logic [1:0]   tab_quad;
  logic [8:0]   tab_addr;
  logic [15:0]  lo_cos;
  logic [15:0]  lo_sin;
  logic [79:0]  mix_i;
  logic [79:0]  mix_q;
  logic [4:0]   cic_valid;
  logic [79:0]  cic_i;
  logic [79:0]  cic_q;
  logic [23:0]  cic_tag [5];
  logic         fir_valid;
  logic [79:0]  fir_i;
  logic [79:0]  fir_q;
  logic [23:0]  fir_tag_rx;
  logic [23:0]  fir_tag_ref;

  dcr_adc_capture u_adc_capture (
    .clk       (clk_smp_root),
    .rst_n     (rst_smp_sync_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .smp       (smp)
  );

  dcr_nco u_nco (
    .clk        (clk_smp_root),
    .rst_n      (rst_smp_sync_n),
    .nco_run    (nco_run),
    .if_word    (if_word),
    .coef_load  (nco_load),
    .coef_words (nco_words),
    .sync       (sync_nco),
    .tab_zero   (tab_zero),
    .tab_quad   (tab_quad),
    .tab_addr   (tab_addr)
  );

  dcr_sincos_table u_sincos_table (
    .clk         (clk_smp_root),
    .rst_n       (rst_smp_sync_n),
    .nco_run     (nco_run),
    .tab_zero    (tab_zero),
    .tab_quad    (tab_quad),
    .tab_addr    (tab_addr),
    .lo_cos      (lo_cos),
    .lo_sin      (lo_sin),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done),
    .tbl_refused (tbl_refused),
    .tbl_rdata   (tbl_rdata)
  );

  dcr_mixer u_mixer0 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .x(smp[11:0]),  .lo_cos(lo_cos), .lo_sin(lo_sin), .out_i(mix_i[15:0]),  .out_q(mix_q[15:0]));
  dcr_mixer u_mixer1 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .x(smp[23:12]), .lo_cos(lo_cos), .lo_sin(lo_sin), .out_i(mix_i[31:16]), .out_q(mix_q[31:16]));
  dcr_mixer u_mixer2 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .x(smp[35:24]), .lo_cos(lo_cos), .lo_sin(lo_sin), .out_i(mix_i[47:32]), .out_q(mix_q[47:32]));
  dcr_mixer u_mixer3 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .x(smp[47:36]), .lo_cos(lo_cos), .lo_sin(lo_sin), .out_i(mix_i[63:48]), .out_q(mix_q[63:48]));
  dcr_mixer u_mixer4 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .x(smp[59:48]), .lo_cos(lo_cos), .lo_sin(lo_sin), .out_i(mix_i[79:64]), .out_q(mix_q[79:64]));

  dcr_cic u_cic0 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .in_i(mix_i[15:0]),  .in_q(mix_q[15:0]),  .sync(sync_cic[0]), .sync_profile(sync_profile), .out_valid(cic_valid[0]), .out_i(cic_i[15:0]),  .out_q(cic_q[15:0]),  .out_tag(cic_tag[0]));
  dcr_cic u_cic1 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .in_i(mix_i[31:16]), .in_q(mix_q[31:16]), .sync(sync_cic[1]), .sync_profile(sync_profile), .out_valid(cic_valid[1]), .out_i(cic_i[31:16]), .out_q(cic_q[31:16]), .out_tag(cic_tag[1]));
  dcr_cic u_cic2 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .in_i(mix_i[47:32]), .in_q(mix_q[47:32]), .sync(sync_cic[2]), .sync_profile(sync_profile), .out_valid(cic_valid[2]), .out_i(cic_i[47:32]), .out_q(cic_q[47:32]), .out_tag(cic_tag[2]));
  dcr_cic u_cic3 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .in_i(mix_i[63:48]), .in_q(mix_q[63:48]), .sync(sync_cic[3]), .sync_profile(sync_profile), .out_valid(cic_valid[3]), .out_i(cic_i[63:48]), .out_q(cic_q[63:48]), .out_tag(cic_tag[3]));
  dcr_cic u_cic4 (.clk(clk_smp_root), .rst_n(rst_smp_sync_n), .in_i(mix_i[79:64]), .in_q(mix_q[79:64]), .sync(sync_cic[4]), .sync_profile(sync_profile), .out_valid(cic_valid[4]), .out_i(cic_i[79:64]), .out_q(cic_q[79:64]), .out_tag(cic_tag[4]));

  dcr_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk         (clk_smp_root),
    .rst_n       (rst_smp_sync_n),
    .scan_en     (scan_en),
    .fir_coef    (fir_coef),
    .in_valid    (cic_valid[0]),
    .in_i        (cic_i),
    .in_q        (cic_q),
    .in_tag_rx   (cic_tag[0]),
    .in_tag_ref  (cic_tag[4]),
    .out_valid   (fir_valid),
    .out_i       (fir_i),
    .out_q       (fir_q),
    .out_tag_rx  (fir_tag_rx),
    .out_tag_ref (fir_tag_ref)
  );

  dcr_fft_link u_fft_link (
    .clk        (clk_smp_root),
    .rst_n      (rst_smp_sync_n),
    .in_valid   (fir_valid),
    .in_i       (fir_i[63:0]),
    .in_q       (fir_q[63:0]),
    .in_tag     (fir_tag_rx),
    .fft_credit (fft_credit),
    .fft_data   (fft_data),
    .fft_valid  (fft_valid),
    .drop_pulse (link_drop_pulse)
  );

  // ==========================================================================
  // Correction loop
  // ==========================================================================

  logic         dev_valid;
  logic [17:0]  dev;
  logic [23:0]  dev_tag;
  logic         fit_start;
  logic         fit_buf;
  logic [10:0]  fit_count;
  logic [3:0]   fit_rho;
  logic [1:0]   fit_shift;
  logic [2:0]   fit_profile;
  logic         fit_abort;
  logic         hist_rd_en;
  logic [9:0]   hist_rd_addr;
  logic [17:0]  hist_rd_data;
  logic         cs_req;
  logic         cs_we;
  logic         cs_snap;
  logic         cs_buf;
  logic [2:0]   cs_profile;
  logic [3:0]   cs_word;
  logic [31:0]  cs_wdata;
  logic         cs_gnt;
  logic [31:0]  cs_rdata;

  dcr_cordic u_cordic (
    .clk       (clk_smp_root),
    .rst_n     (rst_smp_sync_n),
    .ref_slope (ref_slope),
    .in_valid  (fir_valid),
    .in_i      (fir_i[79:64]),
    .in_q      (fir_q[79:64]),
    .in_tag    (fir_tag_ref),
    .out_valid (dev_valid),
    .out_dev   (dev),
    .out_tag   (dev_tag)
  );

  dcr_history u_history (
    .clk          (clk_smp_root),
    .rst_n        (rst_smp_sync_n),
    .corr_en      (corr_en),
    .profile_cfg  (profile_cfg),
    .ramp_pulse   (ramp_pulse),
    .ramp_profile (ramp_profile),
    .ramp_buf     (ramp_buf),
    .in_valid     (dev_valid),
    .in_dev       (dev),
    .in_tag       (dev_tag),
    .fit_start    (fit_start),
    .fit_buf      (fit_buf),
    .fit_count    (fit_count),
    .fit_rho      (fit_rho),
    .fit_shift    (fit_shift),
    .fit_profile  (fit_profile),
    .fit_abort    (fit_abort),
    .fit_busy     (fit_busy),
    .rd_en        (hist_rd_en),
    .rd_addr      (hist_rd_addr),
    .rd_data      (hist_rd_data),
    .last_buf     (last_buf),
    .count_a      (hist_count_a),
    .sum_a        (hist_sum_a),
    .count_b      (hist_count_b),
    .sum_b        (hist_sum_b)
  );

  // The estimator runs only from a fit's start to its end
  dcr_clock_gate u_irls_cg (
    .clk         (clk_smp_root),
    .enable      (fit_start | fit_busy),
    .test_enable (scan_en),
    .gclk        (clk_irls)
  );

  dcr_irls #(
    .FIR_TAPS (FIR_TAPS)
  ) u_irls (
    .clk            (clk_irls),
    .rst_n          (rst_smp_sync_n),
    .fit_passes     (fit_passes),
    .fit_thresh     (fit_thresh),
    .fit_start      (fit_start),
    .fit_buf        (fit_buf),
    .fit_count      (fit_count),
    .fit_rho        (fit_rho),
    .fit_shift      (fit_shift),
    .fit_profile    (fit_profile),
    .fit_abort      (fit_abort),
    .busy           (fit_busy),
    .rd_en          (hist_rd_en),
    .rd_addr        (hist_rd_addr),
    .rd_data        (hist_rd_data),
    .cs_req         (cs_req),
    .cs_we          (cs_we),
    .cs_snap        (cs_snap),
    .cs_buf         (cs_buf),
    .cs_profile     (cs_profile),
    .cs_word        (cs_word),
    .cs_wdata       (cs_wdata),
    .cs_gnt         (cs_gnt),
    .cs_rdata       (cs_rdata),
    .done_pulse     (fit_done_pulse),
    .abort_pulse    (fit_abort_pulse),
    .skip_pulse     (fit_skip_pulse),
    .last_deviation (fit_deviation),
    .last_residual  (fit_residual),
    .last_passes    (fit_passes_run)
  );

  dcr_coef_store u_coef_store (
    .clk           (clk_smp_root),
    .rst_n         (rst_smp_sync_n),
    .corr_en       (corr_en),
    .ramp_pulse    (ramp_pulse),
    .ramp_profile  (ramp_profile),
    .ramp_buf      (ramp_buf),
    .nco_load      (nco_load),
    .nco_words     (nco_words),
    .cs_req        (cs_req),
    .cs_we         (cs_we),
    .cs_snap       (cs_snap),
    .cs_buf        (cs_buf),
    .cs_profile    (cs_profile),
    .cs_word       (cs_word),
    .cs_wdata      (cs_wdata),
    .cs_gnt        (cs_gnt),
    .cs_rdata      (cs_rdata),
    .ring_req      (cs_ring_req),
    .ring_we       (cs_ring_we),
    .ring_addr     (cs_ring_addr),
    .ring_wdata    (cs_ring_wdata),
    .ring_done     (cs_ring_done),
    .ring_status   (cs_ring_status),
    .ring_rdata    (cs_ring_rdata),
    .wr_strobe     (wr_strobe),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .profile_valid (profile_valid)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  dcr_ring #(
    .FIR_TAPS (FIR_TAPS)
  ) u_ring (
    .clk_ring        (clk_ring_root),
    .rst_ring_n      (rst_ring_sync_n),
    .smp_rst_n_ring  (smp_rst_n_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk_smp         (clk_smp_root),
    .rst_smp_n       (rst_smp_sync_n),
    .ring_rst_n_smp  (ring_rst_n_smp),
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
