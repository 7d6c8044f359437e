// ----------------------------------------------------------------------------
// dcr_chirp_port.sv : South port registers and ramp-start distribution
// ----------------------------------------------------------------------------

module dcr_chirp_port (
  input  logic        clk,
  input  logic        rst_n,

  // Pins
  input  logic        chirp_ramp_start,
  input  logic [2:0]  chirp_profile,
  output logic        chirp_strobe,
  output logic [5:0]  chirp_addr,
  output logic [31:0] chirp_wdata,

  // Accepted ramp starts
  output logic        ramp_pulse,
  output logic [2:0]  ramp_profile,
  output logic        ramp_ignored,

  // Fixed-latency copies
  output logic        sync_nco,
  output logic [4:0]  sync_cic,
  output logic [2:0]  sync_profile,

  // Chirp writer
  input  logic        wr_strobe,
  input  logic [5:0]  wr_addr,
  input  logic [31:0] wr_data
);

  localparam logic [6:0] RAMP_GAP = 7'd64;
  localparam logic [6:0] NCO_LEAD = 7'd40;
  localparam logic [6:0] CIC_LEAD = 7'd48;

  // ==========================================================================
  // Pin capture
  // ==========================================================================

  // These flops sit on the early clock tap. Nothing may be placed ahead of
  // them, so the acceptance logic follows on their outputs.
  logic       start_pin;
  logic [2:0] profile_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin   <= 1'b0;
      profile_pin <= 3'd0;
    end else begin
      start_pin   <= chirp_ramp_start;
      profile_pin <= chirp_profile;
    end
  end

  // ==========================================================================
  // Ramp acceptance
  // ==========================================================================

  // Cycles since the last accepted ramp start, held at 64
  logic [6:0] since_ramp;
  logic       gap_open;

  assign gap_open     = (since_ramp == RAMP_GAP);
  assign ramp_pulse   = start_pin & gap_open;
  assign ramp_ignored = start_pin & ~gap_open;
  assign ramp_profile = profile_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_ramp <= RAMP_GAP;
    end else if (ramp_pulse) begin
      since_ramp <= 7'd1;
    end else if (!gap_open) begin
      since_ramp <= since_ramp + 7'd1;
    end
  end

  // ==========================================================================
  // Ramp-start distribution
  // ==========================================================================

  // Only one ramp start is in flight, because accepted ones are 64 cycles
  // apart, so the gap counter doubles as the delay line.
  logic       nco_due;
  logic       cic_due;
  logic [2:0] pending_profile;

  assign nco_due = (since_ramp == NCO_LEAD - 7'd1);
  assign cic_due = (since_ramp == CIC_LEAD - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_profile <= 3'd0;
      sync_nco        <= 1'b0;
      sync_profile    <= 3'd0;
    end else begin
      if (ramp_pulse) begin
        pending_profile <= profile_pin;
      end
      sync_nco <= nco_due;
      if (cic_due) begin
        sync_profile <= pending_profile;
      end
    end
  end

  // One flop per decimator, placed beside it. The keep stops synthesis from
  // merging the copies.
  for (genvar k = 0; k < 5; k++) begin : g_sync_cic
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_cic[k] <= 1'b0;
      end else begin
        sync_cic[k] <= cic_due;
      end
    end
  end

  // ==========================================================================
  // Chirp generator outputs
  // ==========================================================================

  // Early-clocked launch registers, driven straight onto the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_strobe <= 1'b0;
      chirp_addr   <= 6'd0;
      chirp_wdata  <= 32'd0;
    end else begin
      chirp_strobe <= wr_strobe;
      chirp_addr   <= wr_strobe ? wr_addr : 6'd0;
      chirp_wdata  <= wr_strobe ? wr_data : 32'd0;
    end
  end

endmodule
