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

  // z starts with the rounding term of theta16 added, so that the phase is
  // its upper 16 bits
  localparam logic [19:0] ROUNDING = 20'd8;

  // Adders are carry-select over 6-bit blocks. The first ABC pass of
  // synthesis turns prefix adders into ripple carries, and only blocks this
  // short stay fast after it.
  function automatic logic [35:0] select_sum(input logic [35:0] a, input logic [35:0] b, input logic carry_in);
    logic [35:0] result;
    logic        carry;
    logic [6:0]  plain;
    logic [6:0]  plus_one;
    carry = carry_in;
    for (int k = 0; k < 36; k += 6) begin
      plain          = {1'b0, a[k +: 6]} + {1'b0, b[k +: 6]};
      plus_one       = {1'b0, a[k +: 6]} + {1'b0, b[k +: 6]} + 7'd1;
      result[k +: 6] = carry ? plus_one[5:0] : plain[5:0];
      carry          = carry ? plus_one[6] : plain[6];
    end
    return result;
  endfunction

  // Three terms to a sum and a carry word
  function automatic logic [71:0] carry_save(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // a plus b, or a minus b
  function automatic logic [19:0] add_or_subtract(input logic [19:0] a, input logic [19:0] b, input logic subtract);
    return 20'(select_sum(36'(a), 36'(b ^ {20{subtract}}), subtract));
  endfunction

  // a + or - b with each operand negated on request, as one carry chain
  function automatic logic [19:0] signed_sum(input logic [15:0] a, input logic negate_a,
                                            input logic [15:0] b, input logic negate_b);
    logic [35:0] sum;
    logic [35:0] carry;
    {carry, sum} = carry_save(36'($signed(a)) ^ {36{negate_a}}, 36'($signed(b)) ^ {36{negate_b}},
                              {34'd0, negate_a && negate_b, negate_a != negate_b});
    return 20'(select_sum(sum, carry, 1'b0));
  endfunction

  // Arithmetic right shift by the one-hot amount, n = 1 to 15. Each bit is
  // one AND-OR reduction, which maps to a balanced tree where a chain of
  // ORs would not.
  function automatic logic [19:0] shift_right(input logic [19:0] value, input logic [15:1] amount);
    logic [19:0] shifted;
    logic [15:1] column;
    for (int i = 0; i < 20; i++) begin
      for (int n = 1; n < 16; n++) begin
        column[n] = value[(i + n > 19) ? 19 : i + n];
      end
      shifted[i] = |(amount & column);
    end
    return shifted;
  endfunction

  // Step ring: bit 0 is idle, bit n is iteration n = 1 to 15. A block
  // starts from idle only, since blocks come 16 cycles apart.
  function automatic logic [15:0] advance(input logic [15:0] ring, input logic start);
    return {ring[14:1], ring[0] && start, (ring[0] && !start) || ring[15]};
  endfunction

  // Angle of the iteration that a ring holds
  function automatic logic [19:0] ring_angle(input logic [15:1] steps);
    logic [19:0] angle;
    logic [19:0] entry;
    logic [15:1] column [20];
    for (int n = 1; n < 16; n++) begin
      entry = arctangent(4'(n));
      for (int b = 0; b < 20; b++) begin
        column[b][n] = entry[b];
      end
    end
    for (int b = 0; b < 20; b++) begin
      angle[b] = |(steps & column[b]);
    end
    return angle;
  endfunction

  // ==========================================================================
  // Vectoring iterations, one per cycle
  // ==========================================================================

  // x, y, z and the ramp each step with their own ring and load their start
  // values in every idle cycle, so in_valid drives no wide select. Synthesis
  // merges registers with the same next-state function, so one shared ring
  // would drive every select of the unit.
  logic        [19:0] x;
  logic        [19:0] y;
  logic        [19:0] z;
  logic        [15:0] x_ring;
  logic        [15:0] y_ring;
  logic        [15:0] z_ring;
  logic        [15:0] z_ring_next;
  logic        [19:0] angle;
  logic        [23:0] tag;
  logic               left_half;
  logic               start_down;
  logic        [19:0] start_x;
  logic        [19:0] start_y;
  logic        [19:0] start_y_up;
  logic        [19:0] start_y_down;
  logic        [19:0] start_z;

  // The half-plane fold and step 0 are merged, so that the load cycle holds
  // one carry chain: after the fold, x = |I| and y = +-Q, and step 0 gives
  // x = |I| + |Q| and y = y -+ |I|. Both signs of y are summed, so that the
  // zero test of Q only selects.
  assign left_half    = in_i[15];
  assign start_down   = left_half ? (!in_q[15] && in_q != 16'd0) : in_q[15];
  assign start_x      = signed_sum(in_i, left_half, in_q, in_q[15]);
  assign start_y_up   = signed_sum(in_q, left_half, in_i, !left_half);
  assign start_y_down = signed_sum(in_q, left_half, in_i, left_half);
  assign start_y      = start_down ? start_y_down : start_y_up;
  assign start_z      = (left_half ? 20'h80000 : 20'h00000) + (start_down ? -arctangent(4'd0) : arctangent(4'd0)) + ROUNDING;
  assign z_ring_next  = advance(z_ring, in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_ring <= 16'd1;
      y_ring <= 16'd1;
      z_ring <= 16'd1;
      x      <= '0;
      y      <= '0;
      z      <= '0;
      angle  <= '0;
      tag    <= '0;
    end else begin
      x_ring <= advance(x_ring, in_valid);
      y_ring <= advance(y_ring, in_valid);
      z_ring <= z_ring_next;
      angle  <= ring_angle(z_ring_next[15:1]);

      if (x_ring[0]) begin
        x <= start_x;
      end else begin
        x <= add_or_subtract(x, shift_right(y, x_ring[15:1]), y[19]);
      end

      if (y_ring[0]) begin
        y   <= start_y;
        tag <= in_tag;
      end else begin
        y <= add_or_subtract(y, shift_right(x, y_ring[15:1]), !y[19]);
      end

      if (z_ring[0]) begin
        z <= start_z;
      end else begin
        z <= add_or_subtract(z, angle, y[19]);
      end
    end
  end

  // Blocks arrive only while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      block_spacing: assert (!in_valid || x_ring[0]);
    end
  end

  // ==========================================================================
  // Ideal ramp j x REF_SLOPE, one bit of j per cycle from the bottom
  // ==========================================================================

  // Shifting the partial product right keeps the adder at the width of the
  // slope. The bits below it pass through ramp_low, which keeps the last
  // eight, the ones that the ideal phase uses.
  logic [15:0] ramp_ring;
  logic [24:0] ramp_high;
  logic [7:0]  ramp_low;
  logic [23:0] slope;
  logic [15:1] ramp_bits;
  logic [24:0] ramp_sum;

  assign ramp_sum = 25'(select_sum(36'($signed(ramp_high)), ramp_bits[1] ? 36'($signed(slope)) : 36'd0, 1'b0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_ring <= 16'd1;
      ramp_high <= '0;
      ramp_low  <= '0;
      slope     <= '0;
      ramp_bits <= '0;
    end else begin
      ramp_ring <= advance(ramp_ring, in_valid);
      if (ramp_ring[0]) begin
        ramp_high <= in_tag[0] ? {ref_slope[23], ref_slope[23], ref_slope[23:1]} : 25'd0;
        ramp_low  <= {in_tag[0] && ref_slope[0], 7'd0};
        slope     <= ref_slope;
        ramp_bits <= in_tag[15:1];
      end else begin
        ramp_high <= {ramp_sum[24], ramp_sum[24:1]};
        ramp_low  <= {ramp_sum[0], ramp_low[7:1]};
        ramp_bits <= ramp_bits >> 1;
      end
    end
  end

  // ==========================================================================
  // Phase, unwrap and deviation
  // ==========================================================================

  logic        phase_finish;
  logic        ramp_finish;
  logic        tag_finish;
  logic        first_block;
  logic [15:0] phase;
  logic [15:0] phase_step;
  logic [31:0] ideal;
  logic        phase_valid;
  logic [31:0] unwrapped;
  logic        unwrap_valid;
  logic [15:0] step_sum;
  logic [31:0] unwrap_base;
  logic [31:0] unwrap_step;
  logic [31:0] unwrap_sum;
  logic [35:0] deviation_partial;
  logic [35:0] deviation_carry;
  logic [32:0] deviation_sum;
  logic        wrapped;
  logic [32:0] difference;
  logic        above;
  logic        below;

  assign step_sum = 16'(select_sum(36'(z[19:4]), 36'(~phase), 1'b1));

  // Unwrap restarts at the first block of each chirp. The deviation is
  // summed beside the unwrapped phase from the same two terms, without the
  // wrap to 32 bits. Where the unwrapped sum wraps, the two differ by 2^32,
  // which modulo 2^33 only inverts bit 32.
  assign unwrap_base = first_block ? 32'd0 : unwrapped;
  assign unwrap_step = first_block ? 32'($signed(phase)) : 32'($signed(phase_step));
  assign unwrap_sum  = 32'(select_sum(36'(unwrap_base), 36'(unwrap_step), 1'b0));
  assign wrapped     = (unwrap_base[31] == unwrap_step[31]) && (unwrap_sum[31] != unwrap_base[31]);

  assign {deviation_carry, deviation_partial} = carry_save(36'($signed(unwrap_base)), 36'($signed(unwrap_step)),
                                                           ~36'($signed(ideal)));
  assign deviation_sum = 33'(select_sum(deviation_partial, deviation_carry, 1'b1));

  // Saturation to 18 bits, tested on the bits above the range
  assign above = !difference[32] && (difference[31:17] != '0);
  assign below = difference[32] && (difference[31:17] != '1);

  // Blocks come 16 cycles apart, so the tag and ramp taken at the end of
  // the iterations hold until the deviation leaves. The phase step is taken
  // against the previous block's phase as the new phase is stored. Each
  // group of registers has its own copy of the end of the iterations.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_finish <= 1'b0;
      ramp_finish  <= 1'b0;
      tag_finish   <= 1'b0;
      first_block  <= 1'b0;
      phase        <= '0;
      phase_step   <= '0;
      ideal        <= '0;
      out_tag      <= '0;
      phase_valid  <= 1'b0;
      unwrapped    <= '0;
      difference   <= '0;
      unwrap_valid <= 1'b0;
      out_valid    <= 1'b0;
      out_dev      <= '0;
    end else begin
      phase_finish <= z_ring[15];
      ramp_finish  <= ramp_ring[15];
      tag_finish   <= y_ring[15];

      phase_valid <= phase_finish;
      if (phase_finish) begin
        phase      <= z[19:4];
        phase_step <= step_sum;
      end
      if (ramp_finish) begin
        ideal <= {ramp_high[23:0], ramp_low};
      end
      if (tag_finish) begin
        out_tag     <= tag;
        first_block <= tag[16] || tag[15:0] == 16'd0;
      end

      unwrap_valid <= phase_valid;
      if (phase_valid) begin
        unwrapped  <= unwrap_sum;
        difference <= {deviation_sum[32] ^ wrapped, deviation_sum[31:0]};
      end

      out_valid <= unwrap_valid;
      if (unwrap_valid) begin
        if (above) begin
          out_dev <= 18'h1FFFF;
        end else if (below) begin
          out_dev <= 18'h20000;
        end else begin
          out_dev <= difference[17:0];
        end
      end
    end
  end

endmodule
