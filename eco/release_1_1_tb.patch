diff -ruN a/tb/naxos_umb_tb.sv b/tb/naxos_umb_tb.sv
--- a/tb/naxos_umb_tb.sv
+++ b/tb/naxos_umb_tb.sv
@@ -18,6 +18,8 @@
   localparam logic [6:0] REG_IRQ_STATUS       = 7'h03;
   localparam logic [6:0] REG_IRQ_ENABLE       = 7'h04;
   localparam logic [6:0] REG_MBIST_RESULT     = 7'h05;
+  localparam logic [6:0] REG_REVISION         = 7'h06;
+  localparam logic [6:0] REG_UNLISTED         = 7'h07;
   localparam logic [6:0] REG_CONTEXT_SELECT   = 7'h08;
   localparam logic [6:0] REG_CONTEXT_DATA     = 7'h09;
   localparam logic [6:0] REG_PAYLOAD_ADDRESS  = 7'h0A;
@@ -33,6 +35,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4E584D42;
 
+  // Base layer revision 1, metal revision 0
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0010;
+
   localparam logic [31:0] CONTROL_RESET_A    = 32'h01;
   localparam logic [31:0] CONTROL_RESET_B    = 32'h02;
   localparam logic [31:0] CONTROL_RUN        = 32'h04;
@@ -1054,6 +1059,7 @@
     host_a.u_phy.turnaround_check = 1'b0;
     host_b.u_phy.turnaround_check = 1'b0;
     device.u_phy.turnaround_check = 1'b0;
+    host_b.u_phy.commands_ignored = 1'b1;
     test_mode = 1'b1;
     wait_core(2);
     repeat (16) begin
@@ -1071,6 +1077,7 @@
     host_a.u_phy.turnaround_check = 1'b1;
     host_b.u_phy.turnaround_check = 1'b1;
     device.u_phy.turnaround_check = 1'b1;
+    host_b.u_phy.commands_ignored = 1'b0;
   endtask
 
   // Host A register read whose data byte is captured in test mode
@@ -1089,12 +1096,17 @@
         @(negedge usb_clk);
         if (core_clk) @(negedge core_clk);
         frame_open = !spi_cs_n;
+        // Host B's data pads carry the chain outputs in test mode, which
+        // its PHY model would otherwise take as link commands.
+        host_b.u_phy.commands_ignored = 1'b1;
         test_mode = 1'b1;
         do begin
           @(posedge core_clk);
           #8.1ns;
         end while (usb_clk);
         test_mode = 1'b0;
+        @(posedge ulpi_b_clk);
+        host_b.u_phy.commands_ignored = 1'b0;
       end
     join
     check(!frame_open, "test-mode capture: an SPI frame was open when the clocks switched");
