// ----------------------------------------------------------------------------
// dcr_nco.sv : IF phase and residual polynomial
// ----------------------------------------------------------------------------

module dcr_nco (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         nco_run,
  input  logic [31:0]  if_word,
  input  logic         coef_load,
  // R0 uses 16 bits and R1 31
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] coef_words,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         sync,
  output logic         tab_zero,
  output logic [1:0]   tab_quad,
  output logic [8:0]   tab_addr
);

  // sync is high eight cycles before chirp sample 0 reaches smp. Loading
  // the accumulators, the phase register, the table read and the quadrant
  // restore take five, so the restart waits three more cycles and each LO
  // meets its sample at the mixers.
  localparam int SYNC_DELAY = 3;

  // ==========================================================================
  // Coefficient shadow
  // ==========================================================================

  logic [15:0] shadow0;
  logic [30:0] shadow1;
  logic [31:0] shadow2;
  logic [31:0] shadow3;
  logic [31:0] shadow4;
  logic [31:0] shadow5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow0 <= '0;
      shadow1 <= '0;
      shadow2 <= '0;
      shadow3 <= '0;
      shadow4 <= '0;
      shadow5 <= '0;
    end else if (coef_load) begin
      shadow0 <= coef_words[15:0];
      shadow1 <= coef_words[62:32];
      shadow2 <= coef_words[95:64];
      shadow3 <= coef_words[127:96];
      shadow4 <= coef_words[159:128];
      shadow5 <= coef_words[191:160];
    end
  end

  // ==========================================================================
  // Restart and run
  // ==========================================================================

  logic [SYNC_DELAY-1:0] sync_pipe;
  logic                  restart;
  logic                  run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pipe <= '0;
      run       <= 1'b0;
    end else begin
      sync_pipe <= {sync_pipe[SYNC_DELAY-2:0], sync};
      run       <= nco_run;
    end
  end

  assign restart = sync_pipe[SYNC_DELAY-1];

  // Start values, weighted 2^-(16+15k) of a cycle. R1 shifted by 60 keeps
  // only its lower 31 bits in 91.
  logic [90:0] start0;
  logic [90:0] start1;
  logic [90:0] start2;
  logic [90:0] start3;
  logic [90:0] start4;

  assign start0 = {shadow0, 75'd0};
  assign start1 = {shadow1, 60'd0};
  assign start2 = {{14{shadow2[31]}}, shadow2, 45'd0};
  assign start3 = {{29{shadow3[31]}}, shadow3, 30'd0};
  assign start4 = {{44{shadow4[31]}}, shadow4, 15'd0};

  // ==========================================================================
  // Prefix adder
  // ==========================================================================

  // Brent-Kung carries: 13 prefix levels for 91 bits, with low fan-out.
  // Written out because a plain synthesis run turns '+' into a ripple
  // carry, which cannot close the accumulator loops in one cycle.
  function automatic logic [90:0] fast_add(input logic [90:0] a, input logic [90:0] b);
    logic [90:0] carry_generate;
    logic [90:0] carry_propagate;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    for (int level = 0; level < 7; level++) begin
      for (int i = (2 << level) - 1; i < 91; i += (2 << level)) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
      end
    end
    for (int level = 5; level >= 0; level--) begin
      for (int i = (3 << level) - 1; i < 91; i += (2 << level)) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
      end
    end
    return a ^ b ^ {carry_generate[89:0], 1'b0};
  endfunction

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Each register closes on one adder. D5 only changes at a restart, so it
  // is kept at its 32 significant bits.
  logic [31:0] theta;
  logic [90:0] diff0;
  logic [90:0] diff1;
  logic [90:0] diff2;
  logic [90:0] diff3;
  logic [90:0] diff4;
  logic [31:0] diff5;
  logic [90:0] diff5_wide;
  logic        active;

  assign diff5_wide = {{59{diff5[31]}}, diff5};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta  <= '0;
      diff0  <= '0;
      diff1  <= '0;
      diff2  <= '0;
      diff3  <= '0;
      diff4  <= '0;
      diff5  <= '0;
      active <= 1'b0;
    end else if (!run) begin
      theta  <= '0;
      diff0  <= '0;
      diff1  <= '0;
      diff2  <= '0;
      diff3  <= '0;
      diff4  <= '0;
      diff5  <= '0;
      active <= 1'b0;
    end else if (restart) begin
      theta  <= '0;
      diff0  <= start0;
      diff1  <= start1;
      diff2  <= start2;
      diff3  <= start3;
      diff4  <= start4;
      diff5  <= shadow5;
      active <= 1'b1;
    end else begin
      theta  <= 32'(fast_add(91'(theta), 91'(if_word)));
      diff0  <= fast_add(diff0, diff1);
      diff1  <= fast_add(diff1, diff2);
      diff2  <= fast_add(diff2, diff3);
      diff3  <= fast_add(diff3, diff4);
      diff4  <= fast_add(diff4, diff5_wide);
      active <= 1'b1;
    end
  end

  // ==========================================================================
  // Phase register
  // ==========================================================================

  // Only the upper 11 bits of phi address the table
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] phase_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] phase;
  logic        phase_zero;

  assign phase_sum = 32'(fast_add(91'(theta), 91'(diff0[90:59])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      phase_zero <= 1'b1;
    end else begin
      phase      <= phase_sum[31:21];
      phase_zero <= !active;
    end
  end

  // Table address straight from the phase register
  assign tab_zero = phase_zero;
  assign tab_quad = phase[10:9];
  assign tab_addr = phase[8:0];

endmodule
