// ------------------------------------------------------------------
// link_cases.svh    Bench cases of the ULPI links at the pins
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Bus watch
  // ------------------------------------------------------------------

  typedef enum {BUS_FREE, BUS_COMMAND, BUS_PACKET} link_bus_e;

  // Pins of port 0 (host A) or 2 (downstream), where the PHY samples them
  task automatic sample_link(int port, output logic [7:0] data, output logic dir, output logic nxt,
                             output logic stp);
    if (port == 0) begin
      @(posedge ulpi_a_clk);
      #8ns;
      {data, dir, nxt, stp} = {ulpi_a_data, ulpi_a_dir, ulpi_a_nxt, ulpi_a_stp};
    end else begin
      @(posedge ulpi_d_clk);
      #8ns;
      {data, dir, nxt, stp} = {ulpi_d_data, ulpi_d_dir, ulpi_d_nxt, ulpi_d_stp};
    end
  endtask

  // Run with the board pulled down, so that FFh on the bus is driven by the link. A TX CMD
  // must stay until nxt, and FFh may only follow a TX CMD that the PHY has taken.
  task automatic watch_link(int port, int cycles, string where, logic [7:0] pending, bit release_allowed,
                            output int taken, output int aborts, output int released, output int faults);
    link_bus_e  state = (pending != 8'h00) ? BUS_COMMAND : BUS_FREE;
    logic [7:0] command = pending;
    logic [7:0] data;
    logic       dir;
    logic       nxt;
    logic       stp;
    string      first_fault = "";
    taken = 0;
    aborts = 0;
    released = 0;
    faults = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sample_link(port, data, dir, nxt, stp);
      if (dir) begin
        if (state == BUS_COMMAND) state = BUS_FREE;
        continue;
      end
      case (state)
        BUS_FREE: begin
          if (data === 8'hFF) begin
            faults++;
            if (faults == 1)
              first_fault = $sformatf("%s: link drives FFh (stp %b) %0d clocks in, with no packet taken by the PHY, which reads it as a register command; a reset that starts before a TX CMD sends nothing (ULPI 1.1, interface specification, pads)",
                                      where, stp, cycle);
          end else if (data[7:6] == 2'b01 && !stp) begin
            command = data;
            state = nxt ? BUS_PACKET : BUS_COMMAND;
            taken += nxt;
          end
        end
        BUS_COMMAND: begin
          if (release_allowed && data === 8'h00) begin
            released++;
            state = BUS_FREE;
          end else if (data !== command || stp) begin
            faults++;
            if (faults == 1)
              first_fault = $sformatf("%s: TX CMD %02h replaced by %02h (stp %b) %0d clocks in, before the PHY asserted nxt; the link holds a TX CMD until nxt (ULPI 1.1)",
                                      where, command, data, stp, cycle);
            state = BUS_FREE;
          end else if (nxt) begin
            taken++;
            state = BUS_PACKET;
          end
        end
        default: begin
          if (stp) begin
            aborts += (data === 8'hFF);
            state = BUS_FREE;
          end
        end
      endcase
    end
    check(faults == 0, first_fault);
  endtask

  // ------------------------------------------------------------------
  // Reset of a host against its TX CMD
  // ------------------------------------------------------------------

  // Host A's PHY holds nxt low on the handshake to a 64-byte OUT
  localparam int HELD_COMMAND_CYCLES = 40;

  // The end of a host A OUT data packet at its PHY
  task automatic host_a_data_end();
    longint ends = host_a.u_phy.receive_end_cycle;
    forever begin
      @(posedge ulpi_a_clk);
      if (host_a.u_phy.receive_end_cycle != ends
          && host_a.u_phy.current.bytes[0] inside {pid_byte(PID_DATA0), pid_byte(PID_DATA1)})
        break;
      ends = host_a.u_phy.receive_end_cycle;
    end
  endtask

  // A reset may drop the packet before or after its handshake
  task automatic out_cut_by_reset(int endpoint);
    int result;
    byte unsigned payload[$];
    make_payload(0, endpoint, sequence_out[0][endpoint], 64, payload);
    sequence_out[0][endpoint]++;
    expected_out(0, endpoint, payload);
    host_bulk_out(0, endpoint, payload, result);
  endtask

  task automatic restart_host_a();
    new_session(0);
    restore_context(0, 1);
  endtask

  // VBUS falls after the end of a packet
  localparam int RESET_OFFSETS = 12;

  // Long enough for the 48 SCLK edges of a CONTROL write
  localparam int DOWNSTREAM_HOLD_CYCLES = 600;

  // rst_n stays low past the held TX CMD, so that an abort after nxt falls inside the reset
  localparam realtime CHIP_HOLD_LENGTH = 1us;

  // Resets against a TX CMD
  task automatic held_command_resets();
    int taken;
    int aborts;
    int faults;
    int released;
    int held;
    int quiet = 0;
    int answered = 0;
    string where;
    watchdog_limit = $realtime + 2ms;

    step = "VBUS A fall while a TX CMD waits for nxt";
    where = "VBUS A fall on a held TX CMD";
    host_a.u_phy.pull_down = 1'b1;
    host_a.u_phy.transmit_hold = HELD_COMMAND_CYCLES;
    fork
      out_cut_by_reset(1);
      begin
        logic [7:0] data;
        logic       dir;
        logic       nxt;
        logic       stp;
        do sample_link(0, data, dir, nxt, stp); while (dir || data[7:6] != 2'b01);
        fork
          host_reset(0, 1'b1, where);
          watch_link(0, 4 * HELD_COMMAND_CYCLES, where, data, 1'b0, taken, aborts, released, faults);
        join
      end
    join
    held = HELD_COMMAND_CYCLES - host_a.u_phy.transmit_hold;
    host_a.u_phy.transmit_hold = 0;
    $display("%s: nxt held %0d clocks, TX CMD taken %0d, aborts %0d", where, held, taken, aborts);
    check(taken == 1 && aborts == 1,
          $sformatf("%s: the TX CMD was taken %0d times and %0d packets ended with FFh and stp, one transmit abort after nxt expected (interface specification, pads)",
                    where, taken, aborts));
    restart_host_a();

    // The downstream port is held in reset, so that no host A token goes downstream close
    // to a VBUS fall and only host A's link is judged
    step = "VBUS A fall with the bus idle ahead of a TX CMD";
    reg_write(REG_CONTROL, CONTROL_POWER);
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      where = $sformatf("VBUS A fall %0d clocks after a host A OUT", offset);
      fork
        out_cut_by_reset(1);
        begin
          host_a_data_end();
          fork
            watch_link(0, offset + 100, where, 8'h00, 1'b0, taken, aborts, released, faults);
            begin
              repeat (offset) @(posedge ulpi_a_clk);
              host_reset(0, 1'b1, where);
            end
          join
        end
      join
      if (taken == 0) quiet++;
      else answered++;
      restart_host_a();
    end
    check(quiet != 0 && answered != 0,
          $sformatf("VBUS A sweep: the handshake went out at %0d offsets and not at %0d, both expected",
                    answered, quiet));
    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
    device.u_phy.send_bytes('{});
    device.resync_sof();

    // Downstream: CONTROL bit 2 cleared while a TX CMD waits, its 48th edge inside the hold
    step = "Downstream reset while a TX CMD waits for nxt";
    where = "downstream reset on a held TX CMD";
    device.u_phy.pull_down = 1'b1;
    device.u_phy.transmit_hold = DOWNSTREAM_HOLD_CYCLES;
    begin
      logic [7:0] data;
      logic       dir;
      logic       nxt;
      logic       stp;
      do sample_link(2, data, dir, nxt, stp); while (dir || data[7:6] != 2'b01);
      fork
        downstream_hold(CONTROL_POWER, where);
        watch_link(2, DOWNSTREAM_HOLD_CYCLES + 200, where, data, 1'b0, taken, aborts, released, faults);
      join
    end
    held = DOWNSTREAM_HOLD_CYCLES - device.u_phy.transmit_hold;
    device.u_phy.transmit_hold = 0;
    device.u_phy.pull_down = 1'b0;
    $display("%s: nxt held %0d clocks, TX CMD taken %0d, aborts %0d", where, held, taken, aborts);
    check(taken == 1 && aborts == 1,
          $sformatf("%s: the TX CMD was taken %0d times and %0d packets ended with FFh and stp, one transmit abort after nxt expected (interface specification, pads)",
                    where, taken, aborts));

    // Chip reset: a transmit abort after nxt, or the bus released at once
    step = "rst_n fall while a TX CMD waits for nxt";
    where = "rst_n fall on a held TX CMD";
    host_a.u_phy.transmit_hold = HELD_COMMAND_CYCLES;
    fork
      out_cut_by_reset(1);
      begin
        logic [7:0] data;
        logic       dir;
        logic       nxt;
        logic       stp;
        do sample_link(0, data, dir, nxt, stp); while (dir || data[7:6] != 2'b01);
        rst_n = 1'b0;
        fork
          begin
            #(CHIP_HOLD_LENGTH);
            @(negedge core_clk);
            rst_n = 1'b1;
          end
          watch_link(0, 4 * HELD_COMMAND_CYCLES, where, data, 1'b1, taken, aborts, released, faults);
        join
      end
    join
    host_a.u_phy.transmit_hold = 0;
    host_a.u_phy.pull_down = 1'b0;
    $display("%s: TX CMD taken %0d, aborts %0d, released %0d", where, taken, aborts, released);
    check((taken == 1 && aborts == 1) || (taken == 0 && released == 1),
          $sformatf("%s: the TX CMD was taken %0d times, %0d packets ended with FFh and stp, the bus was released %0d times; a transmit abort after nxt or a released bus expected (specification, What each side sees)",
                    where, taken, aborts, released));
    chip_reset_recover(where);
  endtask

  // ------------------------------------------------------------------
  // Reset of a port against a data byte held by nxt
  // ------------------------------------------------------------------

  // The PHY holds nxt low this many bytes into a 512-byte packet
  localparam int HELD_BYTE_INDEX = 100;

  // Bus cycles watched from the first held cycle, which covers the 5 us of a CONTROL write
  localparam int HELD_WATCH_CYCLES = 800;

  // core_clk edges from the trigger to the start of the link's reset. From the fall of
  // vbus_a these are the two synchronizer flops and the host's reset register, from edge
  // 48 of a CONTROL write the request toggle's synchronizer, the register file and the
  // downstream reset register. The control cuts hold the bench to these counts.
  localparam int VBUS_RESET_EDGES    = 3;
  localparam int CONTROL_RESET_EDGES = 5;

  // nxt around the reset: the cycles in which the untaken byte stands on the bus before
  // the reset and after its start, and whether the reset reaches the link after the PHY's
  // sample of the cycle ahead of its first. A control cut raises nxt two cycles ahead of
  // the reset and checks the cycle in which the reset first shows.
  typedef struct {
    int ahead;
    int after;
    bit late;
    bit control;
  } held_plan_t;

  function automatic string held_name(string base, held_plan_t plan);
    string timing = plan.late ? "after" : "before";
    if (plan.control)
      return $sformatf("%s, nxt high around a reset that reaches the link %s the PHY's sample", base, timing);
    return $sformatf("%s, byte held %0d cycles before the reset and %0d after, reset %s the PHY's sample",
                     base, plan.ahead, plan.after, timing);
  endfunction

  function automatic longint phy_cycle(int port);
    return (port == 0) ? host_a.u_phy.cycle : device.u_phy.cycle;
  endfunction

  // Periods of core_clk and of a port's clock, the time of one core_clk edge, and the
  // time and cycle number of one of the port's edges
  task automatic clock_timing(int port, output realtime core, output realtime usb, output realtime core_edge,
                              output realtime port_edge, output longint port_cycle);
    realtime first;
    @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    core = $realtime - first;
    core_edge = $realtime;
    if (port == 0) @(posedge ulpi_a_clk);
    else @(posedge ulpi_d_clk);
    first = $realtime;
    #1ns;
    port_cycle = phy_cycle(port);
    if (port == 0) @(posedge ulpi_a_clk);
    else @(posedge ulpi_d_clk);
    usb = $realtime - first;
    port_edge = first;
  endtask

  // PHY cycle whose sample first shows a reset that reaches the link at time start, and
  // whether it arrives after the sample of the cycle ahead. False where the start lies
  // within a nanosecond of a clock edge or a sample, because the cycle is then not certain.
  function automatic bit reset_cycle(realtime start, realtime port_edge, longint port_cycle, realtime usb,
                                     output longint cycle, output bit late);
    real     whole = $floor((start - port_edge) / usb);
    realtime phase = start - port_edge - whole * usb;
    late = (phase > 8ns);
    cycle = port_cycle + longint'(whole) + late;
    return (phase >= 1ns && phase <= 7ns) || (phase >= 9ns && phase <= usb - 1ns);
  endfunction

  // Hold nxt from the next cycle on, until place_nxt bounds the stall
  task automatic start_stall(int port);
    if (port == 0) begin
      host_a.u_phy.forced_nxt.delete();
      host_a.u_phy.stall_from = host_a.u_phy.cycle + 1;
      host_a.u_phy.stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end else begin
      device.u_phy.forced_nxt.delete();
      device.u_phy.stall_from = device.u_phy.cycle + 1;
      device.u_phy.stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
  endtask

  task automatic end_stall(int port);
    if (port == 0) begin
      host_a.u_phy.forced_nxt.delete();
      host_a.u_phy.stall_from = -1;
      host_a.u_phy.stall_until = -1;
      host_a.u_phy.throttle = 1'b0;
      host_a.u_phy.pull_down = 1'b0;
    end else begin
      device.u_phy.forced_nxt.delete();
      device.u_phy.stall_from = -1;
      device.u_phy.stall_until = -1;
      device.u_phy.throttle = 1'b0;
      device.u_phy.pull_down = 1'b0;
    end
  endtask

  // The stalled byte is taken in cycle start - ahead - 1, so that the next byte stands
  // untaken from start - ahead, and nxt rises again in start + after
  task automatic place_nxt(int port, held_plan_t plan, longint start);
    longint first = plan.control ? start - 2 : start - plan.ahead - 1;
    longint last = plan.control ? start + 1 : start + plan.after;
    for (longint cycle = first; cycle <= last; cycle++) begin
      bit value = plan.control || cycle == first || cycle == last;
      if (port == 0) host_a.u_phy.forced_nxt[cycle] = value;
      else device.u_phy.forced_nxt[cycle] = value;
    end
    if (port == 0) host_a.u_phy.stall_until = first - 1;
    else device.u_phy.stall_until = first - 1;
  endtask

  // Follow a cut packet at the pins. While stp is low the link must drive the packet's
  // next byte, which is the one after the bytes that the PHY has taken. The first cycle
  // that departs from this, or that has stp, is returned with its bus, and so is the byte
  // on the bus in the cycle ahead of the reset.
  task automatic watch_held(int port, usb_packet cut, byte unsigned payload[$], longint start,
                            output longint departure, output logic [7:0] seen, output logic seen_stp,
                            output logic [7:0] held, output longint stop);
    logic [7:0] data;
    logic       dir;
    logic       nxt;
    logic       stp;
    departure = -1;
    stop = -1;
    held = 8'hxx;
    for (int count = 0; count < HELD_WATCH_CYCLES && stop < 0; count++) begin
      int     taken;
      longint cycle;
      sample_link(port, data, dir, nxt, stp);
      cycle = phy_cycle(port);
      taken = cut.bytes.size() - 1;
      if (cycle == start - 1) held = data;
      if (departure < 0 && (dir || stp || data !== payload[taken])) begin
        departure = cycle;
        seen = data;
        seen_stp = stp;
      end
      if (dir || stp) stop = cycle;
    end

    // The PHY model records the end of the packet at its next clock edge
    if (port == 0) @(posedge ulpi_a_clk);
    else @(posedge ulpi_d_clk);
    #1ns;
  endtask

  // Judge one cut from its pins and from the bytes that the PHY took
  task automatic judge_held(string where, held_plan_t plan, usb_packet cut, byte unsigned payload[$],
                            longint start, int edges, longint departure, logic [7:0] seen, logic seen_stp,
                            logic [7:0] held, longint stop);
    longint release_cycle = start + plan.after;
    int     wrong = -1;
    $display("%s: reset from cycle %0d, byte %02h, bus departs in cycle %0d with %02h and stp %b, stp in cycle %0d",
             where, start, held, departure, seen, seen_stp, stop);
    if (plan.control) begin
      check(departure == start,
            $sformatf("%s: the reset first showed on the bus in cycle %0d, where %0d core_clk edges after the trigger give cycle %0d; the placement of nxt in the other cuts rests on it",
                      where, departure, edges, start));
    end else begin
      check(departure == release_cycle + 1 && seen === 8'hFF && seen_stp === 1'b1,
            $sformatf("%s: byte %02h stood untaken from cycle %0d and nxt rose in cycle %0d, but the bus read %02h with stp %b in cycle %0d; the byte stays with stp low until nxt, then FFh with stp high follows (ULPI 1.1, transmit; specification, What each side sees)",
                      where, held, start - plan.ahead, release_cycle, seen, seen_stp, departure));
      for (int i = 1; i < cut.bytes.size() && wrong < 0; i++)
        if (cut.bytes[i] != payload[i - 1]) wrong = i - 1;
      check(wrong < 0,
            $sformatf("%s: the PHY took %02h as byte %0d of the packet, which holds %02h there; a reset must not put a byte of its own into the packet (ULPI 1.1, transmit)",
                      where, (wrong < 0) ? 8'h00 : cut.bytes[wrong + 1], wrong, (wrong < 0) ? 8'h00 : payload[wrong]));
    end
    check(stop >= 0 && cut.aborted,
          $sformatf("%s: the packet did not end with FFh and stp (stp in cycle %0d), a ULPI transmit abort expected (specification, What each side sees)",
                    where, stop));
  endtask

  // Host A's port: a 512-byte DATA packet to host A, cut by a VBUS fall
  task automatic held_byte_cut_a(held_plan_t plan, int tag);
    string          where = held_name("VBUS A fall in a 512-byte IN", plan);
    device_endpoint source = device.find(20, 2, 1'b1);
    byte unsigned   payload[$];
    bit             cutting = 1'b0;
    step = where;
    make_payload(2, tag, source.next_number, 512, payload);
    fill_device_in(20, 2, 1, 512, tag);
    host_a.u_phy.pull_down = 1'b1;
    host_a.u_phy.throttle = 1'b1;
    fork
      begin
        int result;
        byte unsigned reply[$];
        int tries = 0;
        do begin
          host_bulk_in(0, 2, result, reply);
          tries++;
          if (result == RESULT_NAK) repeat (10) @(posedge usb_clk);
        end while (!cutting && result != RESULT_DATA && tries < 300);
      end
      begin
        for (int i = 0; i < 30000 && !cutting; i++) begin
          @(posedge ulpi_a_clk);
          if (host_a.u_phy.in_transmit() && host_a.u_phy.current.bytes.size() >= HELD_BYTE_INDEX) cutting = 1'b1;
        end
        check(cutting, {where, ": the packet never reached the byte to hold"});
        if (cutting) begin
          usb_packet  cut = host_a.u_phy.current;
          realtime    core;
          realtime    usb;
          realtime    core_edge;
          realtime    port_edge;
          longint     port_cycle;
          realtime    trigger = 0;
          longint     start;
          bit         late;
          bit         found = 1'b0;
          longint     departure;
          logic [7:0] seen;
          logic       seen_stp;
          logic [7:0] held;
          longint     stop;
          start_stall(0);
          clock_timing(0, core, usb, core_edge, port_edge, port_cycle);

          // The first core_clk edge that puts the reset where the plan wants it
          for (int k = 1; k < 100 && !found; k++) begin
            trigger = core_edge + k * core;
            if (trigger > $realtime + 1ns
                && reset_cycle(trigger + VBUS_RESET_EDGES * core, port_edge, port_cycle, usb, start, late)
                && late == plan.late && start - plan.ahead - 3 > host_a.u_phy.cycle)
              found = 1'b1;
          end
          check(found, {where, ": no core_clk edge places the reset as planned"});
          if (found) begin
            place_nxt(0, plan, start);
            fork
              begin
                while ($realtime < trigger - 1ns) @(posedge core_clk);
                check($realtime - trigger < 1ps && trigger - $realtime < 1ps,
                      $sformatf("%s: core_clk edge at %0.3f ns, expected at %0.3f ns", where, $realtime, trigger));
                #100ps;
                host_reset(0, 1'b1, where);
              end
              begin
                watch_held(0, cut, payload, start, departure, seen, seen_stp, held, stop);
                judge_held(where, plan, cut, payload, start, VBUS_RESET_EDGES, departure, seen, seen_stp, held, stop);
              end
            join
          end
        end
        end_stall(0);
      end
    join
    if (cutting) recover_host(0, where);
  endtask

  // Downstream port: a 512-byte OUT of host A, cut by a CONTROL write that clears bit 2.
  // The packet is stalled while the write is shifted in, which stays well inside the
  // downstream packet watchdog.
  task automatic held_byte_cut_d(held_plan_t plan);
    string          where = held_name("downstream reset in a 512-byte OUT", plan);
    device_endpoint target = device.find(20, 1, 1'b0);
    longint         accepted = 0;
    byte unsigned   payload[$];
    bit             cutting = 1'b0;
    step = where;
    make_payload(0, 1, sequence_out[0][1], 512, payload);
    sequence_out[0][1]++;
    expected_out(0, 1, payload);
    device.u_phy.pull_down = 1'b1;
    device.u_phy.throttle = 1'b1;
    fork
      begin
        int result;
        host_bulk_out(0, 1, payload, result);
      end
      begin
        for (int i = 0; i < 30000 && !cutting; i++) begin
          @(posedge ulpi_d_clk);
          if (device.u_phy.in_transmit() && device.last_token_address == 20
              && device.u_phy.transmit_pid inside {PID_DATA0, PID_DATA1}
              && device.u_phy.current.bytes.size() >= HELD_BYTE_INDEX
              && device.u_phy.current.bytes[3] == payload[2] && device.u_phy.current.bytes[4] == payload[3])
            cutting = 1'b1;
        end
        check(cutting, {where, ": no OUT data packet reached the byte to hold"});
        accepted = target.accepted;
        if (cutting) begin
          usb_packet  cut = device.u_phy.current;
          realtime    core;
          realtime    usb;
          realtime    core_edge;
          realtime    port_edge;
          longint     port_cycle;
          realtime    request = 0;
          realtime    edge48 = 0;
          real        polls;
          longint     start;
          bit         late;
          bit         found = 1'b0;
          longint     departure;
          logic [7:0] seen;
          logic       seen_stp;
          logic [7:0] held;
          longint     stop;
          start_stall(2);
          clock_timing(2, core, usb, core_edge, port_edge, port_cycle);

          // The first SPI poll whose frame puts the reset where the plan wants it. The
          // request is set 10 ns ahead of the poll, and edge 48 must stay clear of core_clk.
          polls = $ceil(($realtime + 11ns - spi.last_end) / spi.POLL_PERIOD);
          for (int j = 0; j < 100 && !found; j++) begin
            real     edges;
            realtime margin;
            request = spi.last_end + (polls + j) * spi.POLL_PERIOD - 10ns;
            edge48 = spi.edge48_time(request);
            edges = $ceil((edge48 - core_edge) / core);
            margin = core_edge + edges * core - edge48;
            if (margin > 0.5ns && margin < core - 0.5ns
                && reset_cycle(core_edge + (edges + CONTROL_RESET_EDGES - 1) * core, port_edge, port_cycle, usb,
                               start, late)
                && late == plan.late && start - plan.ahead - 3 > device.u_phy.cycle)
              found = 1'b1;
          end
          check(found, {where, ": no SPI frame places the reset as planned"});
          if (found) begin
            place_nxt(2, plan, start);
            fork
              begin
                #(request - $realtime);
                downstream_hold(CONTROL_POWER, where);
              end
              begin
                @(spi.written);
                check($realtime - edge48 < 1ps && edge48 - $realtime < 1ps,
                      $sformatf("%s: SPI edge 48 at %0.3f ns, expected at %0.3f ns", where, $realtime, edge48));
              end
              begin
                watch_held(2, cut, payload, start, departure, seen, seen_stp, held, stop);
                judge_held(where, plan, cut, payload, start, CONTROL_RESET_EDGES, departure, seen, seen_stp, held,
                           stop);
              end
            join
          end
        end
        end_stall(2);
      end
    join

    // Bulk waits through a downstream reset, so the cut packet goes again
    for (int i = 0; i < 400 && cutting && target.accepted == accepted; i++) #1us;
    check(!cutting || target.accepted != accepted,
          $sformatf("%s: the cut packet did not reach the device within 400 us of the reset; bulk waits through a downstream reset (specification, What each side sees)",
                    where));
  endtask

  // Cuts of both ports, each with nxt placed around the reset
  task automatic held_byte_resets();
    held_plan_t host_plans[6] = '{
      '{ahead: 0, after: 0, late: 1'b1, control: 1'b1},
      '{ahead: 1, after: 0, late: 1'b0, control: 1'b0},
      '{ahead: 2, after: 0, late: 1'b1, control: 1'b0},
      '{ahead: 4, after: 1, late: 1'b0, control: 1'b0},
      '{ahead: 3, after: 5, late: 1'b1, control: 1'b0},
      '{ahead: 1, after: 1, late: 1'b1, control: 1'b0}
    };
    held_plan_t downstream_plans[5] = '{
      '{ahead: 0, after: 0, late: 1'b1, control: 1'b1},
      '{ahead: 2, after: 0, late: 1'b0, control: 1'b0},
      '{ahead: 1, after: 1, late: 1'b0, control: 1'b0},
      '{ahead: 3, after: 4, late: 1'b1, control: 1'b0},
      '{ahead: 1, after: 0, late: 1'b1, control: 1'b0}
    };
    watchdog_limit = $realtime + 3ms;
    foreach (host_plans[i]) held_byte_cut_a(host_plans[i], 40 + i);
    foreach (downstream_plans[i]) held_byte_cut_d(downstream_plans[i]);
  endtask

  // ------------------------------------------------------------------
  // PHY register access beside host traffic
  // ------------------------------------------------------------------

  // Host A's PHY takes a register command 4 clocks late, and a waiting host packet takes the
  // bus from it. The host model times every answer.
  localparam int REGISTER_TAKE_CYCLES = 4;
  localparam int PHY_ACCESS_ROUNDS    = 6;

  task automatic phy_access_beside_traffic();
    string  where = "PHY access beside host A traffic";
    longint reads = host_a.u_phy.register_reads;
    longint preemptions = host_a.u_phy.register_preemptions;
    watchdog_limit = $realtime + 1500us;
    step = where;
    add_context(0, 5, TYPE_BULK, 1'b1, 5, 21, 5, 512);
    fill_device_in(21, 5, 16, 512, 21);
    host_a.u_phy.register_hold = REGISTER_TAKE_CYCLES;
    host_a.u_phy.preempt_register = 1'b1;
    fork
      stream_out(0, 2, 2, 24, 512, 1'b1);
      stream_in(0, 5, 16);
      for (int round = 0; round < PHY_ACCESS_ROUNDS; round++) begin
        logic [7:0] pattern = 8'(random_next());
        logic [7:0] value;
        phy_access(0, 1'b1, 6'h16, pattern, value);
        check(host_a.u_phy.registers[6'h16] == pattern,
              $sformatf("%s: PHY A scratch holds %02h after a write of %02h", where,
                        host_a.u_phy.registers[6'h16], pattern));
        phy_access(0, 1'b0, 6'h16, 8'h00, value);
        check(value == pattern, $sformatf("%s: PHY_READ %02h after a write of %02h", where, value, pattern));
      end
    join
    host_a.u_phy.register_hold = 0;
    host_a.u_phy.preempt_register = 1'b0;
    wait_drained(100us, where, 0);
    $display("%s: %0d register reads, %0d preempted by a host packet, answers within %0d (data) and %0d (handshake) clocks",
             where, host_a.u_phy.register_reads - reads, host_a.u_phy.register_preemptions - preemptions,
             host_a.data_turnaround_worst, host_a.handshake_turnaround_worst);
    check(host_a.u_phy.register_reads - reads == PHY_ACCESS_ROUNDS,
          $sformatf("%s: %0d PHY reads of %0d", where, host_a.u_phy.register_reads - reads, PHY_ACCESS_ROUNDS));
    check(host_a.u_phy.register_preemptions != preemptions,
          $sformatf("%s: no register command met a host packet", where));
  endtask
