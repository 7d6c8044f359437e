// ----------------------------------------------------------------------------
// clock_gate_cell.sv : Behavioural stand-in for the kit clock gate
// ----------------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
