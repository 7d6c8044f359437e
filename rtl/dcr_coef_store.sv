// ----------------------------------------------------------------------------
// dcr_coef_store.sv : Coefficient store, NCO loader and chirp writer
// ----------------------------------------------------------------------------

module dcr_coef_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         corr_en,

  // Loader
  input  logic         ramp_pulse,
  input  logic [2:0]   ramp_profile,
  input  logic         ramp_buf,
  output logic         nco_load,
  output logic [191:0] nco_words,

  // Estimator
  input  logic         cs_req,
  input  logic         cs_we,
  input  logic         cs_snap,
  input  logic         cs_buf,
  input  logic [2:0]   cs_profile,
  input  logic [3:0]   cs_word,
  input  logic [31:0]  cs_wdata,
  output logic         cs_gnt,
  output logic [31:0]  cs_rdata,

  // Ring
  input  logic         ring_req,
  input  logic         ring_we,
  input  logic [8:0]   ring_addr,
  input  logic [31:0]  ring_wdata,
  output logic         ring_done,
  output logic [1:0]   ring_status,
  output logic [31:0]  ring_rdata,

  // Chirp writer
  output logic         wr_strobe,
  output logic [5:0]   wr_addr,
  output logic [31:0]  wr_data,

  output logic [7:0]   profile_valid
);

endmodule
