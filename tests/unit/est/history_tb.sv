// ----------------------------------------------------------------------------
// history_tb.sv : History unit bench, chirps to fits and reads
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module history_tb;

  parameter int CHIRPS  = 60;
  parameter int LATENCY = 110;

  // A chirp's close state, or the cycle in which it closed
  localparam int OPEN    = -1;
  localparam int FITTED  = -2;
  localparam int DROPPED = -3;
  localparam int CLAIMED = -4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  logic        corr_en = 1'b0;
  logic [15:0] profile_cfg = '0;
  logic        ramp_pulse = 1'b0;
  logic [2:0]  ramp_profile = '0;
  logic        ramp_buf;
  logic        in_valid = 1'b0;
  logic [17:0] in_dev = '0;
  logic [23:0] in_tag = '0;
  logic        fit_start;
  logic        fit_buf;
  logic [10:0] fit_count;
  logic [3:0]  fit_rho;
  logic [1:0]  fit_shift;
  logic [2:0]  fit_profile;
  logic        fit_abort;
  logic        fit_busy = 1'b0;
  logic        rd_en = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic [17:0] rd_data;
  logic        last_buf;
  logic [10:0] count_a;
  logic [31:0] sum_a;
  logic [10:0] count_b;
  logic [31:0] sum_b;

  dcr_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .corr_en      (corr_en),
    .profile_cfg  (profile_cfg),
    .ramp_pulse   (ramp_pulse),
    .ramp_profile (ramp_profile),
    .ramp_buf     (ramp_buf),
    .in_valid     (in_valid),
    .in_dev       (in_dev),
    .in_tag       (in_tag),
    .fit_start    (fit_start),
    .fit_buf      (fit_buf),
    .fit_count    (fit_count),
    .fit_rho      (fit_rho),
    .fit_shift    (fit_shift),
    .fit_profile  (fit_profile),
    .fit_abort    (fit_abort),
    .fit_busy     (fit_busy),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .last_buf     (last_buf),
    .count_a      (count_a),
    .sum_a        (sum_a),
    .count_b      (count_b),
    .sum_b        (sum_b)
  );

  // ==========================================================================
  // Chirp plan and expected contents
  // ==========================================================================

  int          chirp_length [CHIRPS];
  int          chirp_profile [CHIRPS];
  int          chirp_rho [CHIRPS];
  int          chirp_recorded [CHIRPS];
  int          chirp_buffer [CHIRPS];
  int          chirp_entries [CHIRPS];
  int          chirp_closed [CHIRPS];
  int          chirp_ramp [CHIRPS];
  logic [31:0] chirp_sum [CHIRPS];
  logic [17:0] chirp_data [CHIRPS][1024];
  int          chirp_in_buffer [2] = '{-1, -1};

  int errors = 0;
  int fits = 0;
  int reads = 0;
  int aborts = 0;
  int expected_aborts = 0;
  int dropped = 0;
  int status_checks = 0;
  int now = 0;

  function automatic int shift_of(input int chirp);
    return int'(profile_cfg[2 * chirp_profile[chirp] +: 2]);
  endfunction

  // ==========================================================================
  // Estimator stand-in: reads every entry, checks it, then holds busy
  // ==========================================================================

  int         fitting = -1;
  int         next_read = 0;
  int         hold = 0;
  logic       read_1 = 1'b0;
  logic [9:0] read_addr_1;
  int         read_chirp_1;

  always @(negedge clk) begin

    // Data in the second cycle after the read
    if (read_1) begin
      reads++;
      if (rd_data !== chirp_data[read_chirp_1][read_addr_1]) begin
        if (errors < 20) begin
          $display("ERROR chirp %0d entry %0d read %h, expected %h", read_chirp_1, read_addr_1, rd_data,
                   chirp_data[read_chirp_1][read_addr_1]);
        end
        errors++;
      end
    end
    read_1       <= rd_en;
    read_addr_1  <= rd_addr;
    read_chirp_1 <= fitting;
    rd_en        <= 1'b0;

    if (fit_abort) begin
      aborts++;
      if (fitting < 0) begin
        $display("ERROR abort with no fit running");
        errors++;
      end
      fitting = -1;
      hold    = 2;
    end

    if (fit_start) begin
      int chirp;
      chirp = chirp_in_buffer[fit_buf];
      if (fit_busy || fitting >= 0 || chirp < 0) begin
        $display("ERROR start while busy or of an empty buffer");
        errors++;
      end else begin
        if (int'(fit_count) != chirp_entries[chirp] || int'(fit_rho) != chirp_rho[chirp] ||
            int'(fit_profile) != chirp_profile[chirp] || int'(fit_shift) != shift_of(chirp)) begin
          $display("ERROR chirp %0d starts with count %0d rho %0d profile %0d shift %0d", chirp, fit_count,
                   fit_rho, fit_profile, fit_shift);
          errors++;
        end
        if (chirp_closed[chirp] < 0) begin
          $display("ERROR chirp %0d starts in close state %0d", chirp, chirp_closed[chirp]);
          errors++;
        end
        chirp_closed[chirp] = FITTED;
      end
      fits++;
      fitting   = chirp;
      next_read = 0;
      hold      = $urandom_range(40, 3000);
      fit_busy <= 1'b1;
    end else if (fitting >= 0) begin
      if (next_read < int'(fit_count)) begin
        if ($urandom % 2 != 0) begin
          rd_en   <= 1'b1;
          rd_addr <= 10'(next_read);
          next_read++;
        end
      end else begin
        hold--;
        if (hold == 0) begin
          fitting   = -1;
          fit_busy <= 1'b0;
        end
      end
    end else if (hold > 0) begin
      hold--;
      if (hold == 0) fit_busy <= 1'b0;
    end

    // A closed chirp must start within a few cycles of a free estimator
    if (rst_n && !fit_busy && fitting < 0 && hold == 0 && corr_en) begin
      for (int chirp = 0; chirp < CHIRPS; chirp++) begin
        if (chirp_closed[chirp] >= 0 && now > chirp_closed[chirp] + 4 && chirp_in_buffer[chirp_buffer[chirp]] == chirp) begin
          $display("ERROR chirp %0d closed at %0d, not started by %0d", chirp, chirp_closed[chirp], now);
          errors++;
          chirp_closed[chirp] = FITTED;
        end
      end
    end
  end

  // ==========================================================================
  // Ramp starts and blocks
  // ==========================================================================

  int current = -1;
  int block_index = 0;
  int recorded = 0;
  int end_time;

  task automatic close_current();
    if (current >= 0 && chirp_recorded[current] != 0) begin
      if (chirp_closed[current] == OPEN) chirp_closed[current] = corr_en ? now : DROPPED;
      if (chirp_closed[current] == CLAIMED) chirp_closed[current] = DROPPED;
      status_checks++;
      if ((chirp_buffer[current] != 0 ? count_b : count_a) != 11'(chirp_entries[current]) ||
          (chirp_buffer[current] != 0 ? sum_b : sum_a) != chirp_sum[current]) begin
        $display("ERROR chirp %0d buffer count %0d sum %h, expected %0d %h", current,
                 chirp_buffer[current] != 0 ? count_b : count_a, chirp_buffer[current] != 0 ? sum_b : sum_a,
                 chirp_entries[current], chirp_sum[current]);
        errors++;
      end
    end
  endtask

  initial begin
    profile_cfg = 16'($urandom);
    for (int chirp = 0; chirp < CHIRPS; chirp++) begin
      chirp_profile[chirp]  = $urandom_range(0, 7);
      chirp_length[chirp]   = ($urandom_range(0, 5) == 0) ? $urandom_range(4, 70) : $urandom_range(200, 2200);
      chirp_rho[chirp]      = $urandom_range(0, 15);
      chirp_recorded[chirp] = ($urandom_range(0, 9) != 0) ? 1 : 0;
      chirp_closed[chirp]   = OPEN;
      if (chirp % 17 == 5) chirp_length[chirp] = 9000;
      if (chirp % 13 == 7) chirp_length[chirp] = 5;
    end
    chirp_ramp[0] = 300;
    for (int chirp = 1; chirp < CHIRPS; chirp++) begin
      chirp_ramp[chirp] = chirp_ramp[chirp - 1] + 16 * chirp_length[chirp - 1];
    end
    end_time = chirp_ramp[CHIRPS - 1] + 16 * chirp_length[CHIRPS - 1];

    repeat (3) @(negedge clk);
    rst_n   = 1'b1;
    corr_en = 1'b1;

    for (now = 0; now < end_time; now++) begin
      @(negedge clk);
      ramp_pulse <= 1'b0;
      in_valid   <= 1'b0;

      for (int chirp = 0; chirp < CHIRPS; chirp++) begin

        // CORR_EN changes just before a ramp start. Clearing it aborts the
        // running fit and drops closed buffers.
        if (now == chirp_ramp[chirp] - 5) begin
          if (corr_en && chirp_recorded[chirp] == 0) begin
            if (fitting >= 0) expected_aborts++;
            for (int other = 0; other < CHIRPS; other++) begin
              if (chirp_closed[other] >= 0) chirp_closed[other] = DROPPED;
            end
          end
          corr_en <= (chirp_recorded[chirp] != 0);
        end

        // A recorded ramp start takes the next buffer, aborting its fit
        if (now == chirp_ramp[chirp]) begin
          ramp_pulse   <= 1'b1;
          ramp_profile <= 3'(chirp_profile[chirp]);
          if (chirp_recorded[chirp] != 0) begin
            int previous;
            chirp_buffer[chirp] = int'(ramp_buf);
            recorded++;
            if (int'(ramp_buf) != (recorded - 1) % 2) begin
              $display("ERROR ramp_buf %b for recorded chirp %0d", ramp_buf, recorded);
              errors++;
            end
            if (fitting >= 0 && chirp_buffer[fitting] == chirp_buffer[chirp]) expected_aborts++;
            previous = chirp_in_buffer[chirp_buffer[chirp]];
            if (previous >= 0 && chirp_closed[previous] >= 0) begin
              dropped++;
              chirp_closed[previous] = DROPPED;
            end
            if (previous >= 0 && chirp_closed[previous] == OPEN) begin
              dropped++;
              chirp_closed[previous] = CLAIMED;
            end
          end
        end
      end

      // Blocks every 16 cycles; a chirp's first block closes the one before
      if (now >= chirp_ramp[0] + LATENCY && (now - chirp_ramp[0] - LATENCY) % 16 == 0) begin
        int block;
        int first_block;
        block       = (now - chirp_ramp[0] - LATENCY) / 16;
        first_block = 0;
        for (int chirp = 0; chirp < CHIRPS; chirp++) begin
          if (block == first_block) begin
            close_current();
            current     = chirp;
            block_index = 0;
            if (chirp_recorded[chirp] != 0) begin
              chirp_entries[chirp]                 = 0;
              chirp_sum[chirp]                     = '0;
              chirp_in_buffer[chirp_buffer[chirp]] = chirp;
            end
          end
          first_block += chirp_length[chirp];
        end
        if (current >= 0 && block < first_block) begin
          logic [17:0] value;
          int          shift;
          value = 18'($urandom);
          in_valid <= 1'b1;
          in_dev   <= value;
          in_tag   <= {3'(chirp_profile[current]), 4'(chirp_rho[current]), block_index == 0, 16'(block_index)};
          shift = shift_of(current);
          if (chirp_recorded[current] != 0 && block_index % (1 << shift) == 0 && (block_index >> shift) < 1024) begin
            chirp_data[current][block_index >> shift] = value;
            chirp_sum[current]    += 32'(signed'(value));
            chirp_entries[current] = (block_index >> shift) + 1;
            if ((block_index >> shift) == 1023) begin
              chirp_closed[current] = (corr_en && chirp_closed[current] == OPEN) ? now : DROPPED;
            end
          end
          block_index++;
        end
      end
    end

    repeat (4000) @(negedge clk);
    if (int'(last_buf) != (recorded - 1) % 2) begin
      $display("ERROR last_buf %b after %0d recorded chirps", last_buf, recorded);
      errors++;
    end
    if (aborts != expected_aborts) begin
      $display("ERROR %0d aborts, expected %0d", aborts, expected_aborts);
      errors++;
    end
    $display("%0d chirps, %0d fits, %0d reads, %0d aborts, %0d dropped unfitted, %0d count and sum checks",
             CHIRPS, fits, reads, aborts, dropped, status_checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, %0d failed", errors);
    end
    $finish;
  end

endmodule
