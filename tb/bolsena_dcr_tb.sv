// ============================================================================
// bolsena_dcr_tb.sv : self-checking top-level testbench of Bolsena-DCR
// ============================================================================

`timescale 1ns/1ps

module bolsena_dcr_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] A_ID             = 16'h000;
  localparam logic [15:0] A_CTRL           = 16'h001;
  localparam logic [15:0] A_IF_WORD        = 16'h002;
  localparam logic [15:0] A_REF_SLOPE      = 16'h003;
  localparam logic [15:0] A_FIT_THRESH     = 16'h004;
  localparam logic [15:0] A_STATUS         = 16'h005;
  localparam logic [15:0] A_FIT_COUNT      = 16'h006;
  localparam logic [15:0] A_FIT_ABORTS     = 16'h007;
  localparam logic [15:0] A_FIT_SKIPS      = 16'h008;
  localparam logic [15:0] A_FIT_DEVIATION  = 16'h009;
  localparam logic [15:0] A_FIT_RESIDUAL   = 16'h00A;
  localparam logic [15:0] A_FIT_PASSES_RUN = 16'h00B;
  localparam logic [15:0] A_LINK_DROPS     = 16'h00C;
  localparam logic [15:0] A_CHIRP_COUNT    = 16'h00D;
  localparam logic [15:0] A_RAMP_IGNORED   = 16'h00E;
  localparam logic [15:0] A_HIST_COUNT_A   = 16'h010;
  localparam logic [15:0] A_HIST_SUM_A     = 16'h011;
  localparam logic [15:0] A_HIST_COUNT_B   = 16'h012;
  localparam logic [15:0] A_HIST_SUM_B     = 16'h013;
  localparam logic [15:0] A_PROFILE_CFG    = 16'h020;
  localparam logic [15:0] A_FIR_COEF       = 16'h030;
  localparam logic [15:0] A_TABLE          = 16'h200;
  localparam logic [15:0] A_COEF           = 16'h400;
  localparam logic [15:0] A_SNAP           = 16'h500;

  localparam logic [7:0] ST_DONE     = 8'h00;
  localparam logic [7:0] ST_UNMAPPED = 8'h01;
  localparam logic [7:0] ST_BUSY     = 8'h02;
  localparam logic [7:0] ST_RESET    = 8'h03;

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string       test_name   = "workload";
  int          seed        = 1;
  real         period_ns   = 12.0;
  real         watchdog_ns = 1.0e6;
  real         ring_phase  = 1.731;
  int unsigned prng_state  = 32'h2545_F491;

  function automatic int unsigned rnd();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  // ==========================================================================
  // Clocks and device
  // ==========================================================================

  logic        clk_smp          = 1'b0;
  logic        clk_ring         = 1'b0;
  logic        clk_scan         = 1'b0;
  logic        rst_smp_n        = 1'b0;
  logic        rst_ring_n       = 1'b0;
  logic        scan_mode        = 1'b0;
  logic        scan_en          = 1'b0;
  logic [7:0]  scan_in          = 8'h00;
  logic [7:0]  scan_out;
  logic [59:0] adc_data         = '0;
  logic        adc_valid        = 1'b0;
  logic [31:0] chirp_wdata;
  logic [5:0]  chirp_addr;
  logic        chirp_strobe;
  logic        chirp_ramp_start = 1'b0;
  logic [2:0]  chirp_profile    = 3'd0;
  logic [63:0] fft_data;
  logic        fft_valid;
  logic        fft_credit       = 1'b0;
  logic [7:0]  ring_in_data     = 8'h00;
  logic        ring_in_frame    = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  bolsena_dcr dut (
    .clk_smp          (clk_smp),
    .rst_smp_n        (rst_smp_n),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .adc_data         (adc_data),
    .adc_valid        (adc_valid),
    .chirp_wdata      (chirp_wdata),
    .chirp_addr       (chirp_addr),
    .chirp_strobe     (chirp_strobe),
    .chirp_ramp_start (chirp_ramp_start),
    .chirp_profile    (chirp_profile),
    .fft_data         (fft_data),
    .fft_valid        (fft_valid),
    .fft_credit       (fft_credit),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame)
  );

  // The ring phase is kept off the 2 ns grid on which clk_smp edges fall, so
  // that no ring edge coincides with a clk_smp edge.
  initial begin : clocks
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("errors=%d", error_limit));
    prng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (prng_state == 0)
      prng_state = 32'h1;
    ring_phase = 1.731 + 2.0 * real'(rnd() % 24);
    fork
      forever #(period_ns / 2.0) clk_smp = ~clk_smp;
      begin
        #(ring_phase);
        forever #25.0 clk_ring = ~clk_ring;
      end
      // clk_scan reaches only the two clock muxes in func, and every edge of
      // it costs a whole evaluation of the model, so it runs in the register,
      // reset and link runs and stays low in the long datapath runs.
      begin
        #3.13;
        if (test_name == "registers" || test_name == "resets" || test_name == "credit_stall")
          forever #20.0 clk_scan = ~clk_scan;
      end
    join_none
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int error_count = 0;
  int error_limit = 60;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count == error_limit)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d errors=%0d frames=%0d chirp_writes=%0d ring_responses=%0d sim_ns=%0.0f",
             test_name, seed, error_count, frames_total, strobes_total, resp_total, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin : watchdog
    #1.0;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Sample-domain state
  // ==========================================================================

  localparam int ADC_ZERO  = 0;
  localparam int ADC_CASE  = 1;
  localparam int ADC_LOOP  = 2;
  localparam int ADC_SWEEP = 3;
  localparam int ADC_LEVEL = 4;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_LONG  = 1;
  localparam int KIND_SHORT = 2;

  localparam int RAMP_DEPTH   = 1024;
  localparam int COMMIT_DEPTH = 8192;
  localparam int CAPTURE_BLOCKS = 24;
  localparam int LATE_BLOCK     = 800;
  localparam int CAPTURES       = 2 * CAPTURE_BLOCKS;

  longint edge_count = 0;
  longint high_edges = 0;
  longint stream     = -3;

  // ramp schedule and what each ramp found
  longint      ramp_at       [RAMP_DEPTH];
  int          ramp_prof     [RAMP_DEPTH];
  int          ramp_kind     [RAMP_DEPTH];
  real         ramp_amp      [RAMP_DEPTH];
  longint      ramp_edge     [RAMP_DEPTH];
  bit          ramp_accepted [RAMP_DEPTH];
  int          ramp_chirp_no [RAMP_DEPTH];
  logic [31:0] ramp_gen      [RAMP_DEPTH][6];
  int          ramp_total     = 0;
  int          ramp_ptr       = 0;
  int          synth_ptr      = 0;
  longint      last_accept_at = -1000;
  int          accepted_count = 0;
  int          manual_ramps   = 0;
  logic [2:0]  manual_profile = 3'd0;

  // ADC stimulus
  int          adc_mode   = ADC_ZERO;
  longint      adc_base   = 0;
  int          adc_count  = 0;
  real         adc_amp    = 1500.0;
  logic [59:0] adc_level  = '0;
  real         loop_amp   [8];
  logic [31:0] synth_if_word = 32'h0;
  logic [31:0] synth_if_acc  = 32'h0;
  logic [90:0] gen_d [6];
  bit          synth_on    = 1'b0;
  longint      synth_c0    = 0;
  int          synth_kind  = KIND_PLAIN;
  real         synth_err   = 0.0;

  // credits
  bit          credit_auto    = 1'b0;
  bit          credit_hold    = 1'b0;
  int          credit_owed    = 0;
  int          credit_manual  = 0;
  int          credit_balance = 0;

  // link monitor
  int          beat_run           = 0;
  logic [63:0] beat_hold [3];
  longint      beat1_edge         = 0;
  longint      last_beat1_edge    = -1;
  longint      max_gap            = 0;
  int          frames_since_reset = 0;
  int          frames_total       = 0;
  logic [15:0] prev_chirp         = 16'h0;
  logic [15:0] prev_block         = 16'h0;
  logic [15:0] prev_drop_count    = 16'h0;
  int          drops_by_gap       = 0;
  int          drop_events        = 0;
  bit          expect_steady      = 1'b0;
  logic [15:0] last_header_drops  = 16'h0;

  // case comparison of link beats
  bit          link_cmp_on      = 1'b0;
  bit          link_cmp_started = 1'b0;
  int          link_ptr         = 0;
  int          link_lines       = 0;
  int          link_mismatches  = 0;
  longint      link_tail_sample = 0;
  longint      link_end_sample  = 0;
  int          link_tail_frames = 0;
  int          link_extra       = 0;
  bit          link_past_end    = 1'b0;

  // frames before the first ramp start, by block
  localparam int START_BLOCKS = 256;

  bit          start_capture_on = 1'b0;
  logic [63:0] start_frame [START_BLOCKS][3];
  bit          start_seen  [START_BLOCKS];

  // channel 0 capture, by chirp number modulo 4 and block index
  logic [31:0] cap_word  [4][CAPTURES];
  bit          cap_valid [4][CAPTURES];

  // chirp port monitor and generator model
  int          cw_next_word  = 0;
  int          cw_prof       = 0;
  logic [31:0] cw_words [8];
  longint      cw_start_edge = 0;
  int          strobes_total = 0;
  int          commit_total  = 0;
  longint      commit_edge       [COMMIT_DEPTH];
  longint      commit_start_edge [COMMIT_DEPTH];
  int          commit_prof       [COMMIT_DEPTH];
  logic [31:0] commit_words      [COMMIT_DEPTH][8];
  int          commit_count [8];
  logic [31:0] gen_words [8][8];
  bit          gen_valid [8];
  bit          chirp_cmp_on    = 1'b0;
  int          chirp_ptr       = 0;
  int          chirp_lines     = 0;
  int          chirp_mismatches = 0;

  // ==========================================================================
  // Ring-domain state
  // ==========================================================================

  longint      ring_high       = 0;
  longint      ring_edges      = 0;
  longint      ring_edge_smp   = 0;
  int          ring_tag        = 0;
  bit          ring_open       = 1'b0;
  logic [7:0]  ring_open_first = 8'h00;
  int          resp_total      = 0;
  int          resp_cut        = 0;
  logic [7:0]  resp_status     = 8'h00;
  logic [31:0] resp_data       = 32'h0;
  longint      resp_end_edge   = 0;
  logic [7:0]  resp_bytes [8];
  int          resp_len        = 0;
  longint      req_first_edge  = 0;
  longint      req_last_edge   = 0;
  logic [7:0]  log_first  [64];
  logic [7:0]  log_status [64];
  logic [31:0] log_data   [64];
  bit          req_started     = 1'b0;
  event        resp_byte;

  // Either reset clears both handshake toggles, and every request answered
  // 0x00 to 0x02 has flipped them once, so their parity is that of such
  // answers since the last reset. A request counts in the reset epoch in
  // which its last byte was driven.
  int          handshake_count = 0;
  int          reset_epoch     = 0;
  int          request_epoch   = 0;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int ADC_DEPTH    = 1 << 19;
  localparam int LINK_DEPTH   = 1 << 17;
  localparam int CHIRP_DEPTH  = 8192;
  localparam int SETUP_DEPTH  = 4096;
  localparam int STATUS_DEPTH = 256;

  logic [31:0] meta_mem   [8];
  logic [47:0] setup_mem  [SETUP_DEPTH];
  logic [31:0] ramps_mem  [RAMP_DEPTH];
  logic [63:0] adc_mem    [ADC_DEPTH];
  logic [63:0] link_mem   [LINK_DEPTH];
  logic [39:0] chirp_mem  [CHIRP_DEPTH];
  logic [47:0] status_mem [STATUS_DEPTH];
  int          setup_lines  = 0;
  int          ramp_lines   = 0;
  int          status_lines = 0;

  // configuration known to the bench
  logic [31:0] table_word [512];
  logic [15:0] fir_tap    [12];
  int          fir_taps     = 15;
  logic [31:0] cfg_ctrl     = 32'h30;
  logic [1:0]  cfg_shift [8];

  // ==========================================================================
  // Initial contents of bench arrays
  // ==========================================================================

  function automatic void clear_schedule();
    for (int i = 0; i < RAMP_DEPTH; i++) begin
      ramp_at[i]       = 0;
      ramp_prof[i]     = 0;
      ramp_kind[i]     = KIND_PLAIN;
      ramp_amp[i]      = 0.0;
      ramp_edge[i]     = 0;
      ramp_accepted[i] = 1'b0;
      ramp_chirp_no[i] = 0;
      for (int k = 0; k < 6; k++)
        ramp_gen[i][k] = 32'h0;
    end
    ramp_total = 0;
    ramp_ptr   = 0;
    synth_ptr  = 0;
  endfunction

  function automatic void clear_commits();
    for (int i = 0; i < COMMIT_DEPTH; i++) begin
      commit_edge[i]       = 0;
      commit_start_edge[i] = 0;
      commit_prof[i]       = 0;
      for (int k = 0; k < 8; k++)
        commit_words[i][k] = 32'h0;
    end
    commit_total = 0;
    for (int p = 0; p < 8; p++) begin
      commit_count[p] = 0;
      gen_valid[p]    = 1'b0;
      for (int k = 0; k < 8; k++)
        gen_words[p][k] = 32'h0;
    end
  endfunction

  initial begin : bench_arrays
    clear_schedule();
    clear_commits();
    for (int i = 0; i < 8; i++) begin
      loop_amp[i]  = 0.0;
      cfg_shift[i] = 2'd0;
      cw_words[i]  = 32'h0;
      resp_bytes[i] = 8'h00;
      meta_mem[i]  = 32'h0;
    end
    for (int i = 0; i < 6; i++)
      gen_d[i] = '0;
    for (int i = 0; i < 3; i++)
      beat_hold[i] = 64'h0;
    for (int i = 0; i < 512; i++)
      table_word[i] = 32'h0;
    for (int i = 0; i < 12; i++)
      fir_tap[i] = 16'h0;
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < CAPTURES; j++) begin
        cap_word[c][j]  = 32'h0;
        cap_valid[c][j] = 1'b0;
      end
  end

  // ==========================================================================
  // Small arithmetic helpers
  // ==========================================================================

  function automatic logic signed [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'sh7FFF;
    if (value < -32768)
      return -16'sh8000;
    return value[15:0];
  endfunction

  function automatic longint sat18(input longint value);
    if (value > 131071)
      return 131071;
    if (value < -131072)
      return -131072;
    return value;
  endfunction

  function automatic logic [90:0] nco_start(input logic [31:0] word, input int k);
    logic [90:0] extended;
    if (k == 0)
      return {word[15:0], 75'b0};
    extended = {{59{word[31]}}, word};
    return extended << (75 - 15 * k);
  endfunction

  function automatic logic [11:0] pattern12(input longint t);
    logic [31:0] hash;
    hash = 32'(t) * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA6B;
    return hash[27:16];
  endfunction

  // channel 0 capture windows: the first blocks of a chirp and a late span
  function automatic int capture_index(input longint block);
    if (block >= 0 && block < CAPTURE_BLOCKS)
      return int'(block);
    if (block >= LATE_BLOCK && block < LATE_BLOCK + CAPTURE_BLOCKS)
      return int'(block) - LATE_BLOCK + CAPTURE_BLOCKS;
    return -1;
  endfunction

  function automatic longint capture_block(input int index);
    return (index < CAPTURE_BLOCKS) ? longint'(index) : longint'(index - CAPTURE_BLOCKS + LATE_BLOCK);
  endfunction

  // receive input of a long chirp, a burst ahead of each capture window
  function automatic bit burst(input longint t);
    return (t >= 0 && t < 16 * CAPTURE_BLOCKS + 32)
        || (t >= 16 * LATE_BLOCK - 64 && t < 16 * (LATE_BLOCK + CAPTURE_BLOCKS) + 32);
  endfunction

  // injected chirp error in cycles, zero with zero slope at the chirp end
  function automatic real chirp_error(input real amplitude, input longint t);
    real v;
    v = 2.0 * real'(t) / 16384.0 - 1.0;
    return amplitude * (v + 1.0) * (v - 1.0) * (v - 1.0);
  endfunction

  function automatic logic [11:0] tone12(input logic [31:0] phase, input real extra);
    real cycles;
    real value;
    cycles = real'(longint'(phase)) / 4294967296.0 + extra;
    value  = adc_amp * $cos(6.283185307179586 * cycles);
    return 12'($rtoi($floor(value + 0.5)));
  endfunction

  // ==========================================================================
  // Sample clock: monitors, then next-cycle stimulus
  // ==========================================================================

  function automatic void smp_reset_state();
    if (fft_valid !== 1'b0 || chirp_strobe !== 1'b0)
      fail("fft_valid or chirp_strobe high while rst_smp_n is low");
    beat_run           = 0;
    last_beat1_edge    = -1;
    frames_since_reset = 0;
    prev_drop_count    = 16'h0;
    credit_balance     = 0;
    credit_owed        = 0;
    cw_next_word       = 0;
    last_accept_at     = -1000;
    accepted_count     = 0;
    synth_on           = 1'b0;
  endfunction

  function automatic void check_idle_outputs();
    if ($isunknown({fft_valid, fft_data, chirp_strobe, chirp_addr, chirp_wdata, scan_out}))
      fail("clk_smp output unknown after reset");
    if (!fft_valid && fft_data != 64'h0)
      fail($sformatf("fft_data %h while fft_valid is low", fft_data));
    if (!chirp_strobe && (chirp_addr != 6'h0 || chirp_wdata != 32'h0))
      fail($sformatf("chirp_addr %h chirp_wdata %h while chirp_strobe is low", chirp_addr, chirp_wdata));
  endfunction

  // stream sample that ends a frame's block, from its chirp's ramp start
  function automatic longint frame_block_end(input logic [15:0] chirp_no, input logic [15:0] block);
    longint first;
    for (int i = 0; i < ramp_ptr; i++)
      if (ramp_accepted[i] && ramp_chirp_no[i] % 65536 == int'(chirp_no)) begin
        first = ramp_at[i] + 48;
        return first + 15 - first % 16 + 16 * longint'(block);
      end
    return -1;
  endfunction

  function automatic void frame_done();
    logic [63:0] header;
    longint      block_end;
    longint      gap;
    int          missing;
    int          slot;
    logic [15:0] chirp_no;
    logic [15:0] block;
    logic [15:0] drops;
    bit          flag;
    header   = beat_hold[0];
    chirp_no = header[31:16];
    block    = header[15:0];
    drops    = header[47:32];
    flag     = header[48];
    frames_total++;
    last_header_drops = drops;

    // spacing and drop accounting
    if (frames_since_reset > 0) begin
      gap = beat1_edge - last_beat1_edge;
      if (gap > max_gap)
        max_gap = gap;
      if (gap % 16 != 0 || gap < 16)
        fail($sformatf("frames %0d cycles apart, not a multiple of 16", gap));
      if (expect_steady && gap != 16)
        fail($sformatf("frame interval %0d cycles with prompt credits", gap));
      missing = int'(gap / 16) - 1;
      if (missing > 0) begin
        drops_by_gap += missing;
        drop_events++;
      end
      if (flag != (missing > 0))
        fail($sformatf("drop flag %0d after %0d missing frames", flag, missing));
      if (int'(drops) != ((int'(prev_drop_count) + missing > 65535) ? 65535 : int'(prev_drop_count) + missing))
        fail($sformatf("drop count %0d, previous %0d with %0d missing", drops, prev_drop_count, missing));
      if (chirp_no == prev_chirp) begin
        if (int'(block) != ((int'(prev_block) + missing + 1 > 65535) ? 65535 : int'(prev_block) + missing + 1))
          fail($sformatf("block index %0d follows %0d in chirp %0d", block, prev_block, chirp_no));
      end
      else if (int'(block) > missing)
        fail($sformatf("chirp %0d starts at block %0d with %0d frames missing", chirp_no, block, missing));
    end
    else if (flag != (drops != 16'h0))
      fail($sformatf("first frame after reset: drop flag %0d with count %0d", flag, drops));
    prev_chirp      = chirp_no;
    prev_block      = block;
    prev_drop_count = drops;
    last_beat1_edge = beat1_edge;
    frames_since_reset++;

    // channel 0 capture
    slot = int'(chirp_no) % 4;
    if (block == 16'h0)
      for (int j = 0; j < CAPTURES; j++)
        cap_valid[slot][j] = 1'b0;
    if (capture_index(block) >= 0) begin
      cap_word[slot][capture_index(block)]  = beat_hold[1][31:0];
      cap_valid[slot][capture_index(block)] = 1'b1;
    end

    // frames before the first ramp start
    if (start_capture_on && chirp_no == 16'h0 && block < START_BLOCKS) begin
      for (int b = 0; b < 3; b++)
        start_frame[block][b] = beat_hold[b];
      start_seen[block] = 1'b1;
    end

    // case comparison, up to the last block that ends inside the case
    if (link_cmp_on && !link_cmp_started && chirp_no == 16'd1 && block == 16'd0)
      link_cmp_started = 1'b1;
    if (!link_cmp_on || !link_cmp_started)
      return;
    block_end = frame_block_end(chirp_no, block);
    if (block_end < 0)
      fail($sformatf("link frame of chirp %0d block %0d, a chirp that no ramp start of the case began", chirp_no,
                     block));
    else if (block_end >= link_end_sample)
      link_past_end = 1'b1;
    else if (link_ptr >= link_lines) begin
      link_extra++;
      if (link_extra <= 8)
        fail($sformatf("link frame of chirp %0d block %0d ends at sample %0d inside the case, beyond the %0d expected frames",
                       chirp_no, block, block_end, link_lines / 3));
    end
    else begin
      for (int b = 0; b < 3; b++)
        if (beat_hold[b] != link_mem[link_ptr + b]) begin
          link_mismatches++;
          if (link_mismatches <= 8)
            fail($sformatf("link frame %0d beat %0d: got %h expected %h", link_ptr / 3, b,
                           beat_hold[b], link_mem[link_ptr + b]));
        end
      if (block_end >= link_tail_sample)
        link_tail_frames++;
      link_ptr += 3;
    end
  endfunction

  function automatic void link_monitor();
    if (fft_credit && stream >= 0)
      credit_balance++;
    if (fft_valid) begin
      if (credit_balance <= 0)
        fail("link beat sent without a credit");
      credit_balance--;
      if (credit_auto)
        credit_owed++;
      if (beat_run == 0 && fft_data[63:56] != 8'hA5)
        fail($sformatf("header sync %h", fft_data[63:56]));
      if (beat_run < 3)
        beat_hold[beat_run] = fft_data;
      if (beat_run == 1)
        beat1_edge = edge_count;
      beat_run++;
      if (beat_run == 3)
        frame_done();
      if (beat_run == 4)
        fail("frame longer than three beats");
    end
    else begin
      if (beat_run == 1 || beat_run == 2)
        fail($sformatf("frame of %0d beats", beat_run));
      beat_run = 0;
    end
  endfunction

  function automatic void chirp_monitor();
    int word;
    int profile;
    if (!chirp_strobe)
      return;
    word    = int'(chirp_addr[2:0]);
    profile = int'(chirp_addr[5:3]);
    strobes_total++;
    if (word != cw_next_word)
      fail($sformatf("chirp write of word %0d where word %0d was due", word, cw_next_word));
    if (word != 0 && profile != cw_prof)
      fail($sformatf("chirp write for profile %0d inside a set of profile %0d", profile, cw_prof));
    if (word == 0)
      cw_start_edge = edge_count;
    cw_prof        = profile;
    cw_words[word] = chirp_wdata;
    cw_next_word   = (word + 1) % 8;
    if (word == 7) begin
      for (int k = 0; k < 8; k++)
        gen_words[profile][k] = cw_words[k];
      gen_valid[profile] = 1'b1;
      commit_count[profile]++;
      if (commit_total < COMMIT_DEPTH) begin
        commit_edge[commit_total]       = edge_count;
        commit_start_edge[commit_total] = cw_start_edge;
        commit_prof[commit_total]       = profile;
        for (int k = 0; k < 8; k++)
          commit_words[commit_total][k] = cw_words[k];
      end
      commit_total++;
    end
    if (chirp_cmp_on) begin
      if (chirp_ptr >= chirp_lines)
        fail($sformatf("chirp write %0d beyond the %0d expected: %h %h", chirp_ptr, chirp_lines,
                       chirp_addr, chirp_wdata));
      else if ({2'b00, chirp_addr, chirp_wdata} != chirp_mem[chirp_ptr]) begin
        chirp_mismatches++;
        if (chirp_mismatches <= 8)
          fail($sformatf("chirp write %0d: got %h %h expected %h", chirp_ptr, chirp_addr, chirp_wdata,
                         chirp_mem[chirp_ptr]));
      end
      chirp_ptr++;
    end
  endfunction

  // chirp synthesis state restarts at chirp sample 0 of each accepted ramp
  function automatic void synth_restart(input int index, input longint sample);
    synth_on     = 1'b1;
    synth_c0     = sample;
    synth_kind   = ramp_kind[index];
    synth_if_acc = 32'h0;
    synth_err    = (adc_mode == ADC_LOOP) ? loop_amp[ramp_prof[index]] : ramp_amp[index];
    for (int k = 0; k < 6; k++)
      gen_d[k] = nco_start(ramp_gen[index][k], k);
  endfunction

  function automatic logic [63:0] synth_word(input longint sample);
    longint      t;
    logic [31:0] phase;
    logic [11:0] reference;
    logic [11:0] receive;
    t         = sample - synth_c0;
    phase     = synth_if_acc - gen_d[0][90:59];
    reference = 12'h0;
    receive   = 12'h0;
    if (adc_mode == ADC_LOOP)
      reference = tone12(phase, chirp_error(synth_err, t));
    else if (synth_kind == KIND_LONG) begin
      reference = tone12(phase, chirp_error(synth_err, t));
      if (burst(t))
        receive = pattern12(t);
    end
    synth_if_acc = synth_if_acc + synth_if_word;
    for (int k = 0; k < 5; k++)
      gen_d[k] = gen_d[k] + gen_d[k + 1];
    return {3'b000, 1'b1, reference, 36'h0, receive};
  endfunction

  always @(posedge clk_smp) begin : sample_clock
    longint      next_sample;
    logic [63:0] word;
    bit          pulse;
    logic [2:0]  profile;
    bit          credit;

    edge_count++;
    if (!rst_smp_n)
      high_edges = 0;
    else
      high_edges++;
    stream = high_edges - 3;

    // monitors
    if (high_edges == 0)
      smp_reset_state();
    else begin
      if (high_edges >= 3)
        check_idle_outputs();
      link_monitor();
      chirp_monitor();
    end

    // ADC word of the next stream sample
    next_sample = stream + 1;
    word = 64'h0;
    if (high_edges >= 2) begin
      while (synth_ptr < ramp_ptr && (!ramp_accepted[synth_ptr] || ramp_at[synth_ptr] + 48 < next_sample))
        synth_ptr++;
      if (synth_ptr < ramp_ptr && ramp_at[synth_ptr] + 48 == next_sample) begin
        synth_restart(synth_ptr, next_sample);
        synth_ptr++;
      end
      case (adc_mode)
        ADC_CASE:
          if (next_sample >= adc_base && next_sample < adc_base + adc_count)
            word = adc_mem[next_sample - adc_base];
        ADC_LOOP, ADC_SWEEP:
          if (synth_on)
            word = synth_word(next_sample);
          else
            word = {3'b000, 1'b1, 60'h0};
        ADC_LEVEL:
          word = {3'b000, 1'b1, adc_level};
        default:
          word = 64'h0;
      endcase
    end
    adc_valid <= word[60];
    adc_data  <= word[59:0];

    // ramp start
    pulse   = 1'b0;
    profile = 3'd0;
    if (manual_ramps > 0) begin
      pulse   = 1'b1;
      profile = manual_profile;
      manual_ramps--;
    end
    else if (high_edges >= 2 && ramp_ptr < ramp_total) begin
      if (ramp_at[ramp_ptr] < next_sample) begin
        fail($sformatf("ramp %0d scheduled at sample %0d, already past", ramp_ptr, ramp_at[ramp_ptr]));
        ramp_ptr++;
      end
      else if (ramp_at[ramp_ptr] == next_sample) begin
        pulse   = 1'b1;
        profile = 3'(ramp_prof[ramp_ptr]);
        ramp_edge[ramp_ptr] = edge_count + 1;
        for (int k = 0; k < 6; k++)
          ramp_gen[ramp_ptr][k] = gen_valid[profile] ? gen_words[profile][k] : 32'h0;
        if (next_sample - last_accept_at >= 64) begin
          ramp_accepted[ramp_ptr] = 1'b1;
          accepted_count++;
          ramp_chirp_no[ramp_ptr] = accepted_count;
          last_accept_at = next_sample;
        end
        ramp_ptr++;
      end
    end
    chirp_ramp_start <= pulse;
    chirp_profile    <= profile;

    // credit return
    credit = 1'b0;
    if (credit_manual > 0) begin
      credit = 1'b1;
      credit_manual--;
    end
    else if (credit_auto && !credit_hold && credit_owed > 0 && next_sample >= 4) begin
      credit = 1'b1;
      credit_owed--;
    end
    fft_credit <= credit;
  end

  // ==========================================================================
  // Ring clock: response monitor
  // ==========================================================================

  always @(negedge rst_smp_n or negedge rst_ring_n) begin : handshake_clear
    reset_epoch++;
    handshake_count = 0;
  end

  always @(posedge clk_ring) begin : ring_clock
    ring_edges++;
    ring_edge_smp = edge_count;
    if (!rst_ring_n) begin
      ring_high = 0;
      if (ring_out_frame !== 1'b0)
        fail("ring_out_frame high while rst_ring_n is low");
      if (resp_len > 0)
        resp_cut++;
      resp_len  = 0;
      ring_open = 1'b0;
    end
    else begin
      ring_high++;
      if (ring_high >= 3 && $isunknown({ring_out_frame, ring_out_data}))
        fail("ring output unknown after reset");
      if (ring_out_frame) begin
        if (resp_len < 8)
          resp_bytes[resp_len] = ring_out_data;
        resp_len++;
        -> resp_byte;
      end
      else begin
        if (ring_out_data != 8'h00)
          fail($sformatf("ring_out_data %h while ring_out_frame is low", ring_out_data));
        if (resp_len > 0) begin
          if (resp_len != 6)
            fail($sformatf("response frame of %0d bytes", resp_len));
          else if (!ring_open)
            fail($sformatf("response %h %h with no request waiting", resp_bytes[0], resp_bytes[1]));
          else begin
            if (resp_bytes[0] != ring_open_first)
              fail($sformatf("response echoes %h for request %h", resp_bytes[0], ring_open_first));
            resp_status   = resp_bytes[1];
            resp_data     = {resp_bytes[2], resp_bytes[3], resp_bytes[4], resp_bytes[5]};
            resp_end_edge = edge_count;
            ring_open     = 1'b0;
            log_first[resp_total % 64]  = resp_bytes[0];
            log_status[resp_total % 64] = resp_status;
            log_data[resp_total % 64]   = resp_data;
            if (resp_status != ST_RESET && request_epoch == reset_epoch)
              handshake_count++;
            resp_total++;
          end
          resp_len = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Drives one frame, a byte per clk_ring cycle. Bytes change on the falling
  // edge, because a task resumed by a rising edge may otherwise change an
  // input before the design samples it. The master stops driving when
  // rst_ring_n falls, unless the frame is meant to be sent into the reset.
  task automatic ring_frame(input logic [7:0] frame_bytes [8], input int length, input bit into_reset,
                            input bit opens);
    bit aborted;
    aborted       = 1'b0;
    req_started   = 1'b0;
    req_last_edge = 0;
    for (int i = 0; i < length; i++) begin
      @(negedge clk_ring);
      if (!rst_ring_n && !into_reset) begin
        aborted = 1'b1;
        break;
      end
      if (i == 0) begin
        req_first_edge = edge_count;
        req_started    = 1'b1;
      end
      if (i == length - 1) begin
        req_last_edge = ring_edges + 1;
        request_epoch = reset_epoch;
      end
      ring_in_frame = 1'b1;
      ring_in_data  = frame_bytes[i];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    if (opens && !aborted && rst_ring_n) begin
      ring_open_first = frame_bytes[0];
      ring_open       = 1'b1;
    end
  endtask

  task automatic ring_send(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input bit into_reset);
    logic [7:0] frame_bytes [8];
    ring_tag       = (ring_tag + 1) % 128;
    frame_bytes[0] = {write, 7'(ring_tag)};
    frame_bytes[1] = address[15:8];
    frame_bytes[2] = address[7:0];
    frame_bytes[3] = data[31:24];
    frame_bytes[4] = data[23:16];
    frame_bytes[5] = data[15:8];
    frame_bytes[6] = data[7:0];
    frame_bytes[7] = 8'h00;
    ring_frame(frame_bytes, write ? 7 : 3, into_reset, 1'b1);
  endtask

  task automatic ring_wait(input int prior, input int timeout_cycles, output bit got,
                           output logic [7:0] status, output logic [31:0] data);
    int waited;
    waited = 0;
    while (resp_total == prior && waited < timeout_cycles) begin
      @(posedge clk_ring);
      waited++;
    end
    got    = (resp_total != prior);
    status = got ? resp_status : 8'hFF;
    data   = got ? resp_data : 32'h0;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output bit got, output logic [7:0] status, output logic [31:0] read_data);
    int prior;
    prior = resp_total;
    ring_send(write, address, data, 1'b0);
    ring_wait(prior, 600, got, status, read_data);
    if (got && write && read_data != 32'h0)
      fail($sformatf("write response to %h carries data %h", address, read_data));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit          got;
    logic [7:0]  status;
    logic [31:0] unused;
    ring_access(1'b1, address, data, got, status, unused);
    if (!got)
      fail($sformatf("no response to write of %h to %h", data, address));
    else if (status != ST_DONE)
      fail($sformatf("write of %h to %h answered %h", data, address, status));
  endtask

  // Setup writes go out at the closest spacing. Each returns as its response
  // sends the last byte, so that the next frame starts in the following
  // cycle. ring_settle lets the last response end before any other access.
  task automatic setup_write(input logic [15:0] address, input logic [31:0] data);
    bit          seen;
    logic [31:0] response_data;
    ring_send(1'b1, address, data, 1'b0);
    wait_response_byte(6, seen);
    response_data = {resp_bytes[2], resp_bytes[3], resp_bytes[4], resp_bytes[5]};
    if (!seen)
      fail($sformatf("no response to write of %h to %h", data, address));
    else if (resp_bytes[1] != ST_DONE)
      fail($sformatf("write of %h to %h answered %h", data, address, resp_bytes[1]));
    else if (response_data != 32'h0)
      fail($sformatf("write response to %h carries data %h", address, response_data));
  endtask

  task automatic ring_settle();
    while (resp_len != 0) begin
      @(posedge clk_ring);
      #1.0;
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit         got;
    logic [7:0] status;
    ring_access(1'b0, address, 32'h0, got, status, data);
    if (!got)
      fail($sformatf("no response to read of %h", address));
    else if (status != ST_DONE)
      fail($sformatf("read of %h answered %h", address, status));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic status_expect(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] expected, input string what);
    bit          got;
    logic [7:0]  status;
    logic [31:0] read_data;
    ring_access(write, address, data, got, status, read_data);
    if (!got)
      fail($sformatf("%s: no response for %h", what, address));
    else if (status != expected)
      fail($sformatf("%s: %s of %h answered %h, expected %h", what, write ? "write" : "read", address,
                     status, expected));
    else if (status != ST_DONE && read_data != 32'h0)
      fail($sformatf("%s: refused access to %h returns data %h", what, address, read_data));
  endtask

  // A response ends about 20 clk_ring cycles after the last byte of its
  // request, and a COEF access may wait 16 more for the store, so RING_QUIET
  // cycles without one show that none was sent.
  localparam int RING_QUIET = 48;

  task automatic ring_quiet(input int cycles);
    int prior;
    prior = resp_total;
    repeat (cycles) @(posedge clk_ring);
    if (resp_total != prior)
      fail("response to a request that should have had none");
  endtask

  // ==========================================================================
  // Resets and scheduling
  // ==========================================================================

  // Long waits sleep for most of the span, because a wait on a counter that
  // changes every cycle is checked by the scheduler at every edge. Waits on
  // the stream and ring counters all loop on @(stream or ring_high), since
  // each distinct wait expression adds a trigger that the scheduler polls
  // at every step.
  task automatic wait_edge(input longint target);
    if (target > edge_count + 4)
      #(real'(target - edge_count - 2) * period_ns);
    while (edge_count < target)
      @(posedge clk_smp);
  endtask

  task automatic wait_samples(input longint count);
    wait_edge(edge_count + count);
  endtask

  task automatic reset_both(input real hold_ns);
    @(posedge clk_smp);
    #3.0;
    rst_smp_n   = 1'b0;
    rst_ring_n  = 1'b0;
    ring_open   = 1'b0;
    adc_mode    = ADC_ZERO;
    credit_auto = 1'b0;
    credit_hold = 1'b0;
    clear_schedule();
    #(hold_ns);
    rst_ring_n = 1'b1;
    #7.0;
    rst_smp_n  = 1'b1;
    while (stream < 16 || ring_high < 3)
      @(stream or ring_high);
  endtask

  task automatic credits_start();
    credit_auto = 1'b1;
    credit_owed = credit_owed + 8;
  endtask

  // next stream sample at least lead samples ahead with the given phase modulo 16
  function automatic longint sample_at_phase(input longint lead, input int phase);
    longint sample;
    sample = stream + lead;
    while (sample % 16 != longint'(phase))
      sample++;
    return sample;
  endfunction

  function automatic int schedule_ramp(input longint sample, input int profile, input int kind, input real amplitude);
    int index;
    index = ramp_total;
    if (index >= RAMP_DEPTH) begin
      fail("ramp schedule full");
      return 0;
    end
    if (sample <= stream + 1)
      fail($sformatf("ramp at sample %0d scheduled too late", sample));
    ramp_at[index]   = sample;
    ramp_prof[index] = profile;
    ramp_kind[index] = kind;
    ramp_amp[index]  = amplitude;
    ramp_total++;
    return index;
  endfunction

  task automatic wait_ramp(input int index);
    if (index < ramp_total && ramp_ptr <= index)
      wait_samples(ramp_at[index] - stream);
    while (ramp_ptr <= index)
      @(posedge clk_smp);
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  // recommended table word: cosine in bits 31:16, sine in bits 15:0
  function automatic logic [31:0] sine_table_entry(input int i);
    real angle;
    int  cosine;
    int  sine;
    angle  = 6.283185307179586 * (real'(i) + 0.5) / 2048.0;
    cosine = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
    sine   = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
    return {16'(cosine), 16'(sine)};
  endfunction

  task automatic load_sine_table();
    for (int i = 0; i < 512; i++) begin
      table_word[i] = sine_table_entry(i);
      setup_write(A_TABLE + 16'(i), table_word[i]);
    end
    ring_settle();
  endtask

  // FIR_COEF above the centre tap is not mapped, which gives FIR_TAPS
  task automatic discover_fir();
    bit          got;
    logic [7:0]  status;
    logic [31:0] value;
    int          mapped;
    mapped = 0;
    for (int m = 0; m < 13; m++) begin
      ring_access(1'b0, A_FIR_COEF + 16'(m), 32'h0, got, status, value);
      if (!got) begin
        fail($sformatf("no response to FIR_COEF[%0d]", m));
        break;
      end
      if (status == ST_UNMAPPED)
        break;
      if (status != ST_DONE)
        fail($sformatf("FIR_COEF[%0d] read answered %h", m, status));
      if (m < 12)
        fir_tap[m] = value[15:0];
      if (value[31:16] != 16'h0)
        fail($sformatf("FIR_COEF[%0d] reads %h, upper half not zero", m, value));
      mapped++;
    end
    fir_taps = 2 * mapped - 1;
    if (mapped < 6 || mapped > 12)
      fail($sformatf("%0d FIR_COEF registers mapped, FIR_TAPS %0d outside 11 to 23", mapped, fir_taps));
    if (mapped < 1)
      fir_taps = 1;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam logic [63:0] MARK = 64'hFFFF_FFFF_FFFF_FFFE;

  task automatic case_load(input string name, output bit ok);
    string base;
    base = {"tests/cases/", name, "/"};
    ok   = 1'b1;
    for (int i = 0; i < 8; i++)
      meta_mem[i] = MARK[31:0];
    for (int i = 0; i < SETUP_DEPTH; i++)
      setup_mem[i] = MARK[47:0];
    for (int i = 0; i < RAMP_DEPTH; i++)
      ramps_mem[i] = MARK[31:0];
    for (int i = 0; i < ADC_DEPTH; i++)
      adc_mem[i] = MARK;
    for (int i = 0; i < LINK_DEPTH; i++)
      link_mem[i] = MARK;
    for (int i = 0; i < CHIRP_DEPTH; i++)
      chirp_mem[i] = MARK[39:0];
    for (int i = 0; i < STATUS_DEPTH; i++)
      status_mem[i] = MARK[47:0];
    $readmemh({base, "meta.hex"}, meta_mem);
    $readmemh({base, "setup.hex"}, setup_mem);
    $readmemh({base, "ramps.hex"}, ramps_mem);
    $readmemh({base, "adc.hex"}, adc_mem);
    $readmemh({base, "link.hex"}, link_mem);
    $readmemh({base, "chirp.hex"}, chirp_mem);
    $readmemh({base, "status.hex"}, status_mem);

    // lines up to each sentinel
    if (meta_mem[4] != 32'hFFFF_FFFF || meta_mem[0] == MARK[31:0]) begin
      fail($sformatf("case %s: meta.hex missing or without its sentinel", name));
      ok = 1'b0;
    end
    setup_lines = 0;
    while (setup_lines < SETUP_DEPTH && setup_mem[setup_lines] != 48'hFFFF_FFFF_FFFF
           && setup_mem[setup_lines] != MARK[47:0])
      setup_lines++;
    if (setup_lines >= SETUP_DEPTH || setup_mem[setup_lines] != 48'hFFFF_FFFF_FFFF) begin
      fail($sformatf("case %s: setup.hex missing or without its sentinel", name));
      ok = 1'b0;
    end
    ramp_lines = 0;
    while (ramp_lines < RAMP_DEPTH && ramps_mem[ramp_lines] != 32'hFFFF_FFFF
           && ramps_mem[ramp_lines] != MARK[31:0])
      ramp_lines++;
    if (ramp_lines >= RAMP_DEPTH || ramps_mem[ramp_lines] != 32'hFFFF_FFFF || ramp_lines == 0) begin
      fail($sformatf("case %s: ramps.hex missing, empty or without its sentinel", name));
      ok = 1'b0;
    end
    adc_count = int'(meta_mem[3]);
    if (adc_count <= 0 || adc_count >= ADC_DEPTH || adc_mem[adc_count] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("case %s: adc.hex does not end with its sentinel after %0d lines", name, adc_count));
      ok = 1'b0;
    end
    link_lines = 0;
    while (link_lines + 3 <= LINK_DEPTH && link_mem[link_lines] != 64'hFFFF_FFFF_FFFF_FFFF
           && link_mem[link_lines] != MARK)
      link_lines += 3;
    if (link_lines + 3 > LINK_DEPTH || link_mem[link_lines] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("case %s: link.hex missing or without its sentinel", name));
      ok = 1'b0;
    end
    chirp_lines = 0;
    while (chirp_lines < CHIRP_DEPTH && chirp_mem[chirp_lines] != 40'hFF_FFFF_FFFF
           && chirp_mem[chirp_lines] != MARK[39:0])
      chirp_lines++;
    if (chirp_lines >= CHIRP_DEPTH || chirp_mem[chirp_lines] != 40'hFF_FFFF_FFFF) begin
      fail($sformatf("case %s: chirp.hex missing or without its sentinel", name));
      ok = 1'b0;
    end
    status_lines = 0;
    while (status_lines < STATUS_DEPTH && status_mem[status_lines] != 48'hFFFF_FFFF_FFFF
           && status_mem[status_lines] != MARK[47:0])
      status_lines++;
    if (status_lines >= STATUS_DEPTH || status_mem[status_lines] != 48'hFFFF_FFFF_FFFF) begin
      fail($sformatf("case %s: status.hex missing or without its sentinel", name));
      ok = 1'b0;
    end
    if (ok)
      note($sformatf("case %s: %0d setup writes, %0d ramps, %0d ADC lines, %0d frames, %0d chirp writes, %0d status reads, flags %0h",
                     name, setup_lines, ramp_lines, adc_count, link_lines / 3, chirp_lines, status_lines,
                     meta_mem[2]));
  endtask

  // setup writes, with what the bench needs to know about them
  task automatic case_setup();
    logic [15:0] address;
    logic [31:0] data;
    for (int i = 0; i < setup_lines; i++) begin
      address = setup_mem[i][47:32];
      data    = setup_mem[i][31:0];
      if (address >= A_TABLE && address < A_TABLE + 16'd512)
        table_word[address - A_TABLE] = data;
      if (address >= A_FIR_COEF && address < A_FIR_COEF + 16'd12)
        fir_tap[address - A_FIR_COEF] = data[15:0];
      if (address >= A_PROFILE_CFG && address < A_PROFILE_CFG + 16'd8)
        cfg_shift[address - A_PROFILE_CFG] = data[1:0];
      if (address == A_CTRL)
        cfg_ctrl = data;
      setup_write(address, data);
    end
    ring_settle();
  endtask

  // entries a chirp of the given length leaves in its history buffer
  function automatic int history_entries(input longint length, input longint ramp_sample, input int shift);
    longint rho;
    longint last_block;
    longint entries;
    rho = 15 - ((ramp_sample + 48) % 16);
    if (length - 1 - rho < 0)
      return 0;
    last_block = (length - 1 - rho) / 16;
    entries    = (last_block >> shift) + 1;
    return (entries > 1024) ? 1024 : int'(entries);
  endfunction

  // workload history check: count and sum of each closed buffer
  int history_checked = 0;
  bit history_done    = 1'b0;

  task automatic history_watch();
    longint      length;
    longint      read_edge;
    int          expected;
    logic [31:0] count;
    logic [31:0] sum;
    history_checked = 0;
    for (int i = 0; i + 1 < ramp_total; i++) begin
      wait_ramp(i + 1);
      length = ramp_at[i + 1] - ramp_at[i];
      if (i + 2 < ramp_total)
        read_edge = ramp_edge[i + 1] + (((ramp_at[i + 2] - ramp_at[i + 1]) / 2 < 8192)
                                       ? (ramp_at[i + 2] - ramp_at[i + 1]) / 2 : 8192);
      else
        read_edge = ramp_edge[i + 1] + 8192;
      wait_edge(read_edge);
      expected = history_entries(length, ramp_at[i], int'(cfg_shift[ramp_prof[i]]));
      reg_read((i % 2 == 0) ? A_HIST_COUNT_A : A_HIST_COUNT_B, count);
      reg_read((i % 2 == 0) ? A_HIST_SUM_A : A_HIST_SUM_B, sum);
      note($sformatf("chirp %0d (%0d cycles, buffer %s): HIST_COUNT %0d, HIST_SUM %h", i + 1, length,
                     (i % 2 == 0) ? "A" : "B", count, sum));
      if (count != 32'(expected))
        fail($sformatf("chirp %0d of %0d cycles wrote %0d history entries, expected %0d", i + 1, length,
                       count, expected));
      if (length == 16384 && count != 32'd1024)
        fail($sformatf("16,384-cycle chirp %0d wrote %0d history entries", i + 1, count));
      history_checked++;
    end
    history_done = 1'b1;
  endtask

  // Without fresh, the run goes on from the rst_smp_n pulse that came before,
  // and the caller returns the initial credits.
  task automatic case_run(input string name, input bit workload, input bit fresh);
    bit          ok;
    longint      first_ramp;
    longint      end_sample;
    longint      limit_edge;
    bit          sums_listed [2];

    case_load(name, ok);
    if (!ok) begin
      fail($sformatf("case %s cannot run", name));
      return;
    end

    // reset and setup
    link_cmp_on  = 1'b0;
    chirp_cmp_on = 1'b0;
    if (fresh) begin
      reset_both(400.0);
      credits_start();
    end
    chirp_ptr        = 0;
    chirp_mismatches = 0;
    chirp_cmp_on     = meta_mem[2][1];
    expect_steady = 1'b1;
    case_setup();

    // first ramp start at the case's phase, then the listed offsets
    first_ramp = sample_at_phase(2, int'(meta_mem[0][3:0]));
    for (int i = 0; i < ramp_lines; i++)
      void'(schedule_ramp(first_ramp + longint'(ramps_mem[i][27:0]), int'(ramps_mem[i][30:28]),
                          KIND_PLAIN, 0.0));
    if (ramps_mem[0][27:0] != 28'h0)
      fail($sformatf("case %s: first ramp offset %0d, not 0", name, ramps_mem[0][27:0]));
    adc_base = first_ramp + 48;
    adc_mode = ADC_CASE;
    end_sample = adc_base + adc_count + longint'(meta_mem[1]);
    link_ptr         = 0;
    link_mismatches  = 0;
    link_cmp_started = 1'b0;
    link_tail_sample = adc_base + adc_count;
    link_end_sample  = end_sample;
    link_tail_frames = 0;
    link_extra       = 0;
    link_past_end    = 1'b0;
    link_cmp_on      = meta_mem[2][0];
    max_gap          = 0;

    // workload history check runs beside the stream
    history_done = !workload;
    if (workload)
      fork
        history_watch();
      join_none
    wait_samples(end_sample - stream);
    wait (history_done);

    // The frames of the last blocks leave the FIR and link after the case
    // ends. Comparison stops at the first frame of a block after the end.
    limit_edge = edge_count + 400;
    while (link_cmp_on && !link_past_end && edge_count < limit_edge)
      @(posedge clk_smp);
    if (link_cmp_on && !link_past_end)
      fail($sformatf("case %s: no frame of a block after the case's end within 400 cycles", name));
    link_cmp_on  = 1'b0;
    chirp_cmp_on = 1'b0;

    // completeness
    if (meta_mem[2][0]) begin
      if (!link_cmp_started)
        fail($sformatf("case %s: no frame with chirp number 1 and block 0", name));
      else if (link_ptr < link_lines)
        fail($sformatf("case %s: %0d of %0d expected frames seen", name, link_ptr / 3, link_lines / 3));
      else
        note($sformatf("case %s: %0d frames compared, %0d of them in the tail, %0d mismatches, %0d beyond the expected",
                       name, link_lines / 3, link_tail_frames, link_mismatches, link_extra));
    end
    if (meta_mem[2][1]) begin
      if (chirp_ptr < chirp_lines)
        fail($sformatf("case %s: %0d of %0d expected chirp writes seen", name, chirp_ptr, chirp_lines));
      else
        note($sformatf("case %s: %0d chirp writes compared, %0d mismatches", name, chirp_lines, chirp_mismatches));
    end
    if (meta_mem[2][2]) begin
      for (int i = 0; i < status_lines; i++)
        reg_expect(status_mem[i][47:32], status_mem[i][31:0], $sformatf("case %s status", name));
      note($sformatf("case %s: %0d status registers compared", name, status_lines));
    end

    // workload figures and history coverage
    if (workload) begin
      sums_listed[0] = 1'b0;
      sums_listed[1] = 1'b0;
      for (int i = 0; i < status_lines; i++) begin
        if (status_mem[i][47:32] == A_HIST_SUM_A)
          sums_listed[0] = 1'b1;
        if (status_mem[i][47:32] == A_HIST_SUM_B)
          sums_listed[1] = 1'b1;
      end
      if (!meta_mem[2][2] || !sums_listed[0] || !sums_listed[1])
        fail("workload case does not check HIST_SUM_A and HIST_SUM_B in its status");
      if (!cfg_ctrl[1])
        fail("workload case does not set CORR_EN, so no history is recorded");
      if (history_checked == 0)
        fail("workload history count was not checked on any chirp");
      workload_figures();
    end
  endtask

  // ==========================================================================
  // Workload figures
  // ==========================================================================

  task automatic workload_figures();
    int     latest;
    int     after_last;
    int     fits;
    longint load;
    longint worst;
    fits       = 0;
    worst      = -1;
    after_last = 0;
    for (int c = 0; c < commit_total && c < COMMIT_DEPTH; c++) begin
      if (ramp_total == 0 || commit_edge[c] <= ramp_edge[0])
        continue;
      latest = 0;
      for (int i = 0; i < ramp_total; i++)
        if (ramp_accepted[i] && ramp_edge[i] <= commit_edge[c])
          latest = i;

      // A commit after the last ramp start belongs to the chirp before it
      // first; any later one is the last chirp's own fit.
      if (latest == ramp_total - 1) begin
        after_last++;
        if (after_last > 1)
          continue;
      end
      if (latest == 0) begin
        fail("fit committed before the second ramp start");
        continue;
      end
      if (commit_prof[c] != ramp_prof[latest - 1])
        fail($sformatf("fit of chirp %0d (profile %0d) wrote profile %0d", latest, ramp_prof[latest - 1],
                       commit_prof[c]));
      load = commit_edge[c] - ramp_edge[latest];
      note($sformatf("fit of chirp %0d: word 7 at %0d cycles after ramp start %0d", latest, load, latest + 1));
      if (load > worst)
        worst = load;
      fits++;
    end
    if (fits == 0)
      fail("no fit was loaded, fit_load_cycles cannot be measured");
    if (frames_total < 2)
      fail("fewer than two frames, output_interval_cycles cannot be measured");
    $display("FIGURE output_interval_cycles %0d", max_gap);
    $display("FIGURE fit_load_cycles %0d", worst);
  endtask

  // ==========================================================================
  // Reference path (NCO, table, mixer, CIC, FIR)
  // ==========================================================================

  localparam int REF_LANES  = 8;
  localparam int REF_BLOCKS = LATE_BLOCK + CAPTURE_BLOCKS;

  // lane 2k is I of channel k and lane 2k + 1 its Q
  logic [27:0]        ref_integ [REF_LANES][3];
  logic [27:0]        ref_comb  [REF_LANES][3];
  logic signed [15:0] ref_out   [REF_LANES][REF_BLOCKS];

  function automatic void ref_clear();
    for (int lane = 0; lane < REF_LANES; lane++)
      for (int k = 0; k < 3; k++) begin
        ref_integ[lane][k] = 28'h0;
        ref_comb[lane][k]  = 28'h0;
      end
  endfunction

  // mixer outputs {Q, I} of sample x with the table LO at phase phi
  function automatic logic [31:0] ref_mix(input logic signed [11:0] x, input logic [31:0] phi);
    logic [31:0]        entry;
    logic signed [15:0] cos_table;
    logic signed [15:0] sin_table;
    logic signed [15:0] lo_cos;
    logic signed [15:0] lo_sin;
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    entry     = table_word[phi[29:21]];
    cos_table = entry[31:16];
    sin_table = entry[15:0];
    case (phi[31:30])
      2'd0:    begin lo_cos = cos_table;  lo_sin = sin_table;  end
      2'd1:    begin lo_cos = -sin_table; lo_sin = cos_table;  end
      2'd2:    begin lo_cos = -cos_table; lo_sin = -sin_table; end
      default: begin lo_cos = sin_table;  lo_sin = -cos_table; end
    endcase
    in_phase   = sat16((longint'(x) * longint'(lo_cos)) >>> 11);
    quadrature = sat16((-(longint'(x) * longint'(lo_sin))) >>> 11);
    return {quadrature, in_phase};
  endfunction

  // integrators of one lane, then its combs if the sample ends block
  // number block (negative when it ends none)
  function automatic void ref_cic(input int lane, input logic signed [15:0] value, input int block);
    logic [27:0] stage [4];
    ref_integ[lane][0] = ref_integ[lane][0] + 28'(value);
    ref_integ[lane][1] = ref_integ[lane][1] + ref_integ[lane][0];
    ref_integ[lane][2] = ref_integ[lane][2] + ref_integ[lane][1];
    if (block < 0)
      return;
    stage[0]             = ref_integ[lane][2];
    stage[1]             = stage[0] - ref_comb[lane][0];
    stage[2]             = stage[1] - ref_comb[lane][1];
    stage[3]             = stage[2] - ref_comb[lane][2];
    ref_comb[lane][0]    = stage[0];
    ref_comb[lane][1]    = stage[1];
    ref_comb[lane][2]    = stage[2];
    ref_out[lane][block] = stage[3][27:12];
  endfunction

  // symmetric FIR over the CIC blocks of one lane, zero before block 0
  function automatic logic signed [15:0] ref_fir(input int lane, input longint block);
    longint acc;
    longint tap;
    acc = 0;
    for (int i = 0; i < fir_taps; i++) begin
      tap = longint'(signed'(fir_tap[(i < fir_taps - 1 - i) ? i : fir_taps - 1 - i]));
      if (block - i >= 0)
        acc += tap * longint'(ref_out[lane][block - i]);
    end
    return sat16((acc + 16384) >>> 15);
  endfunction

  // Channel 0 outputs in both capture windows of a long chirp, from chirp
  // sample 0 on. The input is zero for the blocks before the chirp, so the
  // CIC and FIR start from a zero output history.
  task automatic channel0_model(input logic [31:0] residual [6], input int rho,
                                output logic [31:0] expected [CAPTURES]);
    logic [90:0]        d [6];
    logic [31:0]        theta;
    logic [31:0]        phi;
    logic [31:0]        mixed;
    logic signed [11:0] x;
    int                 block;
    bit                 block_end;

    for (int k = 0; k < 6; k++)
      d[k] = nco_start(residual[k], k);
    theta = 32'h0;
    ref_clear();
    block = 0;
    for (int t = 0; block < REF_BLOCKS; t++) begin
      phi   = theta + d[0][90:59];
      theta = theta + synth_if_word;
      for (int k = 0; k < 5; k++)
        d[k] = d[k] + d[k + 1];
      x         = burst(t) ? signed'(pattern12(t)) : 12'sh0;
      mixed     = (x != 12'sh0) ? ref_mix(x, phi) : 32'h0;
      block_end = t >= rho && (t - rho) % 16 == 0;
      ref_cic(0, mixed[15:0], block_end ? block : -1);
      ref_cic(1, mixed[31:16], block_end ? block : -1);
      if (block_end)
        block++;
    end

    for (int index = 0; index < CAPTURES; index++)
      expected[index] = {ref_fir(1, capture_block(index)), ref_fir(0, capture_block(index))};
  endtask

  // The last beat of a block's frame leaves the link 34 cycles after the
  // block's last sample, so the captures are judged CAPTURE_MARGIN cycles
  // after the last block of the window.
  localparam int CAPTURE_MARGIN = 100;

  // channel 0 of the first captures of a long chirp against one set
  task automatic capture_matches(input int index, input logic [31:0] residual [6], input int compared,
                                 output bit match, output int missing);
    logic [31:0] expected [CAPTURES];
    int          rho;
    int          slot;
    wait_ramp(index);
    wait_edge(ramp_edge[index] + 48 + 16 * (capture_block(compared - 1) + 1) + CAPTURE_MARGIN);
    rho     = 15 - int'((ramp_at[index] + 48) % 16);
    slot    = ramp_chirp_no[index] % 4;
    match   = 1'b1;
    missing = 0;
    channel0_model(residual, rho, expected);
    for (int j = 0; j < compared; j++)
      if (!cap_valid[slot][j])
        missing++;
      else if (cap_word[slot][j] != expected[j])
        match = 1'b0;
    if (missing > 0)
      match = 1'b0;
  endtask

  // ==========================================================================
  // Test: workload and the other cases
  // ==========================================================================

  task automatic test_case(input string name, input bit workload);
    case_run(name, workload, 1'b1);
    if (max_gap != 16)
      fail($sformatf("case %s: largest output interval %0d cycles, not 16", name, max_gap));
  endtask

  // ==========================================================================
  // Test: NCO start from a clear NCO_RUN
  // ==========================================================================

  localparam logic [31:0] START_IF_WORD = 32'h2000_0000;
  localparam int          START_CYCLES  = 1000;
  localparam int          START_MARGIN  = 8;

  logic signed [11:0] start_level [5];

  // Blocks from first_block on whose data agree with an NCO that starts at
  // stream sample start, and at the first block that differs, the summed
  // difference of its eight outputs. The blocks before the one holding
  // start carry zero data and leave the CIC and FIR at rest.
  function automatic int start_agreement(input longint start, input int first_block, input int last_block,
                                         output longint distance, output string detail);
    logic [31:0]        mixed;
    logic [63:0]        expected [3];
    longint             got_lane;
    longint             expected_lane;
    longint             sample;
    int                 base;
    int                 block_end;
    distance = 0;
    detail   = "";
    base     = int'(start / 16);
    ref_clear();
    for (int b = first_block; b <= last_block; b++) begin
      if (b >= base)
        for (int n = 0; n < 16; n++) begin
          sample    = 16 * longint'(b) + longint'(n);
          block_end = (n == 15) ? b - base : -1;
          for (int channel = 0; channel < 4; channel++) begin
            mixed = 32'h0;
            if (sample >= start)
              mixed = ref_mix(start_level[channel], 32'(sample - start) * START_IF_WORD);
            ref_cic(2 * channel, mixed[15:0], block_end);
            ref_cic(2 * channel + 1, mixed[31:16], block_end);
          end
        end
      for (int beat = 1; beat < 3; beat++) begin
        expected[beat] = 64'h0;
        if (b >= base)
          for (int k = 0; k < 4; k++)
            expected[beat][16 * k +: 16] = ref_fir(4 * (beat - 1) + k, b - base);
      end
      if (start_frame[b][1] != expected[1] || start_frame[b][2] != expected[2]) begin
        for (int beat = 1; beat < 3; beat++)
          for (int k = 0; k < 4; k++) begin
            got_lane      = longint'(signed'(start_frame[b][beat][16 * k +: 16]));
            expected_lane = longint'(signed'(expected[beat][16 * k +: 16]));
            distance     += (got_lane > expected_lane) ? got_lane - expected_lane : expected_lane - got_lane;
          end
        detail = $sformatf("block %0d: got %h %h expected %h %h", b, start_frame[b][1], start_frame[b][2],
                           expected[1], expected[2]);
        return b - first_block;
      end
    end
    return last_block - first_block + 1;
  endfunction

  // Constant inputs on every channel, IF_WORD an eighth of a cycle, and
  // NCO_RUN set with no ramp start. The first sample with a nonzero LO must
  // have phi = 0, then IF_WORD, 2 IF_WORD and on.
  task automatic nco_start_from_clear();
    logic [31:0] unused;
    logic [7:0]  status;
    logic [63:0] header;
    bit          got;
    int          prior;
    int          first_block;
    int          last_block;
    int          agreement;
    int          closest_agreement;
    int          match_count;
    longint      window_first;
    longint      window_last;
    longint      matched;
    longint      closest;
    longint      end_edge;
    longint      distance;
    longint      closest_distance;
    string       detail;
    string       closest_detail;

    reset_both(400.0);
    credits_start();
    expect_steady = 1'b1;
    for (int b = 0; b < START_BLOCKS; b++)
      start_seen[b] = 1'b0;
    start_capture_on = 1'b1;

    // constant level on every channel
    start_level[0] = 12'sd1000;
    start_level[1] = -12'sd1000;
    start_level[2] = 12'sd700;
    start_level[3] = 12'sd1500;
    start_level[4] = 12'sd1000;
    adc_level = {start_level[4], start_level[3], start_level[2], start_level[1], start_level[0]};
    adc_mode  = ADC_LEVEL;

    // table words of the two indices that this IF_WORD reads
    for (int i = 0; i < 512; i += 256) begin
      table_word[i] = sine_table_entry(i);
      reg_write(A_TABLE + 16'(i), table_word[i]);
    end
    reg_write(A_IF_WORD, START_IF_WORD);
    wait_samples(100);

    // The write is performed between its last request byte and the end of
    // its response. The margin covers the LO and ADC pipelines, which move
    // the first sample that the write reaches by a few cycles.
    prior = resp_total;
    ring_send(1'b1, A_CTRL, 32'h0000_0031, 1'b0);
    window_first = stream - START_MARGIN;
    ring_wait(prior, 600, got, status, unused);
    window_last = stream + START_MARGIN;
    if (!got || status != ST_DONE)
      fail($sformatf("CTRL write with NCO_RUN answered %h", got ? status : 8'hFF));

    // FIR_TAPS is read while the frames come in
    end_edge = edge_count + START_CYCLES;
    discover_fir();
    wait_edge(end_edge);
    start_capture_on = 1'b0;
    expect_steady    = 1'b0;
    adc_mode         = ADC_ZERO;

    // every frame since the capture began
    first_block = -1;
    last_block  = -1;
    for (int b = 0; b < START_BLOCKS; b++)
      if (start_seen[b]) begin
        if (first_block < 0)
          first_block = b;
        last_block = b;
      end
    if (first_block < 0) begin
      fail("NCO start from a clear NCO_RUN: no frame before the first ramp start");
      return;
    end
    for (int b = first_block; b <= last_block; b++)
      if (!start_seen[b]) begin
        fail($sformatf("NCO start from a clear NCO_RUN: no frame of block %0d", b));
        return;
      end
    if (16 * longint'(first_block) > window_first || 16 * longint'(last_block) < window_last + START_CYCLES / 2) begin
      fail($sformatf("NCO start from a clear NCO_RUN: frames of blocks %0d to %0d do not span the start window %0d to %0d",
                     first_block, last_block, window_first, window_last));
      return;
    end
    // rho and profile are zero before the first ramp start
    for (int b = first_block; b <= last_block; b++) begin
      header = {8'hA5, 4'h0, 3'h0, 1'b0, 16'h0, 16'h0, 16'(b)};
      if (start_frame[b][0] != header)
        fail($sformatf("NCO start from a clear NCO_RUN: header of block %0d is %h", b, start_frame[b][0]));
    end

    // one start in the window must give the data of every block
    matched           = -1;
    match_count       = 0;
    closest           = -1;
    closest_agreement = -1;
    closest_distance  = 0;
    closest_detail    = "";
    for (longint start = window_first; start <= window_last; start++) begin
      agreement = start_agreement(start, first_block, last_block, distance, detail);
      if (agreement == last_block - first_block + 1) begin
        if (matched < 0)
          matched = start;
        match_count++;
      end
      else if (agreement > closest_agreement || (agreement == closest_agreement && distance < closest_distance))
        begin
          closest           = start;
          closest_agreement = agreement;
          closest_distance  = distance;
          closest_detail    = detail;
        end
    end
    if (matched < 0)
      fail($sformatf("NCO start from a clear NCO_RUN: link data of blocks %0d to %0d match no start at stream samples %0d to %0d; closest start %0d differs at %s",
                     first_block, last_block, window_first, window_last, closest, closest_detail));
    else
      note($sformatf("NCO start from a clear NCO_RUN: blocks %0d to %0d match a start at stream sample %0d, window %0d to %0d, %0d matching start(s)",
                     first_block, last_block, matched, window_first, window_last, match_count));
  endtask

  // ==========================================================================
  // Test: store initialization from a written, then reset, store
  // ==========================================================================

  // Both banks of every profile and both snapshots are filled with random
  // words before the reset, so that a profile never written after the reset
  // would load them if its valid flag were not cleared. The NCO start check
  // goes first, from a reset of its own.
  task automatic test_profiles();
    int first;
    nco_start_from_clear();
    reset_both(400.0);
    for (int p = 0; p < 8; p++)
      for (int bank = 0; bank < 2; bank++)
        for (int w = 0; w < 14; w++)
          setup_write(A_COEF + 16'(16 * p + w), rnd());
    ring_settle();
    reg_write(A_CTRL, 32'h0000_0033);
    first = schedule_ramp(sample_at_phase(20, 3), 1, KIND_PLAIN, 0.0);
    void'(schedule_ramp(ramp_at[first] + 100, 6, KIND_PLAIN, 0.0));
    wait_ramp(first + 1);
    wait_samples(200);
    if (commit_total < 16)
      fail($sformatf("%0d of 16 store fills reached the chirp port", commit_total));
    test_case("profiles", 1'b0);
  endtask

  // ==========================================================================
  // Test: closed correction loop
  // ==========================================================================

  localparam logic [31:0] LOOP_IF_WORD = 32'h1002_0000;
  localparam int          LOOP_CHIRPS  = 14;
  // Deviation bound once a chirp runs a set corrected twice, in 2^-16 cycle.
  // The chirp body settles to about 20, but the entry whose filter window
  // straddles the chirp boundary keeps about 1,100 in a spec-exact
  // simulation of this stimulus, so the bound is 1/32 cycle. A loop that
  // cycles returns to the injected peak of about 23,000.
  localparam int          LOOP_BOUND   = 2048;

  task automatic test_closed_loop();
    int          sequence_profile [LOOP_CHIRPS];
    int          generation [LOOP_CHIRPS];
    int          gen_of [8];
    longint      deviation [LOOP_CHIRPS];
    longint      residual [LOOP_CHIRPS];
    longint      passes [LOOP_CHIRPS];
    bit          seen [LOOP_CHIRPS];
    longint      peak;
    longint      first_sample;
    logic [31:0] count;
    logic [31:0] last_count;
    logic [31:0] value;
    int          latest;
    int          fit_chirp;
    int          c;

    // eight chirps on profile 0, then a mix of profiles 0 and 1
    for (int n = 0; n < LOOP_CHIRPS; n++) begin
      sequence_profile[n] = 0;
      generation[n]       = 0;
      deviation[n]        = -1;
      residual[n]         = -1;
      passes[n]           = -1;
      seen[n]             = 1'b0;
    end
    sequence_profile[8]  = 1;
    sequence_profile[10] = 1;
    sequence_profile[11] = 1;
    sequence_profile[12] = 1;
    loop_amp[0] = 0.30;
    loop_amp[1] = -0.20;

    reset_both(400.0);
    credits_start();
    expect_steady = 1'b1;
    load_sine_table();
    reg_write(A_IF_WORD, LOOP_IF_WORD);
    reg_write(A_REF_SLOPE, 32'h0);
    reg_write(A_PROFILE_CFG + 16'd0, 32'h0);
    reg_write(A_PROFILE_CFG + 16'd1, 32'h0);
    reg_write(A_CTRL, 32'h0000_0033);
    synth_if_word = LOOP_IF_WORD;
    adc_mode      = ADC_LOOP;

    first_sample = sample_at_phase(64, 9);
    for (int n = 0; n < LOOP_CHIRPS; n++)
      void'(schedule_ramp(first_sample + 16384 * n, sequence_profile[n], KIND_PLAIN, 0.0));

    // poll FIT_COUNT and read the fit's figures after each commit
    last_count = 32'h0;
    while (last_count < LOOP_CHIRPS && (ramp_ptr == 0 || edge_count < ramp_edge[0] + 16384 * (LOOP_CHIRPS + 2)))
      begin
        if (ramp_ptr == 0) begin
          wait_samples(200);
          continue;
        end
        reg_read(A_FIT_COUNT, count);
        if (count != last_count) begin
          latest = 0;
          for (int i = 0; i < ramp_ptr; i++)
            if (ramp_edge[i] <= edge_count)
              latest = i;
          fit_chirp = (ramp_ptr == LOOP_CHIRPS && latest == LOOP_CHIRPS - 1 && count == LOOP_CHIRPS)
                      ? LOOP_CHIRPS - 1 : latest - 1;
          if (count != last_count + 1)
            fail($sformatf("FIT_COUNT went from %0d to %0d between polls", last_count, count));
          if (fit_chirp < 0 || fit_chirp >= LOOP_CHIRPS || seen[fit_chirp])
            fail($sformatf("fit %0d committed during chirp %0d", count, latest));
          else begin
            reg_read(A_FIT_DEVIATION, value);
            deviation[fit_chirp] = longint'(value);
            reg_read(A_FIT_RESIDUAL, value);
            residual[fit_chirp] = longint'(value);
            reg_read(A_FIT_PASSES_RUN, value);
            passes[fit_chirp] = longint'(value);
            seen[fit_chirp]   = 1'b1;
          end
          last_count = count;
        end
        wait_samples(150);
      end

    // Set generation of each chirp: a fit of a chirp of generation g writes
    // generation g+1, which the profile's chirps run after its commit.
    for (int p = 0; p < 8; p++)
      gen_of[p] = 0;
    c = 0;
    for (int n = 0; n < LOOP_CHIRPS; n++) begin
      while (c < commit_total && c < COMMIT_DEPTH && commit_edge[c] < ramp_edge[n]) begin
        latest = -1;
        for (int i = 0; i < LOOP_CHIRPS; i++)
          if (ramp_edge[i] <= commit_edge[c])
            latest = i;
        if (latest >= 1)
          gen_of[commit_prof[c]] = generation[latest - 1] + 1;
        c++;
      end
      generation[n] = gen_of[sequence_profile[n]];
    end

    // the deviation falls by the second corrected set and stays down
    for (int n = 0; n < LOOP_CHIRPS; n++) begin
      peak = longint'(65536.0 * 32.0 / 27.0 * ((loop_amp[sequence_profile[n]] < 0.0)
                                               ? -loop_amp[sequence_profile[n]] : loop_amp[sequence_profile[n]]));
      $display("LOOP chirp %2d profile %0d generation %0d FIT_DEVIATION %6d FIT_RESIDUAL %6d passes %0d",
               n, sequence_profile[n], generation[n], deviation[n], residual[n], passes[n]);
      if (!seen[n])
        fail($sformatf("no fit committed for loop chirp %0d", n));
      else if (generation[n] == 0 && deviation[n] < peak * 8 / 10)
        fail($sformatf("chirp %0d on an uncorrected set shows deviation %0d, injected peak %0d", n,
                       deviation[n], peak));
      else if (generation[n] >= 2 && deviation[n] > LOOP_BOUND)
        fail($sformatf("chirp %0d after %0d corrections: deviation %0d above %0d", n, generation[n],
                       deviation[n], LOOP_BOUND));
    end
    if (generation[4] < 2)
      fail($sformatf("chirp 4 runs a set of generation %0d", generation[4]));
    reg_expect(A_FIT_ABORTS, 32'h0, "closed loop");
    reg_expect(A_FIT_SKIPS, 32'h0, "closed loop");
  endtask

  // ==========================================================================
  // Test: ring registers and access rules
  // ==========================================================================

  task automatic rw_check(input logic [15:0] address, input logic [31:0] mask, input string name);
    logic [31:0] patterns [4];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5C3_5A3C;
    patterns[3] = rnd();
    for (int i = 0; i < 4; i++) begin
      reg_write(address, patterns[i]);
      reg_expect(address, patterns[i] & mask, name);
    end
  endtask

  task automatic raw_frame(input logic [7:0] first, input int length);
    logic [7:0] frame_bytes [8];
    frame_bytes[0] = first;
    frame_bytes[1] = A_IF_WORD[15:8];
    frame_bytes[2] = A_IF_WORD[7:0];
    for (int i = 3; i < 8; i++)
      frame_bytes[i] = 8'h11 * 8'(i);
    ring_frame(frame_bytes, length, 1'b0, 1'b0);
  endtask

  // d of an idle chirp: the CORDIC angle of (0, 0) less the ideal ramp
  function automatic longint idle_theta16();
    longint z;
    z = 0;
    for (int n = 0; n < 16; n++)
      z += longint'($floor(1048576.0 * $atan($pow(2.0, -real'(n))) / 6.283185307179586 + 0.5));
    z = z % 1048576;
    return longint'(signed'(16'((z + 8) >>> 4)));
  endfunction

  task automatic test_registers();
    logic [31:0] set_one [14];
    logic [31:0] set_two [14];
    logic [31:0] set_three [14];
    logic [31:0] value;
    logic [15:0] read_only [17];
    logic [31:0] read_only_value [17];
    logic [15:0] unmapped [18];
    int          base_commits;
    int          first;
    int          third;
    int          fourth;
    int          entries;
    longint      theta;
    longint      sum;
    logic [31:0] slope;
    bit          got;
    logic [7:0]  status;
    int          prior;

    reset_both(400.0);
    credits_start();

    // reset values
    reg_expect(A_ID, 32'h4443_5201, "reset ID");
    reg_expect(A_CTRL, 32'h0000_0030, "reset CTRL");
    reg_expect(A_IF_WORD, 32'h0, "reset IF_WORD");
    reg_expect(A_REF_SLOPE, 32'h0, "reset REF_SLOPE");
    reg_expect(A_FIT_THRESH, 32'h0000_0400, "reset FIT_THRESH");
    for (int a = A_STATUS; a <= A_RAMP_IGNORED; a++)
      reg_expect(16'(a), 32'h0, "reset status register");
    for (int a = A_HIST_COUNT_A; a <= A_HIST_SUM_B; a++)
      reg_expect(16'(a), 32'h0, "reset history register");
    for (int p = 0; p < 8; p++)
      reg_expect(A_PROFILE_CFG + 16'(p), 32'h0, "reset PROFILE_CFG");
    discover_fir();
    for (int m = 0; m <= (fir_taps - 1) / 2 && m < 12; m++)
      if (fir_tap[m] != ((m == (fir_taps - 1) / 2) ? 16'h7FFF : 16'h0))
        fail($sformatf("FIR_COEF[%0d] resets to %h", m, fir_tap[m]));
    note($sformatf("FIR_TAPS %0d found from the mapped FIR_COEF registers", fir_taps));

    // read-write registers
    rw_check(A_CTRL, 32'h0000_0033, "CTRL");
    rw_check(A_IF_WORD, 32'hFFFF_FFFF, "IF_WORD");
    rw_check(A_REF_SLOPE, 32'h00FF_FFFF, "REF_SLOPE");
    rw_check(A_FIT_THRESH, 32'h0003_FFFF, "FIT_THRESH");
    for (int p = 0; p < 8; p++)
      rw_check(A_PROFILE_CFG + 16'(p), 32'h0000_0003, "PROFILE_CFG");
    for (int m = 0; m <= (fir_taps - 1) / 2; m++)
      rw_check(A_FIR_COEF + 16'(m), 32'h0000_FFFF, "FIR_COEF");
    reg_write(A_CTRL, 32'h0000_0030);
    reg_write(A_REF_SLOPE, 32'h0);
    reg_write(A_FIT_THRESH, 32'h0000_0400);
    reg_write(A_IF_WORD, 32'h0);
    for (int p = 0; p < 8; p++)
      reg_write(A_PROFILE_CFG + 16'(p), 32'h0);
    for (int m = 0; m <= (fir_taps - 1) / 2; m++)
      reg_write(A_FIR_COEF + 16'(m), (m == (fir_taps - 1) / 2) ? 32'h7FFF : 32'h0);

    // sine table, refused while NCO_RUN
    reg_write(A_TABLE + 16'd5, 32'h1234_5678);
    reg_expect(A_TABLE + 16'd5, 32'h1234_5678, "TABLE");
    reg_write(A_TABLE + 16'd511, 32'h8765_4321);
    reg_expect(A_TABLE + 16'd511, 32'h8765_4321, "TABLE");
    reg_write(A_CTRL, 32'h0000_0031);
    status_expect(1'b1, A_TABLE + 16'd5, 32'hDEAD_BEEF, ST_BUSY, "TABLE write with NCO_RUN");
    status_expect(1'b0, A_TABLE + 16'd5, 32'h0, ST_BUSY, "TABLE read with NCO_RUN");
    reg_write(A_CTRL, 32'h0000_0030);
    reg_expect(A_TABLE + 16'd5, 32'h1234_5678, "TABLE after a refused write");

    // coefficient sets: inactive bank, commit on word 13, chirp port send
    base_commits = commit_count[4];
    for (int w = 0; w < 14; w++) begin
      set_one[w] = rnd();
      set_two[w] = rnd();
    end
    for (int w = 0; w < 14; w++)
      reg_write(A_COEF + 16'(64 + w), set_one[w]);
    wait_samples(100);
    if (commit_count[4] != base_commits + 1)
      fail($sformatf("profile 4 commit sent %0d times", commit_count[4] - base_commits));
    else
      for (int w = 0; w < 8; w++)
        if (gen_words[4][w] != set_one[w])
          fail($sformatf("chirp port word %0d of profile 4: %h, written %h", w, gen_words[4][w], set_one[w]));
    for (int w = 0; w < 14; w++)
      reg_expect(A_COEF + 16'(64 + w), set_one[w], "COEF after commit");
    reg_expect(A_STATUS, 32'h0000_1000, "STATUS after a profile 4 commit");
    for (int w = 0; w < 13; w++)
      reg_write(A_COEF + 16'(64 + w), set_two[w]);
    for (int w = 0; w < 14; w++)
      reg_expect(A_COEF + 16'(64 + w), set_one[w], "COEF before word 13");
    reg_write(A_COEF + 16'(64 + 13), set_two[13]);
    wait_samples(100);
    if (commit_count[4] != base_commits + 2)
      fail("second profile 4 set not sent once");
    else
      for (int w = 0; w < 8; w++)
        if (gen_words[4][w] != set_two[w])
          fail($sformatf("chirp port word %0d of profile 4: %h, written %h", w, gen_words[4][w], set_two[w]));
    for (int w = 0; w < 14; w++)
      reg_expect(A_COEF + 16'(64 + w), set_two[w], "COEF after second commit");
    status_expect(1'b0, A_COEF + 16'(64 + 14), 32'h0, ST_UNMAPPED, "COEF word 14");
    status_expect(1'b1, A_COEF + 16'(64 + 15), 32'h1, ST_UNMAPPED, "COEF word 15");
    reg_write(A_CTRL, 32'h0000_0032);
    status_expect(1'b1, A_COEF + 16'(64 + 0), 32'h0BAD_0BAD, ST_BUSY, "COEF write with CORR_EN");
    status_expect(1'b1, A_COEF + 16'(64 + 13), 32'h0BAD_0BAD, ST_BUSY, "COEF word 13 with CORR_EN");
    reg_expect(A_COEF + 16'(64 + 0), set_two[0], "COEF read with CORR_EN");
    reg_write(A_CTRL, 32'h0000_0030);
    wait_samples(100);
    if (commit_count[4] != base_commits + 2)
      fail("refused COEF write reached the chirp port");

    // ramps: accepted, ignored, snapshots, history of idle chirps
    for (int w = 0; w < 14; w++) begin
      set_three[w] = rnd();
      reg_write(A_COEF + 16'(32 + w), set_three[w]);
    end
    slope = 32'h0000_4000;
    reg_write(A_REF_SLOPE, slope);
    reg_write(A_PROFILE_CFG + 16'd2, 32'h1);
    reg_write(A_CTRL, 32'h0000_0032);
    first = schedule_ramp(sample_at_phase(40, 5), 2, KIND_PLAIN, 0.0);
    void'(schedule_ramp(ramp_at[first] + 63, 3, KIND_PLAIN, 0.0));
    third = schedule_ramp(ramp_at[first] + 176, 3, KIND_PLAIN, 0.0);
    wait_ramp(third);
    wait_samples(600);
    reg_expect(A_CHIRP_COUNT, 32'd2, "CHIRP_COUNT");
    reg_expect(A_RAMP_IGNORED, 32'd1, "RAMP_IGNORED");
    reg_expect(A_STATUS, 32'h0000_1402, "STATUS after two recorded chirps");
    for (int w = 0; w < 14; w++)
      reg_expect(A_SNAP + 16'(w), set_three[w], "SNAP of buffer A");
    for (int w = 0; w < 14; w++)
      reg_expect(A_SNAP + 16'(16 + w), 32'h0, "SNAP of buffer B, profile never written");
    entries = history_entries(176, ramp_at[first], 1);
    theta   = idle_theta16();
    sum     = 0;
    for (int k = 0; k < entries; k++)
      sum += sat18(theta - ((longint'(2 * k) * longint'(slope)) >>> 8));
    reg_expect(A_HIST_COUNT_A, 32'(entries), "HIST_COUNT_A of a 176-cycle chirp, HIST_SHIFT 1");
    reg_expect(A_HIST_SUM_A, 32'(sum), "HIST_SUM_A of an idle chirp");
    reg_expect(A_FIT_SKIPS, 32'd1, "FIT_SKIPS after a chirp of fewer than 64 entries");

    // a ramp start with CORR_EN clear ends chirp B and records nothing
    reg_write(A_CTRL, 32'h0000_0030);
    fourth = schedule_ramp(stream + 100, 0, KIND_PLAIN, 0.0);
    wait_ramp(fourth);
    wait_samples(600);
    entries = history_entries(ramp_at[fourth] - ramp_at[third], ramp_at[third], 0);
    sum     = 0;
    for (int k = 0; k < entries; k++)
      sum += sat18(theta - ((longint'(k) * longint'(slope)) >>> 8));
    reg_expect(A_HIST_COUNT_B, 32'(entries), "HIST_COUNT_B of a chirp ended by an unrecorded one");
    reg_expect(A_HIST_SUM_B, 32'(sum), "HIST_SUM_B of an idle chirp");
    reg_expect(A_FIT_COUNT, 32'd0, "FIT_COUNT after short chirps");
    reg_expect(A_CHIRP_COUNT, 32'd3, "CHIRP_COUNT");
    reg_expect(A_STATUS, 32'h0000_1402, "STATUS after an unrecorded chirp");
    reg_write(A_REF_SLOPE, 32'h0);

    // read-only registers refuse writes
    read_only[0] = A_ID;
    read_only[1] = A_STATUS;
    for (int i = 0; i < 9; i++)
      read_only[2 + i] = A_FIT_COUNT + 16'(i);
    for (int i = 0; i < 4; i++)
      read_only[11 + i] = A_HIST_COUNT_A + 16'(i);
    read_only[15] = A_SNAP;
    read_only[16] = A_SNAP + 16'd29;
    for (int i = 0; i < 17; i++)
      reg_read(read_only[i], read_only_value[i]);
    for (int i = 0; i < 17; i++) begin
      status_expect(1'b1, read_only[i], 32'h5A5A_A5A5, ST_UNMAPPED, "write to a read-only register");
      reg_expect(read_only[i], read_only_value[i], "read-only register after a write");
    end

    // unmapped addresses
    unmapped[0]  = 16'h00F;
    unmapped[1]  = 16'h014;
    unmapped[2]  = 16'h01F;
    unmapped[3]  = 16'h028;
    unmapped[4]  = 16'h02F;
    unmapped[5]  = A_FIR_COEF + 16'((fir_taps + 1) / 2);
    unmapped[6]  = 16'h03F;
    unmapped[7]  = 16'h100;
    unmapped[8]  = 16'h1FF;
    unmapped[9]  = 16'h40E;
    unmapped[10] = 16'h47F;
    unmapped[11] = 16'h480;
    unmapped[12] = 16'h50E;
    unmapped[13] = 16'h520;
    unmapped[14] = 16'h600;
    unmapped[15] = 16'h1000;
    unmapped[16] = 16'h8000;
    unmapped[17] = 16'hFFFF;
    for (int i = 0; i < 18; i++) begin
      status_expect(1'b0, unmapped[i], 32'h0, ST_UNMAPPED, "read of an unmapped address");
      status_expect(1'b1, unmapped[i], 32'hFFFF_FFFF, ST_UNMAPPED, "write to an unmapped address");
    end
    reg_expect(A_IF_WORD, 32'h0, "IF_WORD after unmapped writes");
    reg_expect(A_CTRL, 32'h0000_0030, "CTRL after unmapped writes");

    // a frame during a pending request, and during its response
    prior = resp_total;
    ring_send(1'b0, A_ID, 32'h0, 1'b0);
    raw_frame(8'h80 | 8'h55, 7);
    ring_wait(prior, 600, got, status, value);
    if (!got || status != ST_DONE || value != 32'h4443_5201)
      fail("request before an overlapping frame not answered normally");
    ring_quiet(RING_QUIET);
    prior = resp_total;
    ring_send(1'b0, A_ID, 32'h0, 1'b0);
    wait (ring_out_frame == 1'b1 || resp_total != prior);
    raw_frame(8'h80 | 8'h56, 7);
    ring_wait(prior, 600, got, status, value);
    if (!got || status != ST_DONE)
      fail("request answered wrongly around a frame sent during its response");
    ring_quiet(RING_QUIET);
    reg_expect(A_IF_WORD, 32'h0, "IF_WORD after discarded overlapping writes");

    // frames of the wrong length
    raw_frame(8'h80 | 8'h21, 3);
    ring_quiet(RING_QUIET);
    raw_frame(8'h80 | 8'h22, 6);
    ring_quiet(RING_QUIET);
    raw_frame(8'h80 | 8'h23, 8);
    ring_quiet(RING_QUIET);
    raw_frame(8'h24, 2);
    ring_quiet(RING_QUIET);
    raw_frame(8'h25, 5);
    ring_quiet(RING_QUIET);
    raw_frame(8'h26, 7);
    ring_quiet(RING_QUIET);
    reg_expect(A_IF_WORD, 32'h0, "IF_WORD after frames of the wrong length");
    reg_expect(A_ID, 32'h4443_5201, "ID after frames of the wrong length");
    ring_spacing();
    store_contention();
    ramp_meets_first_block();
  endtask

  // ==========================================================================
  // Test: ring requests at the closest spacing
  // ==========================================================================

  // Returns just after the rising edge at which the current response's byte
  // count reaches count, so that a frame begun next has its first byte
  // sampled in the following cycle.
  task automatic wait_response_byte(input int count, output bit seen);
    int waited;
    waited = 0;
    seen   = 1'b0;
    while (!seen && waited < 400) begin
      @(posedge clk_ring);
      #1.0;
      waited++;
      seen = (resp_len == count);
    end
  endtask

  task automatic ring_spacing();
    localparam int REQUESTS = 24;
    logic [15:0] address [4];
    logic [31:0] mask [4];
    logic [31:0] shadow [4];
    logic [7:0]  first [REQUESTS];
    bit          write [REQUESTS];
    logic [31:0] expected [REQUESTS];
    logic [31:0] value;
    logic [31:0] held;
    logic [7:0]  status;
    bit          seen;
    bit          got;
    int          prior;
    int          slot;

    address[0] = A_IF_WORD;
    address[1] = A_FIT_THRESH;
    address[2] = A_REF_SLOPE;
    address[3] = A_TABLE + 16'd7;
    mask[0]    = 32'hFFFF_FFFF;
    mask[1]    = 32'h0003_FFFF;
    mask[2]    = 32'h00FF_FFFF;
    mask[3]    = 32'hFFFF_FFFF;
    for (int r = 0; r < 4; r++)
      reg_read(address[r], shadow[r]);

    // writes and read-backs back to back, tags running through 7'h7F
    ring_tag = 117;
    prior    = resp_total;
    for (int i = 0; i < REQUESTS; i++) begin
      slot     = (i / 2) % 4;
      write[i] = (i % 2 == 0) || (i % 7 == 3);
      if (write[i]) begin
        value         = rnd();
        shadow[slot]  = value & mask[slot];
        expected[i]   = 32'h0;
      end
      else begin
        value       = 32'h0;
        expected[i] = shadow[slot];
      end
      if (i > 0) begin
        wait_response_byte(6, seen);
        if (!seen) begin
          fail($sformatf("closest spacing: no response byte 6 to request %0d", i - 1));
          break;
        end
      end
      ring_send(write[i], address[slot], value, 1'b0);
      first[i] = {write[i], 7'(ring_tag)};
    end
    ring_wait(prior + REQUESTS - 1, 600, got, status, value);
    ring_quiet(40);
    if (resp_total != prior + REQUESTS)
      fail($sformatf("closest spacing: %0d responses to %0d requests", resp_total - prior, REQUESTS));
    else
      for (int i = 0; i < REQUESTS; i++) begin
        slot = (prior + i) % 64;
        if (log_first[slot] != first[i] || log_status[slot] != ST_DONE || log_data[slot] != expected[i])
          fail($sformatf("closest spacing: request %0d (%h) answered %h status %h data %h, expected data %h",
                         i, first[i], log_first[slot], log_status[slot], log_data[slot], expected[i]));
      end
    for (int r = 0; r < 4; r++)
      reg_expect(address[r], shadow[r], "register after requests at the closest spacing");

    // Each pass takes seven requests, so the second meets every frame with
    // the other toggle parity of the handshake.
    for (int parity = 0; parity < 2; parity++) begin
      // a frame whose first byte meets the last response byte is discarded
      held  = rnd() & 32'h0003_FFFF;
      prior = resp_total;
      ring_send(1'b1, A_FIT_THRESH, held, 1'b0);
      wait_response_byte(5, seen);
      if (!seen)
        fail("no fifth response byte to the write before an overlapping frame");
      raw_frame(8'h80 | 8'h58, 7);
      ring_wait(prior, 600, got, status, value);
      if (!got || status != ST_DONE)
        fail($sformatf("write before a frame that meets its last response byte answered %h", status));
      ring_quiet(RING_QUIET);
      reg_expect(A_FIT_THRESH, held, "write followed by a frame meeting its last response byte");
      reg_expect(A_IF_WORD, shadow[0], "IF_WORD after a frame meeting the last response byte");

      // a write held while an overlapping write frame arrives
      held  = rnd() & 32'h0003_FFFF;
      prior = resp_total;
      ring_send(1'b1, A_FIT_THRESH, held, 1'b0);
      raw_frame(8'h80 | 8'h59, 7);
      ring_wait(prior, 600, got, status, value);
      if (!got || status != ST_DONE)
        fail($sformatf("write overlapped by a second write frame answered %h", status));
      ring_quiet(RING_QUIET);
      reg_expect(A_FIT_THRESH, held, "write overlapped by a second write frame");
      reg_expect(A_IF_WORD, shadow[0], "IF_WORD after a discarded overlapping write");
      reg_expect(A_ID, 32'h4443_5201, "ID between overlap trials");
    end
  endtask

  // ==========================================================================
  // Test: ring accesses that meet the loader
  // ==========================================================================

  localparam int PORT_PROFILE = 5;

  logic [31:0] port_set [14];

  // Word w of set n of the port profile. No byte equals the same byte of
  // ID, so a response that carries the previous answer's data is seen.
  function automatic logic [31:0] port_word(input int set, input int word);
    return 32'h1122_3344 + 32'h0808_0808 * 32'(set) + 32'h0101_0101 * 32'(word);
  endfunction

  // COEF access with a ramp start at the pins offset cycles after its first
  // byte, so that the loader holds the port when the request arrives
  task automatic access_meets_loader(input bit write, input int word, input logic [31:0] data,
                                     input int offset, output logic [7:0] status,
                                     output logic [31:0] value, output longint latency);
    bit got;
    req_started = 1'b0;
    fork
      ring_access(write, A_COEF + 16'(16 * PORT_PROFILE + word), data, got, status, value);
      begin
        wait (req_started);
        wait_edge(req_first_edge + offset);
        manual_profile = 3'(PORT_PROFILE);
        manual_ramps   = 1;
      end
    join
    latency = resp_end_edge - req_first_edge;
    if (!got) begin
      status = 8'hFF;
      fail($sformatf("no response to a COEF access meeting the loader, offset %0d", offset));
    end
  endtask

  // Each pass sends two requests per read, so one filler request between
  // the passes gives the second the other parity of the handshake toggle.
  task automatic store_contention();
    logic [31:0] value;
    logic [31:0] chirps;
    logic [7:0]  status;
    longint      latency;
    longint      quiet;
    longint      longest;
    int          port_commits;
    int          ramp_count;

    reg_write(A_CTRL, 32'h0000_0030);
    reg_read(A_CHIRP_COUNT, chirps);
    for (int set = 0; set < 2; set++)
      for (int w = 0; w < 14; w++)
        reg_write(A_COEF + 16'(16 * PORT_PROFILE + w), port_word(set, w));
    for (int w = 0; w < 14; w++)
      port_set[w] = port_word(1, w);
    reg_read(A_COEF + 16'(16 * PORT_PROFILE), value);
    quiet = resp_end_edge - req_first_edge;

    // reads that wait for the loader, after a response with other data
    ramp_count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      longest = 0;
      if (pass == 1)
        reg_read(A_FIT_THRESH, value);
      for (int offset = 12; offset <= 30; offset += 2) begin
        reg_expect(A_ID, 32'h4443_5201, "ID before a port read");
        access_meets_loader(1'b0, offset % 14, 32'h0, offset, status, value, latency);
        ramp_count++;
        if (status != ST_DONE || value != port_set[offset % 14])
          fail($sformatf("COEF word %0d read meeting the loader (offset %0d, pass %0d): status %h data %h, expected %h",
                         offset % 14, offset, pass, status, value, port_set[offset % 14]));
        if (latency > longest)
          longest = latency;
        wait_samples(70);
      end
      note($sformatf("port reads, pass %0d: longest %0d cycles from first byte to response end, idle port %0d",
                     pass, longest, quiet));
      if (longest < quiet + 16)
        fail($sformatf("no port read of pass %0d waited for the loader", pass));
    end

    // a set whose word 13 meets the loader
    port_commits = commit_count[PORT_PROFILE];
    for (int w = 0; w < 13; w++)
      reg_write(A_COEF + 16'(16 * PORT_PROFILE + w), port_word(2, w));
    access_meets_loader(1'b1, 13, port_word(2, 13), 40, status, value, latency);
    ramp_count++;
    if (status != ST_DONE)
      fail($sformatf("COEF word 13 write meeting the loader answered %h", status));
    if (latency < quiet + 16)
      fail($sformatf("COEF word 13 write took %0d cycles, it did not wait for the loader", latency));
    wait_samples(100);
    if (commit_count[PORT_PROFILE] != port_commits + 1)
      fail($sformatf("a commit meeting the loader was sent %0d times", commit_count[PORT_PROFILE] - port_commits));
    else
      for (int w = 0; w < 8; w++)
        if (gen_words[PORT_PROFILE][w] != port_word(2, w))
          fail($sformatf("chirp port word %0d of a commit meeting the loader: %h, written %h", w,
                         gen_words[PORT_PROFILE][w], port_word(2, w)));
    for (int w = 0; w < 14; w++)
      reg_expect(A_COEF + 16'(16 * PORT_PROFILE + w), port_word(2, w), "COEF after a commit meeting the loader");
    reg_expect(A_CHIRP_COUNT, chirps + 32'(ramp_count), "CHIRP_COUNT after the port accesses");
  endtask

  // ==========================================================================
  // Test: ramp starts that meet the previous chirp's first block
  // ==========================================================================

  // A chirp on profile 0, then one on profile 7 (HIST_SHIFT 2) whose ramp
  // start is swept over the cycles in which the first chirp's first block
  // reaches the history. The second chirp must keep its own shift. Every
  // first chirp starts at one frame phase, so that its first block comes at
  // the same cycle in every trial and one gap meets it exactly.
  task automatic ramp_meets_first_block();
    logic [31:0] value;
    longint      theta;
    longint      sum;
    int          first;
    int          second;
    int          third;
    int          entries;
    bit          buffer;

    reg_write(A_REF_SLOPE, 32'h0000_4000);
    reg_write(A_PROFILE_CFG + 16'd0, 32'h0);
    reg_write(A_PROFILE_CFG + 16'd7, 32'h2);
    reg_write(A_CTRL, 32'h0000_0032);
    reg_read(A_STATUS, value);
    buffer = !value[1];
    theta  = idle_theta16();
    for (int gap = 96; gap <= 114; gap++) begin
      first  = schedule_ramp(sample_at_phase(40, 7), 0, KIND_PLAIN, 0.0);
      second = schedule_ramp(ramp_at[first] + gap, 7, KIND_PLAIN, 0.0);
      third  = schedule_ramp(ramp_at[second] + 208, 0, KIND_PLAIN, 0.0);
      wait_ramp(third);
      wait_samples(160);
      entries = history_entries(208, ramp_at[second], 2);
      sum     = 0;
      for (int k = 0; k < entries; k++)
        sum += sat18(theta - ((longint'(4 * k) * 16384) >>> 8));
      reg_expect(buffer ? A_HIST_COUNT_A : A_HIST_COUNT_B, 32'(entries),
                 $sformatf("HIST_COUNT of a chirp whose ramp start came %0d cycles after the previous", gap));
      reg_expect(buffer ? A_HIST_SUM_A : A_HIST_SUM_B, 32'(sum),
                 $sformatf("HIST_SUM of a chirp whose ramp start came %0d cycles after the previous", gap));
      buffer = !buffer;
    end
    reg_write(A_CTRL, 32'h0000_0030);
  endtask

  // ==========================================================================
  // Test: credit stall
  // ==========================================================================

  task automatic test_credit_stall();
    int          first;
    int          frames_before;
    int          drops_before;
    int          sent;
    logic [31:0] value;

    reset_both(400.0);
    credits_start();
    first = schedule_ramp(sample_at_phase(40, 0), 0, KIND_PLAIN, 0.0);
    for (int n = 1; n < 6; n++)
      void'(schedule_ramp(ramp_at[first] + 4096 * n, n % 8, KIND_PLAIN, 0.0));
    expect_steady = 1'b1;
    wait_ramp(first);
    wait_samples(700);

    // short stall, covered by the credits held
    expect_steady = 1'b0;
    credit_hold   = 1'b1;
    wait_samples(40);
    credit_hold   = 1'b0;
    wait_samples(300);
    note($sformatf("40-cycle stall: %0d frames dropped", drops_by_gap));

    // long stall mid-chirp
    drops_before = drops_by_gap;
    credit_hold  = 1'b1;
    wait_samples(320);
    credit_hold  = 1'b0;
    wait_samples(200);
    if (drops_by_gap - drops_before < 10)
      fail($sformatf("320-cycle stall dropped %0d frames", drops_by_gap - drops_before));
    reg_read(A_LINK_DROPS, value);
    if (value != 32'(drops_by_gap) || value != 32'(last_header_drops))
      fail($sformatf("LINK_DROPS %0d, header count %0d, frames missing %0d", value, last_header_drops,
                     drops_by_gap));
    frames_before = frames_total;
    expect_steady = 1'b1;
    wait_samples(800);
    if (frames_total - frames_before < 48)
      fail("frames did not resume at one per 16 cycles after the stall");

    // the credit count saturates at 63
    expect_steady = 1'b0;
    credit_manual = 70;
    wait_samples(200);
    frames_before = frames_total;
    drops_before  = drop_events;
    credit_hold   = 1'b1;
    while (drop_events == drops_before && edge_count < ramp_edge[first] + 24000)
      wait_samples(16);
    sent = frames_total - frames_before - 1;
    note($sformatf("%0d frames sent on saturated credits", sent));
    if (sent != 20 && sent != 21)
      fail($sformatf("%0d frames sent on saturated credits, 20 or 21 expected at 63", sent));
    credit_hold = 1'b0;
    wait_samples(800);
    reg_read(A_LINK_DROPS, value);
    if (value != 32'(drops_by_gap))
      fail($sformatf("LINK_DROPS %0d after the stalls, %0d frames missing", value, drops_by_gap));
  endtask

  // ==========================================================================
  // Test: one-domain resets during ring traffic
  // ==========================================================================

  localparam int RESET_RING = 0;
  localparam int RESET_SMP  = 1;
  localparam int RESET_BOTH = 2;

  localparam int TARGET_WRITE  = 0;
  localparam int TARGET_COMMIT = 1;
  localparam int TARGET_READ   = 2;

  localparam int TAKE_EITHER    = 0;
  localparam int TAKE_DROPPED   = 1;
  localparam int TAKE_PERFORMED = 2;

  logic [31:0] if_word_now     = 32'h0;
  int          sweep_runs      = 0;
  int          sweep_lost      = 0;
  int          sweep_error     = 0;
  longint      ring_fall_edge  = 0;
  int          take_dropped    = 0;
  int          take_performed  = 0;
  int          take_open       = 0;
  int          parity_trials [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  string       reset_name [3]       = '{"rst_ring_n", "rst_smp_n", "rst_smp_n and rst_ring_n"};

  task automatic pulse_reset(input int kind, input real hold_ns);
    if (kind != RESET_SMP) begin
      ring_fall_edge = ring_edges;
      rst_ring_n     = 1'b0;
      ring_open      = 1'b0;
    end
    if (kind != RESET_RING)
      rst_smp_n = 1'b0;
    #(hold_ns);
    if (kind != RESET_SMP)
      rst_ring_n = 1'b1;
    if (kind != RESET_RING)
      rst_smp_n = 1'b1;
  endtask

  // A write in the first allowed cycle after the reset, to FIT_THRESH so that
  // IF_WORD still shows what became of the interrupted access. After
  // rst_ring_n the first byte is sampled at the third clk_ring edge with the
  // reset high, after rst_smp_n at the next clk_ring edge.
  task automatic access_after_reset(input int kind, input bit ring_was_reset);
    logic [31:0] fresh;
    bit          got;
    logic [7:0]  status;
    logic [31:0] unused;
    int          prior;
    int          tries;
    fresh  = rnd() & 32'h0003_FFFF;
    tries  = 0;
    got    = 1'b0;
    status = 8'hFF;
    if (ring_was_reset)
      while (ring_high != 2)
        @(stream or ring_high);
    do begin
      prior = resp_total;
      ring_send(1'b1, A_FIT_THRESH, fresh, 1'b0);
      ring_wait(prior, 100, got, status, unused);
      tries++;
      if (!got)
        fail($sformatf("no response to the first write after a reset of kind %0d", kind));
      else if (status == ST_RESET && kind == RESET_RING)
        fail("first write after rst_ring_n alone answered 0x03");
      else if (status != ST_DONE && status != ST_RESET)
        fail($sformatf("first write after a reset answered %h", status));
    end while (got && status == ST_RESET && tries < 4);
    if (got && status == ST_DONE)
      reg_expect(A_FIT_THRESH, fresh, "write in the first allowed cycle after a reset");
    else
      fail("no write completed after a reset");
  endtask

  task automatic reset_trial(input int kind, input int target, input int offset, input int parity);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] unused;
    logic [31:0] value;
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;
    int          prior;
    int          profile;
    int          commits_before;
    int          commits_at_release;
    int          take;
    longint      fall_after;
    string       where;
    string       rule;

    // handshake parity, set by a filler read
    if (handshake_count % 2 != parity)
      reg_read(A_ID, unused);
    if (handshake_count % 2 != parity)
      fail($sformatf("reset trial meant for handshake parity %0d starts at %0d answered requests", parity,
                     handshake_count));
    parity_trials[kind][handshake_count % 2]++;

    old_value = if_word_now;
    new_value = rnd();
    profile   = offset % 8;
    where     = $sformatf("reset kind %0d, access %0d, offset %0d, parity %0d", kind, target, offset, parity);
    commits_before     = commit_count[profile];
    commits_at_release = commits_before;
    prior      = resp_total;
    req_started = 1'b0;
    fork
      begin
        case (target)
          TARGET_WRITE:  ring_send(1'b1, A_IF_WORD, new_value, 1'b0);
          TARGET_COMMIT: ring_send(1'b1, A_COEF + 16'(16 * profile + 13), new_value, 1'b0);
          default:       ring_send(1'b0, A_IF_WORD, 32'h0, 1'b0);
        endcase
      end
      begin
        wait (req_started);
        wait_edge(req_first_edge + offset);
        #3.0;
        pulse_reset(kind, 250.0);
        commits_at_release = commit_count[profile];
      end
    join

    // A reset ring has dropped the request or answered it already.
    if (kind == RESET_SMP)
      ring_wait(prior, 400, got, status, data);
    else begin
      got    = (resp_total != prior);
      status = resp_status;
      data   = resp_data;
    end
    if (kind == RESET_SMP && !got)
      fail({where, ": no response when only rst_smp_n was pulsed"});
    if (got && kind == RESET_SMP && status != ST_DONE && status != ST_RESET)
      fail($sformatf("%s: status %h around rst_smp_n", where, status));
    if (got && kind != RESET_SMP && status != ST_DONE)
      fail($sformatf("%s: status %h around rst_ring_n", where, status));
    if (got && target == TARGET_READ && status == ST_DONE && data != old_value)
      fail($sformatf("%s: read returned %h, IF_WORD held %h", where, data, old_value));
    if (!got)
      sweep_lost++;
    else if (status == ST_RESET)
      sweep_error++;

    // Take window of an unanswered request after rst_ring_n alone. Counted
    // from the edge that samples the last byte as edge 0, the reset falls
    // after edge fall_after and before the next one.
    take       = TAKE_EITHER;
    fall_after = -1;
    if (kind == RESET_RING && !got) begin
      if (req_last_edge != 0 && req_last_edge <= ring_fall_edge)
        fall_after = ring_fall_edge - req_last_edge;
      if (fall_after <= 2) begin
        take = TAKE_DROPPED;
        take_dropped++;
      end
      else if (fall_after >= 4) begin
        take = TAKE_PERFORMED;
        take_performed++;
      end
      else
        take_open++;
    end
    rule = (fall_after < 0) ? "rst_ring_n fell before the last byte was sampled"
         : $sformatf("rst_ring_n fell between edges %0d and %0d after the last byte", fall_after, fall_after + 1);

    access_after_reset(kind, kind != RESET_SMP);

    // what became of the interrupted access
    reg_read(A_IF_WORD, value);
    if (kind != RESET_RING) begin
      if (value != 32'h0)
        fail($sformatf("%s: IF_WORD %h after rst_smp_n, old %h, written %h", where, value, old_value, new_value));
    end
    else if (target == TARGET_WRITE) begin
      if (got && value != new_value)
        fail($sformatf("%s: write answered 0x00 but IF_WORD reads %h, written %h", where, value, new_value));
      if (!got && value != new_value && value != old_value)
        fail($sformatf("%s: IF_WORD %h is neither the old %h nor the written %h", where, value, old_value,
                       new_value));
      if (take == TAKE_DROPPED && value != old_value)
        fail($sformatf("%s: %s, so the write must be dropped, but IF_WORD reads the written %h", where, rule,
                       value));
      if (take == TAKE_PERFORMED && value != new_value)
        fail($sformatf("%s: %s, so the write must be performed, but IF_WORD reads the old %h", where, rule,
                       value));
    end
    else if (value != old_value)
      fail($sformatf("%s: IF_WORD changed from %h to %h", where, old_value, value));
    if_word_now = value;
    if (target == TARGET_COMMIT) begin
      if (commit_count[profile] - commits_before > 1)
        fail($sformatf("%s: one word 13 write committed %0d times", where, commit_count[profile] - commits_before));
      if (kind == RESET_RING && got && commit_count[profile] != commits_before + 1)
        fail({where, ": word 13 write answered 0x00 but not committed"});
      if (take == TAKE_DROPPED && commit_count[profile] != commits_before)
        fail($sformatf("%s: %s, so the word 13 write must be dropped, but it committed", where, rule));
      if (take == TAKE_PERFORMED && commit_count[profile] != commits_before + 1)
        fail($sformatf("%s: %s, so the word 13 write must be performed, but it did not commit", where, rule));
    end

    // A replay of the held word after rst_smp_n would commit once more.
    if (kind != RESET_RING && commit_count[profile] != commits_at_release)
      fail({where, ": a commit reached the chirp port after rst_smp_n"});
    sweep_runs++;
  endtask

  // Sweep offsets. While an access is in the ring frame logic alone, its
  // state changes only at clk_ring edges, so one offset in four (48 ns, less
  // than a clk_ring period) meets every clk_ring cycle of it. The clk_smp side
  // holds the access from the clk_ring edge that samples its last byte until
  // it has been taken through four flops, performed and answered (16 cycles
  // for a register, 21 for COEF), and a commit has sent its set south (about
  // 30 cycles). Every clk_smp cycle is swept from one clk_ring cycle before
  // that edge to SMP_SIDE cycles after it.
  localparam int SMP_LEAD = 5;
  localparam int SMP_SIDE = 36;

  int sweep_offsets = 0;

  function automatic bit smp_side(input int offset, input int last_byte);
    return offset >= last_byte - SMP_LEAD && offset <= last_byte + SMP_SIDE;
  endfunction

  task automatic reset_sweep(input int kind, input int target, input int length, input int last_byte,
                             input int parities);
    for (int offset = 0; offset <= length; offset++) begin
      if (!smp_side(offset, last_byte) && offset % 4 != 0 && offset != length)
        continue;
      sweep_offsets++;
      for (int p = 0; p < parities; p++)
        reset_trial(kind, target, offset,
                    (parities == 2) ? p : (smp_side(offset, last_byte) ? offset % 2 : (offset / 4) % 2));
    end
  endtask

  // A write whose first byte is sampled at clk_ring edge start relative to the
  // first edge with rst_smp_n high (1 is that edge, 0 and below fall in the
  // reset), so that its last byte is sampled at edge start + 6. The pulse
  // starts 5 ns after a falling edge, so that it ends 20 ns ahead of a rising
  // one. Below start -3 the pulse is put off by whole clk_ring cycles, so
  // that the frame begins before it.
  task automatic straddle_trial(input int start);
    logic [31:0] fresh;
    logic [31:0] value;
    logic [7:0]  status;
    longint      first_high;
    bit          got;
    bit          performed;
    int          prior;
    int          delay;
    int          last;

    fresh = rnd() & 32'h0003_FFFF;
    if (fresh == 32'h0000_0400)
      fresh = 32'h0000_0401;
    delay     = (start < -3) ? -3 - start : 0;
    last      = start + 6;
    performed = (last >= 3);
    @(negedge clk_ring);
    first_high = ring_high + delay + 6;
    prior      = resp_total;
    fork
      begin
        repeat (delay) @(negedge clk_ring);
        #5.0;
        rst_smp_n = 1'b0;
        #250.0;
        rst_smp_n = 1'b1;
      end
      begin
        while (ring_high < first_high + start - 2)
          @(stream or ring_high);
        ring_send(1'b1, A_FIT_THRESH, fresh, 1'b0);
      end
    join
    ring_wait(prior, 400, got, status, value);
    while (stream < 4)
      @(stream or ring_high);
    reg_read(A_FIT_THRESH, value);
    note($sformatf("write with its last byte at edge %0d of the rst_smp_n release answered %h, FIT_THRESH %h",
                   last, got ? status : 8'hFF, value));

    // last-byte rule: edges 1 and 2 answer 0x03, the third edge on performs
    if (!got)
      fail($sformatf("write with its last byte at edge %0d of the rst_smp_n release: no response", last));
    else if (performed && (status != ST_DONE || value != fresh))
      fail($sformatf("write with its last byte at edge %0d of the rst_smp_n release must be performed: answered %h, FIT_THRESH %h, written %h",
                     last, status, value, fresh));
    else if (!performed && (status != ST_RESET || value != 32'h0000_0400))
      fail($sformatf("write with its last byte at edge %0d of the rst_smp_n release must be answered 0x03 and not performed: answered %h, FIT_THRESH %h, written %h",
                     last, status, value, fresh));
  endtask

  task automatic test_resets();
    longint      start_edge;
    longint      release_edge;
    int          length;
    int          last_byte;
    int          read_length;
    int          read_last_byte;
    logic [31:0] value;
    logic [31:0] fresh;
    logic [7:0]  frame_bytes [8];
    bit          got;
    logic [7:0]  status;
    int          prior;

    reset_both(250.0);
    reg_write(A_IF_WORD, 32'h0);
    if_word_now = 32'h0;
    reg_write(A_REF_SLOPE, rnd() & 32'h00FF_FFFF);

    // length of one write and one read, first request byte to last response
    // byte, and the offset of the clk_ring edge that samples the last byte
    prior = resp_total;
    ring_send(1'b1, A_IF_WORD, 32'h0, 1'b0);
    start_edge = req_first_edge;
    last_byte  = int'(smp_edge_at(req_last_edge) - start_edge);
    ring_wait(prior, 400, got, status, value);
    length = int'(resp_end_edge - start_edge) + 4;
    note($sformatf("a write takes %0d clk_smp cycles from its first byte to its response, last byte at %0d",
                   length - 4, last_byte));
    if (!got || length < 20 || length > 400) begin
      fail("write length out of range, sweep not run");
      length = 0;
    end
    prior = resp_total;
    ring_send(1'b0, A_IF_WORD, 32'h0, 1'b0);
    start_edge     = req_first_edge;
    read_last_byte = int'(smp_edge_at(req_last_edge) - start_edge);
    ring_wait(prior, 400, got, status, value);
    read_length = int'(resp_end_edge - start_edge) + 4;
    note($sformatf("a read takes %0d clk_smp cycles from its first byte to its response, last byte at %0d",
                   read_length - 4, read_last_byte));
    if (!got || read_length < 20 || read_length > length) begin
      fail("read length out of range, read sweeps not run");
      read_length = 0;
    end

    // a request sent into each reset
    rst_ring_n = 1'b0;
    ring_open  = 1'b0;
    #20.0;
    fresh = rnd();
    fork
      ring_send(1'b1, A_IF_WORD, fresh, 1'b1);
      #500.0;
    join
    rst_ring_n = 1'b1;
    ring_quiet(RING_QUIET);
    reg_expect(A_IF_WORD, if_word_now, "write sent while rst_ring_n was low");

    // A write to IF_WORD whose first byte is sampled two edges before the
    // first edge with rst_ring_n high. Its last three bytes, from the third
    // edge on, make a read of ID with first byte 0x35.
    frame_bytes[0] = 8'hC6;
    frame_bytes[1] = A_IF_WORD[15:8];
    frame_bytes[2] = A_IF_WORD[7:0];
    frame_bytes[3] = 8'h9A;
    frame_bytes[4] = 8'h35;
    frame_bytes[5] = A_ID[15:8];
    frame_bytes[6] = A_ID[7:0];
    frame_bytes[7] = 8'h00;
    release_edge   = 0;
    prior          = resp_total;
    @(negedge clk_ring);
    #5.0;
    rst_ring_n = 1'b0;
    ring_open  = 1'b0;
    fork
      begin
        #250.0;
        rst_ring_n   = 1'b1;
        release_edge = ring_edges + 1;
      end
      begin
        repeat (2) @(negedge clk_ring);
        ring_frame(frame_bytes, 7, 1'b1, 1'b0);
      end
    join
    if (req_last_edge - release_edge != 4)
      fail($sformatf("frame across the rst_ring_n release ends at edge %0d of the release, not edge 5",
                     req_last_edge - release_edge + 1));
    ring_open_first = frame_bytes[4];
    ring_open       = 1'b1;
    ring_wait(prior, 200, got, status, value);
    if (!got)
      fail("write frame across the rst_ring_n release: no response, but its tail from the third edge is a read of ID");
    else if (status != ST_DONE || value != 32'h4443_5201)
      fail($sformatf("write frame across the rst_ring_n release: its tail, a read of ID, answered %h with data %h",
                     status, value));
    ring_quiet(60);
    reg_expect(A_IF_WORD, if_word_now, "write frame across the rst_ring_n release");

    rst_smp_n      = 1'b0;
    credit_manual  = 12;
    manual_profile = 3'd2;
    manual_ramps   = 1;
    #400.0;
    manual_ramps = 1;
    prior = resp_total;
    ring_send(1'b1, A_IF_WORD, rnd(), 1'b0);
    ring_wait(prior, 400, got, status, value);
    if (!got || status != ST_RESET)
      fail($sformatf("write during rst_smp_n answered %h", status));
    #400.0;
    rst_smp_n   = 1'b1;
    if_word_now = 32'h0;
    wait_samples(300);
    if (frames_since_reset != 0)
      fail("frames sent on credits given during rst_smp_n");
    reg_expect(A_CHIRP_COUNT, 32'h0, "ramp starts during rst_smp_n");
    reg_expect(A_IF_WORD, 32'h0, "IF_WORD after rst_smp_n");

    // sweeps, each seed its own share
    if (seed % 2 == 1) begin
      reset_sweep(RESET_RING, TARGET_WRITE, length, last_byte, 2);
      reset_sweep(RESET_SMP, TARGET_WRITE, length, last_byte, 1);
      reset_sweep(RESET_BOTH, TARGET_WRITE, length, last_byte, 1);
    end
    else begin
      reset_sweep(RESET_RING, TARGET_COMMIT, length, last_byte, 1);
      reset_sweep(RESET_SMP, TARGET_COMMIT, length, last_byte, 1);
      reset_sweep(RESET_RING, TARGET_READ, read_length, read_last_byte, 1);
      reset_sweep(RESET_SMP, TARGET_READ, read_length, read_last_byte, 1);
    end
    note($sformatf("%0d reset trials at %0d offsets: %0d without response, %0d answered 0x03, %0d responses cut",
                   sweep_runs, sweep_offsets, sweep_lost, sweep_error, resp_cut));
    note($sformatf("unanswered after rst_ring_n: %0d dropped before edge 3, %0d performed after edge 4, %0d between",
                   take_dropped, take_performed, take_open));
    for (int kind = RESET_RING; kind <= RESET_BOTH; kind++) begin
      if (parity_trials[kind][0] + parity_trials[kind][1] == 0)
        continue;
      note($sformatf("%s trials: %0d at even handshake parity, %0d at odd", reset_name[kind],
                     parity_trials[kind][0], parity_trials[kind][1]));
      if (parity_trials[kind][0] == 0 || parity_trials[kind][1] == 0)
        fail($sformatf("%s trials met one handshake parity only", reset_name[kind]));
    end

    // requests whose bytes meet the release of rst_smp_n
    for (int start = -6; start <= 5; start++)
      straddle_trial(start);
  endtask

  // ==========================================================================
  // Test: short chirps and the write-out sweep
  // ==========================================================================

  localparam logic [31:0] SWEEP_IF_WORD  = 32'h1002_0000;
  localparam int          SWEEP_PROFILE  = 5;
  localparam int          SWEEP_BLOCKS   = 832;
  localparam int          SWEEP_CAL_GAP  = 4500;
  localparam int          SWEEP_BEFORE   = 40;
  localparam int          SWEEP_AFTER    = 3;
  localparam int          SWEEP_POINTS   = SWEEP_BEFORE + SWEEP_AFTER + 1;

  // Residual words R1 to R5 of the written set are sized so that each moves
  // the phase by a few hundredths of a cycle by the late capture window.
  localparam logic [31:0] sweep_mask [5] = '{32'h0000_1FFF, 32'h0000_7FFF, 32'h0007_FFFF, 32'h007F_FFFF,
                                             32'h07FF_FFFF};

  // R0 to R5 of two sets that put the phase word of chirp samples 171 and
  // 179 exactly on a table entry boundary, with D0 zero below bit 80 and the
  // low 21 bits of theta clear. An NCO that loses any weight in its
  // differences addresses the entry below in that sample.
  localparam logic [31:0] BOUNDARY_IF_WORD = 32'h1000_0000;
  localparam logic [31:0] boundary_set [2][6] = '{
    '{32'h6A23_BA97, 32'hD553_328B, 32'h0F8E_82B5, 32'hE767_E550, 32'h17C0_0685, 32'h21A0_8000},
    '{32'hE097_20D8, 32'h0648_D093, 32'h327F_CA39, 32'h39F6_D099, 32'hF391_982F, 32'h8EBD_8000}
  };

  // The short chirp starts a fixed number of blocks after the long one, so
  // that every long chirp leaves the same number of history entries.
  task automatic sweep_pair(input int long_index, input longint gap, input real amplitude,
                            output int short_index, output int next_index);
    longint block0;
    block0      = (ramp_at[long_index] + 48) / 16;
    short_index = schedule_ramp(16 * (block0 + SWEEP_BLOCKS) + 5 - 48, SWEEP_PROFILE, KIND_SHORT, 0.0);
    next_index  = schedule_ramp(ramp_at[short_index] + gap, SWEEP_PROFILE, KIND_LONG, amplitude);
  endtask

  task automatic test_short_chirps();
    logic [31:0] old_set [14];
    logic [31:0] active [6];
    logic [31:0] fresh [6];
    logic [31:0] count_base;
    logic [31:0] abort_base;
    logic [31:0] count_now;
    logic [31:0] abort_now;
    int          long_ramp;
    int          short_ramp;
    int          next_long;
    int          later_short;
    int          later_long;
    int          commits_base;
    int          writeout;
    int          aborted_runs;
    int          committed_runs;
    int          missing;
    bit          committed;
    bit          match_old;
    bit          match_new;
    longint      first_strobe;
    longint      last_strobe;
    int          sweep_delta [SWEEP_POINTS];
    bit          sweep_committed [SWEEP_POINTS];
    int          bracket_low [SWEEP_POINTS];
    int          bracket_high [SWEEP_POINTS];
    bit          low_committed [SWEEP_POINTS];
    int          coarse_points;
    int          points;
    int          brackets;
    int          bracket;
    int          delta;
    real         amplitude;

    test_case("short_chirps", 1'b0);

    // datapath configuration for the sweep
    reg_write(A_CTRL, 32'h0000_0000);
    discover_fir();
    reg_write(A_IF_WORD, SWEEP_IF_WORD);
    reg_write(A_REF_SLOPE, 32'h0);
    reg_write(A_PROFILE_CFG + 16'(SWEEP_PROFILE), 32'h0);
    // residual words small enough to keep the reference near zero frequency
    for (int w = 0; w < 14; w++) begin
      if (w < 6)
        old_set[w] = 32'h0;
      else if (w < 8)
        old_set[w] = rnd();
      else if (w == 8)
        old_set[w] = rnd() & 32'h0000_FFFF;
      else
        old_set[w] = (rnd() & sweep_mask[w - 9]) - (sweep_mask[w - 9] >> 1) - 1;
      reg_write(A_COEF + 16'(16 * SWEEP_PROFILE + w), old_set[w]);
    end
    for (int k = 0; k < 6; k++)
      active[k] = old_set[8 + k];
    reg_write(A_CTRL, 32'h0000_0003);
    synth_if_word = SWEEP_IF_WORD;
    expect_steady = 1'b1;
    adc_mode      = ADC_SWEEP;

    // chirp n (long), chirp n+1 (short), chirp n+2 at the swept offset
    amplitude  = 0.25;
    long_ramp  = schedule_ramp(sample_at_phase(600, 7), SWEEP_PROFILE, KIND_LONG, amplitude);
    sweep_pair(long_ramp, SWEEP_CAL_GAP, -amplitude, short_ramp, next_long);
    capture_matches(long_ramp, active, CAPTURES, match_old, missing);
    if (!match_old)
      fail($sformatf("first long chirp: channel 0 differs from the reference path (%0d frames missing)", missing));
    else
      note("first long chirp: channel 0 matches the reference path on the written set");

    // The sweep takes the two ends of the span, then halves each interval
    // whose ends differ in outcome until they are adjacent. The reference
    // model commits a fit at one instant, and a ramp start that reuses the
    // buffer aborts the fit at any point before it, in the pass, the solve
    // or the write-out alike. A start before the commit aborts the fit and
    // the NCO runs the whole old set, one after it finds the whole new set,
    // so a start between two swept ones of the same outcome exercises
    // nothing that they do not.
    sweep_delta[0] = -SWEEP_BEFORE;
    sweep_delta[1] = SWEEP_AFTER;
    points         = 2;
    coarse_points  = points;
    brackets      = 0;
    bracket       = 0;

    writeout       = 0;
    aborted_runs   = 0;
    committed_runs = 0;
    for (int it = 0; it <= points; it++) begin
      delta = (it == 0) ? 0 : sweep_delta[it - 1];

      // fit outcome around the swept ramp start
      wait_ramp(short_ramp);
      wait_samples(100);
      reg_read(A_FIT_COUNT, count_base);
      reg_read(A_FIT_ABORTS, abort_base);
      commits_base = commit_count[SWEEP_PROFILE];
      wait_ramp(next_long);
      wait_samples(400);
      reg_read(A_FIT_COUNT, count_now);
      reg_read(A_FIT_ABORTS, abort_now);
      committed = (count_now == count_base + 1);
      if ((count_now - count_base) + (abort_now - abort_base) != 1)
        fail($sformatf("sweep %0d: FIT_COUNT +%0d and FIT_ABORTS +%0d for one fit", delta,
                       count_now - count_base, abort_now - abort_base));
      if (commit_count[SWEEP_PROFILE] - commits_base != (committed ? 1 : 0))
        fail($sformatf("sweep %0d: %0d sets sent for %s fit", delta, commit_count[SWEEP_PROFILE] - commits_base,
                       committed ? "a committed" : "an aborted"));
      first_strobe = 0;
      last_strobe  = 0;
      if (committed && commit_total > 0 && commit_total <= COMMIT_DEPTH) begin
        first_strobe = commit_start_edge[commit_total - 1];
        last_strobe  = commit_edge[commit_total - 1];
      end
      if (it == 0) begin
        if (!committed) begin
          fail("calibration fit did not commit, write-out sweep not run");
          break;
        end
        writeout = int'(first_strobe - ramp_edge[short_ramp]);
        note($sformatf("calibration: first chirp write of the fit %0d cycles after the next ramp start", writeout));
        if (last_strobe - first_strobe != 7)
          fail($sformatf("calibration: with the port free word 7 follows word 0 by %0d cycles, not 7",
                         last_strobe - first_strobe));
      end

      // Counted from word 0 of the set with the port free, a ramp start
      // from four cycles before it on finds the set committed and runs the
      // NCO on it, and an earlier one aborts the fit. Up to word 7 the
      // generator keeps the old set.
      if (it > 0 && committed != (delta >= -4))
        fail($sformatf("sweep %0d: ramp start at edge %0d, %0d cycles before word 0 of the fit's set with the port free (edge %0d), %s, but the NCO takes a new set from 4 cycles before word 0 on",
                       delta, ramp_edge[next_long], -delta, ramp_edge[short_ramp] + writeout,
                       committed ? "found the set committed" : "aborted the fit"));
      if (it > 0 && committed && first_strobe - ramp_edge[next_long] > 4)
        fail($sformatf("sweep %0d: word 0 of a set committed before the ramp start came at edge %0d, %0d cycles after the pulse at edge %0d, not within 4",
                       delta, first_strobe, first_strobe - ramp_edge[next_long], ramp_edge[next_long]));
      if (it > 0 && committed)
        note($sformatf("sweep %0d: word 0 at edge %0d, %0d cycles after the calibrated one", delta, first_strobe,
                       first_strobe - ramp_edge[short_ramp] - writeout));
      if (it > 0 && committed && delta <= 7 && last_strobe < ramp_edge[next_long])
        fail($sformatf("sweep %0d: word 7 at edge %0d, before the ramp start at edge %0d inside the window",
                       delta, last_strobe, ramp_edge[next_long]));
      if (committed) begin
        for (int k = 0; k < 6; k++)
          reg_read(A_COEF + 16'(16 * SWEEP_PROFILE + 8 + k), fresh[k]);
        committed_runs += (it > 0);
      end
      else
        aborted_runs++;

      // intervals between starts of different outcomes, halved in turn
      if (it > 0)
        sweep_committed[it - 1] = committed;
      if (it == coarse_points)
        for (int k = 0; k + 1 < coarse_points; k++)
          if (sweep_committed[k] != sweep_committed[k + 1]) begin
            bracket_low[brackets]   = sweep_delta[k];
            bracket_high[brackets]  = sweep_delta[k + 1];
            low_committed[brackets] = sweep_committed[k];
            brackets++;
          end
      if (it > coarse_points) begin
        if (committed == low_committed[bracket])
          bracket_low[bracket] = delta;
        else
          bracket_high[bracket] = delta;
      end
      if (it >= coarse_points) begin
        while (bracket < brackets && bracket_high[bracket] - bracket_low[bracket] < 2)
          bracket++;
        if (bracket < brackets) begin
          sweep_delta[points] = (bracket_low[bracket] + bracket_high[bracket]) / 2;
          points++;
        end
      end

      // the next pair is scheduled before the swept chirp is judged
      later_short = 0;
      later_long  = 0;
      amplitude   = -amplitude;
      if (it < points)
        sweep_pair(next_long, writeout + sweep_delta[it], -amplitude, later_short, later_long);

      // channel 0 of the swept chirp against the old and the new set
      capture_matches(next_long, active, CAPTURES, match_old, missing);
      match_new = 1'b0;
      if (committed)
        capture_matches(next_long, fresh, CAPTURES, match_new, missing);
      if (missing > 0)
        fail($sformatf("sweep %0d: %0d of the %0d captured frames of the swept chirp missing", delta, missing,
                       CAPTURES));
      $display("SWEEP ramp %4d cycles after the calibrated write-out: %s, NCO ran %s",
               (it == 0) ? SWEEP_CAL_GAP - writeout : delta,
               committed ? "committed" : "aborted  ",
               match_old ? "the old set" : (match_new ? "the new set" : "neither set"));
      if (!committed && !match_old)
        fail($sformatf("sweep %0d: fit aborted but the NCO did not run the whole old set", delta));
      if (committed && !match_new)
        fail($sformatf("sweep %0d: fit committed but the NCO did not run the whole new set%s", delta,
                       match_old ? " (it ran the old one)" : ""));
      if (committed)
        for (int k = 0; k < 6; k++)
          active[k] = fresh[k];
      long_ramp  = next_long;
      short_ramp = later_short;
      next_long  = later_long;
    end
    if (aborted_runs == 0 || committed_runs == 0)
      fail($sformatf("write-out sweep saw %0d aborted and %0d committed fits, not both", aborted_runs,
                     committed_runs));

    // residual sets whose phase word meets a table boundary exactly
    reg_write(A_CTRL, 32'h0000_0001);
    reg_write(A_IF_WORD, BOUNDARY_IF_WORD);
    synth_if_word = BOUNDARY_IF_WORD;
    for (int n = 0; n < 2; n++) begin
      for (int w = 0; w < 14; w++)
        reg_write(A_COEF + 16'(16 * SWEEP_PROFILE + w), (w < 8) ? 32'h0 : boundary_set[n][w - 8]);
      for (int k = 0; k < 6; k++)
        active[k] = boundary_set[n][k];
      long_ramp = schedule_ramp(sample_at_phase(600, 7), SWEEP_PROFILE, KIND_LONG, 0.0);
      capture_matches(long_ramp, active, CAPTURES, match_old, missing);
      if (!match_old)
        fail($sformatf("boundary set %0d: channel 0 differs from the reference path (%0d frames missing)", n,
                       missing));
    end

    // ramp starts around a ring commit
    ring_commit_sweep();
  endtask

  // ==========================================================================
  // Test: fits interrupted by ramp starts, CORR_EN and resets
  // ==========================================================================

  // Idle chirps (no ADC input, NCO stopped) leave the same history in every
  // buffer, a line of slope IDLE_SLOPE, so every fit adds the same correction
  // to its snapshot. The first fit runs from an empty snapshot and shows it.
  localparam int          IDLE_PROFILE   = 3;
  localparam int          SPARSE_PROFILE = 6;
  localparam logic [31:0] IDLE_SLOPE     = 32'h0000_4000;
  localparam logic [31:0] IDLE_ONE_PASS  = 32'h0000_0002;
  localparam logic [31:0] IDLE_TWO_PASS  = 32'h0000_0012;
  localparam longint      FULL_CHIRP     = 16384;

  longint      idle_correction [6];
  logic [31:0] idle_set [14];
  longint      fit_latency        = 0;
  longint      fit_length         = 0;
  longint      pass_length        = 0;
  logic [31:0] expected_count     = 32'h0;
  logic [31:0] expected_aborts    = 32'h0;
  logic [31:0] expected_skips     = 32'h0;
  logic [31:0] expected_deviation = 32'h0;
  logic [31:0] expected_residual  = 32'h0;
  logic [31:0] expected_passes    = 32'h0;

  function automatic longint sat32(input longint value);
    if (value > 64'sh7FFF_FFFF)
      return 64'sh7FFF_FFFF;
    if (value < -64'sh8000_0000)
      return -64'sh8000_0000;
    return value;
  endfunction

  function automatic longint idle_entry(input longint theta, input int k);
    return sat18(theta - ((longint'(k) * longint'(signed'(IDLE_SLOPE[23:0]))) >>> 8));
  endfunction

  // rst_smp_n alone at its minimum, with the bench's sample-side plans dropped
  task automatic smp_reset_pulse(input real hold_ns);
    longint release_edge;
    rst_smp_n   = 1'b0;
    adc_mode    = ADC_ZERO;
    credit_auto = 1'b0;
    credit_hold = 1'b0;
    clear_schedule();
    #(hold_ns);
    rst_smp_n    = 1'b1;
    release_edge = ring_high;
    while (stream < 16 || ring_high < release_edge + 3)
      @(stream or ring_high);
  endtask

  task automatic idle_setup(input logic [31:0] control);
    reg_write(A_REF_SLOPE, IDLE_SLOPE);
    reg_write(A_PROFILE_CFG + 16'(SPARSE_PROFILE), 32'h3);
    reg_write(A_CTRL, control);
  endtask

  task automatic fit_status_expect(input string what);
    reg_expect(A_FIT_COUNT, expected_count, what);
    reg_expect(A_FIT_ABORTS, expected_aborts, what);
    reg_expect(A_FIT_SKIPS, expected_skips, what);
    reg_expect(A_FIT_DEVIATION, expected_deviation, what);
    reg_expect(A_FIT_RESIDUAL, expected_residual, what);
    reg_expect(A_FIT_PASSES_RUN, expected_passes, what);
  endtask

  // Polls STATUS from the ramp start that closes the buffer. The estimate is
  // the middle of the last idle poll and the first busy one.
  task automatic fit_start_latency(input int index, output longint latency);
    logic [31:0] value;
    longint      idle_edge;
    wait_ramp(index);
    idle_edge = ramp_edge[index];
    latency   = -1;
    for (int poll = 0; poll < 80 && latency < 0; poll++) begin
      reg_read(A_STATUS, value);
      if (value[0])
        latency = (idle_edge + req_first_edge + 20) / 2 - ramp_edge[index];
      else
        idle_edge = req_first_edge + 20;
    end
    if (latency < 0)
      fail("STATUS never showed the fit busy after the ramp start that closed its buffer");
  endtask

  task automatic wait_commit(input int since, input longint limit_edge, output bit got);
    while (commit_total == since && edge_count < limit_edge)
      wait_samples(8);
    got = (commit_total != since);
  endtask

  // words a fit of an idle chirp writes on top of its snapshot
  task automatic check_fit_words(input logic [31:0] snapshot [14], input string what);
    logic [31:0] expected [14];
    longint      total;
    longint      coarse;
    int          last;
    for (int j = 0; j < 6; j++) begin
      total  = sat32(longint'(signed'(snapshot[j])) + longint'(signed'(snapshot[8 + j])) + idle_correction[j]);
      coarse = sat32(((total + 32768) >>> 16) << 16);
      expected[j]     = 32'(coarse);
      expected[8 + j] = 32'(total - coarse);
    end
    expected[6] = snapshot[6] + 32'h1;
    expected[7] = snapshot[7];
    for (int w = 0; w < 14; w++) begin
      reg_read(A_COEF + 16'(16 * IDLE_PROFILE + w), idle_set[w]);
      if (idle_set[w] != expected[w])
        fail($sformatf("%s: COEF word %0d reads %h, expected %h", what, w, idle_set[w], expected[w]));
    end
    last = commit_total - 1;
    if (last < 0 || last >= COMMIT_DEPTH || commit_prof[last] != IDLE_PROFILE)
      fail($sformatf("%s: the last set on the chirp port is not profile %0d's", what, IDLE_PROFILE));
    else
      for (int w = 0; w < 8; w++)
        if (commit_words[last][w] != expected[w])
          fail($sformatf("%s: chirp port word %0d %h, expected %h", what, w, commit_words[last][w], expected[w]));
  endtask

  task automatic read_snapshot(input int buffer, output logic [31:0] snapshot [14]);
    for (int w = 0; w < 14; w++)
      reg_read(A_SNAP + 16'(16 * buffer + w), snapshot[w]);
  endtask

  task automatic compare_sets(input logic [31:0] seen [14], input logic [31:0] expected [14], input string what);
    for (int w = 0; w < 14; w++)
      if (seen[w] != expected[w])
        fail($sformatf("%s: word %0d %h, expected %h", what, w, seen[w], expected[w]));
  endtask

  task automatic store_unchanged(input string what);
    logic [31:0] seen [14];
    for (int w = 0; w < 14; w++)
      reg_read(A_COEF + 16'(16 * IDLE_PROFILE + w), seen[w]);
    compare_sets(seen, idle_set, what);
  endtask

  // rst_smp_n offset cycles after a ramp start, then the reset state
  task automatic fit_reset(input int index, input longint offset, input string what);
    int commits;
    wait_ramp(index);
    commits = commit_total;
    wait_edge(ramp_edge[index] + offset);
    #3.0;
    if (commit_total != commits)
      fail($sformatf("reset in a fit's %s: the fit had committed %0d cycles after its ramp start", what, offset));
    note($sformatf("rst_smp_n in a fit's %s, %0d cycles after the ramp start", what, offset));
    smp_reset_pulse(250.0);
    commits = commit_total;
    wait_samples(400);
    if (commit_total != commits || cw_next_word != 0)
      fail($sformatf("chirp port writes after rst_smp_n in a fit's %s", what));
    reg_expect(A_CTRL, 32'h0000_0030, {"CTRL after rst_smp_n in a fit's ", what});
    reg_expect(A_STATUS, 32'h0, {"STATUS after rst_smp_n in a fit's ", what});
    reg_expect(A_REF_SLOPE, 32'h0, {"REF_SLOPE after rst_smp_n in a fit's ", what});
    expected_count     = 32'h0;
    expected_aborts    = 32'h0;
    expected_skips     = 32'h0;
    expected_deviation = 32'h0;
    expected_residual  = 32'h0;
    expected_passes    = 32'h0;
    fit_status_expect({"fit status after rst_smp_n in a fit's ", what});
  endtask

  task automatic test_interruptions();
    logic [31:0] empty [14];
    logic [31:0] snapshot [14];
    logic [31:0] value;
    logic [31:0] fresh;
    logic [31:0] old_word;
    logic [7:0]  status;
    int          ramp [10];
    int          commits;
    int          prior;
    bit          got;
    longint      theta;
    longint      deviation;
    longint      sum;
    longint      solve_start;
    longint      solve_end;
    longint      sparse_length;

    theta     = idle_theta16();
    deviation = 0;
    sum       = 0;
    for (int k = 0; k < 1024; k++) begin
      if (idle_entry(theta, k) > deviation)
        deviation = idle_entry(theta, k);
      if (-idle_entry(theta, k) > deviation)
        deviation = -idle_entry(theta, k);
      sum += idle_entry(theta, k);
    end
    for (int w = 0; w < 14; w++)
      empty[w] = 32'h0;

    reset_both(400.0);
    credits_start();
    expect_steady = 1'b1;
    idle_setup(IDLE_ONE_PASS);

    // one-pass fit from an empty snapshot: latency, length and correction
    ramp[0] = schedule_ramp(sample_at_phase(40, 4), IDLE_PROFILE, KIND_PLAIN, 0.0);
    ramp[1] = schedule_ramp(ramp_at[ramp[0]] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    commits = commit_total;
    fit_start_latency(ramp[1], fit_latency);
    wait_commit(commits, ramp_edge[ramp[1]] + 14000, got);
    if (!got || fit_latency < 0) begin
      fail("the first idle fit did not commit, interruptions not run");
      return;
    end
    fit_length = commit_start_edge[commits] - ramp_edge[ramp[1]];
    for (int j = 0; j < 6; j++) begin
      reg_read(A_COEF + 16'(16 * IDLE_PROFILE + j), value);
      reg_read(A_COEF + 16'(16 * IDLE_PROFILE + 8 + j), fresh);
      idle_correction[j] = longint'(signed'(value)) + longint'(signed'(fresh));
      if (value[15:0] != 16'h0 || longint'(signed'(fresh)) < -32768 || longint'(signed'(fresh)) > 32767)
        fail($sformatf("first idle fit: P%0d %h and R%0d %h are not a 16-bit rounding", j, value, j, fresh));
    end
    note($sformatf("idle fit: busy %0d cycles after the ramp start, first chirp write after %0d", fit_latency,
                   fit_length));
    check_fit_words(empty, "first idle fit");
    expected_count     = 32'd1;
    expected_deviation = 32'(deviation);
    expected_residual  = 32'h0;
    expected_passes    = 32'd1;
    fit_status_expect("first idle fit, one pass");
    reg_expect(A_STATUS, (32'h1 << (8 + IDLE_PROFILE)) | 32'h2, "STATUS after the first idle fit");
    read_snapshot(0, snapshot);
    compare_sets(snapshot, empty, "SNAP of a chirp on a profile not written since reset");

    // two-pass fit that ends after pass 1, from an empty snapshot
    reg_write(A_CTRL, IDLE_TWO_PASS);
    ramp[2] = schedule_ramp(ramp_at[ramp[1]] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(ramp[2]);
    commits = commit_total;
    wait_commit(commits, ramp_edge[ramp[2]] + 14000, got);
    if (!got) begin
      fail("the two-pass idle fit did not commit, interruptions not run");
      return;
    end
    pass_length = commit_start_edge[commits] - ramp_edge[ramp[2]] - fit_length;
    note($sformatf("idle fit: pass 1 adds %0d cycles", pass_length));
    if (pass_length <= 0)
      fail($sformatf("a two-pass fit ends %0d cycles after a one-pass fit", -pass_length));
    check_fit_words(empty, "two-pass idle fit");
    expected_count  = 32'd2;
    expected_passes = 32'd2;
    reg_read(A_FIT_RESIDUAL, expected_residual);
    if (expected_residual > 32'h0000_0400)
      fail($sformatf("fit ended after pass 1 with FIT_RESIDUAL %h above FIT_THRESH", expected_residual));
    fit_status_expect("two-pass idle fit");

    // chirp 2's fit ended in its solve by a ramp start that reuses buffer A
    reg_write(A_CTRL, IDLE_ONE_PASS);
    solve_start = fit_latency + pass_length + 60;
    solve_end   = fit_length - 150;
    if (solve_end - solve_start < 200) begin
      fail($sformatf("no room for the solve between cycles %0d and %0d of the fit", solve_start, solve_end));
      return;
    end
    ramp[3] = schedule_ramp(ramp_at[ramp[2]] + FULL_CHIRP, SPARSE_PROFILE, KIND_PLAIN, 0.0);
    sparse_length = (solve_start + (solve_end - solve_start) * 2 / 3) / 16 * 16;
    ramp[4] = schedule_ramp(ramp_at[ramp[3]] + sparse_length, IDLE_PROFILE, KIND_PLAIN, 0.0);
    if (history_entries(sparse_length, ramp_at[ramp[3]], 3) >= 64)
      fail("the sparse chirp leaves 64 entries or more");
    wait_ramp(ramp[3]);
    commits = commit_total;
    wait_ramp(ramp[4]);
    note($sformatf("ramp start %0d cycles into chirp 2's fit, in its solve", sparse_length));
    wait_samples(1200);
    if (commit_total != commits)
      fail("a fit ended in its solve, or the sparse chirp's, reached the chirp port");
    expected_aborts = 32'd1;
    expected_skips  = 32'd1;
    fit_status_expect("fit ended in its solve, then a chirp of fewer than 64 entries");
    reg_expect(A_STATUS, 32'h1 << (8 + IDLE_PROFILE), "STATUS after a fit ended in its solve");
    store_unchanged("store after a fit ended in its solve");

    // chirp 4's fit, on the two-pass fit's set
    ramp[5] = schedule_ramp(ramp_at[ramp[4]] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(ramp[5]);
    commits = commit_total;
    wait_samples(fit_latency + 100);
    read_snapshot(0, snapshot);
    compare_sets(snapshot, idle_set, "SNAP of the chirp after an aborted fit");

    // rst_ring_n alone in the pass leaves the fit and the link running
    rst_ring_n = 1'b0;
    ring_open  = 1'b0;
    #250.0;
    rst_ring_n = 1'b1;
    while (ring_high < 3)
      @(stream or ring_high);
    reg_expect(A_CTRL, IDLE_ONE_PASS, "CTRL after rst_ring_n alone");
    reg_expect(A_REF_SLOPE, IDLE_SLOPE, "REF_SLOPE after rst_ring_n alone");
    reg_read(A_STATUS, value);
    if (!value[0])
      fail("STATUS shows no fit busy after rst_ring_n in its pass");
    wait_commit(commits, ramp_edge[ramp[5]] + fit_length + 3000, got);
    if (!got)
      fail("no fit committed after one ended in its solve");
    else
      check_fit_words(snapshot, "fit after one ended in its solve");
    expected_count    = 32'd3;
    expected_residual = 32'h0;
    expected_passes   = 32'd1;
    fit_status_expect("fit after one ended in its solve");

    // a set at the 32-bit limits, on which chirp 6's fit saturates
    reg_write(A_CTRL, 32'h0);
    for (int j = 0; j < 6; j++) begin
      if (idle_correction[j] > 0) begin
        idle_set[j]     = 32'h7FFF_0000;
        idle_set[8 + j] = 32'h0000_FFFF;
      end
      else if (idle_correction[j] < 0) begin
        idle_set[j]     = 32'h8000_0000;
        idle_set[8 + j] = 32'h0;
      end
      else begin
        idle_set[j]     = rnd() & 32'h7FFF_0000;
        idle_set[8 + j] = rnd() & 32'h0000_7FFF;
      end
    end
    idle_set[6] = 32'hFFFF_FFFF;
    idle_set[7] = rnd();
    for (int w = 0; w < 14; w++)
      reg_write(A_COEF + 16'(16 * IDLE_PROFILE + w), idle_set[w]);
    reg_write(A_CTRL, IDLE_ONE_PASS);
    fit_status_expect("clear of CORR_EN with no fit running");

    // chirp 5's fit ended by a clear of CORR_EN in its pass
    ramp[6] = schedule_ramp(ramp_at[ramp[5]] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(ramp[6]);
    commits = commit_total;
    wait_samples(fit_latency + pass_length / 2);
    reg_read(A_STATUS, value);
    if (!value[0])
      fail("STATUS shows no fit busy in the middle of a pass");
    reg_write(A_CTRL, 32'h0);
    reg_read(A_STATUS, value);
    if (value[0])
      fail("STATUS shows the fit busy after CORR_EN was cleared");
    reg_write(A_CTRL, IDLE_ONE_PASS);
    wait_edge(ramp_edge[ramp[6]] + fit_length + 600);
    if (commit_total != commits)
      fail("a fit aborted by a clear of CORR_EN reached the chirp port");
    expected_aborts = 32'd2;
    fit_status_expect("fit aborted by a clear of CORR_EN");
    store_unchanged("store after a clear of CORR_EN");

    // chirp 6, recorded across the clear, and its fit
    ramp[7] = schedule_ramp(ramp_at[ramp[6]] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(ramp[7]);
    commits = commit_total;
    wait_samples(fit_latency + 100);
    reg_expect(A_HIST_COUNT_A, 32'd1024, "HIST_COUNT_A of a chirp recorded across a clear of CORR_EN");
    reg_expect(A_HIST_SUM_A, 32'(sum), "HIST_SUM_A of a chirp recorded across a clear of CORR_EN");
    read_snapshot(0, snapshot);
    compare_sets(snapshot, idle_set, "SNAP of the chirp after a clear of CORR_EN");
    wait_commit(commits, ramp_edge[ramp[7]] + fit_length + 3000, got);
    if (!got)
      fail("no fit committed after a clear of CORR_EN");
    else
      check_fit_words(snapshot, "fit after a clear of CORR_EN");
    expected_count = 32'd4;
    fit_status_expect("fit after a clear of CORR_EN");

    // rst_smp_n in the write-out, the solve and the pass of later fits
    ramp[8] = schedule_ramp(ramp_at[ramp[7]] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    fit_reset(ramp[8], fit_length - 10, "write-out");
    credits_start();
    idle_setup(IDLE_ONE_PASS);
    ramp[0] = schedule_ramp(sample_at_phase(40, 4), IDLE_PROFILE, KIND_PLAIN, 0.0);
    ramp[1] = schedule_ramp(ramp_at[ramp[0]] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    fit_reset(ramp[1], solve_start + (solve_end - solve_start) / 3, "solve");
    credits_start();
    idle_setup(IDLE_ONE_PASS);
    ramp[0] = schedule_ramp(sample_at_phase(40, 4), IDLE_PROFILE, KIND_PLAIN, 0.0);
    ramp[1] = schedule_ramp(ramp_at[ramp[0]] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    fit_reset(ramp[1], fit_latency + pass_length / 2, "pass");

    // rst_smp_n before the last byte of a table write
    reg_read(A_TABLE + 16'd300, old_word);
    fresh       = ~old_word;
    prior       = resp_total;
    req_started = 1'b0;
    fork
      ring_send(1'b1, A_TABLE + 16'd300, fresh, 1'b0);
      begin
        wait (req_started);
        wait_edge(req_first_edge + 24);
        #3.0;
        smp_reset_pulse(250.0);
        credits_start();
      end
    join
    ring_wait(prior, 400, got, status, value);
    if (!got || status != ST_RESET)
      fail($sformatf("table write cut by rst_smp_n before its last byte answered %h", got ? status : 8'hFF));
    reg_read(A_TABLE + 16'd300, value);
    if (value != old_word && value != fresh)
      fail($sformatf("TABLE word %h after a write cut by rst_smp_n, old %h, written %h", value, old_word, fresh));

    // the model's case straight after, with no further reset
    case_run("chirp_lengths", 1'b0, 1'b0);
    if (max_gap != 16)
      fail($sformatf("case chirp_lengths: largest output interval %0d cycles, not 16", max_gap));

    clear_at_commit();
  endtask

  // ==========================================================================
  // Test: CORR_EN cleared at a fit's commit
  // ==========================================================================

  // clk_smp edges counted at a numbered clk_ring edge
  function automatic longint smp_edge_at(input longint ring_edge);
    return longint'($floor((ring_phase - 25.0 + 50.0 * real'(ring_edge)) / period_ns + 0.5));
  endfunction

  // first clk_ring edge from earliest on that lies a whole number of 300 ns
  // periods after the reference edge, so that it meets clk_smp at the same phase
  function automatic longint ring_edge_like(input longint reference, input longint earliest);
    longint ring_edge;
    ring_edge = reference;
    while (ring_edge < earliest)
      ring_edge += 6;
    return ring_edge;
  endfunction

  // A write whose last byte is sampled at the given clk_ring edge
  task automatic planned_write(input longint last_edge, input logic [15:0] address, input logic [31:0] data);
    bit          got;
    logic [7:0]  status;
    logic [31:0] unused;
    int          prior;
    if (ring_edges >= last_edge - 7)
      fail($sformatf("write to %h due at clk_ring edge %0d, already at %0d", address, last_edge, ring_edges));
    while (ring_edges < last_edge - 7) begin
      @(posedge clk_ring);
      #1.0;
    end
    prior = resp_total;
    ring_send(1'b1, address, data, 1'b0);
    if (req_last_edge != last_edge || ring_edge_smp != smp_edge_at(last_edge))
      fail($sformatf("write to %h planned to end at clk_ring edge %0d (clk_smp edge %0d) ended at %0d (%0d)",
                     address, last_edge, smp_edge_at(last_edge), req_last_edge, ring_edge_smp));
    ring_wait(prior, 200, got, status, unused);
    if (!got || status != ST_DONE)
      fail($sformatf("write of %h to %h at a planned clk_ring edge answered %h", data, address,
                     got ? status : 8'hFF));
  endtask

  // A CTRL write that sets CORR_EN, with its last byte at clk_ring edge R, and
  // a ramp start sampled k clk_smp edges after R. The ramp start is recorded
  // if it is accepted after the cycle in which the write is performed.
  task automatic record_trial(input longint reference, input int k, output bit recorded);
    logic [31:0] status_old;
    logic [31:0] status_new;
    longint      last_edge;
    int          index;
    int          closer;

    reg_read(A_STATUS, status_old);
    last_edge = ring_edge_like(reference, ring_edges + 12);
    index     = schedule_ramp(smp_edge_at(last_edge) + k - (edge_count - stream), SPARSE_PROFILE, KIND_PLAIN, 0.0);
    planned_write(last_edge, A_CTRL, IDLE_ONE_PASS);
    wait_ramp(index);
    wait_samples(4);
    reg_read(A_STATUS, status_new);
    recorded = (status_new[1] != status_old[1]);
    reg_write(A_CTRL, 32'h0);

    // a ramp start with CORR_EN clear closes the chirp without a fit
    closer = schedule_ramp(stream + 80, SPARSE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(closer);
    wait_samples(150);
  endtask

  // A fit of an idle chirp and a ramp start on its buffer, sampled offset
  // edges from word 0 of the fit's set with the port free. The ramp start
  // aborts the fit unless the fit commits before the cycle in which it is
  // accepted. The chirps start at phase 4, as those that gave fit_length,
  // because the fit starts at the first block of the closing chirp.
  task automatic abort_trial(input int offset, output bit committed);
    logic [31:0] count_base;
    logic [31:0] count_now;
    int          opener;
    int          closer;
    int          probe;

    reg_read(A_FIT_COUNT, count_base);
    reg_write(A_CTRL, IDLE_ONE_PASS);
    opener = schedule_ramp(sample_at_phase(100, 4), IDLE_PROFILE, KIND_PLAIN, 0.0);
    closer = schedule_ramp(ramp_at[opener] + FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
    probe  = schedule_ramp(ramp_at[closer] + fit_length + offset, IDLE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(probe);

    // the clear aborts the fit of the chirp that the probe closes
    reg_write(A_CTRL, 32'h0);
    reg_read(A_FIT_COUNT, count_now);
    committed = (count_now != count_base);
    closer = schedule_ramp(stream + 80, IDLE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(closer);
    wait_samples(150);
  endtask

  // Both events are tied to ramp starts. A ramp start sampled k edges after
  // R is recorded for k >= first_recorded, so the write is performed in the
  // cycle in which the ramp start of k = first_recorded - 1 is accepted. The
  // commit comes in the cycle in which the last ramp start that aborts the
  // fit is accepted.
  task automatic clear_at_commit();
    longint      reference;
    longint      last_edge;
    longint      ramp_sample;
    longint      word0;
    logic [31:0] count_base;
    logic [31:0] abort_base;
    logic [31:0] count_now;
    logic [31:0] abort_now;
    bit          recorded;
    bit          committed;
    bit          first_committed;
    int          low;
    int          high;
    int          middle;
    int          offset;
    int          first_recorded;
    int          last_abort;
    int          commits;
    int          opener;
    int          closer;

    smp_reset_pulse(250.0);
    credits_start();
    idle_setup(32'h0);
    @(posedge clk_ring);
    #1.0;
    reference = ring_edges;

    // The first recorded chirp after rst_smp_n leaves LAST_BUFFER at 0, so
    // one is recorded before the trials, which judge a ramp start by it.
    reg_write(A_CTRL, IDLE_ONE_PASS);
    closer = schedule_ramp(stream + 100, SPARSE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(closer);
    reg_write(A_CTRL, 32'h0);
    closer = schedule_ramp(stream + 80, SPARSE_PROFILE, KIND_PLAIN, 0.0);
    wait_ramp(closer);
    wait_samples(150);

    // cycle of the write against ramp starts, by halving
    low  = -8;
    high = 24;
    record_trial(reference, low, recorded);
    if (recorded)
      fail($sformatf("a ramp start %0d edges after the last byte of a CTRL write already saw it", low));
    record_trial(reference, high, recorded);
    if (!recorded) begin
      fail($sformatf("a ramp start %0d edges after the last byte of a CTRL write did not see it, commit trials not run",
                     high));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      record_trial(reference, middle, recorded);
      if (recorded)
        high = middle;
      else
        low = middle;
    end
    first_recorded = high;
    note($sformatf("a CTRL write is seen by ramp starts from %0d clk_smp edges after its last byte",
                   first_recorded));

    // cycle of the commit against ramp starts, from 5 edges before word 0
    // towards the outcome change
    offset = -5;
    abort_trial(offset, committed);
    first_committed = committed;
    while (committed == first_committed && offset > -12 && offset < 4) begin
      offset = first_committed ? offset - 1 : offset + 1;
      abort_trial(offset, committed);
    end
    if (committed == first_committed) begin
      fail($sformatf("ramp starts from 5 to %0d edges before word 0 of a fit's set all %s, commit trials not run",
                     -offset, committed ? "found it committed" : "aborted the fit"));
      return;
    end
    last_abort = first_committed ? offset : offset - 1;
    note($sformatf("ramp starts up to %0d edges before word 0 of an idle fit's set abort the fit", -last_abort));

    // clear performed in the commit cycle, then one cycle before it
    for (int early = 0; early < 2; early++) begin
      reg_read(A_FIT_COUNT, count_base);
      reg_read(A_FIT_ABORTS, abort_base);
      reg_write(A_CTRL, IDLE_ONE_PASS);
      last_edge = ring_edge_like(reference, ring_edges + (fit_length + FULL_CHIRP + 400) / 4);
      word0     = smp_edge_at(last_edge) + first_recorded - 1 - last_abort + early;
      while ((word0 - fit_length - (edge_count - stream)) % 16 != 4) begin
        last_edge += 6;
        word0     = smp_edge_at(last_edge) + first_recorded - 1 - last_abort + early;
      end
      ramp_sample = word0 - fit_length - (edge_count - stream);
      opener      = schedule_ramp(ramp_sample - FULL_CHIRP, IDLE_PROFILE, KIND_PLAIN, 0.0);
      closer      = schedule_ramp(ramp_sample, IDLE_PROFILE, KIND_PLAIN, 0.0);
      commits     = commit_total;
      planned_write(last_edge, A_CTRL, 32'h0);
      wait_edge(word0 + 400);
      reg_read(A_FIT_COUNT, count_now);
      reg_read(A_FIT_ABORTS, abort_now);
      committed = (commit_total != commits);
      note($sformatf("CORR_EN cleared %0d cycles before the commit: FIT_COUNT +%0d, FIT_ABORTS +%0d, %0d sets sent",
                     early, count_now - count_base, abort_now - abort_base, commit_total - commits));
      if (committed && commit_start_edge[commits] != word0)
        fail($sformatf("commit trial: word 0 at clk_smp edge %0d, planned at %0d from a fit of %0d cycles",
                       commit_start_edge[commits], word0, fit_length));
      if (early == 0 && (!committed || count_now != count_base + 1 || abort_now != abort_base))
        fail($sformatf("CORR_EN cleared in the commit cycle (write at clk_ring edge %0d, word 0 due at clk_smp edge %0d): FIT_COUNT +%0d, FIT_ABORTS +%0d, %0d sets sent, but the commit must stand",
                       last_edge, word0, count_now - count_base, abort_now - abort_base, commit_total - commits));
      if (early == 1 && (committed || count_now != count_base || abort_now != abort_base + 1))
        fail($sformatf("CORR_EN cleared one cycle before the commit (write at clk_ring edge %0d, word 0 would be at clk_smp edge %0d): FIT_COUNT +%0d, FIT_ABORTS +%0d, %0d sets sent, but the fit must abort",
                       last_edge, word0, count_now - count_base, abort_now - abort_base, commit_total - commits));
      closer = schedule_ramp(stream + 80, IDLE_PROFILE, KIND_PLAIN, 0.0);
      wait_ramp(closer);
      wait_samples(150);
    end
  endtask

  // ==========================================================================
  // Test: ramp starts around a ring commit
  // ==========================================================================

  localparam int RING_PROFILE = 2;
  localparam int RING_BEFORE  = 12;
  localparam int RING_AFTER   = 10;

  // R0 moves the phase by 0.25 to 0.37 cycle from one set to the next, so
  // that the first capture window tells the two sets of a trial apart.
  task automatic ring_sweep_set(input int number, output logic [31:0] words [14]);
    for (int w = 0; w < 9; w++)
      words[w] = rnd();
    words[8] = (words[8] & 32'hFFFF_0FFF) + 32'h5000 * 32'(number);
    for (int w = 9; w < 14; w++)
      words[w] = (rnd() & sweep_mask[w - 9]) - (sweep_mask[w - 9] >> 1) - 1;
  endtask

  task automatic write_leading_words(input logic [31:0] words [14]);
    for (int w = 0; w < 13; w++)
      setup_write(A_COEF + 16'(16 * RING_PROFILE + w), words[w]);
    ring_settle();
  endtask

  function automatic void sent_set_check(input int index, input logic [31:0] words [14], input string what);
    if (index >= COMMIT_DEPTH || commit_prof[index] != RING_PROFILE)
      fail($sformatf("%s: the set on the chirp port is not profile %0d's", what, RING_PROFILE));
    else
      for (int w = 0; w < 8; w++)
        if (commit_words[index][w] != words[w])
          fail($sformatf("%s: chirp port word %0d %h, written %h", what, w, commit_words[index][w], words[w]));
  endfunction

  // Word 13 of every set is written at a planned clk_ring edge of one phase,
  // so that its word 0 with the port free falls a fixed number of clk_smp
  // edges after that edge. Each trial then places an accepted ramp start
  // delta edges from that word 0, with NCO_RUN set and CORR_EN clear.
  task automatic ring_commit_sweep();
    logic [31:0] old_set [14];
    logic [31:0] new_set [14];
    logic [31:0] old_residual [6];
    logic [31:0] new_residual [6];
    longint      reference;
    longint      last_edge;
    longint      latency;
    longint      word0;
    longint      pulse;
    longint      first_word;
    longint      last_word;
    int          index;
    int          commits;
    int          missing;
    int          old_runs;
    int          new_runs;
    bit          got;
    bit          match_old;
    bit          match_new;
    string       what;

    @(posedge clk_ring);
    #1.0;
    reference = ring_edges;

    // calibration with no ramp start near the commit
    ring_sweep_set(0, new_set);
    write_leading_words(new_set);
    last_edge = ring_edge_like(reference, ring_edges + 12);
    commits   = commit_total;
    planned_write(last_edge, A_COEF + 16'(16 * RING_PROFILE + 13), new_set[13]);
    wait_commit(commits, edge_count + 200, got);
    if (!got || commit_total != commits + 1) begin
      fail($sformatf("ring commit with the port free: %0d sets sent, ring sweep not run", commit_total - commits));
      return;
    end
    sent_set_check(commits, new_set, "ring commit with the port free");
    latency = commit_start_edge[commits] - smp_edge_at(last_edge);
    note($sformatf("ring commit: word 0 %0d clk_smp edges after the last byte of the word 13 write", latency));
    if (commit_edge[commits] - commit_start_edge[commits] != 7)
      fail($sformatf("ring commit: with the port free word 7 follows word 0 by %0d cycles, not 7",
                     commit_edge[commits] - commit_start_edge[commits]));

    old_runs = 0;
    new_runs = 0;
    for (int delta = -RING_BEFORE; delta <= RING_AFTER; delta++) begin
      what    = $sformatf("ring sweep %0d", delta);
      old_set = new_set;
      ring_sweep_set(delta + RING_BEFORE + 1, new_set);
      for (int k = 0; k < 6; k++) begin
        old_residual[k] = old_set[8 + k];
        new_residual[k] = new_set[8 + k];
      end
      write_leading_words(new_set);
      last_edge = ring_edge_like(reference, ring_edges + 12);
      word0     = smp_edge_at(last_edge) + latency;
      index     = schedule_ramp(word0 + delta - (edge_count - stream), RING_PROFILE, KIND_LONG, 0.0);
      commits   = commit_total;
      planned_write(last_edge, A_COEF + 16'(16 * RING_PROFILE + 13), new_set[13]);
      capture_matches(index, old_residual, CAPTURE_BLOCKS, match_old, missing);
      capture_matches(index, new_residual, CAPTURE_BLOCKS, match_new, missing);
      pulse = ramp_edge[index];
      if (pulse != word0 + delta)
        fail($sformatf("%s: ramp start at clk_smp edge %0d, planned at %0d", what, pulse, word0 + delta));
      if (missing > 0)
        fail($sformatf("%s: %0d of the %0d first captured frames missing", what, missing, CAPTURE_BLOCKS));
      if (commit_total != commits + 1) begin
        fail($sformatf("%s: %0d sets sent for one ring commit", what, commit_total - commits));
        continue;
      end
      sent_set_check(commits, new_set, what);
      first_word = commit_start_edge[commits];
      last_word  = commit_edge[commits];
      $display("RING ramp %3d cycles from word 0 with the port free: NCO ran %s, word 0 and word 7 at %0d and %0d cycles from the pulse",
               delta, match_new ? "the new set" : (match_old ? "the old set" : "neither set"), first_word - pulse,
               last_word - pulse);
      old_runs += int'(match_old);
      new_runs += int'(match_new);

      // NCO set against the window from four cycles before word 0
      if (delta >= -4 && !match_new)
        fail($sformatf("%s: ramp start at edge %0d, %0d cycles from word 0 of the ring's set with the port free (edge %0d), ran the NCO on %s, but the NCO takes the new set from 4 cycles before word 0 on",
                       what, pulse, delta, word0, match_old ? "the old set" : "neither set"));
      if (delta < -4 && !match_old)
        fail($sformatf("%s: ramp start at edge %0d, %0d cycles before word 0 of the ring's set with the port free (edge %0d), ran the NCO on %s, but the NCO takes the new set only from 4 cycles before word 0 on",
                       what, pulse, -delta, word0, match_new ? "the new set" : "neither set"));

      // word 0 after a ramp start that found the set committed, or after its load
      if (match_new && first_word - pulse > 4)
        fail($sformatf("%s: the NCO ran the ring's new set, but its word 0 came at edge %0d, %0d cycles after the pulse at edge %0d, not within 4",
                       what, first_word, first_word - pulse, pulse));
      if (match_old && first_word - pulse <= 30)
        fail($sformatf("%s: the NCO ran the old set, but word 0 of the ring's set came at edge %0d, %0d cycles after the pulse, before the load let go of the store",
                       what, first_word, first_word - pulse));

      // consecutive words unless the load meets the set
      if ((match_old || delta > 7) && last_word - first_word != 7)
        fail($sformatf("%s: word 7 follows word 0 by %0d cycles with the port free, not 7", what,
                       last_word - first_word));
      if (last_word - first_word > 7 + 31)
        fail($sformatf("%s: word 7 follows word 0 by %0d cycles, a pause of more than 31", what,
                       last_word - first_word));
      if (match_new && delta <= 7 && last_word < pulse)
        fail($sformatf("%s: word 7 at edge %0d, before the ramp start at edge %0d inside the window", what,
                       last_word, pulse));
    end
    note($sformatf("ring sweep: %0d ramp starts ran the NCO on the old set and %0d on the new set", old_runs,
                   new_runs));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    #0.5;
    case (test_name)
      "workload":      watchdog_ns = 6.0e6;
      "closed_loop":   watchdog_ns = 5.0e6;
      "short_chirps":  watchdog_ns = 1.4e7;
      "resets":        watchdog_ns = 1.0e7;
      "long_chirp":    watchdog_ns = 6.0e6;
      "interruptions": watchdog_ns = 8.0e6;
      default:         watchdog_ns = 4.0e6;
    endcase
    note($sformatf("test %s, seed %0d, clk_smp %0.3f ns, clk_ring phase %0.3f ns", test_name, seed, period_ns,
                   ring_phase));
    case (test_name)
      "workload":      test_case("workload", 1'b1);
      "closed_loop":   test_closed_loop();
      "profiles":      test_profiles();
      "resets":        test_resets();
      "short_chirps":  test_short_chirps();
      "chirp_lengths": test_case("chirp_lengths", 1'b0);
      "credit_stall":  test_credit_stall();
      "registers":     test_registers();
      "long_chirp":    test_case("long_chirp", 1'b0);
      "interruptions": test_interruptions();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
