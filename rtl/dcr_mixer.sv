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

  // The LO of a sample reaches lo_cos and lo_sin in the same cycle as the
  // sample reaches x, so the sample needs no delay here.

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each LO word is split into a signed upper byte and an unsigned lower
  // byte, so that one stage holds only a 12 x 8 product.
  logic signed [19:0] cos_high;
  logic signed [19:0] cos_low;
  logic signed [19:0] sin_high;
  logic signed [19:0] sin_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_high <= '0;
      cos_low  <= '0;
      sin_high <= '0;
      sin_low  <= '0;
    end else begin
      cos_high <= $signed(x) * $signed(lo_cos[15:8]);
      cos_low  <= $signed(x) * $signed({1'b0, lo_cos[7:0]});
      sin_high <= $signed(x) * $signed(lo_sin[15:8]);
      sin_low  <= $signed(x) * $signed({1'b0, lo_sin[7:0]});
    end
  end

  // ==========================================================================
  // Sum, scale and saturate
  // ==========================================================================

  // x * (-32768) with x = -2048 is +2^27, so the products are 29 bits wide
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign product_i = (29'(cos_high) <<< 8) + 29'(cos_low);
  assign product_q = -(29'(sin_high) <<< 8) - 29'(sin_low);
  assign scaled_i  = 18'(product_i >>> 11);
  assign scaled_q  = 18'(product_q >>> 11);

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(scaled_i);
      out_q <= saturate(scaled_q);
    end
  end

endmodule
