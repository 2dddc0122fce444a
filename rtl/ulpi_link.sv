// ------------------------------------------------------------------
// ulpi_link.sv    ULPI link with byte FIFOs to the core
// ------------------------------------------------------------------

module ulpi_link (
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        chip_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // ULPI pins
  input  logic        ulpi_dir,
  input  logic        ulpi_nxt,
  input  logic [7:0]  ulpi_data_in,
  output logic [7:0]  ulpi_data_out,
  output logic        ulpi_data_oe,
  output logic        ulpi_stp,

  // receive stream
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [7:0]  rx_data,
  output logic        rx_last,
  output logic        rx_error,
  output logic        rx_active,

  // transmit stream
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [7:0]  tx_data,
  input  logic        tx_last,
  input  logic        tx_abort,
  output logic        tx_done,

  // SOF injection
  input  logic        sof_request,
  input  logic [10:0] sof_frame,
  output logic        sof_sent,

  // downstream bus reset
  input  logic        port_reset,

  // PHY register access
  input  logic        phy_reg_request,
  input  logic        phy_reg_write,
  input  logic [5:0]  phy_reg_address,
  input  logic [7:0]  phy_reg_wdata,
  output logic [7:0]  phy_reg_rdata,
  output logic        phy_reg_done,
  output logic [1:0]  line_state
);

  localparam int RX_BITS  = 3;
  localparam int TX_BITS  = 4;
  localparam int RX_DEPTH = 1 << RX_BITS;
  localparam int TX_DEPTH = 1 << TX_BITS;

  // A packet starts on the bus once its PID and first data byte are in
  // the FIFO. The core writes the rest of the first two words a byte a
  // core cycle, faster than the bus takes them, so the PHY never waits.
  localparam logic [TX_BITS:0] TX_START_LEVEL = (TX_BITS + 1)'(2);

  localparam logic [7:0] TXCMD_TRANSMIT = 8'h40;
  localparam logic [7:0] TXCMD_WRITE    = 8'h80;
  localparam logic [7:0] TXCMD_READ     = 8'hC0;
  localparam logic [3:0] PID_SOF        = 4'h5;

  // A packet that follows one of our own waits 15 clocks from its stp, the
  // shortest transmit-transmit time of a high-speed host link in ULPI. The
  // stp age is 1 in the clock after stp, so 14 lets the TX CMD out in the
  // 15th. Our device ports never send two packets in a row, so the rule
  // costs them nothing.
  localparam logic [4:0] TRANSMIT_GAP   = 5'd14;

  // Cycles after the end of a received packet in which its answer may
  // still start
  localparam logic [3:0] ANSWER_WINDOW  = 4'd14;

  // Function Control: SE0 for a bus reset (high speed, HS termination,
  // bit stuffing and NRZI off), then normal high-speed operation
  localparam logic [5:0] FUNCTION_CONTROL = 6'h04;
  localparam logic [7:0] CONTROL_SE0      = 8'h50;
  localparam logic [7:0] CONTROL_NORMAL   = 8'h40;

  function automatic logic [RX_BITS:0] rx_gray(input logic [RX_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [TX_BITS:0] tx_gray(input logic [TX_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [TX_BITS:0] tx_binary(input logic [TX_BITS:0] value);
    logic [TX_BITS:0] result;
    result[TX_BITS] = value[TX_BITS];
    for (int i = TX_BITS - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [4:0] crc5(input logic [10:0] data);
    logic [4:0] crc;
    crc = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 5'h14;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // ==================================================================
  // usb_clk domain
  // ==================================================================

  // ------------------------------------------------------------------
  // Pad registers
  // ------------------------------------------------------------------
  // The input round trip leaves no time for logic behind an input pad,
  // so every ULPI input is registered there and decoded one cycle late.
  // Raw dir only gates the output enable, and raw nxt only selects the
  // next drive request.

  logic       dir_q;
  logic       dir_qq;
  logic       nxt_q;
  logic [7:0] data_q;
  logic       reset_hold;
  logic       drive_request;
  logic       turnaround;
  logic       bus_idle;

  // The pad registers reset low, because a flop that resets high has an
  // inverter at its D pin. reset_hold is high in reset and in the cycle
  // after it, and stands in for dir there, so that the bus stays busy.
  // In capture the inputs change at the clock edge at the pin, and
  // these registers are clocked the tree's latency later. Each input
  // reaches its register through a test-mode branch that takes the
  // hold delay, because the round trip has no time for it.
  logic       dir_in;
  logic       nxt_in;
  logic [7:0] data_in;

  capture_mux u_dir_capture (
    .data      (ulpi_dir),
    .test_mode (test_mode),
    .captured  (dir_in)
  );

  capture_mux u_nxt_capture (
    .data      (ulpi_nxt),
    .test_mode (test_mode),
    .captured  (nxt_in)
  );

  for (genvar k = 0; k < 8; k++) begin : g_data_capture
    capture_mux u_capture (
      .data      (ulpi_data_in[k]),
      .test_mode (test_mode),
      .captured  (data_in[k])
    );
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      dir_q      <= 1'b0;
      dir_qq     <= 1'b1;
      nxt_q      <= 1'b0;
      reset_hold <= 1'b1;
    end else begin
      dir_q      <= dir_in;
      dir_qq     <= dir_q | reset_hold;
      nxt_q      <= nxt_in;
      reset_hold <= 1'b0;
    end
  end

  always_ff @(posedge usb_clk) begin
    data_q <= data_in;
  end

  // The output enable falls straight from the dir pad, and rises only
  // from a request that was registered after dir was seen low.
  logic abort_drive;

  assign ulpi_data_oe = (drive_request | abort_drive) & ~ulpi_dir;

  assign turnaround = dir_q & ~dir_qq;
  assign bus_idle   = ~dir_q & ~dir_qq;

  // ------------------------------------------------------------------
  // Receive decode
  // ------------------------------------------------------------------

  logic       rx_active_usb;
  logic       receiving;
  logic       held_valid;
  logic [7:0] held_byte;
  logic       held_error;
  logic [1:0] line_state_usb;
  logic       rx_byte;
  logic       rx_command;
  logic       rx_start;
  logic       rx_end;
  logic       rx_command_active;
  logic       rx_command_error;
  logic       register_read_data;
  logic       rx_push;
  logic [9:0] rx_push_entry;

  assign rx_byte            = dir_q & dir_qq & nxt_q;
  assign rx_command         = dir_q & dir_qq & ~nxt_q & ~register_read_data;
  assign rx_command_active  = data_q[4];
  assign rx_command_error   = data_q[5] & data_q[4];
  assign rx_start           = (turnaround & nxt_q) | (rx_command & rx_command_active & ~rx_active_usb);
  assign rx_end             = rx_active_usb & (~dir_q | (rx_command & ~rx_command_active));

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rx_active_usb  <= 1'b0;
      receiving      <= 1'b0;
      held_valid     <= 1'b0;
      held_error     <= 1'b0;
      line_state_usb <= 2'b00;
    end else begin
      if (rx_command) begin
        line_state_usb <= data_q[1:0];
      end

      if (rx_start) begin
        rx_active_usb <= 1'b1;
        receiving     <= 1'b1;
        held_valid    <= 1'b0;
        held_error    <= 1'b0;
      end else if (rx_end) begin
        rx_active_usb <= 1'b0;
        receiving     <= 1'b0;
        held_valid    <= 1'b0;
        held_error    <= 1'b0;
      end else begin
        if (rx_command && rx_command_error) begin
          held_error <= 1'b1;
        end
        if (rx_byte && receiving) begin
          held_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge usb_clk) begin
    if (rx_byte) begin
      held_byte <= data_q;
    end
  end

  // A byte is pushed when the next one arrives, so that the packet's
  // final byte can be marked when RxActive falls.
  always_comb begin
    rx_push       = 1'b0;
    rx_push_entry = {held_error, 1'b0, held_byte};
    if (rx_end && held_valid) begin
      rx_push       = 1'b1;
      rx_push_entry = {held_error | (rx_command & rx_command_error), 1'b1, held_byte};
    end else if (rx_byte && receiving && held_valid) begin
      rx_push = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Receive FIFO, write side
  // ------------------------------------------------------------------

  logic [RX_DEPTH-1:0][9:0] rx_memory;
  logic [RX_BITS:0]         rx_write_binary;
  logic [RX_BITS:0]         rx_write_gray;
  logic [RX_BITS:0]         rx_read_gray;
  logic [RX_BITS:0]         rx_read_gray_usb;
  logic                     rx_full;

  assign rx_full = rx_write_gray == {~rx_read_gray_usb[RX_BITS:RX_BITS-1], rx_read_gray_usb[RX_BITS-2:0]};

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rx_write_binary <= '0;
      rx_write_gray   <= '0;
    end else if (rx_push && !rx_full) begin
      rx_write_binary <= rx_write_binary + 1'b1;
      rx_write_gray   <= rx_gray(rx_write_binary + 1'b1);
    end
  end

  always_ff @(posedge usb_clk) begin
    if (rx_push && !rx_full) begin
      rx_memory[rx_write_binary[RX_BITS-1:0]] <= rx_push_entry;
    end
  end

  for (genvar i = 0; i <= RX_BITS; i++) begin : g_rx_read_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (usb_clk),
      .rst_n (usb_rst_n),
      .d     (rx_read_gray[i]),
      .q     (rx_read_gray_usb[i])
    );
  end

  // ------------------------------------------------------------------
  // Crossings into usb_clk
  // ------------------------------------------------------------------

  logic [TX_BITS:0] tx_write_gray;
  logic [TX_BITS:0] tx_write_gray_usb;
  logic [2:0]       packet_gray;
  logic [2:0]       packet_gray_usb;
  logic             register_toggle;
  logic             register_toggle_usb;
  logic             port_reset_usb;

  for (genvar i = 0; i <= TX_BITS; i++) begin : g_tx_write_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (usb_clk),
      .rst_n (usb_rst_n),
      .d     (tx_write_gray[i]),
      .q     (tx_write_gray_usb[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_packet_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (usb_clk),
      .rst_n (usb_rst_n),
      .d     (packet_gray[i]),
      .q     (packet_gray_usb[i])
    );
  end

  sync_bit #(.STAGES(2)) u_register_sync (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (register_toggle),
    .q     (register_toggle_usb)
  );

  sync_bit #(.STAGES(2)) u_port_reset_sync (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (port_reset),
    .q     (port_reset_usb)
  );

  // ------------------------------------------------------------------
  // Bus sequencer state
  // ------------------------------------------------------------------
  // The state registers advance from the registered pins, so they trail
  // the bus by one cycle. The current state (the _now signals) applies
  // the last cycle's dir and nxt to them, and the output registers are
  // loaded from it in the cycle that ULPI requires.

  typedef enum logic [3:0] {
    BUS_IDLE,
    BUS_TX_COMMAND,
    BUS_TX_DATA,
    BUS_TX_STOP,
    BUS_TX_DRAIN,
    BUS_SOF_COMMAND,
    BUS_SOF_LOW,
    BUS_SOF_HIGH,
    BUS_SOF_STOP,
    BUS_REG_COMMAND,
    BUS_REG_WDATA,
    BUS_REG_STOP,
    BUS_REG_TURN,
    BUS_REG_READ
  } bus_e;

  bus_e                     bus_state;
  logic                     command_start;
  logic [TX_DEPTH-1:0][9:0] tx_memory;
  logic [TX_BITS:0]         tx_read_binary;
  logic [TX_BITS:0]         tx_read_gray;
  logic [2:0]               packet_taken;
  logic                     packet_closed;
  logic                     own_write;
  logic                     own_value;
  logic                     reset_applied;
  logic                     register_answer;
  logic [7:0]               register_data;
  logic                     done_toggle;
  logic [7:0]               data_taken_q;
  logic [7:0]               data_hold_q;
  logic                     stop_q;
  logic                     sof_pending;
  logic [10:0]              sof_number;
  logic [4:0]               stop_age;
  logic                     gap_done;
  logic                     sof_busy_usb;

  assign register_read_data = (bus_state == BUS_REG_READ);

  // ------------------------------------------------------------------
  // Last cycle's pins
  // ------------------------------------------------------------------
  // A command started at the last edge had its first byte on the bus for
  // the first time in this cycle, so the registered nxt is not its own.

  logic             byte_taken;
  // Only the flags of the byte taken are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]       taken_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  bus_e             state_now;
  logic             read_step;
  logic [TX_BITS:0] read_now;
  logic [2:0]       packet_taken_now;
  logic             closed_now;
  logic             own_write_now;
  logic             register_load;

  assign byte_taken  = ~dir_q & nxt_q & ~command_start;
  assign taken_entry = tx_memory[tx_read_binary[TX_BITS-1:0]];

  always_comb begin
    state_now     = bus_state;
    read_step     = 1'b0;
    own_write_now = own_write;
    register_load = 1'b0;

    case (bus_state)
      BUS_TX_COMMAND,
      BUS_TX_DATA: begin
        if (dir_q && bus_state == BUS_TX_COMMAND) begin
          state_now = BUS_IDLE;
        end else if (dir_q) begin
          state_now = BUS_TX_DRAIN;
        end else if (byte_taken) begin
          // stp follows exactly when the byte taken ended the packet
          read_step = 1'b1;
          if (stop_q) begin
            state_now = BUS_TX_STOP;
          end else begin
            state_now = BUS_TX_DATA;
          end
        end
      end

      BUS_SOF_COMMAND: begin
        if (dir_q) begin
          state_now = BUS_IDLE;
        end else if (byte_taken) begin
          state_now = BUS_SOF_LOW;
        end
      end

      BUS_SOF_LOW: begin
        if (nxt_q) begin
          state_now = BUS_SOF_HIGH;
        end
      end

      BUS_SOF_HIGH: begin
        if (nxt_q) begin
          state_now = BUS_SOF_STOP;
        end
      end

      BUS_REG_COMMAND: begin
        if (dir_q) begin
          state_now     = BUS_IDLE;
          own_write_now = 1'b0;
        end else if (byte_taken && (own_write || phy_reg_write)) begin
          state_now = BUS_REG_WDATA;
        end else if (byte_taken) begin
          state_now = BUS_REG_TURN;
        end
      end

      BUS_REG_WDATA: begin
        if (dir_q) begin
          state_now     = BUS_IDLE;
          own_write_now = 1'b0;
        end else if (byte_taken) begin
          state_now = BUS_REG_STOP;
        end
      end

      // the PHY answers a read after one turnaround cycle; nxt high
      // there means a receive took the bus, so the read is repeated
      BUS_REG_TURN: begin
        if (turnaround && nxt_q) begin
          state_now = BUS_IDLE;
        end else if (turnaround) begin
          state_now = BUS_REG_READ;
        end
      end

      BUS_REG_READ: begin
        state_now     = BUS_IDLE;
        register_load = 1'b1;
      end

      default: begin
      end
    endcase
  end

  assign read_now         = tx_read_binary + {{TX_BITS{1'b0}}, read_step};
  assign packet_taken_now = packet_taken + {2'b00, read_step & (taken_entry[8] | taken_entry[9])};
  assign closed_now       = packet_closed | (read_step & (taken_entry[8] | taken_entry[9]));

  // ------------------------------------------------------------------
  // Transmit FIFO, read side
  // ------------------------------------------------------------------

  logic [TX_BITS:0] tx_level;
  logic             tx_pop;
  // The TX CMD takes only the low PID nibble of the head, and the
  // later entries are looked at only for their flags and data.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]       tx_head;
  logic [9:0]       tx_second;
  logic [9:0]       tx_third;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             tx_has_one;
  logic             tx_has_two;
  logic             tx_has_three;
  logic             tx_end_entry;
  logic             packet_waiting;
  logic [TX_BITS:0] read_next;

  assign tx_level       = tx_binary(tx_write_gray_usb) - read_now;
  assign tx_has_one     = tx_level != '0;
  assign tx_has_two     = tx_level > (TX_BITS + 1)'(1);
  assign tx_has_three   = tx_level > (TX_BITS + 1)'(2);
  assign tx_head        = tx_memory[read_now[TX_BITS-1:0]];
  assign tx_second      = tx_memory[read_now[TX_BITS-1:0] + 1'b1];
  assign tx_third       = tx_memory[read_now[TX_BITS-1:0] + TX_BITS'(2)];
  assign tx_end_entry   = tx_head[8] | tx_head[9];
  // A handshake or token whose last byte is already visible goes without
  // waiting for the packet count, which trails the write pointer.
  assign packet_waiting = (packet_gray_usb != (packet_taken_now ^ (packet_taken_now >> 1)))
                          | (tx_level >= TX_START_LEVEL)
                          | tx_head[8] | (tx_has_two & tx_second[8]) | (tx_has_three & tx_third[8]);
  assign read_next      = read_now + {{TX_BITS{1'b0}}, tx_pop};

  // ------------------------------------------------------------------
  // Transmit gap and bus reset request
  // ------------------------------------------------------------------

  logic       register_pending;
  logic       reset_pending;
  logic [3:0] answer_wait;

  assign register_pending = register_toggle_usb != register_answer;
  assign reset_pending    = port_reset_usb != reset_applied;

  // A register write ends with stp too, but is no packet
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      stop_age <= '0;
    end else if (ulpi_stp && state_now != BUS_REG_STOP) begin
      stop_age <= 5'd1;
    end else if (!gap_done) begin
      stop_age <= stop_age + 5'd1;
    end
  end

  assign gap_done = (stop_age >= TRANSMIT_GAP);

  // ------------------------------------------------------------------
  // Bus sequencer decisions
  // ------------------------------------------------------------------

  bus_e       state_next;
  logic       start_next;
  logic       done_flip;
  logic       answer_flip;
  logic       own_write_next;
  logic       own_value_next;
  logic       reset_applied_next;
  logic       sof_pending_next;
  logic       sof_sent_next;
  logic [7:0] data_hold;
  (* keep *) logic drive_hold;

  always_comb begin
    state_next         = state_now;
    start_next         = 1'b0;
    tx_pop             = 1'b0;
    done_flip          = 1'b0;
    answer_flip        = register_load;
    own_write_next     = own_write_now;
    own_value_next     = own_value;
    reset_applied_next = reset_applied;
    sof_pending_next   = sof_pending | sof_request;
    sof_sent_next      = 1'b0;
    data_hold          = ulpi_data_out;
    drive_hold         = drive_request;

    case (state_now)
      BUS_IDLE: begin
        data_hold  = 8'h00;
        drive_hold = 1'b0;
        if (bus_idle) begin
          if (sof_pending || sof_request) begin
            if (gap_done) begin
              state_next = BUS_SOF_COMMAND;
              start_next = 1'b1;
              drive_hold = 1'b1;
              data_hold  = TXCMD_TRANSMIT | {4'h0, PID_SOF};
            end
          end else if (tx_has_one && tx_head[9]) begin
            // abort of a packet that never reached the bus
            tx_pop    = 1'b1;
            done_flip = 1'b1;
          end else if (reset_pending) begin
            state_next     = BUS_REG_COMMAND;
            start_next     = 1'b1;
            drive_hold     = 1'b1;
            data_hold      = TXCMD_WRITE | {2'b00, FUNCTION_CONTROL};
            own_write_next = 1'b1;
            own_value_next = port_reset_usb;
          end else if (tx_has_one && packet_waiting) begin
            if (gap_done) begin
              state_next = BUS_TX_COMMAND;
              start_next = 1'b1;
              drive_hold = 1'b1;
              data_hold  = TXCMD_TRANSMIT | {4'h0, tx_head[3:0]};
            end
          end else if (register_pending && answer_wait == '0) begin
            state_next = BUS_REG_COMMAND;
            start_next = 1'b1;
            drive_hold = 1'b1;
            data_hold  = (phy_reg_write ? TXCMD_WRITE : TXCMD_READ) | {2'b00, phy_reg_address};
          end
        end
      end

      BUS_TX_STOP: begin
        drive_hold = 1'b0;
        data_hold  = 8'h00;
        tx_pop     = ~closed_now & tx_has_one & tx_head[9];
        if (closed_now || tx_pop) begin
          state_next = BUS_IDLE;
          done_flip  = 1'b1;
        end else begin
          state_next = BUS_TX_DRAIN;
        end
      end

      // drop what is left of an aborted packet
      BUS_TX_DRAIN: begin
        drive_hold = 1'b0;
        tx_pop     = tx_has_one;
        if (tx_pop && tx_end_entry) begin
          state_next = BUS_IDLE;
          done_flip  = 1'b1;
        end
      end

      BUS_SOF_STOP: begin
        state_next       = BUS_IDLE;
        drive_hold       = 1'b0;
        sof_pending_next = sof_request;
        sof_sent_next    = 1'b1;
      end

      // a write of our own is repeated after a receive
      BUS_REG_STOP: begin
        state_next     = BUS_IDLE;
        drive_hold     = 1'b0;
        own_write_next = 1'b0;
        if (own_write_now) begin
          reset_applied_next = own_value;
        end else begin
          answer_flip = 1'b1;
        end
      end

      BUS_TX_COMMAND,
      BUS_TX_DATA,
      BUS_SOF_COMMAND,
      BUS_SOF_LOW,
      BUS_SOF_HIGH,
      BUS_REG_COMMAND,
      BUS_REG_WDATA,
      BUS_REG_TURN,
      BUS_REG_READ: begin
      end

      default: begin
        state_next = BUS_IDLE;
        drive_hold = 1'b0;
      end
    endcase
  end

  // A register command waits while the answer to a received packet may
  // be due, from the end of the packet until a packet's TX CMD is driven
  // or ULPI's 14 cycles have passed, because the PHY would hold the
  // answer behind it.
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      answer_wait <= '0;
    end else if (rx_end) begin
      answer_wait <= ANSWER_WINDOW;
    end else if (start_next && state_next == BUS_TX_COMMAND) begin
      answer_wait <= '0;
    end else if (answer_wait != '0) begin
      answer_wait <= answer_wait - 4'd1;
    end
  end

  // ------------------------------------------------------------------
  // Byte that follows when the PHY takes the one on the bus
  // ------------------------------------------------------------------

  logic [7:0] data_taken;
  logic       stop_taken;
  // Kept as cut points, so that synthesis leaves the raw nxt on the one
  // gate in front of the drive request register
  (* keep *) logic drive_taken;

  always_comb begin
    data_taken  = data_hold;
    drive_taken = drive_hold;
    stop_taken  = 1'b0;

    case (state_now)
      BUS_TX_COMMAND,
      BUS_TX_DATA: begin
        if (tx_end_entry) begin
          data_taken = 8'h00;
          stop_taken = 1'b1;
        end else if (!tx_has_two || tx_second[9]) begin
          // underrun or abort: end the packet with an error
          data_taken = 8'hFF;
          stop_taken = 1'b1;
        end else begin
          data_taken = tx_second[7:0];
        end
      end

      BUS_SOF_COMMAND: begin
        data_taken = sof_number[7:0];
      end

      BUS_SOF_LOW: begin
        data_taken = {crc5(sof_number), sof_number[10:8]};
      end

      BUS_SOF_HIGH,
      BUS_REG_WDATA: begin
        data_taken = 8'h00;
        stop_taken = 1'b1;
      end

      BUS_REG_COMMAND: begin
        if (own_write) begin
          data_taken = own_value ? CONTROL_SE0 : CONTROL_NORMAL;
        end else if (phy_reg_write) begin
          data_taken = phy_reg_wdata;
        end else begin
          data_taken  = 8'h00;
          drive_taken = 1'b0;
        end
      end

      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Bus outputs
  // ------------------------------------------------------------------
  // Both candidates for the next byte and stp are registered, and the
  // registered nxt picks one behind the registers, so that the pins
  // change in the cycle after nxt as ULPI requires. The drive request
  // stays a plain register, so that the output enable cannot glitch.

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      data_taken_q  <= 8'h00;
      data_hold_q   <= 8'h00;
      stop_q        <= 1'b0;
      drive_request <= 1'b0;
    end else begin
      data_taken_q  <= data_taken;
      data_hold_q   <= data_hold;
      stop_q        <= stop_taken;
      drive_request <= nxt_in ? drive_taken : drive_hold;
    end
  end

  // ------------------------------------------------------------------
  // Abort of a packet cut by a reset
  // ------------------------------------------------------------------
  // The flags below are cleared by the chip reset alone, because they
  // carry the bus state from before a port reset into it. Outside reset
  // they hold both candidates for the byte on the bus and the registered
  // nxt that picks one, as the pins do. A port reset can start anywhere
  // in a cycle, so the byte that the bus shows then, a TX CMD or a data
  // byte, stays on the bus until the PHY takes it with nxt, and FFh with
  // stp follows in the next cycle. A stop cycle ends its packet as it is,
  // a PHY that turns the bus drops the byte, and a reset that starts
  // before a TX CMD is driven sends nothing. The chip reset releases the
  // bus at once.
  logic       cut_sending;
  logic       cut_select;
  logic [7:0] cut_taken_byte;
  logic [7:0] cut_held_byte;
  logic       cut_stop;
  logic       cut_later;
  logic       cut_dir;
  logic       cut_nxt;
  logic       cut_open;
  logic       abort_hold;
  logic       abort_stop;

  assign cut_open    = cut_sending & ~(cut_select & cut_stop) & ~cut_dir;
  assign abort_hold  = reset_hold & cut_open & ~(cut_later & cut_nxt);
  assign abort_stop  = reset_hold & cut_open & cut_later & cut_nxt;
  assign abort_drive = abort_hold | abort_stop;

  always_ff @(posedge usb_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      cut_dir        <= 1'b0;
      cut_nxt        <= 1'b0;
      cut_sending    <= 1'b0;
      cut_select     <= 1'b0;
      cut_taken_byte <= 8'h00;
      cut_held_byte  <= 8'h00;
      cut_stop       <= 1'b0;
      cut_later      <= 1'b0;
    end else begin
      cut_dir <= dir_in;
      cut_nxt <= nxt_in;
      if (reset_hold) begin
        cut_sending <= abort_hold;
        cut_later   <= 1'b1;
      end else begin
        cut_sending    <= (state_next == BUS_TX_COMMAND) | (state_next == BUS_TX_DATA)
                          | (state_next == BUS_SOF_COMMAND) | (state_next == BUS_SOF_LOW)
                          | (state_next == BUS_SOF_HIGH);
        cut_select     <= nxt_in;
        cut_taken_byte <= data_taken;
        cut_held_byte  <= data_hold;
        cut_stop       <= stop_taken;
        cut_later      <= 1'b0;
      end
    end
  end

  assign ulpi_data_out = abort_stop  ? 8'hFF
                       : abort_hold ? (cut_select ? cut_taken_byte : cut_held_byte)
                       : (nxt_q ? data_taken_q : data_hold_q);
  assign ulpi_stp      = (nxt_q & ~dir_q & stop_q) | (reset_hold & ~abort_hold);

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      bus_state       <= BUS_IDLE;
      command_start   <= 1'b0;
      tx_read_binary  <= '0;
      tx_read_gray    <= '0;
      packet_taken    <= '0;
      packet_closed   <= 1'b0;
      own_write       <= 1'b0;
      own_value       <= 1'b0;
      reset_applied   <= 1'b0;
      register_answer <= 1'b0;
      register_data   <= 8'h00;
      done_toggle     <= 1'b0;
      sof_pending     <= 1'b0;
      sof_busy_usb    <= 1'b0;
      sof_number      <= '0;
      sof_sent        <= 1'b0;
    end else begin
      bus_state       <= state_next;
      command_start   <= start_next;
      tx_read_binary  <= read_next;
      tx_read_gray    <= tx_gray(read_next);
      packet_taken    <= packet_taken_now + {2'b00, tx_pop & tx_end_entry};
      packet_closed   <= (closed_now | (tx_pop & tx_end_entry)) & (state_now != BUS_IDLE);
      own_write       <= own_write_next;
      own_value       <= own_value_next;
      reset_applied   <= reset_applied_next;
      register_answer <= register_answer ^ answer_flip;
      done_toggle     <= done_toggle ^ done_flip;
      sof_pending     <= sof_pending_next;
      sof_busy_usb    <= sof_pending_next | (state_next == BUS_SOF_COMMAND) | (state_next == BUS_SOF_LOW)
                       | (state_next == BUS_SOF_HIGH) | (state_next == BUS_SOF_STOP);
      sof_sent        <= sof_sent_next;
      if (register_load) begin
        register_data <= data_q;
      end
      if (sof_request) begin
        sof_number <= sof_frame;
      end
    end
  end

  // ==================================================================
  // core_clk domain
  // ==================================================================

  // ------------------------------------------------------------------
  // Receive FIFO, read side
  // ------------------------------------------------------------------

  logic [RX_BITS:0] rx_read_binary;
  logic [RX_BITS:0] rx_write_gray_core;
  logic [9:0]       rx_entry;
  logic             rx_empty;

  for (genvar i = 0; i <= RX_BITS; i++) begin : g_rx_write_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (rx_write_gray[i]),
      .q     (rx_write_gray_core[i])
    );
  end

  assign rx_empty = rx_read_gray == rx_write_gray_core;
  assign rx_entry = rx_memory[rx_read_binary[RX_BITS-1:0]];
  assign rx_valid = ~rx_empty;
  assign rx_data  = rx_entry[7:0];
  assign rx_last  = rx_entry[8];
  assign rx_error = rx_entry[9];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_read_binary <= '0;
      rx_read_gray   <= '0;
    end else if (rx_valid && rx_ready) begin
      rx_read_binary <= rx_read_binary + 1'b1;
      rx_read_gray   <= rx_gray(rx_read_binary + 1'b1);
    end
  end

  // ------------------------------------------------------------------
  // Transmit FIFO, write side
  // ------------------------------------------------------------------

  logic [TX_BITS:0] tx_write_binary;
  logic [TX_BITS:0] tx_read_gray_core;
  logic             tx_full;
  logic             packet_start;
  logic             sof_busy_core;
  logic             tx_push;
  logic             packet_push;
  logic [2:0]       packet_count;
  logic [2:0]       packet_next;
  logic             core_running;

  for (genvar i = 0; i <= TX_BITS; i++) begin : g_tx_read_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (tx_read_gray[i]),
      .q     (tx_read_gray_core[i])
    );
  end

  sync_bit #(.STAGES(2)) u_sof_busy_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sof_busy_usb),
    .q     (sof_busy_core)
  );

  assign tx_full  = tx_write_gray == {~tx_read_gray_core[TX_BITS:TX_BITS-1], tx_read_gray_core[TX_BITS-2:0]};
  assign tx_ready = core_running & ~tx_full & ~(packet_start & sof_busy_core);
  assign tx_push  = tx_valid & tx_ready;

  assign packet_next = packet_count + 3'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_write_binary <= '0;
      tx_write_gray   <= '0;
      core_running    <= 1'b0;
      packet_start    <= 1'b1;
      packet_push     <= 1'b0;
      packet_count    <= '0;
      packet_gray     <= '0;
    end else begin
      core_running <= 1'b1;
      if (tx_push) begin
        tx_write_binary <= tx_write_binary + 1'b1;
        tx_write_gray   <= tx_gray(tx_write_binary + 1'b1);
        packet_start    <= tx_last | tx_abort;
      end

      // The packet count moves one cycle after the write pointer, so
      // the usb side never sees a packet before its bytes.
      packet_push <= tx_push & (tx_last | tx_abort);
      if (packet_push) begin
        packet_count <= packet_count + 3'd1;
        packet_gray  <= packet_next ^ (packet_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (tx_push) begin
      tx_memory[tx_write_binary[TX_BITS-1:0]] <= {tx_abort, tx_last, tx_data};
    end
  end

  // ------------------------------------------------------------------
  // Transmit done
  // ------------------------------------------------------------------

  logic done_toggle_core;
  logic done_seen;

  sync_bit #(.STAGES(2)) u_done_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (done_toggle),
    .q     (done_toggle_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_seen <= 1'b0;
      tx_done   <= 1'b0;
    end else begin
      done_seen <= done_toggle_core;
      tx_done   <= done_toggle_core ^ done_seen;
    end
  end

  // ------------------------------------------------------------------
  // PHY register access
  // ------------------------------------------------------------------
  // Address, data and write stay stable from the toggle until the
  // answer returns, so the usb side reads them without a synchronizer.

  typedef enum logic [1:0] {
    REGISTER_IDLE,
    REGISTER_WAIT,
    REGISTER_RELEASE
  } register_e;

  register_e register_state;
  logic      answer_core;
  logic      answer_seen;

  sync_bit #(.STAGES(2)) u_answer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (register_answer),
    .q     (answer_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_state  <= REGISTER_IDLE;
      register_toggle <= 1'b0;
      answer_seen     <= 1'b0;
      phy_reg_done    <= 1'b0;
      phy_reg_rdata   <= 8'h00;
    end else begin
      phy_reg_done <= 1'b0;
      case (register_state)
        REGISTER_IDLE: begin
          if (phy_reg_request) begin
            register_toggle <= ~register_toggle;
            register_state  <= REGISTER_WAIT;
          end
        end
        REGISTER_WAIT: begin
          if (answer_core != answer_seen) begin
            answer_seen    <= answer_core;
            phy_reg_done   <= 1'b1;
            phy_reg_rdata  <= register_data;
            register_state <= REGISTER_RELEASE;
          end
        end
        default: begin
          if (!phy_reg_request) begin
            register_state <= REGISTER_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Receive status
  // ------------------------------------------------------------------

  sync_bit #(.STAGES(2)) u_rx_active_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_active_usb),
    .q     (rx_active)
  );

  for (genvar i = 0; i < 2; i++) begin : g_line_state_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (line_state_usb[i]),
      .q     (line_state[i])
    );
  end

endmodule
