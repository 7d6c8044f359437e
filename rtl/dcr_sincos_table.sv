// ----------------------------------------------------------------------------
// dcr_sincos_table.sv : Quarter-wave sine table and quadrant restore
// ----------------------------------------------------------------------------

module dcr_sincos_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        nco_run,
  input  logic        tab_zero,
  input  logic [1:0]  tab_quad,
  input  logic [8:0]  tab_addr,
  output logic [15:0] lo_cos,
  output logic [15:0] lo_sin,

  // Ring access
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_done,
  output logic        tbl_refused,
  output logic [31:0] tbl_rdata
);

  // ==========================================================================
  // Port select
  // ==========================================================================

  // The LO reads every cycle while the NCO runs, and the ring reaches the
  // table only while NCO_RUN is clear.
  logic        ring_access;
  logic        lo_read;
  logic        ram_csb;
  logic        ram_web;
  logic [8:0]  ram_addr;
  logic [31:0] ram_dout;

  assign ring_access = tbl_req && !nco_run;
  assign lo_read     = !tab_zero;
  assign ram_csb     = !(ring_access || lo_read);
  assign ram_web     = !(ring_access && tbl_we);
  assign ram_addr    = ring_access ? tbl_addr : tab_addr;

  dcr_sram_512x32 u_table_ram (
    .clk   (clk),
    .csb   (ram_csb),
    .web   (ram_web),
    .wmask (4'hF),
    .addr  (ram_addr),
    .din   (tbl_wdata),
    .dout  (ram_dout)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Nothing may sit between the macro and this register. The word is
  // unknown in cycles without a read, and the zero flag or the read flag
  // masks it further on.
  logic [31:0] read_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
    end else begin
      read_capture <= ram_dout;
    end
  end

  // ==========================================================================
  // Quadrant restore
  // ==========================================================================

  logic [1:0]  quad_delay [2];
  logic [1:0]  zero_delay;
  logic [15:0] table_cos;
  logic [15:0] table_sin;
  logic [15:0] negated_cos;
  logic [15:0] negated_sin;
  logic [15:0] restored_cos;
  logic [15:0] restored_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_delay[0] <= '0;
      quad_delay[1] <= '0;
      zero_delay    <= 2'b11;
    end else begin
      quad_delay[0] <= tab_quad;
      quad_delay[1] <= quad_delay[0];
      zero_delay    <= {zero_delay[0], tab_zero};
    end
  end

  assign table_cos   = read_capture[31:16];
  assign table_sin   = read_capture[15:0];
  assign negated_cos = -table_cos;
  assign negated_sin = -table_sin;

  always_comb begin
    case (quad_delay[1])
      2'd0: begin
        restored_cos = table_cos;
        restored_sin = table_sin;
      end
      2'd1: begin
        restored_cos = negated_sin;
        restored_sin = table_cos;
      end
      2'd2: begin
        restored_cos = negated_cos;
        restored_sin = negated_sin;
      end
      default: begin
        restored_cos = table_sin;
        restored_sin = negated_cos;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_cos <= '0;
      lo_sin <= '0;
    end else if (zero_delay[1]) begin
      lo_cos <= '0;
      lo_sin <= '0;
    end else begin
      lo_cos <= restored_cos;
      lo_sin <= restored_sin;
    end
  end

  // ==========================================================================
  // Ring handshake
  // ==========================================================================

  // Every request is answered two cycles later, when a read's data is in
  // the capture register.
  logic [1:0] request_delay;
  logic [1:0] refused_delay;
  logic [1:0] read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
      refused_delay <= '0;
      read_delay    <= '0;
    end else begin
      request_delay <= {request_delay[0], tbl_req};
      refused_delay <= {refused_delay[0], tbl_req && nco_run};
      read_delay    <= {read_delay[0], ring_access && !tbl_we};
    end
  end

  assign tbl_done    = request_delay[1];
  assign tbl_refused = refused_delay[1];
  assign tbl_rdata   = read_delay[1] ? read_capture : '0;

endmodule
