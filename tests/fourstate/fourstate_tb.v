// ----------------------------------------------------------------------------
// fourstate_tb.v : no unknown outputs after reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  reg         clk_smp = 1'b0;
  reg         clk_ring = 1'b0;
  reg         rst_smp_n = 1'b0;
  reg         rst_ring_n = 1'b0;
  reg  [59:0] adc_data = 60'd0;
  reg         adc_valid = 1'b0;
  reg         chirp_ramp_start = 1'b0;
  reg  [2:0]  chirp_profile = 3'd0;
  reg         fft_credit = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  reg         ring_in_frame = 1'b0;
  wire [7:0]  scan_out;
  wire [31:0] chirp_wdata;
  wire [5:0]  chirp_addr;
  wire        chirp_strobe;
  wire [63:0] fft_data;
  wire        fft_valid;
  wire [7:0]  ring_out_data;
  wire        ring_out_frame;
  integer     cycle;
  integer     unknown;

  always #6  clk_smp = ~clk_smp;
  always #25 clk_ring = ~clk_ring;

  bolsena_dcr dut (
    .clk_smp          (clk_smp),
    .rst_smp_n        (rst_smp_n),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .clk_scan         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .adc_data         (adc_data),
    .adc_valid        (adc_valid),
    .chirp_wdata      (chirp_wdata),
    .chirp_addr       (chirp_addr),
    .chirp_strobe     (chirp_strobe),
    .chirp_ramp_start (chirp_ramp_start),
    .chirp_profile    (chirp_profile),
    .fft_data         (fft_data),
    .fft_valid        (fft_valid),
    .fft_credit       (fft_credit),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame)
  );

  // Every output is checked from 100 ns into the reset, which acts
  // asynchronously, through 400 cycles after its release
  initial begin
    unknown = 0;
    #100;
    fork
      begin
        #150;
        rst_smp_n = 1'b1;
        rst_ring_n = 1'b1;
      end
    join_none
    for (cycle = 0; cycle < 420; cycle = cycle + 1) begin
      @(negedge clk_smp);
      if (^{chirp_strobe, fft_valid, ring_out_frame} === 1'bx) begin
        $display("FOURSTATE unknown control output at cycle %0d: strobe %b valid %b frame %b",
                 cycle, chirp_strobe, fft_valid, ring_out_frame);
        unknown = unknown + 1;
      end
      if (^{chirp_wdata, chirp_addr, fft_data, ring_out_data, scan_out} === 1'bx) begin
        $display("FOURSTATE unknown data output at cycle %0d", cycle);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0) $display("FOURSTATE PASS 420 cycles from 100 ns into reset");
    else $display("FOURSTATE FAIL %0d unknown samples", unknown);
    $finish;
  end

endmodule
