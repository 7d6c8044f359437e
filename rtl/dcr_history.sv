// ----------------------------------------------------------------------------
// dcr_history.sv : Double-buffered error history
// ----------------------------------------------------------------------------

module dcr_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_en,
  input  logic [15:0] profile_cfg,
  input  logic        ramp_pulse,
  input  logic [2:0]  ramp_profile,
  output logic        ramp_buf,

  // Deviation stream
  input  logic        in_valid,
  input  logic [17:0] in_dev,
  input  logic [23:0] in_tag,

  // Estimator
  output logic        fit_start,
  output logic        fit_buf,
  output logic [10:0] fit_count,
  output logic [3:0]  fit_rho,
  output logic [1:0]  fit_shift,
  output logic [2:0]  fit_profile,
  output logic        fit_abort,
  input  logic        fit_busy,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [17:0] rd_data,

  // Status
  output logic        last_buf,
  output logic [10:0] count_a,
  output logic [31:0] sum_a,
  output logic [10:0] count_b,
  output logic [31:0] sum_b
);

  typedef enum logic [1:0] {
    BUF_IDLE,
    BUF_FILLING,
    BUF_CLOSED,
    BUF_FITTING
  } buffer_state_t;

  // A chirp announced by its ramp start, waiting for its first block
  typedef struct packed {
    logic       recorded;
    logic       buffer;
    logic [1:0] shift;
  } pending_t;

  buffer_state_t state [2];
  logic [10:0]   count [2];
  logic [31:0]   sum [2];
  logic [3:0]    rho [2];
  logic [1:0]    shift [2];
  logic [2:0]    profile [2];
  logic          older;

  // ==========================================================================
  // Chirps between ramp start and first block
  // ==========================================================================

  pending_t   pending [2];
  logic [1:0] pending_count;
  pending_t   announced;
  pending_t   head;
  logic       new_chirp;

  assign announced.recorded = corr_en;
  assign announced.buffer   = ramp_buf;
  assign announced.shift    = profile_cfg[{ramp_profile, 1'b1} -: 2];
  assign new_chirp          = in_valid && in_tag[16];

  always_comb begin
    head = pending[0];
    if (pending_count == 2'd0) begin
      head = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending[0]    <= '0;
      pending[1]    <= '0;
      pending_count <= '0;
      ramp_buf      <= 1'b0;
      last_buf      <= 1'b0;
    end else begin
      if (ramp_pulse && corr_en) begin
        ramp_buf <= !ramp_buf;
        last_buf <= ramp_buf;
      end

      // Ramp starts are at least 64 cycles apart and a chirp's first block
      // follows its ramp start within 128 cycles, so two places suffice.
      case ({ramp_pulse, new_chirp && pending_count != 2'd0})
        2'b10: begin
          if (pending_count != 2'd2) begin
            pending[pending_count[0]] <= announced;
            pending_count             <= pending_count + 2'd1;
          end
        end
        2'b01: begin
          pending[0]    <= pending[1];
          pending_count <= pending_count - 2'd1;
        end
        2'b11: begin
          if (pending_count == 2'd1) begin
            pending[0] <= announced;
          end else begin
            pending[0] <= pending[1];
            pending[1] <= announced;
          end
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Recording
  // ==========================================================================

  logic        recording;
  logic        record_buffer;
  logic [1:0]  record_shift;
  logic        active;
  logic        active_buffer;
  logic [1:0]  active_shift;
  logic [15:0] block;
  logic [15:0] entry;
  logic        on_grid;
  logic        write;
  logic [31:0] word;
  logic        close_old;
  logic        close_full;

  assign active        = new_chirp ? head.recorded : recording;
  assign active_buffer = new_chirp ? head.buffer   : record_buffer;
  assign active_shift  = new_chirp ? head.shift    : record_shift;
  assign block         = in_tag[15:0];
  assign entry         = block >> active_shift;
  assign on_grid       = (block & ((16'd1 << active_shift) - 16'd1)) == 16'd0;
  assign write         = in_valid && active && on_grid && (entry < 16'd1024) &&
                         (new_chirp || state[active_buffer] == BUF_FILLING);
  assign word          = 32'(signed'(in_dev));
  assign close_old     = new_chirp && recording && state[record_buffer] == BUF_FILLING;
  assign close_full    = write && entry == 16'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recording     <= 1'b0;
      record_buffer <= 1'b0;
      record_shift  <= '0;
      for (int b = 0; b < 2; b++) begin
        count[b]   <= '0;
        sum[b]     <= '0;
        rho[b]     <= '0;
        shift[b]   <= '0;
        profile[b] <= '0;
      end
    end else if (in_valid) begin
      if (new_chirp) begin
        recording     <= head.recorded;
        record_buffer <= head.buffer;
        record_shift  <= head.shift;
        if (head.recorded) begin
          rho[head.buffer]     <= in_tag[20:17];
          profile[head.buffer] <= in_tag[23:21];
          shift[head.buffer]   <= head.shift;
          count[head.buffer]   <= '0;
          sum[head.buffer]     <= '0;
        end
      end
      if (write) begin
        count[active_buffer] <= 11'(entry) + 11'd1;
        sum[active_buffer]   <= new_chirp ? word : sum[active_buffer] + word;
      end
    end
  end

  // ==========================================================================
  // Buffer states, fit start and abort
  // ==========================================================================

  logic       corr_en_last;
  logic       fit_running;
  logic [1:0] claimed;
  logic release_fit;
  logic corr_cleared;
  logic ramp_takes;
  logic candidate;
  logic can_start;
  logic close_buffer;

  assign release_fit  = fit_running && !fit_busy && !fit_start;
  assign corr_cleared = corr_en_last && !corr_en;
  assign ramp_takes   = ramp_pulse && corr_en;
  assign close_buffer = close_full ? active_buffer : record_buffer;

  // The buffer that closed first is fitted first
  always_comb begin
    if (state[0] == BUF_CLOSED && state[1] == BUF_CLOSED) begin
      candidate = older;
    end else begin
      candidate = (state[1] == BUF_CLOSED);
    end
  end

  assign can_start = corr_en && !fit_running && !fit_busy && state[candidate] == BUF_CLOSED &&
                     !(ramp_takes && ramp_buf == candidate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]     <= BUF_IDLE;
      state[1]     <= BUF_IDLE;
      claimed      <= '0;
      older        <= 1'b0;
      corr_en_last <= 1'b0;
      fit_running  <= 1'b0;
      fit_start    <= 1'b0;
      fit_abort    <= 1'b0;
      fit_buf      <= 1'b0;
      fit_count    <= '0;
      fit_rho      <= '0;
      fit_shift    <= '0;
      fit_profile  <= '0;
    end else begin
      corr_en_last <= corr_en;
      fit_start    <= 1'b0;
      fit_abort    <= 1'b0;

      if (release_fit) begin
        fit_running <= 1'b0;
        if (state[fit_buf] == BUF_FITTING) begin
          state[fit_buf] <= BUF_IDLE;
        end
      end

      // A ramp start takes its buffer back, aborting or dropping its fit
      if (ramp_takes) begin
        if (state[ramp_buf] == BUF_FITTING) begin
          fit_abort <= 1'b1;
        end
        if (state[ramp_buf] == BUF_FITTING || state[ramp_buf] == BUF_CLOSED) begin
          state[ramp_buf] <= BUF_IDLE;
        end
      end

      if (corr_cleared) begin
        for (int b = 0; b < 2; b++) begin
          if (state[b] == BUF_FITTING) begin
            fit_abort <= 1'b1;
          end
          if (state[b] == BUF_FITTING || state[b] == BUF_CLOSED) begin
            state[b] <= BUF_IDLE;
          end
        end
      end

      // A buffer announced to a later chirp is released by that chirp's
      // first block. One that closes while claimed is dropped unfitted.
      if (new_chirp && head.recorded) begin
        claimed[head.buffer] <= 1'b0;
      end
      if (ramp_takes) begin
        claimed[ramp_buf] <= 1'b1;
      end

      if (close_old || close_full) begin
        state[close_buffer] <= (corr_en && !claimed[close_buffer]) ? BUF_CLOSED : BUF_IDLE;
        if (state[!close_buffer] != BUF_CLOSED) begin
          older <= close_buffer;
        end
      end

      if (new_chirp && head.recorded && !close_full) begin
        state[head.buffer] <= BUF_FILLING;
      end

      if (can_start) begin
        state[candidate] <= BUF_FITTING;
        fit_running      <= 1'b1;
        fit_start        <= 1'b1;
        fit_buf          <= candidate;
        fit_count        <= count[candidate];
        fit_rho          <= rho[candidate];
        fit_shift        <= shift[candidate];
        fit_profile      <= profile[candidate];
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [3:0]  ram_read;
  logic [3:0]  ram_write;
  logic [8:0]  ram_addr [4];
  logic [31:0] ram_dout [4];
  logic [17:0] captured [4];
  logic [1:0]  read_ram_1;
  logic [1:0]  read_ram_2;
  logic [9:0]  write_index;

  // The recording buffer and the fitted buffer are different macros, so a
  // write and a read can share a cycle. Should they ever meet in one macro,
  // the write wins.
  assign write_index = entry[9:0];

  always_comb begin
    ram_write = 4'b0000;
    ram_read  = 4'b0000;
    if (write) begin
      ram_write[{active_buffer, write_index[9]}] = 1'b1;
    end
    if (rd_en) begin
      ram_read[{fit_buf, rd_addr[9]}] = 1'b1;
    end
    for (int r = 0; r < 4; r++) begin
      ram_addr[r] = ram_write[r] ? write_index[8:0] : rd_addr[8:0];
    end
  end

  dcr_sram_512x32 u_hist_ram0 (
    .clk   (clk),
    .csb   (!(ram_write[0] || ram_read[0])),
    .web   (!ram_write[0]),
    .wmask (4'hF),
    .addr  (ram_addr[0]),
    .din   (word),
    .dout  (ram_dout[0])
  );

  dcr_sram_512x32 u_hist_ram1 (
    .clk   (clk),
    .csb   (!(ram_write[1] || ram_read[1])),
    .web   (!ram_write[1]),
    .wmask (4'hF),
    .addr  (ram_addr[1]),
    .din   (word),
    .dout  (ram_dout[1])
  );

  dcr_sram_512x32 u_hist_ram2 (
    .clk   (clk),
    .csb   (!(ram_write[2] || ram_read[2])),
    .web   (!ram_write[2]),
    .wmask (4'hF),
    .addr  (ram_addr[2]),
    .din   (word),
    .dout  (ram_dout[2])
  );

  dcr_sram_512x32 u_hist_ram3 (
    .clk   (clk),
    .csb   (!(ram_write[3] || ram_read[3])),
    .web   (!ram_write[3]),
    .wmask (4'hF),
    .addr  (ram_addr[3]),
    .din   (word),
    .dout  (ram_dout[3])
  );

  // Read data is captured straight from each macro, then selected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) captured[r] <= '0;
      read_ram_1 <= '0;
      read_ram_2 <= '0;
    end else begin
      for (int r = 0; r < 4; r++) captured[r] <= ram_dout[r][17:0];
      read_ram_1 <= {fit_buf, rd_addr[9]};
      read_ram_2 <= read_ram_1;
    end
  end

  assign rd_data = captured[read_ram_2];

  // ==========================================================================
  // Status
  // ==========================================================================

  assign count_a = count[0];
  assign sum_a   = sum[0];
  assign count_b = count[1];
  assign sum_b   = sum[1];

endmodule
