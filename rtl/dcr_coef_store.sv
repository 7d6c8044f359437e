// ----------------------------------------------------------------------------
// dcr_coef_store.sv : Coefficient store, NCO loader and chirp writer
// ----------------------------------------------------------------------------

module dcr_coef_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         corr_en,

  // Loader
  input  logic         ramp_pulse,
  input  logic [2:0]   ramp_profile,
  input  logic         ramp_buf,
  output logic         nco_load,
  output logic [191:0] nco_words,

  // Estimator
  input  logic         cs_req,
  input  logic         cs_we,
  input  logic         cs_snap,
  input  logic         cs_buf,
  input  logic [2:0]   cs_profile,
  input  logic [3:0]   cs_word,
  input  logic [31:0]  cs_wdata,
  output logic         cs_gnt,
  output logic [31:0]  cs_rdata,

  // Ring
  input  logic         ring_req,
  input  logic         ring_we,
  input  logic [8:0]   ring_addr,
  input  logic [31:0]  ring_wdata,
  output logic         ring_done,
  output logic [1:0]   ring_status,
  output logic [31:0]  ring_rdata,

  // Chirp writer
  output logic         wr_strobe,
  output logic [5:0]   wr_addr,
  output logic [31:0]  wr_data,

  output logic [7:0]   profile_valid
);

  localparam logic [3:0] LAST_WORD    = 4'd13;
  localparam logic [4:0] LOAD_STEPS   = 5'd29;
  localparam logic [4:0] LAST_READ    = 5'd26;
  localparam logic [4:0] FIRST_WRITE  = 5'd3;
  localparam logic [4:0] FIRST_NCO    = 5'd19;
  localparam logic [2:0] LAST_CHIRP   = 3'd7;
  localparam logic [1:0] STATUS_DONE  = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY  = 2'd2;

  // Slot s holds words 0 to 13 at 14 s + w. Profile p uses slots 2p and
  // 2p + 1, the snapshots of buffers A and B are slots 16 and 17.
  function automatic logic [7:0] word_address(input logic [4:0] slot, input logic [3:0] word);
    logic [7:0] base;
    base = ({3'd0, slot} << 4) - ({3'd0, slot} << 1);
    return base + {4'd0, word};
  endfunction

  // ==========================================================================
  // Profile state
  // ==========================================================================

  logic [7:0] active_bank;
  logic [7:0] set_valid;
  logic       commit;
  logic [3:0] commit_set;

  assign profile_valid = set_valid;

  // A commit makes the bank it wrote active. Estimator and ring addresses
  // are formed a cycle ahead from these bits, but the cycle after a commit
  // always goes to the chirp writer or the loader, so no stale address
  // reaches the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 8'd0;
      set_valid   <= 8'd0;
    end else if (commit) begin
      active_bank[commit_set[3:1]] <= commit_set[0];
      set_valid[commit_set[3:1]]   <= 1'b1;
    end
  end

  // ==========================================================================
  // Port selection
  // ==========================================================================

  logic        use_loader;
  logic        use_estimator;
  logic        use_writer;
  logic        use_ring;
  logic        loader_holds;
  logic        load_run;
  logic        load_read;
  logic        load_write;
  logic [7:0]  load_read_addr;
  logic [7:0]  load_write_addr;
  logic [31:0] load_data;
  logic        estimator_pending;
  logic [7:0]  estimator_addr;
  logic        estimator_commit;
  logic [3:0]  estimator_set;
  logic        estimator_written;
  logic        fit_commit;
  logic        writer_busy;
  logic [7:0]  writer_addr;
  logic        ring_pending;
  logic [7:0]  ring_port_addr;
  logic        ring_commit;
  logic [3:0]  ring_set;
  logic        ring_written;
  logic        ring_release;

  // The loader owns the port from the ramp start to its last write
  assign loader_holds  = ramp_pulse | load_run;
  assign use_loader    = load_read | load_write;
  assign use_estimator = ~loader_holds & corr_en & estimator_pending & cs_req & ~estimator_written;
  assign use_writer    = ~loader_holds & ~use_estimator & (writer_busy | fit_commit | ring_release);
  assign use_ring      = ~loader_holds & ~use_estimator & ~use_writer & ring_pending;

  // Both sources commit in the cycle after their word 13 write, and the chirp
  // writer reads word 0 in that same cycle, so that a ramp start which finds
  // the set committed sees word 0 within four cycles. A ramp start or a clear
  // of CORR_EN in that cycle refuses a fit's commit, and the request stays open
  // until the fit is aborted or writes word 13 again after the load. A ring
  // commit refused by a ramp start is held and made once the loader lets go,
  // because the ring access has already been answered.
  assign fit_commit   = estimator_written & ~loader_holds & corr_en;
  assign ring_release = ring_written & ~loader_holds;

  assign cs_gnt = (use_estimator & ~estimator_commit) | fit_commit;

  assign commit     = fit_commit | ring_release;
  assign commit_set = fit_commit ? estimator_set : ring_set;

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  logic        port_csb;
  logic        port_web;
  logic [7:0]  port_addr;
  logic [31:0] port_din;
  logic [31:0] ram_dout;

  assign port_csb  = ~(use_loader | use_estimator | use_writer | use_ring);
  assign port_web  = ~(load_write | (use_estimator & cs_we) | (use_ring & ring_we));
  assign port_addr = ({8{load_read}}     & load_read_addr)
                   | ({8{load_write}}    & load_write_addr)
                   | ({8{use_estimator}} & estimator_addr)
                   | ({8{use_writer}}    & writer_addr)
                   | ({8{use_ring}}      & ring_port_addr);
  assign port_din  = ({32{load_write}}    & load_data)
                   | ({32{use_estimator}} & cs_wdata)
                   | ({32{use_ring}}      & ring_wdata);

  dcr_sram_256x32 u_coef_ram (
    .clk   (clk),
    .csb   (port_csb),
    .web   (port_web),
    .wmask (4'hF),
    .addr  (port_addr),
    .din   (port_din),
    .dout  (ram_dout)
  );

  // Read data is valid from 3 ns after the falling edge until 1 ns after the
  // next rising edge, so read_capture is clocked early with the macro and
  // read_data retimes it onto the nominal tree.
  logic [31:0] read_capture;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 32'd0;
      read_data    <= 32'd0;
    end else begin
      read_capture <= ram_dout;
      read_data    <= read_capture;
    end
  end

  // ==========================================================================
  // NCO loader
  // ==========================================================================

  // Word w is read at step 2w and written to the snapshot at step 2w + 3,
  // when its read data arrives. R0 to R5 are shifted into nco_words as they
  // pass.
  logic [4:0] load_step;
  logic       load_valid;
  logic [3:0] load_set;
  logic       nco_shift;

  assign load_read  = load_run & ~load_step[0] & (load_step <= LAST_READ);
  assign load_write = load_run & load_step[0] & (load_step >= FIRST_WRITE);
  assign load_data  = load_valid ? read_data : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_run        <= 1'b0;
      load_step       <= 5'd0;
      load_valid      <= 1'b0;
      load_set        <= 4'd0;
      load_read_addr  <= 8'd0;
      load_write_addr <= 8'd0;
      nco_load        <= 1'b0;
      nco_shift       <= 1'b0;
      nco_words       <= 192'd0;
    end else begin
      if (ramp_pulse) begin
        load_run        <= 1'b1;
        load_step       <= 5'd0;
        load_valid      <= set_valid[ramp_profile];
        load_set        <= {ramp_profile, active_bank[ramp_profile]};
        load_read_addr  <= word_address({1'b0, ramp_profile, active_bank[ramp_profile]}, 4'd0);
        load_write_addr <= word_address({4'b1000, ramp_buf}, 4'd0);
      end else if (load_run) begin
        load_step <= load_step + 5'd1;
        if (load_step == LOAD_STEPS) begin
          load_run <= 1'b0;
        end
        if (load_read) begin
          load_read_addr <= load_read_addr + 8'd1;
        end
        if (load_write) begin
          load_write_addr <= load_write_addr + 8'd1;
        end
      end
      // The shift enable loads 192 flops, so it is decoded a step ahead
      nco_shift <= load_run & ~ramp_pulse & ~load_step[0] & (load_step >= FIRST_NCO - 5'd1);
      if (nco_shift) begin
        nco_words <= {load_data, nco_words[191:32]};
      end
      nco_load <= load_run & (load_step == LOAD_STEPS);
    end
  end

  // ==========================================================================
  // Estimator requests
  // ==========================================================================

  // The request is held until granted, so its address is formed one cycle
  // ahead in a register and the grant follows a cycle later.
  logic       estimator_bank;
  logic [4:0] estimator_slot;

  assign estimator_bank = cs_we ^ active_bank[cs_profile];
  assign estimator_slot = cs_snap ? {4'b1000, cs_buf} : {1'b0, cs_profile, estimator_bank};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimator_pending <= 1'b0;
      estimator_addr    <= 8'd0;
      estimator_commit  <= 1'b0;
      estimator_set     <= 4'd0;
      estimator_written <= 1'b0;
    end else begin
      estimator_pending <= cs_req & ~cs_gnt;
      estimator_addr    <= word_address(estimator_slot, cs_word);
      estimator_commit  <= cs_we & ~cs_snap & (cs_word == LAST_WORD);
      estimator_set     <= {cs_profile, estimator_bank};
      estimator_written <= use_estimator & estimator_commit;
    end
  end

  assign cs_rdata = read_data;

  // ==========================================================================
  // Ring requests
  // ==========================================================================

  // COEF p, w at 16p + w and SNAP b, w at 0x100 + 16b + w, for w up to 13
  logic       ring_snap;
  logic [2:0] ring_profile;
  logic [3:0] ring_word;
  logic       ring_bank;
  logic       ring_mapped;
  logic [1:0] ring_check;
  logic [4:0] ring_slot;
  logic       ring_refused;
  logic [1:0] ring_refusal;
  logic [2:0] ring_return;

  assign ring_snap    = ring_addr[8];
  assign ring_profile = ring_addr[6:4];
  assign ring_word    = ring_addr[3:0];
  assign ring_bank    = ring_we ^ active_bank[ring_profile];
  assign ring_mapped  = (ring_word <= LAST_WORD) & (ring_snap ? (ring_addr[7:5] == 3'd0) : ~ring_addr[7]);
  assign ring_slot    = ring_snap ? {4'b1000, ring_addr[4]} : {1'b0, ring_profile, ring_bank};

  always_comb begin
    if (!ring_mapped || (ring_snap && ring_we)) begin
      ring_check = STATUS_ERROR;
    end else if (ring_we && corr_en) begin
      ring_check = STATUS_BUSY;
    end else begin
      ring_check = STATUS_DONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending   <= 1'b0;
      ring_refused   <= 1'b0;
      ring_refusal   <= STATUS_DONE;
      ring_port_addr <= 8'd0;
      ring_commit    <= 1'b0;
      ring_set       <= 4'd0;
      ring_written   <= 1'b0;
      ring_return    <= 3'd0;
    end else begin
      if (ring_req) begin
        ring_pending <= (ring_check == STATUS_DONE);
      end else if (use_ring) begin
        ring_pending <= 1'b0;
      end
      ring_refused   <= ring_req & (ring_check != STATUS_DONE);
      ring_refusal   <= ring_check;
      ring_port_addr <= word_address(ring_slot, ring_word);
      ring_commit    <= ~ring_snap & ring_we & (ring_word == LAST_WORD);
      if (!ring_written) begin
        ring_set <= {ring_profile, ring_bank};
      end
      ring_written   <= (use_ring & ring_commit) | (ring_written & loader_holds);
      ring_return    <= {ring_return[1:0], use_ring};
    end
  end

  assign ring_done   = ring_refused | ring_return[2];
  assign ring_status = ring_refused ? ring_refusal : STATUS_DONE;
  assign ring_rdata  = read_data;

  // ==========================================================================
  // Chirp writer
  // ==========================================================================

  // Words 0 to 7 of each committed set are read in order. One further
  // commit waits in the queue while a set is being sent. An idle writer is
  // pointed at word 0 during each word 13 write, ready for the commit cycle.
  logic [2:0] writer_profile;
  logic [2:0] writer_word;
  logic       queue_valid;
  logic [3:0] queue_set;
  logic [6:0] writer_return [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_busy    <= 1'b0;
      writer_profile <= 3'd0;
      writer_word    <= 3'd0;
      writer_addr    <= 8'd0;
      queue_valid    <= 1'b0;
      queue_set      <= 4'd0;
    end else begin
      if (commit && writer_busy) begin
        queue_valid <= 1'b1;
        queue_set   <= commit_set;
      end else if (use_writer && writer_word == LAST_CHIRP && queue_valid) begin
        writer_busy    <= 1'b1;
        writer_profile <= queue_set[3:1];
        writer_word    <= 3'd0;
        writer_addr    <= word_address({1'b0, queue_set}, 4'd0);
        queue_valid    <= 1'b0;
      end else if (use_writer) begin
        writer_busy <= (writer_word != LAST_CHIRP);
        writer_word <= writer_word + 3'd1;
        writer_addr <= writer_addr + 8'd1;
      end else if (use_estimator && estimator_commit && !writer_busy) begin
        writer_profile <= estimator_set[3:1];
        writer_word    <= 3'd0;
        writer_addr    <= word_address({1'b0, estimator_set}, 4'd0);
      end else if (use_ring && ring_commit && !writer_busy) begin
        writer_profile <= ring_set[3:1];
        writer_word    <= 3'd0;
        writer_addr    <= word_address({1'b0, ring_set}, 4'd0);
      end
    end
  end


  // {strobe, profile, word} follows each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_return[0] <= 7'd0;
      writer_return[1] <= 7'd0;
      writer_return[2] <= 7'd0;
    end else begin
      writer_return[0] <= use_writer ? {1'b1, writer_profile, writer_word} : 7'd0;
      writer_return[1] <= writer_return[0];
      writer_return[2] <= writer_return[1];
    end
  end

  assign wr_strobe = writer_return[2][6];
  assign wr_addr   = writer_return[2][5:0];
  assign wr_data   = read_data;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [3:0] users;
  logic [7:0] load_base;

  assign users     = {use_loader, use_estimator, use_writer, use_ring};
  assign load_base = word_address({1'b0, load_set}, 4'd0);

  // Checked only outside reset, which has nothing to clear here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      single_user: assert ((users & (users - 4'd1)) == 4'd0);
      loader_whole_bank: assert (!load_read || load_read_addr == load_base + {4'd0, load_step[4:1]});
      loader_bank_kept: assert (!(load_run && !port_csb && !port_web)
                                || port_addr < load_base || port_addr > load_base + {4'd0, LAST_WORD});
      ramp_spacing: assert (!(ramp_pulse && load_run));
      writer_queue: assert (!(commit && writer_busy && queue_valid));
      single_commit: assert (!(fit_commit && ring_release));
      estimator_word: assert (!cs_req || (cs_word <= LAST_WORD && !(cs_we && cs_snap)));
    end
  end

endmodule
