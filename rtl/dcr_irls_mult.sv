// ----------------------------------------------------------------------------
// dcr_irls_mult.sv : Pipelined 18 x 18 product, scaled by 2^-16
// ----------------------------------------------------------------------------

module dcr_irls_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [19:0] product
);

  logic signed [24:0] part_low;
  logic signed [24:0] part_middle;
  logic signed [23:0] part_high;
  // The low 16 bits only carry into the kept ones
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] scaled;

  // Three 18 x 6 slices, so that no stage holds a whole 18 x 18 array
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low    <= '0;
      part_middle <= '0;
      part_high   <= '0;
    end else begin
      part_low    <= multiplicand * $signed({1'b0, multiplier[5:0]});
      part_middle <= multiplicand * $signed({1'b0, multiplier[11:6]});
      part_high   <= multiplicand * $signed(multiplier[17:12]);
    end
  end

  assign sum = 36'(part_low) + (36'(part_middle) <<< 6) + (36'(part_high) <<< 12);

  // The third register makes the latency odd, so one unit serves an even
  // and an odd slot of the same chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled  <= '0;
      product <= '0;
    end else begin
      scaled  <= sum[35:16];
      product <= scaled;
    end
  end

endmodule
