// ----------------------------------------------------------------------------
// dcr_chirp_port.sv : South port registers and ramp-start distribution
// ----------------------------------------------------------------------------

module dcr_chirp_port (
  input  logic        clk,
  input  logic        rst_n,

  // Pins
  input  logic        chirp_ramp_start,
  input  logic [2:0]  chirp_profile,
  output logic        chirp_strobe,
  output logic [5:0]  chirp_addr,
  output logic [31:0] chirp_wdata,

  // Accepted ramp starts
  output logic        ramp_pulse,
  output logic [2:0]  ramp_profile,
  output logic        ramp_ignored,

  // Fixed-latency copies
  output logic        sync_nco,
  output logic [4:0]  sync_cic,
  output logic [2:0]  sync_profile,

  // Chirp writer
  input  logic        wr_strobe,
  input  logic [5:0]  wr_addr,
  input  logic [31:0] wr_data
);

endmodule
