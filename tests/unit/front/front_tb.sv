// ----------------------------------------------------------------------------
// front_tb.sv : Receive datapath unit bench, capture to link
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module front_tb;

  parameter int    FIR_TAPS = 15;
  parameter int    SAMPLES  = 4096;
  parameter string FOLDER   = ".";

  // ==========================================================================
  // Clock, reset and stimulus
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;

  always #6 clk = ~clk;

  dcr_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // Per stream sample: {credit, load, profile, sync_cic, sync_nco, valid, data}
  logic [67:0]  stimulus [SAMPLES];
  logic [191:0] words    [8];
  logic [255:0] setup    [1];
  logic [31:0]  table_mem [512];

  logic [59:0]  adc_data;
  logic         adc_valid;
  logic         nco_run;
  logic [31:0]  if_word;
  logic [191:0] fir_coef;
  logic         sync_nco;
  logic [4:0]   sync_cic;
  logic [2:0]   sync_profile;
  logic         nco_load;
  logic [191:0] nco_words;
  logic         fft_credit;
  logic         tbl_req;
  logic         tbl_we;
  logic [8:0]   tbl_addr;
  logic [31:0]  tbl_wdata;

  // ==========================================================================
  // Receive datapath as in the top level
  // ==========================================================================

  logic [59:0]  smp;
  logic         tab_zero;
  logic [1:0]   tab_quad;
  logic [8:0]   tab_addr;
  logic [15:0]  lo_cos;
  logic [15:0]  lo_sin;
  logic [79:0]  mix_i;
  logic [79:0]  mix_q;
  logic [4:0]   cic_valid;
  logic [79:0]  cic_i;
  logic [79:0]  cic_q;
  logic [23:0]  cic_tag [5];
  logic         fir_valid;
  logic [79:0]  fir_i;
  logic [79:0]  fir_q;
  logic [23:0]  fir_tag_rx;
  logic [23:0]  fir_tag_ref;
  logic [63:0]  fft_data;
  logic         fft_valid;
  logic         drop_pulse;
  logic         tbl_done;
  logic         tbl_refused;
  logic [31:0]  tbl_rdata;

  dcr_adc_capture u_adc_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .smp       (smp)
  );

  dcr_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .nco_run    (nco_run),
    .if_word    (if_word),
    .coef_load  (nco_load),
    .coef_words (nco_words),
    .sync       (sync_nco),
    .tab_zero   (tab_zero),
    .tab_quad   (tab_quad),
    .tab_addr   (tab_addr)
  );

  dcr_sincos_table u_sincos_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .nco_run     (nco_run),
    .tab_zero    (tab_zero),
    .tab_quad    (tab_quad),
    .tab_addr    (tab_addr),
    .lo_cos      (lo_cos),
    .lo_sin      (lo_sin),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done),
    .tbl_refused (tbl_refused),
    .tbl_rdata   (tbl_rdata)
  );

  for (genvar k = 0; k < 5; k++) begin : g_channel

    dcr_mixer u_mixer (
      .clk    (clk),
      .rst_n  (rst_n),
      .x      (smp[12*k +: 12]),
      .lo_cos (lo_cos),
      .lo_sin (lo_sin),
      .out_i  (mix_i[16*k +: 16]),
      .out_q  (mix_q[16*k +: 16])
    );

    dcr_cic u_cic (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_i         (mix_i[16*k +: 16]),
      .in_q         (mix_q[16*k +: 16]),
      .sync         (sync_cic[k]),
      .sync_profile (sync_profile),
      .out_valid    (cic_valid[k]),
      .out_i        (cic_i[16*k +: 16]),
      .out_q        (cic_q[16*k +: 16]),
      .out_tag      (cic_tag[k])
    );

  end

  dcr_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .fir_coef    (fir_coef),
    .in_valid    (cic_valid[0]),
    .in_i        (cic_i),
    .in_q        (cic_q),
    .in_tag_rx   (cic_tag[0]),
    .in_tag_ref  (cic_tag[4]),
    .out_valid   (fir_valid),
    .out_i       (fir_i),
    .out_q       (fir_q),
    .out_tag_rx  (fir_tag_rx),
    .out_tag_ref (fir_tag_ref)
  );

  dcr_fft_link u_fft_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (fir_valid),
    .in_i       (fir_i[63:0]),
    .in_q       (fir_q[63:0]),
    .in_tag     (fir_tag_rx),
    .fft_credit (fft_credit),
    .fft_data   (fft_data),
    .fft_valid  (fft_valid),
    .drop_pulse (drop_pulse)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Stream sample c is the word at the pins at the (c + 3)th rising edge
  // with the reset pin high, and is in smp in the cycle after that edge.
  int     edges = 0;
  int     current;
  int     log_file;
  int     errors = 0;
  int     refusals = 0;
  int     answers = 0;
  int     table_index = 0;
  int     nco_on;
  int     refusal_at;

  always @(posedge clk) begin
    if (rst_pin_n) begin
      edges <= edges + 1;
    end
  end

  initial begin
    $readmemh({FOLDER, "/stimulus.hex"}, stimulus);
    $readmemh({FOLDER, "/words.hex"}, words);
    $readmemh({FOLDER, "/setup.hex"}, setup);
    $readmemh({FOLDER, "/table.hex"}, table_mem);
    log_file = $fopen({FOLDER, "/rtl.log"}, "w");
    if_word    = setup[0][223:192];
    fir_coef   = setup[0][191:0];
    nco_on     = 1800;
    refusal_at = 1900;
    {adc_valid, adc_data, sync_nco, sync_cic, sync_profile, nco_load, nco_words, fft_credit} = '0;
    {nco_run, tbl_req, tbl_we, tbl_addr, tbl_wdata} = '0;
    repeat (5) @(negedge clk);
    rst_pin_n = 1'b1;
    while (edges < SAMPLES + 200) begin
      @(negedge clk);
      current = edges - 3;
      if (edges - 2 >= 0 && edges - 2 < SAMPLES) begin
        adc_data  = stimulus[edges - 2][59:0];
        adc_valid = stimulus[edges - 2][60];
      end else begin
        adc_data  = '0;
        adc_valid = 1'b0;
      end
      if (current >= 0 && current < SAMPLES) begin
        sync_nco     = stimulus[current][61];
        sync_cic     = {5{stimulus[current][62]}};
        sync_profile = stimulus[current][65:63];
        nco_load     = stimulus[current][66];
        nco_words    = nco_load ? words[stimulus[current][65:63]] : '0;
        fft_credit   = stimulus[current][67];
      end else begin
        {sync_nco, sync_cic, sync_profile, nco_load, nco_words, fft_credit} = '0;
      end

      // Table load, one write every third cycle, then a read-back sample
      tbl_req = 1'b0;
      if (current >= 8 && current % 3 == 0 && table_index < 576) begin
        tbl_req   = 1'b1;
        tbl_we    = table_index < 512;
        tbl_addr  = 9'((table_index * 7) % 512);
        tbl_wdata = table_mem[(table_index * 7) % 512];
        table_index++;
      end
      if (current == nco_on) begin
        nco_run = 1'b1;
      end
      if (current == refusal_at) begin
        tbl_req = 1'b1;
        tbl_we  = 1'b0;
      end
    end
    $fclose(log_file);
    if (answers != table_index + 1) begin
      $display("front_tb: %0d answers to %0d table requests", answers, table_index + 1);
      errors++;
    end
    if (refusals != 1) begin
      $display("front_tb: %0d refusals, expected 1", refusals);
      errors++;
    end
    if (errors == 0) begin
      $display("front_tb: table access checks passed");
    end else begin
      $display("front_tb: %0d table access errors", errors);
    end
    $finish;
  end

  // ==========================================================================
  // Checks and log
  // ==========================================================================

  logic [8:0] read_address [2];
  logic       read_request [2];
  logic       run_at_request [2];

  always @(posedge clk) begin
    read_address[0]   <= tbl_addr;
    read_address[1]   <= read_address[0];
    read_request[0]   <= tbl_req && !tbl_we;
    read_request[1]   <= read_request[0];
    run_at_request[0] <= nco_run;
    run_at_request[1] <= run_at_request[0];
    if (tbl_done && !tbl_refused && read_request[1] && tbl_rdata !== table_mem[read_address[1]]) begin
      $display("front_tb: table word %0d reads %h", read_address[1], tbl_rdata);
      errors++;
    end
    if (tbl_done && tbl_refused !== run_at_request[1]) begin
      $display("front_tb: refusal flag %b at sample %0d", tbl_refused, edges - 3);
      errors++;
    end
    if (tbl_done && tbl_refused) begin
      refusals++;
    end
    if (tbl_done) begin
      answers++;
    end
  end

  // Log lines are keyed by the stream sample in smp during the cycle
  always @(posedge clk) begin
    if (rst_n) begin
      $fwrite(log_file, "mix %0d %h %h\n", edges - 3, mix_i, mix_q);
      if (cic_valid[0]) begin
        $fwrite(log_file, "cic %0d %h %h %h %h\n", edges - 3, cic_i, cic_q, cic_tag[0], cic_tag[4]);
      end
      if (fir_valid) begin
        $fwrite(log_file, "fir %0d %h %h %h %h\n", edges - 3, fir_i, fir_q, fir_tag_rx, fir_tag_ref);
      end
      if (fft_valid) begin
        $fwrite(log_file, "beat %0d %h\n", edges - 3, fft_data);
      end
      if (!fft_valid && fft_data != '0) begin
        $fwrite(log_file, "idle_data %0d %h\n", edges - 3, fft_data);
      end
      if (drop_pulse) begin
        $fwrite(log_file, "drop %0d\n", edges - 3);
      end
      if (fft_credit) begin
        $fwrite(log_file, "credit %0d\n", edges - 3);
      end
    end
  end

endmodule
