// ----------------------------------------------------------------------------
// dcr_mixer.sv : Real sample times complex LO
// ----------------------------------------------------------------------------

module dcr_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] x,
  input  logic [15:0] lo_cos,
  input  logic [15:0] lo_sin,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

endmodule
