diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/schedule_merger.sv",
     "rtl/usb_host.sv",
     "rtl/spi_target.sv",
+    "rtl/revision_code.sv",
     "rtl/register_file.sv",
     "rtl/mbist_controller.sv",
     "rtl/naxos_umb.sv"
diff -ruN a/rtl/endpoint_table.sv b/rtl/endpoint_table.sv
--- a/rtl/endpoint_table.sv
+++ b/rtl/endpoint_table.sv
@@ -77,7 +77,10 @@
   output logic [1:0]  setup_select,
 
   // transactions per microframe, to the merger
-  output logic [EP_CONTEXTS-1:0][1:0] context_transactions
+  output logic [EP_CONTEXTS-1:0][1:0] context_transactions,
+
+  // a context flushed with a descriptor still downstream
+  output logic                        discarding
 );
 
   localparam int N          = EP_CONTEXTS;
@@ -272,11 +275,16 @@
 
   logic         setup_busy;
   logic [N-1:0] want;
+  logic [N-1:0] discard_bits;
+
+  assign discarding = |discard_bits;
 
   for (genvar c = 0; c < N; c++) begin : g_want
     logic fetch_room;
     logic pool_room;
 
+    assign discard_bits[c] = contexts[c].discard;
+
     assign pool_room  = contexts[c].wide ? free_pair_valid : free_single_valid;
     assign fetch_room = free_fetch_valid | pool_room;
     assign want[c] = contexts[c].valid & ~contexts[c].outstanding & ~contexts[c].discard
diff -ruN a/rtl/naxos_umb.sv b/rtl/naxos_umb.sv
--- a/rtl/naxos_umb.sv
+++ b/rtl/naxos_umb.sv
@@ -628,6 +628,7 @@
   logic [1:0]              context_done;
   logic [1:0][31:0]        context_rdata;
   logic [1:0][EP_CONTEXTS-1:0][1:0] context_transactions;
+  logic [1:0]                       host_discarding;
   logic [1:0]              context_miss;
   logic [1:0]              periodic_refused;
   logic [1:0]              transaction_error;
@@ -794,6 +795,7 @@
     .config_done          (context_done[0]),
     .config_rdata         (context_rdata[0]),
     .context_transactions (context_transactions[0]),
+    .discarding           (host_discarding[0]),
     .context_miss         (context_miss[0]),
     .periodic_refused     (periodic_refused[0]),
     .setup_select         (setup_select[0])
@@ -1024,6 +1026,7 @@
     .config_done          (context_done[1]),
     .config_rdata         (context_rdata[1]),
     .context_transactions (context_transactions[1]),
+    .discarding           (host_discarding[1]),
     .context_miss         (context_miss[1]),
     .periodic_refused     (periodic_refused[1]),
     .setup_select         (setup_select[1])
@@ -1183,6 +1186,7 @@
     .periodic_backlog    (periodic_backlog),
     .host_flush          (host_flush),
     .host_idle           (host_idle),
+    .host_discarding     (host_discarding),
     .payload_request     (host_payload_request),
     .payload_write       (host_payload_write),
     .payload_address     (host_payload_address),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -91,6 +91,7 @@
   localparam logic [6:0] ADDRESS_IRQ_STATUS       = 7'h03;
   localparam logic [6:0] ADDRESS_IRQ_ENABLE       = 7'h04;
   localparam logic [6:0] ADDRESS_MBIST_RESULT     = 7'h05;
+  localparam logic [6:0] ADDRESS_REVISION         = 7'h06;
   localparam logic [6:0] ADDRESS_CONTEXT_SELECT   = 7'h08;
   localparam logic [6:0] ADDRESS_CONTEXT_DATA     = 7'h09;
   localparam logic [6:0] ADDRESS_PAYLOAD_ADDRESS  = 7'h0A;
@@ -106,6 +107,9 @@
 
   localparam logic [31:0] DEVICE_ID = 32'h4E58_4D42;
 
+  // Base layer revision 1, metal revision 0
+  localparam logic [7:0] REVISION_CODE = 8'h10;
+
   localparam int IRQ_BITS = 9;
 
   // ----------------------------------------------------------------
@@ -278,6 +282,13 @@
   // ----------------------------------------------------------------
 
   logic [31:0] register_value;
