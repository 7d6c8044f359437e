// Lint and simulation stand-ins for the two kit cells
module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__mux2_2 (input logic A0, input logic A1, input logic S, output logic X);
  assign X = S ? A1 : A0;
endmodule
