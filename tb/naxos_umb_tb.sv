// ------------------------------------------------------------------
// naxos_umb_tb.sv    Self-checking top-level testbench of Naxos-UMB
// ------------------------------------------------------------------

`timescale 1ns/1ps

module naxos_umb_tb;

  import usb_bench_pkg::*;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [6:0] REG_ID               = 7'h00;
  localparam logic [6:0] REG_CONTROL          = 7'h01;
  localparam logic [6:0] REG_STATUS           = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS       = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE       = 7'h04;
  localparam logic [6:0] REG_MBIST_RESULT     = 7'h05;
  localparam logic [6:0] REG_REVISION         = 7'h06;
  localparam logic [6:0] REG_UNLISTED         = 7'h07;
  localparam logic [6:0] REG_CONTEXT_SELECT   = 7'h08;
  localparam logic [6:0] REG_CONTEXT_DATA     = 7'h09;
  localparam logic [6:0] REG_PAYLOAD_ADDRESS  = 7'h0A;
  localparam logic [6:0] REG_PAYLOAD_DATA     = 7'h0B;
  localparam logic [6:0] REG_PHY_ACCESS       = 7'h0C;
  localparam logic [6:0] REG_PHY_READ         = 7'h0D;
  localparam logic [6:0] REG_MERGER_LOOP_MAX  = 7'h10;
  localparam logic [6:0] REG_PAYLOAD_WAIT_MAX = 7'h11;
  localparam logic [6:0] REG_FRAME_NUMBERS    = 7'h12;
  localparam logic [6:0] REG_DOWN_FRAME       = 7'h13;
  localparam logic [6:0] REG_COUNT_A          = 7'h14;
  localparam logic [6:0] REG_COUNT_B          = 7'h15;

  localparam logic [31:0] ID_VALUE = 32'h4E584D42;

  // Base layer revision 2, metal revision 0
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0030;

  localparam logic [31:0] CONTROL_RESET_A    = 32'h01;
  localparam logic [31:0] CONTROL_RESET_B    = 32'h02;
  localparam logic [31:0] CONTROL_RUN        = 32'h04;
  localparam logic [31:0] CONTROL_MBIST_MODE = 32'h08;
  localparam logic [31:0] CONTROL_MBIST_GO   = 32'h10;
  localparam logic [31:0] CONTROL_POWER      = 32'h20;
  localparam logic [31:0] CONTROL_BUS_RESET  = 32'h40;

  localparam int IRQ_RESET_A     = 0;
  localparam int IRQ_RESET_B     = 1;
  localparam int IRQ_MBIST       = 2;
  localparam int IRQ_OVERCURRENT = 3;
  localparam int IRQ_EXPIRED     = 4;
  localparam int IRQ_MISS        = 5;
  localparam int IRQ_ERROR       = 6;
  localparam int IRQ_STALL       = 7;

  // Context types
  localparam int TYPE_CONTROL     = 0;
  localparam int TYPE_ISOCHRONOUS = 1;
  localparam int TYPE_BULK        = 2;
  localparam int TYPE_INTERRUPT   = 3;

  // Reset lengths; a host reset covers one 1,024-byte transaction and its timeout
  localparam realtime CHIP_RESET_LENGTH = 200ns;
  localparam realtime HOST_RESET_LENGTH = 25us;
  localparam int      FIRST_FRAME_CYCLES = 64;

  // Host-side and downstream addresses
  localparam int HOST_ADDRESS_A = 5;
  localparam int HOST_ADDRESS_B = 6;

  // ------------------------------------------------------------------
  // Clocks, reset and pins
  // ------------------------------------------------------------------

  real     core_period = 8.695;
  real     usb_ppm = 0.0;
  realtime usb_half = 8.333ns;
  logic    core_clk = 1'b0;
  logic    usb_clk = 1'b0;
  logic    rst_n = 1'b0;

  wire  [7:0] ulpi_a_data;
  wire  [7:0] ulpi_b_data;
  wire  [7:0] ulpi_d_data;
  logic       ulpi_a_clk, ulpi_b_clk, ulpi_d_clk;
  logic       ulpi_a_dir, ulpi_b_dir, ulpi_d_dir;
  logic       ulpi_a_nxt, ulpi_b_nxt, ulpi_d_nxt;
  logic       ulpi_a_stp, ulpi_b_stp, ulpi_d_stp;
  logic       spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  logic       vbus_a = 1'b1;
  logic       vbus_b = 1'b1;
  logic       overcurrent_n = 1'b1;
  logic       port_power, irq;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    usb_ppm = 0.0;
    usb_half = 8.333ns;
  end

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(usb_half) usb_clk = ~usb_clk;

  task automatic set_usb_ppm(real ppm);
    usb_ppm = ppm;
    usb_half = 8.333ns * (1.0 + ppm * 1.0e-6);
  endtask

  naxos_umb dut (
    .ulpi_a_clk    (ulpi_a_clk),
    .ulpi_a_data   (ulpi_a_data),
    .ulpi_a_dir    (ulpi_a_dir),
    .ulpi_a_nxt    (ulpi_a_nxt),
    .ulpi_a_stp    (ulpi_a_stp),
    .ulpi_b_clk    (ulpi_b_clk),
    .ulpi_b_data   (ulpi_b_data),
    .ulpi_b_dir    (ulpi_b_dir),
    .ulpi_b_nxt    (ulpi_b_nxt),
    .ulpi_b_stp    (ulpi_b_stp),
    .ulpi_d_clk    (ulpi_d_clk),
    .ulpi_d_data   (ulpi_d_data),
    .ulpi_d_dir    (ulpi_d_dir),
    .ulpi_d_nxt    (ulpi_d_nxt),
    .ulpi_d_stp    (ulpi_d_stp),
    .core_clk      (core_clk),
    .usb_clk       (usb_clk),
    .rst_n         (rst_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .vbus_a        (vbus_a),
    .vbus_b        (vbus_b),
    .overcurrent_n (overcurrent_n),
    .port_power    (port_power),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  usb_host_model host_a (
    .ulpi_clk  (ulpi_a_clk),
    .ulpi_data (ulpi_a_data),
    .ulpi_dir  (ulpi_a_dir),
    .ulpi_nxt  (ulpi_a_nxt),
    .ulpi_stp  (ulpi_a_stp)
  );

  usb_host_model host_b (
    .ulpi_clk  (ulpi_b_clk),
    .ulpi_data (ulpi_b_data),
    .ulpi_dir  (ulpi_b_dir),
    .ulpi_nxt  (ulpi_b_nxt),
    .ulpi_stp  (ulpi_b_stp)
  );

  usb_device_model device (
    .ulpi_clk  (ulpi_d_clk),
    .ulpi_data (ulpi_d_data),
    .ulpi_dir  (ulpi_d_dir),
    .ulpi_nxt  (ulpi_d_nxt),
    .ulpi_stp  (ulpi_d_stp)
  );

  spi_master spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // ------------------------------------------------------------------
  // Reset windows
  // ------------------------------------------------------------------

  // The far end takes a packet cut by a reset as unanswered, but only from the start of that
  // reset to the end of its minimum length or of its hold

  localparam realtime CHIP_RESET_MINIMUM = 139ns;
  localparam int      HOST_RESET_CYCLES  = 3000;

  logic [2:0] control_bits = 3'b000;

  function automatic realtime host_reset_minimum();
    return HOST_RESET_CYCLES * core_period * 1ns;
  endfunction

  task automatic chip_window_open();
    host_a.windows.open(-1, CHIP_RESET_MINIMUM);
    host_b.windows.open(-1, CHIP_RESET_MINIMUM);
    device.windows.open(-1, CHIP_RESET_MINIMUM);
    control_bits = 3'b000;
  endtask

  task automatic host_window_open(int host);
    if (host == 0) host_a.windows.open(0, host_reset_minimum());
    else host_b.windows.open(1, host_reset_minimum());
    device.windows.open(host, host_reset_minimum());
  endtask

  task automatic host_window_close(int host);
    if (host == 0) host_a.windows.close(0);
    else host_b.windows.close(1);
    device.windows.close(host);
  endtask

  initial chip_window_open();

  always @(negedge rst_n) chip_window_open();

  always @(posedge rst_n) begin
    host_a.windows.close(-1);
    host_b.windows.close(-1);
    device.windows.close(-1);
  end

  always @(negedge vbus_a) host_window_open(0);
  always @(posedge vbus_a) host_window_close(0);
  always @(negedge vbus_b) host_window_open(1);
  always @(posedge vbus_b) host_window_close(1);

  // Soft resets and the downstream run bit start at the 48th edge of their CONTROL write
  always @(spi.written) begin
    if (spi.written_address == REG_CONTROL) begin
      for (int host = 0; host < 2; host++) begin
        if (spi.written_data[host] && !control_bits[host]) host_window_open(host);
        if (!spi.written_data[host] && control_bits[host]) host_window_close(host);
      end
      if (!spi.written_data[2] && control_bits[2]) device.windows.open(-1, host_reset_minimum());
      if (spi.written_data[2] && !control_bits[2]) device.windows.close(-1);
      control_bits = spi.written_data[2:0];
    end
  end

  // ------------------------------------------------------------------
  // Run bookkeeping
  // ------------------------------------------------------------------

  string   test_name;
  int      seed = 0;
  int      failures = 0;
  realtime watchdog_limit = 1ms;
  string   step = "bring-up";

  task automatic check(bit condition, string text);
    if (!condition) begin
      failures++;
      $error("check: %s", text);
    end
  endtask

  function automatic int model_violations();
    return host_a.violations + host_b.violations + device.violations
         + host_a.u_phy.violations + host_b.u_phy.violations + device.u_phy.violations
         + spi.violations + scoreboard::errors;
  endfunction

  task automatic finish_run();
    int total;
    step = "idle check";
    final_checks();
    total = failures + model_violations();
    $display("run %s: %0d check failures, %0d model violations, %0d SPI frames, time %0t",
             test_name, failures, model_violations(), spi.frames, $realtime);
    $display("responses: host A worst %0d, host B worst %0d, bridge downstream worst %0d clocks",
             host_a.decision_worst, host_b.decision_worst, device.decision_worst);
    $display("packets cut by a reset: host A %0d, host B %0d, downstream %0d", host_a.aborts_in_reset,
             host_b.aborts_in_reset, device.aborts_in_reset);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog on simulated time
  // The counters are printed ahead of the $error, because Verilator stops at the $error.
  initial begin
    #1us;
    while ($realtime < watchdog_limit) #10us;
    $display("watchdog: step '%s'", step);
    $display("watchdog: OUT accepted %0d/%0d, IN %0d/%0d, NAK %0d/%0d, timeouts %0d/%0d, STALL %0d/%0d",
             accepted_out[0], accepted_out[1], received_in[0], received_in[1], nak_count[0],
             nak_count[1], timeout_count[0], timeout_count[1], stall_count[0], stall_count[1]);
    $display("watchdog: SOF A %0d B %0d downstream %0d, downstream tokens %0d, SPI frames %0d",
             host_a.sof_count, host_b.sof_count, device.sof_count, device.tokens, spi.frames);
    $display("BENCH FAIL");
    $error("watchdog: run %s still going at %0t", test_name, $realtime);
    $finish;
  end

  // ------------------------------------------------------------------
  // Expected idle state
  // ------------------------------------------------------------------

  logic [8:0] irq_expect = 0;
  bit         reserved[2][16] = '{default: '{default: 0}};
  logic [8:0] irq_known = 9'h1FC;
  longint     count_done_base[2] = '{default: 0};
  longint     count_tried_base[2] = '{default: 0};

  // Downstream transactions of one host as the device saw them
  function automatic longint device_done(int host);
    longint total = 0;
    foreach (device.endpoints[index])
      if ((device.endpoints[index].address >= 40) == host[0]) total += device.endpoints[index].accepted;
    return total;
  endfunction

  function automatic longint device_tried(int host);
    longint total = 0;
    foreach (device.endpoints[index])
      if ((device.endpoints[index].address >= 40) == host[0])
        total += device.endpoints[index].transactions + device.endpoints[index].pings;
    return total;
  endfunction

  // Counter bounds restart with each reset of a host
  task automatic count_reset(int host);
    count_tried_base[host] = device_tried(host);
  endtask

  task automatic count_release(int host);
    count_done_base[host] = device_done(host);
  endtask

  always @(negedge rst_n) begin
    irq_expect = '0;
    foreach (reserved[host, endpoint]) reserved[host][endpoint] = 1'b0;
    count_reset(0);
    count_reset(1);
  end

  always @(posedge rst_n) begin
    count_release(0);
    count_release(1);
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  task automatic reg_write(logic [6:0] address, logic [31:0] value);
    spi.write(address, value);
    if (address == REG_IRQ_STATUS) irq_expect &= ~value[8:0];
  endtask

  task automatic reg_read(logic [6:0] address, output logic [31:0] value);
    spi.read(address, value);
  endtask

  task automatic reg_expect(logic [6:0] address, logic [31:0] mask, logic [31:0] value, string text);
    logic [31:0] actual;
    spi.read(address, actual);
    check((actual & mask) === (value & mask),
          $sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", text, address,
                    actual, value, mask));
  endtask

  // Poll a register until its masked value matches
  task automatic reg_wait(logic [6:0] address, logic [31:0] mask, logic [31:0] value,
                          realtime limit, string text);
    logic [31:0] actual;
    realtime give_up = $realtime + limit;
    do begin
      spi.read(address, actual);
    end while ((actual & mask) !== (value & mask) && $realtime < give_up);
    check((actual & mask) === (value & mask),
          $sformatf("%s: register %02h reads %08h after %0t", text, address, actual, limit));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Endpoint contexts
  // ------------------------------------------------------------------

  typedef struct {
    int host;
    int index;
    int kind;
    bit direction_in;
    int host_address;
    int host_endpoint;
    int device_address;
    int device_endpoint;
    int max_packet;
    int interval;
    int mult;
  } context_t;

  context_t contexts[$];

  function automatic logic [31:0] context_word0(context_t item, bit valid);
    logic [31:0] word = '0;
    word[0] = valid;
    word[1] = item.direction_in;
    word[3:2] = item.kind;
    word[10:4] = item.host_address;
    word[14:11] = item.host_endpoint;
    word[21:15] = item.device_address;
    word[25:22] = item.device_endpoint;
    word[28:26] = item.interval;
    word[30:29] = (item.kind == TYPE_ISOCHRONOUS || item.kind == TYPE_INTERRUPT) ? item.mult : 0;
    return word;
  endfunction

  task automatic context_select(int host, int index, int word);
    reg_write(REG_CONTEXT_SELECT, {24'h0, word[0], host[0], index[5:0]});
  endtask

  task automatic context_read(int host, int index, int word, output logic [31:0] value);
    context_select(host, index, word);
    reg_read(REG_CONTEXT_DATA, value);
  endtask

  task automatic context_write(int host, int index, int word, logic [31:0] value);
    context_select(host, index, word);
    reg_write(REG_CONTEXT_DATA, value);
  endtask

  // Program one context and the matching downstream endpoint
  task automatic add_context(int host, int index, int kind, bit direction_in, int host_endpoint,
                             int device_address, int device_number, int max_packet,
                             int interval = 0, int mult = 1, bit write_registers = 1'b1);
    context_t item;
    device_endpoint endpoint;
    item.host = host;
    item.index = index;
    item.kind = kind;
    item.direction_in = direction_in;
    item.host_address = host ? HOST_ADDRESS_B : HOST_ADDRESS_A;
    item.host_endpoint = host_endpoint;
    item.device_address = device_address;
    item.device_endpoint = device_number;
    item.max_packet = max_packet;
    item.interval = interval;
    item.mult = mult;
    contexts.push_back(item);
    if (write_registers) begin
      context_write(host, index, 1, {21'h0, max_packet[10:0]});
      context_write(host, index, 0, context_word0(item, 1'b1));
    end
    scoreboard::connect(host, item.host_address, host_endpoint, device_address, device_number,
                        direction_in);
    if (kind == TYPE_CONTROL) begin
      scoreboard::connect(host, item.host_address, host_endpoint, device_address, device_number,
                          1'b1);
      if (device.find(device_address, device_number, 1'b0) == null) begin
        endpoint = device.add_endpoint(device_address, device_number, 1'b0, kind, max_packet);
        endpoint = device.add_endpoint(device_address, device_number, 1'b1, kind, max_packet);
      end
    end else if (device.find(device_address, device_number, direction_in) == null) begin
      endpoint = device.add_endpoint(device_address, device_number, direction_in, kind,
                                     max_packet, mult);
    end
  endtask

  // Contexts of one host again after its reset, with the same routes
  task automatic restore_contexts(int host);
    foreach (contexts[i]) begin
      if (contexts[i].host == host) begin
        context_write(host, contexts[i].index, 1, {21'h0, contexts[i].max_packet[10:0]});
        context_write(host, contexts[i].index, 0, context_word0(contexts[i], 1'b1));
      end
    end
  endtask

  // Contexts that a reset clears and the run does not set up again
  task automatic forget_contexts(int host, int first, int last);
    for (int i = contexts.size() - 1; i >= 0; i--)
      if (contexts[i].host == host && contexts[i].index >= first && contexts[i].index <= last)
        contexts.delete(i);
  endtask

  function automatic int host_address(int host);
    return host ? HOST_ADDRESS_B : HOST_ADDRESS_A;
  endfunction

  // ------------------------------------------------------------------
  // Host access by index
  // ------------------------------------------------------------------

  task automatic host_run(int host, host_request item);
    item.address = host ? HOST_ADDRESS_B : HOST_ADDRESS_A;
    if (host == 0) host_a.run(item);
    else host_b.run(item);
  endtask

  task automatic host_bulk_out(int host, int endpoint, byte unsigned payload[$], output int result,
                               input int error_at = -1);
    host_request item = new;
    item.kind = REQUEST_OUT;
    item.endpoint = endpoint;
    item.payload = payload;
    item.error_at = error_at;
    host_run(host, item);
    result = item.result;
    if (error_at < 0 && result != RESULT_TIMEOUT) reserved[host][endpoint] = 1'b0;
  endtask

  task automatic host_bulk_in(int host, int endpoint, output int result,
                              output byte unsigned payload[$], input bit withhold_ack = 1'b0);
    host_request item = new;
    item.kind = REQUEST_IN;
    item.endpoint = endpoint;
    item.withhold_ack = withhold_ack;
    host_run(host, item);
    result = item.result;
    payload = item.reply;
  endtask

  task automatic host_ping(int host, int endpoint, output int result);
    host_request item = new;
    item.kind = REQUEST_PING;
    item.endpoint = endpoint;
    host_run(host, item);
    result = item.result;
    if (result == RESULT_ACK) reserved[host][endpoint] = 1'b1;
    if (result == RESULT_STALL) reserved[host][endpoint] = 1'b0;
  endtask

  task automatic host_setup(int host, byte unsigned request[$], output int result);
    host_request item = new;
    item.kind = REQUEST_SETUP;
    item.endpoint = 0;
    item.payload = request;
    host_run(host, item);
    result = item.result;
  endtask

  task automatic host_iso_out(int host, int endpoint, byte unsigned payload[$]);
    host_request item = new;
    item.kind = REQUEST_ISO_OUT;
    item.endpoint = endpoint;
    item.pid = PID_DATA0;
    item.payload = payload;
    host_run(host, item);
  endtask

  task automatic host_iso_in(int host, int endpoint, output int result, output byte unsigned pid,
                             output byte unsigned payload[$]);
    host_request item = new;
    item.kind = REQUEST_ISO_IN;
    item.endpoint = endpoint;
    host_run(host, item);
    result = item.result;
    pid = item.pid;
    payload = item.reply;
  endtask

  task automatic host_wait_sof(int host);
    longint count = host ? host_b.sof_count : host_a.sof_count;
    while ((host ? host_b.sof_count : host_a.sof_count) == count) @(posedge usb_clk);
  endtask

  // Payload with its origin in the first bytes
  function automatic void make_payload(int host, int endpoint, int number, int size,
                                       output byte unsigned payload[$]);
    payload.delete();
    for (int i = 0; i < size; i++) begin
      case (i)
        0:       payload.push_back(8'hA0 | host[3:0]);
        1:       payload.push_back(endpoint[7:0]);
        2:       payload.push_back(number[15:8]);
        3:       payload.push_back(number[7:0]);
        default: payload.push_back(8'(number * 37 + i * 11 + (i >> 8) + host * 101 + endpoint * 7));
      endcase
    end
  endfunction

  task automatic set_nak_count(int address, int endpoint, bit direction_in, int count);
    device_endpoint item = device.find(address, endpoint, direction_in);
    item.nak_count = count;
  endtask

  task automatic set_nak_period(int address, int endpoint, bit direction_in, int period);
    device_endpoint item = device.find(address, endpoint, direction_in);
    item.nak_period = period;
  endtask

  task automatic set_generated(int address, int endpoint);
    device_endpoint item = device.find(address, endpoint, 1'b1);
    item.generate_data = 1'b1;
  endtask

  task automatic fill_device_in(int address, int endpoint, int count, int size, int tag);
    device_endpoint item = device.find(address, endpoint, 1'b1);
    for (int i = 0; i < count; i++) begin
      usb_packet packet = new;
      make_payload(2, tag, item.next_number, size, packet.bytes);
      item.next_number++;
      item.source.push_back(packet);
    end
  endtask

  // ------------------------------------------------------------------
  // Traffic streams
  // ------------------------------------------------------------------

  bit      stop_stream[2] = '{default: 0};
  bit      reserved_path[2] = '{default: 0};
  bit      host_reset_window[2] = '{default: 0};
  longint  accepted_out[2] = '{default: 0};
  longint  received_in[2] = '{default: 0};
  longint  nak_count[2] = '{default: 0};
  longint  timeout_count[2] = '{default: 0};
  longint  stall_count[2] = '{default: 0};
  longint  reset_acks[2] = '{default: 0};
  realtime store_full_nak[2] = '{default: 0};
  int      sequence_out[2][16] = '{default: '{default: 0}};

  // OUT packets of a host endpoint that the dock has acknowledged and its device not yet taken
  function automatic int stored_packets(int host, int endpoint);
    int index = scoreboard::host_key(host, host_address(host), endpoint, 1'b0);
    int total = 0;
    scoreboard::stream item;
    if (!scoreboard::route.exists(index)) return 0;
    item = scoreboard::out_streams[scoreboard::route[index]];
    foreach (item.packets[i]) total += !item.packets[i].optional;
    return total;
  endfunction

  // Bulk OUT over endpoints first..last in turn
  task automatic stream_out(int host, int first, int last, int count, int size, bit use_ping = 1'b0);
    int sent = 0;
    int endpoint = first;
    int result;
    int idle = 0;
    int held;
    byte unsigned payload[$];
    while (sent < count && !stop_stream[host]) begin
      make_payload(host, endpoint, sequence_out[host][endpoint], size, payload);

      // Counted ahead of the token, so that a device ACK racing the answer leaves the endpoint full
      held = stored_packets(host, endpoint);
      host_bulk_out(host, endpoint, payload, result);
      if (host_reset_window[host] && result != RESULT_TIMEOUT) begin
        reset_acks[host]++;
        $error("host %0d: OUT answered (%0d) while its logic is in reset", host, result);
        failures++;
      end
      case (result)
        RESULT_ACK, RESULT_NYET: begin
          scoreboard::host_out(host, host_address(host), endpoint, payload);
          sequence_out[host][endpoint]++;
          accepted_out[host]++;
          sent++;
          idle = 0;
          if (result == RESULT_NYET && use_ping) ping_until_ready(host, endpoint);
        end
        RESULT_NAK: begin
          nak_count[host]++;
          if (held < 2 && store_full_nak[host] == 0) store_full_nak[host] = $realtime;
          if (use_ping) ping_until_ready(host, endpoint);
          idle++;
        end
        RESULT_TIMEOUT: begin
          timeout_count[host]++;
          idle++;
        end
        default: begin
          stall_count[host]++;
          idle++;
        end
      endcase
      if (idle > (last - first + 1)) begin
        repeat (20) @(posedge usb_clk);
        idle = 0;
      end
      endpoint = (endpoint == last) ? first : endpoint + 1;
    end
  endtask

  task automatic ping_until_ready(int host, int endpoint);
    int result;
    int tries = 0;
    int held;
    do begin
      held = stored_packets(host, endpoint);
      repeat (30) @(posedge usb_clk);
      host_ping(host, endpoint, result);
      if (result == RESULT_NAK && held < 2 && store_full_nak[host] == 0) store_full_nak[host] = $realtime;
      tries++;
    end while (result == RESULT_NAK && tries < 200 && !stop_stream[host]);
  endtask

  // A fetch into a pool buffer is acknowledged downstream before its data goes to the
  // host, so the device no longer offers a packet that a host has received. A copy in
  // the reserved buffer goes to the host first and is confirmed after the host's ACK.
  task automatic expect_acknowledged(int host, int endpoint, byte unsigned payload[$]);
    if (reserved_path[host]) return;
    foreach (contexts[i]) begin
      context_t item = contexts[i];
      device_endpoint source;
      if (item.host != host || item.host_endpoint != endpoint || !item.direction_in
          || item.kind == TYPE_CONTROL || item.kind == TYPE_ISOCHRONOUS)
        continue;
      source = device.find(item.device_address, item.device_endpoint, 1'b1);
      if (source == null || source.source.size() == 0) continue;
      check(!(source.source[0].offered && scoreboard::same(source.source[0].bytes, payload)),
            $sformatf("host %0d IN %0d got data that device endpoint %0d.%0d has not been acknowledged for",
                      host, endpoint, item.device_address, item.device_endpoint));
    end
  endtask

  // Bulk IN until count packets arrived
  task automatic stream_in(int host, int endpoint, int count);
    int got = 0;
    int result;
    byte unsigned payload[$];
    while (got < count && !stop_stream[host]) begin
      host_bulk_in(host, endpoint, result, payload);
      if (host_reset_window[host] && result != RESULT_TIMEOUT) begin
        reset_acks[host]++;
        $error("host %0d: IN answered (%0d) while its logic is in reset", host, result);
        failures++;
      end
      case (result)
        RESULT_DATA: begin
          expect_acknowledged(host, endpoint, payload);
          scoreboard::host_in(host, host_address(host), endpoint, payload);
          received_in[host]++;
          got++;
        end
        RESULT_NAK: begin
          nak_count[host]++;
          repeat (10) @(posedge usb_clk);
        end
        RESULT_TIMEOUT: begin
          timeout_count[host]++;
          repeat (10) @(posedge usb_clk);
        end
        default: begin
          stall_count[host]++;
          repeat (10) @(posedge usb_clk);
        end
      endcase
    end
  endtask

  // Isochronous OUT, one packet per host microframe
  task automatic stream_iso_out(int host, int endpoint, int count, int size);
    byte unsigned payload[$];
    for (int i = 0; i < count && !stop_stream[host]; i++) begin
      host_wait_sof(host);
      make_payload(host, endpoint, sequence_out[host][endpoint], size, payload);
      sequence_out[host][endpoint]++;
      scoreboard::host_out(host, host_address(host), endpoint, payload);
      host_iso_out(host, endpoint, payload);
    end
  endtask

  // Wait until every accepted OUT packet arrived downstream
  task automatic wait_drained(realtime limit, string where, int host = -1);
    realtime give_up = $realtime + limit;
    while (scoreboard::pending_out(host) != 0 && $realtime < give_up) #1us;
    scoreboard::expect_drained(where, host);
  endtask

  task automatic expect_no_timeouts(string where);
    check(timeout_count[0] == 0 && timeout_count[1] == 0,
          $sformatf("%s: %0d and %0d host transactions went unanswered", where, timeout_count[0],
                    timeout_count[1]));
  endtask

  // ------------------------------------------------------------------
  // Bring-up
  // ------------------------------------------------------------------

  task automatic chip_reset();
    rst_n = 1'b0;
    #(CHIP_RESET_LENGTH);
    @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  // Earliest register frame after rst_n, then the ID
  task automatic first_frame_id(string where);
    logic [31:0] value;
    wait_core(FIRST_FRAME_CYCLES);
    reg_read(REG_ID, value);
    check(value === ID_VALUE, $sformatf("%s: ID reads %08h", where, value));
  endtask

  task automatic start_hosts(real ppm_a = 0.0, real ppm_b = 0.0);
    host_a.start_sof(11'(random_range(0, 2000)), 3'd0, ppm_a, 2us);
    host_b.start_sof(11'(random_range(0, 2000)), 3'd0, ppm_b, 37us);
  endtask

  task automatic wait_locked(realtime limit = 1.2ms);
    reg_wait(REG_STATUS, 32'h300, 32'h300, limit, "both hosts locked to SOF");
  endtask

  task automatic bring_up();
    vbus_a = 1'b1;
    vbus_b = 1'b1;
    overcurrent_n = 1'b1;
    chip_reset();
    host_a.u_phy.send_bytes('{});
    host_b.u_phy.send_bytes('{});
    first_frame_id("bring-up");
    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);

    // The downstream link holds stp high until CONTROL starts it, so its line state follows
    device.u_phy.send_bytes('{});
    device.resync_sof();
  endtask

  // ------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------

  // Counted ULPI bytes and shortest line time of each port
  function automatic longint port_bytes(int port);
    case (port)
      0:       return host_a.u_phy.bytes_moved;
      1:       return host_b.u_phy.bytes_moved;
      default: return device.u_phy.bytes_moved;
    endcase
  endfunction

  function automatic longint port_line_time(int port);
    case (port)
      0:       return host_a.u_phy.line_time;
      1:       return host_b.u_phy.line_time;
      default: return device.u_phy.line_time;
    endcase
  endfunction

  // Downstream NAKs of the bulk OUT endpoints of both hosts
  function automatic longint bulk_out_naks();
    longint total = 0;
    foreach (device.endpoints[index])
      if (device.endpoints[index].kind == TYPE_BULK && !device.endpoints[index].direction_in)
        total += device.endpoints[index].naks;
    return total;
  endfunction

  // Windows measured, each from empty stores
  localparam int WORKLOAD_WINDOWS = 8;

  task automatic run_workload();
    longint  start_bytes[3];
    longint  end_bytes[3];
    longint  start_line[3];
    longint  end_line[3];
    realtime window_start;
    realtime window_end;
    realtime power_start;
    realtime power_end;
    real     rate[3];
    real     bound[3];
    real     percent[3];
    real     lowest;
    int      wait_worst;
    longint  naks;
    logic [31:0] value;
    string   port_name[3] = '{"host A", "host B", "downstream"};

    watchdog_limit = 2ms + WORKLOAD_WINDOWS * 700us;
    host_a.packet_gap = 1;
    host_b.packet_gap = 1;
    bring_up();
    start_hosts(40.0, -60.0);
    for (int host = 0; host < 2; host++) begin
      int base = host ? 40 : 20;
      add_context(host, 0, TYPE_ISOCHRONOUS, 1'b0, 1, base, 1, 1024, 0, 1);
      for (int i = 1; i <= 11; i++) add_context(host, i, TYPE_BULK, 1'b0, i + 1, base + 1, i, 512);
    end
    wait_locked();
    reg_write(REG_MERGER_LOOP_MAX, 32'h0);
    lowest = 1000.0;
    wait_worst = 0;

    for (int window = 0; window < WORKLOAD_WINDOWS; window++) begin
      string where = $sformatf("window %0d", window);

      // All three ports stream from empty stores, devices answering 3 to 6 clocks after each packet
      step = $sformatf("All three ports stream from empty stores, %s", where);
      foreach (device.endpoints[index]) device.endpoints[index].response_delay = random_range(3, 6);
      if (window != 0) #(random_range(0, 124) * 1us);
      store_full_nak[0] = 0;
      store_full_nak[1] = 0;
      stop_stream[0] = 1'b0;
      stop_stream[1] = 1'b0;
      fork
        stream_iso_out(0, 1, 1000, 1024);
        stream_iso_out(1, 1, 1000, 1024);
        stream_out(0, 2, 12, 100000, 512);
        stream_out(1, 2, 12, 100000, 512);
        begin
          longint base[3];
          bit     filling = 1'b1;
          for (int port = 0; port < 3; port++) base[port] = port_bytes(port);
          while (filling) begin
            #100ns;
            filling = 1'b0;
            for (int port = 0; port < 3; port++) if (port_bytes(port) < base[port] + 2000) filling = 1'b1;
          end

          // The grant wait is measured only while every port moves packet data
          reg_write(REG_PAYLOAD_WAIT_MAX, 32'h0);
          window_start = $realtime;
          for (int port = 0; port < 3; port++) begin
            start_bytes[port] = port_bytes(port);
            start_line[port] = port_line_time(port);
          end
          // The window closes at the first NAK for an endpoint that holds fewer than two packets
          while (store_full_nak[0] == 0 && store_full_nak[1] == 0 && $realtime < window_start + 400us) #100ns;
          window_end = $realtime;
          for (int port = 0; port < 3; port++) begin
            end_bytes[port] = port_bytes(port);
            end_line[port] = port_line_time(port);
          end
          reg_read(REG_PAYLOAD_WAIT_MAX, value);
          stop_stream[0] = 1'b1;
          stop_stream[1] = 1'b1;
        end
      join

      // Port rates against the USB 2.0 bound of their own traffic
      if (window == 0) begin
        power_start = window_start;
        power_end = window_end;
      end
      for (int port = 0; port < 3; port++) begin
        longint moved = end_bytes[port] - start_bytes[port];
        longint line = end_line[port] - start_line[port];
        rate[port] = real'(moved) / ((window_end - window_start) / 1us);
        bound[port] = (line > 0) ? 60.0 * real'(moved) / real'(line) : 0.0;
        percent[port] = (line > 0) ? 100.0 * rate[port] / bound[port] : 0.0;
        if (percent[port] < lowest) lowest = percent[port];
        $display("workload %s: %s moved %0d bytes, %.2f MB/s against a bound of %.2f MB/s (%.1f%%)",
                 where, port_name[port], moved, rate[port], bound[port], percent[port]);
      end
      $display("workload %s: %0t to %0t, PAYLOAD_WAIT_MAX %08h", where, window_start, window_end, value);
      check(window_end - window_start >= 20us,
            $sformatf("workload %s of %0t is too short to measure", where, window_end - window_start));
      for (int port = 0; port < 3; port++)
        check(percent[port] >= 90.0,
              $sformatf("workload %s: %s moved %.2f MB/s, %.1f%% of its bound of %.2f MB/s (specification, Port throughput)",
                        where, port_name[port], rate[port], percent[port], bound[port]));

      // Every grant measures at least 1, so a zero means that a store granted no word
      check(value[31:8] == 0 && value[3:0] >= 1 && value[3:0] <= 7 && value[7:4] >= 1 && value[7:4] <= 7,
            $sformatf("workload %s: PAYLOAD_WAIT_MAX %08h, 1 to 7 a store expected", where, value));
      if (value[3:0] > wait_worst) wait_worst = value[3:0];
      if (value[7:4] > wait_worst) wait_worst = value[7:4];

      // Everything accepted arrives, nothing expired
      step = $sformatf("Everything accepted arrives, %s", where);
      wait_drained(600us, $sformatf("workload %s", where));
    end

    // The first window is the power window
    $display("FIGURE window_start_ns %0d", longint'(power_start / 1ns));
    $display("FIGURE window_end_ns %0d", longint'(power_end / 1ns));
    $display("FIGURE port_rate_pct %.1f", lowest);
    $display("FIGURE payload_wait_cycles %0d", wait_worst);
    reg_read(REG_COUNT_A, value);
    check(value[31:16] == 0, $sformatf("host A expired %0d periodic transactions", value[31:16]));
    reg_read(REG_COUNT_B, value);
    check(value[31:16] == 0, $sformatf("host B expired %0d periodic transactions", value[31:16]));
    expect_no_timeouts("workload");
    $display("workload: accepted OUT A %0d B %0d, delivered %0d, NAKs A %0d B %0d",
             accepted_out[0], accepted_out[1], scoreboard::delivered(-1), nak_count[0], nak_count[1]);

    // Uncontended merger loops: NAKed single transactions with the downstream idle
    step = "Uncontended merger loops";
    reg_read(REG_MERGER_LOOP_MAX, value);
    $display("workload: MERGER_LOOP_MAX %08h over the streaming", value);
    naks = bulk_out_naks();
    stop_stream[0] = 1'b0;
    stop_stream[1] = 1'b0;
    for (int host = 0; host < 2; host++) begin
      int address = host ? 41 : 21;
      for (int endpoint = 2; endpoint <= 3; endpoint++) begin
        set_nak_count(address, endpoint - 1, 1'b0, 2);
        stream_out(host, endpoint, endpoint, 1, 512);
        wait_drained(100us, "uncontended loop", host);
      end
    end
    naks = bulk_out_naks() - naks;

    // A measured loop is at least one cycle, so a zero means that none was measured
    reg_read(REG_MERGER_LOOP_MAX, value);
    $display("FIGURE merger_cycles %0d", value[4:0]);
    $display("workload: MERGER_LOOP_MAX %08h after %0d downstream NAKs", value, naks);
    check(naks >= 8, $sformatf("%0d downstream NAKs in the merger stretch, 8 expected", naks));
    check(value[31:5] == 0 && value[4:0] >= 4 && value[4:0] <= 8,
          $sformatf("MERGER_LOOP_MAX %08h after uncontended retries, 4 to 8 expected", value));
  endtask

  // ------------------------------------------------------------------
  // Shared traffic setup
  // ------------------------------------------------------------------

  int active_streams[2] = '{default: 0};

  function automatic int device_base(int host);
    return host ? 40 : 20;
  endfunction

  // Control, two bulk OUT and one bulk IN context a host
  task automatic standard_contexts(int host);
    int base = device_base(host);
    add_context(host, 0, TYPE_CONTROL, 1'b0, 0, base, 0, 64);
    add_context(host, 1, TYPE_BULK, 1'b0, 1, base, 1, 512);
    add_context(host, 2, TYPE_BULK, 1'b1, 2, base, 2, 512);
    add_context(host, 3, TYPE_BULK, 1'b0, 3, base, 3, 512);
  endtask

  // Background bulk traffic of one host
  task automatic background(int host, int packets, bit second_out = 1'b1);
    fill_device_in(device_base(host), 2, packets, 512, host);
    fork
      begin
        active_streams[host]++;
        stream_out(host, 1, 1, packets, 512);
        active_streams[host]--;
      end
      begin
        active_streams[host]++;
        if (second_out) stream_out(host, 3, 3, packets, 384);
        active_streams[host]--;
      end
      begin
        active_streams[host]++;
        stream_in(host, 2, packets);
        active_streams[host]--;
      end
    join_none
  endtask

  task automatic stop_background(int host);
    stop_stream[host] = 1'b1;
    while (active_streams[host] != 0) @(posedge usb_clk);
    stop_stream[host] = 1'b0;
  endtask

  // A new session of one host after its reset
  task automatic new_session(int host);
    int base = device_base(host);
    scoreboard::flush_host(host);
    for (int endpoint = 0; endpoint < 16; endpoint++) reserved[host][endpoint] = 1'b0;
    if (host == 0) host_a.clear_toggles();
    else host_b.clear_toggles();
    device.reset_toggles(base, base + 19);
    foreach (device.endpoints[index])
      if (device.endpoints[index].address >= base && device.endpoints[index].address < base + 20)
        device.endpoints[index].source.delete();
  endtask

  // Check that contexts of a host read invalid after its reset
  task automatic expect_contexts_cleared(int host, string where);
    logic [31:0] value;
    context_read(host, 1, 0, value);
    check(value[0] === 1'b0, $sformatf("%s: host %0d context 1 still valid (%08h)", where, host, value));
  endtask

  // Short exchange that must complete on a host
  task automatic prove_host(int host, string where);
    longint delivered_before = scoreboard::delivered(host);
    int base = device_base(host);
    fill_device_in(base, 2, 2, 200, 8 + host);
    fork
      stream_out(host, 1, 1, 2, 100);
      stream_in(host, 2, 2);
    join
    wait_drained(200us, where, host);
    check(scoreboard::delivered(host) >= delivered_before + 4,
          $sformatf("%s: host %0d moved %0d of 4 packets", where, host,
                    scoreboard::delivered(host) - delivered_before));
  endtask

  // ------------------------------------------------------------------
  // Run: spi
  // ------------------------------------------------------------------

  task automatic phy_access(int port, bit write, logic [5:0] address, logic [7:0] wdata,
                            output logic [7:0] rdata);
    logic [31:0] value;
    realtime give_up;
    reg_write(REG_PHY_ACCESS, {1'b1, 14'h0, port[1:0], write, address, wdata});
    give_up = $realtime + 50us;
    do reg_read(REG_PHY_ACCESS, value); while (value[31] && $realtime < give_up);
    check(!value[31], $sformatf("PHY access on port %0d never finished", port));
    reg_read(REG_PHY_READ, value);
    rdata = value[7:0];
  endtask

  // Test mode clocks every domain from the core_clk pad and holds every stp pad high
  task automatic test_mode_clocks();
    int mismatches = 0;

    // In test mode the host B data pads carry the scan chains' outputs,
    // which the netlist drives whatever dir is, so the PHY models stop
    // judging turnaround until functional mode is back.
    host_a.u_phy.turnaround_check = 1'b0;
    host_b.u_phy.turnaround_check = 1'b0;
    device.u_phy.turnaround_check = 1'b0;
    host_b.u_phy.commands_ignored = 1'b1;
    test_mode = 1'b1;
    wait_core(2);
    repeat (16) begin
      @(posedge core_clk);
      #1ns;
      if ({ulpi_a_clk, ulpi_b_clk, ulpi_d_clk} !== 3'b111) mismatches++;
      @(negedge core_clk);
      #1ns;
      if ({ulpi_a_clk, ulpi_b_clk, ulpi_d_clk} !== 3'b000) mismatches++;
    end
    check(mismatches == 0, $sformatf("test mode: ULPI clocks left core_clk in %0d of 32 phases", mismatches));
    check({ulpi_a_stp, ulpi_b_stp, ulpi_d_stp} === 3'b111, "test mode: stp pads not all high");
    test_mode = 1'b0;
    wait_core(4);
    host_a.u_phy.turnaround_check = 1'b1;
    host_b.u_phy.turnaround_check = 1'b1;
    device.u_phy.turnaround_check = 1'b1;
    host_b.u_phy.commands_ignored = 1'b0;
  endtask

  // Host A register read whose data byte is captured in test mode
  // The clock source is switched only while both clocks are low, and each
  // edge follows the last by at least 8.1 ns, which the PHY model needs to
  // sample the bus after its own edge.
  task automatic phy_read_captured(logic [5:0] address, output logic [7:0] rdata);
    logic [31:0] value;
    longint      reads = host_a.u_phy.register_reads;
    realtime     give_up;
    bit          frame_open = 1'b0;
    fork
      reg_write(REG_PHY_ACCESS, {1'b1, 14'h0, 2'd0, 1'b0, address, 8'h00});
      begin
        wait (host_a.u_phy.register_reads != reads);
        @(negedge usb_clk);
        if (core_clk) @(negedge core_clk);
        frame_open = !spi_cs_n;
        // Host B's data pads carry the chain outputs in test mode, which
        // its PHY model would otherwise take as link commands.
        host_b.u_phy.commands_ignored = 1'b1;
        test_mode = 1'b1;
        do begin
          @(posedge core_clk);
          #8.1ns;
        end while (usb_clk);
        test_mode = 1'b0;
        @(posedge ulpi_b_clk);
        host_b.u_phy.commands_ignored = 1'b0;
      end
    join
    check(!frame_open, "test-mode capture: an SPI frame was open when the clocks switched");
    give_up = $realtime + 50us;
    do reg_read(REG_PHY_ACCESS, value); while (value[31] && $realtime < give_up);
    check(!value[31], "test-mode capture: PHY read never finished");
    reg_read(REG_PHY_READ, value);
    rdata = value[7:0];
  endtask

  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] words[8];
    logic [7:0]  phy_value;
    logic [7:0]  patterns[2] = '{8'h5A, 8'hA5};
    watchdog_limit = 1600us;

    // Test mode under rst_n
    step = "Test mode under rst_n";
    test_mode_clocks();

    // First frame, reset values; no SOF has come, so neither host is locked
    step = "First frame, reset values";
    bring_up();
    reg_expect(REG_CONTROL, 32'h7F, CONTROL_POWER | CONTROL_RUN, "CONTROL read back");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
    reg_expect(REG_STATUS, 32'h7FF, 32'h0C, "STATUS after reset");
    reg_expect(REG_MBIST_RESULT, 32'h3FF, 32'h0, "MBIST_RESULT after reset");
    check(irq === 1'b0, "irq low after reset");
    check(port_power === 1'b1, "port_power follows CONTROL");
    reg_write(REG_CONTROL, CONTROL_RUN);
    #1us;
    check(port_power === 1'b0, "port_power cleared by CONTROL");

    // Read-only revision, and the unlisted address beside it
    step = "Read-only revision";
    reg_expect(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "REVISION after reset");
    reg_write(REG_REVISION, ~REVISION_VALUE);
    reg_expect(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "REVISION after a write");
    reg_expect(REG_UNLISTED, 32'hFFFF_FFFF, 32'h0, "unlisted address 07h after a REVISION write");
    reg_write(REG_UNLISTED, 32'hFFFF_FFFF);
    reg_expect(REG_UNLISTED, 32'hFFFF_FFFF, 32'h0, "unlisted address 07h after a write");

    // Read and write registers
    step = "Read and write registers";
    foreach (words[i]) words[i] = {random_next()};
    foreach (words[i]) begin
      reg_write(REG_IRQ_ENABLE, words[i]);
      reg_expect(REG_IRQ_ENABLE, 32'hFF, {24'h0, words[i][7:0]}, "IRQ_ENABLE pattern");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CONTEXT_SELECT, 32'hC5);
    reg_expect(REG_CONTEXT_SELECT, 32'hFF, 32'hC5, "CONTEXT_SELECT");

    // Context words of both hosts
    step = "Context words of both hosts";
    context_write(0, 7, 1, 32'h0000_1A5A);
    context_write(1, 7, 1, 32'h0000_0840);
    context_write(0, 7, 0, 32'h02A5_1C28);
    context_write(1, 7, 0, 32'h0000_0060);
    context_read(0, 7, 1, value);
    check(value[12:0] == 13'h1A5A && value[31:17] == 0, $sformatf("host A context 7 word 1 reads %08h", value));
    context_read(1, 7, 1, value);
    check(value[12:0] == 13'h0840 && value[31:17] == 0, $sformatf("host B context 7 word 1 reads %08h", value));
    context_read(0, 7, 0, value);
    check(value == 32'h02A5_1C28, $sformatf("host A context 7 word 0 reads %08h", value));
    context_read(1, 7, 0, value);
    check(value == 32'h0000_0060, $sformatf("host B context 7 word 0 reads %08h", value));
    context_read(0, 6, 0, value);
    check(value[0] == 1'b0, $sformatf("host A context 6 word 0 reads %08h", value));

    // A context write reaches only the selected context; an untouched one reads as reset (bulk)
    step = "A context write reaches only the selected context";
    context_write(0, 5, 0, 32'h7FFF_FFFE);
    context_write(1, 5, 0, 32'h7FFF_FFFE);
    for (int host = 0; host < 2; host++) begin
      for (int index = 0; index < 16; index++) begin
        logic [31:0] expected = (index == 5) ? 32'h7FFF_FFFE : 32'h0000_0008;
        if (index == 7) expected = host ? 32'h0000_0060 : 32'h02A5_1C28;
        context_read(host, index, 0, value);
        check(value === expected, $sformatf("host %0d context %0d word 0 reads %08h, %08h expected", host,
                                            index, value, expected));
      end
    end

    // Payload window with auto-increment
    step = "Payload window with auto-increment";
    reg_write(REG_PAYLOAD_ADDRESS, 32'h0000_0123);
    foreach (words[i]) reg_write(REG_PAYLOAD_DATA, words[i]);
    reg_expect(REG_PAYLOAD_ADDRESS, 32'hFFF, 32'h12B, "PAYLOAD_ADDRESS after eight writes");
    reg_write(REG_PAYLOAD_ADDRESS, 32'h0000_0923);
    foreach (words[i]) reg_write(REG_PAYLOAD_DATA, ~words[i]);
    reg_write(REG_PAYLOAD_ADDRESS, 32'h0000_0123);
    foreach (words[i]) reg_expect(REG_PAYLOAD_DATA, 32'hFFFF_FFFF, words[i], $sformatf("host A payload word %0d", i));
    reg_write(REG_PAYLOAD_ADDRESS, 32'h0000_0923);
    foreach (words[i]) reg_expect(REG_PAYLOAD_DATA, 32'hFFFF_FFFF, ~words[i], $sformatf("host B payload word %0d", i));
    reg_expect(REG_PAYLOAD_ADDRESS, 32'hFFF, 32'h92B, "PAYLOAD_ADDRESS after eight reads");

    // PHY registers on all three ports, with RX CMDs taking the bus from some commands
    step = "PHY registers on all three ports";
    host_a.u_phy.collide_period = 2;
    host_b.u_phy.collide_period = 2;
    phy_access(0, 1'b1, 6'h16, 8'h5A, phy_value);
    phy_access(1, 1'b1, 6'h16, 8'hC3, phy_value);
    phy_access(2, 1'b1, 6'h16, 8'h3C, phy_value);
    check(host_a.u_phy.registers[6'h16] == 8'h5A, "PHY A scratch register written");
    check(host_b.u_phy.registers[6'h16] == 8'hC3, "PHY B scratch register written");
    check(device.u_phy.registers[6'h16] == 8'h3C, "PHY D scratch register written");
    phy_access(0, 1'b0, 6'h16, 8'h00, phy_value);
    check(phy_value == 8'h5A, $sformatf("PHY A scratch reads %02h", phy_value));
    phy_access(1, 1'b0, 6'h16, 8'h00, phy_value);
    check(phy_value == 8'hC3, $sformatf("PHY B scratch reads %02h", phy_value));
    phy_access(2, 1'b0, 6'h00, 8'h00, phy_value);
    check(phy_value == 8'h24, $sformatf("PHY D vendor ID reads %02h", phy_value));
    check(host_a.u_phy.collisions == 1 && host_b.u_phy.collisions == 1,
          $sformatf("%0d and %0d register commands met an RX CMD, 1 each expected", host_a.u_phy.collisions,
                    host_b.u_phy.collisions));
    host_a.u_phy.collide_period = 0;
    host_b.u_phy.collide_period = 0;

    // Read data through the test-mode capture branch of host A
    // Host B is left out because its data pads carry the chain outputs in test mode.
    step = "Read data through the test-mode capture branch";
    foreach (patterns[i]) begin
      phy_access(0, 1'b1, 6'h16, patterns[i], phy_value);
      phy_read_captured(6'h16, phy_value);
      check(phy_value == patterns[i], $sformatf("PHY A scratch reads %02h through the test-mode branch, %02h written",
                                                phy_value, patterns[i]));
    end

    // Clear-on-write figures
    step = "Clear-on-write figures";
    reg_write(REG_MERGER_LOOP_MAX, 32'h0);
    reg_expect(REG_MERGER_LOOP_MAX, 32'h1F, 32'h0, "MERGER_LOOP_MAX cleared");
    reg_write(REG_PAYLOAD_WAIT_MAX, 32'h0);
    reg_expect(REG_PAYLOAD_WAIT_MAX, 32'hFF, 32'h0, "PAYLOAD_WAIT_MAX cleared");

    // Write-one-to-clear interrupt
    step = "Write-one-to-clear interrupt";
    overcurrent_n = 1'b0;
    #2us;
    reg_expect(REG_STATUS, 32'h10, 32'h10, "STATUS overcurrent");
    overcurrent_n = 1'b1;
    #2us;
    reg_expect(REG_IRQ_STATUS, 32'h08, 32'h08, "IRQ_STATUS overcurrent");
    check(irq === 1'b0, "irq masked by IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h08);
    #1us;
    check(irq === 1'b1, "irq raised by enabled overcurrent");
    reg_write(REG_IRQ_STATUS, 32'hF7);
    reg_expect(REG_IRQ_STATUS, 32'h08, 32'h08, "IRQ_STATUS bit kept by a write of zero");
    check(irq === 1'b1, "irq kept by a write of zero");
    reg_write(REG_IRQ_STATUS, 32'h08);
    reg_expect(REG_IRQ_STATUS, 32'h08, 32'h00, "IRQ_STATUS overcurrent cleared");
    #1us;
    check(irq === 1'b0, "irq low after clear");

    // A write cut before its 48th bit has no effect
    step = "A write cut before its 48th bit has no effect";
    spi.frame(1'b0, REG_IRQ_ENABLE, 32'hFF, value, 47);
    reg_expect(REG_IRQ_ENABLE, 32'hFF, 32'h08, "IRQ_ENABLE after a cut write");
    spi.frame(1'b1, REG_ID, 32'h0, value, 13);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a cut read");

    // ID after each soft reset
    step = "ID after each soft reset";
    for (int host = 0; host < 2; host++) begin
      reg_write(REG_CONTROL, CONTROL_RUN | (host ? CONTROL_RESET_B : CONTROL_RESET_A));
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in a host reset");
      reg_expect(REG_STATUS, 32'h3, host ? 32'h2 : 32'h1, "STATUS host in reset");
      #(HOST_RESET_LENGTH);
      reg_write(REG_CONTROL, CONTROL_RUN);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID right after a host reset");
      reg_wait(REG_STATUS, 32'h3, 32'h0, 100us, "host leaves reset");
      reg_expect(REG_IRQ_STATUS, 32'h3, host ? 32'h2 : 32'h1, "IRQ_STATUS host reset done");
      reg_write(REG_IRQ_STATUS, 32'h3);
      reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS host reset cleared");
    end

    control_type_refusal();
    cut_payload_read();

    // Reset in mid-frame, then the earliest frame
    step = "Reset in mid-frame, then the earliest frame";
    fork
      spi.frame(1'b1, REG_STATUS, 32'h0, value);
      begin
        #2us;
        rst_n = 1'b0;
        #(CHIP_RESET_LENGTH);
        @(negedge core_clk);
        rst_n = 1'b1;
      end
    join
    first_frame_id("reset in mid-frame");
    reg_expect(REG_IRQ_ENABLE, 32'hFF, 32'h00, "IRQ_ENABLE cleared by rst_n");
    reg_expect(REG_CONTROL, 32'h7F, 32'h00, "CONTROL cleared by rst_n");
    check(port_power === 1'b0, "port_power low after rst_n");
  endtask

  // ------------------------------------------------------------------
  // Run: resets
  // ------------------------------------------------------------------

  // Register windows of a host in reset read 0 and ignore writes, and its PHY is not accessed
  task automatic probe_in_reset(int host, logic [31:0] pattern, string where);
    logic [31:0] value;
    longint      phy_writes = host ? host_b.u_phy.register_writes : host_a.u_phy.register_writes;
    context_write(host, 1, 1, 32'h0000_1A5A);
    context_read(host, 1, 1, value);
    check(value === 32'h0, $sformatf("%s: CONTEXT_DATA reads %08h in reset", where, value));
    reg_write(REG_PAYLOAD_ADDRESS, {20'h0, host[0], 11'h2B5});
    reg_write(REG_PAYLOAD_DATA, pattern);
    reg_write(REG_PAYLOAD_ADDRESS, {20'h0, host[0], 11'h2B5});
    reg_expect(REG_PAYLOAD_DATA, 32'hFFFF_FFFF, 32'h0, {where, ": PAYLOAD_DATA in reset"});
    reg_write(REG_PHY_ACCESS, {1'b1, 14'h0, 2'(host), 1'b1, 6'h16, 8'hA5});
    reg_expect(REG_PHY_ACCESS, 32'h8000_0000, 32'h0, {where, ": PHY access to a port in reset"});
    #2us;
    check((host ? host_b.u_phy.register_writes : host_a.u_phy.register_writes) == phy_writes,
          $sformatf("%s: PHY register written while its port is in reset", where));
  endtask

  // Soft reset or VBUS fall of one host in mid-traffic, the other host untouched
  task automatic host_reset(int host, bit by_vbus, string where, bit probe = 1'b0);
    logic [31:0] control_value = CONTROL_POWER | CONTROL_RUN;
    logic [31:0] pattern = {random_next()} | 32'h1;
    if (by_vbus) begin
      if (host == 0) vbus_a = 1'b0;
      else vbus_b = 1'b0;
    end else begin
      reg_write(REG_CONTROL, control_value | (host ? CONTROL_RESET_B : CONTROL_RESET_A));
    end
    count_reset(host);
    reg_wait(REG_STATUS, host ? 32'h2 : 32'h1, host ? 32'h2 : 32'h1, 20us, {where, ": host in reset"});
    scoreboard::release_host(host);
    host_reset_window[host] = 1'b1;
    fork
      #(HOST_RESET_LENGTH);
      if (probe) probe_in_reset(host, pattern, where);
    join
    host_reset_window[host] = 1'b0;
    if (by_vbus) begin
      if (host == 0) vbus_a = 1'b1;
      else vbus_b = 1'b1;
    end else begin
      reg_write(REG_CONTROL, control_value);
    end
    reg_wait(REG_STATUS, 32'h3, 32'h0, 100us, {where, ": host leaves reset"});
    count_release(host);
    reg_expect(REG_IRQ_STATUS, host ? 32'h2 : 32'h1, host ? 32'h2 : 32'h1, {where, ": reset done flag"});
    reg_write(REG_IRQ_STATUS, 32'hFF);
    if (probe) begin
      logic [31:0] value;
      reg_write(REG_PAYLOAD_ADDRESS, {20'h0, host[0], 11'h2B5});
      reg_read(REG_PAYLOAD_DATA, value);
      check(value !== pattern, $sformatf("%s: payload word written while its host was in reset", where));
    end
  endtask

  // Downstream reset or bus reset held in mid-traffic
  task automatic downstream_hold(logic [31:0] control_value, string where);
    longint starts;
    longint sofs;
    reg_write(REG_CONTROL, control_value);

    // A bus reset waits for the transaction in flight, and a downstream reset aborts it
    #25us;
    starts = device.u_phy.transmit_starts;
    sofs = device.sof_count;
    if (control_value & CONTROL_BUS_RESET)
      check(device.u_phy.registers[6'h04] == 8'h50,
            $sformatf("%s: Function Control %02h in the bus reset", where, device.u_phy.registers[6'h04]));
    #(HOST_RESET_LENGTH);
    check(device.u_phy.transmit_starts == starts && device.sof_count == sofs,
          $sformatf("%s: %0d packets and %0d SOFs downstream", where, device.u_phy.transmit_starts - starts,
                    device.sof_count - sofs));

    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
    device.u_phy.send_bytes('{});
    device.resync_sof();
    #5us;
    if (control_value & CONTROL_BUS_RESET)
      check(device.u_phy.registers[6'h04] == 8'h40,
            $sformatf("%s: Function Control %02h after the bus reset", where, device.u_phy.registers[6'h04]));
  endtask

  task automatic recover_host(int host, string where);
    stop_background(host);
    expect_contexts_cleared(host, where);
    new_session(host);
    restore_contexts(host);
    prove_host(host, where);
  endtask

  task automatic chip_reset_recover(string where, bit prove_both = 1'b1);
    scoreboard::release_host(0);
    scoreboard::release_host(1);
    stop_background(0);
    stop_background(1);
    host_a.u_phy.send_bytes('{});
    host_b.u_phy.send_bytes('{});
    first_frame_id(where);
    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
    device.u_phy.send_bytes('{});
    device.resync_sof();
    new_session(0);
    new_session(1);
    restore_contexts(0);
    restore_contexts(1);
    prove_host(0, where);
    if (prove_both) prove_host(1, where);
  endtask

  // Usb clocks after the start of a 64-byte OUT data packet, which ends after about 70
  localparam int VBUS_OFFSETS[6] = '{0, 1, 2, 3, 72, 80};

  task automatic run_resets();
    // Tokens of a host between its reset and the end of its streams may raise the context miss
    irq_known[IRQ_MISS] = 1'b0;
    watchdog_limit = 7ms;
    bring_up();
    start_hosts();
    standard_contexts(0);
    standard_contexts(1);

    // Each host reset alone, in mid-traffic
    step = "Each host reset alone, in mid-traffic";
    for (int round = 0; round < 3; round++) begin
      int host = (round != 0);
      bit by_vbus = (round == 2);
      string where = $sformatf("%s reset of host %0d", by_vbus ? "VBUS" : "soft", host);
      background(0, 400);
      background(1, 400);
      #(random_range(20, 60) * 1us);
      host_reset(host, by_vbus, where, 1'b1);
      recover_host(host, where);
      stop_background(1 - host);
      wait_drained(200us, where);
    end

    // Both hosts together with VBUS A
    step = "Both hosts together with VBUS A";
    background(0, 400);
    background(1, 400);
    #30us;

    // A PHY access that waits behind host A traffic is cut by the reset and must not stay busy
    reg_write(REG_PHY_ACCESS, {1'b1, 14'h0, 2'd0, 1'b1, 6'h16, 8'h3C});
    vbus_a = 1'b0;
    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN | CONTROL_RESET_A | CONTROL_RESET_B);
    count_reset(0);
    count_reset(1);
    reg_wait(REG_STATUS, 32'h3, 32'h3, 20us, "both hosts in reset");
    reg_expect(REG_PHY_ACCESS, 32'h8000_0000, 32'h0, "PHY access cut by a host reset");
    scoreboard::release_host(0);
    scoreboard::release_host(1);
    #(HOST_RESET_LENGTH);
    vbus_a = 1'b1;
    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
    reg_wait(REG_STATUS, 32'h3, 32'h0, 100us, "both hosts leave reset");
    count_release(0);
    count_release(1);
    reg_write(REG_IRQ_STATUS, 32'hFF);
    recover_host(0, "both hosts reset");
    recover_host(1, "both hosts reset");

    // rst_n in mid-traffic, then the first frame
    step = "rst_n in mid-traffic, then the first frame";
    background(0, 400);
    background(1, 400);
    #(random_range(20, 60) * 1us);
    rst_n = 1'b0;
    #1ns;
    check(port_power === 1'b0 && irq === 1'b0, "outputs reset by rst_n");
    #(CHIP_RESET_LENGTH - 1ns);
    @(negedge core_clk);
    rst_n = 1'b1;
    chip_reset_recover("rst_n in mid-traffic");

    // VBUS A fall swept over the data packet and the handshake wait of a host A downstream OUT
    step = "VBUS A fall swept over a host A downstream OUT";
    forget_contexts(0, 3, 3);
    forget_contexts(0, 0, 0);
    background(1, 2000);
    foreach (VBUS_OFFSETS[point]) begin
      int offset = VBUS_OFFSETS[point];
      string where = $sformatf("VBUS A fall %0d clocks into a downstream OUT", offset);
      longint starts;
      fork
        begin
          active_streams[0]++;
          stream_out(0, 1, 1, 30, 64);
          active_streams[0]--;
        end
      join_none
      do begin
        starts = device.u_phy.transmit_starts;
        while (device.u_phy.transmit_starts == starts) @(posedge ulpi_d_clk);
      end while (!(device.u_phy.transmit_pid inside {PID_DATA0, PID_DATA1})
                 || device.last_token_address != device_base(0));
      repeat (offset) @(posedge ulpi_d_clk);
      host_reset(0, 1'b1, where);
      recover_host(0, where);
    end

    // rst_n swept over the end of a host A OUT packet
    step = "rst_n swept over the end of a host A OUT packet";
    stop_background(1);
    forget_contexts(1, 3, 3);
    forget_contexts(1, 0, 0);
    for (int offset = 0; offset < 6; offset++) begin
      string where = $sformatf("rst_n %0d core cycles after a host A packet", offset);
      longint ends;
      background(0, 50, 1'b0);
      background(1, 50, 1'b0);
      #10us;
      ends = host_a.u_phy.receive_end_cycle;
      while (host_a.u_phy.receive_end_cycle == ends) @(posedge ulpi_a_clk);
      repeat (offset) @(posedge core_clk);
      rst_n = 1'b0;
      #(CHIP_RESET_LENGTH);
      @(negedge core_clk);
      rst_n = 1'b1;
      chip_reset_recover(where, offset == 5);
    end
    stop_background(1);
    wait_drained(200us, "resets");

    // Bus reset and downstream reset, each in mid-traffic
    step = "Bus reset and downstream reset, each in mid-traffic";
    timeout_count = '{default: 0};
    background(0, 400, 1'b0);
    background(1, 400, 1'b0);
    #30us;
    downstream_hold(CONTROL_POWER | CONTROL_RUN | CONTROL_BUS_RESET, "bus reset");
    #20us;
    downstream_hold(CONTROL_POWER, "downstream reset");
    stop_background(0);
    stop_background(1);
    wait_drained(200us, "downstream reset");
    expect_no_timeouts("downstream reset");
    reset_abort_cases();
    sof_after_release();
    late_answer_resets();
    held_command_resets();
    held_byte_resets();
  endtask

  // ------------------------------------------------------------------
  // Run: mbist
  // ------------------------------------------------------------------

  task automatic run_bist(string where);
    logic [31:0] value;
    reg_write(REG_CONTROL, CONTROL_RESET_A | CONTROL_RESET_B | CONTROL_MBIST_MODE);
    count_reset(0);
    count_reset(1);
    reg_wait(REG_STATUS, 32'h3, 32'h3, 20us, {where, ": hosts in reset for BIST"});
    reg_write(REG_CONTROL, CONTROL_RESET_A | CONTROL_RESET_B | CONTROL_MBIST_MODE | CONTROL_MBIST_GO);
    reg_wait(REG_STATUS, 32'h40, 32'h40, 3ms, {where, ": BIST done"});
    reg_read(REG_STATUS, value);
    check(value[7] && !value[5], $sformatf("%s: BIST status %08h, pass expected", where, value));
    reg_expect(REG_MBIST_RESULT, 32'h3FF, 32'h0, {where, ": no SRAM fails"});
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, {where, ": BIST done flag"});
    reg_expect(REG_CONTROL, CONTROL_MBIST_GO, 32'h0, {where, ": start bit clears itself"});

    // Another CONTROL write in mbist mode starts nothing without its start bit
    reg_write(REG_CONTROL, CONTROL_RESET_A | CONTROL_RESET_B | CONTROL_MBIST_MODE);
    reg_expect(REG_STATUS, 32'h60, 32'h40, {where, ": BIST started without its start bit"});
    reg_write(REG_IRQ_STATUS, 32'hFF);
    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
    device.resync_sof();
    reg_wait(REG_STATUS, 32'h3, 32'h0, 100us, {where, ": hosts leave reset"});
    count_release(0);
    count_release(1);
    reg_write(REG_IRQ_STATUS, 32'hFF);
  endtask

  // ------------------------------------------------------------------
  // Host reset just ahead of a downstream microframe
  // ------------------------------------------------------------------

  // The core starts a downstream microframe three core clocks after the usb clock edge that
  // runs one clock ahead of the SOF's TX CMD, and a VBUS fall asserts the host reset three
  // core clocks after the pad. VBUS B is dropped so that the reset comes one core clock
  // before the microframe starts. The isochronous OUT of host B still queued for the next
  // microframe is then dropped before it starts and must not count towards it, so the
  // first OUT of that endpoint after the reset is issued in the same microframe.
  localparam int MICROFRAME_LEAD = 1;

  task automatic restore_context(int host, int index);
    foreach (contexts[i]) begin
      if (contexts[i].host == host && contexts[i].index == index) begin
        context_write(host, index, 1, {21'h0, contexts[i].max_packet[10:0]});
        context_write(host, index, 0, context_word0(contexts[i], 1'b1));
      end
    end
  endtask

  task automatic reset_before_microframe();
    byte unsigned payload[$];
    longint       sof_cycle;
    longint       sofs;
    longint       accepted;
    realtime      start_time;
    device_endpoint sink;
    step = "Host B reset just ahead of a downstream microframe";

    // Host B SOF 40 us after the downstream SOF, locked again
    sofs = device.sof_count;
    while (device.sof_count == sofs) @(posedge usb_clk);
    host_b.start_sof(host_b.frame + 11'd1, 3'd0, 0.0, 40us);
    add_context(1, 10, TYPE_ISOCHRONOUS, 1'b0, 9, 45, 9, 1024, 0, 1);
    sink = device.find(45, 9, 1'b0);
    #300us;
    reg_wait(REG_STATUS, 32'h200, 32'h200, 200us, "host B locked again");

    // A 1,024-byte OUT that reaches the downstream FIFO too late for its microframe
    sofs = device.sof_count;
    while (device.sof_count == sofs) @(posedge usb_clk);
    sof_cycle = device.last_sof_cycle;
    #95us;
    make_payload(1, 9, 0, 1024, payload);
    scoreboard::host_out(1, HOST_ADDRESS_B, 9, payload);
    host_iso_out(1, 9, payload);
    accepted = sink.accepted;

    // VBUS B falls ahead of the core clock edge before the one that first sees the new microframe
    do begin
      @(posedge ulpi_d_clk);
      #0.1ns;
    end while (device.u_phy.cycle < sof_cycle + 7500 - MICROFRAME_LEAD - 1);
    start_time = $realtime - 0.1ns + 16.666ns;
    do @(posedge core_clk); while ($realtime + 2.0 * core_period * 1ns <= start_time);
    #1ns;
    sofs = device.sof_count;
    vbus_b = 1'b0;
    count_reset(1);
    scoreboard::release_host(1);
    #200ns;
    vbus_b = 1'b1;
    host_b.start_sof(host_b.frame + 11'd1, 3'd0, 0.0, host_b.next_sof - $realtime);
    while (device.sof_count == sofs) @(posedge usb_clk);
    sofs = device.sof_count;
    check(sink.accepted == accepted, "host B OUT of a host in reset reached the device");

    // Context set up again and an OUT sent at once, about 65 us into the microframe
    reg_wait(REG_STATUS, 32'h2, 32'h0, 40us, "host B leaves reset");
    count_release(1);
    reg_write(REG_IRQ_STATUS, 32'h2);
    restore_context(1, 10);
    make_payload(1, 9, 1, 256, payload);
    scoreboard::host_out(1, HOST_ADDRESS_B, 9, payload);
    host_iso_out(1, 9, payload);
    while (sink.accepted == accepted && device.sof_count == sofs) @(posedge usb_clk);
    check(sink.accepted == accepted + 1 && device.sof_count == sofs,
          $sformatf("host B isochronous OUT sent %0t after the microframe start waited for the next microframe",
                    $realtime - start_time));
    wait_drained(200us, "host B reset ahead of a microframe");
    new_session(1);
    for (int index = 0; index < 4; index++) restore_context(1, index);
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    watchdog_limit = 2600us;
    bring_up();
    run_bist("idle BIST");

    // Clearing mbist mode stops a running BIST, and the next one still passes
    step = "Clearing mbist mode stops a running BIST";
    reg_write(REG_CONTROL, CONTROL_RESET_A | CONTROL_RESET_B | CONTROL_MBIST_MODE);
    reg_write(REG_CONTROL, CONTROL_RESET_A | CONTROL_RESET_B | CONTROL_MBIST_MODE | CONTROL_MBIST_GO);
    reg_expect(REG_STATUS, 32'h20, 32'h20, "BIST busy after its start");
    reg_write(REG_CONTROL, CONTROL_RESET_A | CONTROL_RESET_B);
    reg_wait(REG_STATUS, 32'h20, 32'h00, 20us, "BIST stopped with mbist mode cleared");
    reg_write(REG_IRQ_STATUS, 32'hFF);
    run_bist("BIST after a stopped one");

    // Start requested under full traffic must not disturb it
    step = "Start requested under full traffic must not disturb it";
    start_hosts();
    standard_contexts(0);
    standard_contexts(1);
    background(0, 300);
    background(1, 300);
    #40us;
    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN | CONTROL_MBIST_MODE | CONTROL_MBIST_GO);
    #20us;
    reg_read(REG_STATUS, value);
    check(!value[5], $sformatf("BIST ran under traffic, STATUS %08h", value));
    reg_write(REG_CONTROL, CONTROL_POWER | CONTROL_RUN);
    #60us;
    stop_background(0);
    stop_background(1);
    wait_drained(200us, "traffic while BIST was requested");

    // BIST with hosts in reset, then the first transfer
    step = "BIST with hosts in reset, then the first transfer";
    scoreboard::release_host(0);
    scoreboard::release_host(1);
    run_bist("BIST after traffic");
    recover_host(0, "first transfer after BIST");
    recover_host(1, "first transfer after BIST");
    reset_before_microframe();
  endtask

  // ------------------------------------------------------------------
  // Run: errors
  // ------------------------------------------------------------------

  task automatic run_errors();
    logic [31:0] value;
    device_endpoint item;
    int result;
    int acked;
    byte unsigned payload[$];
    watchdog_limit = 2ms;
    bring_up();
    start_hosts();
    standard_contexts(0);
    for (int i = 4; i <= 11; i++) add_context(0, i, TYPE_BULK, 1'b0, i, 30, i - 3, 512);
    reg_write(REG_IRQ_ENABLE, 32'hFF);

    // NAK five times, then accept
    step = "NAK five times, then accept";
    item = device.find(20, 1, 1'b0);
    item.nak_count = 5;
    reg_write(REG_MERGER_LOOP_MAX, 32'h0);
    stream_out(0, 1, 1, 3, 512);
    wait_drained(100us, "NAK retry");
    check(item.naks == 5, $sformatf("device NAKed %0d times, 5 expected", item.naks));

    // One timeout, then the retry succeeds
    step = "One timeout, then the retry succeeds";
    item.silent = 1'b1;
    fork
      stream_out(0, 1, 1, 1, 256);
      begin
        // NAKs count PINGs as well, so the first lost attempt is found by the OUT count alone
        longint attempts = item.transactions;
        while (item.transactions == attempts) @(posedge ulpi_d_clk);
        #2us;
        item.silent = 1'b0;
      end
    join
    wait_drained(100us, "timeout retry");
    reg_expect(REG_IRQ_STATUS, 32'h40, 32'h00, "no transaction error after one timeout");

    // A damaged or oversized IN packet from the device is a strike, and the fetch is repeated
    step = "A damaged or oversized IN packet from the device is fetched again";
    item = device.find(20, 2, 1'b1);
    fill_device_in(20, 2, 2, 200, 6);
    item.corrupt_count = 1;
    stream_in(0, 2, 1);
    item.babble_count = 1;
    stream_in(0, 2, 1);
    check(item.corrupt_count == 0 && item.babble_count == 0, "damaged IN packets never fetched");
    reg_expect(REG_IRQ_STATUS, 32'h40, 32'h00, "no transaction error after damaged IN packets");

    // Three strikes end the transaction
    step = "Three strikes end the transaction";
    item = device.find(20, 3, 1'b0);
    item.silent = 1'b1;
    stream_out(0, 3, 3, 1, 128);
    #60us;
    check(item.transactions == 3, $sformatf("silent endpoint saw %0d attempts, 3 expected", item.transactions));
    reg_expect(REG_IRQ_STATUS, 32'h40, 32'h40, "transaction error after three strikes");
    check(irq === 1'b1, "irq on transaction error");
    reg_write(REG_IRQ_STATUS, 32'h40);
    scoreboard::release_host(0);
    item.silent = 1'b0;

    // Receive errors from the host and the device are dropped
    // The bytes ahead of the RX CMD error form a whole DATA packet with a good CRC16, so only
    // the error flag can drop it.
    step = "Receive errors from the host and the device are dropped";
    make_payload(0, 1, 900, 16, payload);
    begin
      logic [15:0] crc = crc16(payload, 0, 16);
      payload.push_back(crc[7:0]);
      payload.push_back(crc[15:8]);
    end
    repeat (46) payload.push_back(8'h5A);
    host_bulk_out(0, 1, payload, result, 19);
    check(result == RESULT_TIMEOUT, $sformatf("OUT with an RX error answered %0d", result));
    stream_out(0, 1, 1, 2, 64);
    wait_drained(100us, "after an RX error");

    // STALL from the device returns to the host
    step = "STALL from the device returns to the host";
    item = device.find(20, 1, 1'b0);
    item.stall = 1'b1;
    stream_out(0, 1, 1, 1, 64);
    #40us;
    reg_expect(REG_IRQ_STATUS, 32'h80, 32'h80, "STALL flag");
    context_read(0, 1, 1, value);
    check(value[13] === 1'b1, $sformatf("context 1 not halted after STALL (%08h)", value));
    make_payload(0, 1, 901, 64, payload);
    host_bulk_out(0, 1, payload, result);
    check(result == RESULT_STALL, $sformatf("halted endpoint answered %0d instead of STALL", result));
    item = device.find(20, 2, 1'b1);
    item.stall = 1'b1;
    fill_device_in(20, 2, 1, 64, 0);
    begin
      int tries = 0;
      do begin
        host_bulk_in(0, 2, result, payload);
        tries++;
        #2us;
      end while (result == RESULT_NAK && tries < 40);
      check(result == RESULT_STALL, $sformatf("stalled IN endpoint answered %0d instead of STALL", result));
    end
    reg_write(REG_IRQ_STATUS, 32'h80);
    scoreboard::release_host(0);

    // Context miss
    step = "Context miss";
    make_payload(0, 9, 0, 32, payload);
    host_bulk_out(0, 15, payload, result);
    check(result != RESULT_ACK && result != RESULT_NYET, "OUT without a context accepted");
    #5us;
    reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20, "context miss flag");
    reg_write(REG_IRQ_STATUS, 32'h20);

    // Queue full: two buffers an endpoint, fourteen a store
    step = "Queue full: two buffers an endpoint, fourteen a store";
    for (int i = 1; i <= 8; i++) set_nak_count(30, i, 1'b0, 1000000);
    acked = 0;
    for (int round = 0; round < 3; round++) begin
      for (int ep = 4; ep <= 11; ep++) begin
        make_payload(0, ep, sequence_out[0][ep], 512, payload);
        host_bulk_out(0, ep, payload, result);
        if (result == RESULT_ACK || result == RESULT_NYET) begin
          scoreboard::host_out(0, HOST_ADDRESS_A, ep, payload);
          sequence_out[0][ep]++;
          acked++;
          check(round < 2, $sformatf("endpoint %0d took a third buffer", ep));
        end
      end
    end
    check(acked <= 14 && acked >= 12, $sformatf("store took %0d buffers, 14 expected", acked));
    for (int i = 1; i <= 8; i++) set_nak_count(30, i, 1'b0, 0);
    wait_drained(300us, "queue full");

    // The NAK retries above had no contention, so the loop was measured at least once
    reg_read(REG_MERGER_LOOP_MAX, value);
    check(value[4:0] >= 4 && value[4:0] <= 8 && value[31:5] == 0,
          $sformatf("MERGER_LOOP_MAX %08h after uncontended retries, 4 to 8 expected", value));

    slot_arrival_deadline();

    // IN through the fetch buffer of a full store
    // Host B's pool is held by OUT data that its device NAKs, so each IN is fetched into the
    // reserved buffer, left unacknowledged, given to the host, and confirmed by a second
    // fetch with an ACK after the host's ACK.
    step = "IN through the fetch buffer of a full store";
    standard_contexts(1);
    for (int i = 4; i <= 8; i++) add_context(1, i, TYPE_BULK, 1'b0, i, 50, i - 3, 512);
    set_nak_count(40, 1, 1'b0, 1000000);
    set_nak_count(40, 3, 1'b0, 1000000);
    for (int i = 1; i <= 5; i++) set_nak_count(50, i, 1'b0, 1000000);
    acked = 0;
    for (int round = 0; round < 3; round++) begin
      for (int ep = 1; ep <= 8; ep++) begin
        if (ep == 2) continue;
        make_payload(1, ep, sequence_out[1][ep], 64, payload);
        host_bulk_out(1, ep, payload, result);
        if (result == RESULT_ACK || result == RESULT_NYET) begin
          scoreboard::host_out(1, HOST_ADDRESS_B, ep, payload);
          sequence_out[1][ep]++;
          acked++;
        end
      end
    end
    check(acked == 14, $sformatf("host B store took %0d buffers, 14 expected", acked));
    item = device.find(40, 2, 1'b1);
    fill_device_in(40, 2, 2, 64, 9);
    reserved_path[1] = 1'b1;
    stream_in(1, 2, 2);
    reserved_path[1] = 1'b0;
    for (int waited = 0; waited < 500 && item.source.size() != 0; waited++) #(100ns);
    check(item.source.size() == 0,
          $sformatf("device endpoint 40.2 still offers %0d packets 50 us after the host took both copies",
                    item.source.size()));
    check(item.transactions - item.naks == 4,
          $sformatf("%0d data transactions for 2 packets through the fetch buffer, 4 expected",
                    item.transactions - item.naks));
    set_nak_count(40, 1, 1'b0, 0);
    set_nak_count(40, 3, 1'b0, 0);
    for (int i = 1; i <= 5; i++) set_nak_count(50, i, 1'b0, 0);
    wait_drained(300us, "fetch buffer", 1);
    full_store_cases();
    word1_keeps_reserve();
    out_across_in_answer();
    size_change_with_buffers();
    word1_keeps_reserve_a();
  endtask

  // ------------------------------------------------------------------
  // Run: timers
  // ------------------------------------------------------------------

  task automatic check_frames(string where);
    logic [31:0] value;
    logic [10:0] frame_a;
    logic [10:0] frame_b;
    logic [10:0] previous_a = host_a.frame;
    logic [10:0] previous_b = host_b.frame;
    reg_read(REG_FRAME_NUMBERS, value);
    frame_a = value[13:3];
    frame_b = value[29:19];
    check(frame_a == previous_a || frame_a == host_a.frame || frame_a == 11'(previous_a - 11'd1),
          $sformatf("%s: host A frame reads %0d, host sends %0d", where, frame_a, host_a.frame));
    check(frame_b == previous_b || frame_b == host_b.frame || frame_b == 11'(previous_b - 11'd1),
          $sformatf("%s: host B frame reads %0d, host sends %0d", where, frame_b, host_b.frame));
    reg_read(REG_DOWN_FRAME, value);
    check(value[13:3] == device.last_frame || value[13:3] == device.last_frame + 1,
          $sformatf("%s: DOWN_FRAME reads %0d, last SOF carried %0d", where, value[13:3], device.last_frame));
  endtask

  task automatic run_timers();
    logic [31:0] value;
    realtime     run_start;
    watchdog_limit = 3500us;
    set_usb_ppm(100.0);
    bring_up();
    run_start = $realtime;
    host_a.start_sof(11'd2047, 3'd2, 100.0, 3us);
    host_b.start_sof(11'd500, 3'd0, -100.0, 50us);
    add_context(0, 1, TYPE_ISOCHRONOUS, 1'b0, 1, 20, 1, 512, 0, 1);
    add_context(1, 1, TYPE_ISOCHRONOUS, 1'b0, 1, 40, 1, 512, 0, 1);
    add_context(0, 2, TYPE_BULK, 1'b0, 2, 21, 1, 512);
    add_context(1, 2, TYPE_BULK, 1'b0, 2, 41, 1, 512);
    wait_locked();

    // Frame wrap of host A and the downstream SOF
    step = "Frame wrap of host A and the downstream SOF";
    fork
      stream_iso_out(0, 1, 8, 512);
      stream_iso_out(1, 1, 8, 512);
      stream_out(0, 2, 2, 30, 512);
      stream_out(1, 2, 2, 30, 512);
      begin
        repeat (4) begin
          host_wait_sof(0);
          #20us;
          check_frames("+-100 ppm");
        end
      end
    join
    check(host_a.frame < 11'd10, $sformatf("host A frame %0d did not wrap", host_a.frame));
    reg_expect(REG_STATUS, 32'h300, 32'h300, "lock kept through the frame wrap");
    wait_drained(200us, "+-100 ppm");

    // 1,000 ppm apart
    step = "1,000 ppm apart";
    host_a.sof_interval = 125000.0ns * (1.0 + 1000.0e-6);
    host_b.sof_interval = 125000.0ns * (1.0 - 1000.0e-6);
    #250us;
    reg_expect(REG_STATUS, 32'h300, 32'h300, "lock at 1,000 ppm");
    fork
      stream_iso_out(0, 1, 8, 512);
      stream_iso_out(1, 1, 8, 512);
      stream_out(0, 2, 2, 30, 512);
      stream_out(1, 2, 2, 30, 512);
      begin
        repeat (3) begin
          host_wait_sof(1);
          #30us;
          check_frames("1,000 ppm");
        end
      end
    join
    wait_drained(200us, "1,000 ppm");
    reg_read(REG_COUNT_A, value);
    check(value[31:16] == 0 && value[15:0] == scoreboard::delivered(0),
          $sformatf("COUNT_A %08h, %0d delivered", value, scoreboard::delivered(0)));
    reg_read(REG_COUNT_B, value);
    check(value[31:16] == 0 && value[15:0] == scoreboard::delivered(1),
          $sformatf("COUNT_B %08h, %0d delivered", value, scoreboard::delivered(1)));
    check(device.sof_count + 2 >= longint'(($realtime - run_start) / 125us),
          $sformatf("only %0d downstream SOFs in %0t", device.sof_count, $realtime - run_start));
    $display("FIGURE downstream_sofs %0d", device.sof_count);
    expect_no_timeouts("timers");
    damaged_sof_case();
    phy_access_beside_traffic();
  endtask

  // ------------------------------------------------------------------
  // Run: control
  // ------------------------------------------------------------------

  function automatic void request(byte unsigned kind, byte unsigned code, int value, int index,
                                  int length, output byte unsigned bytes[$]);
    bytes = '{kind, code, 8'(value), 8'(value >> 8), 8'(index), 8'(index >> 8), 8'(length),
              8'(length >> 8)};
  endfunction

  // SETUP with a good CRC is always accepted and forwarded
  task automatic send_setup(int host, byte unsigned bytes[$], string where);
    int result;
    host_setup(host, bytes, result);
    check(result == RESULT_ACK, $sformatf("%s: SETUP answered %0d", where, result));
    if (result == RESULT_ACK) scoreboard::host_out(host, host_address(host), 0, bytes);
    begin
      int target = -1;
      foreach (contexts[i])
        if (contexts[i].host == host && contexts[i].kind == TYPE_CONTROL && contexts[i].host_endpoint == 0)
          target = contexts[i].device_address;
      foreach (contexts[i])
        if (contexts[i].host == host && contexts[i].device_address == target && contexts[i].kind != TYPE_CONTROL
            && ((bytes[0] == 8'h02 && bytes[1] == 8'h01 && contexts[i].device_endpoint == (bytes[4] & 8'h0F)
                 && contexts[i].direction_in == bytes[4][7])
                || bytes[1] == 8'h09))
          reserved[host][contexts[i].host_endpoint] = 1'b0;
    end
  endtask

  // Status stage of a request without data
  task automatic status_in(int host, string where);
    int result;
    int tries = 0;
    byte unsigned payload[$];
    do begin
      host_bulk_in(host, 0, result, payload);
      tries++;
      if (result != RESULT_DATA) #3us;
    end while (result == RESULT_NAK && tries < 100);
    check(result == RESULT_DATA && payload.size() == 0,
          $sformatf("%s: status stage ended with %0d and %0d bytes", where, result, payload.size()));
    if (result == RESULT_DATA) scoreboard::host_in(host, host_address(host), 0, payload);
  endtask

  // Interface number of a context and of its downstream endpoint
  task automatic set_interface_field(int host, int index, int interface_number);
    logic [31:0] value;
    device_endpoint endpoint;
    context_read(host, index, 1, value);
    context_write(host, index, 1, (value & 32'h0000_3FFF) | (interface_number << 17));
    foreach (contexts[i]) begin
      if (contexts[i].host == host && contexts[i].index == index) begin
        endpoint = device.find(contexts[i].device_address, contexts[i].device_endpoint, contexts[i].direction_in);
        endpoint.interface_number = interface_number;
      end
    end
  endtask

  // One bulk transfer when the host-side toggle of a context is 0
  task automatic raise_toggle(int host, int index, int endpoint, bit direction_in);
    logic [31:0] value;
    context_read(host, index, 1, value);
    if (value[11]) return;
    if (direction_in) begin
      fill_device_in(device_base(host), endpoint, 1, 64, 12);
      stream_in(host, endpoint, 1);
    end else begin
      stream_out(host, endpoint, endpoint, 1, 100);
    end
    wait_drained(100us, "toggle set-up", host);
    #5us;
  endtask

  task automatic run_control();
    logic [31:0] value;
    byte unsigned bytes[$];
    device_endpoint slow;
    device_endpoint nyet;
    int result;
    watchdog_limit = 2ms;
    bring_up();
    start_hosts();
    second_slot_request();
    standard_contexts(0);
    standard_contexts(1);
    add_context(0, 4, TYPE_BULK, 1'b0, 4, 23, 1, 512);
    wait_locked();

    // Store full behind a slow device, SETUP every microframe
    step = "Store full behind a slow device, SETUP every microframe";
    slow = device.find(20, 1, 1'b0);
    slow.nak_period = 12;
    fork
      stream_out(0, 1, 1, 24, 512, 1'b1);
      begin
        #30us;
        for (int i = 0; i < 6; i++) begin
          host_wait_sof(0);
          request(8'h80, 8'h00, 0, 0, 0, bytes);
          bytes[7] = 8'(i);
          send_setup(0, bytes, "SETUP behind a full store");
        end
      end
    join
    wait_drained(400us, "SETUP behind a full store");
    check(device.setups >= 6, $sformatf("%0d SETUPs forwarded", device.setups));
    slow.nak_period = 0;

    // PING answered by buffer state
    step = "PING answered by buffer state";
    set_nak_count(23, 1, 1'b0, 1000000);
    stream_out(0, 4, 4, 2, 512);
    host_ping(0, 4, result);
    check(result == RESULT_NAK, $sformatf("PING with both buffers held answered %0d", result));
    set_nak_count(23, 1, 1'b0, 0);
    wait_drained(100us, "PING");
    host_ping(0, 4, result);
    check(result == RESULT_ACK, $sformatf("PING with free buffers answered %0d", result));

    // NYET from the device is followed by PING downstream
    step = "NYET from the device is followed by PING downstream";
    nyet = device.find(40, 1, 1'b0);
    nyet.nyet = 1'b1;
    stream_out(1, 1, 1, 6, 512);
    wait_drained(200us, "NYET");
    check(nyet.pings >= 1, $sformatf("no PING after NYET (%0d)", nyet.pings));
    nyet.nyet = 1'b0;

    // STALL, CLEAR_FEATURE(ENDPOINT_HALT) and toggles
    step = "STALL, CLEAR_FEATURE(ENDPOINT_HALT) and toggles";
    stream_out(1, 3, 3, 3, 100);
    wait_drained(100us, "before STALL");
    begin
      device_endpoint stalled = device.find(40, 3, 1'b0);
      stalled.stall = 1'b1;
    end
    stream_out(1, 3, 3, 1, 100);
    #30us;
    context_read(1, 3, 1, value);
    check(value[13] === 1'b1, $sformatf("host B context 3 not halted (%08h)", value));
    irq_expect[IRQ_STALL] = 1'b1;
    scoreboard::release_host(1);
    request(8'h02, 8'h01, 0, 8'h03, 0, bytes);
    send_setup(1, bytes, "CLEAR_FEATURE");
    status_in(1, "CLEAR_FEATURE");
    context_read(1, 3, 1, value);
    check(value[12:11] == 2'b00, $sformatf("toggles after CLEAR_FEATURE read %08h", value));
    context_write(1, 3, 1, {21'h0, 11'd512});
    host_b.set_toggle(HOST_ADDRESS_B, 3, 1'b0, 1'b0);
    stream_out(1, 3, 3, 3, 100);
    wait_drained(100us, "after CLEAR_FEATURE");

    // SET_CONFIGURATION resets every toggle of the device
    step = "SET_CONFIGURATION resets every toggle of the device";
    stream_out(1, 1, 1, 1, 100);
    wait_drained(100us, "before SET_CONFIGURATION");
    request(8'h00, 8'h09, 1, 0, 0, bytes);
    send_setup(1, bytes, "SET_CONFIGURATION");
    status_in(1, "SET_CONFIGURATION");
    context_read(1, 1, 1, value);
    check(value[12:11] == 2'b00, $sformatf("toggles after SET_CONFIGURATION read %08h", value));
    host_b.clear_toggles();
    stream_out(1, 1, 1, 2, 100);
    wait_drained(100us, "after SET_CONFIGURATION");

    // Lost ACK from the host: the same data again
    step = "Lost ACK from the host: the same data again";
    fill_device_in(20, 2, 2, 300, 5);
    begin
      int tries = 0;
      byte unsigned first[$];
      do begin
        host_bulk_in(0, 2, result, first, 1'b1);
        tries++;
        #2us;
      end while (result != RESULT_DATA && tries < 60);
      check(result == RESULT_DATA, "IN data before the lost ACK");
    end
    stream_in(0, 2, 2);

    // SET_INTERFACE clears only the contexts of its interface (R16)
    // Contexts 1 and 2 of host B form interface 1 and context 3 interface 2. Context 3 holds
    // an OUT that the device NAKs across the request, and the IN of context 2 is left wanted
    // with no data, so a fetch of it is still retried downstream when the request arrives.
    step = "SET_INTERFACE clears only the contexts of its interface";
    set_interface_field(1, 1, 1);
    set_interface_field(1, 2, 1);
    set_interface_field(1, 3, 2);
    raise_toggle(1, 1, 1, 1'b0);
    raise_toggle(1, 2, 2, 1'b1);
    raise_toggle(1, 3, 3, 1'b0);
    begin
      logic [31:0] earlier[4];
      logic [31:0] later;
      byte unsigned payload[$];
      int tries = 0;
      for (int index = 1; index <= 3; index++) begin
        context_read(1, index, 1, earlier[index]);
        check(earlier[index][12:11] == 2'b11,
              $sformatf("before SET_INTERFACE: host B context %0d word 1 reads %08h, both toggles 1 expected",
                        index, earlier[index]));
      end
      host_bulk_in(1, 2, result, payload);
      check(result == RESULT_NAK, $sformatf("IN of host B endpoint 2 with no data answered %0d", result));
      set_nak_count(40, 3, 1'b0, 1000000);
      stream_out(1, 3, 3, 1, 100);
      #10us;
      context_read(1, 3, 1, earlier[3]);
      check(earlier[3][15:11] == 5'b01010,
            $sformatf("host B context 3 word 1 reads %08h with its OUT held, one buffer and toggles 0 and 1 expected",
                      earlier[3]));
      request(8'h01, 8'h0B, 0, 1, 0, bytes);
      send_setup(1, bytes, "SET_INTERFACE");
      status_in(1, "SET_INTERFACE");
      for (int index = 1; index <= 2; index++) begin
        context_read(1, index, 1, later);
        check(later[12:11] == 2'b00 && later[24:17] == 8'd1,
              $sformatf("host B context %0d of interface 1 reads %08h after SET_INTERFACE, toggles 0 expected",
                        index, later));
      end
      context_read(1, 3, 1, later);
      check(later[24:11] == earlier[3][24:11],
            $sformatf("host B context 3 of interface 2 reads %08h after SET_INTERFACE, %08h before", later,
                      earlier[3]));

      // Both interfaces carry data on, interface 1 from DATA0 and interface 2 in sequence
      host_b.set_toggle(HOST_ADDRESS_B, 1, 1'b0, 1'b0);
      host_b.set_toggle(HOST_ADDRESS_B, 2, 1'b1, 1'b0);
      set_nak_count(40, 3, 1'b0, 0);
      stream_out(1, 1, 1, 1, 100);
      stream_out(1, 3, 3, 1, 100);
      wait_drained(100us, "after SET_INTERFACE");
      fill_device_in(40, 2, 1, 64, 13);
      do begin
        #2us;
        host_bulk_in(1, 2, result, payload);
        tries++;
      end while (result == RESULT_NAK && tries < 30);
      if (result != RESULT_DATA) begin
        device_endpoint source = device.find(40, 2, 1'b1);
        context_read(1, 2, 1, later);
        $display("SET_INTERFACE: host B context 2 word 1 reads %08h; device endpoint 40.2 toggle %0d, %0d packets acknowledged, %0d waiting",
                 later, source.toggle, source.accepted, source.source.size());
      end
      check(result == RESULT_DATA,
            $sformatf("IN of host B endpoint 2 after SET_INTERFACE ended with %0d after %0d tries, data expected",
                      result, tries));
      if (result == RESULT_DATA) begin
        scoreboard::host_in(1, HOST_ADDRESS_B, 2, payload);
        received_in[1]++;
      end
    end
    control_host_cases();
    control_downstream_cases();
    shared_device_cases();
    queued_across_set_interface();
    shared_request_cases();
    expect_no_timeouts("control");
  endtask

  // ------------------------------------------------------------------
  // Run: periodic
  // ------------------------------------------------------------------

  // Isochronous IN every microframe; checks PID order, latency and gaps
  task automatic iso_reader(int host, int endpoint, int mult, int count);
    int result;
    int started = 0;
    int latency_low = 1000;
    int latency_high = -1;
    byte unsigned pid;
    byte unsigned payload[$];
    for (int i = 0; i < count; i++) begin
      host_wait_sof(host);
      for (int k = 1; k <= mult; k++) begin
        host_iso_in(host, endpoint, result, pid, payload);
        check(result == RESULT_DATA, $sformatf("host %0d isochronous IN answered %0d", host, result));
        if (result != RESULT_DATA) continue;
        check(pid == ((mult - k == 2) ? PID_DATA2 : (mult - k == 1) ? PID_DATA1 : PID_DATA0),
              $sformatf("host %0d isochronous IN %0d of %0d carried PID %h", host, k, mult, pid));
        if (payload.size() == 0) begin
          check(started == 0, $sformatf("host %0d isochronous IN empty after data began", host));
        end else begin
          int tag = {payload[1], payload[2], payload[3], payload[4]};
          int latency = int'(device.microframe_index) - tag;
          started++;
          if (latency < latency_low) latency_low = latency;
          if (latency > latency_high) latency_high = latency;
          scoreboard::host_in(host, host_address(host), endpoint, payload);
        end
      end
    end
    $display("host %0d isochronous IN: %0d packets, latency %0d to %0d microframes", host,
             started, latency_low, latency_high);
    check(started >= (count - 3) * mult, $sformatf("host %0d got %0d isochronous packets", host, started));
    check(latency_high - latency_low <= 1 && latency_high <= 2 && latency_low >= 0,
          $sformatf("host %0d isochronous latency %0d to %0d", host, latency_low, latency_high));
  endtask

  task automatic run_periodic();
    logic [31:0] value;
    context_t refused;
    longint sofs;
    watchdog_limit = 4ms;
    bring_up();

    // A load over 40 us a microframe is refused
    step = "A load over 40 us a microframe is refused";
    refused.kind = TYPE_ISOCHRONOUS;
    refused.direction_in = 1'b1;
    refused.host_address = HOST_ADDRESS_A;
    refused.host_endpoint = 9;
    refused.device_address = 25;
    refused.device_endpoint = 9;
    refused.max_packet = 1024;
    refused.interval = 0;
    refused.mult = 3;
    context_write(0, 9, 1, {21'h0, 11'd1024});
    context_write(0, 9, 0, context_word0(refused, 1'b1));
    context_read(0, 9, 0, value);
    check(value[0] === 1'b0, $sformatf("3 x 1,024 B isochronous context accepted (%08h)", value));
    irq_expect[8] = 1'b1;

    // Both hosts at the periodic budget, crossing the downstream phase
    // Host A's interrupt IN context fits only if the load of its first context is counted once
    // (2,148 and 114 of 2,400 byte times). It is never polled.
    step = "Both hosts at the periodic budget, crossing the downstream phase";
    add_context(0, 1, TYPE_ISOCHRONOUS, 1'b1, 1, 20, 1, 1024, 0, 2);
    add_context(0, 2, TYPE_INTERRUPT, 1'b1, 2, 20, 2, 64, 0, 1);
    add_context(1, 1, TYPE_ISOCHRONOUS, 1'b1, 1, 40, 1, 512, 0, 2);
    add_context(1, 2, TYPE_ISOCHRONOUS, 1'b0, 2, 40, 2, 1024, 0, 1);
    add_context(0, 3, TYPE_BULK, 1'b0, 3, 21, 1, 512);
    add_context(1, 3, TYPE_BULK, 1'b0, 3, 41, 1, 512);
    context_read(0, 2, 0, value);
    check(value[0] === 1'b1, $sformatf("interrupt context within the budget refused (%08h)", value));
    set_generated(20, 1);
    set_generated(40, 1);
    sofs = device.sof_count;
    while (device.sof_count == sofs) @(posedge ulpi_d_clk);
    host_a.start_sof(11'd100, 3'd0, 1000.0, 125us - 400ns);
    host_b.start_sof(11'd900, 3'd0, -1000.0, 60us);
    wait_locked();
    fork
      iso_reader(0, 1, 2, 11);
      iso_reader(1, 1, 2, 11);
      stream_iso_out(1, 2, 11, 1024);
      stream_out(0, 3, 3, 40, 512);
      stream_out(1, 3, 3, 40, 512);
    join
    wait_drained(300us, "periodic");

    // A stream without tokens for a whole interval stops fetching
    step = "A stream without tokens stops fetching";
    begin
      device_endpoint stream_a = device.find(20, 1, 1'b1);
      device_endpoint stream_b = device.find(40, 1, 1'b1);
      longint fetches_a;
      longint fetches_b;
      repeat (2) host_wait_sof(0);
      #20us;
      fetches_a = stream_a.transactions;
      fetches_b = stream_b.transactions;
      repeat (2) host_wait_sof(0);
      #20us;
      check(stream_a.transactions == fetches_a && stream_b.transactions == fetches_b,
            $sformatf("streams fetched %0d and %0d packets after their tokens ended",
                      stream_a.transactions - fetches_a, stream_b.transactions - fetches_b));
    end

    // Three narrow packets a microframe
    // Packets of 512 bytes take single buffers, so the stream holds six of them
    // across the interval that is sent and the one that is fetched.
    step = "Three narrow packets a microframe";
    forget_contexts(0, 1, 1);
    add_context(0, 1, TYPE_ISOCHRONOUS, 1'b1, 4, 20, 4, 512, 0, 3);
    set_generated(20, 4);
    iso_reader(0, 4, 3, 4);

    // Nothing expired in the run
    reg_read(REG_COUNT_A, value);
    check(value[31:16] == 0, $sformatf("host A expired %0d periodic transactions", value[31:16]));
    reg_read(REG_COUNT_B, value);
    check(value[31:16] == 0, $sformatf("host B expired %0d periodic transactions", value[31:16]));
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h00, "no periodic expiry flag");
    $display("FIGURE periodic_worst_clocks %0d", device.periodic_worst);
    expect_no_timeouts("periodic");
    periodic_store_cases();
    out_beside_full_reserve();
    order_after_group_b();
    group_behind_interrupt_head_b();
    frame_change_cases();
  endtask

  // ------------------------------------------------------------------
  // Run: echo
  // ------------------------------------------------------------------

  task automatic run_echo();
    device_endpoint echo_out;
    device_endpoint echo_in;
    device_endpoint stuck;
    int result;
    byte unsigned payload[$];
    realtime give_up;
    watchdog_limit = 2ms;
    bring_up();
    start_hosts();
    add_context(0, 1, TYPE_BULK, 1'b0, 1, 22, 1, 512);
    add_context(0, 2, TYPE_BULK, 1'b1, 1, 22, 1, 512);
    add_context(0, 3, TYPE_BULK, 1'b1, 3, 23, 3, 512);
    add_context(0, 4, TYPE_BULK, 1'b1, 4, 24, 4, 512);
    add_context(1, 1, TYPE_BULK, 1'b0, 1, 41, 1, 512);
    echo_out = device.find(22, 1, 1'b0);
    echo_in = device.find(22, 1, 1'b1);
    echo_out.echo = echo_in;

    // 16 KB through a device that NAKs OUT until its echo is read
    step = "16 KB through a device that NAKs OUT until its echo is read";
    fork
      stream_out(0, 1, 1, 32, 512);
      stream_in(0, 1, 32);
      stream_out(1, 1, 1, 40, 512);
    join
    wait_drained(200us, "echo");
    check(received_in[0] == 32, $sformatf("echo returned %0d of 32 packets", received_in[0]));

    // A cancelled IN read must not block another endpoint's IN
    step = "A cancelled IN read must not block another endpoint's IN";
    stuck = device.find(23, 3, 1'b1);
    stuck.nak_count = 1000000;
    fill_device_in(23, 3, 1, 64, 3);
    for (int i = 0; i < 5; i++) begin
      host_bulk_in(0, 3, result, payload);
      check(result == RESULT_NAK, $sformatf("stuck IN answered %0d", result));
      #3us;
    end
    fill_device_in(24, 4, 2, 128, 4);
    give_up = $realtime + 300us;
    received_in[0] = 0;
    fork
      stream_in(0, 4, 2);
      begin
        while (received_in[0] < 2 && $realtime < give_up) #1us;
        stop_stream[0] = 1'b1;
      end
    join
    stop_stream[0] = 1'b0;
    check(received_in[0] == 2, $sformatf("IN after a cancelled read got %0d of 2 packets", received_in[0]));
    expect_no_timeouts("echo");
  endtask

  // ------------------------------------------------------------------
  // Run: traffic
  // ------------------------------------------------------------------

  task automatic run_traffic();
    int packets = random_range(14, 20);
    bit streams_done = 1'b0;
    watchdog_limit = 3500us;
    host_a.random_gap = 1'b1;
    host_b.random_gap = 1'b1;
    if (seed % 2 == 0) begin
      host_a.u_phy.throttle = 1'b1;
      host_b.u_phy.insert_rx_cmd = 1'b1;
      device.u_phy.throttle = 1'b1;
      device.u_phy.insert_rx_cmd = 1'b1;
    end else begin
      device.u_phy.collide_period = 5;
    end
    bring_up();
    start_hosts(-250.0, 250.0);
    standard_contexts(0);
    standard_contexts(1);
    foreach (device.endpoints[index]) device.endpoints[index].response_delay = random_range(2, 40);
    set_nak_period(20, 1, 1'b0, 3);
    set_nak_period(40, 2, 1'b1, 2);
    fill_device_in(20, 2, packets, 512, 0);
    fill_device_in(40, 2, packets, 512, 1);

    // SPI reads of both stores run beside the traffic, which they must not disturb
    fork
      begin
        fork
          stream_out(0, 1, 1, packets, 512);
          stream_out(0, 3, 3, packets, random_range(1, 511));
          stream_in(0, 2, packets);
          stream_out(1, 1, 1, packets, 512, 1'b1);
          stream_out(1, 3, 3, packets, random_range(0, 512));
          stream_in(1, 2, packets);
        join
        streams_done = 1'b1;
      end
      while (!streams_done) begin
        logic [31:0] value;
        reg_write(REG_PAYLOAD_ADDRESS, {20'h0, 1'(random_range(0, 1)), 11'(random_range(0, 2047))});
        repeat (4) reg_read(REG_PAYLOAD_DATA, value);
      end
    join
    wait_drained(300us, "traffic");
    check(received_in[0] == packets && received_in[1] == packets,
          $sformatf("IN packets %0d and %0d of %0d", received_in[0], received_in[1], packets));
    check(scoreboard::pending_in(-1) == 0, "IN data left in the bridge");
    check(seed % 2 == 0 || device.u_phy.collisions > 0, "no downstream token met an RX CMD");
    expect_no_timeouts("traffic");
  endtask

  // ------------------------------------------------------------------
  // Idle check at the end of a run
  // ------------------------------------------------------------------

  // Registers, counters and contexts once traffic has stopped
  task automatic final_checks();
    logic [31:0] value;
    logic [31:0] status;
    bit          toggle;
    #5us;

    reg_read(REG_IRQ_STATUS, value);
    check((value[8:0] & irq_known) === (irq_expect & irq_known) && value[31:9] === 0,
          $sformatf("idle: IRQ_STATUS %08h, expected %03h under mask %03h", value, irq_expect, irq_known));
    reg_read(REG_IRQ_ENABLE, status);
    check(irq === |(value & status), $sformatf("idle: irq %b with IRQ_STATUS %08h, IRQ_ENABLE %08h",
                                             irq, value, status));
    reg_read(REG_STATUS, status);
    check(status[1:0] === 2'b00 && status[5] === 1'b0 && status[4] === !overcurrent_n
          && status[3:2] === {vbus_b, vbus_a} && status[31:11] === 0,
          $sformatf("idle: STATUS %08h", status));

    // Loop and wait bounds of the specification
    reg_read(REG_MERGER_LOOP_MAX, value);
    check(value[31:5] === 0 && (value[4:0] == 0 || (value[4:0] >= 4 && value[4:0] <= 8)),
          $sformatf("idle: MERGER_LOOP_MAX %08h, 0 or 4 to 8 expected", value));
    reg_read(REG_PAYLOAD_WAIT_MAX, value);
    check(value[31:8] === 0 && value[3:0] <= 7 && value[7:4] <= 7,
          $sformatf("idle: PAYLOAD_WAIT_MAX %08h, 7 at most a store", value));

    // Completed transactions between what the device accepted and what it saw
    for (int host = 0; host < 2; host++) begin
      longint low = device_done(host) - count_done_base[host];
      longint high = device_tried(host) - count_tried_base[host];
      reg_read(host ? REG_COUNT_B : REG_COUNT_A, value);
      check(value[31:16] == 0 && value[15:0] >= low && value[15:0] <= high,
            $sformatf("idle: COUNT_%s %08h, completed %0d to %0d expected, no expiry",
                      host ? "B" : "A", value, low, high));
    end

    // Contexts as programmed, no buffer held, toggles as both ends see them
    foreach (contexts[i]) begin
      context_t item = contexts[i];
      device_endpoint endpoint = device.find(item.device_address, item.device_endpoint, item.direction_in);
      context_read(item.host, item.index, 0, value);
      check(value === context_word0(item, 1'b1),
            $sformatf("idle: host %0d context %0d word 0 reads %08h, %08h expected", item.host,
                      item.index, value, context_word0(item, 1'b1)));
      context_read(item.host, item.index, 1, value);
      check(value[10:0] == item.max_packet[10:0] && value[31:25] == 0,
            $sformatf("idle: host %0d context %0d word 1 reads %08h", item.host, item.index, value));

      // An OUT endpoint holds only its PING reservation once drained
      if (!item.direction_in && item.kind != TYPE_CONTROL)
        check(value[15:14] == reserved[item.host][item.host_endpoint],
              $sformatf("idle: host %0d context %0d holds %0d buffers, %0d expected", item.host,
                        item.index, value[15:14], reserved[item.host][item.host_endpoint]));
      if (item.kind == TYPE_BULK && !value[13]) begin
        if (item.host == 0) toggle = host_a.get_toggle({7'(item.host_address), 4'(item.host_endpoint), item.direction_in});
        else toggle = host_b.get_toggle({7'(item.host_address), 4'(item.host_endpoint), item.direction_in});
        check(value[11] == toggle, $sformatf("idle: host %0d context %0d host toggle %0d, host expects %0d",
                                             item.host, item.index, value[11], toggle));
        if (endpoint != null)
          check(value[12] == endpoint.toggle,
                $sformatf("idle: host %0d context %0d device toggle %0d, device holds %0d", item.host,
                          item.index, value[12], endpoint.toggle));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  `include "host_cases.svh"
  `include "downstream_cases.svh"
  `include "link_cases.svh"
  `include "control_cases.svh"
  `include "store_cases.svh"
  `include "split_group_cases.svh"
  `include "mutant_cases.svh"
  `include "frame_change_cases.svh"

  bit configured = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    $timeformat(-9, 0, " ns", 0);
    host_a.name = "host A";
    host_b.name = "host B";
    host_a.u_phy.name = "PHY A";
    host_b.u_phy.name = "PHY B";
    device.u_phy.name = "PHY D";
    if (!(test_name inside {"workload", "spi", "resets", "mbist", "errors", "timers", "control",
                            "periodic", "echo", "traffic", "schedule"})) begin
      $error("unknown run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    configured = 1'b1;
  end

  // One process a run keeps each run's code in its own routine
  initial begin
    wait (configured);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "spi") begin
      run_spi();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "timers") begin
      run_timers();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "control") begin
      run_control();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "periodic") begin
      run_periodic();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "echo") begin
      run_echo();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "traffic") begin
      run_traffic();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "schedule") begin
      run_schedule();
      finish_run();
    end
  end

endmodule

