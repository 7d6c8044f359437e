// ----------------------------------------------------------------------------
// dcr_cordic.sv : Reference phase, unwrap and ramp deviation
// ----------------------------------------------------------------------------

module dcr_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] ref_slope,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [23:0] in_tag,
  output logic        out_valid,
  output logic [17:0] out_dev,
  output logic [23:0] out_tag
);

  // Tag layout {profile[2:0], rho[3:0], first, j[15:0]}

  function automatic logic [19:0] arctangent(input logic [3:0] n);
    case (n)
      4'd0:    return 20'h20000;
      4'd1:    return 20'h12E40;
      4'd2:    return 20'h09FB4;
      4'd3:    return 20'h05111;
      4'd4:    return 20'h028B1;
      4'd5:    return 20'h0145D;
      4'd6:    return 20'h00A2F;
      4'd7:    return 20'h00518;
      4'd8:    return 20'h0028C;
      4'd9:    return 20'h00146;
      4'd10:   return 20'h000A3;
      4'd11:   return 20'h00051;
      4'd12:   return 20'h00029;
      4'd13:   return 20'h00014;
      4'd14:   return 20'h0000A;
      default: return 20'h00005;
    endcase
  endfunction

  // ==========================================================================
  // Vectoring iterations, one per cycle
  // ==========================================================================

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic        [19:0] z;
  logic        [3:0]  step;
  logic               rotating;
  logic               finish;
  logic        [23:0] tag;
  logic               left_half;
  logic               start_down;
  logic               negate_i_x;
  logic               negate_q_x;
  logic               negate_i_y;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic        [19:0] start_z;

  // x + or - y with each operand negated on request, as one carry chain
  function automatic logic signed [19:0] signed_sum(input logic signed [15:0] a, input logic negate_a,
                                                   input logic signed [15:0] b, input logic negate_b);
    return (20'(a) ^ {20{negate_a}}) + (20'(b) ^ {20{negate_b}}) + {18'd0, negate_a} + {18'd0, negate_b};
  endfunction

  // The half-plane fold and step 0 are merged, so that the load cycle holds
  // one carry chain: after the fold, x = |I| and y = +-Q, and step 0 gives
  // x = |I| + |Q| and y = y -+ |I|.
  assign left_half  = in_i[15];
  assign start_down = left_half ? (!in_q[15] && in_q != 16'd0) : in_q[15];
  assign negate_i_x = left_half;
  assign negate_q_x = in_q[15];
  assign negate_i_y = (start_down == left_half);
  assign start_x    = signed_sum(in_i, negate_i_x, in_q, negate_q_x);
  assign start_y    = signed_sum(in_q, left_half, in_i, negate_i_y);
  assign start_z    = (left_half ? 20'h80000 : 20'h00000) + (start_down ? -arctangent(4'd0) : arctangent(4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x        <= '0;
      y        <= '0;
      z        <= '0;
      step     <= '0;
      rotating <= 1'b0;
      finish   <= 1'b0;
      tag      <= '0;
    end else begin
      finish <= 1'b0;
      if (in_valid) begin
        x <= start_x;
        y <= start_y;
        z <= start_z;
        step     <= 4'd1;
        rotating <= 1'b1;
        tag      <= in_tag;
      end else if (rotating) begin
        if (y[19]) begin
          x <= x - (y >>> step);
          y <= y + (x >>> step);
          z <= z - arctangent(step);
        end else begin
          x <= x + (y >>> step);
          y <= y - (x >>> step);
          z <= z + arctangent(step);
        end
        step <= step + 4'd1;
        if (step == 4'd15) begin
          rotating <= 1'b0;
          finish   <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Ideal ramp j x REF_SLOPE, one bit of j per cycle from the top
  // ==========================================================================

  logic signed [39:0] ramp;
  logic signed [23:0] slope;
  logic        [14:0] ramp_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp      <= '0;
      slope     <= '0;
      ramp_bits <= '0;
    end else if (in_valid) begin
      ramp      <= in_tag[15] ? 40'(signed'(ref_slope)) : 40'sd0;
      slope     <= ref_slope;
      ramp_bits <= in_tag[14:0];
    end else if (rotating) begin
      ramp      <= (ramp <<< 1) + (ramp_bits[14] ? 40'(slope) : 40'sd0);
      ramp_bits <= ramp_bits << 1;
    end
  end

  // ==========================================================================
  // Phase, unwrap and deviation
  // ==========================================================================

  logic        [15:0] rounded;
  logic signed [15:0] phase;
  logic signed [15:0] phase_last;
  logic signed [31:0] ideal;
  logic               phase_valid;
  logic signed [31:0] unwrapped;
  logic               unwrap_valid;
  logic signed [15:0] phase_step;
  logic signed [32:0] difference;

  assign rounded    = z[19:4] + {15'd0, z[3]};
  assign phase_step = phase - phase_last;
  assign difference = 33'(unwrapped) - 33'(ideal);

  // Blocks come 16 cycles apart, so the tag and ramp taken at the end of
  // the iterations hold until the deviation leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      phase_last   <= '0;
      ideal        <= '0;
      out_tag      <= '0;
      phase_valid  <= 1'b0;
      unwrapped    <= '0;
      unwrap_valid <= 1'b0;
      out_valid    <= 1'b0;
      out_dev      <= '0;
    end else begin
      phase_valid <= finish;
      if (finish) begin
        phase   <= rounded;
        ideal   <= ramp[39:8];
        out_tag <= tag;
      end

      // Unwrap restarts at the first block of each chirp
      unwrap_valid <= phase_valid;
      if (phase_valid) begin
        phase_last <= phase;
        if (out_tag[16] || out_tag[15:0] == 16'd0) begin
          unwrapped <= 32'(phase);
        end else begin
          unwrapped <= unwrapped + 32'(phase_step);
        end
      end

      out_valid <= unwrap_valid;
      if (unwrap_valid) begin
        if (difference > 33'sd131071) begin
          out_dev <= 18'h1FFFF;
        end else if (difference < -33'sd131072) begin
          out_dev <= 18'h20000;
        end else begin
          out_dev <= difference[17:0];
        end
      end
    end
  end

endmodule