@@ -1129,6 +1141,15 @@
     #1us;
     check(port_power === 1'b0, "port_power cleared by CONTROL");
 
+    // Read-only revision, and the unlisted address beside it
+    step = "Read-only revision";
+    reg_expect(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "REVISION after reset");
+    reg_write(REG_REVISION, ~REVISION_VALUE);
+    reg_expect(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "REVISION after a write");
+    reg_expect(REG_UNLISTED, 32'hFFFF_FFFF, 32'h0, "unlisted address 07h after a REVISION write");
+    reg_write(REG_UNLISTED, 32'hFFFF_FFFF);
+    reg_expect(REG_UNLISTED, 32'hFFFF_FFFF, 32'h0, "unlisted address 07h after a write");
+
     // Read and write registers
     step = "Read and write registers";
     foreach (words[i]) words[i] = {random_next()};
@@ -1556,9 +1577,94 @@
     reg_write(REG_IRQ_STATUS, 32'hFF);
   endtask
 
+  // ------------------------------------------------------------------
+  // Host reset just ahead of a downstream microframe
+  // ------------------------------------------------------------------
+
+  // The core starts a downstream microframe three core clocks after the usb clock edge that
+  // runs one clock ahead of the SOF's TX CMD, and a VBUS fall asserts the host reset three
+  // core clocks after the pad. VBUS B is dropped so that the reset comes one core clock
+  // before the microframe starts. The isochronous OUT of host B still queued for the next
+  // microframe is then dropped before it starts and must not count towards it, so the
+  // first OUT of that endpoint after the reset is issued in the same microframe.
+  localparam int MICROFRAME_LEAD = 1;
+
+  task automatic restore_context(int host, int index);
+    foreach (contexts[i]) begin
+      if (contexts[i].host == host && contexts[i].index == index) begin
+        context_write(host, index, 1, {21'h0, contexts[i].max_packet[10:0]});
+        context_write(host, index, 0, context_word0(contexts[i], 1'b1));
+      end
+    end
+  endtask
+
+  task automatic reset_before_microframe();
+    byte unsigned payload[$];
+    longint       sof_cycle;
+    longint       sofs;
+    longint       accepted;
+    realtime      start_time;
+    device_endpoint sink;
+    step = "Host B reset just ahead of a downstream microframe";
+
+    // Host B SOF 40 us after the downstream SOF, locked again
+    sofs = device.sof_count;
+    while (device.sof_count == sofs) @(posedge usb_clk);
+    host_b.start_sof(host_b.frame + 11'd1, 3'd0, 0.0, 40us);
+    add_context(1, 10, TYPE_ISOCHRONOUS, 1'b0, 9, 45, 9, 1024, 0, 1);
+    sink = device.find(45, 9, 1'b0);
+    #300us;
+    reg_wait(REG_STATUS, 32'h200, 32'h200, 200us, "host B locked again");
+
+    // A 1,024-byte OUT that reaches the downstream FIFO too late for its microframe
+    sofs = device.sof_count;
+    while (device.sof_count == sofs) @(posedge usb_clk);
+    sof_cycle = device.last_sof_cycle;
+    #95us;
+    make_payload(1, 9, 0, 1024, payload);
+    scoreboard::host_out(1, HOST_ADDRESS_B, 9, payload);
+    host_iso_out(1, 9, payload);
+    accepted = sink.accepted;
+
+    // VBUS B falls ahead of the core clock edge before the one that first sees the new microframe
+    do begin
+      @(posedge ulpi_d_clk);
+      #0.1ns;
+    end while (device.u_phy.cycle < sof_cycle + 7500 - MICROFRAME_LEAD - 1);
+    start_time = $realtime - 0.1ns + 16.666ns;
+    do @(posedge core_clk); while ($realtime + 2.0 * core_period * 1ns <= start_time);
+    #1ns;
+    sofs = device.sof_count;
+    vbus_b = 1'b0;
+    count_reset(1);
+    scoreboard::release_host(1);
+    #200ns;
+    vbus_b = 1'b1;
+    host_b.start_sof(host_b.frame + 11'd1, 3'd0, 0.0, host_b.next_sof - $realtime);
+    while (device.sof_count == sofs) @(posedge usb_clk);
+    sofs = device.sof_count;
+    check(sink.accepted == accepted, "host B OUT of a host in reset reached the device");
+
+    // Context set up again and an OUT sent at once, about 65 us into the microframe
+    reg_wait(REG_STATUS, 32'h2, 32'h0, 40us, "host B leaves reset");
+    count_release(1);
+    reg_write(REG_IRQ_STATUS, 32'h2);
+    restore_context(1, 10);
+    make_payload(1, 9, 1, 256, payload);
+    scoreboard::host_out(1, HOST_ADDRESS_B, 9, payload);
+    host_iso_out(1, 9, payload);
+    while (sink.accepted == accepted && device.sof_count == sofs) @(posedge usb_clk);
+    check(sink.accepted == accepted + 1 && device.sof_count == sofs,
+          $sformatf("host B isochronous OUT sent %0t after the microframe start waited for the next microframe",
+                    $realtime - start_time));
+    wait_drained(200us, "host B reset ahead of a microframe");
+    new_session(1);
+    for (int index = 0; index < 4; index++) restore_context(1, index);
+  endtask
+
   task automatic run_mbist();
     logic [31:0] value;
-    watchdog_limit = 1600us;
+    watchdog_limit = 2600us;
     bring_up();
     run_bist("idle BIST");
 
@@ -1597,6 +1703,7 @@
     run_bist("BIST after traffic");
     recover_host(0, "first transfer after BIST");
     recover_host(1, "first transfer after BIST");
+    reset_before_microframe();
   endtask
 
   // ------------------------------------------------------------------
@@ -1900,6 +2007,35 @@
     if (result == RESULT_DATA) scoreboard::host_in(host, host_address(host), 0, payload);
   endtask
 
+  // Interface number of a context and of its downstream endpoint
+  task automatic set_interface_field(int host, int index, int interface_number);
+    logic [31:0] value;
+    device_endpoint endpoint;
+    context_read(host, index, 1, value);
+    context_write(host, index, 1, (value & 32'h0000_3FFF) | (interface_number << 17));
+    foreach (contexts[i]) begin
+      if (contexts[i].host == host && contexts[i].index == index) begin
+        endpoint = device.find(contexts[i].device_address, contexts[i].device_endpoint, contexts[i].direction_in);
+        endpoint.interface_number = interface_number;
+      end
+    end
+  endtask
+
+  // One bulk transfer when the host-side toggle of a context is 0
+  task automatic raise_toggle(int host, int index, int endpoint, bit direction_in);
+    logic [31:0] value;
+    context_read(host, index, 1, value);
+    if (value[11]) return;
+    if (direction_in) begin
+      fill_device_in(device_base(host), endpoint, 1, 64, 12);
+      stream_in(host, endpoint, 1);
+    end else begin
+      stream_out(host, endpoint, endpoint, 1, 100);
+    end
+    wait_drained(100us, "toggle set-up", host);
+    #5us;
+  endtask
+
   task automatic run_control();
     logic [31:0] value;
     byte unsigned bytes[$];
@@ -2005,6 +2141,79 @@
       check(result == RESULT_DATA, "IN data before the lost ACK");
     end
     stream_in(0, 2, 2);
+
+    // SET_INTERFACE clears only the contexts of its interface (R16)
+    // Contexts 1 and 2 of host B form interface 1 and context 3 interface 2. Context 3 holds
+    // an OUT that the device NAKs across the request, and the IN of context 2 is left wanted
+    // with no data, so a fetch of it is still retried downstream when the request arrives.
+    step = "SET_INTERFACE clears only the contexts of its interface";
+    set_interface_field(1, 1, 1);
+    set_interface_field(1, 2, 1);
+    set_interface_field(1, 3, 2);
+    raise_toggle(1, 1, 1, 1'b0);
+    raise_toggle(1, 2, 2, 1'b1);
+    raise_toggle(1, 3, 3, 1'b0);
+    begin
+      logic [31:0] earlier[4];
+      logic [31:0] later;
+      byte unsigned payload[$];
+      int tries = 0;
+      for (int index = 1; index <= 3; index++) begin
+        context_read(1, index, 1, earlier[index]);
+        check(earlier[index][12:11] == 2'b11,
+              $sformatf("before SET_INTERFACE: host B context %0d word 1 reads %08h, both toggles 1 expected",
+                        index, earlier[index]));
+      end
+      host_bulk_in(1, 2, result, payload);
+      check(result == RESULT_NAK, $sformatf("IN of host B endpoint 2 with no data answered %0d", result));
+      set_nak_count(40, 3, 1'b0, 1000000);
+      stream_out(1, 3, 3, 1, 100);
+      #10us;
+      context_read(1, 3, 1, earlier[3]);
+      check(earlier[3][15:11] == 5'b01010,
+            $sformatf("host B context 3 word 1 reads %08h with its OUT held, one buffer and toggles 0 and 1 expected",
+                      earlier[3]));
+      request(8'h01, 8'h0B, 0, 1, 0, bytes);
+      send_setup(1, bytes, "SET_INTERFACE");
+      status_in(1, "SET_INTERFACE");
+      for (int index = 1; index <= 2; index++) begin
+        context_read(1, index, 1, later);
+        check(later[12:11] == 2'b00 && later[24:17] == 8'd1,
+              $sformatf("host B context %0d of interface 1 reads %08h after SET_INTERFACE, toggles 0 expected",
+                        index, later));
+      end
+      context_read(1, 3, 1, later);
+      check(later[24:11] == earlier[3][24:11],
+            $sformatf("host B context 3 of interface 2 reads %08h after SET_INTERFACE, %08h before", later,
+                      earlier[3]));
+
+      // Both interfaces carry data on, interface 1 from DATA0 and interface 2 in sequence
+      host_b.set_toggle(HOST_ADDRESS_B, 1, 1'b0, 1'b0);
+      host_b.set_toggle(HOST_ADDRESS_B, 2, 1'b1, 1'b0);
+      set_nak_count(40, 3, 1'b0, 0);
+      stream_out(1, 1, 1, 1, 100);
+      stream_out(1, 3, 3, 1, 100);
+      wait_drained(100us, "after SET_INTERFACE");
+      fill_device_in(40, 2, 1, 64, 13);
+      do begin
+        #2us;
+        host_bulk_in(1, 2, result, payload);
+        tries++;
+      end while (result == RESULT_NAK && tries < 30);
+      if (result != RESULT_DATA) begin
+        device_endpoint source = device.find(40, 2, 1'b1);
+        context_read(1, 2, 1, later);
+        $display("SET_INTERFACE: host B context 2 word 1 reads %08h; device endpoint 40.2 toggle %0d, %0d packets acknowledged, %0d waiting",
+                 later, source.toggle, source.accepted, source.source.size());
+      end
+      check(result == RESULT_DATA,
+            $sformatf("IN of host B endpoint 2 after SET_INTERFACE ended with %0d after %0d tries, data expected",
+                      result, tries));
+      if (result == RESULT_DATA) begin
+        scoreboard::host_in(1, HOST_ADDRESS_B, 2, payload);
+        received_in[1]++;
+      end
+    end
     expect_no_timeouts("control");
   endtask
 
@@ -2426,3 +2635,4 @@
   end
 
 endmodule
+
diff -ruN a/tb/ulpi_phy_model.sv b/tb/ulpi_phy_model.sv
--- a/tb/ulpi_phy_model.sv
+++ b/tb/ulpi_phy_model.sv
@@ -53,6 +53,10 @@
   bit           throttle = 0;
   bit           insert_rx_cmd = 0;
   bit           turnaround_check = 1'b1;
+  // Set while the chip is in test mode with this port's data pads carrying
+  // scan chain outputs: the bus then holds no link command, and the model
+  // takes none (it still answers and receives as a PHY does).
+  bit           commands_ignored = 1'b0;
   int           violations = 0;
 
   // Every collide_period-th link command meets an RX CMD, which takes the bus first
@@ -190,7 +194,7 @@
           current = to_receive[0];
           next_dir = 1'b1;
           state = RECEIVE_TURN;
-        end else if (!link_owns || sampled_data == 8'hFF) begin
+        end else if (!link_owns || sampled_data == 8'hFF || commands_ignored) begin
           next_nxt = 1'b0;
         end else if (sampled_data[7:6] != 2'b00 && collide_now(sampled_data)) begin
           // The link must drop its command when dir rises with it and issue it again later
diff -ruN a/tb/usb_bench_pkg.sv b/tb/usb_bench_pkg.sv
--- a/tb/usb_bench_pkg.sv
+++ b/tb/usb_bench_pkg.sv
@@ -106,6 +106,7 @@
     int             kind;
     int             max_packet = 512;
     int             mult = 1;
+    int             interface_number;
     bit             toggle;
     int             nak_count;
     int             nak_period;
diff -ruN a/tb/usb_device_model.sv b/tb/usb_device_model.sv
--- a/tb/usb_device_model.sv
+++ b/tb/usb_device_model.sv
@@ -221,6 +221,15 @@
         end
       end
     end
+    if (request[0] == 8'h01 && request[1] == 8'h0B) begin
+      foreach (endpoints[index]) begin
+        if (endpoints[index].address == address && endpoints[index].number != 0
+            && endpoints[index].interface_number == request[4]) begin
+          endpoints[index].toggle = 1'b0;
+          endpoints[index].stall = 1'b0;
+        end
+      end
+    end
   endtask
 
   function automatic bit out_ready(device_endpoint item);
