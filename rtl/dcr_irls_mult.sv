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

  // The operand and carry-save registers are always written three cycles
  // before the product is used, so they carry no reset.

  logic signed [17:0] held_a;
  logic signed [17:0] held_b;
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
  logic        [35:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sign extension of the nine rows, folded into one constant
  localparam logic [35:0] SIGN_CONSTANT = 36'h0_0000_0000
                                        - 36'h0_0004_0000 - 36'h0_0010_0000 - 36'h0_0040_0000
                                        - 36'h0_0100_0000 - 36'h0_0400_0000 - 36'h0_1000_0000
                                        - 36'h0_4000_0000 - 36'h1_0000_0000 - 36'h4_0000_0000;

  function automatic logic [18:0] booth_row(input logic [17:0] value, input logic [2:0] bits);
    logic [18:0] chosen;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: chosen = {value[17], value};
      3'b011, 3'b100:                 chosen = {value, 1'b0};
      default:                        chosen = '0;
    endcase
    return bits[2] ? ~chosen : chosen;
  endfunction

  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Operands
  always_ff @(posedge clk) begin
    held_a <= multiplicand;
    held_b <= multiplier;
  end

  // Radix-4 Booth rows. A negative row is inverted and its one is added two
  // bits below the next row.
  logic [18:0] digit_row [9];
  logic [18:0] extended_b;

  assign extended_b = {held_b, 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      digit_row[i] = booth_row(held_a, extended_b[2 * i +: 3]);
    end
    row[0] = 36'({~digit_row[0][18], digit_row[0][17:0]});
    for (int i = 1; i < 9; i++) begin
      row[i] = (36'({~digit_row[i][18], digit_row[i][17:0]}) << (2 * i))
             | (36'(extended_b[2 * i]) << (2 * i - 2));
    end
    row[9] = SIGN_CONSTANT | (36'(held_b[17]) << 16);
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

  // Final add
  assign total = sum_row + carry_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= total[35:16];
    end
  end

endmodule
