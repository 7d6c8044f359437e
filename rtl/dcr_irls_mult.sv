// ----------------------------------------------------------------------------
// dcr_irls_mult.sv : Pipelined 18 x 18 product, scaled by 2^-16
// ----------------------------------------------------------------------------

module dcr_irls_mult (
  input  logic               clk,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [19:0] product
);

  // Every register here is written in each cycle, and a product is used
  // only three cycles after its operands, so none carries a reset

  logic signed [17:0] held_a;
  logic        [8:0]  digit_one;
  logic        [8:0]  digit_two;
  logic        [8:0]  digit_negative;
  logic        [18:0] extended_b;
  logic        [35:0] row [10];
  logic        [35:0] level_1 [7];
  logic        [35:0] level_2 [5];
  logic        [35:0] level_3 [4];
  logic        [35:0] level_4 [3];
  logic        [35:0] sum_row;
  logic        [35:0] carry_row;
  logic        [35:0] tree_sum;
  logic        [35:0] tree_carry;
  // The low 16 bits only carry into the kept ones
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [16:0] low_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [19:0] high_total;
  logic        [19:0] high_total_1;

  // Sign extension of the nine rows, folded into one constant
  localparam logic [35:0] SIGN_CONSTANT = 36'h0_0000_0000
                                        - 36'h0_0004_0000 - 36'h0_0010_0000 - 36'h0_0040_0000
                                        - 36'h0_0100_0000 - 36'h0_0400_0000 - 36'h0_1000_0000
                                        - 36'h0_4000_0000 - 36'h1_0000_0000 - 36'h4_0000_0000;

  function automatic logic [18:0] booth_row(input logic [17:0] value, input logic one, input logic two,
                                            input logic negative);
    logic [18:0] chosen;
    chosen = ({19{one}} & {value[17], value}) | ({19{two}} & {value, 1'b0});
    return negative ? ~chosen : chosen;
  endfunction

  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Operands. The radix-4 Booth digits of the multiplier are formed before
  // the register, to keep their decode out of the tree's cycle.
  assign extended_b = {multiplier, 1'b0};

  always_ff @(posedge clk) begin
    held_a <= multiplicand;
    for (int i = 0; i < 9; i++) begin
      digit_one[i]      <= extended_b[2 * i + 1] ^ extended_b[2 * i];
      digit_two[i]      <= (extended_b[2 * i +: 3] == 3'b011) || (extended_b[2 * i +: 3] == 3'b100);
      digit_negative[i] <= extended_b[2 * i + 2];
    end
  end

  // Booth rows. A negative row is inverted and its one is added two bits
  // below the next row.
  logic [18:0] digit_row [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      digit_row[i] = booth_row(held_a, digit_one[i], digit_two[i], digit_negative[i]);
    end
    row[0] = 36'({~digit_row[0][18], digit_row[0][17:0]});
    for (int i = 1; i < 9; i++) begin
      row[i] = (36'({~digit_row[i][18], digit_row[i][17:0]}) << (2 * i))
             | (36'(digit_negative[i - 1]) << (2 * i - 2));
    end
    row[9] = SIGN_CONSTANT | (36'(digit_negative[8]) << 16);
  end

  // Carry-save tree, ten rows to two
  assign {level_1[1], level_1[0]} = compress(row[0], row[1], row[2]);
  assign {level_1[3], level_1[2]} = compress(row[3], row[4], row[5]);
  assign {level_1[5], level_1[4]} = compress(row[6], row[7], row[8]);
  assign level_1[6]               = row[9];

  assign {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
  assign {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
  assign level_2[4]               = level_1[6];

  assign {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
  assign level_3[2]               = level_2[3];
  assign level_3[3]               = level_2[4];

  assign {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
  assign level_4[2]               = level_3[3];

  assign {tree_carry, tree_sum} = compress(level_4[0], level_4[1], level_4[2]);

  always_ff @(posedge clk) begin
    sum_row   <= tree_sum;
    carry_row <= tree_carry;
  end

  // Final add. The kept bits are formed for both carries out of the low 16
  // and chosen by it, so the two carry chains run side by side.
  assign low_total    = {1'b0, sum_row[15:0]} + {1'b0, carry_row[15:0]};
  assign high_total   = sum_row[35:16] + carry_row[35:16];
  assign high_total_1 = sum_row[35:16] + carry_row[35:16] + 20'd1;

  always_ff @(posedge clk) begin
    product <= low_total[16] ? high_total_1 : high_total;
  end

endmodule
