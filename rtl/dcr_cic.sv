// ----------------------------------------------------------------------------
// dcr_cic.sv : Third-order CIC decimator by 16
// ----------------------------------------------------------------------------

module dcr_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        sync,
  input  logic [2:0]  sync_profile,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  // {profile[2:0], rho[3:0], first, j[15:0]}
  output logic [23:0] out_tag
);

  // The last sample of a block is in smp at frame phase 15. Its mixer
  // output arrives here two cycles later and reaches the third integrator
  // three cycles after that, so the combs start at phase 4.
  localparam logic [3:0] COMB_PHASE = 4'd4;

  // Adders are carry-select over 7-bit blocks. The first ABC pass of
  // synthesis turns prefix adders into ripple carries, and only blocks this
  // short stay fast after it.
  function automatic logic [27:0] select_sum(input logic [27:0] a, input logic [27:0] b, input logic carry_in);
    logic [27:0] result;
    logic        carry;
    logic [7:0]  plain;
    logic [7:0]  plus_one;
    carry = carry_in;
    for (int k = 0; k < 28; k += 7) begin
      plain          = {1'b0, a[k +: 7]} + {1'b0, b[k +: 7]};
      plus_one       = {1'b0, a[k +: 7]} + {1'b0, b[k +: 7]} + 8'd1;
      result[k +: 7] = carry ? plus_one[6:0] : plain[6:0];
      carry          = carry ? plus_one[7] : plain[7];
    end
    return result;
  endfunction

  // ==========================================================================
  // Frame
  // ==========================================================================

  // Frame phase of the stream sample now in smp. Stream sample 0 is in smp
  // one cycle after the first clocked edge, hence the reset value. The cycle
  // before that edge ends no block.
  logic [3:0] frame_phase;
  logic       clocked;
  logic       block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= 4'd15;
      clocked     <= 1'b0;
    end else begin
      frame_phase <= frame_phase + 4'd1;
      clocked     <= 1'b1;
    end
  end

  assign block_end = clocked && (frame_phase == 4'd15);

  // ==========================================================================
  // Chirp tag
  // ==========================================================================

  // sync marks chirp sample 0 in smp. Block j = 0 is the block holding it,
  // so a sync is held until the end of its block.
  logic        pending;
  logic [2:0]  pending_profile;
  logic [3:0]  pending_rho;
  logic        new_chirp;
  logic [2:0]  new_profile;
  logic [3:0]  new_rho;
  logic        started;
  logic [2:0]  chirp_profile;
  logic [3:0]  chirp_rho;
  logic [15:0] block_index;

  assign new_chirp   = sync || pending;
  assign new_profile = sync ? sync_profile : pending_profile;
  assign new_rho     = sync ? ~frame_phase : pending_rho;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      pending_profile <= '0;
      pending_rho     <= '0;
    end else if (block_end) begin
      pending         <= 1'b0;
    end else if (sync) begin
      pending         <= 1'b1;
      pending_profile <= sync_profile;
      pending_rho     <= ~frame_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      chirp_profile <= '0;
      chirp_rho     <= '0;
      block_index   <= '0;
    end else if (block_end) begin
      started <= 1'b1;
      if (new_chirp) begin
        chirp_profile <= new_profile;
        chirp_rho     <= new_rho;
        block_index   <= '0;
      end else if (started && block_index != 16'hFFFF) begin
        block_index   <= block_index + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Integrators
  // ==========================================================================

  // Modulo 2^28, one stage per cycle
  logic [27:0] level1 [2];
  logic [27:0] level2 [2];
  logic [27:0] level3 [2];
  logic [27:0] sample [2];

  assign sample[0] = 28'($signed(in_i));
  assign sample[1] = 28'($signed(in_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        level1[k] <= '0;
        level2[k] <= '0;
        level3[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        level1[k] <= select_sum(level1[k], sample[k], 1'b0);
        level2[k] <= select_sum(level2[k], level1[k], 1'b0);
        level3[k] <= select_sum(level3[k], level2[k], 1'b0);
      end
    end
  end

  // ==========================================================================
  // Combs
  // ==========================================================================

  // One subtractor serves the six comb stages in phases 4 to 9. The comb
  // states form a ring whose head is always the stage being computed, so
  // the ring shifts instead of needing a select. The steps are decoded a
  // cycle ahead, so that the operand select comes from registers.
  localparam int STAGES = 6;

  logic [27:0] comb_state [STAGES];
  logic [27:0] held_q;
  logic [27:0] comb_work;
  logic [27:0] comb_operand;
  logic [27:0] comb_difference;
  logic [15:0] result_i;
  logic [3:0]  next_step;
  logic        comb_active;
  logic        comb_first;
  logic        comb_quadrature;
  logic        comb_in_phase;
  logic        comb_last;

  assign next_step       = frame_phase + 4'd1 - COMB_PHASE;
  assign comb_difference = select_sum(comb_operand, ~comb_state[0], 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_active     <= 1'b0;
      comb_first      <= 1'b0;
      comb_quadrature <= 1'b0;
      comb_in_phase   <= 1'b0;
      comb_last       <= 1'b0;
    end else begin
      comb_active     <= next_step < 4'(STAGES);
      comb_first      <= next_step == 4'd0;
      comb_quadrature <= next_step == 4'd3;
      comb_in_phase   <= next_step == 4'd2;
      comb_last       <= next_step == 4'(STAGES - 1);
    end
  end

  always_comb begin
    if (comb_first) begin
      comb_operand = level3[0];
    end else if (comb_quadrature) begin
      comb_operand = held_q;
    end else begin
      comb_operand = comb_work;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        comb_state[k] <= '0;
      end
      comb_work <= '0;
    end else if (comb_active) begin
      for (int k = 0; k < STAGES - 1; k++) begin
        comb_state[k] <= comb_state[k+1];
      end
      comb_state[STAGES-1] <= comb_operand;
      comb_work            <= comb_difference;
    end
  end

  // The Q level of the block end is kept until its turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q   <= '0;
      result_i <= '0;
    end else begin
      if (comb_first) begin
        held_q <= level3[1];
      end
      if (comb_in_phase) begin
        result_i <= comb_difference[27:12];
      end
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  // The gain of 4,096 is removed by taking the upper 16 bits. Outputs and
  // tag hold for the whole frame, which the FIR relies on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
      out_tag   <= '0;
    end else if (comb_last) begin
      out_valid <= started;
      out_i     <= result_i;
      out_q     <= comb_difference[27:12];
      out_tag   <= {chirp_profile, chirp_rho, block_index == 16'd0, block_index};
    end else begin
      out_valid <= 1'b0;
    end
  end

endmodule
