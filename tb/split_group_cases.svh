// ------------------------------------------------------------------
// split_group_cases.svh    Bench case of split isochronous OUT groups
// ------------------------------------------------------------------

  localparam int SPLIT_MICROFRAMES = 24;
  localparam int SPLIT_WARMUP      = 2;
  localparam int SPLIT_PHASES      = 6;

  // A split can leave a packet waiting while the next group or two are sent, but a
  // longer run means that the backlog stays
  localparam int SPLIT_RUN_MAX     = 2;

  // Host SOFs after the downstream SOF in us, A then B. At the first three phases host
  // B's entries fill the downstream FIFO while host A's group is being written, and at
  // the fourth host A's group reaches the dock while its previous one still waits
  // downstream. The last two phases are ones at which the groups go through whole or
  // split once.
  localparam int SPLIT_PHASE[SPLIT_PHASES][2] = '{'{85, 110}, '{70, 100}, '{100, 120}, '{0, 30}, '{25, 60}, '{110, 5}};

  // Time at which each isochronous OUT group of a host has been sent
  realtime split_sent[2][$];

  typedef struct {
    int      received;
    int      disordered;
    int      longest_run;
    realtime slowest;
  } split_result_t;

  // Periodic transactions of one host microframe: isochronous IN tokens every microframe,
  // then a group of three isochronous OUT packets every 2^exponent microframes
  task automatic split_driver(int host, int in_mult, int out_size, int exponent, int microframes);
    for (int microframe = 0; microframe < microframes; microframe++) begin
      host_request items[$];
      bit          group;
      host_wait_sof(host);
      for (int k = 0; k < in_mult; k++) begin
        host_request item = new;
        item.kind = REQUEST_ISO_IN;
        item.endpoint = 5;
        items.push_back(item);
      end
      group = host_microframe(host) % (1 << exponent) == 0;
      if (group) begin
        for (int k = 1; k <= 3; k++) begin
          host_request item = new;
          item.kind = REQUEST_ISO_OUT;
          item.endpoint = 4;
          item.pid = (k < 3) ? PID_MDATA : PID_DATA2;
          make_payload(host, 4, sequence_out[host][4], out_size, item.payload);
          sequence_out[host][4]++;
          expected_out(host, 4, item.payload);
          items.push_back(item);
        end
      end
      host_run_first(host, items);
      if (group) split_sent[host].push_back($realtime);
    end
  endtask

  // Host A sends three 227-byte isochronous OUT packets every microframe and reads two
  // of 111 bytes, host B sends three of 76 bytes every eighth microframe and reads three
  // of 106 bytes, and both send bulk OUT to two endpoints. Host A's packets are counted
  // at the device, and after each of its groups the packets of its earlier groups must
  // have reached the device.
  task automatic split_group_phase(int phase_a, int phase_b, output split_result_t result);
    string  where = $sformatf("host SOFs %0d us (A) and %0d us (B) after the downstream SOF", phase_a, phase_b);
    bit     driving = 1'b1;
    bit     watching = 1'b1;
    bit     taken;
    int     first;
    int     highest;
    longint sofs;
    step = {"Split isochronous OUT groups, ", where};
    watchdog_limit = $realtime + 3ms + SPLIT_MICROFRAMES * 125us;

    // Both hosts reset and locked again at the phase
    sofs = device.sof_count;
    while (device.sof_count == sofs) @(posedge usb_clk);
    host_a.start_sof(host_a.frame + 11'd1, 3'd0, 0.0, phase_a * 1us);
    host_b.start_sof(host_b.frame + 11'd1, 3'd0, 0.0, phase_b * 1us);
    for (int host = 0; host < 2; host++) begin
      host_reset(host, 1'b0, where);
      new_session(host);
      forget_contexts(host, 0, 15);
    end
    wait_locked();

    // Periodic charges of 19.2 us (A) and 14.1 us (B)
    for (int host = 0; host < 2; host++) begin
      int base = device_base(host);
      standard_contexts(host);
      admit_context(host, 4, TYPE_ISOCHRONOUS, 1'b0, 4, base, 4, host ? 76 : 227, host ? 3 : 0, 3, where, taken);
      check(taken, $sformatf("%s: host %0d isochronous OUT context refused", where, host));
      admit_context(host, 5, TYPE_ISOCHRONOUS, 1'b1, 5, base, 5, host ? 106 : 111, 0, host ? 3 : 2, where, taken);
      check(taken, $sformatf("%s: host %0d isochronous IN context refused", where, host));
      set_generated(base, 5);
    end

    // Bulk OUT, one device of each host NAKing every second packet
    set_nak_period(device_base(0), 1, 1'b0, 2);
    set_nak_period(device_base(1), 3, 1'b0, 2);
    for (int host = 0; host < 2; host++) begin
      send_out(host, 1, 1000, 512);
      send_out(host, 3, 1000, 384);
    end

    split_sent[0].delete();
    split_sent[1].delete();
    first = sequence_out[0][4];
    highest = first - 1;
    result = '{default: 0};
    fork
      begin
        fork
          split_driver(0, 2, 227, 0, SPLIT_MICROFRAMES);
          split_driver(1, 3, 76, 3, SPLIT_MICROFRAMES);
        join
        driving = 1'b0;
        stop_background(0);
        stop_background(1);
        repeat (3) @(device.sof_count);
        watching = 1'b0;
      end

      // Host A's packets at the device
      begin
        longint deliveries = device.out_deliveries;
        while (watching) begin
          @(posedge ulpi_d_clk);
          if (device.out_deliveries != deliveries) begin
            byte unsigned payload[$] = device.last_out_payload;
            deliveries = device.out_deliveries;
            if (payload.size() == 227 && payload[0] == 8'hA0 && payload[1] == 8'd4) begin
              int number = {payload[2], payload[3]};
              int group = (number - first) / 3;
              result.received++;
              if (number <= highest) result.disordered++;
              else highest = number;
              if (group < split_sent[0].size() && $realtime - split_sent[0][group] > result.slowest)
                result.slowest = $realtime - split_sent[0][group];
            end
          end
        end
      end

      // Runs of host A groups sent while packets of its earlier groups were still in the dock
      begin
        int groups = 0;
        int run = 0;
        while (driving) begin
          @(posedge usb_clk);
          if (split_sent[0].size() != groups) begin
            groups = split_sent[0].size();
            if (groups > SPLIT_WARMUP && highest < first + 3 * (groups - 1) - 1) run++;
            else run = 0;
            if (run > result.longest_run) result.longest_run = run;
          end
        end
      end
    join
    $display("split isochronous OUT groups, %s: host A %0d of %0d packets at the device, %0d out of order, at most %0d groups in a row sent behind waiting packets, slowest packet %0t after its group",
             where, result.received, 3 * SPLIT_MICROFRAMES, result.disordered, result.longest_run, result.slowest);

    wait_drained(300us, where);
    for (int host = 0; host < 2; host++) wait_stream(host, 4, 100us);
  endtask

  // Every phase runs before the checks, so that the log holds the counts of all phases
  task automatic split_groups();
    split_result_t result[SPLIT_PHASES];
    string         lost = "";
    string         disordered = "";
    string         backlogged = "";
    for (int phase = 0; phase < SPLIT_PHASES; phase++) begin
      string name = $sformatf("%0d/%0d us", SPLIT_PHASE[phase][0], SPLIT_PHASE[phase][1]);
      string comma;
      split_group_phase(SPLIT_PHASE[phase][0], SPLIT_PHASE[phase][1], result[phase]);
      if (result[phase].received != 3 * SPLIT_MICROFRAMES) begin
        comma = (lost == "") ? "" : ", ";
        lost = $sformatf("%s%s%0d at %s", lost, comma, result[phase].received, name);
      end
      if (result[phase].disordered != 0) begin
        comma = (disordered == "") ? "" : ", ";
        disordered = $sformatf("%s%s%0d at %s", disordered, comma, result[phase].disordered, name);
      end
      if (result[phase].longest_run > SPLIT_RUN_MAX) begin
        comma = (backlogged == "") ? "" : ", ";
        backlogged = $sformatf("%s%s%0d at %s", backlogged, comma, result[phase].longest_run, name);
      end
    end

    check(lost == "",
          $sformatf("split isochronous OUT groups: the device received %s of host A's %0d packets (227 bytes, MDATA MDATA DATA2 every microframe, host SOFs A/B after the downstream SOF), all expected; an admitted stream is served, and the packets that a split leaves wait for the next downstream microframe (specification, Periodic reserve; Isochronous transfers)",
                    lost, 3 * SPLIT_MICROFRAMES));
    check(disordered == "",
          $sformatf("split isochronous OUT groups: %s of host A's packets reached the device behind a later one (host SOFs A/B after the downstream SOF), none expected; an endpoint's packets go downstream in order (specification, Selection order)",
                    disordered));
    check(backlogged == "",
          $sformatf("split isochronous OUT groups: host A sent %s groups in a row while packets of its earlier groups still waited in the dock (host SOFs A/B after the downstream SOF), at most %0d expected; the packets that a split leaves go in the next downstream microframe, so no backlog persists while the stream runs (specification, Isochronous transfers)",
                    backlogged, SPLIT_RUN_MAX));
  endtask
