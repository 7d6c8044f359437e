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

  // x * (-32768) with x = -2048 is +2^27, so products are 29 bits wide
  localparam int WIDTH  = 29;
  localparam int DIGITS = 6;

  // Sign extension of the Booth rows, folded into one constant
  function automatic logic [WIDTH-1:0] extension_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (2 * i + 16));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] EXTENSION = extension_constant();

  // ==========================================================================
  // Booth digits of the sample
  // ==========================================================================

  // Radix 4: digit i is -2 x[2i+1] + x[2i] + x[2i-1]. The Q product takes
  // every digit negated, which gives -(x * s) directly.
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [12:0]       x_extended;

  assign x_extended = {x, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      digit_one[i]      = x_extended[2*i+1] ^ x_extended[2*i];
      digit_two[i]      = (x_extended[2*i+2] & ~x_extended[2*i+1] & ~x_extended[2*i])
                        | (~x_extended[2*i+2] & x_extended[2*i+1] & x_extended[2*i]);
      digit_negative[i] = x_extended[2*i+2];
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                    input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Six Booth rows, their sign corrections and the extension constant,
  // reduced to a sum and a carry word in four full-adder levels
  function automatic logic [2*WIDTH-1:0] booth_product(input logic [15:0] multiplicand,
                                                       input logic        negate);
    logic [WIDTH-1:0] rows [DIGITS+1];
    logic [16:0]      doubled;
    logic [16:0]      single;
    logic [16:0]      selected;
    logic             negative;
    logic [WIDTH-1:0] level1 [4];
    logic [WIDTH-1:0] level2 [2];
    logic [WIDTH-1:0] level3 [2];
    single  = {multiplicand[15], multiplicand};
    doubled = {multiplicand, 1'b0};
    rows[DIGITS] = EXTENSION;
    for (int i = 0; i < DIGITS; i++) begin
      negative = digit_negative[i] ^ negate;
      selected = ({17{digit_one[i]}} & single) | ({17{digit_two[i]}} & doubled);
      selected = selected ^ {17{negative}};
      rows[i]  = WIDTH'({~selected[16], selected[15:0]}) << (2 * i);
      rows[DIGITS][2*i] = negative;
    end
    {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level1[3]);
    return carry_save(level3[0], level3[1], rows[DIGITS]);
  endfunction

  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] carry_i;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i   <= '0;
      carry_i <= '0;
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      {carry_i, sum_i} <= booth_product(lo_cos, 1'b0);
      {carry_q, sum_q} <= booth_product(lo_sin, 1'b1);
    end
  end

  // ==========================================================================
  // Sum, scale and saturate
  // ==========================================================================

  logic signed [WIDTH-1:0] product_i;
  logic signed [WIDTH-1:0] product_q;
  logic signed [17:0]      scaled_i;
  logic signed [17:0]      scaled_q;

  assign product_i = sum_i + carry_i;
  assign product_q = sum_q + carry_q;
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
