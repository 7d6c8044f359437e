// ----------------------------------------------------------------------------
// dcr_nco.sv : IF phase and residual polynomial
// ----------------------------------------------------------------------------

module dcr_nco (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         nco_run,
  input  logic [31:0]  if_word,
  input  logic         coef_load,
  input  logic [191:0] coef_words,
  input  logic         sync,
  output logic         tab_zero,
  output logic [1:0]   tab_quad,
  output logic [8:0]   tab_addr
);

endmodule
