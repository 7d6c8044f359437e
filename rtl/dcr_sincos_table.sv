// ----------------------------------------------------------------------------
// dcr_sincos_table.sv : Quarter-wave sine table and quadrant restore
// ----------------------------------------------------------------------------

module dcr_sincos_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        nco_run,
  input  logic        tab_zero,
  input  logic [1:0]  tab_quad,
  input  logic [8:0]  tab_addr,
  output logic [15:0] lo_cos,
  output logic [15:0] lo_sin,

  // Ring access
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_done,
  output logic        tbl_refused,
  output logic [31:0] tbl_rdata
);

endmodule
