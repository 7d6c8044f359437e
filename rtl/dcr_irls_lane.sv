// ----------------------------------------------------------------------------
// dcr_irls_lane.sv : Estimator product lanes, accumulator and total
// ----------------------------------------------------------------------------

module dcr_irls_lane (
  input  logic               clk,
  input  logic               rst_n,

  // Lane issue
  input  logic               issue,
  input  logic signed [60:0] issue_wide_0,
  input  logic signed [60:0] issue_wide_1,
  input  logic               issue_pair_shift,
  input  logic signed [5:0]  issue_narrow_0,
  input  logic signed [5:0]  issue_narrow_1,
  input  logic               issue_clear,
  input  logic               issue_scale,
  input  logic [3:0]         issue_amount,
  input  logic               issue_use_sum,
  input  logic               issue_sum_shift,
  input  logic               issue_add,
  input  logic               issue_subtract,

  // Direct updates of the total
  input  logic               total_load,
  input  logic signed [77:0] total_load_value,
  input  logic               total_direct,
  input  logic               total_taylor,
  input  logic signed [77:0] total_operand,
  input  logic signed [60:0] taylor_operand,

  output logic signed [77:0] total
);

  // Kept apart from the sequencer, so that its wide carry chains are
  // synthesized on their own

  typedef struct packed {
    logic       clear;
    logic       scale;
    logic [3:0] amount;
    logic       use_sum;
    logic       sum_shift;
    logic       add;
    logic       subtract;
  } lane_ctl_t;

  lane_ctl_t            issue_ctl;
  lane_ctl_t            ctl_1;
  lane_ctl_t            ctl_2;
  lane_ctl_t            ctl_3;
  logic                 total_add;
  logic                 total_subtract;

  logic signed [60:0]   wide_0;
  logic signed [65:0]   wide_1;
  logic        [6:0]    booth_0;
  logic        [6:0]    booth_1;
  logic        [2:0]    digit_one_0;
  logic        [2:0]    digit_two_0;
  logic        [2:0]    digit_negative_0;
  logic        [2:0]    digit_one_1;
  logic        [2:0]    digit_two_1;
  logic        [2:0]    digit_negative_1;
  logic        [72:0]   lane_row [8];
  logic        [72:0]   lane_level_1 [6];
  logic        [72:0]   lane_level_2 [4];
  logic        [72:0]   lane_level_3 [3];
  logic        [72:0]   lane_tree_sum;
  logic        [72:0]   lane_tree_carry;
  logic        [72:0]   lane_sum_row;
  logic        [72:0]   lane_carry_row;
  logic signed [72:0]   lane_sum;
  logic signed [77:0]   accumulator;
  logic signed [77:0]   acc_base;
  logic signed [77:0]   acc_addend;

  // Radix-4 Booth rows. A negative row is inverted, and its one is added in
  // a row of its own.
  function automatic logic [72:0] lane_booth_row(input logic signed [65:0] value, input logic one, input logic two,
                                                 input logic negative);
    logic [72:0] chosen;
    chosen = ({73{one}} & 73'(value)) | ({73{two}} & (73'(value) << 1));
    return negative ? ~chosen : chosen;
  endfunction

  // Wide add in two halves. The upper half is formed for both carries out
  // of the lower one and chosen by it, so that the two carry chains run side
  // by side. Appending a one to both operands gives the upper sum plus one.
  function automatic logic [77:0] split_add(input logic [77:0] x, input logic [77:0] y, input logic carry);
    logic [39:0] low;
    logic [38:0] high;
    logic [38:0] high_1;
    low    = {1'b0, x[38:0]} + {1'b0, y[38:0]} + 40'(carry);
    high   = x[77:39] + y[77:39];
    high_1 = 39'(({x[77:39], 1'b1} + {y[77:39], 1'b1}) >> 1);
    return {low[39] ? high_1 : high, low[38:0]};
  endfunction

  function automatic logic [145:0] lane_compress(input logic [72:0] x, input logic [72:0] y, input logic [72:0] z);
    logic [72:0] sum;
    logic [72:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // ==========================================================================
  // Products
  // ==========================================================================

  // Operands. The shift of the high pair is applied as the operand is
  // taken, and the Booth digits of the narrow operands are formed before
  // their registers.
  assign booth_0 = {issue_narrow_0, 1'b0};
  assign booth_1 = {issue_narrow_1, 1'b0};

  always_ff @(posedge clk) begin
    if (issue) begin
      wide_0 <= issue_wide_0;
      wide_1 <= issue_pair_shift ? (66'(issue_wide_1) <<< 5) : 66'(issue_wide_1);
      for (int k = 0; k < 3; k++) begin
        digit_one_0[k]      <= booth_0[2 * k + 1] ^ booth_0[2 * k];
        digit_two_0[k]      <= (booth_0[2 * k +: 3] == 3'b011) || (booth_0[2 * k +: 3] == 3'b100);
        digit_negative_0[k] <= booth_0[2 * k + 2];
        digit_one_1[k]      <= booth_1[2 * k + 1] ^ booth_1[2 * k];
        digit_two_1[k]      <= (booth_1[2 * k +: 3] == 3'b011) || (booth_1[2 * k +: 3] == 3'b100);
        digit_negative_1[k] <= booth_1[2 * k + 2];
      end
    end
  end

  // Both products and their sum in carry-save form
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      lane_row[k]     = lane_booth_row(66'(wide_0), digit_one_0[k], digit_two_0[k], digit_negative_0[k]) << (2 * k);
      lane_row[k + 3] = lane_booth_row(wide_1, digit_one_1[k], digit_two_1[k], digit_negative_1[k]) << (2 * k);
    end
    lane_row[6] = {68'd0, digit_negative_0[2], 1'b0, digit_negative_0[1], 1'b0, digit_negative_0[0]};
    lane_row[7] = {68'd0, digit_negative_1[2], 1'b0, digit_negative_1[1], 1'b0, digit_negative_1[0]};
  end

  assign {lane_level_1[1], lane_level_1[0]} = lane_compress(lane_row[0], lane_row[1], lane_row[2]);
  assign {lane_level_1[3], lane_level_1[2]} = lane_compress(lane_row[3], lane_row[4], lane_row[5]);
  assign lane_level_1[4]                    = lane_row[6];
  assign lane_level_1[5]                    = lane_row[7];

  assign {lane_level_2[1], lane_level_2[0]} = lane_compress(lane_level_1[0], lane_level_1[1], lane_level_1[2]);
  assign {lane_level_2[3], lane_level_2[2]} = lane_compress(lane_level_1[3], lane_level_1[4], lane_level_1[5]);

  assign {lane_level_3[1], lane_level_3[0]} = lane_compress(lane_level_2[0], lane_level_2[1], lane_level_2[2]);
  assign lane_level_3[2]                    = lane_level_2[3];

  assign {lane_tree_carry, lane_tree_sum} = lane_compress(lane_level_3[0], lane_level_3[1], lane_level_3[2]);

  always_ff @(posedge clk) begin
    lane_sum_row   <= lane_tree_sum;
    lane_carry_row <= lane_tree_carry;
    lane_sum       <= 73'(split_add(78'(lane_sum_row), 78'(lane_carry_row), 1'b0));
  end

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  assign issue_ctl = '{
    clear:     issue_clear,
    scale:     issue_scale,
    amount:    issue_amount,
    use_sum:   issue_use_sum,
    sum_shift: issue_sum_shift,
    add:       issue_add,
    subtract:  issue_subtract
  };

  // Operations in flight when a fit aborts still complete. They change only
  // the accumulator and the total, which every fit loads before use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_1          <= '0;
      ctl_2          <= '0;
      ctl_3          <= '0;
      total_add      <= 1'b0;
      total_subtract <= 1'b0;
    end else begin
      ctl_1          <= issue ? issue_ctl : '0;
      ctl_2          <= ctl_1;
      ctl_3          <= ctl_2;
      total_add      <= ctl_3.add;
      total_subtract <= ctl_3.subtract;
    end
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // A step with a lane sum shifts by 0 or 10 bits before the add. The longer
  // shifts of the conversion add nothing, so they bypass the adder, and a
  // shift by 0 holds the value.
  always_comb begin
    if (ctl_3.clear) begin
      acc_base = '0;
    end else if (ctl_3.scale) begin
      acc_base = accumulator >>> 10;
    end else begin
      acc_base = accumulator;
    end
  end

  assign acc_addend = ctl_3.sum_shift ? (78'(lane_sum) <<< 10) : 78'(lane_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (ctl_3.use_sum) begin
      accumulator <= split_add(acc_base, acc_addend, 1'b0);
    end else begin
      accumulator <= accumulator >>> ctl_3.amount;
    end
  end

  // ==========================================================================
  // Total
  // ==========================================================================

  // One adder serves the lanes and the sequencer. A Taylor step forms
  // taylor_operand - total.
  logic               total_from_lane;
  logic               total_negate;
  logic signed [77:0] total_left;
  logic signed [77:0] total_right;
  logic signed [77:0] total_next;

  assign total_from_lane = total_add || total_subtract;
  assign total_negate    = total_from_lane ? total_subtract : total_taylor;
  assign total_left      = (!total_from_lane && total_taylor) ? 78'(taylor_operand) : total;
  assign total_right     = total_from_lane ? accumulator : (total_taylor ? total : total_operand);
  assign total_next      = split_add(total_left, total_right ^ {78{total_negate}}, total_negate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (total_from_lane) begin
      total <= total_next;
    end else if (total_load) begin
      total <= total_load_value;
    end else if (total_direct) begin
      total <= total_next;
    end
  end

endmodule
