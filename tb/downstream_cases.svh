// ------------------------------------------------------------------
// downstream_cases.svh    Bench cases of downstream scheduling rules
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Shared steps
  // ------------------------------------------------------------------

  // OUT data that the scoreboard matches in order but that may be lost without an error,
  // so that the case's own check reports the loss
  task automatic expected_out(int host, int endpoint, byte unsigned payload[$]);
    int device_key = scoreboard::route[scoreboard::host_key(host, host_address(host), endpoint, 1'b0)];
    scoreboard::host_out(host, host_address(host), endpoint, payload);
    scoreboard::out_streams[device_key].packets[$].optional = 1'b1;
  endtask

  function automatic scoreboard::stream out_stream(int host, int endpoint);
    return scoreboard::out_streams[scoreboard::route[scoreboard::host_key(host, host_address(host), endpoint, 1'b0)]];
  endfunction

  function automatic longint device_accepted(int address);
    longint total = 0;
    foreach (device.endpoints[index])
      if (device.endpoints[index].address == address) total += device.endpoints[index].accepted;
    return total;
  endfunction

  function automatic longint device_attempts(int address);
    longint total = 0;
    foreach (device.endpoints[index])
      if (device.endpoints[index].address == address)
        total += device.endpoints[index].transactions + device.endpoints[index].pings;
    return total;
  endfunction

  // Transactions of both hosts on one device: the idle check's count bounds take
  // them out of the completed count of the host that owns the address and add
  // them to the attempts of the other host
  task automatic share_device_counts(int address, longint accepted_before, longint attempts_before);
    int owner = (address >= 40);
    count_done_base[owner] += device_accepted(address) - accepted_before;
    count_tried_base[1 - owner] -= device_attempts(address) - attempts_before;
  endtask

  task automatic read_expiries(int host, output int count);
    logic [31:0] value;
    reg_read(host ? REG_COUNT_B : REG_COUNT_A, value);
    count = value[31:16];
  endtask

  // Polling of a bulk IN endpoint until stop_background
  task automatic poll_in(int host, int endpoint);
    fork
      begin
        active_streams[host]++;
        stream_in(host, endpoint, 1000000);
        active_streams[host]--;
      end
    join_none
  endtask

  task automatic send_out(int host, int endpoint, int count, int size);
    fork
      begin
        active_streams[host]++;
        stream_out(host, endpoint, endpoint, count, size);
        active_streams[host]--;
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // Resets run
  // ------------------------------------------------------------------

  // A host reset while a late device answer is due
  // Devices answer 24 (host A) and 18 (host B) clocks after each packet. VBUS A
  // falls 0 to 3 clocks after the TX CMD of a host A IN token, then 0 and 3
  // clocks after a host A OUT token. The device model fails any packet that the
  // link starts before the answer, and an OUT token that is not followed by its
  // data packet or by silence until the response timeout.
  localparam int LATE_ANSWER_A = 24;
  localparam int LATE_ANSWER_B = 18;

  task automatic late_answer_resets();
    device_endpoint late_in_a;
    device_endpoint late_in_b;
    device_endpoint late_out;
    int             hits = 0;
    watchdog_limit = $realtime + 5ms;
    step = "Host A reset while a late device answer is due";
    add_context(0, 4, TYPE_BULK, 1'b1, 4, 20, 4, 512);
    add_context(0, 5, TYPE_BULK, 1'b0, 5, 20, 5, 512);
    add_context(1, 4, TYPE_BULK, 1'b1, 4, 40, 4, 512);
    late_in_a = device.find(20, 4, 1'b1);
    late_in_b = device.find(40, 4, 1'b1);
    late_out = device.find(20, 5, 1'b0);
    late_in_a.response_delay = LATE_ANSWER_A;
    late_in_b.response_delay = LATE_ANSWER_B;
    late_out.response_delay = LATE_ANSWER_A;
    poll_in(1, 4);

    // Host A's tokens keep turns with host B's only while host A polls in step,
    // since its endpoint is fetched once for each NAK at its port. The fall is
    // aimed at the IN token that follows a host A token and a host B token, and
    // a round whose token is not host A's late IN is run again at the same offset.
    for (int round = 0; round < 24 && hits < 4; round++) begin
      int     offset = hits;
      string  where = $sformatf("VBUS A fall %0d clocks after a host A IN token", offset);
      bit     found = 1'b0;
      int     earlier_address = 0;
      longint tokens;
      longint aborts;
      longint fetches;
      poll_in(0, 4);
      for (int attempt = 0; attempt < 400 && !found; attempt++) begin
        longint starts = device.u_phy.transmit_starts;
        while (device.u_phy.transmit_starts == starts) @(posedge ulpi_d_clk);
        found = device.u_phy.transmit_pid == PID_IN && device.last_token_address == 40 && earlier_address == 20;
        earlier_address = device.last_token_address;
      end
      check(found, {where, ": no IN token after a host A token and a host B token in turn"});
      repeat (offset) @(posedge ulpi_d_clk);
      tokens = device.tokens;
      aborts = device.aborts_in_reset;
      fetches = late_in_a.transactions;
      fork
        begin
          while (device.tokens == tokens && device.aborts_in_reset == aborts) @(posedge ulpi_d_clk);
          if (device.aborts_in_reset != aborts || late_in_a.transactions != fetches) hits++;
        end
      join_none
      host_reset(0, 1'b1, where);
      recover_host(0, where);
    end
    check(hits == 4, $sformatf("VBUS A fell during a host A IN token at %0d of 4 offsets", hits));

    // The same between an OUT token and its data packet
    for (int offset = 0; offset <= 3; offset += 3) begin
      string where = $sformatf("VBUS A fall %0d clocks after a host A OUT token", offset);
      bit    found = 1'b0;
      send_out(0, 5, 40, 64);
      for (int attempt = 0; attempt < 200 && !found; attempt++) begin
        longint starts = device.u_phy.transmit_starts;
        while (device.u_phy.transmit_starts == starts) @(posedge ulpi_d_clk);
        found = device.u_phy.transmit_pid == PID_OUT;
      end
      check(found, {where, ": no host A OUT token"});
      while (device.u_phy.in_transmit()) @(posedge ulpi_d_clk);
      repeat (offset) @(posedge ulpi_d_clk);
      host_reset(0, 1'b1, where);
      recover_host(0, where);
    end
    stop_background(1);
    wait_drained(200us, "late device answers");
  endtask

  // No transaction before the first SOF after the port is released
  // Host A's bulk waits while CONTROL bit 2 is cleared, and again while bit 6
  // drives a bus reset. The device model fails a token that comes ahead of the
  // first SOF after each release.
  task automatic sof_after_release();
    logic [31:0] holds[2] = '{CONTROL_POWER, CONTROL_POWER | CONTROL_RUN | CONTROL_BUS_RESET};
    string       names[2] = '{"downstream run cleared", "bus reset"};
    watchdog_limit = $realtime + 1500us;
    step = "No transaction before the first SOF after a release";
    send_out(0, 1, 1000, 512);
    #20us;
    foreach (holds[i]) begin
      realtime give_up;
      longint  sofs;
      reg_write(REG_CONTROL, holds[i]);
      #30us;
      sofs = device.sof_count;
      device.await_sof = 1'b1;
      reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
      device.u_phy.send_bytes('{});
      device.resync_sof();
      give_up = $realtime + 250us;
      while (device.sof_count == sofs && $realtime < give_up) #1us;
      check(device.sof_count != sofs, $sformatf("no SOF within 250 us after the %s ended", names[i]));
      device.await_sof = 1'b0;
    end
    stop_background(0);
    wait_drained(200us, "SOF after a release");
  endtask

  // ------------------------------------------------------------------
  // Timers run
  // ------------------------------------------------------------------

  // Isochronous IN of one host while every fifth of its SOFs has a bad CRC5
  // The first damaged SOF opens a frame. Each token must get its packet under
  // the PID of its place in the microframe, and FRAME_NUMBERS must carry the
  // host's microframe, which begins where its SOF was due (USB 2.0 section 8.4.3).
  task automatic damaged_sof_reader(int host, int endpoint, int mult);
    longint first;
    longint last;
    int     started = 0;
    int     lagging = 0;
    if (host == 0) first = host_a.sof_count + (8 - host_a.microframe) % 8;
    else first = host_b.sof_count + (8 - host_b.microframe) % 8;
    while (first < (host ? host_b.sof_count : host_a.sof_count) + 3) first += 8;
    last = first + 6;
    if (host == 0) begin
      host_a.sof_damage_first = first;
      host_a.sof_damage_period = 5;
    end else begin
      host_b.sof_damage_first = first;
      host_b.sof_damage_period = 5;
    end
    forever begin
      longint       number;
      logic [13:0]  expected;
      bit           damaged;
      realtime      sof_time;
      logic [31:0]  value;
      string        where;
      host_wait_sof(host);
      sof_time = $realtime;
      number = (host ? host_b.sof_count : host_a.sof_count) - 1;
      expected = (host ? {host_b.frame, host_b.microframe} : {host_a.frame, host_a.microframe}) - 14'd1;
      damaged = number >= first && (number - first) % 5 == 0;
      where = $sformatf("host %0d microframe %0d.%0d", host, expected[13:3], expected[2:0]);
      if (damaged) where = {where, " after a damaged SOF"};
      for (int k = 1; k <= mult; k++) begin
        int           result;
        byte unsigned pid;
        byte unsigned payload[$];
        byte unsigned due = (mult - k == 2) ? PID_DATA2 : (mult - k == 1) ? PID_DATA1 : PID_DATA0;
        host_iso_in(host, endpoint, result, pid, payload);
        check(result == RESULT_DATA, $sformatf("%s: isochronous IN token %0d of %0d answered %0d", where, k, mult, result));
        if (result != RESULT_DATA) continue;
        check(pid == due, $sformatf("%s: isochronous IN token %0d of %0d carried PID %1h, %1h expected",
                                    where, k, mult, pid, due));
        if (payload.size() == 0) begin
          check(started == 0, $sformatf("%s: isochronous IN token %0d of %0d got a zero-length packet after its stream had started",
                                        where, k, mult));
        end else begin
          started++;
          scoreboard::host_in(host, host_address(host), endpoint, payload);
        end
      end

      // Read well inside the microframe
      while ($realtime < sof_time + 20us) #1us;
      reg_read(REG_FRAME_NUMBERS, value);
      value = host ? value[29:16] : value[13:0];
      if (value[13:0] != expected) lagging++;
      check(value[13:0] == expected, $sformatf("%s: FRAME_NUMBERS reads %0d.%0d for the host", where, value[13:3],
                                               value[2:0]));
      if (number >= last) break;
    end
    $display("host %0d damaged SOFs: %0d packets, %0d FRAME_NUMBERS reads behind", host, started, lagging);
    if (host == 0) host_a.sof_damage_period = 0;
    else host_b.sof_damage_period = 0;
  endtask

  task automatic damaged_sof_case();
    watchdog_limit = $realtime + 3ms;
    step = "Isochronous IN and FRAME_NUMBERS across damaged SOFs";
    add_context(0, 3, TYPE_ISOCHRONOUS, 1'b1, 3, 22, 1, 100, 0, 3);
    add_context(1, 3, TYPE_ISOCHRONOUS, 1'b1, 3, 42, 1, 100, 0, 1);
    set_generated(22, 1);
    set_generated(42, 1);
    fork
      damaged_sof_reader(0, 3, 3);
      damaged_sof_reader(1, 3, 1);
    join
  endtask

  // ------------------------------------------------------------------
  // Control run
  // ------------------------------------------------------------------

  // Control transfers of one host on a device whose endpoint 0 both hosts use
  // A control read checks its data against the device's answer to its own wValue,
  // and the device checks the data stage of a write at its status stage.
  task automatic shared_read(int host, int value, int length, string where);
    byte unsigned request_bytes[$];
    byte unsigned payload[$];
    byte unsigned empty[$];
    int           result;
    int           got = 0;
    int           wrong = 0;
    int           tries = 0;
    request(8'hC0, 8'h01, value, 0, length, request_bytes);
    host_setup(host, request_bytes, result);
    check(result == RESULT_ACK, $sformatf("%s: SETUP answered %0d", where, result));
    while (got < length && tries < 200) begin
      host_bulk_in(host, 0, result, payload);
      tries++;
      if (result == RESULT_DATA) begin
        foreach (payload[i]) if (payload[i] != device.control_byte(request_bytes, got + i)) wrong++;
        got += payload.size();
        if (payload.size() < 64) break;
      end else if (result == RESULT_NAK) begin
        #2us;
      end else begin
        break;
      end
    end
    check(got == length && wrong == 0,
          $sformatf("%s: data stage brought %0d of %0d bytes, %0d of them not the device's answer to this request (USB 2.0 section 8.5.3)",
                    where, got, length, wrong));
    tries = 0;
    do begin
      host_bulk_out(host, 0, empty, result);
      tries++;
      if (result == RESULT_NAK) #2us;
    end while (result == RESULT_NAK && tries < 200);
    check(result == RESULT_ACK || result == RESULT_NYET, $sformatf("%s: status OUT answered %0d", where, result));
  endtask

  task automatic shared_write(int host, int value, int length, string where);
    byte unsigned request_bytes[$];
    byte unsigned payload[$];
    int           result;
    int           tries;
    request(8'h40, 8'h02, value, 0, length, request_bytes);
    host_setup(host, request_bytes, result);
    check(result == RESULT_ACK, $sformatf("%s: SETUP answered %0d", where, result));
    for (int first = 0; first < length; first += 64) begin
      payload.delete();
      for (int i = first; i < length && i < first + 64; i++) payload.push_back(device.control_byte(request_bytes, i));
      tries = 0;
      do begin
        host_bulk_out(host, 0, payload, result);
        tries++;
        if (result == RESULT_NAK) #2us;
      end while (result == RESULT_NAK && tries < 200);
      check(result == RESULT_ACK || result == RESULT_NYET,
            $sformatf("%s: data packet at byte %0d answered %0d", where, first, result));
    end
    tries = 0;
    do begin
      host_bulk_in(host, 0, result, payload);
      tries++;
      if (result != RESULT_DATA) #2us;
    end while (result == RESULT_NAK && tries < 200);
    check(result == RESULT_DATA && payload.size() == 0,
          $sformatf("%s: status stage ended with %0d and %0d bytes", where, result, payload.size()));
  endtask

  task automatic shared_transfers(int host);
    for (int number = 0; number < 5; number++) begin
      int    value = (host ? 16'h2200 : 16'h1100) + number;
      string where;
      if (number % 2 == 0) begin
        int length = random_range(64, 300);
        where = $sformatf("host %0d control read %0d of %0d bytes on device 40", host, number, length);
        shared_read(host, value, length, where);
      end else begin
        int length = random_range(1, 120);
        where = $sformatf("host %0d control write %0d of %0d bytes on device 40", host, number, length);
        shared_write(host, value, length, where);
      end
    end
  endtask

  task automatic shared_control();
    longint accepted = device_accepted(40);
    longint attempts = device_attempts(40);
    watchdog_limit = $realtime + 1500us;
    step = "Control transfers of both hosts on one device";
    forget_contexts(0, 0, 0);
    add_context(0, 0, TYPE_CONTROL, 1'b0, 0, 40, 0, 64);
    device.answer_control[40] = 1'b1;
    fork
      shared_transfers(0);
      shared_transfers(1);
    join
    device.answer_control.delete(40);
    share_device_counts(40, accepted, attempts);
  endtask

  // A control read whose SETUP strikes out, then the halted bit cleared
  // The device misses the SETUP three times. One host IN is placed at a swept
  // offset from the end of the last SETUP attempt, so that its NAK meets the
  // strike-out. Once software clears the halted bit, nothing of the failed
  // transfer may go to the device (USB 2.0 section 8.5.3).
  task automatic struck_out_control();
    device_endpoint setup_sink;
    int             stray = 0;
    watchdog_limit = $realtime + 2ms;
    step = "Struck-out control read, then the halted bit cleared";
    forget_contexts(0, 0, 0);
    add_context(0, 0, TYPE_CONTROL, 1'b0, 0, 33, 0, 64);
    setup_sink = device.find(33, 0, 1'b0);
    setup_sink.silent = 1'b1;
    for (int round = 0; round < 32; round++) begin
      byte unsigned bytes[$];
      byte unsigned payload[$];
      logic [31:0]  value;
      longint       attempts = setup_sink.transactions;
      longint       end_cycle;
      longint       tokens;
      int           result;
      int           tries = 0;
      string        where = $sformatf("struck-out control read %0d", round);
      realtime      give_up;

      request(8'h80, 8'h06, 16'h0100, 0, random_range(1, 64), bytes);
      host_setup(0, bytes, result);
      check(result == RESULT_ACK, $sformatf("%s: SETUP answered %0d", where, result));
      host_bulk_in(0, 0, result, payload);
      give_up = $realtime + 100us;
      while (setup_sink.transactions < attempts + 3 && $realtime < give_up) @(posedge ulpi_d_clk);
      end_cycle = device.u_phy.cycle;
      while (device.u_phy.cycle < end_cycle + 70 + 2 * round) @(posedge ulpi_d_clk);
      do begin
        host_bulk_in(0, 0, result, payload);
        tries++;
        if (result == RESULT_NAK) repeat (30) @(posedge usb_clk);
      end while (result == RESULT_NAK && tries < 100);
      check(result == RESULT_STALL, $sformatf("%s: data stage ended with %0d, STALL expected after three strikes", where, result));
      context_read(0, 0, 1, value);
      check(value[13], $sformatf("%s: context word 1 reads %08h, halted expected", where, value));
      reg_expect(REG_IRQ_STATUS, 32'h40, 32'h40, {where, ": transaction error flag"});
      reg_write(REG_IRQ_STATUS, 32'h40);

      // Software clears the halted bit, and the device must see nothing of the old transfer
      tokens = device.tokens;
      context_write(0, 0, 1, value & ~32'h2000);
      give_up = $realtime + 3us;
      while ($realtime < give_up) begin
        @(posedge ulpi_d_clk);
        if (device.tokens != tokens) begin
          tokens = device.tokens;
          if (device.last_token_address == 33 && device.last_token_pid != PID_SETUP) stray++;
          check(device.last_token_address != 33 || device.last_token_pid == PID_SETUP,
                $sformatf("%s: token %1h to 33.0 after the halted bit was cleared, with no SETUP before it",
                          where, device.last_token_pid));
        end
      end
    end
    setup_sink.silent = 1'b0;
    $display("struck-out control reads: %0d stray tokens after the halted bit was cleared", stray);
  endtask

  task automatic control_downstream_cases();
    shared_control();
    struck_out_control();
  endtask

  // ------------------------------------------------------------------
  // Run: schedule
  // ------------------------------------------------------------------

  // Host A's SET_CONFIGURATION on a device that host B uses as well
  // Device 10 carries host A's contexts 0 (control) and 5 (endpoint 1 OUT), its
  // only ones, and host B's contexts 13 (endpoint 2 OUT) and 14 (endpoint 3 IN),
  // every toggle at DATA1. Host B's contexts must get their device-side toggle
  // cleared and keep their host-side toggle, so that its next packets meet the
  // device's toggles.
  task automatic shared_configuration();
    byte unsigned bytes[$];
    byte unsigned payload[$];
    logic [31:0]  value;
    longint       accepted = device_accepted(10);
    longint       attempts = device_attempts(10);
    int           result;
    int           tries = 0;
    watchdog_limit = $realtime + 1ms;
    step = "SET_CONFIGURATION of one host on a shared device";
    add_context(0, 0, TYPE_CONTROL, 1'b0, 0, 10, 0, 64);
    add_context(0, 5, TYPE_BULK, 1'b0, 5, 10, 1, 512);
    add_context(1, 13, TYPE_BULK, 1'b0, 13, 10, 2, 512);
    add_context(1, 14, TYPE_BULK, 1'b1, 14, 10, 3, 512);
    stream_out(0, 5, 5, 1, 100);
    stream_out(1, 13, 13, 1, 100);
    fill_device_in(10, 3, 1, 64, 14);
    stream_in(1, 14, 1);
    wait_drained(100us, "toggles of device 10 raised");
    #5us;
    for (int index = 13; index <= 14; index++) begin
      context_read(1, index, 1, value);
      check(value[12:11] == 2'b11, $sformatf("before SET_CONFIGURATION: host B context %0d word 1 reads %08h, both toggles 1 expected",
                                             index, value));
    end

    request(8'h00, 8'h09, 1, 0, 0, bytes);
    send_setup(0, bytes, "SET_CONFIGURATION of host A on device 10");
    status_in(0, "SET_CONFIGURATION of host A on device 10");
    host_a.clear_toggles();
    for (int index = 13; index <= 14; index++) begin
      context_read(1, index, 1, value);
      check(value[12:11] == 2'b01,
            $sformatf("host B context %0d of device 10 word 1 reads %08h after host A's SET_CONFIGURATION, device-side toggle 0 and host-side toggle 1 expected (USB 2.0 section 9.4.7)",
                      index, value));
    end

    // Host B's next packets each way, then host A's
    stream_out(1, 13, 13, 1, 100);
    fill_device_in(10, 3, 1, 64, 15);
    do begin
      host_bulk_in(1, 14, result, payload);
      tries++;
      if (result != RESULT_DATA) #3us;
    end while (result != RESULT_DATA && tries < 40);
    check(result == RESULT_DATA,
          $sformatf("host B IN of device 10 got no data in %0d tries after host A's SET_CONFIGURATION (USB 2.0 section 9.4.7)", tries));
    if (result == RESULT_DATA) scoreboard::host_in(1, HOST_ADDRESS_B, 14, payload);
    stream_out(0, 5, 5, 1, 100);
    wait_drained(100us, "after SET_CONFIGURATION on a shared device");
    share_device_counts(10, accepted, attempts);
  endtask

  // Interrupt OUT of one host, one packet every period microframes
  task automatic interrupt_writer(int host, int endpoint, int period, int count);
    int sent = 0;
    for (int attempt = 0; attempt < 3 * count && sent < count; attempt++) begin
      byte unsigned payload[$];
      int           result;
      repeat (period) host_wait_sof(host);
      make_payload(host, endpoint, sequence_out[host][endpoint], 64, payload);
      host_bulk_out(host, endpoint, payload, result);
      if (result == RESULT_ACK || result == RESULT_NYET) begin
        expected_out(host, endpoint, payload);
        sequence_out[host][endpoint]++;
        sent++;
      end
    end
  endtask

  // Interrupt OUT NAKed once downstream is retried at the next interval
  task automatic interrupt_out_retry();
    device_endpoint sink[2];
    int             earlier[2];
    realtime        give_up;
    watchdog_limit = $realtime + 2500us;
    step = "Interrupt OUT NAKed once downstream";
    add_context(0, 1, TYPE_INTERRUPT, 1'b0, 1, 26, 1, 64, 1, 1);
    add_context(1, 1, TYPE_INTERRUPT, 1'b0, 1, 46, 1, 64, 0, 1);
    sink[0] = device.find(26, 1, 1'b0);
    sink[1] = device.find(46, 1, 1'b0);
    for (int host = 0; host < 2; host++) begin
      sink[host].nak_period = 2;
      sink[host].nak_phase = 1;
      read_expiries(host, earlier[host]);
    end
    fork
      interrupt_writer(0, 1, 2, 6);
      interrupt_writer(1, 1, 1, 6);
    join
    give_up = $realtime + 300us;
    while ((sink[0].accepted < 6 || sink[1].accepted < 6) && $realtime < give_up) #5us;
    for (int host = 0; host < 2; host++) begin
      int expired;
      read_expiries(host, expired);
      expired -= earlier[host];
      check(sink[host].accepted == 6 && out_stream(host, 1).dropped == 0 && expired == 0,
            $sformatf("interrupt OUT of host %0d every %0d microframes, each NAKed once: %0d of 6 packets delivered, %0d expired (specification, downstream answers: NAK retried at the next interval)",
                      host, 2 - host, sink[host].accepted, expired));
      sink[host].nak_period = 0;
    end
  endtask

  // Interrupt IN whose device NAKs three fetches, then has five packets
  task automatic interrupt_in_reader(int host, int endpoint, output int got);
    got = 0;
    for (int microframe = 0; microframe < 24 && got < 5; microframe++) begin
      byte unsigned payload[$];
      int           result;
      host_wait_sof(host);
      host_bulk_in(host, endpoint, result, payload);
      if (result == RESULT_DATA) begin
        scoreboard::host_in(host, host_address(host), endpoint, payload);
        got++;
      end
    end
  endtask

  task automatic interrupt_in_retry();
    int earlier[2];
    int got[2];
    watchdog_limit = $realtime + 3500us;
    step = "Interrupt IN NAKed three times downstream";
    add_context(0, 2, TYPE_INTERRUPT, 1'b1, 2, 26, 2, 32, 0, 1);
    add_context(1, 2, TYPE_INTERRUPT, 1'b1, 2, 46, 2, 32, 0, 1);
    for (int host = 0; host < 2; host++) begin
      int address = host ? 46 : 26;
      fill_device_in(address, 2, 5, 32, 16 + host);
      set_nak_count(address, 2, 1'b1, 3);
      read_expiries(host, earlier[host]);
    end
    fork
      interrupt_in_reader(0, 2, got[0]);
      interrupt_in_reader(1, 2, got[1]);
    join
    for (int host = 0; host < 2; host++) begin
      int expired;
      read_expiries(host, expired);
      expired -= earlier[host];
      check(got[host] == 5 && expired == 0,
            $sformatf("interrupt IN of host %0d every microframe, device NAKing three fetches: %0d of 5 packets in 24 microframes, %0d fetches expired (specification, downstream answers: NAK retried at the next interval)",
                      host, got[host], expired));
    end
  endtask

  // High-bandwidth isochronous OUT, every transaction of each host microframe
  task automatic high_bandwidth_writer(int host, int endpoint, int mult, int low, int high, int count);
    for (int microframe = 0; microframe < count; microframe++) begin
      host_wait_sof(host);
      for (int k = 1; k <= mult; k++) begin
        host_request item = new;
        item.kind = REQUEST_ISO_OUT;
        item.endpoint = endpoint;
        item.pid = (k < mult) ? PID_MDATA : (mult == 3) ? PID_DATA2 : (mult == 2) ? PID_DATA1 : PID_DATA0;
        make_payload(host, endpoint, sequence_out[host][endpoint], random_range(low, high), item.payload);
        sequence_out[host][endpoint]++;
        expected_out(host, endpoint, item.payload);
        host_run(host, item);
      end
    end
  endtask

  // Host A sends 2 x 513 to 1,024 bytes a microframe and host B 3 x 300 to 512.
  // The device model checks the PIDs of each downstream microframe (USB 2.0
  // section 5.9.2), and every packet must arrive.
  task automatic high_bandwidth_out();
    device_endpoint sink[2];
    logic [31:0]    value;
    realtime        give_up;
    int             sent[2] = '{16, 24};
    watchdog_limit = $realtime + 2500us;
    step = "High-bandwidth isochronous OUT";
    add_context(0, 3, TYPE_ISOCHRONOUS, 1'b0, 3, 27, 1, 1024, 0, 2);
    add_context(1, 3, TYPE_ISOCHRONOUS, 1'b0, 3, 47, 1, 512, 0, 3);
    for (int host = 0; host < 2; host++) begin
      context_read(host, 3, 0, value);
      check(value[0], $sformatf("high-bandwidth isochronous OUT context of host %0d refused (%08h)", host, value));
    end
    sink[0] = device.find(27, 1, 1'b0);
    sink[1] = device.find(47, 1, 1'b0);
    fork
      high_bandwidth_writer(0, 3, 2, 513, 1024, 8);
      high_bandwidth_writer(1, 3, 3, 300, 512, 8);
    join
    give_up = $realtime + 300us;
    while ((sink[0].accepted < sent[0] || sink[1].accepted < sent[1]) && $realtime < give_up) #5us;
    for (int host = 0; host < 2; host++)
      check(sink[host].accepted == sent[host] && out_stream(host, 3).dropped == 0,
            $sformatf("high-bandwidth isochronous OUT of host %0d, %0d transactions a microframe: %0d of %0d packets delivered (specification, Isochronous transfers)",
                      host, sent[host] / 8, sink[host].accepted, sent[host]));
  endtask

  // Isochronous streams of host B while bulk OUT that its devices NAK fills the store
  // until every bulk endpoint is NAKed
  task automatic periodic_beside_full_store();
    device_endpoint sink;
    int             taken = 1;
    int             answered = 0;
    int             tokens = 8;
    realtime        give_up;
    watchdog_limit = $realtime + 2ms;
    step = "Isochronous streams beside a store full of bulk OUT";
    for (int i = 1; i <= 7; i++) begin
      add_context(1, 3 + i, TYPE_BULK, 1'b0, 3 + i, 48, i, 512);
      set_nak_count(48, i, 1'b0, 1000000);
    end
    add_context(1, 11, TYPE_ISOCHRONOUS, 1'b1, 11, 49, 1, 100, 0, 1);
    add_context(1, 12, TYPE_ISOCHRONOUS, 1'b0, 12, 49, 2, 100, 0, 1);
    set_generated(49, 1);
    sink = device.find(49, 2, 1'b0);
    for (int round = 0; round < 4 && taken != 0; round++) begin
      taken = 0;
      for (int endpoint = 4; endpoint <= 10; endpoint++) begin
        byte unsigned payload[$];
        int           result;
        make_payload(1, endpoint, sequence_out[1][endpoint], 512, payload);
        host_bulk_out(1, endpoint, payload, result);
        if (result == RESULT_ACK || result == RESULT_NYET) begin
          scoreboard::host_out(1, HOST_ADDRESS_B, endpoint, payload);
          sequence_out[1][endpoint]++;
          taken++;
        end
      end
    end
    check(taken == 0, "host B store still took bulk OUT after four rounds of seven packets");

    for (int microframe = 0; microframe < tokens; microframe++) begin
      byte unsigned payload[$];
      byte unsigned pid;
      int           result;
      host_wait_sof(1);
      host_iso_in(1, 11, result, pid, payload);
      if (result == RESULT_DATA && payload.size() != 0) begin
        answered++;
        scoreboard::host_in(1, HOST_ADDRESS_B, 11, payload);
      end
      make_payload(1, 12, sequence_out[1][12], 100, payload);
      sequence_out[1][12]++;
      expected_out(1, 12, payload);
      host_iso_out(1, 12, payload);
    end
    give_up = $realtime + 300us;
    while (sink.accepted < tokens && $realtime < give_up) #5us;
    check(answered >= tokens - 2 && sink.accepted == tokens && out_stream(1, 12).dropped == 0,
          $sformatf("host B isochronous streams beside a full store: IN data on %0d of %0d tokens (the first two start the stream), OUT %0d of %0d packets delivered (specification, Isochronous transfers)",
                    answered, tokens, sink.accepted, tokens));
    for (int i = 1; i <= 7; i++) set_nak_count(48, i, 1'b0, 0);
    wait_drained(300us, "bulk behind the periodic streams", 1);
  endtask

  // Host B's isochronous OUT across a bus reset, with host A's bulk queued first
  // Each stored packet must expire at its deadline during the reset, and no
  // packet may reach the device later than four microframes after it was sent.
  localparam realtime BUS_RESET_HOLD = 1ms;
  localparam realtime ISOCHRONOUS_AGE_MAX = 500us;

  task automatic bus_reset_expiry();
    realtime sent_at[int];
    realtime oldest = 0;
    int      late = 0;
    int      during = 0;
    int      after = 0;
    int      counted;
    bit      holding = 1'b0;
    bit      running = 1'b1;
    realtime hold_start;
    realtime hold_end;
    watchdog_limit = $realtime + 3ms;
    step = "Isochronous OUT across a bus reset";
    add_context(0, 4, TYPE_BULK, 1'b0, 4, 28, 1, 512);
    read_expiries(1, counted);
    fork
      // One packet a host microframe until the reset has been over for four
      while (running) begin
        byte unsigned payload[$];
        int           number = sequence_out[1][12];
        host_wait_sof(1);
        if (!running) break;
        make_payload(1, 12, number, 100, payload);
        sequence_out[1][12]++;
        sent_at[number] = $realtime;
        if (holding) during++;
        else if (hold_end != 0) after++;
        expected_out(1, 12, payload);
        host_iso_out(1, 12, payload);
      end

      // Age of every packet of the stream at the device
      begin
        longint deliveries = device.out_deliveries;
        while (running) begin
          @(posedge ulpi_d_clk);
          if (device.out_deliveries != deliveries) begin
            byte unsigned payload[$] = device.last_out_payload;
            deliveries = device.out_deliveries;
            if (payload.size() == 100 && payload[0] == 8'hA1 && payload[1] == 8'd12) begin
              int      number = {payload[2], payload[3]};
              realtime age = device.last_out_time - sent_at[number];
              if (age > oldest) oldest = age;
              if (age > ISOCHRONOUS_AGE_MAX) late++;
              check(age <= ISOCHRONOUS_AGE_MAX,
                    $sformatf("host B isochronous OUT packet %0d reached the device %0t after it was sent, past its deadline (specification, Isochronous transfers)",
                              number, age));
            end
          end
        end
      end

      begin
        int expired;
        repeat (2) host_wait_sof(1);
        send_out(0, 4, 16, random_range(256, 512));
        #30us;
        reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN | CONTROL_BUS_RESET);
        hold_start = $realtime;
        holding = 1'b1;
        #(BUS_RESET_HOLD - 10us);
        read_expiries(1, expired);
        expired -= counted;
        check(2 * expired >= during - 2,
              $sformatf("bus reset of %0t: host B counted %0d expiries while it lasted, for %0d isochronous OUT packets sent in it (interface specification, CONTROL bit 6)",
                        BUS_RESET_HOLD, expired, during));
        #10us;
        holding = 1'b0;
        reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
        hold_end = $realtime;
        device.u_phy.send_bytes('{});
        device.resync_sof();
        repeat (4) host_wait_sof(1);
        #50us;
        running = 1'b0;
      end
    join
    $display("bus reset: %0d packets sent in it, %0d after, oldest delivered %0t after it was sent, %0d late",
             during, after, oldest, late);
    stop_background(0);
    wait_drained(200us, "isochronous OUT across a bus reset");

    // The expiries are cleared with host B's counters by its reset
    host_reset(1, 1'b0, "host B reset after the bus reset");
    new_session(1);
    forget_contexts(1, 0, 15);
  endtask

  // Retries and holds of periodic traffic leave a periodic backlog, in which the
  // downstream microframe is 7,497 clocks long (specification, Isochronous transfers)
  task automatic run_schedule();
    watchdog_limit = 2ms;
    device.short_microframes = 1'b1;
    bring_up();
    start_hosts();
    wait_locked();
    shared_configuration();
    interrupt_out_retry();
    interrupt_in_retry();
    high_bandwidth_out();
    periodic_beside_full_store();
    bus_reset_expiry();
    groups_beside_bulk();
    split_groups();
  endtask

  // ------------------------------------------------------------------
  // Control run, device 15 shared by both hosts
  // ------------------------------------------------------------------

  // Host A's SET_INTERFACE(1) on device 15, where host B's context 12 belongs to
  // interface 1 and context 13 to interface 3. Only context 12 gets its
  // device-side toggle cleared, and both keep their host-side toggle.
  task automatic shared_set_interface();
    byte unsigned bytes[$];
    logic [31:0]  value;
    logic [1:0]   expected[2] = '{2'b01, 2'b11};
    watchdog_limit = $realtime + 1ms;
    step = "SET_INTERFACE of one host on a shared device";
    forget_contexts(0, 0, 0);
    add_context(0, 0, TYPE_CONTROL, 1'b0, 0, 15, 0, 64);
    add_context(1, 12, TYPE_BULK, 1'b0, 12, 15, 1, 512);
    add_context(1, 13, TYPE_BULK, 1'b0, 13, 15, 2, 512);
    set_interface_field(1, 12, 1);
    set_interface_field(1, 13, 3);
    stream_out(1, 12, 12, 1, 64);
    stream_out(1, 13, 13, 1, 64);
    wait_drained(100us, "toggles of device 15 raised", 1);
    #5us;

    request(8'h01, 8'h0B, 0, 1, 0, bytes);
    send_setup(0, bytes, "SET_INTERFACE(1) of host A on device 15");
    status_in(0, "SET_INTERFACE(1) of host A on device 15");
    for (int index = 12; index <= 13; index++) begin
      context_read(1, index, 1, value);
      check(value[12:11] == expected[index - 12],
            $sformatf("host B context %0d of interface %0d on device 15 word 1 reads %08h after host A's SET_INTERFACE(1), toggles %02b expected (specification, Control transfers)",
                      index, (index == 12) ? 1 : 3, value, expected[index - 12]));
    end
    stream_out(1, 12, 12, 1, 64);
    stream_out(1, 13, 13, 1, 64);
    wait_drained(100us, "after SET_INTERFACE on a shared device", 1);
  endtask

  // Host A's control write on device 15 gets its SETUP and, 8 host microframes
  // later, one data packet, and is then left. Host B's SETUP to the same device
  // waits until 127 host A microframes have passed since that data packet, while
  // host A's bulk OUT on another device goes on.
  task automatic abandoned_transfer();
    byte unsigned written[$];
    byte unsigned bytes[$];
    byte unsigned payload[$];
    longint       setups;
    longint       last_use = 0;
    longint       forwarded = 0;
    bit           running = 1'b1;
    int           result;
    watchdog_limit = $realtime + 22ms;
    step = "Control transfer left by its host on a shared device";
    forget_contexts(1, 0, 0);
    add_context(1, 0, TYPE_CONTROL, 1'b0, 0, 15, 0, 64);

    device.answer_control[15] = 1'b1;
    request(8'h40, 8'h21, 0, 0, 64, written);
    host_setup(0, written, result);
    check(result == RESULT_ACK, $sformatf("SETUP of host A's control write answered %s", result_name(result)));
    #20us;
    setups = device.setups;
    request(8'h40, 8'h05, 0, 0, 0, bytes);
    host_setup(1, bytes, result);
    check(result == RESULT_ACK, $sformatf("host B's SETUP answered %s", result_name(result)));
    fork
      begin
        repeat (8) host_wait_sof(0);
        for (int i = 0; i < 64; i++) payload.push_back(device.control_byte(written, i));
        host_bulk_out(0, 0, payload, result);
        check(result == RESULT_ACK || result == RESULT_NYET,
              $sformatf("data packet of host A's control write answered %s", result_name(result)));
        last_use = host_a.sof_count;
      end
      while (running) begin
        repeat (8) host_wait_sof(0);
        if (running) stream_out(0, 1, 1, 1, 64);
      end
      begin
        while (device.setups == setups && (last_use == 0 || host_a.sof_count < 140 + last_use)) @(posedge usb_clk);
        forwarded = host_a.sof_count;
        running = 1'b0;
      end
    join
    $display("host B's SETUP behind a left transfer: forwarded %0d host A microframes after host A's last packet",
             forwarded - last_use);
    check(device.setups != setups && forwarded >= last_use + 126 && forwarded <= last_use + 129,
          $sformatf("host B's SETUP reached shared device 15 %0d host A microframes after host A's last packet of an unfinished control transfer there (%0s), 127 expected (specification, Control transfers)",
                    forwarded - last_use, (device.setups != setups) ? "forwarded" : "still waiting"));
    do begin
      host_bulk_in(1, 0, result, payload);
      if (result == RESULT_NAK) #2us;
    end while (result == RESULT_NAK && $realtime < watchdog_limit - 100us);
    check(result == RESULT_DATA && payload.size() == 0,
          $sformatf("status stage of host B's request after host A's transfer ended with %s and %0d bytes",
                    result_name(result), payload.size()));
    device.answer_control.delete(15);
    wait_drained(100us, "control transfer left by its host");
  endtask

  task automatic shared_device_cases();
    longint accepted = device_accepted(15);
    longint attempts = device_attempts(15);
    shared_set_interface();
    abandoned_transfer();
    share_device_counts(15, accepted, attempts);
  endtask

  // ------------------------------------------------------------------
  // Control run, device 16 shared by both hosts
  // ------------------------------------------------------------------

  // Host A's SET_INTERFACE(5) on device 16 while host B's bulk OUT (context 14) and
  // interrupt IN (context 15) of that interface wait behind device NAKs, both at DATA1.
  // The device answers again from the moment the dock ACKs the downstream status
  // stage, so the first transactions after it are those queued before the request
  // succeeded. The request has set the device's toggles of the interface to DATA0, so
  // host B's queued OUT must go as DATA0 and every packet must pass exactly once.
  task automatic queued_across_set_interface();
    device_endpoint sink;
    device_endpoint source;
    device_endpoint control_in;
    usb_packet      offered[$];
    byte unsigned   bytes[$];
    byte unsigned   payload[$];
    byte unsigned   first_pid = 0;
    longint         accepted = device_accepted(16);
    longint         attempts = device_attempts(16);
    longint         sink_accepted;
    longint         sink_duplicates;
    longint         source_accepted;
    longint         out_naks;
    longint         in_naks;
    longint         status_acks;
    bit             released = 1'b0;
    bit             watching = 1'b1;
    bit             received;
    int             result;
    int             got = 0;
    int             wrong = 0;
    realtime        give_up;
    watchdog_limit = $realtime + 2500us;
    step = "Host B's transactions queued across host A's SET_INTERFACE";
    forget_contexts(0, 0, 0);
    add_context(0, 0, TYPE_CONTROL, 1'b0, 0, 16, 0, 64);
    add_context(1, 14, TYPE_BULK, 1'b0, 14, 16, 1, 512);
    add_context(1, 15, TYPE_INTERRUPT, 1'b1, 15, 16, 2, 64, 1, 1);
    set_interface_field(1, 14, 5);
    set_interface_field(1, 15, 5);
    sink = device.find(16, 1, 1'b0);
    source = device.find(16, 2, 1'b1);
    control_in = device.find(16, 0, 1'b1);

    // Both toggles of host B's contexts at DATA1
    stream_out(1, 14, 14, 1, 100);
    fill_device_in(16, 2, 1, 64, 32);
    read_after_fetch(1, 15, source, 400us, received);
    check(received, "host B interrupt IN of device 16 got no data before SET_INTERFACE");
    wait_drained(100us, "toggles of device 16 raised", 1);
    check(sink.toggle && source.toggle,
          $sformatf("device 16 toggles %0d (OUT 16.1) and %0d (IN 16.2) before SET_INTERFACE, 1 expected",
                    sink.toggle, source.toggle));

    // Host B's OUT and IN wait behind device NAKs
    sink.nak_count = 1000000;
    source.nak_count = 1000000;
    fill_device_in(16, 2, 3, 64, 33);
    foreach (source.source[i]) offered.push_back(source.source[i]);
    out_naks = sink.naks;
    in_naks = source.naks;
    counted_out(1, 14, 100, result, payload);
    check(result == RESULT_ACK || result == RESULT_NYET,
          $sformatf("host B OUT to context 14 answered %s, the packet stored expected", result_name(result)));
    host_bulk_in(1, 15, result, payload);
    check(result == RESULT_NAK, $sformatf("host B interrupt IN of context 15 answered %s, NAK expected", result_name(result)));
    give_up = $realtime + 600us;
    while ((sink.naks < out_naks + 2 || source.naks < in_naks + 1) && $realtime < give_up) #1us;
    check(sink.naks >= out_naks + 2 && source.naks >= in_naks + 1,
          $sformatf("device 16 NAKed %0d OUT and %0d IN attempts of host B, both retried expected",
                    sink.naks - out_naks, source.naks - in_naks));
    sink_accepted = sink.accepted;
    sink_duplicates = sink.duplicates;
    source_accepted = source.accepted;
    status_acks = control_in.accepted;

    fork
      // Device answers from the dock's ACK of the status stage on
      begin
        while (control_in.accepted == status_acks && watching) @(posedge ulpi_d_clk);
        sink.nak_count = 0;
        source.nak_count = 0;
        released = 1'b1;
      end

      // PID of host B's first OUT data packet after that, checked as it starts, ahead of
      // the device's own toggle check at its end
      begin
        longint starts = device.u_phy.transmit_starts;
        while (first_pid == 0 && watching) begin
          @(posedge ulpi_d_clk);
          if (device.u_phy.transmit_starts != starts) begin
            starts = device.u_phy.transmit_starts;
            if (released && device.last_token_address == 16 && device.last_token_pid == PID_OUT
                && device.u_phy.transmit_pid inside {PID_DATA0, PID_DATA1}) begin
              first_pid = device.u_phy.transmit_pid;
              check(first_pid == PID_DATA0,
                    "host B's bulk OUT to device 16, queued when host A's SET_INTERFACE there succeeded, goes downstream as DATA1, DATA0 expected because the request set the device's toggles of the interface to DATA0, so the device drops the packet as a repeat after the dock ACKed it to host B (USB 2.0 sections 8.6 and 9.1.1.5)");
            end
          end
        end
      end

      begin
        request(8'h01, 8'h0B, 0, 5, 0, bytes);
        send_setup(0, bytes, "SET_INTERFACE(5) of host A on device 16");
        status_in(0, "SET_INTERFACE(5) of host A on device 16");
        give_up = $realtime + 100us;
        while ((!released || sink.accepted + sink.duplicates == sink_accepted + sink_duplicates)
               && $realtime < give_up) #1us;
        watching = 1'b0;
      end
    join
    check(released, "host A's SET_INTERFACE on device 16: downstream status stage never ACKed");

    // Host B's OUT
    check(first_pid != 0,
          "host B's bulk OUT to device 16, queued when host A's SET_INTERFACE there succeeded, not sent within 100 us of the request");
    counted_out(1, 14, 100, result, payload);
    wait_drained(100us, "host B OUT across SET_INTERFACE", 1);
    check(sink.accepted == sink_accepted + 2 && sink.duplicates == sink_duplicates,
          $sformatf("device endpoint 16.1 took %0d and dropped %0d as repeats of the 2 OUT packets that the dock ACKed to host B across host A's SET_INTERFACE, each taken exactly once expected (USB 2.0 section 8.6)",
                    sink.accepted - sink_accepted, sink.duplicates - sink_duplicates));

    // Host B's IN
    give_up = $realtime + 1ms;
    while (got < offered.size() && $realtime < give_up) begin
      host_bulk_in(1, 15, result, payload);
      if (result == RESULT_DATA) begin
        bit same = scoreboard::same(payload, offered[got].bytes);
        if (!same) wrong++;
        check(same,
              $sformatf("host B interrupt IN of device 16, queued when host A's SET_INTERFACE there succeeded: packet %0d received is not the device's packet %0d; the device sends DATA0 after the request, and a fetch that takes it as a repeat loses a packet that the dock ACKed downstream (USB 2.0 sections 8.6 and 9.1.1.5)",
                        got + 1, got + 1));
        scoreboard::host_in(1, HOST_ADDRESS_B, 15, payload);
        received_in[1]++;
        got++;
      end else begin
        #3us;
      end
    end
    check(got == offered.size() && wrong == 0 && source.accepted == source_accepted + offered.size(),
          $sformatf("host B interrupt IN of device 16 across host A's SET_INTERFACE: %0d of the device's %0d packets received, %0d of them out of order, %0d ACKed downstream; every packet that the dock ACKs downstream must reach the host (USB 2.0 sections 8.6 and 9.1.1.5)",
                    got, offered.size(), wrong, source.accepted - source_accepted));
    share_device_counts(16, accepted, attempts);
  endtask
