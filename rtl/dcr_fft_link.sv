// ----------------------------------------------------------------------------
// dcr_fft_link.sv : Credit link to the range FFT
// ----------------------------------------------------------------------------

module dcr_fft_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_i,
  input  logic [63:0] in_q,
  input  logic [23:0] in_tag,
  input  logic        fft_credit,
  output logic [63:0] fft_data,
  output logic        fft_valid,
  output logic        drop_pulse
);

  localparam logic [7:0] SYNC_PATTERN = 8'hA5;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_in;
  logic [5:0] credits;
  logic       send;
  logic       drop;
  logic [6:0] credits_next;

  assign send = in_valid && (credits >= 6'd3);
  assign drop = in_valid && (credits < 6'd3);

  // A credit in the cycle of a send is counted, and the count saturates
  always_comb begin
    credits_next = {1'b0, credits} + {6'd0, credit_in};
    if (send) begin
      credits_next = credits_next - 7'd3;
    end
    if (credits_next > 7'd63) begin
      credits_next = 7'd63;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= fft_credit;
      credits   <= credits_next[5:0];
    end
  end

  // ==========================================================================
  // Frame header
  // ==========================================================================

  // The chirp number starts one below zero, because block 0 after reset
  // already carries first and belongs to chirp 0.
  logic [2:0]  tag_profile;
  logic [3:0]  tag_rho;
  logic        tag_first;
  logic [15:0] tag_block;
  logic [15:0] chirp_count;
  logic [15:0] chirp_number;
  logic [15:0] drop_count;
  logic        drop_flag;
  logic [63:0] header;

  assign tag_profile  = in_tag[23:21];
  assign tag_rho      = in_tag[20:17];
  assign tag_first    = in_tag[16];
  assign tag_block    = in_tag[15:0];
  assign chirp_number = tag_first ? chirp_count + 16'd1 : chirp_count;
  assign header       = {SYNC_PATTERN, tag_rho, tag_profile, drop_flag, drop_count, chirp_number, tag_block};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_count <= 16'hFFFF;
      drop_count  <= '0;
      drop_flag   <= 1'b0;
      drop_pulse  <= 1'b0;
    end else begin
      drop_pulse <= drop;
      if (in_valid) begin
        chirp_count <= chirp_number;
      end
      if (drop) begin
        drop_flag <= 1'b1;
        if (drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
        end
      end else if (send) begin
        drop_flag <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  // The FIR holds its outputs for the whole frame, so the data beats read
  // them directly.
  logic [1:0] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat      <= '0;
      fft_valid <= 1'b0;
      fft_data  <= '0;
    end else begin
      fft_valid <= send || (beat != 2'd0);
      if (send) begin
        beat     <= 2'd1;
        fft_data <= header;
      end else if (beat == 2'd1) begin
        beat     <= 2'd2;
        fft_data <= {in_q[31:16], in_i[31:16], in_q[15:0], in_i[15:0]};
      end else if (beat == 2'd2) begin
        beat     <= 2'd0;
        fft_data <= {in_q[63:48], in_i[63:48], in_q[47:32], in_i[47:32]};
      end else begin
        beat     <= 2'd0;
        fft_data <= '0;
      end
    end
  end

endmodule
