// ----------------------------------------------------------------------------
// dcr_history.sv : Double-buffered error history
// ----------------------------------------------------------------------------

module dcr_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_en,
  input  logic [15:0] profile_cfg,
  input  logic        ramp_pulse,
  input  logic [2:0]  ramp_profile,
  output logic        ramp_buf,

  // Deviation stream
  input  logic        in_valid,
  input  logic [17:0] in_dev,
  input  logic [23:0] in_tag,

  // Estimator
  output logic        fit_start,
  output logic        fit_buf,
  output logic [10:0] fit_count,
  output logic [3:0]  fit_rho,
  output logic [1:0]  fit_shift,
  output logic [2:0]  fit_profile,
  output logic        fit_abort,
  input  logic        fit_busy,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [17:0] rd_data,

  // Status
  output logic        last_buf,
  output logic [10:0] count_a,
  output logic [31:0] sum_a,
  output logic [10:0] count_b,
  output logic [31:0] sum_b
);

endmodule