+  logic [7:0]  revision;
+
+  revision_code #(
+    .VALUE (REVISION_CODE)
+  ) u_revision (
+    .code (revision)
+  );
 
   always_comb begin
     register_value = 32'd0;
@@ -290,6 +301,7 @@
       ADDRESS_IRQ_STATUS:       register_value = {{(32-IRQ_BITS){1'b0}}, irq_status};
       ADDRESS_IRQ_ENABLE:       register_value = {{(32-IRQ_BITS){1'b0}}, irq_enable};
       ADDRESS_MBIST_RESULT:     register_value = {{(32-SRAM_COUNT){1'b0}}, mbist_fail};
+      ADDRESS_REVISION:         register_value = {24'd0, revision};
       ADDRESS_CONTEXT_SELECT:   register_value = {24'd0, context_select};
       ADDRESS_PAYLOAD_ADDRESS:  register_value = {20'd0, payload_pointer};
       ADDRESS_PHY_ACCESS:       register_value = {phy_busy, 14'd0, phy_port, phy_write, phy_address, phy_wdata};
diff -ruN a/rtl/revision_code.sv b/rtl/revision_code.sv
--- a/rtl/revision_code.sv
+++ b/rtl/revision_code.sv
@@ -0,0 +1,29 @@
+// ------------------------------------------------------------------
+// revision_code.sv    Revision bits from metal-programmable tie cells
+// ------------------------------------------------------------------
+
+module revision_code #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] code
+);
+
+  // Each bit has a tie-high and a tie-low cell side by side, and its
+  // net reaches the one that VALUE selects. Both cells are kept, so a
+  // later revision moves only the bit's last wire to the other cell.
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) sg13g2_tiehi u_high (
+      .L_HI (high)
+    );
+
+    (* keep *) sg13g2_tielo u_low (
+      .L_LO (low)
+    );
+
+    assign code[index] = VALUE[index] ? high : low;
+  end
+
+endmodule
diff -ruN a/rtl/usb_host.sv b/rtl/usb_host.sv
--- a/rtl/usb_host.sv
+++ b/rtl/usb_host.sv
@@ -37,6 +37,7 @@
   // host reset sequence
   input  logic [1:0]             host_flush,
   output logic [1:0]             host_idle,
+  input  logic [1:0]             host_discarding,
 
   // payload stores
   output logic [1:0]             payload_request,
@@ -396,6 +397,7 @@
   logic [2:0]  pending_status;
 
   logic        flushing;
+  logic        discarding;
   logic        is_isochronous;
   logic        is_confirm;
   logic        is_fetch;
@@ -407,6 +409,15 @@
   assign is_fetch       = (kind == KIND_IN) & (active.buffer[3:1] == 3'(IN_FETCH_BUFFER >> 1)) & ~is_confirm & ~is_isochronous;
   assign write_inhibit  = is_confirm | flushing;
 
+  // While a context of the host is flushed with its descriptor still
+  // downstream, an IN of that host gets no handshake, so the device keeps
+  // the packet and its toggle. An ACK there would lose the packet, because
+  // the context drops the data and the descriptor's toggle is older than
+  // the flush. The host's other INs in that window complete as flushed and
+  // are fetched again; one bit a host keeps the context index off this
+  // path, which crosses the die.
+  assign discarding     = (kind == KIND_IN) & ~is_confirm & host_discarding[active_host];
+
   // End-of-microframe guard and expiry of the head entry. They are taken
   // from the entry that slot 0 holds after this cycle, so the next entry
   // is loaded in the cycle in which the finished one leaves.
@@ -794,7 +805,7 @@
   logic device_waits;
 
   assign device_waits = (kind == KIND_IN) & ~is_isochronous & ~got_refusal
-                        & (flushing | ~got_data | (is_fetch & toggle_match));
+                        & (flushing | discarding | ~got_data | (is_fetch & toggle_match));
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -1100,7 +1111,7 @@
         end
 
         ENGINE_EVALUATE: begin
-          if (flushing) begin
+          if (flushing || discarding) begin
             finish_status <= STATUS_FLUSHED;
             state         <= ENGINE_FINISH;
           end else if (got_refusal) begin
