// ----------------------------------------------------------------------------
// dcr_irls.sv : Iteratively reweighted least-squares fit
// ----------------------------------------------------------------------------

module dcr_irls #(
  parameter int FIR_TAPS = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  fit_passes,
  input  logic [17:0] fit_thresh,

  // Start and abort
  input  logic        fit_start,
  input  logic        fit_buf,
  input  logic [10:0] fit_count,
  input  logic [3:0]  fit_rho,
  input  logic [1:0]  fit_shift,
  input  logic [2:0]  fit_profile,
  input  logic        fit_abort,
  output logic        busy,

  // History reads
  output logic        rd_en,
  output logic [9:0]  rd_addr,
  input  logic [17:0] rd_data,

  // Coefficient store
  output logic        cs_req,
  output logic        cs_we,
  output logic        cs_snap,
  output logic        cs_buf,
  output logic [2:0]  cs_profile,
  output logic [3:0]  cs_word,
  output logic [31:0] cs_wdata,
  input  logic        cs_gnt,
  input  logic [31:0] cs_rdata,

  // Status
  output logic        done_pulse,
  output logic        abort_pulse,
  output logic        skip_pulse,
  output logic [17:0] last_deviation,
  output logic [17:0] last_residual,
  output logic [2:0]  last_passes
);

  localparam int GROUP_DELAY = 8 * (FIR_TAPS - 1) + 22;
  localparam int MIN_ENTRIES = 64;

  typedef enum logic [5:0] {
    ST_IDLE,
    ST_PASS_START,
    ST_PASS_WAIT,
    ST_PASS_END,
    ST_ROW,
    ST_WAIT_PIVOT,
    ST_PREP,
    ST_ISSUE,
    ST_SHIFT,
    ST_DRAIN,
    ST_E_END,
    ST_DIV_L,
    ST_Y_INIT,
    ST_Y_END,
    ST_BACK_DIV,
    ST_BACK_WAIT,
    ST_BACK_ADD,
    ST_BACK_END,
    ST_SOLVED,
    ST_INIT_STEP,
    ST_INIT_END,
    ST_TAYLOR_START,
    ST_TAYLOR_SUB,
    ST_TAYLOR_PUT,
    ST_CS_REQ,
    ST_CS_WAIT,
    ST_STEP,
    ST_CORR_BEGIN,
    ST_ADD_P,
    ST_ADD_R,
    ST_ROUND_1,
    ST_ROUND_2,
    ST_ROUND_3,
    ST_WRITE_R,
    ST_NEXT_J,
    ST_FINISH
  } state_t;

  typedef enum logic [2:0] {
    LOOP_E,
    LOOP_Y,
    LOOP_BACK,
    LOOP_INIT_S,
    LOOP_INIT_D,
    LOOP_CORR
  } loop_t;

  // Write-out steps that follow a store access
  typedef enum logic [3:0] {
    AFTER_W6_READ,
    AFTER_W6_WRITE,
    AFTER_W7_READ,
    AFTER_W7_WRITE,
    AFTER_P_READ,
    AFTER_R_READ,
    AFTER_P_WRITE,
    AFTER_R_WRITE
  } after_t;

  typedef struct packed {
    logic       clear;
    logic       scale;
    logic [3:0] amount;
    logic       use_sum;
    logic       sum_shift;
    logic       add;
    logic       subtract;
  } lane_ctl_t;

  // One-hot, because state decodes select the operands of the 78-bit total
  // adder and a binary decode does not fit in front of it
  (* fsm_encoding = "one-hot" *) state_t state;
  loop_t  loop_kind;
  after_t after;

  // ==========================================================================
  // Fit parameters
  // ==========================================================================

  logic [10:0]        count;
  logic [1:0]         shift;
  logic [2:0]         profile;
  logic               buffer;
  logic [2:0]         passes;
  logic [17:0]        threshold;
  logic signed [17:0] time_start;
  logic [1:0]         pass_index;
  logic [17:0]        deviation_max;
  logic [17:0]        residual_max;
  logic [2:0]         passes_run;

  logic signed [17:0] time_offset;

  // V(0) = ((rho - G) << (3 - s)) - 2^16
  assign time_offset = (18'(signed'({1'b0, fit_rho})) - 18'(GROUP_DELAY)) <<< (2'd3 - fit_shift);

  // ==========================================================================
  // Pass unit
  // ==========================================================================

  logic                 pass_start;
  logic                 pass_done;
  logic                 lane_issue;
  logic                 lane_odd;
  logic signed [5:0]    lane_step_0;
  logic signed [5:0]    lane_step_1;
  logic                 lane_accumulate;
  logic                 lane_commit;
  logic [10:0][31:0]    gram;
  logic [5:0][31:0]     right;
  logic [17:0]          pass_deviation;
  logic [17:0]          pass_residual;
  logic                 pass_all_four;
  logic [3:0][17:0]     first_power;
  logic [3:0][11:0]     first_step;
  logic signed [77:0]   total;
  logic                 kill;

  dcr_irls_pass u_pass (
    .clk             (clk),
    .rst_n           (rst_n),
    .kill            (kill),
    .start           (pass_start),
    .weighted        (pass_index != 2'd0),
    .count           (count),
    .time_start      (time_start),
    .threshold       (threshold),
    .estimate        (total[77:30]),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .lane_issue      (lane_issue),
    .lane_odd        (lane_odd),
    .lane_step_0     (lane_step_0),
    .lane_step_1     (lane_step_1),
    .lane_accumulate (lane_accumulate),
    .lane_commit     (lane_commit),
    .done            (pass_done),
    .gram            (gram),
    .right           (right),
    .max_deviation   (pass_deviation),
    .max_residual    (pass_residual),
    .all_four        (pass_all_four),
    .first_power     (first_power),
    .first_step      (first_step)
  );

  // ==========================================================================
  // Solve registers
  // ==========================================================================

  logic signed [47:0] lower [15];
  logic signed [47:0] pivot [6];
  logic signed [47:0] scaled [5];
  logic signed [60:0] coef [6];

  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] index;
  logic [2:0] index_end;
  logic [2:0] operand_index;
  logic [3:0] lower_index;
  logic [3:0] gram_index;

  // L(i, j) for i > j is register i (i - 1) / 2 + j
  function automatic logic [3:0] lower_slot(input logic [2:0] i, input logic [2:0] j);
    logic [3:0] base;
    case (i)
      3'd2:    base = 4'd1;
      3'd3:    base = 4'd3;
      3'd4:    base = 4'd6;
      3'd5:    base = 4'd10;
      default: base = 4'd0;
    endcase
    return base + {1'b0, j};
  endfunction

  // ==========================================================================
  // Wide lanes, accumulator and total
  // ==========================================================================

  // A weighted pass keeps S(k) = sum of a(i) p_i(k) by second differences,
  // with S(k) - S(k-1) in the accumulator and S(k) in the total. The second
  // differences of p2..p5 stay within +-9, so an entry costs four 61 x 6
  // products instead of five 56 x 18. The solve and the conversion use the
  // same lanes with the narrow operand taken 10 bits a cycle.

  logic                 issue;
  logic signed [60:0]   issue_wide_0;
  logic signed [60:0]   issue_wide_1;
  logic signed [5:0]    issue_narrow_0;
  logic signed [5:0]    issue_narrow_1;
  logic                 issue_pair_shift;
  lane_ctl_t            issue_ctl;
  logic signed [60:0]   operand_held;

  logic               total_load;
  logic signed [77:0] total_load_value;
  logic               total_direct;
  logic               total_taylor;
  logic signed [55:0] total_operand;

  dcr_irls_lane u_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue            (issue),
    .issue_wide_0     (issue_wide_0),
    .issue_wide_1     (issue_wide_1),
    .issue_pair_shift (issue_pair_shift),
    .issue_narrow_0   (issue_narrow_0),
    .issue_narrow_1   (issue_narrow_1),
    .issue_clear      (issue_ctl.clear),
    .issue_scale      (issue_ctl.scale),
    .issue_amount     (issue_ctl.amount),
    .issue_use_sum    (issue_ctl.use_sum),
    .issue_sum_shift  (issue_ctl.sum_shift),
    .issue_add        (issue_ctl.add),
    .issue_subtract   (issue_ctl.subtract),
    .total_load       (total_load),
    .total_load_value (total_load_value),
    .total_direct     (total_direct),
    .total_taylor     (total_taylor),
    .total_operand    (78'(total_operand)),
    .taylor_operand   (operand_held),
    .total            (total)
  );

  // ==========================================================================
  // Divider
  // ==========================================================================

  logic               div_start;
  logic signed [47:0] div_dividend;
  logic [47:0]        div_divisor;
  logic               div_busy;
  logic               div_done;
  logic signed [47:0] div_quotient;
  logic signed [55:0] div_quotient_wide;
  logic               div_idle;
  logic               div_to_coef_next;
  logic               div_to_coef;
  logic [3:0]         div_target;

  dcr_irls_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .kill          (kill),
    .start         (div_start),
    .narrow        (!div_to_coef_next),
    .dividend      (div_dividend),
    .divisor       (div_divisor),
    .busy          (div_busy),
    .done          (div_done),
    .quotient      (div_quotient),
    .quotient_wide (div_quotient_wide)
  );

  // The quotient is written at the end of the done cycle, before any reader
  assign div_idle         = !div_busy;
  assign div_to_coef_next = (state == ST_BACK_DIV);

  // Each solve writes these before it reads them, so they carry no reset
  always_ff @(posedge clk) begin
    if (div_done && !div_to_coef) begin
      lower[div_target] <= div_quotient;
    end
    if (state == ST_E_END) begin
      if (column != row) begin
        scaled[column] <= total[47:0];
      end else begin
        pivot[row] <= total[47:0];
      end
    end
  end

  // ==========================================================================
  // Product operands
  // ==========================================================================

  logic signed [49:0] multiplier_bits;
  logic [2:0]         pair;
  logic [2:0]         pair_count;
  logic [2:0]         last_pair;
  logic [6:0]         shift_left;
  logic signed [47:0] lower_read;
  logic signed [49:0] operand_x;
  logic signed [60:0] operand_y;
  logic [6:0]         corr_shift;

  function automatic logic [7:0] falling_factor(input logic [2:0] m, input logic [2:0] j);
    case ({m, j})
      {3'd0, 3'd0}: return 8'd1;
      {3'd1, 3'd1}: return 8'd1;
      {3'd2, 3'd1}: return 8'd1;
      {3'd2, 3'd2}: return 8'd2;
      {3'd3, 3'd1}: return 8'd1;
      {3'd3, 3'd2}: return 8'd6;
      {3'd3, 3'd3}: return 8'd6;
      {3'd4, 3'd1}: return 8'd1;
      {3'd4, 3'd2}: return 8'd14;
      {3'd4, 3'd3}: return 8'd36;
      {3'd4, 3'd4}: return 8'd24;
      {3'd5, 3'd1}: return 8'd1;
      {3'd5, 3'd2}: return 8'd30;
      {3'd5, 3'd3}: return 8'd150;
      {3'd5, 3'd4}: return 8'd240;
      {3'd5, 3'd5}: return 8'd120;
      default:      return 8'd0;
    endcase
  endfunction

  // Operands are selected one cycle ahead of their first pair and held, the
  // next product's during the last pair of the current one. The Taylor
  // steps and the dividends of the back substitution are held the same way.
  // The select indices are registers stepped with each load, so that no
  // index arithmetic sits in front of the wide selects.
  logic               next_product;
  logic               operand_load;
  logic [3:0]         lower_step;

  assign next_product = (state == ST_ISSUE) && (pair == last_pair) && (loop_kind != LOOP_CORR) && (index != index_end);
  assign operand_load = (state == ST_PREP) || next_product || (state == ST_TAYLOR_START) || (state == ST_TAYLOR_SUB) ||
                        (state == ST_BACK_END);

  // Rows of L lie one after the other. Down a column, L(k + 1, j) is k
  // slots after L(k, j).
  assign lower_step = (loop_kind == LOOP_BACK) ? {1'b0, operand_index} : 4'd1;
  assign lower_read = lower[lower_index];

  always_comb begin
    operand_x = '0;
    operand_y = coef[operand_index];
    case (loop_kind)
      LOOP_E: begin
        operand_x = 50'(scaled[operand_index]);
        operand_y = 61'(lower_read);
      end
      LOOP_Y, LOOP_BACK: begin
        operand_x = 50'(lower_read);
      end
      LOOP_INIT_S: begin
        case (operand_index)
          3'd0:    operand_x = 50'sh10000;
          3'd1:    operand_x = 50'(time_start);
          default: operand_x = 50'(signed'(first_power[operand_index - 3'd2]));
        endcase
      end
      LOOP_INIT_D: begin
        case (operand_index)
          3'd1:    operand_x = 50'sd128;
          default: operand_x = 50'(signed'(first_step[operand_index - 3'd2]));
        endcase
      end
      default: begin
        operand_x = 50'(falling_factor(index, column));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_held <= operand_y;
    end
  end

  // e(j, m) is always negative: 14 + (13 + s) m - 15 j bits to the right
  assign corr_shift = 7'd14 + 7'(({5'd0, shift} + 7'd13) * index) - 7'(15 * column);

  // ==========================================================================
  // Lane issue
  // ==========================================================================

  assign last_pair = pair_count - 3'd1;

  always_comb begin
    issue          = 1'b0;
    issue_wide_0   = operand_held;
    issue_wide_1   = operand_held;
    issue_narrow_0 = {1'b0, multiplier_bits[4:0]};
    issue_narrow_1 = (pair == last_pair) ? 6'(signed'(multiplier_bits[9:5])) : {1'b0, multiplier_bits[9:5]};
    issue_ctl      = '0;
    issue_pair_shift = 1'b0;

    if (lane_issue) begin
      issue              = 1'b1;
      issue_wide_0       = lane_odd ? coef[4] : coef[2];
      issue_wide_1       = lane_odd ? coef[5] : coef[3];
      issue_narrow_0     = lane_step_0;
      issue_narrow_1     = lane_step_1;
      issue_ctl.use_sum  = lane_accumulate;
      issue_ctl.add      = lane_commit;
    end else if (state == ST_ISSUE) begin
      issue             = 1'b1;
      issue_ctl.use_sum = 1'b1;
      issue_pair_shift  = 1'b1;
      case (loop_kind)
        LOOP_INIT_S: begin
          issue_ctl.clear     = (pair == 3'd0);
          issue_ctl.sum_shift = (pair == 3'd1);
          issue_ctl.add       = (pair == 3'd1);
        end
        LOOP_INIT_D: begin
          issue_ctl.clear     = (pair == 3'd0) && (index == 3'd1);
          issue_ctl.sum_shift = (pair == 3'd1);
        end
        LOOP_CORR: begin
          issue_ctl.clear = 1'b1;
        end
        default: begin
          issue_ctl.clear     = (pair == 3'd0);
          issue_ctl.scale     = (pair != 3'd0) && (pair != 3'd4);
          issue_ctl.sum_shift = (pair == 3'd4);
          issue_ctl.subtract  = (pair == 3'd4);
        end
      endcase
    end else if (state == ST_SHIFT) begin
      issue              = 1'b1;
      issue_ctl.amount   = (shift_left > 7'd15) ? 4'd15 : shift_left[3:0];
      issue_ctl.add      = (shift_left <= 7'd15);
    end
  end

  // ==========================================================================
  // Write-out words
  // ==========================================================================

  logic signed [31:0] total_sat;
  logic signed [31:0] generator_word;
  logic signed [31:0] residual_word;
  logic signed [32:0] rounded;
  logic signed [32:0] generator_wide;
  logic [31:0]        captured;
  logic [1:0]         wait_count;
  logic [2:0]         word_j;

  function automatic logic signed [31:0] saturate_32(input logic signed [77:0] value);
    if (value > 78'sh7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -78'sh8000_0000) begin
      return -32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // T - P' lies within +-2^15, so 17 bits of the difference suffice
  assign rounded        = (33'(total_sat) + 33'sh8000) >>> 16;
  assign generator_wide = rounded <<< 16;
  assign residual_word  = 32'(signed'(17'(total_sat[16:0] - generator_word[16:0])));

  // Operands of the product loops and the write-out are loaded before every
  // use, so they carry no reset
  always_ff @(posedge clk) begin
    case (state)
      ST_PREP: begin
        multiplier_bits <= operand_x;
      end
      ST_ISSUE: begin
        if (next_product) begin
          multiplier_bits <= operand_x;
        end else begin
          multiplier_bits <= multiplier_bits >>> 10;
        end
      end
      ST_CS_WAIT: begin
        if (wait_count == 2'd0) begin
          captured <= cs_rdata;
        end
      end
      ST_BACK_WAIT: begin
        total_operand <= div_quotient_wide;
      end
      ST_STEP: begin
        total_operand <= 56'(signed'(captured));
      end
      ST_ROUND_1: begin
        total_sat <= saturate_32(total);
      end
      ST_ROUND_2: begin
        if (generator_wide > 33'sh7FFF_FFFF) begin
          generator_word <= 32'sh7FFF_FFFF;
        end else begin
          generator_word <= generator_wide[31:0];
        end
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic cs_commit;

  assign cs_commit = (state == ST_CS_REQ) && cs_gnt && cs_we && (cs_word == 4'd13);
  assign kill      = busy && fit_abort && !cs_commit && (state != ST_FINISH);
  assign cs_req    = (state == ST_CS_REQ);
  assign cs_buf    = buffer;
  assign cs_profile = profile;

  // Direct total operations by state. Loads bypass the adder.
  always_comb begin
    total_load       = 1'b0;
    total_load_value = '0;
    total_direct     = 1'b0;
    total_taylor     = 1'b0;
    case (state)
      ST_ROW: begin
        total_load       = 1'b1;
        total_load_value = 78'(signed'(gram[gram_index]));
      end
      ST_Y_INIT: begin
        total_load       = 1'b1;
        total_load_value = 78'(signed'(right[row]));
      end
      ST_BACK_DIV: begin
        total_load = div_idle;
      end
      ST_BACK_ADD: begin
        total_direct = 1'b1;
      end
      ST_SOLVED, ST_CORR_BEGIN: begin
        total_load = 1'b1;
      end
      ST_TAYLOR_START: begin
        total_load       = 1'b1;
        total_load_value = 78'(coef[5]);
      end
      ST_TAYLOR_SUB: begin
        total_direct = 1'b1;
        total_taylor = 1'b1;
      end
      ST_TAYLOR_PUT: begin
        total_load       = (row == column);
        total_load_value = 78'(coef[5]);
      end
      ST_ADD_P, ST_ADD_R: begin
        total_direct = 1'b1;
      end
      default: ;
    endcase
  end

  // Divider requests
  always_comb begin
    div_start    = 1'b0;
    div_dividend = total[47:0];
    div_divisor  = pivot[column];
    if (state == ST_DIV_L) begin
      div_start = div_idle;
    end else if (state == ST_BACK_DIV) begin
      div_start = div_idle;
      if (row != 3'd5) begin
        div_dividend = operand_held[47:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= ST_IDLE;
      loop_kind      <= LOOP_E;
      after          <= AFTER_W6_READ;
      busy           <= 1'b0;
      done_pulse     <= 1'b0;
      abort_pulse    <= 1'b0;
      skip_pulse     <= 1'b0;
      last_deviation <= '0;
      last_residual  <= '0;
      last_passes    <= '0;
      count          <= '0;
      shift          <= '0;
      profile        <= '0;
      buffer         <= 1'b0;
      passes         <= '0;
      threshold      <= '0;
      time_start     <= '0;
      pass_index     <= '0;
      pass_start     <= 1'b0;
      deviation_max  <= '0;
      residual_max   <= '0;
      passes_run     <= '0;
      row            <= '0;
      column         <= '0;
      index          <= '0;
      index_end      <= '0;
      operand_index  <= '0;
      lower_index    <= '0;
      gram_index     <= '0;
      pair           <= '0;
      pair_count     <= '0;
      shift_left     <= '0;
      wait_count     <= '0;
      word_j         <= '0;
      cs_we          <= 1'b0;
      cs_snap        <= 1'b0;
      cs_word        <= '0;
      cs_wdata       <= '0;
      div_to_coef    <= 1'b0;
      div_target     <= '0;
      for (int n = 0; n < 6; n++) coef[n] <= '0;
    end else begin
      pass_start <= 1'b0;

      if (kill) begin
        state       <= ST_FINISH;
        abort_pulse <= 1'b1;
      end else begin
        case (state)

          // ------------------------------------------------------------------
          // Start
          // ------------------------------------------------------------------
          ST_IDLE: begin
            if (fit_start) begin
              busy       <= 1'b1;
              count      <= fit_count;
              shift      <= fit_shift;
              profile    <= fit_profile;
              buffer     <= fit_buf;
              passes     <= {1'b0, fit_passes} + 3'd1;
              threshold  <= fit_thresh;
              time_start <= time_offset - 18'sh10000;
              pass_index <= '0;
              residual_max <= '0;
              if (fit_count < 11'(MIN_ENTRIES)) begin
                state      <= ST_FINISH;
                skip_pulse <= 1'b1;
              end else begin
                state <= ST_PASS_START;
              end
            end
          end

          // ------------------------------------------------------------------
          // Passes
          // ------------------------------------------------------------------
          ST_PASS_START: begin
            pass_start <= 1'b1;
            state      <= ST_PASS_WAIT;
          end

          ST_PASS_WAIT: begin
            if (pass_done) begin
              state <= ST_PASS_END;
            end
          end

          ST_PASS_END: begin
            passes_run <= {1'b0, pass_index} + 3'd1;
            if (pass_index == 2'd0) begin
              deviation_max <= pass_deviation;
            end else begin
              residual_max <= pass_residual;
            end
            if (pass_index == 2'd1 && pass_all_four) begin
              state         <= ST_TAYLOR_START;
              row           <= 3'd4;
              column        <= 3'd0;
              operand_index <= 3'd4;
              loop_kind     <= LOOP_CORR;
            end else begin
              state      <= ST_ROW;
              row        <= 3'd0;
              column     <= 3'd0;
              gram_index <= 4'd0;
            end
          end

          // ------------------------------------------------------------------
          // Factor, row by row
          // ------------------------------------------------------------------
          ST_ROW: begin
            index         <= 3'd0;
            index_end     <= column - 3'd1;
            loop_kind     <= LOOP_E;
            operand_index <= 3'd0;
            lower_index   <= lower_slot(column, 3'd0);
            if (column == 3'd0) begin
              state <= ST_E_END;
            end else if (column == row) begin
              state <= ST_WAIT_PIVOT;
            end else begin
              state <= ST_PREP;
            end
          end

          ST_WAIT_PIVOT: begin
            if (div_idle) begin
              state <= ST_PREP;
            end
          end

          ST_E_END: begin
            if (column != row) begin
              state <= ST_DIV_L;
            end else begin
              if ($signed(total[47:0]) <= 48'sd0) begin
                state      <= ST_FINISH;
                skip_pulse <= 1'b1;
              end else begin
                state <= ST_Y_INIT;
              end
            end
          end

          ST_DIV_L: begin
            if (div_idle) begin
              div_to_coef <= 1'b0;
              div_target  <= lower_slot(row, column);
              column      <= column + 3'd1;
              gram_index  <= {1'b0, row} + {1'b0, column} + 4'd1;
              state       <= ST_ROW;
            end
          end

          // ------------------------------------------------------------------
          // Forward substitution
          // ------------------------------------------------------------------
          ST_Y_INIT: begin
            index         <= 3'd0;
            index_end     <= row - 3'd1;
            loop_kind     <= LOOP_Y;
            operand_index <= 3'd0;
            lower_index   <= lower_slot(row, 3'd0);
            state     <= (row == 3'd0) ? ST_Y_END : ST_PREP;
          end

          ST_Y_END: begin
            coef[row] <= total[60:0];
            column    <= 3'd0;
            if (row == 3'd5) begin
              column <= 3'd5;
              state  <= ST_BACK_DIV;
            end else begin
              row        <= row + 3'd1;
              gram_index <= {1'b0, row} + 4'd1;
              state      <= ST_ROW;
            end
          end

          // ------------------------------------------------------------------
          // Diagonal and back substitution
          // ------------------------------------------------------------------
          ST_BACK_DIV: begin
            if (div_idle) begin
              div_to_coef   <= 1'b1;
              div_target    <= {1'b0, row};
              index         <= row + 3'd1;
              index_end     <= 3'd5;
              loop_kind     <= LOOP_BACK;
              operand_index <= row + 3'd1;
              lower_index   <= lower_slot(row + 3'd1, row);
              state       <= (row == 3'd5) ? ST_BACK_WAIT : ST_PREP;
            end
          end

          ST_BACK_WAIT: begin
            if (div_idle) begin
              state <= ST_BACK_ADD;
            end
          end

          ST_BACK_ADD: begin
            operand_index <= row - 3'd1;
            state         <= ST_BACK_END;
          end

          ST_BACK_END: begin
            coef[row] <= total[60:0];
            if (row == 3'd0) begin
              state <= ST_SOLVED;
            end else begin
              row    <= row - 3'd1;
              column <= row - 3'd1;
              state  <= ST_BACK_DIV;
            end
          end

          // ------------------------------------------------------------------
          // Start of the residual recursion for the next pass
          // ------------------------------------------------------------------
          ST_SOLVED: begin
            if ({1'b0, pass_index} + 3'd1 == passes) begin
              state         <= ST_TAYLOR_START;
              row           <= 3'd4;
              column        <= 3'd0;
              operand_index <= 3'd4;
              loop_kind     <= LOOP_CORR;
            end else begin
              index         <= 3'd0;
              index_end     <= 3'd5;
              loop_kind     <= LOOP_INIT_S;
              operand_index <= 3'd0;
              state         <= ST_PREP;
            end
          end

          ST_INIT_STEP: begin
            index         <= 3'd1;
            index_end     <= 3'd5;
            loop_kind     <= LOOP_INIT_D;
            operand_index <= 3'd1;
            state     <= ST_PREP;
          end

          ST_INIT_END: begin
            pass_index <= pass_index + 2'd1;
            state      <= ST_PASS_START;
          end

          // ------------------------------------------------------------------
          // Product loops
          // ------------------------------------------------------------------
          ST_PREP: begin
            pair          <= 3'd0;
            shift_left    <= corr_shift;
            operand_index <= operand_index + 3'd1;
            lower_index   <= lower_index + lower_step;
            case (loop_kind)
              LOOP_INIT_S, LOOP_INIT_D: pair_count <= 3'd2;
              LOOP_CORR:                pair_count <= 3'd1;
              default:                  pair_count <= 3'd5;
            endcase
            state <= ST_ISSUE;
          end

          // Products of one loop follow without a gap, the next multiplier
          // being taken with the last pair
          ST_ISSUE: begin
            pair <= pair + 3'd1;
            if (pair == last_pair) begin
              if (loop_kind == LOOP_CORR) begin
                state <= ST_SHIFT;
              end else if (index == index_end) begin
                wait_count <= 2'd3;
                state      <= ST_DRAIN;
              end else begin
                index         <= index + 3'd1;
                pair          <= 3'd0;
                operand_index <= operand_index + 3'd1;
                lower_index   <= lower_index + lower_step;
              end
            end
          end

          ST_SHIFT: begin
            if (shift_left > 7'd15) begin
              shift_left <= shift_left - 7'd15;
            end else if (index == index_end) begin
              wait_count <= 2'd3;
              state      <= ST_DRAIN;
            end else begin
              index         <= index + 3'd1;
              operand_index <= index + 3'd1;
              state         <= ST_PREP;
            end
          end

          ST_DRAIN: begin
            wait_count <= wait_count - 2'd1;
            if (wait_count == 2'd0) begin
              case (loop_kind)
                LOOP_E:      state <= ST_E_END;
                LOOP_Y:      state <= ST_Y_END;
                LOOP_BACK:   state <= ST_BACK_WAIT;
                LOOP_INIT_S: state <= ST_INIT_STEP;
                LOOP_INIT_D: state <= ST_INIT_END;
                default:     state <= ST_CS_REQ;
              endcase
              if (loop_kind == LOOP_CORR) begin
                cs_we   <= 1'b0;
                cs_snap <= 1'b1;
                cs_word <= {1'b0, word_j};
                after   <= AFTER_P_READ;
              end
            end
          end

          // ------------------------------------------------------------------
          // Conversion to the origin of the NCO (Taylor shift by -1)
          // ------------------------------------------------------------------
          // Each step is coef[row] - coef[row + 1], with coef[row] held as
          // an operand and the updated coef[row + 1] left in the total
          ST_TAYLOR_START: begin
            operand_index <= 3'd3;
            state         <= ST_TAYLOR_SUB;
          end

          ST_TAYLOR_SUB: begin
            state <= ST_TAYLOR_PUT;
          end

          ST_TAYLOR_PUT: begin
            coef[row] <= total[60:0];
            if (row != column) begin
              row           <= row - 3'd1;
              operand_index <= (row - 3'd1 == column) ? 3'd4 : row - 3'd2;
              state         <= ST_TAYLOR_SUB;
            end else if (column != 3'd4) begin
              column        <= column + 3'd1;
              row           <= 3'd4;
              operand_index <= (column == 3'd3) ? 3'd4 : 3'd3;
              state         <= ST_TAYLOR_SUB;
            end else begin
              cs_we   <= 1'b0;
              cs_snap <= 1'b1;
              cs_word <= 4'd6;
              after   <= AFTER_W6_READ;
              state   <= ST_CS_REQ;
            end
          end

          // ------------------------------------------------------------------
          // Store accesses
          // ------------------------------------------------------------------
          ST_CS_REQ: begin
            if (cs_gnt) begin
              if (cs_we) begin
                state <= ST_STEP;
              end else begin
                wait_count <= 2'd2;
                state      <= ST_CS_WAIT;
              end
              if (cs_commit) begin
                state          <= ST_FINISH;
                done_pulse     <= 1'b1;
                last_deviation <= deviation_max;
                last_residual  <= residual_max;
                last_passes    <= passes_run;
              end
            end
          end

          ST_CS_WAIT: begin
            wait_count <= wait_count - 2'd1;
            if (wait_count == 2'd0) begin
              state <= ST_STEP;
            end
          end

          // Dispatch on the step that the access belonged to
          ST_STEP: begin
            case (after)
              AFTER_W6_READ: begin
                cs_we    <= 1'b1;
                cs_snap  <= 1'b0;
                cs_wdata <= captured + 32'd1;
                after    <= AFTER_W6_WRITE;
                state    <= ST_CS_REQ;
              end
              AFTER_W6_WRITE: begin
                cs_we   <= 1'b0;
                cs_snap <= 1'b1;
                cs_word <= 4'd7;
                after   <= AFTER_W7_READ;
                state   <= ST_CS_REQ;
              end
              AFTER_W7_READ: begin
                cs_we    <= 1'b1;
                cs_snap  <= 1'b0;
                cs_wdata <= captured;
                after    <= AFTER_W7_WRITE;
                state    <= ST_CS_REQ;
              end
              AFTER_W7_WRITE: begin
                word_j <= 3'd0;
                state  <= ST_CORR_BEGIN;
              end
              AFTER_P_READ: begin
                state <= ST_ADD_P;
              end
              AFTER_R_READ: begin
                state <= ST_ADD_R;
              end
              AFTER_P_WRITE: begin
                state <= ST_WRITE_R;
              end
              default: begin
                state <= ST_NEXT_J;
              end
            endcase
          end


          // ------------------------------------------------------------------
          // Correction and written words, j = 0 to 5
          // ------------------------------------------------------------------
          ST_CORR_BEGIN: begin
            column        <= word_j;
            index         <= word_j;
            operand_index <= word_j;
            index_end <= (word_j == 3'd0) ? 3'd0 : 3'd5;
            loop_kind <= LOOP_CORR;
            state     <= ST_PREP;
          end

          ST_ADD_P: begin
            cs_we   <= 1'b0;
            cs_snap <= 1'b1;
            cs_word <= {1'b1, word_j};
            after   <= AFTER_R_READ;
            state   <= ST_CS_REQ;
          end

          ST_ADD_R: begin
            state <= ST_ROUND_1;
          end

          ST_ROUND_1: begin
            state <= ST_ROUND_2;
          end

          ST_ROUND_2: begin
            state <= ST_ROUND_3;
          end

          ST_ROUND_3: begin
            cs_we    <= 1'b1;
            cs_snap  <= 1'b0;
            cs_word  <= {1'b0, word_j};
            cs_wdata <= generator_word;
            after    <= AFTER_P_WRITE;
            state    <= ST_CS_REQ;
          end

          ST_WRITE_R: begin
            cs_we    <= 1'b1;
            cs_snap  <= 1'b0;
            cs_word  <= {1'b1, word_j};
            cs_wdata <= residual_word;
            after    <= AFTER_R_WRITE;
            state    <= ST_CS_REQ;
          end

          ST_NEXT_J: begin
            word_j <= word_j + 3'd1;
            state  <= ST_CORR_BEGIN;
          end

          // ------------------------------------------------------------------
          // End of a fit: one cycle of pulse, then the clock stops
          // ------------------------------------------------------------------
          ST_FINISH: begin
            busy        <= 1'b0;
            done_pulse  <= 1'b0;
            abort_pulse <= 1'b0;
            skip_pulse  <= 1'b0;
            state       <= ST_IDLE;
          end

          default: begin
            state <= ST_IDLE;
          end
        endcase
      end
    end
  end

endmodule
