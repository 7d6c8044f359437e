// ----------------------------------------------------------------------------
// dcr_ring_frame.sv : Ring frame decoder, encoder and request handshake
// ----------------------------------------------------------------------------

module dcr_ring_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_rst_n,

  // Ring pins
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Request word and toggle, read on clk_smp
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_toggle,

  // Response word and toggle, written on clk_smp
  input  logic        response_toggle,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [3:0] READ_BYTES   = 4'd3;
  localparam logic [3:0] WRITE_BYTES  = 4'd7;
  localparam logic [3:0] LONG_FRAME   = 4'd8;
  localparam logic [2:0] LAST_BYTE    = 3'd5;
  localparam logic [2:0] SEND_END     = 3'd7;
  localparam logic [1:0] HOLD_CYCLES  = 2'd3;
  localparam logic [7:0] STATUS_RESET = 8'h03;

  logic [7:0] request_head;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HOLD,
    SEND
  } state_t;

  state_t state;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // clk_smp reset clears the handshake registers at once. The frame logic
  // reads it through its own synchronizer, so that its asynchronous edge
  // never reaches a decision flop directly.
  logic handshake_rst_n;
  logic smp_ready;

  assign handshake_rst_n = rst_n & smp_rst_n;

  dcr_sync u_smp_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_rst_n),
    .q     (smp_ready)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // A frame cut by a reset leaves at most one byte after the release,
  // because the reset lasts at least 250 ns, and that byte fails the
  // length check.
  logic [7:0] in_data;
  logic       in_frame;
  logic       in_frame_last;
  logic       frame_start;
  logic       frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data       <= 8'd0;
      in_frame      <= 1'b0;
      in_frame_last <= 1'b0;
    end else begin
      in_data       <= ring_in_data;
      in_frame      <= ring_in_frame;
      in_frame_last <= in_frame;
    end
  end

  assign frame_start = in_frame & ~in_frame_last;
  assign frame_end   = ~in_frame & in_frame_last;

  // ==========================================================================
  // Frame decoder
  // ==========================================================================

  logic [3:0] byte_count;
  logic       frame_drop;
  logic       byte_drop;
  logic       frame_good;

  // A frame that starts while a request is open is dropped whole
  assign byte_drop   = frame_start ? (state != IDLE) : frame_drop;
  assign request_write = request_head[7];
  assign frame_good  = frame_end & ~frame_drop
                     & (request_write ? (byte_count == WRITE_BYTES) : (byte_count == READ_BYTES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 4'd0;
      frame_drop <= 1'b0;
    end else begin
      if (frame_end) begin
        byte_count <= 4'd0;
      end else if (in_frame && byte_count != LONG_FRAME) begin
        byte_count <= byte_count + 4'd1;
      end
      if (frame_start) begin
        frame_drop <= (state != IDLE);
      end
    end
  end

  // Request word, held without reset while the request is open
  always_ff @(posedge clk) begin
    if (in_frame && !byte_drop) begin
      case (byte_count)
        4'd0:    request_head           <= in_data;
        4'd1:    request_address[15:8]  <= in_data;
        4'd2:    request_address[7:0]   <= in_data;
        4'd3:    request_data[31:24]    <= in_data;
        4'd4:    request_data[23:16]    <= in_data;
        4'd5:    request_data[15:8]     <= in_data;
        4'd6:    request_data[7:0]      <= in_data;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic launch;
  logic response_sync;
  logic [1:0] response_delay;
  logic acknowledged;
  logic acknowledge_seen;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
      response_delay <= 2'b00;
    end else begin
      if (launch) begin
        request_toggle <= ~request_toggle;
      end
      response_delay <= {response_delay[0], response_sync};
    end
  end

  dcr_sync u_response_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  // A clk_smp reset clears both toggles and looks like an acknowledge, so
  // one is believed only if smp_ready stays high for HOLD_CYCLES after it.
  assign acknowledged = (response_delay[1] == request_toggle);

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  logic [1:0] hold_count;
  logic [2:0] send_index;
  logic       send_reset;

  assign launch = (state == IDLE) & frame_good & smp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      acknowledge_seen <= 1'b0;
      hold_count       <= 2'd0;
      send_index       <= 3'd0;
      send_reset       <= 1'b0;
    end else begin
      acknowledge_seen <= (state == WAIT) & acknowledged;
      case (state)
        IDLE: begin
          send_index <= 3'd0;
          send_reset <= ~smp_ready;
          if (frame_good && smp_ready) begin
            state <= WAIT;
          end else if (frame_good) begin
            state <= SEND;
          end
        end
        WAIT: begin
          hold_count <= 2'd0;
          if (!smp_ready) begin
            send_reset <= 1'b1;
            state      <= SEND;
          end else if (acknowledge_seen) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          hold_count <= hold_count + 2'd1;
          if (!smp_ready) begin
            send_reset <= 1'b1;
            state      <= SEND;
          end else if (hold_count == HOLD_CYCLES - 2'd1) begin
            state <= SEND;
          end
        end
        SEND: begin
          send_index <= send_index + 3'd1;
          if (send_index == SEND_END) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Response encoder
  // ==========================================================================

  // The state stays in SEND two cycles after the last byte, until that byte
  // has left the pins and the input register.
  logic [7:0]  out_status;
  logic [31:0] out_data;
  logic [7:0]  out_byte;

  assign out_status = send_reset ? STATUS_RESET : {6'd0, response_status};
  assign out_data   = send_reset ? 32'd0 : response_data;

  always_comb begin
    case (send_index)
      3'd0:    out_byte = request_head;
      3'd1:    out_byte = out_status;
      3'd2:    out_byte = out_data[31:24];
      3'd3:    out_byte = out_data[23:16];
      3'd4:    out_byte = out_data[15:8];
      default: out_byte = out_data[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= (state == SEND) & (send_index <= LAST_BYTE);
      ring_out_data  <= ((state == SEND) && (send_index <= LAST_BYTE)) ? out_byte : 8'd0;
    end
  end

endmodule
