// ------------------------------------------------------------------
// ulpi_phy_model.sv    ULPI PHY in clock-input mode, high speed
// ------------------------------------------------------------------

`timescale 1ns/1ps

module ulpi_phy_model (
  input  logic       clk,
  inout  wire  [7:0] data,
  output logic       dir,
  output logic       nxt,
  input  logic       stp
);

  import usb_bench_pkg::*;

  // Board timing against the forwarded clock
  localparam realtime OUTPUT_DELAY = 5.5ns;
  localparam realtime SAMPLE_DELAY = 8.0ns;

  // USB 2.0 high-speed line times in byte times (8 bit times)
  localparam int SYNC_TIME    = 4;
  localparam int EOP_TIME     = 1;
  localparam int SOF_EOP_TIME = 5;
  localparam int TURN_GAP     = 1;
  localparam int HOST_GAP     = 11;

  // RX CMD bytes: line state, VBUS valid, RxEvent
  localparam byte unsigned RX_CMD_IDLE   = 8'h0C;
  localparam byte unsigned RX_CMD_ACTIVE = 8'h1D;
  localparam byte unsigned RX_CMD_ERROR  = 8'h3D;

  typedef enum {
    IDLE, TRANSMIT, WRITE_COMMAND, WRITE_DATA, WRITE_STOP,
    READ_COMMAND, READ_TURN, READ_DATA,
    RECEIVE_TURN, RECEIVE_START, RECEIVE_DATA, RECEIVE_END, RECEIVE_LEAVE
  } state_e;

  // Public state of the model
  string        name = "phy";
  longint       cycle = 0;
  usb_packet    transmitted[$];
  usb_packet    to_receive[$];
  longint       receive_end_cycle = 0;
  longint       receive_allowed_cycle = 0;
  longint       bytes_moved = 0;
  longint       line_time = 0;
  longint       register_writes = 0;
  longint       register_reads = 0;
  longint       transmit_starts = 0;
  byte unsigned transmit_pid = 0;
  byte unsigned registers[64] = '{default: 0};
  bit           throttle = 0;
  bit           insert_rx_cmd = 0;
  bit           turnaround_check = 1'b1;
  // Set while the chip is in test mode with this port's data pads carrying
  // scan chain outputs: the bus then holds no link command, and the model
  // takes none (it still answers and receives as a PHY does).
  bit           commands_ignored = 1'b0;
  int           violations = 0;

  // A received packet ends with an RX CMD showing RxActive low, or with dir
  // falling at once when end_by_dir is set (ULPI 1.1 allows either)
  bit           end_by_dir = 0;
  bit           ending_by_dir = 0;
  longint       receive_stop_cycle = 0;

  // Every collide_period-th link command meets an RX CMD, which takes the bus first
  int           collide_period = 0;
  longint       commands = 0;
  longint       collisions = 0;
  bit           collision_receive = 0;

  // Cycles without nxt on the next TX CMD and on every register command
  int           transmit_hold = 0;
  int           register_hold = 0;
  int           register_wait = 0;
  longint       command_seen_cycle = -1;

  // Transmit nxt placed by a case: low from stall_from to stall_until, and any cycle
  // listed in forced_nxt takes the value given there
  longint       stall_from = -1;
  longint       stall_until = -1;
  bit           forced_nxt[longint];

  // A packet that waits takes the bus from a register command not yet taken
  bit           preempt_register = 0;
  longint       register_preemptions = 0;

  // Sender and EOP of the last packet on the line
  int           line_sender = -1;
  int           line_eop = 0;

  state_e       state;
  logic [7:0]   drive_value = 0;
  logic         drive = 0;
  logic [7:0]   sampled_data = 0;
  logic         sampled_stp = 0;
  usb_packet    current;
  int           index = 0;
  logic [5:0]   register_address = 0;
  bit           first_transfer = 0;
  int           dir_low_run = 0;
  logic         link_owns = 0;

  assign data = drive ? drive_value : 8'bz;
  pullup bus_pull[7:0] (data);

  // Board pull-downs in place of the pull-ups, so that a released bus reads
  // 00h and only a link that drives FFh with stp shows a transmit abort
  bit           pull_down = 1'b0;
  assign (pull0, pull1) data = pull_down ? 8'h00 : 8'bz;

  initial begin
    for (int i = 0; i < 64; i++) registers[i] = 8'h00;
    registers[0] = 8'h24;
    registers[1] = 8'h04;
    registers[2] = 8'h09;
    registers[3] = 8'h00;
    registers[4] = 8'h41;
    registers[10] = 8'h06;
    dir = 1'b0;
    nxt = 1'b0;
    drive = 1'b0;
    drive_value = 8'h00;
    sampled_data = 8'h00;
    sampled_stp = 1'b0;
    dir_low_run = 0;
    link_owns = 1'b0;
    state = IDLE;
    cycle = 0;
  end

  // Register commands and tokens only, so that no response or SOF is delayed
  function automatic bit collide_now(logic [7:0] command);
    if (collide_period == 0) return 1'b0;
    commands++;
    if (commands % collide_period != 0) return 1'b0;
    return command[7:6] != 2'b01 || command[3:0] inside {PID_OUT, PID_IN, PID_SETUP, PID_PING};
  endfunction

  function automatic bit in_transmit();
    return state == TRANSMIT;
  endfunction

  function automatic bit idle();
    return state == IDLE && to_receive.size() == 0;
  endfunction

  // Shortest line time of each packet and of the gap ahead of it, sender 0
  // being the link. Two packets in a row from one side are a host's, which
  // must leave 88 bit times between them.
  function automatic void line_start(int sender, logic [3:0] pid);
    line_time += ((sender == line_sender) ? HOST_GAP : TURN_GAP) + SYNC_TIME;
    line_eop = (pid == PID_SOF[3:0]) ? SOF_EOP_TIME : EOP_TIME;
    line_sender = sender;
  endfunction

  function automatic void line_byte();
    bytes_moved++;
    line_time++;
  endfunction

  function automatic void line_end();
    line_time += line_eop;
    line_eop = 0;
  endfunction

  // Register file with set and clear aliases
  function automatic int register_base(logic [5:0] address);
    if (address >= 6'h04 && address <= 6'h12) return 6'h04 + ((address - 6'h04) / 3) * 3;
    if (address >= 6'h13 && address <= 6'h15) return 6'h13;
    if (address >= 6'h16 && address <= 6'h18) return 6'h16;
    return address;
  endfunction

  function automatic void write_register(logic [5:0] address, byte unsigned value);
    int base = register_base(address);
    register_writes++;
    if (address == base) registers[base] = value;
    else if (address == base + 1) registers[base] = registers[base] | value;
    else registers[base] = registers[base] & ~value;
  endfunction

  // Queue one packet towards the link; a packet without bytes is a bare RX CMD
  task automatic send(usb_packet packet);
    bit queued = 1'b1;
    to_receive.push_back(packet);
    while (queued) begin
      @(posedge clk);
      queued = 1'b0;
      foreach (to_receive[i]) if (to_receive[i] == packet) queued = 1'b1;
    end
    while (state != IDLE) @(posedge clk);
  endtask

  task automatic send_bytes(byte unsigned bytes[$], input int gap = 1);
    usb_packet packet = new;
    packet.bytes = bytes;
    packet.gap = gap;
    send(packet);
  endtask

  // One clock of the PHY
  always @(posedge clk) begin
    logic       next_dir;
    logic       next_nxt;
    logic       next_drive;
    logic [7:0] next_value;

    cycle++;
    next_dir = dir;
    next_nxt = 1'b0;
    next_drive = 1'b0;
    next_value = 8'h00;

    case (state)
      IDLE: begin
        if (sampled_data[7:6] != 2'b01) command_seen_cycle = -1;
        if (!sampled_data[7] || sampled_data == 8'hFF) register_wait = 0;
        if (to_receive.size() != 0 && (sampled_data == 8'h00 || sampled_data == 8'hFF) && !sampled_stp
            && cycle >= receive_allowed_cycle) begin
          current = to_receive[0];
          next_dir = 1'b1;
          state = RECEIVE_TURN;
        end else if (!link_owns || sampled_data == 8'hFF || commands_ignored) begin
          next_nxt = 1'b0;
        end else if (preempt_register && sampled_data[7] && to_receive.size() != 0
                     && cycle >= receive_allowed_cycle) begin
          register_preemptions++;
          register_wait = 0;
          current = to_receive[0];
          next_dir = 1'b1;
          state = RECEIVE_TURN;
        end else if (sampled_data[7:6] == 2'b01 && transmit_hold > 0) begin
          if (command_seen_cycle < 0) command_seen_cycle = cycle - 1;
          transmit_hold--;
        end else if (sampled_data[7] && register_wait < register_hold) begin
          register_wait++;
        end else if (sampled_data[7:6] != 2'b00 && collide_now(sampled_data)) begin
          // The link must drop its command when dir rises with it and issue it again later
          collisions++;
          current = new;
          collision_receive = 1'b1;
          next_dir = 1'b1;
          state = RECEIVE_TURN;
        end else if (sampled_data[7:6] == 2'b01) begin
          // A held TX CMD counts from the cycle it first stood on the bus
          current = new;
          current.start_cycle = (command_seen_cycle >= 0) ? command_seen_cycle : cycle - 1;
          command_seen_cycle = -1;
          current.bytes.push_back(pid_byte(sampled_data[3:0]));
          if (sampled_data[5:4] != 2'b00) begin
            $error("%s: TX CMD %02h carries no PID", name, sampled_data);
            violations++;
          end
          first_transfer = 1'b1;
          transmit_starts++;
          transmit_pid = sampled_data[3:0];
          line_start(0, sampled_data[3:0]);
          next_nxt = 1'b1;
          state = TRANSMIT;
        end else if (sampled_data[7:6] == 2'b10) begin
          register_address = sampled_data[5:0];
          register_wait = 0;
          next_nxt = 1'b1;
          state = WRITE_COMMAND;
        end else if (sampled_data[7:6] == 2'b11) begin
          register_address = sampled_data[5:0];
          register_wait = 0;
          next_nxt = 1'b1;
          state = READ_COMMAND;
        end
      end

      TRANSMIT: begin
        if (sampled_stp) begin
          current.aborted = (sampled_data == 8'hFF);
          current.end_cycle = cycle - 1;
          current.end_time = $realtime;
          transmitted.push_back(current);
          line_end();
          state = IDLE;
        end else begin
          if (nxt) begin
            if (first_transfer) first_transfer = 1'b0;
            else current.bytes.push_back(sampled_data);
            line_byte();
          end
          if (forced_nxt.exists(cycle)) next_nxt = forced_nxt[cycle];
          else if (stall_from >= 0 && cycle >= stall_from && cycle <= stall_until) next_nxt = 1'b0;
          else next_nxt = throttle ? (random_range(0, 7) != 0) : 1'b1;
        end
      end

      WRITE_COMMAND: begin
        next_nxt = 1'b1;
        state = WRITE_DATA;
      end

      WRITE_DATA: begin
        write_register(register_address, sampled_data);
        state = WRITE_STOP;
      end

      WRITE_STOP: begin
        if (!sampled_stp) begin
          $error("%s: register write to %02h ended without stp", name, register_address);
          violations++;
        end
        state = IDLE;
      end

      READ_COMMAND: begin
        next_dir = 1'b1;
        state = READ_TURN;
      end

      READ_TURN: begin
        next_drive = 1'b1;
        next_value = registers[register_base(register_address)];
        register_reads++;
        state = READ_DATA;
      end

      READ_DATA: begin
        next_dir = 1'b0;
        receive_end_cycle = cycle;
        state = IDLE;
      end

      RECEIVE_TURN: begin
        next_drive = 1'b1;
        next_value = (current.bytes.size() == 0) ? RX_CMD_IDLE : RX_CMD_ACTIVE;
        if (current.bytes.size() != 0) line_start(1, current.bytes[0][3:0]);
        index = 0;
        state = (current.bytes.size() == 0) ? RECEIVE_END : RECEIVE_START;
      end

      RECEIVE_START, RECEIVE_DATA: begin
        next_drive = 1'b1;
        if (index == current.error_at) begin
          next_value = RX_CMD_ERROR;
          state = RECEIVE_END;
        end else if (state == RECEIVE_DATA && insert_rx_cmd && random_range(0, 15) == 0) begin
          next_value = RX_CMD_ACTIVE;
        end else begin
          next_value = current.bytes[index];
          next_nxt = 1'b1;
          line_byte();
          index++;
          ending_by_dir = end_by_dir && index == current.bytes.size();
          if (ending_by_dir) state = RECEIVE_LEAVE;
          else state = (index == current.bytes.size()) ? RECEIVE_END : RECEIVE_DATA;
        end
      end

      RECEIVE_END: begin
        next_drive = 1'b1;
        next_value = RX_CMD_IDLE;
        line_end();
        receive_stop_cycle = cycle;
        state = RECEIVE_LEAVE;
      end

      RECEIVE_LEAVE: begin
        next_dir = 1'b0;
        if (ending_by_dir) begin
          line_end();
          receive_stop_cycle = cycle;
          ending_by_dir = 1'b0;
        end
        if (collision_receive) begin
          collision_receive = 1'b0;
        end else begin
          receive_end_cycle = cycle;
          receive_allowed_cycle = cycle + 1 + current.gap;
          current.end_cycle = cycle;
          void'(to_receive.pop_front());
        end
        state = IDLE;
      end

      default: state = IDLE;
    endcase

    // Outputs after the PHY's clock-to-output delay
    #(OUTPUT_DELAY);
    dir = next_dir;
    nxt = next_nxt;
    drive_value = next_value;
    drive = next_drive;

    // Sample the link after its output delay
    #(SAMPLE_DELAY - OUTPUT_DELAY);
    sampled_data = data;
    sampled_stp = stp;
    dir_low_run = dir ? 0 : dir_low_run + 1;
    link_owns = (dir_low_run >= 2);
    if (dir && turnaround_check) begin
      logic [7:0] expected;
      expected = drive ? drive_value : (pull_down ? 8'h00 : 8'hFF);
      if (data !== expected) begin
        $error("%s: link drives data %02h while dir is high (PHY %02h) in cycle %0d",
               name, data, expected, cycle);
        violations++;
      end
    end
  end

endmodule
