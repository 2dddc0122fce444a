// ------------------------------------------------------------------
// host_cases.svh    Bench cases of host-side protocol rules
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Shared steps
  // ------------------------------------------------------------------

  function automatic string result_name(int result);
    case (result)
      RESULT_ACK:     return "ACK";
      RESULT_NAK:     return "NAK";
      RESULT_STALL:   return "STALL";
      RESULT_NYET:    return "NYET";
      RESULT_TIMEOUT: return "no answer";
      RESULT_DATA:    return "data";
      default:        return "a bad packet";
    endcase
  endfunction

  // Data transactions that a downstream IN endpoint has answered
  function automatic longint data_answers(device_endpoint item);
    return item.transactions - item.naks;
  endfunction

  // OUT that also feeds the scoreboard when the dock takes it
  task automatic counted_out(int host, int endpoint, int size, output int result,
                             output byte unsigned payload[$]);
    make_payload(host, endpoint, sequence_out[host][endpoint], size, payload);
    host_bulk_out(host, endpoint, payload, result);
    if (result == RESULT_ACK || result == RESULT_NYET) begin
      scoreboard::host_out(host, host_address(host), endpoint, payload);
      sequence_out[host][endpoint]++;
    end
  endtask

  // One NAK marks the endpoint, the fetch is waited for, then the host reads
  task automatic read_after_fetch(int host, int endpoint, device_endpoint source, realtime limit,
                                  output bit received);
    int           result;
    byte unsigned payload[$];
    longint       answers = data_answers(source);
    realtime      give_up = $realtime + limit;
    received = 1'b0;
    host_bulk_in(host, endpoint, result, payload);
    if (result == RESULT_NAK) begin
      while (data_answers(source) == answers && $realtime < give_up) #200ns;
      #2us;
      do begin
        host_bulk_in(host, endpoint, result, payload);
        if (result != RESULT_DATA) #2us;
      end while (result != RESULT_DATA && $realtime < give_up);
    end
    if (result == RESULT_DATA) begin
      scoreboard::host_in(host, host_address(host), endpoint, payload);
      received_in[host]++;
      received = 1'b1;
    end
  endtask

  // Control read of one packet, data stage and status stage
  task automatic control_read(int host, int size, realtime limit, string where);
    device_endpoint source = device.find(device_base(host), 0, 1'b1);
    device_endpoint sink = device.find(device_base(host), 0, 1'b0);
    usb_packet      data = new;
    byte unsigned   bytes[$];
    byte unsigned   payload[$];
    byte unsigned   empty[$];
    longint         status_before;
    realtime        give_up;
    int             result;

    make_payload(2, 40 + host, source.next_number, size, data.bytes);
    source.next_number++;
    source.control_data.push_back(data);
    request(8'h80, 8'h06, 16'h0100, 0, size, bytes);
    send_setup(host, bytes, where);

    // Data stage
    give_up = $realtime + limit;
    do begin
      host_bulk_in(host, 0, result, payload);
      if (result != RESULT_DATA) #1us;
    end while (result == RESULT_NAK && $realtime < give_up);
    check(result == RESULT_DATA && payload.size() == size,
          $sformatf("%s: data stage of a %0d-byte control read ended with %s (%0d bytes), data expected (specification, Control transfers)",
                    where, size, result_name(result), payload.size()));
    if (result == RESULT_DATA) scoreboard::host_in(host, host_address(host), 0, payload);

    // Status stage, held until the device has taken its own
    status_before = sink.accepted;
    scoreboard::host_out(host, host_address(host), 0, empty);
    give_up = $realtime + limit;
    do begin
      host_bulk_out(host, 0, empty, result);
      if (result == RESULT_NAK) #1us;
    end while (result == RESULT_NAK && $realtime < give_up);
    check(result == RESULT_ACK,
          $sformatf("%s: status OUT of a control read answered %s for %0t, ACK expected once the downstream status stage succeeds (specification, Control transfers)",
                    where, result_name(result), limit));
    check(result != RESULT_ACK || sink.accepted == status_before + 1,
          $sformatf("%s: status OUT of a control read ACKed before the downstream status stage succeeded (specification, Control transfers)",
                    where));
  endtask

  // Control write whose data packets follow the SETUP at once
  task automatic control_write(int host, int size, string where);
    device_endpoint sink = device.find(device_base(host), 0, 1'b0);
    byte unsigned   bytes[$];
    byte unsigned   chunk[$];
    longint         accepted;
    int             packets = (size + 63) / 64;
    int             result;

    accepted = sink.accepted;
    request(8'h40, 8'h21, size, 0, size, bytes);
    send_setup(host, bytes, where);
    for (int number = 0; number < packets; number++) begin
      int tries = 0;
      int length = (number == packets - 1) ? size - 64 * number : 64;
      make_payload(host, 0, 500 + number, length, chunk);
      do begin
        host_bulk_out(host, 0, chunk, result);
        tries++;
        if (result == RESULT_NAK) #1us;
      end while (result == RESULT_NAK && tries < 200);
      check(result == RESULT_ACK || result == RESULT_NYET,
            $sformatf("%s: data packet %0d answered %s", where, number, result_name(result)));
      if (result == RESULT_ACK || result == RESULT_NYET)
        scoreboard::host_out(host, host_address(host), 0, chunk);
    end
    status_in(host, where);
    check(sink.accepted == accepted + 1 + packets,
          $sformatf("%s: device took %0d packets of a %0d-byte control write, the SETUP and %0d data packets expected (specification, Control transfers)",
                    where, sink.accepted - accepted, size, packets));
  endtask

  // Refused word 0 write: context unchanged, STATUS bit 10 and IRQ bit 8
  task automatic expect_refused(int host, int index, logic [31:0] word, logic [31:0] word0,
                                logic [31:0] word1, string where);
    logic [31:0] value;
    reg_write(REG_IRQ_STATUS, 32'h100);
    context_write(host, index, 0, word);
    context_read(host, index, 0, value);
    check(value === word0,
          $sformatf("%s: word 0 write %08h to host %0d context %0d taken, reads %08h, %08h kept expected (interface specification, Endpoint contexts)",
                    where, word, host, index, value, word0));
    context_read(host, index, 1, value);
    check(value === word1,
          $sformatf("%s: host %0d context %0d word 1 reads %08h after the refused write, %08h before",
                    where, host, index, value, word1));
    reg_expect(REG_STATUS, 32'h400, 32'h400,
               $sformatf("%s: STATUS bit 10 (context refused) after word 0 write %08h", where, word));
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'h100,
               $sformatf("%s: IRQ bit 8 (context refused) after word 0 write %08h", where, word));
    reg_write(REG_IRQ_STATUS, 32'h100);
  endtask

  // ------------------------------------------------------------------
  // Register cases
  // ------------------------------------------------------------------

  // Control type only in contexts 0 to 3
  task automatic control_type_refusal();
    logic [31:0] value;
    int          indexes[2] = '{4, 15};
    step = "Control type outside contexts 0 to 3 is refused";
    watchdog_limit += 200us;
    reg_write(REG_IRQ_STATUS, 32'h100);
    for (int host = 0; host < 2; host++) begin
      foreach (indexes[i]) begin
        string where = $sformatf("control type in host %0d context %0d", host, indexes[i]);
        context_write(host, indexes[i], 0, 32'h0000_0001);
        context_read(host, indexes[i], 0, value);
        check(value[0] === 1'b0, $sformatf("%s: word 0 reads %08h, valid 0 expected", where, value));
        reg_expect(REG_STATUS, 32'h400, 32'h400,
                   {where, ": STATUS bit 10 (context refused), interface specification, Endpoint contexts"});
        reg_expect(REG_IRQ_STATUS, 32'h100, 32'h100,
                   {where, ": IRQ bit 8 (context refused), interface specification, Endpoint contexts"});
        reg_write(REG_IRQ_STATUS, 32'h100);
      end
    end

    // Context 3 takes a control type, and the write clears the refusal
    context_write(0, 3, 0, 32'h0000_0001);
    context_read(0, 3, 0, value);
    check(value === 32'h0000_0001, $sformatf("control type in host A context 3: word 0 reads %08h", value));
    reg_expect(REG_STATUS, 32'h400, 32'h000, "control type in host A context 3: STATUS bit 10");
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'h000, "control type in host A context 3: IRQ bit 8");
    context_write(0, 3, 0, 32'h0000_0008);
    foreach (indexes[i]) begin
      context_write(0, indexes[i], 0, 32'h0000_0008);
      context_write(1, indexes[i], 0, 32'h0000_0008);
    end
  endtask

  // A PAYLOAD_DATA read cut before edge 48 leaves PAYLOAD_ADDRESS alone
  task automatic cut_payload_read();
    logic [31:0] value;
    logic [31:0] word = 32'hC0DE_0040;
    int          cuts[9] = '{8, 9, 12, 16, 17, 24, 32, 40, 47};
    step = "A cut PAYLOAD_DATA read has no effect";
    watchdog_limit += 200us;
    for (int host = 0; host < 2; host++) begin
      logic [31:0] base = {20'h0, host[0], 11'h040};
      reg_write(REG_PAYLOAD_ADDRESS, base);
      reg_write(REG_PAYLOAD_DATA, word ^ host);
      reg_write(REG_PAYLOAD_ADDRESS, base);
      foreach (cuts[i]) begin
        if (host == 1 && i % 3 != 0) continue;
        spi.frame(1'b1, REG_PAYLOAD_DATA, 32'h0, value, cuts[i]);
        reg_expect(REG_PAYLOAD_ADDRESS, 32'hFFF, base,
                   $sformatf("PAYLOAD_ADDRESS after a PAYLOAD_DATA read cut after edge %0d (interface specification, Frame: a frame ended before edge 48 has no effect)",
                             cuts[i]));
      end
      reg_expect(REG_PAYLOAD_DATA, 32'hFFFF_FFFF, word ^ host, "payload word read after the cut frames");
      reg_expect(REG_PAYLOAD_ADDRESS, 32'hFFF, base + 1, "PAYLOAD_ADDRESS after a whole read");
    end
  endtask

  // ------------------------------------------------------------------
  // Context and OUT cases
  // ------------------------------------------------------------------

  // Word 0 writes to a context that holds buffers
  task automatic busy_context_refusal();
    context_t       item;
    context_t       moved;
    device_endpoint sink;
    logic [31:0]    word0;
    logic [31:0]    word1;
    byte unsigned   payload[$];
    int             result;
    longint         accepted;
    step = "A word 0 write to a busy context is refused";
    add_context(0, 10, TYPE_BULK, 1'b0, 10, 23, 2, 512);
    item = contexts[contexts.size() - 1];
    moved = item;
    moved.device_endpoint = 3;
    word0 = context_word0(item, 1'b1);
    sink = device.find(23, 2, 1'b0);
    accepted = sink.accepted;
    sink.nak_count = 1000000;

    // One packet held
    counted_out(0, 10, 256, result, payload);
    check(result == RESULT_ACK, $sformatf("first OUT of host A context 10 answered %s", result_name(result)));
    #10us;
    context_read(0, 10, 1, word1);
    check(word1[15:14] == 2'd1, $sformatf("host A context 10 word 1 reads %08h with one packet held", word1));
    expect_refused(0, 10, context_word0(moved, 1'b1), word0, word1, "another endpoint, one buffer held");
    expect_refused(0, 10, word0 & ~32'h1, word0, word1, "valid 0, one buffer held");

    // Two packets held
    counted_out(0, 10, 256, result, payload);
    #10us;
    context_read(0, 10, 1, word1);
    check(word1[15:14] == 2'd2, $sformatf("host A context 10 word 1 reads %08h with two packets held", word1));
    expect_refused(0, 10, word0 & ~32'h1, word0, word1, "valid 0, two buffers held");

    // Both packets reach the endpoint of the context as it was
    sink.nak_count = 0;
    wait_drained(100us, "busy context refusal", 0);
    check(sink.accepted == accepted + 2,
          $sformatf("device endpoint 23.2 took %0d of the 2 packets held across refused writes", sink.accepted - accepted));

    // An idle context takes the write
    context_write(0, 10, 0, word0);
    reg_expect(REG_STATUS, 32'h400, 32'h000, "word 0 write to an idle context: STATUS bit 10");
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'h000, "word 0 write to an idle context: IRQ bit 8");
  endtask

  // NYET on the last buffer, ACK for a retry at the cap and after delivery
  task automatic out_buffer_answers();
    device_endpoint sink;
    device_endpoint control_sink;
    logic [31:0]    value;
    byte unsigned   payload[$];
    byte unsigned   bytes[$];
    int             result;
    longint         accepted;
    step = "OUT answers by buffer state";
    add_context(0, 11, TYPE_BULK, 1'b0, 11, 23, 3, 512);
    sink = device.find(23, 3, 1'b0);
    sink.nak_count = 1000000;
    accepted = sink.accepted;

    // DATA0 takes the first buffer, DATA1 the last
    counted_out(0, 11, 300, result, payload);
    check(result == RESULT_ACK,
          $sformatf("bulk OUT into an empty endpoint answered %s, ACK expected (specification, OUT transfers)", result_name(result)));
    counted_out(0, 11, 300, result, payload);
    check(result == RESULT_NYET,
          $sformatf("bulk OUT that takes the endpoint's second buffer answered %s, NYET expected (specification, OUT transfers; USB 2.0 section 8.5.1)",
                    result_name(result)));

    // DATA1 again at the cap, as after a lost handshake
    host_a.set_toggle(HOST_ADDRESS_A, 11, 1'b0, 1'b1);
    host_bulk_out(0, 11, payload, result);
    check(result == RESULT_ACK,
          $sformatf("repeated DATA1 at a full endpoint answered %s, ACK with the data discarded expected (specification, OUT transfers, retry row)",
                    result_name(result)));
    host_a.set_toggle(HOST_ADDRESS_A, 11, 1'b0, 1'b0);
    context_read(0, 11, 1, value);
    check(value[15:14] == 2'd2, $sformatf("host A context 11 word 1 reads %08h after the retry, two buffers expected", value));
    sink.nak_count = 0;
    wait_drained(100us, "OUT retry at the cap", 0);
    check(sink.accepted == accepted + 2,
          $sformatf("device endpoint 23.3 took %0d packets, 2 expected with the retry discarded", sink.accepted - accepted));

    // Retry of a delivered packet holds nothing
    counted_out(0, 11, 200, result, payload);
    check(result == RESULT_ACK, $sformatf("bulk OUT into an empty endpoint answered %s", result_name(result)));
    wait_drained(100us, "OUT before its retry", 0);
    #5us;
    host_a.set_toggle(HOST_ADDRESS_A, 11, 1'b0, 1'b0);
    host_bulk_out(0, 11, payload, result);
    check(result == RESULT_ACK,
          $sformatf("retry of a delivered OUT answered %s, ACK expected (specification, OUT transfers, retry row)", result_name(result)));
    host_a.set_toggle(HOST_ADDRESS_A, 11, 1'b0, 1'b1);
    #10us;
    context_read(0, 11, 1, value);
    check(value[15:14] == 2'd0,
          $sformatf("host A context 11 holds %0d buffers after a retry of a delivered packet, none expected (specification, OUT transfers: a retry is ACKed and its data discarded)",
                    value[15:14]));
    check(sink.accepted == accepted + 3,
          $sformatf("device endpoint 23.3 took %0d packets, 3 expected", sink.accepted - accepted));

    // Control write data at the cap, SETUP already downstream
    step = "NYET on the last buffer of a control endpoint";
    control_sink = device.find(40, 0, 1'b0);
    accepted = control_sink.accepted;
    request(8'h40, 8'h22, 128, 0, 128, bytes);
    send_setup(1, bytes, "control write at the cap");
    for (int i = 0; i < 500 && control_sink.accepted == accepted; i++) #200ns;
    control_sink.nak_count = 1000000;
    for (int number = 0; number < 2; number++) begin
      make_payload(1, 0, 700 + number, 64, payload);
      host_bulk_out(1, 0, payload, result);
      if (result == RESULT_ACK || result == RESULT_NYET) scoreboard::host_out(1, HOST_ADDRESS_B, 0, payload);
      check(result == (number ? RESULT_NYET : RESULT_ACK),
            $sformatf("control write data packet %0d answered %s, %s expected (specification, OUT transfers; USB 2.0 section 8.5.1)",
                      number, result_name(result), number ? "NYET" : "ACK"));
    end
    control_sink.nak_count = 0;
    wait_drained(100us, "control write at the cap", 1);
    status_in(1, "control write at the cap");
  endtask

  // ------------------------------------------------------------------
  // Response time at the ULPI pins
  // ------------------------------------------------------------------

  // Every answer is timed by the host models; this case adds packets that end with dir falling
  task automatic response_turnaround();
    bit received;
    int result;
    byte unsigned payload[$];
    device_endpoint source = device.find(20, 2, 1'b1);
    step = "Answers within the device response path";
    for (int ending = 0; ending < 2; ending++) begin
      host_a.u_phy.end_by_dir = (ending == 1);
      host_b.u_phy.end_by_dir = (ending == 1);
      fill_device_in(20, 2, 2, 256, 16 + ending);
      for (int i = 0; i < 2; i++) begin
        read_after_fetch(0, 2, source, 100us, received);
        check(received, "bulk IN with data fetched got no data");
      end
      stream_out(0, 1, 1, 2, 64);
      stream_out(1, 1, 1, 2, 64);
      host_ping(0, 1, result);
    end
    host_a.u_phy.end_by_dir = 1'b0;
    host_b.u_phy.end_by_dir = 1'b0;
    wait_drained(100us, "response turnaround");
    $display("turnaround: host A data %0d handshake %0d, host B data %0d handshake %0d clocks",
             host_a.data_turnaround_worst, host_a.handshake_turnaround_worst,
             host_b.data_turnaround_worst, host_b.handshake_turnaround_worst);
    check(host_a.data_turnaround_worst > 0 && host_a.handshake_turnaround_worst > 0
          && host_b.handshake_turnaround_worst > 0, "answers to time were never seen");
  endtask

  // ------------------------------------------------------------------
  // IN and control cases
  // ------------------------------------------------------------------

  // A delivered IN endpoint is not fetched again and holds no buffer
  task automatic in_fetch_once();
    device_endpoint sources[2];
    longint         answers[2];
    longint         tried[2];
    logic [31:0]    value;
    bit             received;
    step = "An IN endpoint is fetched once a NAK";
    for (int i = 0; i < 2; i++) begin
      add_context(0, 12 + i, TYPE_BULK, 1'b1, 12 + i, 23, 4 + i, 512);
      sources[i] = device.find(23, 4 + i, 1'b1);
      fill_device_in(23, 4 + i, 1, 128, 24 + i);
    end
    for (int i = 0; i < 2; i++) begin
      read_after_fetch(0, 12 + i, sources[i], 100us, received);
      check(received, $sformatf("host A IN context %0d got no data", 12 + i));
      answers[i] = data_answers(sources[i]);
      tried[i] = sources[i].transactions;
    end
    #30us;
    for (int i = 0; i < 2; i++) begin
      check(sources[i].transactions == tried[i],
            $sformatf("device endpoint 23.%0d saw %0d IN tokens after its only packet was delivered and no NAK marked it again (specification, Bulk and interrupt IN)",
                      4 + i, sources[i].transactions - tried[i]));
      context_read(0, 12 + i, 1, value);
      check(value[16:14] == 3'b000,
            $sformatf("host A IN context %0d word 1 reads %08h after delivery, no buffer and no ready data expected",
                      12 + i, value));
    end
  endtask

  // Status OUT of a control read waits for the downstream status stage
  task automatic control_read_status();
    step = "Status OUT of a control read after the downstream status stage";
    control_read(0, 10, 100us, "GET_DESCRIPTOR of 10 bytes");
    control_read(1, 18, 100us, "GET_DESCRIPTOR of 18 bytes");
  endtask

  // Control write data sent right behind its SETUP while the merger is busy
  task automatic control_write_behind_bulk();
    step = "Control write data right behind its SETUP";
    fork
      stream_out(0, 1, 1, 1000, 512);
      stream_out(0, 3, 3, 1000, 512);
      begin
        #15us;
        for (int round = 0; round < 3; round++) begin
          control_write(1, random_range(65, 200), $sformatf("control write %0d behind bulk", round));
          #3us;
        end
        stop_stream[0] = 1'b1;
      end
    join
    stop_stream[0] = 1'b0;
    wait_drained(200us, "control write behind bulk");
  endtask

  // Host cases of the control run
  task automatic control_host_cases();
    watchdog_limit = $realtime + 1500us;
    busy_context_refusal();
    out_buffer_answers();
    in_fetch_once();
    response_turnaround();
    control_read_status();
    control_write_behind_bulk();
  endtask

  // ------------------------------------------------------------------
  // Full store cases
  // ------------------------------------------------------------------

  // Host B's pool held by OUT data that its devices NAK
  task automatic fill_pool_b();
    byte unsigned payload[$];
    int           result;
    int           taken = 0;
    int           outs[7] = '{1, 3, 4, 5, 6, 7, 8};
    set_nak_count(40, 1, 1'b0, 1000000);
    set_nak_count(40, 3, 1'b0, 1000000);
    for (int i = 1; i <= 5; i++) set_nak_count(50, i, 1'b0, 1000000);
    for (int round = 0; round < 2; round++) begin
      foreach (outs[i]) begin
        counted_out(1, outs[i], 64, result, payload);
        if (result == RESULT_ACK || result == RESULT_NYET) taken++;
      end
    end
    check(taken == 14, $sformatf("host B store took %0d buffers, 14 expected", taken));
  endtask

  task automatic drain_pool_b(string where);
    set_nak_count(40, 1, 1'b0, 0);
    set_nak_count(40, 3, 1'b0, 0);
    for (int i = 1; i <= 5; i++) set_nak_count(50, i, 1'b0, 0);
    wait_drained(300us, where, 1);
  endtask

  task automatic full_store_cases();
    device_endpoint first = device.find(40, 2, 1'b1);
    device_endpoint second;
    longint         naks;
    longint         answers;
    longint         accepted;
    bit             received;
    int             result;
    byte unsigned   payload[$];
    watchdog_limit = $realtime + 2500us;
    add_context(1, 9, TYPE_BULK, 1'b1, 9, 50, 9, 512);
    second = device.find(50, 9, 1'b1);

    // Another endpoint's IN after one is read through the reserved buffer
    step = "IN endpoints of a full store, one after another";
    fill_pool_b();
    fill_device_in(40, 2, 1, 64, 20);
    read_after_fetch(1, 2, first, 100us, received);
    check(received, "host B IN endpoint 2 got no data through the reserved buffer");
    #10us;
    naks = first.naks;
    fill_device_in(50, 9, 1, 64, 21);
    read_after_fetch(1, 9, second, 200us, received);
    check(received,
          "host B IN endpoint 9 got no data in 200 us with the store full, after endpoint 2 had been read (specification, Bulk and interrupt IN)");
    check(first.naks == naks,
          $sformatf("device endpoint 40.2 NAKed %0d more fetches after its only packet was delivered (specification, Bulk and interrupt IN: fetched for the NAK that marks it)",
                    first.naks - naks));

    // An unread copy stays unacknowledged and gives way to a control read, whose
    // status stage needs no pool buffer
    step = "Reserved buffer copy of an IN that the host stops reading";
    fill_device_in(40, 2, 1, 64, 22);
    answers = data_answers(first);
    accepted = first.accepted;
    host_bulk_in(1, 2, result, payload);
    check(result == RESULT_NAK, $sformatf("IN of host B endpoint 2 before its fetch answered %s", result_name(result)));
    #40us;
    check(data_answers(first) == answers + 1 && first.accepted == accepted,
          $sformatf("device endpoint 40.2 answered %0d fetches and got %0d ACKs for a packet that the host has not read, one unacknowledged fetch expected (specification, Bulk and interrupt IN: reserved buffer)",
                    data_answers(first) - answers, first.accepted - accepted));
    control_read(1, 18, 300us, "GET_DESCRIPTOR behind an unread copy");

    // The copy that gave way is fetched again for the host
    drain_pool_b("reserved buffer cases");
    read_after_fetch(1, 2, first, 100us, received);
    check(received, "host B IN endpoint 2 got its packet after the control read");
  endtask

  // ------------------------------------------------------------------
  // Transmit abort on a reset
  // ------------------------------------------------------------------

  task automatic expect_abort(usb_packet cut, string where);
    for (int i = 0; i < 2000 && cut.end_cycle == 0; i++) @(posedge usb_clk);
    check(cut.end_cycle != 0, {where, ": cut packet never ended"});
    check(cut.aborted,
          $sformatf("%s: packet %02h ended with stp while the bus read other than FFh after %0d bytes, ULPI transmit abort expected (specification, What each side sees)",
                    where, cut.bytes[0], cut.bytes.size()));
  endtask

  task automatic reset_abort_cases();
    usb_packet cut;
    bit        cutting = 1'b0;
    string     where;

    // Host A's port: a 512-byte DATA packet and a VBUS fall after 100 bytes
    step = "Packet to host A cut by a VBUS fall";
    where = "VBUS A fall in a 512-byte IN";
    fill_device_in(20, 2, 1, 512, 31);
    host_a.u_phy.pull_down = 1'b1;
    fork
      begin
        int result;
        byte unsigned payload[$];
        int tries = 0;
        do begin
          host_bulk_in(0, 2, result, payload);
          tries++;
          if (result == RESULT_NAK) repeat (10) @(posedge usb_clk);
        end while (!cutting && result != RESULT_DATA && tries < 300);
        check(cutting, {where, ": the packet was never cut"});
      end
      begin
        for (int i = 0; i < 30000 && !cutting; i++) begin
          @(posedge ulpi_a_clk);
          if (host_a.u_phy.in_transmit() && host_a.u_phy.current.bytes.size() >= 100) cutting = 1'b1;
        end
        if (cutting) begin
          cut = host_a.u_phy.current;
          fork
            host_reset(0, 1'b1, where);
            expect_abort(cut, where);
          join
        end
        host_a.u_phy.pull_down = 1'b0;
      end
    join
    if (cutting) recover_host(0, where);

    // Downstream port: a 512-byte OUT and CONTROL bit 2 cleared in its middle
    step = "Downstream OUT cut by the downstream reset";
    where = "downstream reset in a 512-byte OUT";
    cutting = 1'b0;
    device.u_phy.pull_down = 1'b1;
    fork
      stream_out(0, 1, 1, 3, 512);
      begin
        longint starts = device.u_phy.transmit_starts;
        for (int i = 0; i < 30000 && !cutting; i++) begin
          @(posedge ulpi_d_clk);
          if (device.u_phy.transmit_starts != starts && device.u_phy.in_transmit()
              && device.u_phy.transmit_pid inside {PID_DATA0, PID_DATA1} && device.last_token_address == 20)
            cutting = 1'b1;
          starts = device.u_phy.transmit_starts;
        end
        check(cutting, {where, ": no OUT data packet went downstream"});
        if (cutting) begin
          cut = device.u_phy.current;
          fork
            downstream_hold(CONTROL_POWER, where);
            begin
              expect_abort(cut, where);
              device.u_phy.pull_down = 1'b0;
            end
          join
          check(cut.bytes.size() > 10 && cut.bytes.size() < 512,
                $sformatf("%s: the reset reached the packet after %0d bytes, not in its middle", where, cut.bytes.size()));
        end
      end
    join
    device.u_phy.pull_down = 1'b0;
    wait_drained(200us, where);
  endtask

  // ------------------------------------------------------------------
  // Periodic reserve after a word 1 write
  // ------------------------------------------------------------------

  // Host B's isochronous OUT context of 100-byte packets keeps two buffers back, also
  // after a word 1 write that leaves its maximum packet size as it was, so bulk OUT
  // that its devices NAK takes 12 of the 14 pool buffers
  task automatic word1_keeps_reserve();
    logic [31:0] value;
    int          taken = 0;
    int          outs[7] = '{1, 3, 4, 5, 6, 7, 8};
    step = "Periodic reserve after a word 1 write";
    watchdog_limit += 500us;
    add_context(1, 10, TYPE_ISOCHRONOUS, 1'b0, 10, 51, 1, 100, 0, 1);
    context_read(1, 10, 1, value);
    context_write(1, 10, 1, value | (32'd4 << 17));
    context_read(1, 10, 0, value);
    check(value[0], $sformatf("host B isochronous OUT context 10 not valid after a word 1 write within the budget (%08h)", value));
    reg_expect(REG_STATUS, 32'h400, 32'h000, "word 1 write within the periodic budget: STATUS bit 10");

    set_nak_count(40, 1, 1'b0, 1000000);
    set_nak_count(40, 3, 1'b0, 1000000);
    for (int i = 1; i <= 5; i++) set_nak_count(50, i, 1'b0, 1000000);
    for (int round = 0; round < 2; round++) begin
      foreach (outs[i]) begin
        byte unsigned payload[$];
        int           result;
        counted_out(1, outs[i], 64, result, payload);
        if (result == RESULT_ACK || result == RESULT_NYET) taken++;
      end
    end
    check(taken == 12,
          $sformatf("host B bulk OUT took %0d pool buffers beside an isochronous OUT context rewritten by word 1, 12 expected with its reserve of 2 (specification, Periodic reserve)",
                    taken));
    drain_pool_b("periodic reserve after a word 1 write");
    context_write(1, 10, 1, {21'h0, 11'd100});
  endtask

  // ------------------------------------------------------------------
  // Isochronous OUT deadline in the slot
  // ------------------------------------------------------------------

  // A packet that arrives in host microframe u is due in u + 2, which the conversion to
  // downstream time moves by less than one microframe, so it reaches the device before
  // the host's SOF that starts u + 4
  localparam int SLOT_DEADLINE_SOFS = 3;

  longint slot_sent_sof[int];

  task automatic slot_packet(int number, bit required);
    byte unsigned payload[$];
    make_payload(1, 10, number, 100, payload);
    sequence_out[1][10] = number + 1;
    slot_sent_sof[number] = host_b.sof_count;
    if (required) scoreboard::host_out(1, HOST_ADDRESS_B, 10, payload);
    else expected_out(1, 10, payload);
    host_iso_out(1, 10, payload);
  endtask

  // Host B's isochronous OUT context 10 is flushed by a refused word 1 write while the
  // descriptor of its first packet waits for the downstream port, which is held in reset,
  // and is then made valid again. The second packet of that microframe is stored behind
  // the flushed descriptor, and the host's OUTs of the next two microframes reach the
  // context while it waits. The port runs again two microframes after its deadline.
  // Host B has no other context yet, so its reset at the end loses nothing.
  task automatic slot_arrival_deadline();
    logic [31:0] value;
    context_t    stream;
    int          expired_before;
    int          first = sequence_out[1][10];
    longint      start_sof;
    longint      release_sof;
    bit          short_before = device.short_microframes;
    bit          watching = 1'b1;
    step = "Isochronous OUT held in its slot keeps its arrival deadline";
    watchdog_limit += 1ms;

    // An interrupt IN context that is never polled brings host B's load to 2,298 of 2,400
    // byte times, so 400-byte packets on context 10 would take it over
    add_context(1, 10, TYPE_ISOCHRONOUS, 1'b0, 10, 51, 1, 100, 0, 1);
    stream = contexts[$];
    add_context(1, 11, TYPE_INTERRUPT, 1'b1, 11, 51, 2, 1024, 0, 2);
    reg_read(REG_COUNT_B, value);
    expired_before = value[31:16];

    // The expiries in the hold leave a periodic backlog, which shortens a downstream
    // microframe up to the third SOF after the release
    device.short_microframes = 1'b1;
    fork
      // Every packet of the endpoint that reaches the device
      begin
        longint deliveries = device.out_deliveries;
        while (watching) begin
          @(posedge ulpi_d_clk);
          if (device.out_deliveries != deliveries) begin
            byte unsigned payload[$] = device.last_out_payload;
            deliveries = device.out_deliveries;
            if (payload.size() == 100 && payload[0] == 8'hA1 && payload[1] == 8'd10) begin
              int     number = {payload[2], payload[3]};
              longint sofs = host_b.sof_count - slot_sent_sof[number];
              check(sofs <= SLOT_DEADLINE_SOFS,
                    $sformatf("host B isochronous OUT packet %0d reached the device %0d host microframes after the one it arrived in, past its deadline two microframes after its arrival, which holds while it waits in its context's slot (specification, Isochronous transfers)",
                              number - first + 1, sofs));
            end
          end
        end
      end

      begin
        reg_write(REG_CONTROL, CONTROL_POWER);

        // First packet, flush, context valid again, second packet
        host_wait_sof(1);
        start_sof = host_b.sof_count;
        #5us;
        slot_packet(first, 1'b0);
        context_write(1, 10, 1, {21'h0, 11'd400});
        context_read(1, 10, 0, value);
        check(value[0] === 1'b0,
              $sformatf("host B context 10 still valid (%08h) after a word 1 write over the periodic budget (interface specification, Endpoint contexts)", value));
        reg_expect(REG_STATUS, 32'h400, 32'h400, "word 1 write over the periodic budget: STATUS bit 10");
        reg_expect(REG_IRQ_STATUS, 32'h100, 32'h100, "word 1 write over the periodic budget: IRQ bit 8");
        context_write(1, 10, 1, {21'h0, 11'd100});
        context_write(1, 10, 0, context_word0(stream, 1'b1));
        context_read(1, 10, 0, value);
        check(value === context_word0(stream, 1'b1),
              $sformatf("host B context 10 reads %08h after it was made valid again", value));
        check(host_b.sof_count == start_sof, "host B context 10 made valid again only in the next microframe");
        slot_packet(first + 1, 1'b0);

        // OUTs of the next two microframes on the waiting context
        for (int k = 2; k <= 3; k++) begin
          host_wait_sof(1);
          #5us;
          slot_packet(first + k, 1'b0);
          context_read(1, 10, 1, value);
          check(value[15:14] != 2'd0,
                $sformatf("host B context 10 holds no buffer %0d microframes after its second packet arrived, before that packet's deadline (interface specification, Endpoint contexts)",
                          k - 1));
        end

        // Port released two microframes after the deadline, and one more packet
        repeat (2) host_wait_sof(1);
        #10us;
        reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
        device.u_phy.send_bytes('{});
        device.resync_sof();
        release_sof = device.sof_count;
        #5us;
        slot_packet(first + 4, 1'b1);
        wait_drained(200us, "isochronous OUT after its slot's expiry", 1);
        watching = 1'b0;
      end
    join
    reg_read(REG_COUNT_B, value);
    check(value[31:16] > expired_before,
          $sformatf("host B counted no expiry for an isochronous OUT packet whose deadline passed with the downstream port in reset (COUNT_B %08h)", value));
    reg_expect(REG_IRQ_STATUS, 32'h110, 32'h110, "isochronous OUT expired in the slot: IRQ bits 4 and 8");
    reg_write(REG_IRQ_STATUS, 32'h110);

    // The expiries are cleared with host B's counters by its reset
    host_reset(1, 1'b0, "host B reset after the slot deadline case");
    new_session(1);
    forget_contexts(1, 0, 15);

    // Full microframes again from the third SOF after the release, while the run goes on
    fork
      begin
        while (device.sof_count < release_sof + 3) @(posedge ulpi_d_clk);
        device.short_microframes = short_before;
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // OUT data across an IN answer
  // ------------------------------------------------------------------

  // An interrupt OUT of 48 bytes on a context of 7-byte packets is dropped, and its bytes
  // past the limit leave store writes to the second word of the buffer reserved at its
  // token, some of them queued back to back. A 7-byte OUT then uses the reservation and
  // goes downstream. A bulk OUT that its device NAKs is stored in the buffer so freed, and
  // an IN of host A answered from another buffer must leave it as it came.
  task automatic out_across_in_answer();
    byte unsigned   held[$];
    byte unsigned   oversize[$];
    byte unsigned   sent[$];
    byte unsigned   delivered[$];
    device_endpoint source;
    int             result;
    bit             received;
    step = "OUT data held across an IN answer";
    add_context(0, 14, TYPE_INTERRUPT, 1'b0, 14, 31, 3, 7);
    add_context(0, 15, TYPE_BULK, 1'b1, 15, 31, 4, 512);
    source = device.find(31, 4, 1'b1);

    // Oversize OUT with every byte other than the held packet's
    make_payload(0, 4, sequence_out[0][4], 16, held);
    for (int i = 0; i < 48; i++) oversize.push_back(~held[(i < 7) ? i : 7]);
    host_bulk_out(0, 14, oversize, result);
    counted_out(0, 14, 7, result, sent);
    check(result == RESULT_ACK,
          $sformatf("7-byte interrupt OUT after a dropped oversize OUT answered %s", result_name(result)));
    wait_drained(200us, "interrupt OUT after an oversize OUT", 0);

    // Held OUT, then an IN answered from data ready at its token
    set_nak_count(30, 1, 1'b0, 1000000);
    counted_out(0, 4, 16, result, sent);
    check(result == RESULT_ACK || result == RESULT_NYET,
          $sformatf("16-byte OUT after a dropped oversize OUT answered %s", result_name(result)));
    fill_device_in(31, 4, 1, 64, 14);
    read_after_fetch(0, 15, source, 100us, received);
    check(received, "host A IN context 15 got no data beside a held OUT");

    // The held OUT reaches the device as sent
    set_nak_count(30, 1, 1'b0, 0);
    wait_drained(100us, "OUT held across an IN answer", 0);
    delivered = device.last_out_payload;
    check(scoreboard::same(delivered, sent),
          $sformatf("16-byte OUT held across an IN answer reached the device with bytes 4 to 7 %02h %02h %02h %02h, %02h %02h %02h %02h sent (specification, OUT transfers)",
                    delivered.size() > 7 ? delivered[4] : 0, delivered.size() > 7 ? delivered[5] : 0,
                    delivered.size() > 7 ? delivered[6] : 0, delivered.size() > 7 ? delivered[7] : 0,
                    held[4], held[5], held[6], held[7]));
  endtask

  // ------------------------------------------------------------------
  // Maximum packet size across 512 bytes with buffers held
  // ------------------------------------------------------------------

  // Context word 1 read until its buffers-held field falls to 0
  task automatic wait_released(int host, int index, realtime limit, output logic [31:0] value);
    realtime give_up = $realtime + limit;
    context_select(host, index, 1);
    do begin
      reg_read(REG_CONTEXT_DATA, value);
    end while (value[15:14] != 2'd0 && $realtime < give_up);
  endtask

  // Bulk OUT packets of 64 bytes that the pool takes while the devices NAK
  task automatic count_pool(int host, int endpoints[$], output int taken);
    taken = 0;
    for (int round = 0; round < 2; round++) begin
      foreach (endpoints[i]) begin
        byte unsigned payload[$];
        int           result;
        counted_out(host, endpoints[i], 64, result, payload);
        if (result == RESULT_ACK || result == RESULT_NYET) taken++;
      end
    end
  endtask

  task automatic nak_devices(int address, int first, int last, int count);
    for (int number = first; number <= last; number++) set_nak_count(address, number, 1'b0, count);
  endtask

  // Host A's context 12 holds a 1,024-byte packet in an aligned pair when a word 1 write
  // asks for a maximum packet size of 512 bytes. Host B's context 12 holds a packet in one
  // buffer of a full pool when a word 1 write asks for 1,024 bytes. Both writes are
  // refused, the held packets go out as stored, and afterwards exactly the buffers they
  // held are free again, so the pools take 14 and 12 buffers (host B keeps 2 back for its
  // isochronous OUT context 10). The same writes are taken once no buffer is held.
  task automatic size_change_with_buffers();
    int             outs_a[$] = '{4, 5, 6, 7, 8, 9, 10, 11};
    int             outs_b[$] = '{1, 3, 4, 5, 6, 7, 8};
    device_endpoint sink;
    logic [31:0]    value;
    logic [31:0]    word0;
    logic [31:0]    word1;
    byte unsigned   payload[$];
    byte unsigned   held[$];
    longint         accepted;
    int             result;
    int             taken;
    watchdog_limit = $realtime + 1500us;

    // Host A, pair held while a size of 512 is written
    step = "Word 1 write to 512 bytes while a 1,024-byte packet is held";
    add_context(0, 12, TYPE_BULK, 1'b0, 12, 31, 1, 1024);
    sink = device.find(31, 1, 1'b0);
    nak_devices(30, 1, 8, 1000000);
    count_pool(0, outs_a, taken);
    check(taken == 14, $sformatf("host A pool took %0d buffers before the word 1 write, 14 expected (specification, Memories)", taken));
    nak_devices(30, 1, 8, 0);
    wait_drained(300us, "host A pool count", 0);
    #10us;
    accepted = sink.accepted;
    sink.nak_count = 1000000;
    counted_out(0, 12, 1024, result, held);
    check(result == RESULT_ACK || result == RESULT_NYET,
          $sformatf("1,024-byte OUT to host A context 12 answered %s, the packet stored expected", result_name(result)));
    #10us;
    context_read(0, 12, 0, word0);
    context_read(0, 12, 1, word1);
    check(word1[15:14] == 2'd2,
          $sformatf("host A context 12 word 1 reads %08h with a 1,024-byte packet held, 2 buffers (an aligned pair) expected (specification, OUT transfers)", word1));
    reg_write(REG_IRQ_STATUS, 32'h100);
    context_write(0, 12, 1, {word1[31:11], 11'd512});
    context_read(0, 12, 1, value);
    check(value === word1,
          $sformatf("host A context 12 word 1 reads %08h after a write of maximum packet size 512 with its pair held, %08h expected: a word 1 write that takes the maximum packet size across 512 bytes is refused while the context holds buffers (interface specification, Endpoint contexts)",
                    value, word1));
    check(value[15:14] == 2'd2,
          $sformatf("host A context 12 word 1 reads %08h after a refused write of maximum packet size 512, its buffers-held field %0d while the 1,024-byte packet still holds its aligned pair, 2 expected (interface specification, Endpoint contexts: buffers held)",
                    value, value[15:14]));
    reg_expect(REG_STATUS, 32'h400, 32'h400,
               "word 1 write across 512 bytes while buffers are held is refused (interface specification, Endpoint contexts): STATUS bit 10");
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'h100,
               "word 1 write across 512 bytes while buffers are held is refused (interface specification, Endpoint contexts): IRQ bit 8");
    reg_write(REG_IRQ_STATUS, 32'h100);
    context_read(0, 12, 0, value);
    check(value === word0,
          $sformatf("host A context 12 word 0 reads %08h after a refused word 1 write, %08h expected: a refused write leaves both words of the context as they were (interface specification, Endpoint contexts)",
                    value, word0));
    sink.nak_count = 0;
    wait_drained(100us, "1,024-byte packet held across a refused word 1 write", 0);
    check(sink.accepted == accepted + 1,
          $sformatf("device endpoint 31.1 took %0d packets, the one 1,024-byte packet held across the refused word 1 write expected", sink.accepted - accepted));
    check(scoreboard::same(device.last_out_payload, held),
          $sformatf("device endpoint 31.1 received %0d bytes, the 1,024 bytes stored before the refused word 1 write expected intact (specification, OUT transfers)",
                    device.last_out_payload.size()));
    wait_released(0, 12, 50us, value);
    check(value[15:14] == 2'd0,
          $sformatf("host A context 12 word 1 reads %08h 50 us after its packet was delivered, no buffer held expected", value));
    nak_devices(30, 1, 8, 1000000);
    count_pool(0, outs_a, taken);
    check(taken == 14,
          $sformatf("host A pool took %0d buffers after context 12's 1,024-byte packet, held in a pair across a refused word 1 write to 512 bytes, was delivered; 14 expected, both buffers of the pair free again (specification, Memories; interface specification, Endpoint contexts)",
                    taken));
    nak_devices(30, 1, 8, 0);
    wait_drained(300us, "host A pool after the pair was released", 0);

    // Host A, the same write with no buffer held
    step = "Word 1 write to 512 bytes with no buffer held";
    context_read(0, 12, 1, value);
    word1 = {value[31:11], 11'd512};
    context_write(0, 12, 1, word1);
    context_read(0, 12, 1, value);
    check(value === word1,
          $sformatf("host A context 12 word 1 reads %08h after a write of maximum packet size 512 with no buffer held, %08h expected: a word 1 write across 512 bytes is refused only while the context holds buffers, and taken otherwise (interface specification, Endpoint contexts)",
                    value, word1));
    reg_expect(REG_STATUS, 32'h400, 32'h0,
               "word 1 write across 512 bytes with no buffer held is taken (interface specification, Endpoint contexts): STATUS bit 10");
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'h0,
               "word 1 write across 512 bytes with no buffer held is taken (interface specification, Endpoint contexts): IRQ bit 8");
    word1 = {value[31:11], 11'd1024};
    context_write(0, 12, 1, word1);
    context_read(0, 12, 1, value);
    check(value === word1,
          $sformatf("host A context 12 word 1 reads %08h after a write of maximum packet size 1,024 with no buffer held, %08h expected: a word 1 write across 512 bytes is refused only while the context holds buffers, and taken otherwise (interface specification, Endpoint contexts)",
                    value, word1));

    // Host B, one buffer held in a full pool while a size of 1,024 is written
    step = "Word 1 write to 1,024 bytes while one buffer is held";
    add_context(1, 12, TYPE_BULK, 1'b0, 12, 52, 1, 512);
    add_context(1, 13, TYPE_BULK, 1'b0, 13, 52, 2, 512);
    sink = device.find(52, 1, 1'b0);
    #10us;
    accepted = sink.accepted;
    set_nak_count(40, 1, 1'b0, 1000000);
    set_nak_count(40, 3, 1'b0, 1000000);
    nak_devices(50, 1, 5, 1000000);
    nak_devices(52, 1, 2, 1000000);
    counted_out(1, 12, 512, result, held);
    check(result == RESULT_ACK || result == RESULT_NYET,
          $sformatf("512-byte OUT to host B context 12 answered %s, the packet stored expected", result_name(result)));
    count_pool(1, outs_b, taken);
    check(taken == 11,
          $sformatf("host B pool took %0d more buffers beside context 12's packet, 11 expected with 2 kept back (specification, Periodic reserve)", taken));
    #10us;
    context_read(1, 12, 0, word0);
    context_read(1, 12, 1, word1);
    check(word1[15:14] == 2'd1,
          $sformatf("host B context 12 word 1 reads %08h with a 512-byte packet held, 1 buffer expected (specification, OUT transfers)", word1));
    reg_write(REG_IRQ_STATUS, 32'h100);
    context_write(1, 12, 1, {word1[31:11], 11'd1024});
    context_read(1, 12, 1, value);
    check(value === word1,
          $sformatf("host B context 12 word 1 reads %08h after a write of maximum packet size 1,024 with one buffer held, %08h expected: a word 1 write that takes the maximum packet size across 512 bytes is refused while the context holds buffers (interface specification, Endpoint contexts)",
                    value, word1));
    check(value[15:14] == 2'd1,
          $sformatf("host B context 12 word 1 reads %08h after a refused write of maximum packet size 1,024, its buffers-held field %0d while its 512-byte packet holds one buffer, 1 expected (interface specification, Endpoint contexts: buffers held)",
                    value, value[15:14]));
    reg_expect(REG_STATUS, 32'h400, 32'h400,
               "word 1 write across 512 bytes while buffers are held is refused (interface specification, Endpoint contexts): STATUS bit 10");
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'h100,
               "word 1 write across 512 bytes while buffers are held is refused (interface specification, Endpoint contexts): IRQ bit 8");
    reg_write(REG_IRQ_STATUS, 32'h100);
    context_read(1, 12, 0, value);
    check(value === word0,
          $sformatf("host B context 12 word 0 reads %08h after a refused word 1 write, %08h expected: a refused write leaves both words of the context as they were (interface specification, Endpoint contexts)",
                    value, word0));
    set_nak_count(52, 1, 1'b0, 0);
    for (int i = 0; i < 500 && sink.accepted == accepted; i++) #200ns;
    check(sink.accepted == accepted + 1,
          $sformatf("device endpoint 52.1 took %0d packets, the one packet held across the refused word 1 write expected", sink.accepted - accepted));
    check(scoreboard::same(device.last_out_payload, held),
          $sformatf("device endpoint 52.1 received %0d bytes, the 512 bytes stored before the refused word 1 write expected intact (specification, OUT transfers)",
                    device.last_out_payload.size()));
    wait_released(1, 12, 50us, value);
    check(value[15:14] == 2'd0,
          $sformatf("host B context 12 word 1 reads %08h 50 us after its packet was delivered, no buffer held expected", value));

    // Exactly one buffer is free again
    counted_out(1, 13, 64, result, payload);
    check(result == RESULT_ACK || result == RESULT_NYET,
          $sformatf("first OUT to host B context 13 answered %s, stored in the buffer that context 12's packet freed expected", result_name(result)));
    counted_out(1, 13, 64, result, payload);
    check(result == RESULT_NAK,
          $sformatf("second OUT to host B context 13 answered %s, NAK expected: context 12's packet, held in one buffer across a refused word 1 write to 1,024 bytes, frees that buffer alone and not a pair with another context's buffer (specification, Memories; interface specification, Endpoint contexts)",
                    result_name(result)));

    // Every held packet reaches its device as it was stored
    set_nak_count(40, 1, 1'b0, 0);
    set_nak_count(40, 3, 1'b0, 0);
    nak_devices(50, 1, 5, 0);
    nak_devices(52, 1, 2, 0);
    wait_drained(300us, "host B packets held across a refused word 1 write", 1);
    #10us;
    wait_released(1, 13, 50us, value);
    set_nak_count(40, 1, 1'b0, 1000000);
    set_nak_count(40, 3, 1'b0, 1000000);
    nak_devices(50, 1, 5, 1000000);
    count_pool(1, outs_b, taken);
    check(taken == 12,
          $sformatf("host B pool took %0d buffers after context 12's packet, held in one buffer across a refused word 1 write to 1,024 bytes, was delivered; 12 expected with 2 kept back (specification, Memories; Periodic reserve)",
                    taken));
    set_nak_count(40, 1, 1'b0, 0);
    set_nak_count(40, 3, 1'b0, 0);
    nak_devices(50, 1, 5, 0);
    wait_drained(300us, "host B pool after the single buffer was released", 1);
    wait_released(1, 12, 50us, value);

    // Host B, the same write with no buffer held
    step = "Word 1 write to 1,024 bytes with no buffer held";
    check(value[15:14] == 2'd0,
          $sformatf("host B context 12 word 1 reads %08h after its pool drained, no buffer held expected", value));
    word1 = {value[31:11], 11'd1024};
    context_write(1, 12, 1, word1);
    context_read(1, 12, 1, value);
    check(value === word1,
          $sformatf("host B context 12 word 1 reads %08h after a write of maximum packet size 1,024 with no buffer held, %08h expected: a word 1 write across 512 bytes is refused only while the context holds buffers, and taken otherwise (interface specification, Endpoint contexts)",
                    value, word1));
    reg_expect(REG_STATUS, 32'h400, 32'h0,
               "word 1 write across 512 bytes with no buffer held is taken (interface specification, Endpoint contexts): STATUS bit 10");
    reg_expect(REG_IRQ_STATUS, 32'h100, 32'h0,
               "word 1 write across 512 bytes with no buffer held is taken (interface specification, Endpoint contexts): IRQ bit 8");
    word1 = {value[31:11], 11'd512};
    context_write(1, 12, 1, word1);
    context_read(1, 12, 1, value);
    check(value === word1,
          $sformatf("host B context 12 word 1 reads %08h after a write of maximum packet size 512 with no buffer held, %08h expected: a word 1 write across 512 bytes is refused only while the context holds buffers, and taken otherwise (interface specification, Endpoint contexts)",
                    value, word1));
  endtask
