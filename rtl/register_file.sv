// ------------------------------------------------------------------
// register_file.sv    SPI register map in the core domain
// ------------------------------------------------------------------

module register_file
  import naxos_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // SPI request, held in the SCLK domain
  input  logic              spi_request_toggle,
  input  logic              spi_request_write,
  input  logic [6:0]        spi_request_address,
  input  logic [31:0]       spi_request_wdata,
  input  logic              spi_read_end_toggle,
  output logic              spi_response_toggle,
  output logic [31:0]       spi_response_rdata,

  // CONTROL
  output logic [1:0]        host_soft_reset,
  output logic              down_run,
  output logic              mbist_mode,
  output logic              mbist_start,
  output logic              port_power_request,
  output logic              down_port_reset,

  // STATUS
  input  logic [1:0]        host_in_reset,
  input  logic              down_in_reset,
  input  logic [1:0]        vbus,
  input  logic              overcurrent,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic              mbist_pass,
  input  logic [SRAM_COUNT-1:0] mbist_fail,
  input  logic [1:0]        host_locked,

  // Interrupt events
  input  logic [1:0]        host_reset_done,
  input  logic              mbist_finished,
  input  logic [1:0]        context_miss,
  input  logic [1:0]        periodic_refused,
  input  logic [1:0]        transaction_error,
  input  logic [1:0]        completion_valid,
  input  logic [1:0][2:0]   completion_status,
  output logic              irq_request,

  // Context access
  output logic [1:0]        context_request,
  output logic              context_write,
  output logic [5:0]        context_index,
  output logic              context_word,
  output logic [31:0]       context_wdata,
  input  logic [1:0]        context_done,
  input  logic [1:0][31:0]  context_rdata,

  // Payload access, one store port per host
  output logic [1:0]        payload_request,
  output logic              payload_write,
  output logic [10:0]       payload_address,
  output logic [31:0]       payload_wdata,
  output logic [3:0]        payload_byte_enable,
  input  logic [1:0]        payload_grant,
  input  logic [1:0]        payload_rvalid,
  input  logic [1:0][31:0]  payload_rdata,

  // PHY register access, ports A, B and downstream
  output logic [2:0]        phy_request,
  output logic              phy_write,
  output logic [5:0]        phy_address,
  output logic [7:0]        phy_wdata,
  input  logic [2:0]        phy_done,
  input  logic [2:0][7:0]   phy_rdata,

  // Measurements and time
  input  logic [4:0]        loop_max,
  output logic              loop_clear,
  input  logic [1:0][3:0]   wait_max,
  output logic              wait_clear,
  input  logic [1:0][13:0]  host_frame_number,
  input  logic [13:0]       down_uframe
);

  // ----------------------------------------------------------------
  // Register addresses
  // ----------------------------------------------------------------

  localparam logic [6:0] ADDRESS_ID               = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL          = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS           = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_STATUS       = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE       = 7'h04;
  localparam logic [6:0] ADDRESS_MBIST_RESULT     = 7'h05;
  localparam logic [6:0] ADDRESS_REVISION         = 7'h06;
  localparam logic [6:0] ADDRESS_CONTEXT_SELECT   = 7'h08;
  localparam logic [6:0] ADDRESS_CONTEXT_DATA     = 7'h09;
  localparam logic [6:0] ADDRESS_PAYLOAD_ADDRESS  = 7'h0A;
  localparam logic [6:0] ADDRESS_PAYLOAD_DATA     = 7'h0B;
  localparam logic [6:0] ADDRESS_PHY_ACCESS       = 7'h0C;
  localparam logic [6:0] ADDRESS_PHY_READ         = 7'h0D;
  localparam logic [6:0] ADDRESS_MERGER_LOOP_MAX  = 7'h10;
  localparam logic [6:0] ADDRESS_PAYLOAD_WAIT_MAX = 7'h11;
  localparam logic [6:0] ADDRESS_FRAME_NUMBERS    = 7'h12;
  localparam logic [6:0] ADDRESS_DOWN_FRAME       = 7'h13;
  localparam logic [6:0] ADDRESS_COUNT_A          = 7'h14;
  localparam logic [6:0] ADDRESS_COUNT_B          = 7'h15;

  localparam logic [31:0] DEVICE_ID = 32'h4E58_4D42;

  // Base layer revision 3, metal revision 0
  localparam logic [7:0] REVISION_CODE = 8'h30;

  localparam int IRQ_BITS = 9;

  // ----------------------------------------------------------------
  // Request crossing from SCLK
  // ----------------------------------------------------------------
  // The SCLK side holds command and data from the toggle edge until
  // well after the core has answered, so they are sampled here only
  // after the synchronized toggle has moved.

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_CONTEXT,
    STATE_PAYLOAD_GRANT,
    STATE_PAYLOAD_READ,
    STATE_FINISH
  } state_e;

  state_e      state;
  logic        request_seen;
  logic        handled_toggle;
  logic        command_write;
  logic [6:0]  command_address;
  logic [31:0] command_wdata;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request_toggle),
    .q     (request_seen)
  );

  logic read_end_seen;
  logic read_end_handled;

  sync_bit u_read_end_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_read_end_toggle),
    .q     (read_end_seen)
  );

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [7:0]          context_select;
  logic [11:0]         payload_pointer;
  logic                phy_busy;
  logic [1:0]          phy_port;
  logic [7:0]          phy_read_data;
  logic [15:0]         completed_count [2];
  logic [15:0]         expired_count [2];
  logic                overcurrent_last;
  logic                context_refused;

  // Access decode
  logic write_strobe;
  logic read_strobe;
  logic access_host;
  logic payload_host;
  logic phy_target_in_reset;

  // mbist mode is taken only while both hosts and the downstream side
  // are in reset and the same write keeps them there
  logic mbist_allowed;

  assign mbist_allowed = (&host_in_reset) && down_in_reset
                      && (command_wdata[1:0] == 2'b11) && !command_wdata[2];

  assign write_strobe = (state == STATE_EXECUTE) && command_write;
  assign read_strobe  = (state == STATE_EXECUTE) && !command_write;
  assign access_host  = context_select[6];
  assign payload_host = payload_pointer[11];

  always_comb begin
    case (phy_port)
      2'd0:    phy_target_in_reset = host_in_reset[0];
      2'd1:    phy_target_in_reset = host_in_reset[1];
      default: phy_target_in_reset = down_in_reset;
    endcase
  end

  // ----------------------------------------------------------------
  // Access sequencer
  // ----------------------------------------------------------------

  logic payload_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= STATE_IDLE;
      handled_toggle      <= 1'b0;
      command_write       <= 1'b0;
      command_address     <= 7'd0;
      spi_response_toggle <= 1'b0;
      context_request     <= 2'b00;
      payload_request     <= 2'b00;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_seen != handled_toggle) begin
            handled_toggle  <= request_seen;
            command_write   <= spi_request_write;
            command_address <= spi_request_address;
            state           <= STATE_EXECUTE;
          end
        end

        STATE_EXECUTE: begin
          state <= STATE_FINISH;
          if (command_address == ADDRESS_CONTEXT_DATA && !host_in_reset[access_host]) begin
            context_request[access_host] <= 1'b1;
            state                        <= STATE_CONTEXT;
          end
          if (command_address == ADDRESS_PAYLOAD_DATA && !host_in_reset[payload_host]) begin
            payload_request[payload_host] <= 1'b1;
            state                         <= STATE_PAYLOAD_GRANT;
          end
        end

        STATE_CONTEXT: begin
          if (context_done[access_host] || host_in_reset[access_host]) begin
            context_request <= 2'b00;
            state           <= STATE_FINISH;
          end
        end

        STATE_PAYLOAD_GRANT: begin
          if (host_in_reset[payload_host]) begin
            payload_request <= 2'b00;
            state           <= STATE_FINISH;
          end else if (payload_grant[payload_host]) begin
            payload_request <= 2'b00;
            if (command_write) begin
              state <= STATE_FINISH;
            end else begin
              state <= STATE_PAYLOAD_READ;
            end
          end
        end

        STATE_PAYLOAD_READ: begin
          if (payload_rvalid[payload_host] || host_in_reset[payload_host]) begin
            state <= STATE_FINISH;
          end
        end

        default: begin
          spi_response_toggle <= handled_toggle;
          state               <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_seen != handled_toggle) begin
      command_wdata <= spi_request_wdata;
    end
  end

  // A PAYLOAD_DATA read steps the pointer only when its frame reaches
  // edge 48, because the word is fetched in the turnaround byte and a
  // frame cut after that must leave the pointer where it was.
  logic payload_read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_read_pending <= 1'b0;
      read_end_handled     <= 1'b0;
    end else begin
      read_end_handled <= read_end_seen;
      if (state == STATE_IDLE && request_seen != handled_toggle) begin
        payload_read_pending <= 1'b0;
      end else if (state == STATE_PAYLOAD_READ && payload_rvalid[payload_host]) begin
        payload_read_pending <= 1'b1;
      end else if (read_end_seen != read_end_handled) begin
        payload_read_pending <= 1'b0;
      end
    end
  end

  assign payload_step = (state == STATE_PAYLOAD_GRANT && payload_grant[payload_host] && command_write)
                     || (payload_read_pending && read_end_seen != read_end_handled);

  // Unit access fields
  assign context_write       = command_write;
  assign context_index       = context_select[5:0];
  assign context_word        = context_select[7];
  assign context_wdata       = command_wdata;
  assign payload_write       = command_write;
  assign payload_address     = payload_pointer[10:0];
  assign payload_wdata       = command_wdata;
  assign payload_byte_enable = 4'hF;

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [31:0] register_value;
  logic [7:0]  revision;

  revision_code #(
    .VALUE (REVISION_CODE)
  ) u_revision (
    .code (revision)
  );

  always_comb begin
    register_value = 32'd0;
    case (command_address)
      ADDRESS_ID:               register_value = DEVICE_ID;
      ADDRESS_CONTROL:          register_value = {25'd0, down_port_reset, port_power_request, 1'b0,
                                                  mbist_mode, down_run, host_soft_reset};
      ADDRESS_STATUS:           register_value = {21'd0, context_refused, host_locked, mbist_pass, mbist_done,
                                                  mbist_busy, overcurrent, vbus, host_in_reset};
      ADDRESS_IRQ_STATUS:       register_value = {{(32-IRQ_BITS){1'b0}}, irq_status};
      ADDRESS_IRQ_ENABLE:       register_value = {{(32-IRQ_BITS){1'b0}}, irq_enable};
      ADDRESS_MBIST_RESULT:     register_value = {{(32-SRAM_COUNT){1'b0}}, mbist_fail};
      ADDRESS_REVISION:         register_value = {24'd0, revision};
      ADDRESS_CONTEXT_SELECT:   register_value = {24'd0, context_select};
      ADDRESS_PAYLOAD_ADDRESS:  register_value = {20'd0, payload_pointer};
      ADDRESS_PHY_ACCESS:       register_value = {phy_busy, 14'd0, phy_port, phy_write, phy_address, phy_wdata};
      ADDRESS_PHY_READ:         register_value = {24'd0, phy_read_data};
      ADDRESS_MERGER_LOOP_MAX:  register_value = {27'd0, loop_max};
      ADDRESS_PAYLOAD_WAIT_MAX: register_value = {24'd0, wait_max[1], wait_max[0]};
      ADDRESS_FRAME_NUMBERS:    register_value = {2'd0, host_frame_number[1], 2'd0, host_frame_number[0]};
      ADDRESS_DOWN_FRAME:       register_value = {18'd0, down_uframe};
      ADDRESS_COUNT_A:          register_value = {expired_count[0], completed_count[0]};
      ADDRESS_COUNT_B:          register_value = {expired_count[1], completed_count[1]};
      default:                  register_value = 32'd0;
    endcase
  end

  // Held for the SCLK side; changes only when a read completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_response_rdata <= 32'd0;
    end else begin
      if (read_strobe) begin
        spi_response_rdata <= register_value;
      end
      if (state == STATE_CONTEXT && !command_write && context_done[access_host]) begin
        spi_response_rdata <= context_rdata[access_host];
      end
      if (state == STATE_PAYLOAD_READ && payload_rvalid[payload_host]) begin
        spi_response_rdata <= payload_rdata[payload_host];
      end
    end
  end

  // ----------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_soft_reset    <= 2'b00;
      down_run           <= 1'b0;
      mbist_mode         <= 1'b0;
      mbist_start        <= 1'b0;
      port_power_request <= 1'b0;
      down_port_reset    <= 1'b0;
      irq_enable      <= '0;
      context_select  <= 8'd0;
      payload_pointer <= 12'd0;
      loop_clear      <= 1'b0;
      wait_clear      <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      loop_clear  <= 1'b0;
      wait_clear  <= 1'b0;

      if (write_strobe) begin
        case (command_address)
          ADDRESS_CONTROL: begin
            host_soft_reset    <= command_wdata[1:0];
            down_run           <= command_wdata[2];
            mbist_mode         <= command_wdata[3] && mbist_allowed;
            mbist_start        <= command_wdata[4];
            port_power_request <= command_wdata[5];
            down_port_reset    <= command_wdata[6];
          end
          ADDRESS_IRQ_ENABLE:       irq_enable      <= command_wdata[IRQ_BITS-1:0];
          ADDRESS_CONTEXT_SELECT:   context_select  <= command_wdata[7:0];
          ADDRESS_PAYLOAD_ADDRESS:  payload_pointer <= command_wdata[11:0];
          ADDRESS_MERGER_LOOP_MAX:  loop_clear      <= 1'b1;
          ADDRESS_PAYLOAD_WAIT_MAX: wait_clear      <= 1'b1;
          default: ;
        endcase
      end

      if (payload_step) begin
        payload_pointer[10:0] <= payload_pointer[10:0] + 11'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // PHY register access
  // ----------------------------------------------------------------
  // A go to a port in reset is ignored, and an access whose port
  // enters reset ends without data, because the link cannot answer.

  logic phy_go;
  logic request_port_in_reset;

  always_comb begin
    case (command_wdata[16:15])
      2'd0:    request_port_in_reset = host_in_reset[0];
      2'd1:    request_port_in_reset = host_in_reset[1];
      2'd2:    request_port_in_reset = down_in_reset;
      default: request_port_in_reset = 1'b1;
    endcase
  end

  assign phy_go = write_strobe && command_address == ADDRESS_PHY_ACCESS
               && command_wdata[31] && !phy_busy && !request_port_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_busy      <= 1'b0;
      phy_port      <= 2'd0;
      phy_write     <= 1'b0;
      phy_address   <= 6'd0;
      phy_wdata     <= 8'd0;
      phy_read_data <= 8'd0;
    end else begin
      if (phy_go) begin
        phy_busy    <= 1'b1;
        phy_port    <= command_wdata[16:15];
        phy_write   <= command_wdata[14];
        phy_address <= command_wdata[13:8];
        phy_wdata   <= command_wdata[7:0];
      end
      if (phy_busy && phy_done[phy_port]) begin
        phy_busy <= 1'b0;
        if (!phy_write) begin
          phy_read_data <= phy_rdata[phy_port];
        end
      end else if (phy_busy && phy_target_in_reset) begin
        phy_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    phy_request = 3'b000;
    if (phy_busy && !phy_target_in_reset) begin
      phy_request[phy_port] = 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Interrupts
  // ----------------------------------------------------------------

  logic [IRQ_BITS-1:0] irq_event;
  logic [1:0]          expired_event;
  logic [1:0]          stall_event;
  logic [1:0]          accepted_event;

  // A NYET completion carries accepted data, so it counts as done
  for (genvar h = 0; h < 2; h++) begin : g_completion
    assign expired_event[h]  = completion_valid[h] && completion_status[h] == STATUS_EXPIRED;
    assign stall_event[h]    = completion_valid[h] && completion_status[h] == STATUS_STALL;
    assign accepted_event[h] = completion_valid[h]
                               && (completion_status[h] == STATUS_ACK || completion_status[h] == STATUS_NYET);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        completed_count[h] <= 16'd0;
        expired_count[h]   <= 16'd0;
      end else if (host_in_reset[h]) begin
        completed_count[h] <= 16'd0;
        expired_count[h]   <= 16'd0;
      end else begin
        if (accepted_event[h] && !(&completed_count[h])) begin
          completed_count[h] <= completed_count[h] + 16'd1;
        end
        if (expired_event[h] && !(&expired_count[h])) begin
          expired_count[h] <= expired_count[h] + 16'd1;
        end
      end
    end
  end

  assign irq_event[0] = host_reset_done[0];
  assign irq_event[1] = host_reset_done[1];
  assign irq_event[2] = mbist_finished;
  assign irq_event[3] = overcurrent && !overcurrent_last;
  assign irq_event[4] = |expired_event;
  assign irq_event[5] = |context_miss;
  assign irq_event[6] = |transaction_error;
  assign irq_event[7] = |stall_event;
  assign irq_event[8] = |periodic_refused;

  // Cleared by the next CONTEXT_DATA write, whose own refusal comes
  // back four cycles later and sets it again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_refused <= 1'b0;
    end else if (|periodic_refused) begin
      context_refused <= 1'b1;
    end else if (write_strobe && command_address == ADDRESS_CONTEXT_DATA) begin
      context_refused <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status       <= '0;
      overcurrent_last <= 1'b0;
    end else begin
      overcurrent_last <= overcurrent;
      if (write_strobe && command_address == ADDRESS_IRQ_STATUS) begin
        irq_status <= (irq_status & ~command_wdata[IRQ_BITS-1:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
    end
  end

  assign irq_request = |(irq_status & irq_enable);

endmodule
