// ----------------------------------------------------------------------------
// dcr_irls_divider.sv : Radix-4 divider for the LDL^T solve
// ----------------------------------------------------------------------------

module dcr_irls_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               kill,
  input  logic               start,
  input  logic               narrow,
  input  logic signed [47:0] dividend,
  input  logic        [47:0] divisor,
  output logic               busy,
  output logic               done,
  output logic signed [47:0] quotient,
  output logic signed [55:0] quotient_wide
);

  // (dividend << 30) / divisor, truncated toward zero, for a positive divisor
  // and a quotient that fits 56 bits, or 48 bits with narrow set.

  // A negative dividend x is not negated. The divider takes ~x followed by
  // 30 ones, which is one less than |x| << 30, and adds the missing one at
  // the end. The quotient grows by one exactly when the final remainder is
  // the divisor less one, and digits_less then holds it.
  logic        [46:0] magnitude;
  logic        [76:0] numerator;
  logic        [47:0] divisor_1;
  logic        [49:0] divisor_2;
  logic        [49:0] divisor_3;
  logic        [47:0] remainder;
  logic        [55:0] digits;
  // The top two bits of digits_less are shifted out unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [55:0] digits_less;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               negative;
  logic               adjust;
  logic               prepare;
  logic        [4:0]  steps;
  logic               finish;
  logic               iterate;
  logic        [49:0] shifted;
  // A trial that does not go negative is below the divisor, so its bits
  // above 47 only carry the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [50:0] trial_1;
  logic        [50:0] trial_2;
  logic        [50:0] trial_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [3:0]  take;
  logic        [1:0]  digit;
  logic        [47:0] next_remainder;

  assign magnitude = dividend[46:0] ^ {47{dividend[47]}};
  assign numerator = {magnitude, {30{dividend[47]}}};
  assign iterate   = busy && !prepare && !finish;

  // Digit selection
  assign divisor_2 = {1'b0, divisor_1, 1'b0};
  assign shifted   = {remainder, digits[55:54]};
  assign trial_1   = {1'b0, shifted} - {3'b0, divisor_1};
  assign trial_2   = {1'b0, shifted} - {1'b0, divisor_2};
  assign trial_3   = {1'b0, shifted} - {1'b0, divisor_3};

  // A trial that goes negative makes every larger one negative, so one
  // select per digit suffices
  assign take           = {!trial_3[50], trial_3[50] && !trial_2[50], trial_2[50] && !trial_1[50], trial_1[50]};
  assign digit          = {take[3] || take[2], take[3] || take[1]};
  assign next_remainder = ({48{take[3]}} & trial_3[47:0]) | ({48{take[2]}} & trial_2[47:0])
                        | ({48{take[1]}} & trial_1[47:0]) | ({48{take[0]}} & shifted[47:0]);

  // The low bits of digits take the signed quotient digit by digit, and
  // digits_less holds the same bits less one. A negative quotient is then
  // formed without a final 56-bit negation, which would not fit the cycle.
  // Above the quotient bits both registers hold the same dividend bits.

  // Operands and partial results are loaded by every start, so they carry
  // no reset. Three times the divisor is formed in the cycle after the
  // start, away from the divisor select of the solve.
  always_ff @(posedge clk) begin
    if (start) begin
      negative    <= dividend[47];
      divisor_1   <= divisor;
      if (narrow) begin
        remainder   <= 48'(numerator[76:48]);
        digits      <= {numerator[47:0], 8'd0};
        digits_less <= {numerator[47:0], 8'd0};
      end else begin
        remainder   <= 48'(numerator[76:56]);
        digits      <= numerator[55:0];
        digits_less <= numerator[55:0];
      end
    end else if (prepare) begin
      divisor_3 <= {2'b0, divisor_1} + divisor_2;
    end else if (iterate) begin
      remainder <= next_remainder;
      if (digit == 2'd0) begin
        digits      <= {digits[53:0], 2'd0};
        digits_less <= {digits_less[53:0], 2'd3};
      end else if (negative) begin
        digits      <= {digits_less[53:0], 2'd0 - digit};
        digits_less <= {digits_less[53:0], 2'd3 - digit};
      end else begin
        digits      <= {digits[53:0], digit};
        digits_less <= {digits[53:0], digit - 2'd1};
      end
    end
    if (finish) begin
      adjust <= negative && (remainder + 48'd1 == divisor_1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      prepare <= 1'b0;
      finish  <= 1'b0;
      steps   <= '0;
    end else if (kill) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      prepare <= 1'b0;
      finish  <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        busy    <= 1'b1;
        prepare <= 1'b1;
        steps   <= narrow ? 5'd23 : 5'd27;
      end else if (prepare) begin
        prepare <= 1'b0;
      end else if (iterate) begin
        steps <= steps - 5'd1;
        if (steps == 5'd0) begin
          finish <= 1'b1;
        end
      end else if (finish) begin
        finish <= 1'b0;
        busy   <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // The quotient is valid from the done cycle until the next start
  assign quotient      = adjust ? digits_less[47:0] : digits[47:0];
  assign quotient_wide = adjust ? digits_less : digits;

endmodule
