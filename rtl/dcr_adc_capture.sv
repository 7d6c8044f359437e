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

  // Words without adc_valid enter the datapath as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp <= '0;
    end else if (adc_valid) begin
      smp <= adc_data;
    end else begin
      smp <= '0;
    end
  end

endmodule
