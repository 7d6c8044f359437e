// ----------------------------------------------------------------------------
// dcr_cic.sv : Third-order CIC decimator by 16
// ----------------------------------------------------------------------------

module dcr_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        sync,
  input  logic [2:0]  sync_profile,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  // {profile[2:0], rho[3:0], first, j[15:0]}
  output logic [23:0] out_tag
);

endmodule
