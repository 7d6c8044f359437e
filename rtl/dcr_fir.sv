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

  // A folded product lies in [-2^31, 2^31], so HALF of them and the
  // rounding term need 35 bits up to HALF = 7 and 36 bits above.
  localparam int ACC_WIDTH   = (HALF <= 7) ? 35 : 36;

  localparam logic [ACC_WIDTH-1:0] ROUNDING = ACC_WIDTH'(1 << 14);

  // Sign extension of the eight Booth rows, folded into one constant
  function automatic logic [ACC_WIDTH-1:0] extension_constant();
    logic [ACC_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total - (ACC_WIDTH'(1) << (2 * i + 17));
    end
    return total;
  endfunction

  localparam logic [ACC_WIDTH-1:0] EXTENSION = extension_constant();

  function automatic logic [2*ACC_WIDTH-1:0] carry_save(input logic [ACC_WIDTH-1:0] a,
                                                       input logic [ACC_WIDTH-1:0] b,
                                                       input logic [ACC_WIDTH-1:0] c);
    logic [ACC_WIDTH-1:0] sum;
    logic [ACC_WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Slots of multiplier g that hold a product
  function automatic logic [15:0] used_slots(input int g);
    logic [15:0] mask;
    mask = '0;
    for (int n = 0; n < SLOTS; n++) begin
      if (g * SLOTS + n < PRODUCTS) begin
        mask[n] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Slots of multiplier g that use tap m
  function automatic logic [15:0] tap_slots(input int g, input int m);
    logic [15:0] mask;
    mask = '0;
    for (int n = 0; n < SLOTS; n++) begin
      if (g * SLOTS + n < PRODUCTS && (g * SLOTS + n) % HALF == m) begin
        mask[n] = 1'b1;
      end
    end
    return mask;
  endfunction

  // ==========================================================================
  // Frame slots
  // ==========================================================================

  // Slot 0 is the cycle of in_valid. The CIC holds its outputs for the
  // whole frame, so tap 0 is read from the input and a block enters the
  // delay line only in slot 15, as the next one arrives.
  //
  // The slot is counted from reset, not taken from in_valid, so that every
  // operand select comes from a register. The CIC shares the reset, its
  // first block arrives at the 27th clock edge after it and the frame never
  // restarts, so a count that starts at 5 is at slot 0 with every in_valid.
  // A change of the CIC's output phase must be followed here.
  localparam logic [3:0] SLOT_AFTER_RESET = 4'd5;

  logic [3:0] slot;
  logic [3:0] slot_next;
  logic       running;
  logic [3:1] live;
  logic       shift_enable;

  assign slot_next = slot + 4'd1;

  // live[n] marks the taps selected n cycles ago as part of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot    <= SLOT_AFTER_RESET;
      running <= 1'b0;
      live    <= '0;
    end else begin
      slot <= slot_next;
      live <= {live[2:1], in_valid || running};
      if (in_valid) begin
        running <= 1'b1;
      end
    end
  end

  assign shift_enable = running && (slot == 4'd15);

  // Blocks arrive at slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      frame_aligned: assert (!in_valid || slot == 4'd0);
    end
  end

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

  // The delay lines have no reset. Instead, filled counts the blocks that
  // have entered since reset, and a sample that is older than every block
  // entered is never selected, so it counts as zero. The tags are read
  // only after the block's own shift.
  logic [4:0] filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (shift_enable && filled != 5'(LINE)) begin
      filled <= filled + 5'd1;
    end
  end

  always_ff @(posedge line_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      line[s][0] <= stream_in[s];
      for (int t = 1; t < LINE; t++) begin
        line[s][t] <= line[s][t-1];
      end
    end
    held_tag_rx  <= in_tag_rx;
    held_tag_ref <= in_tag_ref;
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

  // The tap of slot n is taken in the slot, as the coefficient registers
  // may change at any cycle. Its samples are folded one cycle later, then
  // reduced to a sum and a carry word, which are accumulated in the next
  // cycle. Registers of the multipliers hold nothing that reaches an output
  // before a block has overwritten it, so they have no reset.
  logic [ACC_WIDTH-1:0] product_sum   [MULTIPLIERS];
  logic [ACC_WIDTH-1:0] product_carry [MULTIPLIERS];

  for (genvar g = 0; g < MULTIPLIERS; g++) begin : g_mult

    localparam logic [15:0] USED = used_slots(g);

    // Operand schedule. Slot 15 is folded after the delay lines have
    // shifted, so it reads each sample one place further on. The tap of
    // that slot is never tap 0, whose input has gone by then.
    logic [15:0] choice_near [SLOTS];
    logic [15:0] choice_far  [SLOTS];

    for (genvar n = 0; n < SLOTS; n++) begin : g_slot
      localparam int K = g * SLOTS + n;
      localparam int S = K / HALF;
      localparam int M = K % HALF;
      if (K >= PRODUCTS) begin : g_idle
        assign choice_near[n] = '0;
        assign choice_far[n]  = '0;
      end else if (n == 15) begin : g_shifted
        if (M == 0) begin : g_unreachable
          $error("slot 15 of a multiplier holds tap 0");
        end
        assign choice_near[n] = line[S][M];
        if (M == HALF - 1) begin : g_centre
          assign choice_far[n] = '0;
        end else begin : g_pair
          assign choice_far[n] = line[S][FIR_TAPS-1-M];
        end
      end else begin : g_used
        assign choice_near[n] = samples[S][M];
        if (M == HALF - 1) begin : g_centre
          assign choice_far[n] = '0;
        end else begin : g_pair
          assign choice_far[n] = samples[S][FIR_TAPS-1-M];
        end
      end
    end

    // Each multiplier counts the slots itself and keeps one-hot selects,
    // loaded a cycle ahead. Synthesis merges registers that share a
    // next-state function, so copies of one shared decode would end up as
    // a single register driving every multiplier.
    logic [3:0]       select_slot;
    logic [3:0]       select_next;
    logic [SLOTS-1:0] near_pick;
    logic [SLOTS-1:0] far_pick;
    logic [HALF-1:0]  tap_pick;

    assign select_next = select_slot + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_slot <= SLOT_AFTER_RESET;
      end else begin
        select_slot <= select_next;
      end
    end

    // A slot whose sample is older than every block entered selects
    // nothing on that side
    always_ff @(posedge clk) begin
      for (int n = 0; n < SLOTS; n++) begin
        near_pick[n] <= select_slot == 4'(n) && USED[n] && filled >= 5'((g * SLOTS + n) % HALF);
        far_pick[n]  <= select_slot == 4'(n) && USED[n] && (g * SLOTS + n) % HALF != HALF - 1
                        && filled >= 5'(FIR_TAPS - 1 - (g * SLOTS + n) % HALF);
      end
      for (int m = 0; m < HALF; m++) begin
        tap_pick[m] <= |((16'd1 << select_next) & tap_slots(g, m));
      end
    end

    // Selects, each bit one AND-OR reduction, which maps to a balanced tree
    // where a chain of ORs would not
    logic [15:0] near;
    logic [15:0] far;
    logic [15:0] tap_select;
    logic [15:0] tap;

    always_comb begin
      for (int b = 0; b < 16; b++) begin
        logic [SLOTS-1:0] near_column;
        logic [SLOTS-1:0] far_column;
        logic [HALF-1:0]  tap_column;
        for (int n = 0; n < SLOTS; n++) begin
          near_column[n] = choice_near[n][b];
          far_column[n]  = choice_far[n][b];
        end
        for (int m = 0; m < HALF; m++) begin
          tap_column[m] = fir_coef[16*m + b];
        end
        near[b]       = |(near_pick & near_column);
        far[b]        = |(far_pick & far_column);
        tap_select[b] = |(tap_pick & tap_column);
      end
    end

    always_ff @(posedge clk) begin
      tap <= tap_select;
    end

    // Fold, and recode the tap into radix-4 Booth digits
    logic [16:0] folded;
    logic [16:0] tap_extended;
    logic [7:0]  digit_one;
    logic [7:0]  digit_two;
    logic [7:0]  digit_negative;

    assign tap_extended = {tap, 1'b0};

    always_ff @(posedge clk) begin
      folded <= {near[15], near} + {far[15], far};
      for (int i = 0; i < 8; i++) begin
        digit_one[i]      <= tap_extended[2*i+1] ^ tap_extended[2*i];
        digit_two[i]      <= (tap_extended[2*i+2] & ~tap_extended[2*i+1] & ~tap_extended[2*i])
                           | (~tap_extended[2*i+2] & tap_extended[2*i+1] & tap_extended[2*i]);
        digit_negative[i] <= tap_extended[2*i+2];
      end
    end

    // Eight rows and the correction row to a sum and a carry word, exact
    // modulo 2^ACC_WIDTH so that both words can go straight to the accumulator
    logic [ACC_WIDTH-1:0] rows   [9];
    logic [ACC_WIDTH-1:0] level1 [6];
    logic [ACC_WIDTH-1:0] level2 [4];
    logic [ACC_WIDTH-1:0] level3 [2];
    logic [17:0]          selected [8];

    always_comb begin
      rows[8] = EXTENSION;
      for (int i = 0; i < 8; i++) begin
        selected[i]  = ({18{digit_one[i]}} & {folded[16], folded}) | ({18{digit_two[i]}} & {folded, 1'b0});
        selected[i]  = selected[i] ^ {18{digit_negative[i]}};
        rows[i]      = ACC_WIDTH'({~selected[i][17], selected[i][16:0]}) << (2 * i);
        rows[8][2*i] = digit_negative[i];
      end
      {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
      {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
      {level1[5], level1[4]} = carry_save(rows[6], rows[7], rows[8]);
      {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
      {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
      {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    end

    always_ff @(posedge clk) begin
      {product_carry[g], product_sum[g]} <= carry_save(level3[0], level3[1], level2[3]);
    end

  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Each multiplier accumulates its own products, one segment of a stream
  // at a time. A stream that crosses from multiplier g to g + 1 has its
  // later taps done first, by g + 1 from slot 0. That partial sum waits in
  // carry until g reaches the stream's first tap near the end of the frame,
  // at least four slots later.
  //
  // The product of slot n is accumulated while the slot count reads n + 3
  // and read at n + 4. Idle slots select no operands and add zero.
  //
  // The accumulator adds in parts of PART bits, and the carry out of each
  // part enters the next one a cycle late, so that no carry chain in the
  // loop is longer than PART. The carries wait in pending, and the value is
  // the accumulator plus pending[j] x 2^(PART x (j + 1)).
  localparam int PART    = 9;
  localparam int PARTS   = (ACC_WIDTH + PART - 1) / PART;
  localparam int PENDING = PARTS - 1;

  // The pending carries as one word, at the bottom of the part above each
  function automatic logic [ACC_WIDTH-1:0] pending_word(input logic [PENDING-1:0] carries);
    logic [ACC_WIDTH-1:0] word;
    word = '0;
    for (int j = 0; j < PENDING; j++) begin
      word[PART * (j + 1)] = carries[j];
    end
    return word;
  endfunction

  logic [ACC_WIDTH-1:0] accumulator      [MULTIPLIERS];
  logic [PENDING-1:0]   pending          [MULTIPLIERS];
  logic [15:0]          rounded          [MULTIPLIERS];
  logic [3:0]           accumulate_ahead [MULTIPLIERS];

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
  function automatic logic [3:0] head_end(input int g);
    return 4'(HALF - 1 - (g * SLOTS) % HALF);
  endfunction

  // Saturation to 16 bits, tested on the bits above the range
  function automatic logic [15:0] round_saturate(input logic [ACC_WIDTH-16:0] scaled);
    if (!scaled[ACC_WIDTH-16] && scaled[ACC_WIDTH-17:15] != '0) begin
      return 16'h7FFF;
    end else if (scaled[ACC_WIDTH-16] && scaled[ACC_WIDTH-17:15] != '1) begin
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

    // Own slot count of the accumulator, three behind the tap select
    logic [3:0]           accumulate_slot;
    logic [3:0]           accumulate_next;
    logic                 start;
    logic                 tail;
    logic [ACC_WIDTH-1:0] carry;
    logic [PENDING-1:0]   carry_pending;
    logic [ACC_WIDTH-1:0] base;
    logic [ACC_WIDTH-1:0] addend;
    logic [PENDING-1:0]   addend_pending;
    logic [ACC_WIDTH-1:0] total_sum;
    logic [ACC_WIDTH-1:0] total_carry;
    logic [ACC_WIDTH-1:0] accumulator_next;
    logic [PENDING-1:0]   pending_next;
    // The bits below the rounding point only carry into the result
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ACC_WIDTH-1:0] resolved;
    /* verilator lint_on UNUSEDSIGNAL */

    assign accumulate_next     = accumulate_slot + 4'd1;
    assign accumulate_ahead[g] = accumulate_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulate_slot <= SLOT_AFTER_RESET - 4'd3;
      end else begin
        accumulate_slot <= accumulate_next;
      end
    end

    always_ff @(posedge clk) begin
      start <= STARTS[accumulate_next];
      tail  <= (TAIL_SPLIT != 0) && (accumulate_next == 4'(TAIL_START));
    end

    // The head segment done by the next multiplier waits here for the tail
    if (TAIL_SPLIT != 0) begin : g_tail

      logic receive;

      always_ff @(posedge clk) begin
        receive <= accumulate_next == head_end(g + 1) + 4'd1;
        if (receive) begin
          carry         <= accumulator[g + 1];
          carry_pending <= pending[g + 1];
        end
      end

    end else begin : g_whole

      assign carry         = '0;
      assign carry_pending = '0;

    end

    assign base           = tail ? carry : ROUNDING;
    assign addend         = start ? base : accumulator[g];
    assign addend_pending = start ? (tail ? carry_pending : '0) : pending[g];

    assign {total_carry, total_sum} = carry_save(addend, product_sum[g], product_carry[g]);

    // Parts, each with the carry left pending by the one below. The carry
    // in enters through the bottom bit of a one-bit wider sum.
    always_comb begin
      for (int j = 0; j < PARTS; j++) begin
        logic [PART-1:0] part_a;
        logic [PART-1:0] part_b;
        logic [PART+1:0] part_sum;
        for (int i = 0; i < PART; i++) begin
          if (PART * j + i < ACC_WIDTH) begin
            part_a[i] = total_sum[PART*j + i];
            part_b[i] = total_carry[PART*j + i];
          end else begin
            part_a[i] = 1'b0;
            part_b[i] = 1'b0;
          end
        end
        part_sum = {1'b0, part_a, 1'b1} + {1'b0, part_b, (j == 0) ? 1'b0 : addend_pending[j-1]};
        for (int i = 0; i < PART; i++) begin
          if (PART * j + i < ACC_WIDTH) begin
            accumulator_next[PART*j + i] = part_sum[i+1];
          end
        end
        if (j < PENDING) begin
          pending_next[j] = part_sum[PART+1];
        end
      end
    end

    assign resolved   = accumulator[g] + pending_word(pending[g]);
    assign rounded[g] = round_saturate(resolved[ACC_WIDTH-1:15]);

    always_ff @(posedge clk) begin
      accumulator[g] <= accumulator_next;
      pending[g]     <= pending_next;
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

    logic        write;
    logic [15:0] result;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write  <= 1'b0;
        result <= '0;
      end else begin
        write <= live[3] && accumulate_ahead[OWNER] == 4'(FINAL + 1);
        if (write) begin
          result <= rounded[OWNER];
        end
      end
    end

    if (s < 5) begin : g_in_phase
      assign out_i[16*s +: 16] = result;
    end else begin : g_quadrature
      assign out_q[16*(s-5) +: 16] = result;
    end

  end

  logic finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish      <= 1'b0;
      out_valid   <= 1'b0;
      out_tag_rx  <= '0;
      out_tag_ref <= '0;
    end else begin
      finish    <= live[3] && slot_next == 4'(SLOTS + 3);
      out_valid <= finish;
      if (finish) begin
        out_tag_rx  <= held_tag_rx;
        out_tag_ref <= held_tag_ref;
      end
    end
  end

endmodule
