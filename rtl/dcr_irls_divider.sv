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
  output logic signed [55:0] quotient
);

  // (dividend << 30) / divisor, truncated toward zero, for a positive divisor
  // and a quotient that fits 56 bits, or 48 bits with narrow set.

  logic        [46:0] magnitude;
  logic        [76:0] numerator;
  logic        [49:0] divisor_1;
  logic        [49:0] divisor_2;
  logic        [49:0] divisor_3;
  logic        [47:0] remainder;
  logic        [55:0] digits;
  // The top two bits of digits_less are shifted out unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [55:0] digits_less;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               negative;
  logic               narrow_held;
  logic        [4:0]  steps;
  logic               finish;
  logic        [49:0] shifted;
  // A trial that does not go negative is below the divisor, so its bits
  // above 47 only carry the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [50:0] trial_1;
  logic        [50:0] trial_2;
  logic        [50:0] trial_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [1:0]  digit;
  logic        [47:0] next_remainder;

  assign magnitude = dividend[47] ? 47'(-dividend) : dividend[46:0];
  assign numerator = {magnitude, 30'b0};

  // Digit selection
  assign shifted = {remainder, digits[55:54]};
  assign trial_1 = {1'b0, shifted} - {1'b0, divisor_1};
  assign trial_2 = {1'b0, shifted} - {1'b0, divisor_2};
  assign trial_3 = {1'b0, shifted} - {1'b0, divisor_3};

  always_comb begin
    if (!trial_3[50]) begin
      digit          = 2'd3;
      next_remainder = trial_3[47:0];
    end else if (!trial_2[50]) begin
      digit          = 2'd2;
      next_remainder = trial_2[47:0];
    end else if (!trial_1[50]) begin
      digit          = 2'd1;
      next_remainder = trial_1[47:0];
    end else begin
      digit          = 2'd0;
      next_remainder = shifted[47:0];
    end
  end

  // The low bits of digits take the signed quotient digit by digit, and
  // digits_less holds the same bits less one. A negative quotient is then
  // formed without a final 56-bit negation, which would not fit the cycle.
  // Above the quotient bits both registers hold the same dividend bits.

  // Operands and partial results are loaded by every start, so they carry
  // no reset
  always_ff @(posedge clk) begin
    if (!kill) begin
      if (start) begin
        negative    <= dividend[47];
        narrow_held <= narrow;
        divisor_1 <= 50'(divisor);
        divisor_2 <= 50'(divisor) << 1;
        divisor_3 <= 50'(divisor) + (50'(divisor) << 1);
        if (narrow) begin
          remainder   <= 48'(numerator[76:48]);
          digits      <= {numerator[47:0], 8'd0};
          digits_less <= {numerator[47:0], 8'd0};
        end else begin
          remainder   <= 48'(numerator[76:56]);
          digits      <= numerator[55:0];
          digits_less <= numerator[55:0];
        end
      end else if (busy && !finish) begin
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
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      finish <= 1'b0;
      steps  <= '0;
    end else if (kill) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      finish <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        busy  <= 1'b1;
        steps <= narrow ? 5'd23 : 5'd27;
      end else if (busy && !finish) begin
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

  // The quotient is read only with done, and digits holds until the end of
  // that cycle. A narrow quotient has 48 bits, and the 8 above them are its
  // sign.
  assign quotient = narrow_held ? 56'(signed'(digits[47:0])) : digits;

endmodule
