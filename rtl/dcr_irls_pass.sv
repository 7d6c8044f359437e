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
  logic signed [17:0] time_now;

  // ==========================================================================
  // Schedule position
  // ==========================================================================

  function automatic logic entry_valid(input logic [10:0] slot_value, input logic [10:0] count_value,
                                       input logic [3:0] age);
    logic [11:0] index;
    index = {1'b0, slot_value} - {8'd0, age};
    return !index[11] && (index[10:0] < count_value);
  endfunction

  function automatic logic signed [17:0] time_of(input logic signed [17:0] newest, input logic [3:0] age);
    return newest - {7'd0, age, 7'd0};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      odd      <= 1'b0;
      slot     <= '0;
      time_now <= '0;
      done     <= 1'b0;
    end else if (kill) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      odd      <= 1'b0;
      slot     <= '0;
      time_now <= time_start;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (running) begin
        odd <= !odd;
        if (odd) begin
          slot     <= slot + 11'd1;
          time_now <= time_now + 18'sd128;
          if (slot == count + 11'd12) begin
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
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
      .rst_n        (rst_n),
      .multiplicand (unit_a[u]),
      .multiplier   (unit_b[u]),
      .product      (unit_q[u])
    );
  end

  // ==========================================================================
  // Delay lines, one step per entry
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 9; s++) power_2[s] <= '0;
      for (int s = 0; s < 8; s++) power_3[s] <= '0;
      for (int s = 0; s < 6; s++) power_4[s] <= '0;
      for (int s = 0; s < 5; s++) power_5[s] <= '0;
      for (int s = 0; s < 3; s++) power_6[s] <= '0;
      for (int s = 0; s < 2; s++) power_7[s] <= '0;
      deviation_0 <= '0;
      deviation_1 <= '0;
    end else if (running) begin
      if (odd) begin
        power_2[0] <= unit_q[0][17:0];
        for (int s = 1; s < 9; s++) power_2[s] <= power_2[s-1];
        power_4[0] <= unit_q[1][17:0];
        for (int s = 1; s < 6; s++) power_4[s] <= power_4[s-1];
        power_6[0] <= unit_q[2][17:0];
        for (int s = 1; s < 3; s++) power_6[s] <= power_6[s-1];
        deviation_0 <= rd_data;
        deviation_1 <= deviation_0;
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
      rd_en <= running && !odd && !kill && entry_valid(slot, count, 7);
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

  logic [10:0] lane_index;

  assign lane_index      = slot - 11'd6;
  assign lane_issue      = running && weighted;
  assign lane_odd        = odd;
  assign lane_step_0     = odd ? second_difference(power_4[1][5:0], power_4[2][4:0], power_4[3][5:0])
                               : second_difference(power_2[4][5:0], power_2[5][4:0], power_2[6][5:0]);
  assign lane_step_1     = odd ? second_difference(power_5[0][5:0], power_5[1][4:0], power_5[2][5:0])
                               : second_difference(power_3[2][5:0], power_3[3][4:0], power_3[4][5:0]);
  assign lane_accumulate = entry_valid(slot, count, 6) && (lane_index >= 11'd2);
  assign lane_commit     = odd && entry_valid(slot, count, 6) && (lane_index >= 11'd1);

  // Entries 0 and 1 set the start of the residual recursion. Every pass
  // writes them before the solve reads them, so they carry no reset.
  always_ff @(posedge clk) begin
    if (running && odd && slot == 11'd7) begin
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
  logic [2:0]         weight_3;
  logic [2:0]         new_weight;
  logic               residual_large;
  logic [20:0]        residual_low;
  logic [17:0]        deviation_abs;

  // |r| saturated at 21 bits, without a full-width negation
  assign residual_large = residual[48] ? !((&residual[48:21]) && (|residual[20:0])) : (|residual[48:21]);
  assign residual_low   = residual[48] ? 21'(-residual[20:0]) : residual[20:0];
  assign deviation_abs  = deviation_0[17] ? 18'(-deviation_0) : 18'(deviation_0);

  always_comb begin
    if (!entry_valid(slot, count, 10)) begin
      new_weight = 3'd0;
    end else if (!weighted || magnitude <= 21'(threshold)) begin
      new_weight = 3'd4;
    end else if (magnitude <= (21'(threshold) << 1)) begin
      new_weight = 3'd2;
    end else if (magnitude <= (21'(threshold) << 2)) begin
      new_weight = 3'd1;
    end else begin
      new_weight = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual      <= '0;
      magnitude     <= '0;
      weight        <= '0;
      weight_1      <= '0;
      weight_2      <= '0;
      weight_3      <= '0;
      max_deviation <= '0;
      max_residual  <= '0;
      all_four      <= 1'b1;
    end else if (start) begin
      weight        <= '0;
      weight_1      <= '0;
      weight_2      <= '0;
      weight_3      <= '0;
      max_deviation <= '0;
      max_residual  <= '0;
      all_four      <= 1'b1;
    end else if (running) begin
      if (!odd) begin
        residual <= 49'(deviation_0) - 49'(estimate);
        if (entry_valid(slot, count, 9) && deviation_abs > max_deviation) begin
          max_deviation <= deviation_abs;
        end

        weight   <= new_weight;
        weight_1 <= weight;
        weight_2 <= weight_1;
        weight_3 <= weight_2;
        if (weighted && entry_valid(slot, count, 10)) begin
          if (magnitude > 21'h3FFFF) begin
            max_residual <= 18'h3FFFF;
          end else if (magnitude[17:0] > max_residual) begin
            max_residual <= magnitude[17:0];
          end
          if (new_weight != 3'd4) begin
            all_four <= 1'b0;
          end
        end
      end else begin
        magnitude <= residual_large ? 21'h1FFFFF : residual_low;
      end
    end
  end

  // ==========================================================================
  // Moment accumulation
  // ==========================================================================

  function automatic logic [31:0] weighted_term(input logic [2:0] weight_value, input logic signed [19:0] value);
    logic signed [31:0] wide;
    wide = 32'(value);
    case (weight_value)
      3'd4:    return wide <<< 2;
      3'd2:    return wide <<< 1;
      3'd1:    return wide;
      default: return '0;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram  <= '0;
      right <= '0;
    end else if (start) begin
      gram  <= '0;
      right <= '0;
    end else if (running) begin
      if (odd) begin
        gram[0]  <= gram[0]  + weighted_term(weight, 20'sh10000);
        gram[1]  <= gram[1]  + weighted_term(weight, 20'(time_of(time_now, 10)));
        gram[2]  <= gram[2]  + weighted_term(weight, 20'(power_2[8]));
        gram[3]  <= gram[3]  + weighted_term(weight, 20'(power_3[7]));
        gram[4]  <= gram[4]  + weighted_term(weight, 20'(power_4[5]));
        gram[5]  <= gram[5]  + weighted_term(weight, 20'(power_5[4]));
        gram[6]  <= gram[6]  + weighted_term(weight, 20'(power_6[2]));
        gram[7]  <= gram[7]  + weighted_term(weight, 20'(power_7[1]));
        gram[8]  <= gram[8]  + weighted_term(weight, unit_q[3]);
        gram[10] <= gram[10] + weighted_term(weight_3, unit_q[4]);
        right[0] <= right[0] + weighted_term(weight, 20'(deviation_1));
        right[2] <= right[2] + weighted_term(weight, unit_q[5]);
        right[4] <= right[4] + weighted_term(weight_1, unit_q[6]);
      end else begin
        gram[9]  <= gram[9]  + weighted_term(weight_1, unit_q[3]);
        right[1] <= right[1] + weighted_term(weight, unit_q[4]);
        right[3] <= right[3] + weighted_term(weight, unit_q[5]);
        right[5] <= right[5] + weighted_term(weight_1, unit_q[6]);
      end
    end
  end

endmodule
