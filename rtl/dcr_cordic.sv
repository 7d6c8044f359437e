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

  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic        [19:0] start_z;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic        [19:0] z;
  logic        [3:0]  step;
  logic               rotating;
  logic               finish;
  logic        [23:0] tag;

  // Half-plane fold, merged with step 0 in the load cycle
  always_comb begin
    if (in_i[15]) begin
      start_x = -20'(signed'(in_i));
      start_y = -20'(signed'(in_q));
      start_z = 20'h80000;
    end else begin
      start_x = 20'(signed'(in_i));
      start_y = 20'(signed'(in_q));
      start_z = 20'h00000;
    end
  end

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
        if (start_y[19]) begin
          x <= start_x - start_y;
          y <= start_y + start_x;
          z <= start_z - arctangent(4'd0);
        end else begin
          x <= start_x + start_y;
          y <= start_y - start_x;
          z <= start_z + arctangent(4'd0);
        end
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
  // Ideal ramp j x REF_SLOPE, one bit of j per cycle
  // ==========================================================================

  logic signed [39:0] ramp;
  logic signed [39:0] ramp_step;
  logic        [14:0] ramp_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp      <= '0;
      ramp_step <= '0;
      ramp_bits <= '0;
    end else if (in_valid) begin
      ramp      <= in_tag[0] ? 40'(signed'(ref_slope)) : 40'sd0;
      ramp_step <= 40'(signed'(ref_slope)) <<< 1;
      ramp_bits <= in_tag[15:1];
    end else if (rotating) begin
      if (ramp_bits[0]) begin
        ramp <= ramp + ramp_step;
      end
      ramp_step <= ramp_step <<< 1;
      ramp_bits <= ramp_bits >> 1;
    end
  end

  // ==========================================================================
  // Phase, unwrap and deviation
  // ==========================================================================

  logic        [19:0] rounded;
  logic signed [15:0] phase;
  logic signed [15:0] phase_last;
  logic signed [31:0] ideal;
  logic        [23:0] phase_tag;
  logic               phase_valid;
  logic signed [31:0] unwrapped;
  logic signed [31:0] ideal_1;
  logic        [23:0] unwrap_tag;
  logic               unwrap_valid;
  logic signed [15:0] phase_step;
  logic signed [32:0] difference;

  assign rounded    = z + 20'd8;
  assign phase_step = phase - phase_last;
  assign difference = 33'(unwrapped) - 33'(ideal_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      phase_last   <= '0;
      ideal        <= '0;
      phase_tag    <= '0;
      phase_valid  <= 1'b0;
      unwrapped    <= '0;
      ideal_1      <= '0;
      unwrap_tag   <= '0;
      unwrap_valid <= 1'b0;
      out_valid    <= 1'b0;
      out_dev      <= '0;
      out_tag      <= '0;
    end else begin
      phase_valid <= finish;
      if (finish) begin
        phase     <= rounded[19:4];
        ideal     <= ramp[39:8];
        phase_tag <= tag;
      end

      // Unwrap restarts at the first block of each chirp
      unwrap_valid <= phase_valid;
      if (phase_valid) begin
        phase_last <= phase;
        ideal_1    <= ideal;
        unwrap_tag <= phase_tag;
        if (phase_tag[16] || phase_tag[15:0] == 16'd0) begin
          unwrapped <= 32'(phase);
        end else begin
          unwrapped <= unwrapped + 32'(phase_step);
        end
      end

      out_valid <= unwrap_valid;
      if (unwrap_valid) begin
        out_tag <= unwrap_tag;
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
