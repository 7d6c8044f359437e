// ----------------------------------------------------------------------------
// cordic_tb.sv : Reference phase unit bench against model blocks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cordic_tb;

  parameter string VECTORS = "blocks.txt";
  parameter int    LIMIT   = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  logic [23:0] ref_slope = '0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [23:0] in_tag = '0;
  logic        out_valid;
  logic [17:0] out_dev;
  logic [23:0] out_tag;

  dcr_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .ref_slope (ref_slope),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_dev   (out_dev),
    .out_tag   (out_tag)
  );

  // ==========================================================================
  // Blocks and expected deviations
  // ==========================================================================

  int          vectors;
  int          blocks;
  int          errors = 0;
  int          checked = 0;
  int          gap [LIMIT];
  logic [23:0] slope [LIMIT];
  logic [15:0] in_phase [LIMIT];
  logic [15:0] quadrature [LIMIT];
  logic [23:0] tag [LIMIT];
  logic [17:0] deviation [LIMIT];

  // Results leave in block order
  always @(negedge clk) begin
    if (out_valid) begin
      if (out_dev !== deviation[checked] || out_tag !== tag[checked]) begin
        if (errors < 20) begin
          $display("ERROR block %0d deviation %h tag %h, expected %h %h", checked, out_dev, out_tag,
                   deviation[checked], tag[checked]);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    vectors = $fopen(VECTORS, "r");
    if (vectors == 0) begin
      $display("ERROR cannot open %s", VECTORS);
      $finish;
    end
    void'($fscanf(vectors, "%d", blocks));
    for (int b = 0; b < blocks; b++) begin
      void'($fscanf(vectors, "%d %h %h %h %h %h", gap[b], slope[b], in_phase[b], quadrature[b], tag[b],
                    deviation[b]));
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Blocks at least 16 cycles apart, with undefined inputs between them
    for (int b = 0; b < blocks; b++) begin
      ref_slope <= slope[b];
      in_i      <= in_phase[b];
      in_q      <= quadrature[b];
      in_tag    <= tag[b];
      in_valid  <= 1'b1;
      @(negedge clk);
      in_valid  <= 1'b0;
      in_i      <= 'x;
      in_q      <= 'x;
      in_tag    <= 'x;
      repeat (gap[b] - 1) @(negedge clk);
    end
    repeat (40) @(negedge clk);

    if (checked != blocks) begin
      $display("ERROR %0d results for %0d blocks", checked, blocks);
      errors++;
    end
    if (errors == 0) begin
      $display("%0d passed, 0 failed", blocks);
    end else begin
      $display("0 passed, %0d failed", errors);
    end
    $finish;
  end

endmodule
