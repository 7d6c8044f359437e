// ----------------------------------------------------------------------------
// dcr_fir.sv : Folded compensation FIR over ten streams
// ----------------------------------------------------------------------------

module dcr_fir #(
  parameter int FIR_TAPS = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Taps above the centre are not used for shorter filters
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] fir_coef,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_valid,
  input  logic [79:0]  in_i,
  input  logic [79:0]  in_q,
  input  logic [23:0]  in_tag_rx,
  input  logic [23:0]  in_tag_ref,
  output logic         out_valid,
  output logic [79:0]  out_i,
  output logic [79:0]  out_q,
  output logic [23:0]  out_tag_rx,
  output logic [23:0]  out_tag_ref
);

  // Products are numbered k = HALF * stream + tap and handed out in order,
  // SLOTS to each multiplier. Since SLOTS >= HALF, a stream meets at most
  // two multipliers and never two in one slot.
  localparam int STREAMS     = 10;
  localparam int HALF        = (FIR_TAPS + 1) / 2;
  localparam int PRODUCTS    = STREAMS * HALF;
  localparam int MULTIPLIERS = (PRODUCTS + 15) / 16;
  localparam int SLOTS       = (PRODUCTS + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int LINE        = FIR_TAPS - 1;
  localparam int ACC_WIDTH   = 36;

  localparam logic [ACC_WIDTH-1:0] ROUNDING = ACC_WIDTH'(1 << 14);

  // Sign extension of the eight Booth rows, folded into one constant
  function automatic logic [32:0] extension_constant();
    logic [32:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total - (33'(1) << (2 * i + 17));
    end
    return total;
  endfunction

  localparam logic [32:0] EXTENSION = extension_constant();

  function automatic logic [65:0] carry_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction


  // ==========================================================================
  // Frame slots
  // ==========================================================================

  // Slot 0 is the cycle of in_valid. The CIC holds its outputs for the
  // whole frame, so tap 0 is read from the input and a block enters the
  // delay line only in slot 15, as the next one arrives.
  logic [3:0] slot_count;
  logic [3:0] slot;
  logic       running;
  logic       dispatch;
  logic       shift_enable;

  assign slot = in_valid ? 4'd0 : slot_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      running    <= 1'b0;
    end else begin
      slot_count <= slot + 4'd1;
      if (in_valid) begin
        running <= 1'b1;
      end
    end
  end

  assign dispatch     = (in_valid || running) && (5'(slot) < 5'(SLOTS));
  assign shift_enable = running && (slot == 4'd15);

  // ==========================================================================
  // Delay lines
  // ==========================================================================

  logic        line_clk;
  logic [15:0] line       [STREAMS][LINE];
  logic [15:0] stream_in  [STREAMS];
  logic [15:0] samples    [STREAMS][FIR_TAPS];
  logic [23:0] held_tag_rx;
  logic [23:0] held_tag_ref;

  dcr_clock_gate u_line_cg (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  // Streams 0 to 4 are I of channels 0 to 4, streams 5 to 9 their Q
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      stream_in[c]     = in_i[16*c +: 16];
      stream_in[c + 5] = in_q[16*c +: 16];
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int t = 0; t < LINE; t++) begin
          line[s][t] <= '0;
        end
      end
      held_tag_rx  <= '0;
      held_tag_ref <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        line[s][0] <= stream_in[s];
        for (int t = 1; t < LINE; t++) begin
          line[s][t] <= line[s][t-1];
        end
      end
      held_tag_rx  <= in_tag_rx;
      held_tag_ref <= in_tag_ref;
    end
  end

  // samples[s][t] is o(b - t) during the frame of block b
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      samples[s][0] = stream_in[s];
      for (int t = 1; t < FIR_TAPS; t++) begin
        samples[s][t] = line[s][t-1];
      end
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic [32:0] product [MULTIPLIERS];
  logic [3:0]  slot1;
  logic [3:0]  slot2;
  logic [3:0]  slot3;
  logic        valid1;
  logic        valid2;
  logic        valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1  <= '0;
      slot2  <= '0;
      slot3  <= '0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      slot1  <= slot;
      slot2  <= slot1;
      slot3  <= slot2;
      valid1 <= dispatch;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  for (genvar g = 0; g < MULTIPLIERS; g++) begin : g_mult

    // Operand schedule
    logic [15:0] choice_near [16];
    logic [15:0] choice_far  [16];
    logic [15:0] choice_tap  [16];

    for (genvar n = 0; n < 16; n++) begin : g_slot
      localparam int K = g * SLOTS + n;
      localparam int S = K / HALF;
      localparam int M = K % HALF;
      if (n < SLOTS && K < PRODUCTS) begin : g_used
        assign choice_near[n] = samples[S][M];
        assign choice_tap[n]  = fir_coef[16*M +: 16];
        if (M == HALF - 1) begin : g_centre
          assign choice_far[n] = '0;
        end else begin : g_pair
          assign choice_far[n] = samples[S][FIR_TAPS-1-M];
        end
      end else begin : g_idle
        assign choice_near[n] = '0;
        assign choice_far[n]  = '0;
        assign choice_tap[n]  = '0;
      end
    end

    // Select and fold
    logic [16:0] folded;
    logic [15:0] tap;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        folded <= '0;
        tap    <= '0;
      end else if (dispatch) begin
        folded <= {choice_near[slot][15], choice_near[slot]} + {choice_far[slot][15], choice_far[slot]};
        tap    <= choice_tap[slot];
      end
    end

    // Booth digits of the tap
    logic [7:0]  digit_one;
    logic [7:0]  digit_two;
    logic [7:0]  digit_negative;
    logic [16:0] tap_extended;

    assign tap_extended = {tap, 1'b0};

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        digit_one[i]      = tap_extended[2*i+1] ^ tap_extended[2*i];
        digit_two[i]      = (tap_extended[2*i+2] & ~tap_extended[2*i+1] & ~tap_extended[2*i])
                          | (~tap_extended[2*i+2] & tap_extended[2*i+1] & tap_extended[2*i]);
        digit_negative[i] = tap_extended[2*i+2];
      end
    end

    // Eight rows and the correction row to a sum and a carry word
    logic [32:0] rows   [9];
    logic [32:0] level1 [6];
    logic [32:0] level2 [4];
    logic [32:0] level3 [2];
    logic [32:0] product_sum;
    logic [32:0] product_carry;
    logic [17:0] selected [8];

    always_comb begin
      rows[8] = EXTENSION;
      for (int i = 0; i < 8; i++) begin
        selected[i] = ({18{digit_one[i]}} & {folded[16], folded}) | ({18{digit_two[i]}} & {folded, 1'b0});
        selected[i] = selected[i] ^ {18{digit_negative[i]}};
        rows[i]     = 33'({~selected[i][17], selected[i][16:0]}) << (2 * i);
        rows[8][2*i] = digit_negative[i];
      end
      {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
      {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
      {level1[5], level1[4]} = carry_save(rows[6], rows[7], rows[8]);
      {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
      {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
      {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_sum   <= '0;
        product_carry <= '0;
      end else begin
        {product_carry, product_sum} <= carry_save(level3[0], level3[1], level2[3]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[g] <= '0;
      end else begin
        product[g] <= product_sum + product_carry;
      end
    end

  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Each multiplier accumulates its own products, one segment of a stream
  // at a time. A stream that crosses from multiplier g to g + 1 has its
  // later taps done first, by g + 1 from slot 0. That partial sum waits in
  // carry[g] until g reaches the stream's first tap near the end of the
  // frame, at least four slots later.
  logic [ACC_WIDTH-1:0] accumulator [MULTIPLIERS];
  logic [ACC_WIDTH-1:0] carry       [MULTIPLIERS];
  logic [15:0]          rounded     [MULTIPLIERS];
  logic [3:0]           slot4;
  logic                 valid4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot4  <= '0;
      valid4 <= 1'b0;
    end else begin
      slot4  <= slot3;
      valid4 <= valid3;
    end
  end

  // Segments of a multiplier start at slot 0 and at every first tap
  function automatic logic [15:0] segment_starts(input int first_k, input int last_k);
    logic [15:0] mask;
    mask = 16'd1;
    for (int n = 0; n <= last_k - first_k; n++) begin
      if ((first_k + n) % HALF == 0) begin
        mask[n] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Head segment of multiplier g: the later taps of a crossing stream
  function automatic logic head_split(input int g);
    return (g * SLOTS) % HALF != 0;
  endfunction

  function automatic logic [3:0] head_end(input int g);
    return 4'(HALF - 1 - (g * SLOTS) % HALF);
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [ACC_WIDTH-16:0] scaled);
    if (scaled > 32767) begin
      return 16'h7FFF;
    end else if (scaled < -32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  for (genvar g = 0; g < MULTIPLIERS; g++) begin : g_acc

    localparam int FIRST_K    = g * SLOTS;
    localparam int LAST_K     = (FIRST_K + SLOTS > PRODUCTS) ? PRODUCTS - 1 : FIRST_K + SLOTS - 1;
    localparam int TAIL_SPLIT = (g < MULTIPLIERS - 1 && (LAST_K + 1) % HALF != 0) ? 1 : 0;
    localparam int TAIL_START = (LAST_K / HALF) * HALF - FIRST_K;

    localparam logic [15:0] STARTS = segment_starts(FIRST_K, LAST_K);
    localparam logic [15:0] USED   = 16'((32'd1 << (LAST_K - FIRST_K + 1)) - 1);

    logic [ACC_WIDTH-1:0] base;

    assign base       = (TAIL_SPLIT != 0 && slot3 == 4'(TAIL_START)) ? carry[g] : ROUNDING;
    assign rounded[g] = round_saturate(accumulator[g][ACC_WIDTH-1:15]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[g] <= '0;
      end else if (valid3 && USED[slot3]) begin
        accumulator[g] <= (STARTS[slot3] ? base : accumulator[g]) + ACC_WIDTH'($signed(product[g]));
      end
    end

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < MULTIPLIERS; g++) begin
        carry[g] <= '0;
      end
    end else begin
      for (int g = 1; g < MULTIPLIERS; g++) begin
        if (head_split(g) && valid4 && slot4 == head_end(g)) begin
          carry[g-1] <= accumulator[g];
        end
      end
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  // A stream's result is written when its last segment ends, so the outputs
  // change during the frame and all ten are valid together with out_valid.
  // They then hold for at least HALF cycles.
  for (genvar s = 0; s < STREAMS; s++) begin : g_out

    localparam int LAST_K = s * HALF + HALF - 1;
    localparam int OWNER  = (s * HALF) / SLOTS;
    localparam int FINAL  = (LAST_K / SLOTS == OWNER) ? LAST_K - OWNER * SLOTS : SLOTS - 1;

    logic [15:0] result;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
      end else if (valid4 && slot4 == 4'(FINAL)) begin
        result <= rounded[OWNER];
      end
    end

    if (s < 5) begin : g_in_phase
      assign out_i[16*s +: 16] = result;
    end else begin : g_quadrature
      assign out_q[16*(s-5) +: 16] = result;
    end

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_tag_rx  <= '0;
      out_tag_ref <= '0;
    end else begin
      out_valid <= valid4 && (slot4 == 4'(SLOTS - 1));
      if (valid4 && (slot4 == 4'(SLOTS - 1))) begin
        out_tag_rx  <= held_tag_rx;
        out_tag_ref <= held_tag_ref;
      end
    end
  end

endmodule
