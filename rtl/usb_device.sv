// ------------------------------------------------------------------
// usb_device.sv    High-speed device controller of one host port
// ------------------------------------------------------------------

module usb_device (
  input  logic        clk,
  input  logic        rst_n,

  // ulpi_link receive
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_data,
  input  logic        rx_last,
  input  logic        rx_error,
  input  logic        rx_active,

  // ulpi_link transmit
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  output logic        tx_abort,
  input  logic        tx_done,

  // token_context lookup
  output logic        lookup_valid,
  output logic [6:0]  lookup_address,
  output logic [3:0]  lookup_endpoint,
  output logic        lookup_direction,
  output logic        lookup_setup,
  output logic        lookup_ping,
  input  logic        lookup_done,
  input  logic        lookup_hit,
  input  logic [5:0]  lookup_context,
  input  logic [1:0]  lookup_type,
  input  logic        lookup_halted,
  input  logic        lookup_toggle,
  input  logic        lookup_ready,
  input  logic [3:0]  lookup_buffer,
  input  logic [10:0] lookup_length,
  input  logic        lookup_space,
  input  logic [3:0]  lookup_space_buffer,
  input  logic [10:0] lookup_max_packet,
  input  logic [1:0]  lookup_sequence,
  input  logic        lookup_status,
  input  logic        lookup_more,

  // transaction results
  output logic        event_valid,
  output logic [2:0]  event_kind,
  output logic [5:0]  event_context,
  output logic [10:0] event_length,
  output logic [63:0] event_setup,

  // payload store
  output logic        device_request,
  output logic        device_write,
  output logic [10:0] device_address,
  output logic [31:0] device_wdata,
  output logic [3:0]  device_byte_enable,
  output logic        device_urgent,
  input  logic        device_grant,
  input  logic        device_rvalid,
  input  logic [31:0] device_rdata,

  // microframe timer
  output logic        sof_pulse,
  output logic [13:0] host_uframe,
  output logic [13:0] host_frame_number,
  output logic [13:0] host_phase,
  output logic        host_locked,

  // isochronous OUT packets of the current microframe still to come
  output logic        group_open
);

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam logic [3:0] PID_OUT   = 4'h1;
  localparam logic [3:0] PID_IN    = 4'h9;
  localparam logic [3:0] PID_SOF   = 4'h5;
  localparam logic [3:0] PID_SETUP = 4'hD;
  localparam logic [3:0] PID_PING  = 4'h4;
  localparam logic [3:0] PID_DATA0 = 4'h3;
  localparam logic [3:0] PID_DATA1 = 4'hB;
  localparam logic [3:0] PID_DATA2 = 4'h7;
  localparam logic [3:0] PID_MDATA = 4'hF;
  localparam logic [3:0] PID_ACK   = 4'h2;
  localparam logic [3:0] PID_NAK   = 4'hA;
  localparam logic [3:0] PID_STALL = 4'hE;
  localparam logic [3:0] PID_NYET  = 4'h6;

  localparam logic [1:0] TYPE_ISOCHRONOUS = 2'd1;
  localparam logic [1:0] TYPE_INTERRUPT   = 2'd3;

  localparam logic [2:0] EVENT_OUT        = 3'd0;
  localparam logic [2:0] EVENT_SETUP      = 3'd1;
  localparam logic [2:0] EVENT_IN_ACK     = 3'd2;
  localparam logic [2:0] EVENT_ISO_SENT   = 3'd3;
  localparam logic [2:0] EVENT_IN_NAK     = 3'd4;
  localparam logic [2:0] EVENT_OUT_REPEAT = 3'd5;
  localparam logic [2:0] EVENT_STATUS     = 3'd6;

  // Response timeout: 816 bit times at 480 Mbit/s plus the link and
  // FIFO delays, in core cycles.
  localparam logic [8:0] TIMEOUT_CYCLES  = 9'd300;

  localparam logic [13:0] UFRAME_CYCLES  = 14'd14375;
  localparam logic [13:0] LOCK_LOW       = 14'd14311;
  localparam logic [13:0] LOCK_HIGH      = 14'd14439;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc_in, input logic [7:0] data);
    logic [15:0] crc;
    crc = crc_in ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      if (crc[0]) begin
        crc = (crc >> 1) ^ 16'hA001;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [4:0] crc5_residual(input logic [15:0] data);
    logic [4:0] crc;
    crc = 5'h1F;
    for (int i = 0; i < 16; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 5'h14;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  assign tx_abort = 1'b0;

  // ------------------------------------------------------------------
  // Packet receive
  // ------------------------------------------------------------------

  logic        write_full;
  logic        rx_take;
  logic        rx_first;
  logic [7:0]  packet_pid;
  logic [10:0] packet_count;
  logic [15:0] packet_token;
  logic [15:0] packet_crc;
  logic [1:0]  delay_valid;
  logic [7:0]  delay_byte0;
  logic [7:0]  delay_byte1;
  logic        capture;
  logic        capture_overflow;
  logic        packet_end;
  logic        packet_error;
  logic        pid_good;
  logic        byte_out;
  logic [7:0]  byte_out_data;

  logic running;
  logic [3:0] active_history;
  logic       receive_quiet;

  // no byte is taken while the device is held in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // RxActive reaches the core ahead of the packet's last bytes, so a
  // response timeout waits until no packet is partly received and
  // RxActive has been low for four cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_history <= 4'h0;
    end else begin
      active_history <= {active_history[2:0], rx_active};
    end
  end

  assign receive_quiet = ~rx_active & (active_history == 4'h0) & rx_first & ~rx_valid;

  assign rx_ready = running & ~write_full;
  assign rx_take  = rx_valid & rx_ready;
  assign pid_good = packet_pid[7:4] == ~packet_pid[3:0];

  // A data byte is released once two newer bytes have arrived, so the
  // CRC16 bytes never reach the store.
  assign byte_out      = rx_take & ~rx_first & (delay_valid == 2'b11);
  assign byte_out_data = delay_byte1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_first     <= 1'b1;
      packet_count <= '0;
      delay_valid  <= 2'b00;
      packet_end   <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      packet_end <= 1'b0;
      if (rx_take) begin
        if (rx_first) begin
          packet_count <= 11'd1;
          delay_valid  <= 2'b00;
        end else begin
          if (packet_count != 11'h7FF) begin
            packet_count <= packet_count + 11'd1;
          end
          delay_valid <= {delay_valid[0], 1'b1};
        end
        rx_first <= rx_last;
        if (rx_last) begin
          packet_end   <= 1'b1;
          packet_error <= rx_error;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_take) begin
      if (rx_first) begin
        packet_pid <= rx_data;
        packet_crc <= 16'hFFFF;
      end else begin
        packet_crc  <= crc16_byte(packet_crc, rx_data);
        delay_byte0 <= rx_data;
        delay_byte1 <= delay_byte0;
        if (packet_count == 11'd1) begin
          packet_token[7:0] <= rx_data;
        end
        if (packet_count == 11'd2) begin
          packet_token[15:8] <= rx_data;
        end
      end
    end
  end

  // Packet classes, valid in the cycle of packet_end
  logic packet_good;
  logic packet_token_good;
  logic packet_is_data;
  logic packet_is_ack;
  logic [10:0] packet_length;

  assign packet_good       = pid_good & ~packet_error;
  assign packet_token_good = packet_good & (packet_count == 11'd3) & (crc5_residual(packet_token) == 5'h06);
  assign packet_is_data    = packet_good & (packet_count >= 11'd3) & (packet_crc == 16'hB001)
                           & ((packet_pid[3:0] == PID_DATA0) | (packet_pid[3:0] == PID_DATA1)
                              | (packet_pid[3:0] == PID_DATA2) | (packet_pid[3:0] == PID_MDATA))
                           & ~capture_overflow;
  assign packet_is_ack     = packet_good & (packet_count == 11'd1) & (packet_pid[3:0] == PID_ACK);
  assign packet_length     = packet_count - 11'd3;

  // ------------------------------------------------------------------
  // Word assembly and store writes
  // ------------------------------------------------------------------

  logic [10:0] capture_base;
  logic [10:0] capture_limit;
  logic [9:0]  word_index;
  logic [1:0]  byte_lane;
  logic [31:0] word_data;
  logic [3:0]  word_enable;
  logic        word_push;
  logic [10:0] captured_bytes;

  logic [1:0]       queue_count;
  logic [1:0][10:0] queue_address;
  logic [1:0][31:0] queue_data;
  logic [1:0][3:0]  queue_enable;
  logic             queue_pop;
  logic             writes_idle;
  logic [63:0]      setup_bytes;

  // a word leaves when its fourth byte arrives or the packet ends
  assign word_push = capture & ((byte_out & (byte_lane == 2'd3)) | (packet_end & (word_enable != 4'h0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_lane        <= 2'd0;
      word_enable      <= 4'h0;
      word_index       <= '0;
      captured_bytes   <= '0;
      capture_overflow <= 1'b0;
    end else begin
      if (rx_take && rx_first) begin
        byte_lane        <= 2'd0;
        word_enable      <= 4'h0;
        word_index       <= '0;
        captured_bytes   <= '0;
        capture_overflow <= 1'b0;
      end else if (byte_out && capture) begin
        if (captured_bytes == capture_limit) begin
          capture_overflow <= 1'b1;
        end else begin
          captured_bytes <= captured_bytes + 11'd1;
          byte_lane      <= byte_lane + 2'd1;
          if (byte_lane == 2'd3) begin
            word_enable <= 4'h0;
            word_index  <= word_index + 10'd1;
          end else begin
            word_enable[byte_lane] <= 1'b1;
          end
        end
      end else if (packet_end) begin
        word_enable <= 4'h0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (byte_out && capture) begin
      // Lanes are decoded to constant slices. Yosys turns a variable
      // part-select target into a shift by a negative offset, which Verilator
      // reads back as zero.
      for (int k = 0; k < 4; k++) begin
        if (byte_lane == 2'(k)) begin
          word_data[8*k +: 8] <= byte_out_data;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (captured_bytes == 11'(k)) begin
          setup_bytes[8*k +: 8] <= byte_out_data;
        end
      end
    end
  end

  // two-entry write queue in front of the store port
  logic [31:0] push_data;
  logic [3:0]  push_enable;
  logic [10:0] push_address;

  always_comb begin
    push_data    = word_data;
    push_enable  = word_enable;
    if (byte_out && byte_lane == 2'd3) begin
      push_data[31:24] = byte_out_data;
      push_enable      = 4'hF;
    end
    push_address = capture_base + {1'b0, word_index};
  end

  // The store grants a request in the cycle after it takes it, so each
  // grant counts as the access asked for then. The first IN word is
  // asked for by a one-cycle pulse, and its grant would otherwise pop an
  // empty write queue.
  logic write_asked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_asked <= 1'b0;
    end else begin
      write_asked <= device_write;
    end
  end

  assign queue_pop   = device_grant & write_asked;
  assign write_full  = queue_count == 2'd2;
  assign writes_idle = (queue_count == 2'd0) & ~word_push;

  assert property (@(posedge clk) !queue_pop || queue_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, word_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_address[0] <= queue_address[1];
      queue_data[0]    <= queue_data[1];
      queue_enable[0]  <= queue_enable[1];
    end
    if (word_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_address[0] <= push_address;
        queue_data[0]    <= push_data;
        queue_enable[0]  <= push_enable;
      end else begin
        queue_address[1] <= push_address;
        queue_data[1]    <= push_data;
        queue_enable[1]  <= push_enable;
      end
    end
  end

  // ------------------------------------------------------------------
  // Transaction sequencer
  // ------------------------------------------------------------------

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_DATA_WAIT,
    STATE_DATA,
    STATE_COMMIT,
    STATE_HANDSHAKE,
    STATE_SEND,
    STATE_SENT,
    STATE_ACK_WAIT
  } state_e;

  state_e      state;
  logic [3:0]  token_pid;
  logic [5:0]  token_context;
  logic [1:0]  context_type;
  logic        context_halted;
  logic        context_toggle;
  logic        context_space;
  logic        context_status;
  logic        context_more;
  logic [8:0]  timer;
  logic [3:0]  reply_pid;
  logic        send_data;
  logic [10:0] send_length;
  logic [3:0]  send_buffer;
  logic        commit_setup;
  logic        commit_repeat;
  logic [10:0] commit_length;
  logic        start_reply;
  logic        start_send;
  logic        reply_busy;
  logic        send_busy;
  logic        token_event;

  // A token is decoded as its last byte is read, a cycle ahead of
  // packet_end, so that its lookup starts at once.
  logic [6:0] token_address;
  logic [3:0] token_endpoint;

  // NAK or STALL to an IN token is offered to the link straight from
  // the lookup result, in the cycle of lookup_done.
  logic       early_reply;
  logic [3:0] early_pid;

  assign early_reply = (state == STATE_LOOKUP) & lookup_done & lookup_hit & ~token_event & (token_pid == PID_IN)
                     & (lookup_halted | ((lookup_type != TYPE_ISOCHRONOUS) & ~lookup_ready));
  assign early_pid   = lookup_halted ? PID_STALL : PID_NAK;

  assign token_address  = packet_token[6:0];
  assign token_endpoint = {rx_data[2:0], packet_token[7]};
  assign token_event    = rx_take & rx_last & ~rx_first & ~rx_error & pid_good & (packet_count == 11'd2)
                        & (crc5_residual({rx_data, packet_token[7:0]}) == 5'h06)
                        & ((packet_pid[3:0] == PID_OUT) | (packet_pid[3:0] == PID_IN)
                           | (packet_pid[3:0] == PID_SETUP) | (packet_pid[3:0] == PID_PING));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      lookup_valid     <= 1'b0;
      lookup_address   <= '0;
      lookup_endpoint  <= '0;
      lookup_direction <= 1'b0;
      lookup_setup     <= 1'b0;
      lookup_ping      <= 1'b0;
      capture        <= 1'b0;
      event_valid    <= 1'b0;
      start_reply    <= 1'b0;
      start_send     <= 1'b0;
      timer          <= '0;
      token_pid      <= 4'h0;
      token_context        <= '0;
      context_type   <= 2'd0;
      context_halted <= 1'b0;
      context_toggle <= 1'b0;
      context_space  <= 1'b0;
      context_status <= 1'b0;
      context_more   <= 1'b0;
      reply_pid      <= 4'h0;
      send_data      <= 1'b0;
      send_length    <= '0;
      send_buffer    <= '0;
      commit_setup   <= 1'b0;
      commit_repeat  <= 1'b0;
      commit_length  <= '0;
      event_kind     <= EVENT_OUT;
      event_context  <= '0;
      event_length   <= '0;
      capture_base   <= '0;
      capture_limit  <= '0;
    end else begin
      lookup_valid <= 1'b0;
      event_valid  <= 1'b0;
      start_reply  <= 1'b0;
      start_send   <= 1'b0;
      if (timer != '0) begin
        timer <= timer - 9'd1;
      end

      // a new token always starts over
      if (token_event && state != STATE_COMMIT) begin
        state            <= STATE_LOOKUP;
        lookup_valid     <= 1'b1;
        token_pid        <= packet_pid[3:0];
        lookup_address   <= token_address;
        lookup_endpoint  <= token_endpoint;
        lookup_direction <= packet_pid[3:0] == PID_IN;
        lookup_setup     <= packet_pid[3:0] == PID_SETUP;
        lookup_ping      <= packet_pid[3:0] == PID_PING;
        capture          <= 1'b0;
      end else begin
        case (state)
          STATE_LOOKUP: begin
            if (lookup_done) begin
              token_context        <= lookup_context;
              context_type   <= lookup_type;
              context_halted <= lookup_halted;
              context_toggle <= lookup_toggle;
              context_space  <= lookup_space;
              context_status <= lookup_status;
              context_more   <= lookup_more;
              timer          <= TIMEOUT_CYCLES;
              if (!lookup_hit) begin
                state <= STATE_IDLE;
              end else if (token_pid == PID_IN) begin
                event_context <= lookup_context;
                // the handshake itself starts from early_reply
                if (lookup_halted) begin
                  state       <= STATE_HANDSHAKE;
                  reply_pid   <= PID_STALL;
                end else if (lookup_type == TYPE_ISOCHRONOUS) begin
                  state       <= STATE_SEND;
                  start_send  <= 1'b1;
                  send_data   <= lookup_ready;
                  send_length <= lookup_ready ? lookup_length : 11'd0;
                  send_buffer <= lookup_buffer;
                  reply_pid   <= (lookup_sequence == 2'd2) ? PID_DATA2
                               : (lookup_sequence == 2'd1) ? PID_DATA1 : PID_DATA0;
                end else if (lookup_ready) begin
                  state       <= STATE_SEND;
                  start_send  <= 1'b1;
                  send_data   <= 1'b1;
                  send_length <= lookup_length;
                  send_buffer <= lookup_buffer;
                  reply_pid   <= lookup_toggle ? PID_DATA1 : PID_DATA0;
                end else begin
                  state       <= STATE_HANDSHAKE;
                  reply_pid   <= PID_NAK;
                  event_valid <= 1'b1;
                  event_kind  <= EVENT_IN_NAK;
                end
              end else if (token_pid == PID_PING) begin
                state         <= STATE_HANDSHAKE;
                start_reply   <= 1'b1;
                reply_pid     <= lookup_halted ? PID_STALL : (lookup_space ? PID_ACK : PID_NAK);
                event_context <= lookup_context;
                event_valid   <= lookup_status & ~lookup_space & ~lookup_halted;
                event_kind    <= EVENT_STATUS;
              end else begin
                state         <= STATE_DATA_WAIT;
                capture       <= (token_pid == PID_SETUP) | (lookup_space & ~lookup_halted & ~lookup_status);
                capture_limit <= (token_pid == PID_SETUP) ? 11'd8 : lookup_max_packet;
                capture_base  <= (token_pid == PID_SETUP) ? {4'hF, 4'h0, lookup_context[1:0], 1'b0}
                                                          : {lookup_space_buffer, 7'd0};
              end
            end
          end

          STATE_DATA_WAIT: begin
            if (packet_end) begin
              state   <= STATE_IDLE;
              capture <= 1'b0;
              if (packet_is_data) begin
                event_context <= token_context;
                commit_length <= packet_length;
                commit_setup  <= token_pid == PID_SETUP;
                commit_repeat <= 1'b0;
                if (token_pid == PID_SETUP) begin
                  if (packet_length == 11'd8 && packet_pid[3:0] == PID_DATA0) begin
                    state       <= STATE_COMMIT;
                    reply_pid   <= PID_ACK;
                    start_reply <= 1'b1;
                  end
                end else if (context_halted) begin
                  state       <= STATE_HANDSHAKE;
                  reply_pid   <= PID_STALL;
                  start_reply <= 1'b1;
                end else if (context_type == TYPE_ISOCHRONOUS && context_space) begin
                  state <= STATE_COMMIT;
                end else if (context_type == TYPE_ISOCHRONOUS) begin
                  state <= STATE_IDLE;
                end else if (context_status) begin
                  // status stage of a control read, stored nowhere
                  state       <= STATE_HANDSHAKE;
                  reply_pid   <= context_space ? PID_ACK : PID_NAK;
                  start_reply <= 1'b1;
                  event_valid <= ~context_space;
                  event_kind  <= EVENT_STATUS;
                end else if ((packet_pid[3:0] == PID_DATA1) != context_toggle) begin
                  // a retry is answered whatever the buffers
                  state         <= STATE_COMMIT;
                  reply_pid     <= PID_ACK;
                  start_reply   <= 1'b1;
                  commit_repeat <= 1'b1;
                end else if (!context_space) begin
                  state       <= STATE_HANDSHAKE;
                  reply_pid   <= PID_NAK;
                  start_reply <= 1'b1;
                end else begin
                  // NYET is kept to bulk and control (USB 2.0 section 8.5.1)
                  state       <= STATE_COMMIT;
                  reply_pid   <= (context_more | (context_type == TYPE_INTERRUPT)) ? PID_ACK : PID_NYET;
                  start_reply <= 1'b1;
                end
              end
            end else if (timer == '0 && receive_quiet) begin
              state   <= STATE_IDLE;
              capture <= 1'b0;
            end
          end

          // the event waits until the last word is in the store
          STATE_COMMIT: begin
            if (writes_idle && !reply_busy) begin
              state        <= STATE_IDLE;
              event_valid  <= 1'b1;
              event_length <= commit_length;
              event_kind   <= commit_setup ? EVENT_SETUP : (commit_repeat ? EVENT_OUT_REPEAT : EVENT_OUT);
            end
          end

          STATE_HANDSHAKE: begin
            if (!reply_busy && !start_reply) begin
              state <= STATE_IDLE;
            end
          end

          STATE_SEND: begin
            if (!send_busy && !start_send) begin
              state <= STATE_SENT;
              timer <= TIMEOUT_CYCLES;
            end
          end

          STATE_SENT: begin
            if (context_type == TYPE_ISOCHRONOUS) begin
              state       <= STATE_IDLE;
              event_valid <= 1'b1;
              event_kind  <= EVENT_ISO_SENT;
            end else if (tx_done) begin
              state <= STATE_ACK_WAIT;
              timer <= TIMEOUT_CYCLES;
            end
          end

          STATE_ACK_WAIT: begin
            if (packet_end) begin
              state <= STATE_IDLE;
              if (packet_is_ack) begin
                event_valid <= 1'b1;
                event_kind  <= EVENT_IN_ACK;
              end
            end else if (timer == '0 && receive_quiet) begin
              state <= STATE_IDLE;
            end
          end

          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  assign event_setup = setup_bytes;

  // High-bandwidth isochronous OUT group
  // The host ends an endpoint's transactions of a microframe with a PID
  // other than MDATA. Its isochronous OUT packets are held from the
  // merger until then, so that they can go downstream together. The
  // group stays open until the closing packet's event has been issued.
  logic group_closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open    <= 1'b0;
      group_closing <= 1'b0;
    end else if (sof_pulse || (group_closing && state == STATE_IDLE)) begin
      group_open    <= 1'b0;
      group_closing <= 1'b0;
    end else if (state == STATE_DATA_WAIT && packet_end && packet_is_data
                 && token_pid == PID_OUT && context_type == TYPE_ISOCHRONOUS) begin
      group_open    <= group_open | (packet_pid[3:0] == PID_MDATA);
      group_closing <= packet_pid[3:0] != PID_MDATA;
    end
  end

  // ------------------------------------------------------------------
  // Transmit: handshakes and data packets
  // ------------------------------------------------------------------
  // A data packet is read word by word from the store, the first word
  // flagged urgent, and followed by its CRC16.

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_HANDSHAKE,
    SEND_PID,
    SEND_BYTES,
    SEND_CRC_LOW,
    SEND_CRC_HIGH
  } send_e;

  send_e       send_state;
  logic [10:0] send_remaining;
  logic [15:0] send_crc;
  logic [2:0]  fetch_credit;
  logic [9:0]  fetch_index;
  logic [10:0] fetch_remaining;
  logic        fetch_first;
  logic [3:0][31:0] read_word;
  logic [2:0]  read_count;
  logic [1:0]  read_head;
  logic [1:0]  read_tail;
  logic [1:0]  read_lane;
  logic        byte_taken;
  logic [7:0]  send_byte;
  logic        tx_take;

  assign reply_busy = send_state == SEND_HANDSHAKE;
  assign send_busy  = (send_state == SEND_PID) | (send_state == SEND_BYTES)
                    | (send_state == SEND_CRC_LOW) | (send_state == SEND_CRC_HIGH);
  assign tx_take    = tx_valid & tx_ready;
  assign byte_taken = (send_state == SEND_BYTES) & tx_take;

  // Head word and lane by constant index, which every simulator reads alike
  logic [31:0] head_word;

  always_comb begin
    head_word = read_word[0];
    for (int i = 1; i < 4; i++) begin
      if (read_head == 2'(i)) begin
        head_word = read_word[i];
      end
    end
    send_byte = head_word[7:0];
    for (int k = 1; k < 4; k++) begin
      if (read_lane == 2'(k)) begin
        send_byte = head_word[8*k +: 8];
      end
    end
  end

  // The first byte of an answer is offered in the cycle of its start, so
  // that it enters the TX FIFO one cycle after the decision.
  always_comb begin
    tx_valid = 1'b0;
    tx_data  = 8'h00;
    tx_last  = 1'b0;
    case (send_state)
      SEND_IDLE: begin
        tx_valid = start_reply | start_send | early_reply;
        tx_data  = early_reply ? {~early_pid, early_pid} : {~reply_pid, reply_pid};
        tx_last  = start_reply | early_reply;
      end
      SEND_HANDSHAKE: begin
        tx_valid = 1'b1;
        tx_data  = {~reply_pid, reply_pid};
        tx_last  = 1'b1;
      end
      SEND_PID: begin
        tx_valid = 1'b1;
        tx_data  = {~reply_pid, reply_pid};
      end
      // a word is sent from the read data as it arrives
      SEND_BYTES: begin
        tx_valid = (read_count != 3'd0) | device_rvalid;
        tx_data  = (read_count != 3'd0) ? send_byte : device_rdata[7:0];
      end
      SEND_CRC_LOW: begin
        tx_valid = 1'b1;
        tx_data  = ~send_crc[7:0];
      end
      SEND_CRC_HIGH: begin
        tx_valid = 1'b1;
        tx_data  = ~send_crc[15:8];
        tx_last  = 1'b1;
      end
      default: begin
        tx_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state     <= SEND_IDLE;
      send_remaining <= '0;
      send_crc       <= 16'hFFFF;
      read_lane      <= 2'd0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          send_crc  <= 16'hFFFF;
          read_lane <= 2'd0;
          if ((start_reply || early_reply) && !tx_take) begin
            send_state <= SEND_HANDSHAKE;
          end else if (start_send) begin
            send_remaining <= send_data ? send_length : 11'd0;
            if (!tx_take) begin
              send_state <= SEND_PID;
            end else if (send_data && send_length != '0) begin
              send_state <= SEND_BYTES;
            end else begin
              send_state <= SEND_CRC_LOW;
            end
          end
        end
        SEND_HANDSHAKE: begin
          if (tx_take) begin
            send_state <= SEND_IDLE;
          end
        end
        SEND_PID: begin
          if (tx_take && send_remaining == '0) begin
            send_state <= SEND_CRC_LOW;
          end else if (tx_take) begin
            send_state <= SEND_BYTES;
          end
        end
        SEND_BYTES: begin
          if (tx_take) begin
            send_crc       <= crc16_byte(send_crc, tx_data);
            send_remaining <= send_remaining - 11'd1;
            read_lane      <= read_lane + 2'd1;
            if (send_remaining == 11'd1) begin
              send_state <= SEND_CRC_LOW;
            end
          end
        end
        SEND_CRC_LOW: begin
          if (tx_take) begin
            send_state <= SEND_CRC_HIGH;
          end
        end
        default: begin
          if (tx_take) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // word fetch with at most four words in flight or waiting
  logic fetch_request;
  logic word_done;
  logic read_grant;
  logic first_fetch;
  logic first_fetch_sent;

  // The first word of IN data is requested straight from the lookup
  // result, a cycle ahead of start_send. Being urgent, it is granted
  // in the cycle of start_send.
  assign first_fetch = (state == STATE_LOOKUP) & lookup_done & lookup_hit & ~token_event
                     & (token_pid == PID_IN) & ~lookup_halted & lookup_ready & (lookup_length != '0)
                     & ~fetch_request & (queue_count == 2'd0);

  assign word_done  = byte_taken & ((read_lane == 2'd3) | (send_remaining == 11'd1));
  assign read_grant = device_grant & ~write_asked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request   <= 1'b0;
      fetch_first     <= 1'b0;
      fetch_index     <= '0;
      fetch_remaining <= '0;
      fetch_credit    <= 3'd4;
      read_count      <= 3'd0;
      read_head       <= 2'd0;
      read_tail       <= 2'd0;
      first_fetch_sent <= 1'b0;
    end else begin
      first_fetch_sent <= first_fetch;
      if (start_send && first_fetch_sent && device_grant) begin
        fetch_first     <= 1'b0;
        fetch_index     <= 10'd1;
        fetch_remaining <= (send_length > 11'd4) ? send_length - 11'd4 : 11'd0;
        fetch_credit    <= 3'd3;
        read_count      <= 3'd0;
        read_head       <= 2'd0;
        read_tail       <= 2'd0;
        fetch_request   <= (send_length > 11'd4) && queue_count == 2'd0;
      end else if (start_send) begin
        fetch_first     <= 1'b1;
        fetch_index     <= '0;
        fetch_remaining <= send_data ? send_length : 11'd0;
        fetch_credit    <= 3'd4;
        read_count      <= 3'd0;
        read_head       <= 2'd0;
        read_tail       <= 2'd0;
        fetch_request   <= send_data && send_length != '0 && queue_count == 2'd0;
      end else begin
        if (read_grant) begin
          fetch_request   <= (fetch_remaining > 11'd4) && (fetch_credit > 3'd1 || word_done) && queue_count == 2'd0;
          fetch_first     <= 1'b0;
          fetch_index     <= fetch_index + 10'd1;
          fetch_remaining <= (fetch_remaining > 11'd4) ? fetch_remaining - 11'd4 : 11'd0;
        end else if (!fetch_request && fetch_remaining != '0 && fetch_credit != 3'd0 && queue_count == 2'd0) begin
          fetch_request <= 1'b1;
        end
        fetch_credit <= fetch_credit - {2'b00, read_grant} + {2'b00, word_done};
        read_count   <= read_count + {2'b00, device_rvalid} - {2'b00, word_done};
        if (device_rvalid) begin
          read_tail <= read_tail + 2'd1;
        end
        if (word_done) begin
          read_head <= read_head + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (device_rvalid) begin
      read_word[read_tail] <= device_rdata;
    end
  end

  // write queue has the port unless an IN response is being read
  assign device_request     = fetch_request | first_fetch | (queue_count != 2'd0);
  assign device_write       = ~fetch_request & ~first_fetch;
  assign device_address     = first_fetch   ? {lookup_buffer, 7'd0}
                            : fetch_request ? ({send_buffer, 7'd0} + {1'b0, fetch_index}) : queue_address[0];
  assign device_wdata       = queue_data[0];
  assign device_byte_enable = (fetch_request | first_fetch) ? 4'hF : queue_enable[0];
  // The first two words are urgent, so that the second follows the
  // first by one grant and the link can start on the PID and one byte.
  assign device_urgent      = first_fetch | (fetch_request & (fetch_first | (fetch_index == 10'd1)));

  // ------------------------------------------------------------------
  // Microframe timer
  // ------------------------------------------------------------------
  // The timer runs on its own at the measured SOF interval and starts
  // the next microframe when its SOF is due, so a lost or damaged SOF
  // moves nothing. A SOF that comes up to SOF_LATE cycles after such a
  // start belongs to the microframe already started and only realigns
  // the phase.
  //
  // Stream intervals and deadlines follow host_uframe, which equals the
  // frame number until the timer's first lock after a reset and from
  // then on counts microframe starts, set by no SOF. A correction of
  // the number at the first frame change after the lock then moves no
  // interval or deadline.

  localparam logic [13:0] SOF_LATE = 14'd64;

  logic [10:0] frame;
  logic [2:0]  microframe;
  logic [13:0] phase;
  logic [13:0] period;
  logic [1:0]  lock_count;
  logic        sof_good;
  logic        timer_started;
  logic        counting;
  logic        sof_late;
  logic [13:0] interval;
  logic        interval_good;
  logic [13:0] next_uframe;
  logic [13:0] sof_uframe;

  assign sof_good      = packet_end & packet_token_good & (packet_pid[3:0] == PID_SOF);
  assign sof_late      = timer_started & (phase < SOF_LATE);
  assign interval      = sof_late ? phase + period : phase;
  assign interval_good = (interval >= LOCK_LOW) & (interval <= LOCK_HIGH);
  assign next_uframe   = {frame, microframe} + 14'd1;
  assign sof_uframe    = sof_late ? {frame, microframe} : next_uframe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame         <= '0;
      microframe    <= '0;
      host_uframe   <= '0;
      phase         <= '0;
      period        <= UFRAME_CYCLES;
      lock_count    <= 2'd0;
      timer_started <= 1'b0;
      counting      <= 1'b0;
      sof_pulse     <= 1'b0;
    end else begin
      sof_pulse <= sof_good;
      if (lock_count == 2'd2) begin
        counting <= 1'b1;
      end
      if (sof_good) begin
        phase         <= '0;
        timer_started <= 1'b0;
        if (packet_token[10:0] == sof_uframe[13:3]) begin
          {frame, microframe} <= sof_uframe;
        end else begin
          frame      <= packet_token[10:0];
          microframe <= 3'd0;
        end
        if (counting) begin
          if (!sof_late) begin
            host_uframe <= host_uframe + 14'd1;
          end
        end else if (packet_token[10:0] == sof_uframe[13:3]) begin
          host_uframe <= sof_uframe;
        end else begin
          host_uframe <= {packet_token[10:0], 3'd0};
        end
        if (interval_good) begin
          period     <= interval;
          lock_count <= (lock_count == 2'd2) ? 2'd2 : lock_count + 2'd1;
        end else begin
          lock_count <= 2'd0;
        end
      end else if (phase >= period - 14'd1) begin
        // A second start in a row without a SOF between drops the lock
        phase               <= '0;
        {frame, microframe} <= next_uframe;
        host_uframe         <= host_uframe + 14'd1;
        timer_started       <= 1'b1;
        if (timer_started) begin
          lock_count <= 2'd0;
        end
      end else begin
        phase <= phase + 14'd1;
      end
    end
  end

  assign host_frame_number = {frame, microframe};
  assign host_phase        = phase;
  assign host_locked       = lock_count == 2'd2;

endmodule
