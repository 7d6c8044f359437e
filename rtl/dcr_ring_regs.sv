// ----------------------------------------------------------------------------
// dcr_ring_regs.sv : Ring bridge clk_smp side and register map
// ----------------------------------------------------------------------------

module dcr_ring_regs #(
  parameter int FIR_TAPS = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // Request word and toggle from clk_ring
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  input  logic         request_toggle,

  // Response word and toggle to clk_ring
  output logic         response_toggle,
  output logic [1:0]   response_status,
  output logic [31:0]  response_data,

  // Configuration
  output logic         nco_run,
  output logic         corr_en,
  output logic [1:0]   fit_passes,
  output logic [31:0]  if_word,
  output logic [23:0]  ref_slope,
  output logic [17:0]  fit_thresh,
  output logic [15:0]  profile_cfg,
  output logic [191:0] fir_coef,

  // Sine table access
  output logic         tbl_req,
  output logic         tbl_we,
  output logic [8:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_done,
  input  logic         tbl_refused,
  input  logic [31:0]  tbl_rdata,

  // Coefficient store access
  output logic         cs_ring_req,
  output logic         cs_ring_we,
  output logic [8:0]   cs_ring_addr,
  output logic [31:0]  cs_ring_wdata,
  input  logic         cs_ring_done,
  input  logic [1:0]   cs_ring_status,
  input  logic [31:0]  cs_ring_rdata,

  // Status
  input  logic         fit_busy,
  input  logic         last_buf,
  input  logic [7:0]   profile_valid,
  input  logic         fit_done_pulse,
  input  logic         fit_abort_pulse,
  input  logic         fit_skip_pulse,
  input  logic [17:0]  fit_deviation,
  input  logic [17:0]  fit_residual,
  input  logic [2:0]   fit_passes_run,
  input  logic         link_drop_pulse,
  input  logic         ramp_pulse,
  input  logic         ramp_ignored,
  input  logic [10:0]  hist_count_a,
  input  logic [31:0]  hist_sum_a,
  input  logic [10:0]  hist_count_b,
  input  logic [31:0]  hist_sum_b
);

  localparam int          CENTRE        = (FIR_TAPS - 1) / 2;
  localparam int          TAP_SLOTS     = 12;
  localparam logic [31:0] BLOCK_ID      = 32'h4443_5201;
  localparam logic [1:0]  STATUS_DONE   = 2'd0;
  localparam logic [1:0]  STATUS_ERROR  = 2'd1;
  localparam logic [1:0]  STATUS_BUSY   = 2'd2;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A clk_ring reset clears the toggles and the answer flag, so that an
  // access not yet taken is dropped and one under way is not acknowledged.
  logic       handshake_rst_n;
  logic       request_sync;
  logic [1:0] request_delay;
  logic       request_new;
  logic       request_seen;
  logic       answer;
  logic       take;
  logic       finish;
  logic       busy;

  assign handshake_rst_n = rst_n & ring_rst_n;

  dcr_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request_delay   <= 2'b00;
      response_toggle <= 1'b0;
      answer          <= 1'b0;
    end else begin
      request_delay <= {request_delay[0], request_sync};
      if (finish && answer) begin
        response_toggle <= ~response_toggle;
      end
      if (take) begin
        answer <= 1'b1;
      end else if (finish) begin
        answer <= 1'b0;
      end
    end
  end

  assign request_new = request_delay[1] ^ response_toggle;

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A request is taken only when seen in two successive cycles, because the
  // clk_ring reset clears request_delay and response_toggle at an arbitrary
  // moment. take is the only flop that decides, and the copy follows it.
  logic        run;
  logic        wait_table;
  logic        wait_store;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        to_table;
  logic        to_store;

  assign busy = take | run | wait_table | wait_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen   <= 1'b0;
      take           <= 1'b0;
      run            <= 1'b0;
      wait_table     <= 1'b0;
      wait_store     <= 1'b0;
      access_write   <= 1'b0;
      access_address <= 16'd0;
      access_data    <= 32'd0;
    end else begin
      request_seen <= request_new;
      take         <= ~busy & request_new & request_seen;
      run          <= take;
      if (take) begin
        access_write   <= request_write;
        access_address <= request_address;
        access_data    <= request_data;
      end
      if (run && to_table) begin
        wait_table <= 1'b1;
      end else if (tbl_done) begin
        wait_table <= 1'b0;
      end
      if (run && to_store) begin
        wait_store <= 1'b1;
      end else if (cs_ring_done) begin
        wait_store <= 1'b0;
      end
    end
  end

  // 0x200 to 0x3FF TABLE, 0x400 to 0x5FF COEF and SNAP
  assign to_table = (access_address[15:9] == 7'd1);
  assign to_store = (access_address[15:9] == 7'd2);

  assign tbl_req   = run & to_table;
  assign tbl_we    = access_write;
  assign tbl_addr  = access_address[8:0];
  assign tbl_wdata = access_data;

  assign cs_ring_req   = run & to_store;
  assign cs_ring_we    = access_write;
  assign cs_ring_addr  = access_address[8:0];
  assign cs_ring_wdata = access_data;

  // ==========================================================================
  // Register decode
  // ==========================================================================

  logic        to_registers;
  logic [5:0]  index;
  logic        read_mapped;
  logic        write_mapped;
  logic [31:0] register_data;
  logic        register_write;

  logic [31:0] fit_count;
  logic [31:0] fit_aborts;
  logic [31:0] fit_skips;
  logic [31:0] link_drops;
  logic [31:0] chirp_count;
  logic [31:0] ramp_ignored_count;
  logic [15:0] fir_tap [16];

  assign to_registers = (access_address[15:6] == 10'd0);
  assign index        = access_address[5:0];

  always_comb begin
    read_mapped   = 1'b1;
    write_mapped  = 1'b0;
    register_data = 32'd0;
    case (index)
      6'h00: register_data = BLOCK_ID;
      6'h01: begin
        register_data = {26'd0, fit_passes, 2'd0, corr_en, nco_run};
        write_mapped  = 1'b1;
      end
      6'h02: begin
        register_data = if_word;
        write_mapped  = 1'b1;
      end
      6'h03: begin
        register_data = {8'd0, ref_slope};
        write_mapped  = 1'b1;
      end
      6'h04: begin
        register_data = {14'd0, fit_thresh};
        write_mapped  = 1'b1;
      end
      6'h05: register_data = {16'd0, profile_valid, 6'd0, last_buf, fit_busy};
      6'h06: register_data = fit_count;
      6'h07: register_data = fit_aborts;
      6'h08: register_data = fit_skips;
      6'h09: register_data = {14'd0, fit_deviation};
      6'h0A: register_data = {14'd0, fit_residual};
      6'h0B: register_data = {29'd0, fit_passes_run};
      6'h0C: register_data = link_drops;
      6'h0D: register_data = chirp_count;
      6'h0E: register_data = ramp_ignored_count;
      6'h10: register_data = {21'd0, hist_count_a};
      6'h11: register_data = hist_sum_a;
      6'h12: register_data = {21'd0, hist_count_b};
      6'h13: register_data = hist_sum_b;
      6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27: begin
        register_data = {30'd0, 2'(profile_cfg >> {index[2:0], 1'b0})};
        write_mapped  = 1'b1;
      end
      6'h30, 6'h31, 6'h32, 6'h33, 6'h34, 6'h35, 6'h36, 6'h37,
      6'h38, 6'h39, 6'h3A, 6'h3B, 6'h3C, 6'h3D, 6'h3E, 6'h3F: begin
        read_mapped   = (index[3:0] <= 4'(CENTRE));
        write_mapped  = read_mapped;
        register_data = {16'd0, fir_tap[index[3:0]]};
      end
      default: read_mapped = 1'b0;
    endcase
  end

  assign register_write = run & to_registers & access_write;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_run     <= 1'b0;
      corr_en     <= 1'b0;
      fit_passes  <= 2'd3;
      if_word     <= 32'd0;
      ref_slope   <= 24'd0;
      fit_thresh  <= 18'h00400;
      profile_cfg <= 16'd0;
    end else if (register_write) begin
      if (index == 6'h01) begin
        nco_run    <= access_data[0];
        corr_en    <= access_data[1];
        fit_passes <= access_data[5:4];
      end
      if (index == 6'h02) begin
        if_word <= access_data;
      end
      if (index == 6'h03) begin
        ref_slope <= access_data[23:0];
      end
      if (index == 6'h04) begin
        fit_thresh <= access_data[17:0];
      end
      // Constant slices, which every reader maps alike
      for (int profile = 0; profile < 8; profile++) begin
        if (index == 6'h20 + 6'(profile)) begin
          profile_cfg[2 * profile +: 2] <= access_data[1:0];
        end
      end
    end
  end

  // Taps above the centre are not mapped and read as zero
  for (genvar m = 0; m < 16; m++) begin : g_fir_tap
    if (m <= CENTRE) begin : g_mapped
      logic [15:0] tap;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          tap <= (m == CENTRE) ? 16'h7FFF : 16'h0000;
        end else if (register_write && index == 6'h30 + 6'(m)) begin
          tap <= access_data[15:0];
        end
      end

      assign fir_tap[m] = tap;
    end else begin : g_unmapped
      assign fir_tap[m] = 16'h0000;
    end
  end

  for (genvar m = 0; m < TAP_SLOTS; m++) begin : g_fir_coef
    assign fir_coef[16 * m +: 16] = fir_tap[m];
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_count          <= 32'd0;
      fit_aborts         <= 32'd0;
      fit_skips          <= 32'd0;
      link_drops         <= 32'd0;
      chirp_count        <= 32'd0;
      ramp_ignored_count <= 32'd0;
    end else begin
      if (fit_done_pulse) begin
        fit_count <= fit_count + 32'd1;
      end
      if (fit_abort_pulse) begin
        fit_aborts <= fit_aborts + 32'd1;
      end
      if (fit_skip_pulse) begin
        fit_skips <= fit_skips + 32'd1;
      end
      if (link_drop_pulse && link_drops != 32'hFFFF_FFFF) begin
        link_drops <= link_drops + 32'd1;
      end
      if (ramp_pulse) begin
        chirp_count <= chirp_count + 32'd1;
      end
      if (ramp_ignored) begin
        ramp_ignored_count <= ramp_ignored_count + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic [1:0]  finish_status;
  logic [31:0] finish_data;

  always_comb begin
    finish        = 1'b0;
    finish_status = STATUS_DONE;
    finish_data   = 32'd0;
    if (wait_table) begin
      finish        = tbl_done;
      finish_status = tbl_refused ? STATUS_BUSY : STATUS_DONE;
      finish_data   = tbl_rdata;
    end else if (wait_store) begin
      finish        = cs_ring_done;
      finish_status = cs_ring_status;
      finish_data   = cs_ring_rdata;
    end else if (run && !to_table && !to_store) begin
      finish = 1'b1;
      if (!to_registers || (access_write ? !write_mapped : !read_mapped)) begin
        finish_status = STATUS_ERROR;
      end
      finish_data = register_data;
    end
  end

  // Response word, held without reset until the next request
  always_ff @(posedge clk) begin
    if (finish) begin
      response_status <= finish_status;
      response_data   <= (finish_status == STATUS_DONE && !access_write) ? finish_data : 32'd0;
    end
  end

endmodule
