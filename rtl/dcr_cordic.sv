// ----------------------------------------------------------------------------
// dcr_cordic.sv : Reference phase, unwrap and ramp deviation
// ----------------------------------------------------------------------------

module dcr_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] ref_slope,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [23:0] in_tag,
  output logic        out_valid,
  output logic [17:0] out_dev,
  output logic [23:0] out_tag
);

endmodule
