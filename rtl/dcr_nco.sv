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

  // sync is high eight cycles before chirp sample 0 reaches smp. Loading the
  // difference registers, the resolve stage, the phase register, the table
  // read and the quadrant restore take six, so the restart waits two more
  // cycles and each LO meets its sample at the mixers.
  localparam int SYNC_DELAY = 2;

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

  logic [SYNC_DELAY:0] sync_pipe;
  logic                restart_diff;
  logic                restart_theta;
  logic                run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pipe <= '0;
      run       <= 1'b0;
    end else begin
      sync_pipe <= {sync_pipe[SYNC_DELAY-1:0], sync};
      run       <= nco_run;
    end
  end

  // theta meets D0 after the resolve stage, so it restarts a cycle later
  assign restart_diff  = sync_pipe[SYNC_DELAY-1];
  assign restart_theta = sync_pipe[SYNC_DELAY];

  // ==========================================================================
  // Carry-save compression
  // ==========================================================================

  function automatic logic [90:0] csa_sum(input logic [90:0] a, input logic [90:0] b, input logic [90:0] c);
    return a ^ b ^ c;
  endfunction

  // The carry out of bit 90 is dropped, which is the wrap modulo 2^91
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [90:0] csa_carry(input logic [90:0] a, input logic [90:0] b, input logic [90:0] c);
    logic [90:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[89:0], 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Difference registers
  // ==========================================================================

  // Dk is held as diff_sum[k] + diff_carry[k] modulo 2^91, so the loop has
  // no carry chain. D5 only changes at a restart and is kept at its 32
  // significant bits.
  logic [90:0] diff_sum      [5];
  logic [90:0] diff_carry    [5];
  logic [90:0] start         [5];
  logic [90:0] partial_sum   [4];
  logic [90:0] partial_carry [4];
  logic [90:0] next_sum      [5];
  logic [90:0] next_carry    [5];
  logic [31:0] diff5;
  logic [90:0] diff5_wide;

  // Start values, weighted 2^-(16+15k) of a cycle. R1 shifted by 60 keeps
  // only its lower 31 bits in 91.
  assign start[0] = {shadow0, 75'd0};
  assign start[1] = {shadow1, 60'd0};
  assign start[2] = {{14{shadow2[31]}}, shadow2, 45'd0};
  assign start[3] = {{29{shadow3[31]}}, shadow3, 30'd0};
  assign start[4] = {{44{shadow4[31]}}, shadow4, 15'd0};

  assign diff5_wide = {{59{diff5[31]}}, diff5};

  // Dk + D(k+1) in a 4:2 compressor
  for (genvar k = 0; k < 4; k++) begin : g_compress
    assign partial_sum[k]   = csa_sum(diff_sum[k], diff_carry[k], diff_sum[k+1]);
    assign partial_carry[k] = csa_carry(diff_sum[k], diff_carry[k], diff_sum[k+1]);
    assign next_sum[k]      = csa_sum(partial_sum[k], partial_carry[k], diff_carry[k+1]);
    assign next_carry[k]    = csa_carry(partial_sum[k], partial_carry[k], diff_carry[k+1]);
  end

  // D4 + D5 in a 3:2
  assign next_sum[4]   = csa_sum(diff_sum[4], diff_carry[4], diff5_wide);
  assign next_carry[4] = csa_carry(diff_sum[4], diff_carry[4], diff5_wide);

  // These registers run a sample ahead of theta but see run at theta's
  // time, so a restart wins over the run clear, and the step taken after
  // run falls is dropped in the resolve stage. The shadow they load from is
  // written well before sync.
  for (genvar k = 0; k < 5; k++) begin : g_diff
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        diff_sum[k]   <= '0;
        diff_carry[k] <= '0;
      end else if (restart_diff) begin
        diff_sum[k]   <= start[k];
        diff_carry[k] <= '0;
      end else if (!run) begin
        diff_sum[k]   <= '0;
        diff_carry[k] <= '0;
      end else begin
        diff_sum[k]   <= next_sum[k];
        diff_carry[k] <= next_carry[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff5 <= '0;
    end else if (restart_diff) begin
      diff5 <= shadow5;
    end else if (!run) begin
      diff5 <= '0;
    end
  end

  // ==========================================================================
  // IF phase
  // ==========================================================================

  // theta is zero for the first sample whose LO is not zero, whether the
  // NCO starts from a clear NCO_RUN or restarts at chirp sample 0
  // (specification, section 3), and steps by IF_WORD from then on
  logic [31:0] theta;
  logic        active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta  <= '0;
      active <= 1'b0;
    end else if (!run) begin
      theta  <= '0;
      active <= 1'b0;
    end else if (restart_theta || !active) begin
      theta  <= '0;
      active <= 1'b1;
    end else begin
      theta  <= theta + if_word;
      active <= 1'b1;
    end
  end

  // ==========================================================================
  // Resolve stage
  // ==========================================================================

  // Upper 32 bits of D0 and the carry into them, kept apart
  /* verilator lint_off UNUSEDSIGNAL */
  logic [59:0] lower_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] upper_total;
  logic        lower_carry;
  logic [31:0] upper;

  assign lower_total = {1'b0, diff_sum[0][58:0]} + {1'b0, diff_carry[0][58:0]};
  assign upper_total = diff_sum[0][90:59] + diff_carry[0][90:59];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_carry <= 1'b0;
      upper       <= '0;
    end else if (!run) begin
      lower_carry <= 1'b0;
      upper       <= '0;
    end else begin
      lower_carry <= lower_total[59];
      upper       <= upper_total;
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

  assign phase_sum = theta + upper + 32'(lower_carry);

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
