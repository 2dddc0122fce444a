// ------------------------------------------------------------------
// frame_change_cases.svh    Isochronous IN across a host's first frame change
// ------------------------------------------------------------------

  localparam int      FRAME_CHANGE_DEVICE = 39;
  localparam int      FRAME_CHANGE_SIZE   = 100;
  localparam int      FRAME_CHANGE_CASES  = 2;
  localparam realtime FRAME_CHANGE_PHASE  = 40us;

  // At -40 ppm the host's SOFs come exactly 7,500 usb_clk cycles apart
  localparam real     FRAME_CHANGE_PPM    = -40.0;

  // First SOF of host A as {frame, microframe}, and the time from its reset to that SOF.
  // The second case lets the dock's own count run to about microframe 5 of frame 0
  // before the host's first SOF, which carries frame 0 and microframe 3.
  localparam logic [13:0] FRAME_CHANGE_FIRST[FRAME_CHANGE_CASES] = '{{11'd1915, 3'd2}, {11'd0, 3'd3}};
  localparam realtime     FRAME_CHANGE_QUIET[FRAME_CHANGE_CASES] = '{0us, 550us};

  // Host A's microframe that its last SOF started
  function automatic logic [13:0] host_a_uframe();
    return {host_a.frame, host_a.microframe} - 14'd1;
  endfunction

  function automatic string uframe_name(logic [13:0] uframe);
    return $sformatf("%0d.%0d", uframe[13:3], uframe[2:0]);
  endfunction

  function automatic void add_finding(ref string findings, input string text);
    findings = (findings == "") ? text : {findings, ", ", text};
  endfunction

  // Host A locked on a SOF in mid-frame, then isochronous IN contexts of 1, 2 and 3
  // 100-byte packets a microframe read in every microframe from the first after the
  // lock to microframe 3 of the next frame. The stream's first microframe is answered
  // with zero-length packets, every later token with the next packet fetched for its
  // context, in the device's order.
  task automatic frame_change_case(int index, output string findings, output string numbering);
    logic [13:0] first = FRAME_CHANGE_FIRST[index];
    logic [13:0] last = {first[13:3] + 11'd1, 3'd3};
    string       where = $sformatf("host A's first SOF at microframe %s", uframe_name(first));
    bit          taken[3];
    int          due_number[3];
    int          packets = 0;
    int          tokens = 0;
    logic [13:0] start;
    logic [13:0] current;
    logic [31:0] value;
    longint      sofs;
    findings = "";
    numbering = "";
    step = {"Isochronous IN across the first frame change after a lock, ", where};
    watchdog_limit = $realtime + FRAME_CHANGE_QUIET[index] + 2ms;

    // SOFs stopped over the reset, so that the chosen one is the first the dock sees
    host_a.stop_sof();
    host_reset(0, 1'b0, where);
    new_session(0);
    forget_contexts(0, 0, 15);
    #(FRAME_CHANGE_QUIET[index]);

    // Streams of 1, 2 and 3 packets a microframe, made valid once host A is locked
    // Word 1 goes in ahead of the lock so that the streams start in the microframe after it.
    for (int c = 0; c < 3; c++) begin
      device_endpoint source;
      add_context(0, c + 1, TYPE_ISOCHRONOUS, 1'b1, c + 1, FRAME_CHANGE_DEVICE, c + 1,
                  FRAME_CHANGE_SIZE, 0, c + 1, 1'b0);
      context_write(0, c + 1, 1, FRAME_CHANGE_SIZE);
      set_generated(FRAME_CHANGE_DEVICE, c + 1);
      source = device.find(FRAME_CHANGE_DEVICE, c + 1, 1'b1);
      due_number[c] = source.next_number;
    end

    sofs = device.sof_count;
    while (device.sof_count == sofs) @(posedge usb_clk);
    host_a.start_sof(first[13:3], first[2:0], FRAME_CHANGE_PPM, FRAME_CHANGE_PHASE);
    reg_read(REG_FRAME_NUMBERS, value);
    $display("%s: the dock counts host A microframe %s before it", where, uframe_name(value[13:0]));
    reg_wait(REG_STATUS, 32'h100, 32'h100, 1ms, {where, ": host A locked to its SOF"});
    foreach (contexts[i])
      if (contexts[i].host == 0 && contexts[i].index inside {[1:3]})
        context_write(0, contexts[i].index, 0, context_word0(contexts[i], 1'b1));
    $display("%s: contexts made valid in host A microframe %s", where, uframe_name(host_a_uframe()));

    // Tokens in every microframe up to the last
    host_wait_sof(0);
    start = host_a_uframe();
    current = start;
    if (start[13:3] != first[13:3] || start[2:0] == 3'd7)
      add_finding(findings, $sformatf("stream started only in microframe %s, too late to run into the frame change",
                                      uframe_name(start)));
    forever begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 1; k <= c + 1; k++) begin
          int           result;
          int           number;
          byte unsigned pid;
          byte unsigned payload[$];
          byte unsigned due = (c + 1 - k == 2) ? PID_DATA2 : (c + 1 - k == 1) ? PID_DATA1 : PID_DATA0;
          string        token = $sformatf("%s token %0d of %0d", uframe_name(current), k, c + 1);
          host_iso_in(0, c + 1, result, pid, payload);
          tokens++;
          if (result != RESULT_DATA) begin
            add_finding(findings, $sformatf("%s answered %s", token, result_name(result)));
          end else if (pid != due) begin
            add_finding(findings, $sformatf("%s under %s, %s due", token, pid_name(pid), pid_name(due)));
          end else if (current == start) begin
            if (payload.size() != 0)
              add_finding(findings, $sformatf("%s %0d bytes in the stream's first microframe", token, payload.size()));
          end else if (payload.size() == 0) begin
            add_finding(findings, $sformatf("%s zero-length under %s", token, pid_name(pid)));
          end else if (!generated_packet(payload, FRAME_CHANGE_SIZE)) begin
            add_finding(findings, $sformatf("%s %0d bytes that are not a fresh packet of the device", token,
                                            payload.size()));
          end else begin
            number = {payload[5], payload[6]};
            packets++;
            if (number != due_number[c])
              add_finding(findings, $sformatf("%s packet %0d, packet %0d due", token, number, due_number[c]));
            due_number[c] = number + 1;
          end
        end
      end
      if (current == last) break;
      host_wait_sof(0);
      if (host_a_uframe() != current + 14'd1)
        add_finding(findings, $sformatf("tokens of microframe %s missed", uframe_name(current + 14'd1)));
      current = host_a_uframe();
      if (current[13:3] != first[13:3] && current[13:3] != last[13:3]) break;
    end

    // Numbering after the frame change, read in the last microframe
    reg_read(REG_FRAME_NUMBERS, value);
    if (value[13:0] != current)
      numbering = $sformatf("FRAME_NUMBERS reads %s in host microframe %s", uframe_name(value[13:0]),
                            uframe_name(current));

    for (int c = 0; c < 3; c++) begin
      context_read(0, c + 1, 0, value);
      taken[c] = value[0];
    end
    check(taken[0] && taken[1] && taken[2],
          $sformatf("%s: isochronous IN contexts of 1, 2 and 3 x 100 bytes taken %0d, %0d and %0d, all three expected within 40 us of periodic load (specification, Isochronous transfers)",
                    where, taken[0], taken[1], taken[2]));
    $display("%s: stream from microframe %s to %s, %0d tokens, %0d packets; %s", where, uframe_name(start),
             uframe_name(current), tokens, packets, (findings == "") ? "every token answered as due" : findings);
  endtask

  // Every case runs before the checks, so that the log holds the findings of both
  task automatic frame_change_cases();
    string findings[FRAME_CHANGE_CASES];
    string numbering[FRAME_CHANGE_CASES];
    for (int index = 0; index < FRAME_CHANGE_CASES; index++)
      frame_change_case(index, findings[index], numbering[index]);

    // Streams stopped and their last packets dropped
    repeat (2) host_wait_sof(0);

    for (int index = 0; index < FRAME_CHANGE_CASES; index++) begin
      string where = $sformatf("host A's first SOF at microframe %s", uframe_name(FRAME_CHANGE_FIRST[index]));
      check(findings[index] == "",
            $sformatf("isochronous IN across the first frame change after the SOF lock, %s: %s; from the stream's second microframe on, every token is answered with the next 100-byte packet fetched for its context under DATA2, DATA1, DATA0 by its place in the microframe, also in microframe 0 of the next frame (specification, Isochronous transfers)",
                      where, findings[index]));
    end
    for (int index = 0; index < FRAME_CHANGE_CASES; index++) begin
      string where = $sformatf("host A's first SOF at microframe %s", uframe_name(FRAME_CHANGE_FIRST[index]));
      check(numbering[index] == "",
            $sformatf("isochronous IN across the first frame change after the SOF lock, %s: %s, the host's own number expected once its frame has changed (specification, Device response path)",
                      where, numbering[index]));
    end
  endtask
