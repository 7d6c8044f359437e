// ----------------------------------------------------------------------------
// dcr_fft_link.sv : Credit link to the range FFT
// ----------------------------------------------------------------------------

module dcr_fft_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_i,
  input  logic [63:0] in_q,
  input  logic [23:0] in_tag,
  input  logic        fft_credit,
  output logic [63:0] fft_data,
  output logic        fft_valid,
  output logic        drop_pulse
);

endmodule
