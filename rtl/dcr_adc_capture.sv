// ----------------------------------------------------------------------------
// dcr_adc_capture.sv : ADC port registers
// ----------------------------------------------------------------------------

module dcr_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [59:0] adc_data,
  input  logic        adc_valid,
  output logic [59:0] smp
);

endmodule
