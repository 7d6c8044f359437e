// ----------------------------------------------------------------------------
// dcr_fir.sv : Folded compensation FIR over ten streams
// ----------------------------------------------------------------------------

module dcr_fir #(
  parameter int FIR_TAPS = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] fir_coef,
  input  logic         in_valid,
  input  logic [79:0]  in_i,
  input  logic [79:0]  in_q,
  input  logic [23:0]  in_tag_rx,
  input  logic [23:0]  in_tag_ref,
  output logic         out_valid,
  output logic [79:0]  out_i,
  output logic [79:0]  out_q,
  output logic [23:0]  out_tag_rx,
  output logic [23:0]  out_tag_ref
);

endmodule
