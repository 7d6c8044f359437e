// ----------------------------------------------------------------------------
// irls_tb.sv : Estimator unit bench against reference-model fits
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module irls_tb;

  parameter int    FIR_TAPS = 15;
  parameter string VECTORS  = "fits.txt";

  localparam int ABORT_AT_CYCLE      = 1;
  localparam int ABORT_IN_WRITEOUT   = 2;
  localparam int ABORT_WITH_COMMIT   = 3;
  localparam int ABORT_BEFORE_COMMIT = 4;

  // ==========================================================================
  // Clock, gate and estimator
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gated_clk;

  always #6 clk = ~clk;

  logic [1:0]  fit_passes = '0;
  logic [17:0] fit_thresh = '0;
  logic        fit_start = 1'b0;
  logic        fit_buf = 1'b0;
  logic [10:0] fit_count = '0;
  logic [3:0]  fit_rho = '0;
  logic [1:0]  fit_shift = '0;
  logic [2:0]  fit_profile = '0;
  logic        fit_abort;
  logic        busy;
  logic        rd_en;
  logic [9:0]  rd_addr;
  logic [17:0] rd_data;
  logic        cs_req;
  logic        cs_we;
  logic        cs_snap;
  logic        cs_buf;
  logic [2:0]  cs_profile;
  logic [3:0]  cs_word;
  logic [31:0] cs_wdata;
  logic        cs_gnt = 1'b0;
  logic [31:0] cs_rdata;
  logic        done_pulse;
  logic        abort_pulse;
  logic        skip_pulse;
  logic [17:0] last_deviation;
  logic [17:0] last_residual;
  logic [2:0]  last_passes;

  dcr_clock_gate u_gate (
    .clk         (clk),
    .enable      (fit_start | busy),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  dcr_irls #(
    .FIR_TAPS (FIR_TAPS)
  ) u_irls (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .fit_passes     (fit_passes),
    .fit_thresh     (fit_thresh),
    .fit_start      (fit_start),
    .fit_buf        (fit_buf),
    .fit_count      (fit_count),
    .fit_rho        (fit_rho),
    .fit_shift      (fit_shift),
    .fit_profile    (fit_profile),
    .fit_abort      (fit_abort),
    .busy           (busy),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .cs_req         (cs_req),
    .cs_we          (cs_we),
    .cs_snap        (cs_snap),
    .cs_buf         (cs_buf),
    .cs_profile     (cs_profile),
    .cs_word        (cs_word),
    .cs_wdata       (cs_wdata),
    .cs_gnt         (cs_gnt),
    .cs_rdata       (cs_rdata),
    .done_pulse     (done_pulse),
    .abort_pulse    (abort_pulse),
    .skip_pulse     (skip_pulse),
    .last_deviation (last_deviation),
    .last_residual  (last_residual),
    .last_passes    (last_passes)
  );

  // The bench acts on the falling edge, so that nothing races the gated clock
  int errors = 0;

  // ==========================================================================
  // History: data only in the second cycle after the read
  // ==========================================================================

  logic [17:0] history [1024];
  logic        read_1 = 1'b0;
  logic        read_2 = 1'b0;
  logic [9:0]  read_addr_1;
  logic [9:0]  read_addr_2;
  int          count_now = 0;

  always @(negedge clk) begin
    read_1      <= rd_en;
    read_addr_1 <= rd_addr;
    read_2      <= read_1;
    read_addr_2 <= read_addr_1;
    rd_data     <= read_2 ? history[read_addr_2] : 'x;
    if (rd_en && int'(rd_addr) >= count_now) begin
      $display("ERROR read of entry %0d beyond the count %0d", rd_addr, count_now);
      errors++;
    end
  end

  // ==========================================================================
  // Store: random grant delay, read data three cycles after the grant
  // ==========================================================================

  logic [31:0] snapshot [14];
  logic [31:0] written [14];
  logic [13:0] written_mask = '0;
  logic        committed = 1'b0;
  logic [31:0] read_value [4];
  logic [3:0]  read_pending = '0;
  int          profile_now = 0;
  int          buffer_now = 0;
  int          abort_kind = 0;
  logic        abort_requested = 1'b0;
  logic        abort_by_store = 1'b0;
  logic        abort_by_cycle = 1'b0;

  assign fit_abort = abort_by_store | abort_by_cycle;

  always @(negedge clk) begin
    read_pending    <= {read_pending[2:0], 1'b0};
    read_value[1]   <= read_value[0];
    read_value[2]   <= read_value[1];
    cs_rdata        <= read_pending[2] ? read_value[2] : 'x;
    cs_gnt          <= 1'b0;
    abort_by_store  <= 1'b0;

    // Aborts tied to the grant of word 13
    if (cs_req && cs_we && cs_word == 4'd13 && abort_kind == ABORT_BEFORE_COMMIT && !abort_requested) begin
      abort_by_store  <= 1'b1;
      abort_requested  = 1'b1;
    end else if (cs_req && !cs_gnt && ($urandom % 3 != 0)) begin
      cs_gnt <= 1'b1;
      if (cs_we && cs_word == 4'd13 && abort_kind == ABORT_WITH_COMMIT && !abort_requested) begin
        abort_by_store  <= 1'b1;
        abort_requested  = 1'b1;
      end
      if (cs_we) begin
        if (cs_snap || int'(cs_profile) != profile_now || cs_word > 4'd13 || committed) begin
          $display("ERROR write snap %b profile %0d word %0d after commit %b", cs_snap, cs_profile, cs_word, committed);
          errors++;
        end
        written[cs_word]      <= cs_wdata;
        written_mask[cs_word] <= 1'b1;
        if (cs_word == 4'd13) begin
          committed <= 1'b1;
          if ((written_mask | 14'h2000) != 14'h3FFF) begin
            $display("ERROR commit with words missing %b", written_mask);
            errors++;
          end
        end
      end else begin
        if (!cs_snap || int'(cs_buf) != buffer_now || cs_word > 4'd13) begin
          $display("ERROR read snap %b buffer %0d word %0d", cs_snap, cs_buf, cs_word);
          errors++;
        end
        read_value[0]   <= snapshot[cs_word];
        read_pending[0] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Fits
  // ==========================================================================

  int          vectors;
  int          fits;
  int          count;
  int          shift;
  int          rho;
  int          passes;
  int          threshold;
  int          buffer;
  int          profile;
  int          abort_cycle;
  int          model_skips;
  int          deviation;
  int          residual;
  int          passes_run;
  int          solves;
  logic [31:0] expected [14];
  int          cycles;
  int          budget;
  int          first_write;
  int          seen_done;
  int          seen_abort;
  int          seen_skip;
  int          worst_margin = 1 << 30;
  int          aborts_in_pass = 0;
  int          aborts_in_writeout = 0;

  initial begin
    vectors = $fopen(VECTORS, "r");
    if (vectors == 0) begin
      $display("ERROR cannot open %s", VECTORS);
      $finish;
    end
    void'($fscanf(vectors, "%d", fits));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int f = 0; f < fits; f++) begin
      void'($fscanf(vectors, "%d %d %d %d %d %d %d %d %d", count, shift, rho, passes, threshold, buffer,
                    profile, abort_kind, abort_cycle));
      for (int k = 0; k < count; k++) void'($fscanf(vectors, "%h", history[k]));
      for (int k = count; k < 1024; k++) history[k] = 'x;
      for (int w = 0; w < 14; w++) void'($fscanf(vectors, "%h", snapshot[w]));
      void'($fscanf(vectors, "%d %h %h %d %d", model_skips, deviation, residual, passes_run, solves));
      for (int w = 0; w < 14; w++) void'($fscanf(vectors, "%h", expected[w]));
      count_now       = count;
      profile_now     = profile;
      buffer_now      = buffer;
      written_mask    = '0;
      committed       = 1'b0;
      abort_requested = 1'b0;

      // Start
      @(negedge clk);
      fit_passes  <= 2'(passes - 1);
      fit_thresh  <= 18'(threshold);
      fit_buf     <= buffer[0];
      fit_count   <= 11'(count);
      fit_rho     <= 4'(rho);
      fit_shift   <= 2'(shift);
      fit_profile <= 3'(profile);
      fit_start   <= 1'b1;

      // Run to the end, with the abort that the vector asks for
      cycles      = 0;
      first_write = -1;
      seen_done   = 0;
      seen_abort  = 0;
      seen_skip   = 0;
      while (1) begin
        @(negedge clk);
        fit_start      <= 1'b0;
        abort_by_cycle <= 1'b0;
        cycles++;
        seen_done  += int'(done_pulse);
        seen_abort += int'(abort_pulse);
        seen_skip  += int'(skip_pulse);
        if (cs_req && cs_we && first_write < 0) first_write = cycles;
        if (busy && !abort_requested &&
            ((abort_kind == ABORT_AT_CYCLE && cycles == abort_cycle) ||
             (abort_kind == ABORT_IN_WRITEOUT && first_write >= 0 && cycles == first_write + abort_cycle))) begin
          abort_by_cycle  <= 1'b1;
          abort_requested  = 1'b1;
        end
        if (!busy && cycles > 1) break;
        if (cycles > 40000) begin
          $display("ERROR fit %0d runs past 40000 cycles", f);
          errors++;
          break;
        end
      end

      // Outcome
      @(negedge clk);
      if (rd_en || cs_req) begin
        $display("ERROR fit %0d leaves a port active after busy", f);
        errors++;
      end
      if (seen_done + seen_abort + seen_skip != 1) begin
        $display("ERROR fit %0d pulses done %0d abort %0d skip %0d", f, seen_done, seen_abort, seen_skip);
        errors++;
      end
      if (seen_done != 0) begin
        if (model_skips != 0) begin
          $display("ERROR fit %0d committed where the model skips", f);
          errors++;
        end
        for (int w = 0; w < 14; w++) begin
          if (written[w] !== expected[w]) begin
            $display("ERROR fit %0d word %0d is %h, expected %h", f, w, written[w], expected[w]);
            errors++;
          end
        end
        if (last_deviation != 18'(deviation) || last_residual != 18'(residual) || last_passes != 3'(passes_run)) begin
          $display("ERROR fit %0d status %h %h %0d, expected %h %h %0d", f, last_deviation, last_residual,
                   last_passes, deviation, residual, passes_run);
          errors++;
        end
        budget = passes_run * 2 * count + solves * 1100 + 208;
        if (budget - cycles < worst_margin) worst_margin = budget - cycles;
        if (cycles > budget) begin
          $display("ERROR fit %0d took %0d cycles, budget %0d", f, cycles, budget);
          errors++;
        end
      end
      if (seen_skip != 0 && (model_skips == 0 || written_mask[13])) begin
        $display("ERROR fit %0d skipped, model outcome %0d", f, model_skips);
        errors++;
      end
      if (seen_abort != 0) begin
        if (first_write >= 0) aborts_in_writeout++; else aborts_in_pass++;
        if (!abort_requested || committed) begin
          $display("ERROR fit %0d aborted, requested %b, committed %b", f, abort_requested, committed);
          errors++;
        end
      end
      if (abort_kind == ABORT_WITH_COMMIT && seen_done == 0) begin
        $display("ERROR fit %0d lost the commit granted with the abort", f);
        errors++;
      end
      if (abort_kind == ABORT_BEFORE_COMMIT && seen_abort == 0) begin
        $display("ERROR fit %0d did not take the abort before the commit", f);
        errors++;
      end
      repeat (5) @(negedge clk);
    end

    $display("aborts in passes %0d, in write-out %0d, worst margin to the budget %0d cycles",
             aborts_in_pass, aborts_in_writeout, worst_margin);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", fits);
    end else begin
      $display("0 passed, %0d failed", errors);
    end
    $finish;
  end

endmodule
