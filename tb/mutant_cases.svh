// ------------------------------------------------------------------
// mutant_cases.svh    Bench cases of reserve, stream, slot and claim rules
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Host A's periodic reserve after a word 1 write
  // ------------------------------------------------------------------

  localparam int WORD1_RESERVE_DEVICE = 37;

  // Host A's isochronous OUT context 13 of 100-byte packets keeps two buffers back, also
  // after a word 1 write that changes only its interface number, so bulk OUT that its
  // devices NAK takes 12 of the 14 pool buffers
  task automatic word1_keeps_reserve_a();
    string       where = "host A periodic reserve after a word 1 write";
    logic [31:0] value;
    int          outs[$] = '{4, 5, 6, 7, 8, 9, 10, 11};
    int          taken;
    step = "Host A periodic reserve after a word 1 write";
    watchdog_limit += 500us;
    add_context(0, 13, TYPE_ISOCHRONOUS, 1'b0, 13, WORD1_RESERVE_DEVICE, 1, 100, 0, 1);
    context_read(0, 13, 1, value);
    context_write(0, 13, 1, value | (32'd4 << 17));
    context_read(0, 13, 0, value);
    check(value[0], $sformatf("%s: host A isochronous OUT context 13 not valid after a word 1 write within the budget (%08h)",
                              where, value));

    nak_devices(30, 1, 8, 1000000);
    count_pool(0, outs, taken);
    check(taken == 12,
          $sformatf("%s: host A bulk OUT took %0d pool buffers beside an isochronous OUT context rewritten by word 1, 12 expected with its reserve of 2 (specification, Periodic reserve)",
                    where, taken));
    nak_devices(30, 1, 8, 0);
    wait_drained(300us, where, 0);
    context_write(0, 13, 1, {21'h0, 11'd100});
  endtask

  // ------------------------------------------------------------------
  // Request on the second SETUP slot
  // ------------------------------------------------------------------

  localparam int SECOND_SLOT_DEVICE = 53;

  // Host B's control context 1, which owns the second SETUP slot, runs a request without
  // a data stage. The host's status IN is NAKed until the downstream status stage has
  // succeeded, then answered with a zero-length packet. The context is given back
  // before the run sets up its own contexts.
  task automatic second_slot_request();
    string          where = "request without data stage on host B's control context 1";
    device_endpoint status_source;
    byte unsigned   bytes[$];
    byte unsigned   payload[$];
    logic [31:0]    value;
    longint         setups = device.setups;
    longint         answered;
    int             result;
    int             tries = 0;
    step = "Request without data stage on host B's control context 1";
    watchdog_limit += 500us;
    add_context(1, 1, TYPE_CONTROL, 1'b0, 0, SECOND_SLOT_DEVICE, 0, 64);
    status_source = device.find(SECOND_SLOT_DEVICE, 0, 1'b1);
    answered = status_source.accepted;

    request(8'h40, 8'h23, 16'h0007, 0, 0, bytes);
    send_setup(1, bytes, where);
    do begin
      host_bulk_in(1, 0, result, payload);
      tries++;
      if (result == RESULT_NAK) #3us;
    end while (result == RESULT_NAK && tries < 100);
    check(result == RESULT_DATA && payload.size() == 0,
          $sformatf("%s: host B's status IN ended with %s (%0d bytes) after %0d tries, a zero-length packet expected once the downstream status stage succeeds (specification, Control transfers)",
                    where, result_name(result), payload.size(), tries));
    if (result == RESULT_DATA) scoreboard::host_in(1, HOST_ADDRESS_B, 0, payload);
    check(device.setups == setups + 1 && status_source.accepted == answered + 1,
          $sformatf("%s: device %0d received %0d SETUPs and answered %0d status INs, one of each expected (specification, Control transfers)",
                    where, SECOND_SLOT_DEVICE, device.setups - setups, status_source.accepted - answered));

    // Context 1 free for the run's own contexts
    context_write(1, 1, 0, 32'h0000_0008);
    context_read(1, 1, 0, value);
    check(value == 32'h0000_0008, $sformatf("%s: host B context 1 word 0 reads %08h after it was given back", where, value));
    forget_contexts(1, 1, 1);
  endtask

  // ------------------------------------------------------------------
  // Isochronous OUT beside a full periodic reserve
  // ------------------------------------------------------------------

  localparam int FULL_RESERVE_DEVICE      = 36;
  localparam int FULL_RESERVE_MICROFRAMES = 6;
  localparam int FULL_RESERVE_WARMUP      = 2;

  // Host A's two isochronous IN contexts of 3 x 64 bytes keep 6 buffers back each and its
  // isochronous OUT context of 64 bytes keeps 2, which the cap of 12 turns into buffers
  // 2 to 13. Once both streams have fetched the next microframe's packets beside the
  // current ones, they fill all 12, so the OUT packet sent then finds room only below the
  // reserve and must be stored there. The streams alternate which goes first, and every
  // token after the warm-up must get its own packet.
  task automatic out_beside_full_reserve();
    string          where = "isochronous OUT beside a full periodic reserve";
    device_endpoint sources[2];
    device_endpoint sink;
    longint         base[2];
    longint         accepted;
    bit             taken[3];
    int             served = 0;
    int             unserved = 0;
    string          first_miss = "";
    realtime        give_up;
    step = "Isochronous OUT beside a full periodic reserve";
    watchdog_limit += 2ms;
    fresh_host_a(where);

    admit_context(0, 1, TYPE_ISOCHRONOUS, 1'b1, 1, FULL_RESERVE_DEVICE, 1, 64, 0, 3, where, taken[0]);
    admit_context(0, 2, TYPE_ISOCHRONOUS, 1'b1, 2, FULL_RESERVE_DEVICE, 2, 64, 0, 3, where, taken[1]);
    admit_context(0, 3, TYPE_ISOCHRONOUS, 1'b0, 3, FULL_RESERVE_DEVICE, 3, 64, 0, 1, where, taken[2]);
    check(taken[0] && taken[1] && taken[2],
          $sformatf("%s: host A contexts refused (isochronous IN %0d and %0d, isochronous OUT %0d taken), all three expected within 40 us of periodic load (specification, Isochronous transfers)",
                    where, taken[0], taken[1], taken[2]));
    set_generated(FULL_RESERVE_DEVICE, 1);
    set_generated(FULL_RESERVE_DEVICE, 2);
    for (int i = 0; i < 2; i++) begin
      sources[i] = device.find(FULL_RESERVE_DEVICE, i + 1, 1'b1);
      base[i] = sources[i].transactions;
    end
    sink = device.find(FULL_RESERVE_DEVICE, 3, 1'b0);
    accepted = sink.accepted;

    for (int microframe = 0; microframe < FULL_RESERVE_MICROFRAMES; microframe++) begin
      byte unsigned payload[$];
      host_wait_sof(0);

      // Both streams fetch the next microframe's three packets as it starts
      give_up = $realtime + 40us;
      while ((sources[0].transactions < base[0] + 3 * (microframe + 1)
              || sources[1].transactions < base[1] + 3 * (microframe + 1))
             && microframe > 0 && $realtime < give_up)
        #200ns;
      #2us;

      // OUT packet, then three tokens a stream
      make_payload(0, 3, sequence_out[0][3], 64, payload);
      sequence_out[0][3]++;
      expected_out(0, 3, payload);
      host_iso_out(0, 3, payload);
      for (int turn = 0; turn < 2; turn++) begin
        int endpoint = ((turn + microframe) % 2) + 1;
        for (int k = 1; k <= 3; k++) begin
          byte unsigned pid;
          byte unsigned expected = (k == 1) ? PID_DATA2 : (k == 2) ? PID_DATA1 : PID_DATA0;
          int           result;
          host_iso_in(0, endpoint, result, pid, payload);
          if (microframe < FULL_RESERVE_WARMUP) continue;
          if (result == RESULT_DATA && pid == expected && generated_packet(payload, 64)) begin
            served++;
          end else begin
            unserved++;
            if (first_miss == "")
              first_miss = $sformatf("token %0d of endpoint %0d in microframe %0d got %s with PID %1h and %0d bytes",
                                     k, endpoint, microframe, result_name(result), pid, payload.size());
          end
        end
      end
    end

    give_up = $realtime + 300us;
    while (sink.accepted < accepted + FULL_RESERVE_MICROFRAMES && $realtime < give_up) #5us;
    check(unserved == 0,
          $sformatf("%s: host A isochronous IN got %0d of %0d packets after the warm-up, %s; the k-th token of a microframe is answered with the k-th packet fetched for it (specification, Isochronous transfers)",
                    where, served, served + unserved, first_miss));
    check(sink.accepted == accepted + FULL_RESERVE_MICROFRAMES,
          $sformatf("%s: device endpoint %0d.3 received %0d of %0d isochronous OUT packets sent while the streams held the whole reserve; a packet is stored when its endpoint is below its cap and a buffer is free, below the reserve when the reserve has no room (specification, OUT transfers and Periodic reserve)",
                    where, FULL_RESERVE_DEVICE, sink.accepted - accepted, FULL_RESERVE_MICROFRAMES));
    wait_stream(0, 3, 100us);
  endtask

  // ------------------------------------------------------------------
  // Selection order after host B's isochronous OUT group
  // ------------------------------------------------------------------

  localparam int      CLAIM_DEVICE_A = 38;
  localparam int      CLAIM_DEVICE_B = 54;
  localparam realtime CLAIM_PHASE    = 60us;
  localparam realtime CLAIM_LATE     = 75us;

  // Packets of one host microframe, interrupt OUT only in the second
  task automatic claim_sender(int host, int microframe);
    byte unsigned payload[$];
    int           result;
    if (host == 0) begin
      make_payload(0, 1, sequence_out[0][1], 64, payload);
      sequence_out[0][1]++;
      expected_out(0, 1, payload);
      host_iso_out(0, 1, payload);
      return;
    end
    send_group(1, 1, 2, 76);
    if (microframe == 0) return;
    for (int endpoint = 2; endpoint <= 3; endpoint++) begin
      make_payload(1, endpoint, sequence_out[1][endpoint], 64, payload);
      host_bulk_out(1, endpoint, payload, result);
      check(result == RESULT_ACK || result == RESULT_NYET,
            $sformatf("selection after host B's group: host B interrupt OUT to endpoint %0d answered %s, ACK expected with the store empty",
                      endpoint, result_name(result)));
      if (result == RESULT_ACK || result == RESULT_NYET) begin
        expected_out(1, endpoint, payload);
        sequence_out[1][endpoint]++;
      end
    end
  endtask

  // Host SOFs 60 us after the downstream SOF. Late in one host microframe host B sends a
  // group of two 76-byte isochronous OUT packets and host A one 64-byte packet, which use
  // both endpoints' transactions of downstream microframe M. Early in the next, still in M,
  // both send the same again and host B adds interrupt OUT packets to devices 55 and 56,
  // which queue behind its group, so all of them wait for M + 1. There host B's group goes
  // first. Host A's packet and host B's interrupt OUT packets arrive in the same host
  // microframe and carry the same deadline, and the merger's tie turn is host A's when host
  // B's claim ends at its interrupt OUT head. Host A's packet therefore goes ahead of both
  // interrupt OUT packets. The turn is not seen at the pins, so an earlier tie in the run
  // would move it.
  task automatic order_after_group_b();
    string  where = "selection after host B's isochronous OUT group";
    bit     taken[4];
    bit     watching = 1'b1;
    int     addresses[$];
    longint microframes[$];
    int     first_count = 0;
    int     second[$];
    int     place_a = -1;
    int     place_b = -1;
    string  seen = "";
    longint sofs;
    step = "Selection order after host B's isochronous OUT group";
    watchdog_limit = $realtime + 3ms;

    // Both hosts reset and locked again at the phase
    sofs = device.sof_count;
    while (device.sof_count == sofs) @(posedge usb_clk);
    host_a.start_sof(host_a.frame + 11'd1, 3'd0, 0.0, CLAIM_PHASE);
    host_b.start_sof(host_b.frame + 11'd1, 3'd0, 0.0, CLAIM_PHASE);
    for (int host = 0; host < 2; host++) begin
      host_reset(host, 1'b0, where);
      new_session(host);
      forget_contexts(host, 0, 15);
    end
    wait_locked();

    admit_context(0, 1, TYPE_ISOCHRONOUS, 1'b0, 1, CLAIM_DEVICE_A, 1, 64, 0, 1, where, taken[0]);
    admit_context(1, 1, TYPE_ISOCHRONOUS, 1'b0, 1, CLAIM_DEVICE_B, 1, 76, 0, 2, where, taken[1]);
    admit_context(1, 2, TYPE_INTERRUPT, 1'b0, 2, CLAIM_DEVICE_B + 1, 1, 64, 0, 1, where, taken[2]);
    admit_context(1, 3, TYPE_INTERRUPT, 1'b0, 3, CLAIM_DEVICE_B + 2, 1, 64, 0, 1, where, taken[3]);
    check(taken[0] && taken[1] && taken[2] && taken[3],
          $sformatf("%s: contexts refused (host A isochronous OUT %0d, host B isochronous OUT %0d, interrupt OUT %0d and %0d taken), all four expected",
                    where, taken[0], taken[1], taken[2], taken[3]));

    fork
      begin
        fork
          for (int microframe = 0; microframe < 2; microframe++) begin
            host_wait_sof(0);
            if (microframe == 0) #(CLAIM_LATE);
            claim_sender(0, microframe);
          end
          for (int microframe = 0; microframe < 2; microframe++) begin
            host_wait_sof(1);
            if (microframe == 0) #(CLAIM_LATE);
            claim_sender(1, microframe);
          end
        join
        repeat (3) @(device.sof_count);
        watching = 1'b0;
      end

      // OUT tokens of the case's devices and their downstream microframes
      begin
        longint tokens = device.tokens;
        while (watching) begin
          @(posedge ulpi_d_clk);
          if (device.tokens != tokens) begin
            tokens = device.tokens;
            if (device.last_token_pid == PID_OUT
                && device.last_token_address inside {CLAIM_DEVICE_A, CLAIM_DEVICE_B, CLAIM_DEVICE_B + 1, CLAIM_DEVICE_B + 2}) begin
              addresses.push_back(device.last_token_address);
              microframes.push_back(device.microframe_index);
            end
          end
        end
      end
    join

    foreach (addresses[i]) begin
      string gap = " ";
      if (microframes[i] == microframes[0]) first_count++;
      else if (microframes[i] == microframes[0] + 1) second.push_back(addresses[i]);
      if (i == 0) gap = "";
      else if (microframes[i] != microframes[i - 1]) gap = " | ";
      seen = $sformatf("%s%s%0d", seen, gap, addresses[i]);
    end
    foreach (second[i]) begin
      if (second[i] == CLAIM_DEVICE_A) place_a = i;
      if (second[i] == CLAIM_DEVICE_B + 2) place_b = i;
    end
    $display("%s: OUT tokens by downstream microframe %s", where, seen);

    check(first_count == 3 && second.size() == 5 && addresses.size() == 8,
          $sformatf("%s: OUT tokens to devices %0d and %0d to %0d by downstream microframe %s; host B's second group, host A's second packet and host B's interrupt OUT packets wait together for the next microframe, since both isochronous endpoints have had their transactions (specification, Selection order)",
                    where, CLAIM_DEVICE_A, CLAIM_DEVICE_B, CLAIM_DEVICE_B + 2, seen));
    check(second.size() == 5 && second[0] == CLAIM_DEVICE_B && second[1] == CLAIM_DEVICE_B && place_a == 2 && place_a < place_b,
          $sformatf("%s: OUT tokens by downstream microframe %s; host B's group goes first, then host A's packet ahead of host B's interrupt OUT packets to devices %0d and %0d, because the interrupt OUT head that ends the group's claim is selected only after the claim has ended, against host A's packet of equal deadline on host A's turn (specification, Selection order)",
                    where, seen, CLAIM_DEVICE_B + 1, CLAIM_DEVICE_B + 2));

    wait_drained(300us, where);
    wait_stream(0, 1, 100us);
    for (int endpoint = 1; endpoint <= 3; endpoint++) wait_stream(1, endpoint, 100us);
  endtask

  // ------------------------------------------------------------------
  // Host B's group behind its own interrupt OUT head
  // ------------------------------------------------------------------

  // The group must be released within 90 ns before the merger starts M + 1. Released
  // earlier, its claim ends while the interrupt OUT head waits, because a head that is
  // not an isochronous OUT keeps a claim for 15 core cycles only. The lead puts the
  // release about 40 ns before that start.
  localparam realtime HEAD_CLOSE_LEAD = 1.78us;

  // Host SOFs 60 us after the downstream SOF, so two host microframes meet downstream
  // microframe M. Host A sends a 64-byte isochronous OUT packet to each of three endpoints
  // in both, and host B an interrupt OUT packet in both. The second packets wait for
  // M + 1, since their endpoints have had their transaction in M, and host B's stands at
  // the head of its periodic ring. Late in M host B sends a group of two 76-byte packets
  // behind it, and the group is released just before M + 1. In M + 1 host B's head then
  // takes the free FIFO entries until its group is in the FIFO, ahead of host A's
  // packets, so that the group goes downstream as MDATA then DATA1, back to back.
  task automatic group_behind_interrupt_head_b();
    string   where = "host B's isochronous OUT group behind its interrupt OUT head";
    bit      taken[5];
    bit      watching = 1'b1;
    bit      short_before = device.short_microframes;
    int      addresses[$];
    byte     pids[$];
    longint  microframes[$];
    longint  first_microframe;
    realtime start;
    string   seen = "";
    int      first = -1;
    longint  sofs;
    step = "Host B's isochronous OUT group behind its interrupt OUT head";
    watchdog_limit = $realtime + 3ms;

    // Both hosts reset and locked again at the phase
    sofs = device.sof_count;
    while (device.sof_count == sofs) @(posedge usb_clk);
    host_a.start_sof(host_a.frame + 11'd1, 3'd0, 0.0, CLAIM_PHASE);
    host_b.start_sof(host_b.frame + 11'd1, 3'd0, 0.0, CLAIM_PHASE);
    for (int host = 0; host < 2; host++) begin
      host_reset(host, 1'b0, where);
      new_session(host);
      forget_contexts(host, 0, 15);
    end
    wait_locked();

    for (int endpoint = 2; endpoint <= 4; endpoint++)
      admit_context(0, endpoint, TYPE_ISOCHRONOUS, 1'b0, endpoint, CLAIM_DEVICE_A, endpoint, 64, 0, 1, where, taken[endpoint - 2]);
    admit_context(1, 4, TYPE_ISOCHRONOUS, 1'b0, 4, CLAIM_DEVICE_B + 3, 1, 76, 0, 2, where, taken[3]);
    admit_context(1, 5, TYPE_INTERRUPT, 1'b0, 5, CLAIM_DEVICE_B + 4, 1, 64, 0, 1, where, taken[4]);
    check(taken[0] && taken[1] && taken[2] && taken[3] && taken[4],
          $sformatf("%s: contexts refused (host A isochronous OUT %0d %0d %0d, host B isochronous OUT %0d, interrupt OUT %0d taken), all five expected",
                    where, taken[0], taken[1], taken[2], taken[3], taken[4]));

    // The packets carried into M + 1 leave a periodic backlog, which shortens a
    // downstream microframe up to the third SOF after
    device.short_microframes = 1'b1;
    sofs = device.sof_count;
    while (device.sof_count == sofs) @(posedge usb_clk);
    start = $realtime;
    first_microframe = device.microframe_index;
    fork
      begin
        fork
          // Host A
          for (int round = 0; round < 2; round++) begin
            #(5us + round * 60us - ($realtime - start));
            for (int endpoint = 2; endpoint <= 4; endpoint++) begin
              byte unsigned payload[$];
              make_payload(0, endpoint, sequence_out[0][endpoint], 64, payload);
              sequence_out[0][endpoint]++;
              expected_out(0, endpoint, payload);
              host_iso_out(0, endpoint, payload);
            end
          end

          // Host B
          begin
            for (int round = 0; round < 2; round++) begin
              byte unsigned payload[$];
              int           result;
              #(5us + round * 60us - ($realtime - start));
              make_payload(1, 5, sequence_out[1][5], 64, payload);
              host_bulk_out(1, 5, payload, result);
              check(result == RESULT_ACK,
                    $sformatf("%s: host B interrupt OUT %0d answered %s, ACK expected", where, round, result_name(result)));
              if (result == RESULT_ACK) begin
                expected_out(1, 5, payload);
                sequence_out[1][5]++;
              end
            end
            for (int k = 0; k < 2; k++) begin
              host_request item = new;
              #((k ? 125us - HEAD_CLOSE_LEAD : 100us) - ($realtime - start));
              item.kind = REQUEST_ISO_OUT;
              item.endpoint = 4;
              item.pid = k ? PID_DATA1 : PID_MDATA;
              make_payload(1, 4, sequence_out[1][4], 76, item.payload);
              sequence_out[1][4]++;
              expected_out(1, 4, item.payload);
              host_run(1, item);
            end
          end
        join
        repeat (3) @(device.sof_count);
        watching = 1'b0;
      end

      // OUT tokens of the case's devices, with the group's data PIDs
      begin
        longint tokens = device.tokens;
        longint deliveries = device.out_deliveries;
        while (watching) begin
          @(posedge ulpi_d_clk);
          if (device.tokens != tokens) begin
            tokens = device.tokens;
            if (device.last_token_pid == PID_OUT
                && device.last_token_address inside {CLAIM_DEVICE_A, CLAIM_DEVICE_B + 3, CLAIM_DEVICE_B + 4}) begin
              addresses.push_back(device.last_token_address);
              microframes.push_back(device.microframe_index - first_microframe);
              pids.push_back(0);
            end
          end
          if (device.out_deliveries != deliveries) begin
            deliveries = device.out_deliveries;
            if (addresses.size() != 0 && addresses[$] == CLAIM_DEVICE_B + 3) pids[pids.size() - 1] = device.last_out_pid;
          end
        end
      end
    join

    foreach (addresses[i]) begin
      string gap = (i == 0) ? "" : (microframes[i] != microframes[i - 1]) ? " | " : " ";
      string pid = (addresses[i] == CLAIM_DEVICE_B + 3) ? $sformatf("/%1h", pids[i]) : "";
      seen = $sformatf("%s%s%0d%s", seen, gap, addresses[i], pid);
      if (first < 0 && addresses[i] == CLAIM_DEVICE_B + 3) first = i;
    end
    $display("%s: OUT tokens by downstream microframe from M %s", where, seen);

    // Host B's three packets open M + 1
    check(first == 5 && addresses.size() == 10 && microframes[3] == 0 && addresses[4] == CLAIM_DEVICE_B + 4 && addresses[6] == CLAIM_DEVICE_B + 3
          && microframes[4] == 1 && microframes[6] == 1 && pids[5] == PID_MDATA && pids[6] == PID_DATA1,
          $sformatf("%s: OUT tokens by downstream microframe from M %s (device %0d host A, %0d host B's group with its data PID, %0d host B's interrupt OUT); M + 1 must open with host B's interrupt OUT and then its group as MDATA and DATA1, ahead of host A's three packets, which are due before the interrupt OUT packet, because the host whose group is released takes every free FIFO entry with its periodic head until the group is in the FIFO, and no other head is selected meanwhile (specification, Selection order)",
                    where, seen, CLAIM_DEVICE_A, CLAIM_DEVICE_B + 3, CLAIM_DEVICE_B + 4));

    wait_drained(300us, where);
    for (int endpoint = 2; endpoint <= 4; endpoint++) wait_stream(0, endpoint, 100us);
    for (int endpoint = 4; endpoint <= 5; endpoint++) wait_stream(1, endpoint, 100us);
    device.short_microframes = short_before;
  endtask
