// ----------------------------------------------------------------------------
// dcr_irls_pass.sv : Estimator pass over the history, weighted moments
// ----------------------------------------------------------------------------

module dcr_irls_pass (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    kill,
  input  logic                    start,
  input  logic                    weighted,
  input  logic [10:0]             count,
  input  logic signed [17:0]      time_start,
  input  logic [17:0]             threshold,
  input  logic signed [47:0]      estimate,

  // History reads
  output logic                    rd_en,
  output logic [9:0]              rd_addr,
  input  logic signed [17:0]      rd_data,

  // Residual lanes
  output logic                    lane_issue,
  output logic                    lane_odd,
  output logic signed [5:0]       lane_step_0,
  output logic signed [5:0]       lane_step_1,
  output logic                    lane_accumulate,
  output logic                    lane_commit,

  // Results
  output logic                    done,
  output logic [10:0][31:0]       gram,
  output logic [5:0][31:0]        right,
  output logic [17:0]             max_deviation,
  output logic [17:0]             max_residual,
  output logic                    all_four,
  output logic [3:0][17:0]        first_power,
  output logic [3:0][11:0]        first_step
);

  // Entry k starts at an even cycle and is at offset o of its schedule in
  // cycle 2k + o after the start. A value of the entry is read at a fixed
  // offset, from a fixed register:
  //   0..24  power chain on units 0 to 4, one power per three cycles
  //   12, 13 second differences of p2..p5 to the residual lanes
  //   15     history read, data at 17
  //   18..20 residual, magnitude, weight
  //   18..24 right-hand products on units 4 to 6
  //   21..27 accumulation of the moments

  logic               running;
  logic               odd;
  logic [10:0]        slot;
  logic [10:0]        slot_next;
  logic signed [17:0] time_now;
  logic [10:0]        present;

  // ==========================================================================
  // Schedule position
  // ==========================================================================

  function automatic logic signed [17:0] time_of(input logic signed [17:0] newest, input logic [3:0] age);
    return newest - {7'd0, age, 7'd0};
  endfunction

  // present[a] is set while entry slot - a exists, so that no stage needs
  // its own compare against the count
  assign slot_next = slot + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      odd      <= 1'b0;
      slot     <= '0;
      time_now <= '0;
      present  <= '0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running  <= 1'b1;
        odd      <= 1'b0;
        slot     <= '0;
        time_now <= time_start;
        present  <= {10'd0, count != 11'd0};
      end else if (running) begin
        odd <= !odd;
        if (odd) begin
          slot     <= slot_next;
          time_now <= time_now + 18'sd128;
          present  <= {present[9:0], slot_next < count};
          if (slot == count + 11'd12) begin
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
      end

      // An abort stops the pass. The position may step once more, which does
      // no harm, because every start loads it.
      if (kill) begin
        running <= 1'b0;
        done    <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Power chain and right-hand products
  // ==========================================================================

  logic signed [17:0] power_2 [9];
  logic signed [17:0] power_3 [8];
  logic signed [17:0] power_4 [6];
  logic signed [17:0] power_5 [5];
  logic signed [17:0] power_6 [3];
  logic signed [17:0] power_7 [2];
  logic signed [17:0] deviation_0;
  logic signed [17:0] deviation_1;
  logic        [17:0] deviation_size;
  logic signed [17:0] time_old;

  logic signed [17:0] unit_a [7];
  logic signed [17:0] unit_b [7];
  logic signed [19:0] unit_q [7];

  always_comb begin
    if (!odd) begin
      unit_a[0] = time_of(time_now, 0);
      unit_b[0] = time_of(time_now, 0);
      unit_a[1] = unit_q[0][17:0];
      unit_b[1] = time_of(time_now, 3);
      unit_a[2] = unit_q[1][17:0];
      unit_b[2] = time_of(time_now, 6);
      unit_a[3] = unit_q[2][17:0];
      unit_b[3] = time_of(time_now, 9);
      unit_a[4] = unit_q[3][17:0];
      unit_b[4] = time_of(time_now, 12);
      unit_a[5] = power_2[7];
      unit_b[5] = deviation_0;
      unit_a[6] = power_4[5];
      unit_b[6] = deviation_1;
    end else begin
      unit_a[0] = unit_q[0][17:0];
      unit_b[0] = time_of(time_now, 1);
      unit_a[1] = unit_q[1][17:0];
      unit_b[1] = time_of(time_now, 4);
      unit_a[2] = unit_q[2][17:0];
      unit_b[2] = time_of(time_now, 7);
      unit_a[3] = unit_q[3][17:0];
      unit_b[3] = time_of(time_now, 10);
      unit_a[4] = time_of(time_now, 9);
      unit_b[4] = deviation_0;
      unit_a[5] = power_3[6];
      unit_b[5] = deviation_0;
      unit_a[6] = power_5[4];
      unit_b[6] = deviation_1;
    end
  end

  for (genvar u = 0; u < 7; u++) begin : g_unit
    dcr_irls_mult u_mult (
      .clk          (clk),
      .multiplicand (unit_a[u]),
      .multiplier   (unit_b[u]),
      .product      (unit_q[u])
    );
  end

  // ==========================================================================
  // Delay lines, one step per entry
  // ==========================================================================

  // Values of entries that do not exist stay in these lines, but every
  // stage that reads them is masked by present, so they carry no reset
  always_ff @(posedge clk) begin
    if (running) begin
      if (odd) begin
        power_2[0] <= unit_q[0][17:0];
        for (int s = 1; s < 9; s++) power_2[s] <= power_2[s-1];
        power_4[0] <= unit_q[1][17:0];
        for (int s = 1; s < 6; s++) power_4[s] <= power_4[s-1];
        power_6[0] <= unit_q[2][17:0];
        for (int s = 1; s < 3; s++) power_6[s] <= power_6[s-1];
        deviation_0    <= rd_data;
        deviation_1    <= deviation_0;
        deviation_size <= rd_data[17] ? 18'(-rd_data) : 18'(rd_data);
        time_old       <= time_of(time_now, 9);
      end else begin
        power_3[0] <= unit_q[0][17:0];
        for (int s = 1; s < 8; s++) power_3[s] <= power_3[s-1];
        power_5[0] <= unit_q[1][17:0];
        for (int s = 1; s < 5; s++) power_5[s] <= power_5[s-1];
        power_7[0] <= unit_q[2][17:0];
        power_7[1] <= power_7[0];
      end
    end
  end

  // ==========================================================================
  // History read
  // ==========================================================================

  logic [9:0] read_index;

  assign read_index = slot[9:0] - 10'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en   <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en <= running && !odd && !kill && present[7];
      if (running && !odd) begin
        rd_addr <= read_index;
      end
    end
  end

  // ==========================================================================
  // Second differences for the residual lanes
  // ==========================================================================

  // Second differences of p2..p5 stay within +-9, so six bits hold them
  function automatic logic signed [5:0] second_difference(input logic [5:0] newest,
                                                          input logic [4:0] middle,
                                                          input logic [5:0] oldest);
    return newest - {middle, 1'b0} + oldest;
  endfunction

  assign lane_issue      = running && weighted;
  assign lane_odd        = odd;
  assign lane_step_0     = odd ? second_difference(power_4[1][5:0], power_4[2][4:0], power_4[3][5:0])
                               : second_difference(power_2[4][5:0], power_2[5][4:0], power_2[6][5:0]);
  assign lane_step_1     = odd ? second_difference(power_5[0][5:0], power_5[1][4:0], power_5[2][5:0])
                               : second_difference(power_3[2][5:0], power_3[3][4:0], power_3[4][5:0]);
  assign lane_accumulate = present[6] && present[8];
  assign lane_commit     = odd && present[6] && present[7];

  // The capture is decided one cycle early, so that the enable of these
  // 120 registers comes straight from a register
  logic capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= running && !odd && slot == 11'd7;
    end
  end

  // Entries 0 and 1 set the start of the residual recursion. Every pass
  // writes them before the solve reads them, so they carry no reset.
  always_ff @(posedge clk) begin
    if (capture) begin
      first_power[0] <= power_2[5];
      first_power[1] <= power_3[4];
      first_power[2] <= power_4[2];
      first_power[3] <= power_5[1];
      first_step[0]  <= 12'(power_2[4] - power_2[5]);
      first_step[1]  <= 12'(power_3[3] - power_3[4]);
      first_step[2]  <= 12'(power_4[1] - power_4[2]);
      first_step[3]  <= 12'(power_5[0] - power_5[1]);
    end
  end

  // ==========================================================================
  // Residual and weight
  // ==========================================================================

  logic signed [48:0] residual;
  logic [20:0]        magnitude;
  logic [2:0]         weight;
  logic [2:0]         weight_1;
  logic [2:0]         weight_2;
  logic [2:0]         new_weight;
  logic               residual_large;
  logic [20:0]        residual_low;

  // |r| saturated at 21 bits, without a full-width negation
  assign residual_large = residual[48] ? !((&residual[48:21]) && (|residual[20:0])) : (|residual[48:21]);
  assign residual_low   = residual[48] ? 21'(-residual[20:0]) : residual[20:0];

  // The limits c, 2c and 4c are nested, so each weight bit needs one test
  logic within_1;
  logic within_2;
  logic within_4;

  assign within_1   = !weighted || magnitude <= 21'(threshold);
  assign within_2   = !weighted || magnitude <= (21'(threshold) << 1);
  assign within_4   = !weighted || magnitude <= (21'(threshold) << 2);
  assign new_weight = {present[10] && within_1,
                       present[10] && !within_1 && within_2,
                       present[10] && !within_2 && within_4};

  // The residual and its magnitude are masked by present like the lines
  always_ff @(posedge clk) begin
    if (running) begin
      if (!odd) begin
        residual <= 49'(deviation_0) - 49'(estimate);
      end else begin
        magnitude <= residual_large ? 21'h1FFFFF : residual_low;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight        <= '0;
      weight_1      <= '0;
      weight_2      <= '0;
      max_deviation <= '0;
      max_residual  <= '0;
      all_four      <= 1'b1;
    end else if (start) begin
      weight        <= '0;
      weight_1      <= '0;
      weight_2      <= '0;
      max_deviation <= '0;
      max_residual  <= '0;
      all_four      <= 1'b1;
    end else if (running) begin
      if (!odd) begin
        if (present[9] && deviation_size > max_deviation) begin
          max_deviation <= deviation_size;
        end

        weight   <= new_weight;
        weight_1 <= weight;
        weight_2 <= weight_1;
        if (weighted && present[10]) begin
          if (magnitude > 21'h3FFFF) begin
            max_residual <= 18'h3FFFF;
          end else if (magnitude[17:0] > max_residual) begin
            max_residual <= magnitude[17:0];
          end
          if (new_weight != 3'd4) begin
            all_four <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Moment accumulation
  // ==========================================================================

  // A weight is one of 4, 2, 1 and 0, so each bit selects one shift
  function automatic logic [31:0] weighted_term(input logic [2:0] weight_value, input logic signed [19:0] value);
    logic signed [31:0] wide;
    wide = 32'(value);
    return ({32{weight_value[2]}} & (wide <<< 2))
         | ({32{weight_value[1]}} & (wide <<< 1))
         | ({32{weight_value[0]}} & wide);
  endfunction

  // Each sum adds a term in every cycle. The weights of its own phase are
  // held in these registers for one cycle and are zero otherwise, so a sum
  // keeps its value between its entries. They need no gate on running,
  // because outside a pass every weight is zero.
  logic [2:0] weight_odd;
  logic [2:0] weight_1_odd;
  logic [2:0] weight_3_odd;
  logic [2:0] weight_even;
  logic [2:0] weight_1_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_odd    <= '0;
      weight_1_odd  <= '0;
      weight_3_odd  <= '0;
      weight_even   <= '0;
      weight_1_even <= '0;
    end else if (start) begin
      weight_odd    <= '0;
      weight_1_odd  <= '0;
      weight_3_odd  <= '0;
      weight_even   <= '0;
      weight_1_even <= '0;
    end else if (!odd) begin
      weight_odd    <= new_weight;
      weight_1_odd  <= weight;
      weight_3_odd  <= weight_2;
      weight_even   <= '0;
      weight_1_even <= '0;
    end else begin
      weight_odd    <= '0;
      weight_1_odd  <= '0;
      weight_3_odd  <= '0;
      weight_even   <= weight;
      weight_1_even <= weight_1;
    end
  end

  // Each sum is held as two halves, and the carry out of the 16-bit low
  // half enters the high half one cycle later. Every sum takes a zero term
  // in the cycles between its entries and after the pass, so the halves
  // are whole again when the pass ends, before any reader.
  //
  // With |V| <= 1.025 x 2^16, at most 1,024 entries and weights up to 4,
  // every G stays below 2^29 and every B below 2^30, so G is kept in 30
  // bits and B in 31. The sums run modulo those widths.
  logic [16:0][31:0] term;
  logic [16:0][15:0] sum_low;
  logic [16:0]       sum_carry;
  logic [16:0][16:0] low_next;
  logic [10:0][13:0] gram_high;
  logic [5:0][14:0]  right_high;

  assign term[0]  = weighted_term(weight_odd, 20'sh10000);
  assign term[1]  = weighted_term(weight_odd, 20'(time_old));
  assign term[2]  = weighted_term(weight_odd, 20'(power_2[8]));
  assign term[3]  = weighted_term(weight_odd, 20'(power_3[7]));
  assign term[4]  = weighted_term(weight_odd, 20'(power_4[5]));
  assign term[5]  = weighted_term(weight_odd, 20'(power_5[4]));
  assign term[6]  = weighted_term(weight_odd, 20'(power_6[2]));
  assign term[7]  = weighted_term(weight_odd, 20'(power_7[1]));
  assign term[8]  = weighted_term(weight_odd, unit_q[3]);
  assign term[9]  = weighted_term(weight_1_even, unit_q[3]);
  assign term[10] = weighted_term(weight_3_odd, unit_q[4]);
  assign term[11] = weighted_term(weight_odd, 20'(deviation_1));
  assign term[12] = weighted_term(weight_even, unit_q[4]);
  assign term[13] = weighted_term(weight_odd, unit_q[5]);
  assign term[14] = weighted_term(weight_even, unit_q[5]);
  assign term[15] = weighted_term(weight_1_odd, unit_q[6]);
  assign term[16] = weighted_term(weight_1_even, unit_q[6]);

  always_comb begin
    for (int m = 0; m < 17; m++) begin
      low_next[m] = {1'b0, sum_low[m]} + {1'b0, term[m][15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low    <= '0;
      sum_carry  <= '0;
      gram_high  <= '0;
      right_high <= '0;
    end else if (start) begin
      sum_low    <= '0;
      sum_carry  <= '0;
      gram_high  <= '0;
      right_high <= '0;
    end else begin
      for (int m = 0; m < 17; m++) begin
        sum_low[m]   <= low_next[m][15:0];
        sum_carry[m] <= low_next[m][16];
      end
      for (int m = 0; m < 11; m++) begin
        gram_high[m] <= gram_high[m] + term[m][29:16] + 14'(sum_carry[m]);
      end
      for (int i = 0; i < 6; i++) begin
        right_high[i] <= right_high[i] + term[11 + i][30:16] + 15'(sum_carry[11 + i]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 11; m++) begin
      gram[m] = 32'(signed'({gram_high[m], sum_low[m]}));
    end
    for (int i = 0; i < 6; i++) begin
      right[i] = 32'(signed'({right_high[i], sum_low[11 + i]}));
    end
  end

endmodule
