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
  logic               negative;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      finish    <= 1'b0;
      steps     <= '0;
      negative  <= 1'b0;
      divisor_1 <= '0;
      divisor_2 <= '0;
      divisor_3 <= '0;
      remainder <= '0;
      digits    <= '0;
      quotient  <= '0;
    end else if (kill) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      finish <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        busy      <= 1'b1;
        steps     <= narrow ? 5'd23 : 5'd27;
        negative  <= dividend[47];
        divisor_1 <= 50'(divisor);
        divisor_2 <= 50'(divisor) << 1;
        divisor_3 <= 50'(divisor) + (50'(divisor) << 1);
        if (narrow) begin
          remainder <= 48'(numerator[76:48]);
          digits    <= {numerator[47:0], 8'd0};
        end else begin
          remainder <= 48'(numerator[76:56]);
          digits    <= numerator[55:0];
        end
      end else if (busy && !finish) begin
        remainder <= next_remainder;
        digits    <= {digits[53:0], digit};
        steps     <= steps - 5'd1;
        if (steps == 5'd0) begin
          finish <= 1'b1;
        end
      end else if (finish) begin
        finish   <= 1'b0;
        busy     <= 1'b0;
        done     <= 1'b1;
        quotient <= negative ? -$signed(digits) : $signed(digits);
      end
    end
  end

endmodule
