// ----------------------------------------------------------------------------
// dcr_irls.sv : Iteratively reweighted least-squares fit
// ----------------------------------------------------------------------------

module dcr_irls #(
  parameter int FIR_TAPS = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  fit_passes,
  input  logic [17:0] fit_thresh,

  // Start and abort
  input  logic        fit_start,
  input  logic        fit_buf,
  input  logic [10:0] fit_count,
  input  logic [3:0]  fit_rho,
  input  logic [1:0]  fit_shift,
  input  logic [2:0]  fit_profile,
  input  logic        fit_abort,
  output logic        busy,

  // History reads
  output logic        rd_en,
  output logic [9:0]  rd_addr,
  input  logic [17:0] rd_data,

  // Coefficient store
  output logic        cs_req,
  output logic        cs_we,
  output logic        cs_snap,
  output logic        cs_buf,
  output logic [2:0]  cs_profile,
  output logic [3:0]  cs_word,
  output logic [31:0] cs_wdata,
  input  logic        cs_gnt,
  input  logic [31:0] cs_rdata,

  // Status
  output logic        done_pulse,
  output logic        abort_pulse,
  output logic        skip_pulse,
  output logic [17:0] last_deviation,
  output logic [17:0] last_residual,
  output logic [2:0]  last_passes
);

endmodule
