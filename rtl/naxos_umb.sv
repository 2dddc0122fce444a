// ------------------------------------------------------------------
// naxos_umb.sv    Dual-host USB 2.0 docking bridge, chip top
// ------------------------------------------------------------------

module naxos_umb
  import naxos_pkg::*;
#(
  parameter int EP_CONTEXTS = 16
) (
  // Host A ULPI, west
  output wire       ulpi_a_clk,
  inout  wire [7:0] ulpi_a_data,
  input  wire       ulpi_a_dir,
  input  wire       ulpi_a_nxt,
  output wire       ulpi_a_stp,

  // Host B ULPI, east
  output wire       ulpi_b_clk,
  inout  wire [7:0] ulpi_b_data,
  input  wire       ulpi_b_dir,
  input  wire       ulpi_b_nxt,
  output wire       ulpi_b_stp,

  // Downstream ULPI, south
  output wire       ulpi_d_clk,
  inout  wire [7:0] ulpi_d_data,
  input  wire       ulpi_d_dir,
  input  wire       ulpi_d_nxt,
  output wire       ulpi_d_stp,

  // Clocks and reset
  input  wire       core_clk,
  input  wire       usb_clk,
  input  wire       rst_n,

  // SPI
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,

  // GPIO
  input  wire       vbus_a,
  input  wire       vbus_b,
  input  wire       overcurrent_n,
  output wire       port_power,
  output wire       irq,

  // Test
  input  wire       test_mode,
  input  wire       scan_en
);

  // ----------------------------------------------------------------
  // Pad ring
  // ----------------------------------------------------------------

  logic core_clk_pad;
  logic usb_clk_pad;
  logic rst_n_pad;
  logic spi_sclk_pad;
  logic spi_cs_n_pad;
  logic spi_mosi_pad;
  logic spi_miso_core;
  logic vbus_a_pad;
  logic vbus_b_pad;
  logic overcurrent_n_pad;
  logic port_power_core;
  logic irq_core;
  logic test_mode_pad;
  logic scan_en_pad;
  logic usb_root_clk;

  // ULPI pins by link: 0 host A, 1 host B, 2 downstream
  logic [2:0]      ulpi_dir;
  logic [2:0]      ulpi_nxt;
  logic [2:0]      ulpi_stp;
  logic [2:0]      ulpi_pad_stp;
  logic [2:0][7:0] ulpi_data_in;
  logic [2:0][7:0] ulpi_data_out;
  logic [2:0]      ulpi_data_oe;
  logic [2:0]      ulpi_pad_oe;

  // Scan in enters on the host A data pads and scan out leaves on the
  // host B data pads, so test mode fixes their directions. The
  // downstream data pads and the three stp pads carry no scan data:
  // test mode holds them, the data pads as inputs and stp high as in
  // reset, so that capture times no path from the link registers to
  // them (design review R25).
  assign ulpi_pad_oe[0] = ulpi_data_oe[0] && !test_mode_pad;
  assign ulpi_pad_oe[1] = ulpi_data_oe[1] || test_mode_pad;
  assign ulpi_pad_oe[2] = ulpi_data_oe[2] && !test_mode_pad;
  assign ulpi_pad_stp   = ulpi_stp | {3{test_mode_pad}};

  // Clock, reset, SPI, GPIO and test inputs, north

  pad_in u_pad_core_clk (
    .pad     (core_clk),
    .to_core (core_clk_pad)
  );

  pad_in u_pad_usb_clk (
    .pad     (usb_clk),
    .to_core (usb_clk_pad)
  );

  pad_in u_pad_rst_n (
    .pad     (rst_n),
    .to_core (rst_n_pad)
  );

  pad_in u_pad_spi_sclk (
    .pad     (spi_sclk),
    .to_core (spi_sclk_pad)
  );

  pad_in u_pad_spi_cs_n (
    .pad     (spi_cs_n),
    .to_core (spi_cs_n_pad)
  );

  pad_in u_pad_spi_mosi (
    .pad     (spi_mosi),
    .to_core (spi_mosi_pad)
  );

  pad_in u_pad_vbus_a (
    .pad     (vbus_a),
    .to_core (vbus_a_pad)
  );

  pad_in u_pad_vbus_b (
    .pad     (vbus_b),
    .to_core (vbus_b_pad)
  );

  pad_in u_pad_overcurrent_n (
    .pad     (overcurrent_n),
    .to_core (overcurrent_n_pad)
  );

  pad_in u_pad_test_mode (
    .pad     (test_mode),
    .to_core (test_mode_pad)
  );

  pad_in u_pad_scan_en (
    .pad     (scan_en),
    .to_core (scan_en_pad)
  );

  // SPI and GPIO outputs, north

  pad_out u_pad_spi_miso (
    .pad       (spi_miso),
    .from_core (spi_miso_core)
  );

  pad_out u_pad_port_power (
    .pad       (port_power),
    .from_core (port_power_core)
  );

  pad_out u_pad_irq (
    .pad       (irq),
    .from_core (irq_core)
  );

  // Host A ULPI, west

  pad_out u_pad_ulpi_a_clk (
    .pad       (ulpi_a_clk),
    .from_core (usb_root_clk)
  );

  pad_in u_pad_ulpi_a_dir (
    .pad     (ulpi_a_dir),
    .to_core (ulpi_dir[0])
  );

  pad_in u_pad_ulpi_a_nxt (
    .pad     (ulpi_a_nxt),
    .to_core (ulpi_nxt[0])
  );

  pad_out u_pad_ulpi_a_stp (
    .pad       (ulpi_a_stp),
    .from_core (ulpi_pad_stp[0])
  );

  pad_inout u_pad_ulpi_a_data0 (
    .pad           (ulpi_a_data[0]),
    .from_core     (ulpi_data_out[0][0]),
    .output_enable (ulpi_pad_oe[0]),
    .to_core       (ulpi_data_in[0][0])
  );

  pad_inout u_pad_ulpi_a_data1 (
    .pad           (ulpi_a_data[1]),
    .from_core     (ulpi_data_out[0][1]),
    .output_enable (ulpi_pad_oe[0]),
    .to_core       (ulpi_data_in[0][1])
  );

  pad_inout u_pad_ulpi_a_data2 (
    .pad           (ulpi_a_data[2]),
    .from_core     (ulpi_data_out[0][2]),
    .output_enable (ulpi_pad_oe[0]),
    .to_core       (ulpi_data_in[0][2])
  );

  pad_inout u_pad_ulpi_a_data3 (
    .pad           (ulpi_a_data[3]),
    .from_core     (ulpi_data_out[0][3]),
    .output_enable (ulpi_pad_oe[0]),
    .to_core       (ulpi_data_in[0][3])
  );

  pad_inout u_pad_ulpi_a_data4 (
    .pad           (ulpi_a_data[4]),
    .from_core     (ulpi_data_out[0][4]),
    .output_enable (ulpi_pad_oe[0]),
    .to_core       (ulpi_data_in[0][4])
  );

  pad_inout u_pad_ulpi_a_data5 (
    .pad           (ulpi_a_data[5]),
    .from_core     (ulpi_data_out[0][5]),
    .output_enable (ulpi_pad_oe[0]),
    .to_core       (ulpi_data_in[0][5])
  );

  pad_inout u_pad_ulpi_a_data6 (
    .pad           (ulpi_a_data[6]),
    .from_core     (ulpi_data_out[0][6]),
    .output_enable (ulpi_pad_oe[0]),
    .to_core       (ulpi_data_in[0][6])
  );

  pad_inout u_pad_ulpi_a_data7 (
    .pad           (ulpi_a_data[7]),
    .from_core     (ulpi_data_out[0][7]),
    .output_enable (ulpi_pad_oe[0]),
    .to_core       (ulpi_data_in[0][7])
  );

  // Host B ULPI, east

  pad_out u_pad_ulpi_b_clk (
    .pad       (ulpi_b_clk),
    .from_core (usb_root_clk)
  );

  pad_in u_pad_ulpi_b_dir (
    .pad     (ulpi_b_dir),
    .to_core (ulpi_dir[1])
  );

  pad_in u_pad_ulpi_b_nxt (
    .pad     (ulpi_b_nxt),
    .to_core (ulpi_nxt[1])
  );

  pad_out u_pad_ulpi_b_stp (
    .pad       (ulpi_b_stp),
    .from_core (ulpi_pad_stp[1])
  );

  pad_inout u_pad_ulpi_b_data0 (
    .pad           (ulpi_b_data[0]),
    .from_core     (ulpi_data_out[1][0]),
    .output_enable (ulpi_pad_oe[1]),
    .to_core       (ulpi_data_in[1][0])
  );

  pad_inout u_pad_ulpi_b_data1 (
    .pad           (ulpi_b_data[1]),
    .from_core     (ulpi_data_out[1][1]),
    .output_enable (ulpi_pad_oe[1]),
    .to_core       (ulpi_data_in[1][1])
  );

  pad_inout u_pad_ulpi_b_data2 (
    .pad           (ulpi_b_data[2]),
    .from_core     (ulpi_data_out[1][2]),
    .output_enable (ulpi_pad_oe[1]),
    .to_core       (ulpi_data_in[1][2])
  );

  pad_inout u_pad_ulpi_b_data3 (
    .pad           (ulpi_b_data[3]),
    .from_core     (ulpi_data_out[1][3]),
    .output_enable (ulpi_pad_oe[1]),
    .to_core       (ulpi_data_in[1][3])
  );

  pad_inout u_pad_ulpi_b_data4 (
    .pad           (ulpi_b_data[4]),
    .from_core     (ulpi_data_out[1][4]),
    .output_enable (ulpi_pad_oe[1]),
    .to_core       (ulpi_data_in[1][4])
  );

  pad_inout u_pad_ulpi_b_data5 (
    .pad           (ulpi_b_data[5]),
    .from_core     (ulpi_data_out[1][5]),
    .output_enable (ulpi_pad_oe[1]),
    .to_core       (ulpi_data_in[1][5])
  );

  pad_inout u_pad_ulpi_b_data6 (
    .pad           (ulpi_b_data[6]),
    .from_core     (ulpi_data_out[1][6]),
    .output_enable (ulpi_pad_oe[1]),
    .to_core       (ulpi_data_in[1][6])
  );

  pad_inout u_pad_ulpi_b_data7 (
    .pad           (ulpi_b_data[7]),
    .from_core     (ulpi_data_out[1][7]),
    .output_enable (ulpi_pad_oe[1]),
    .to_core       (ulpi_data_in[1][7])
  );

  // Downstream ULPI, south

  pad_out u_pad_ulpi_d_clk (
    .pad       (ulpi_d_clk),
    .from_core (usb_root_clk)
  );

  pad_in u_pad_ulpi_d_dir (
    .pad     (ulpi_d_dir),
    .to_core (ulpi_dir[2])
  );

  pad_in u_pad_ulpi_d_nxt (
    .pad     (ulpi_d_nxt),
    .to_core (ulpi_nxt[2])
  );

  pad_out u_pad_ulpi_d_stp (
    .pad       (ulpi_d_stp),
    .from_core (ulpi_pad_stp[2])
  );

  pad_inout u_pad_ulpi_d_data0 (
    .pad           (ulpi_d_data[0]),
    .from_core     (ulpi_data_out[2][0]),
    .output_enable (ulpi_pad_oe[2]),
    .to_core       (ulpi_data_in[2][0])
  );

  pad_inout u_pad_ulpi_d_data1 (
    .pad           (ulpi_d_data[1]),
    .from_core     (ulpi_data_out[2][1]),
    .output_enable (ulpi_pad_oe[2]),
    .to_core       (ulpi_data_in[2][1])
  );

  pad_inout u_pad_ulpi_d_data2 (
    .pad           (ulpi_d_data[2]),
    .from_core     (ulpi_data_out[2][2]),
    .output_enable (ulpi_pad_oe[2]),
    .to_core       (ulpi_data_in[2][2])
  );

  pad_inout u_pad_ulpi_d_data3 (
    .pad           (ulpi_d_data[3]),
    .from_core     (ulpi_data_out[2][3]),
    .output_enable (ulpi_pad_oe[2]),
    .to_core       (ulpi_data_in[2][3])
  );

  pad_inout u_pad_ulpi_d_data4 (
    .pad           (ulpi_d_data[4]),
    .from_core     (ulpi_data_out[2][4]),
    .output_enable (ulpi_pad_oe[2]),
    .to_core       (ulpi_data_in[2][4])
  );

  pad_inout u_pad_ulpi_d_data5 (
    .pad           (ulpi_d_data[5]),
    .from_core     (ulpi_data_out[2][5]),
    .output_enable (ulpi_pad_oe[2]),
    .to_core       (ulpi_data_in[2][5])
  );

  pad_inout u_pad_ulpi_d_data6 (
    .pad           (ulpi_d_data[6]),
    .from_core     (ulpi_data_out[2][6]),
    .output_enable (ulpi_pad_oe[2]),
    .to_core       (ulpi_data_in[2][6])
  );

  pad_inout u_pad_ulpi_d_data7 (
    .pad           (ulpi_d_data[7]),
    .from_core     (ulpi_data_out[2][7]),
    .output_enable (ulpi_pad_oe[2]),
    .to_core       (ulpi_data_in[2][7])
  );

  // Supply pads, connected by the flow
  /* verilator lint_off PINMISSING */
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss3 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd4 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss4 ();
  /* verilator lint_on PINMISSING */

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------
  // Shift groups, balanced by flop count: 0 link and endpoint table
  // of host A, 1 the same of host B with SPI, 2 queues, stores, merger,
  // registers and MBIST, 3 both device controllers, downstream side,
  // GPIO, clocks and resets. Group 2 has no usb_clk flops.

  logic [3:0] core_group_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] usb_group_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       spi_clk;

  logic       core_rst_n;
  logic [1:0] host_rst_n;
  logic [1:0] link_rst_n;
  logic       down_rst_n;
  logic       down_link_rst_n;
  logic       link_chip_rst_n;
  logic       spi_clear_n;
  logic       spi_rst_n;

  logic [1:0] host_soft_reset;
  logic [1:0] vbus;
  logic       down_run;
  logic       mbist_active;
  logic [1:0] host_idle;
  logic [1:0] host_flush;
  logic [1:0] host_in_reset;
  logic       down_in_reset;
  logic [1:0] host_reset_done;

  clock_reset #(
    .GROUP      (3),
    .USB_GROUPS (4'b1011),
    .SPI_GROUP  (2)
  ) u_clock_reset (
    .core_clk_pad       (core_clk_pad),
    .usb_clk_pad        (usb_clk_pad),
    .spi_sclk_pad       (spi_sclk_pad),
    .rst_n_pad          (rst_n_pad),
    .spi_cs_n           (spi_cs_n_pad),
    .test_mode          (test_mode_pad),
    .scan_en            (scan_en_pad),
    .usb_root_clk       (usb_root_clk),
    .core_group_clk     (core_group_clk),
    .usb_group_clk      (usb_group_clk),
    .spi_clk            (spi_clk),
    .host_soft_reset    (host_soft_reset),
    .vbus               (vbus),
    .down_run           (down_run),
    .mbist_active       (mbist_active),
    .host_idle          (host_idle),
    .core_rst_n         (core_rst_n),
    .host_rst_n         (host_rst_n),
    .link_rst_n         (link_rst_n),
    .down_rst_n         (down_rst_n),
    .down_link_rst_n    (down_link_rst_n),
    .link_chip_rst_n    (link_chip_rst_n),
    .spi_clear_n        (spi_clear_n),
    .spi_rst_n          (spi_rst_n),
    .host_flush         (host_flush),
    .host_in_reset      (host_in_reset),
    .down_in_reset      (down_in_reset),
    .host_reset_done    (host_reset_done)
  );

  // ----------------------------------------------------------------
  // Nets by link and host
  // ----------------------------------------------------------------
  // Index 0 is host A, 1 host B and, for the links, 2 the downstream
  // port.

  // Link core side
  logic [2:0]      rx_valid;
  logic [2:0]      rx_ready;
  logic [2:0][7:0] rx_data;
  logic [2:0]      rx_last;
  logic [2:0]      rx_error;
  logic [2:0]      rx_active;
  logic [2:0]      tx_valid;
  logic [2:0]      tx_ready;
  logic [2:0][7:0] tx_data;
  logic [2:0]      tx_last;
  logic [2:0]      tx_abort;
  logic [2:0]      tx_done;
  logic            sof_request;
  logic [10:0]     sof_frame;

  // PHY register access
  logic [2:0]      phy_request;
  logic            phy_write;
  logic [5:0]      phy_address;
  logic [7:0]      phy_wdata;
  logic [2:0]      phy_done;
  logic [2:0][7:0] phy_rdata;

  // Token lookup
  logic [1:0]      lookup_valid;
  logic [1:0][6:0] lookup_address;
  logic [1:0][3:0] lookup_endpoint;
  logic [1:0]      lookup_direction;
  logic [1:0]      lookup_setup;
  logic [1:0]      lookup_ping;
  logic [1:0]      lookup_done;
  logic [1:0]      lookup_hit;
  logic [1:0][5:0] lookup_context;
  logic [1:0][1:0] lookup_type;
  logic [1:0]      lookup_halted;
  logic [1:0]      lookup_toggle;
  logic [1:0]      lookup_ready;
  logic [1:0][3:0] lookup_buffer;
  logic [1:0][10:0] lookup_length;
  logic [1:0]      lookup_space;
  logic [1:0][3:0] lookup_space_buffer;
  logic [1:0][1:0] lookup_sequence;
  logic [1:0][10:0] lookup_max_packet;
  logic [1:0]      lookup_status;
  logic [1:0]      lookup_more;

  // Transaction events
  logic [1:0]       event_valid;
  logic [1:0][2:0]  event_kind;
  logic [1:0][5:0]  event_context;
  logic [1:0][10:0] event_length;
  logic [1:0][63:0] event_setup;

  // Host microframe timers
  logic [1:0]       sof_pulse;
  logic [1:0][13:0] host_uframe;
  logic [1:0][13:0] host_frame_number;
  logic [1:0][13:0] host_phase;
  logic [1:0]       host_locked;
  logic [1:0]       group_open;

  // Device payload port
  logic [1:0]       device_request;
  logic [1:0]       device_write;
  logic [1:0][10:0] device_address;
  logic [1:0][31:0] device_wdata;
  logic [1:0][3:0]  device_byte_enable;
  logic [1:0]       device_urgent;
  logic [1:0]       device_grant;
  logic [1:0]       device_rvalid;
  logic [1:0][31:0] device_rdata;

  // Downstream payload port
  logic [1:0]       host_payload_request;
  logic             host_payload_write;
  logic [10:0]      host_payload_address;
  logic [31:0]      host_payload_wdata;
  logic [3:0]       host_payload_byte_enable;
  logic [1:0]       host_payload_grant;
  logic [1:0]       host_payload_rvalid;
  logic [1:0][31:0] host_payload_rdata;

  // SPI payload port
  logic [1:0]       spi_payload_request;
  logic             spi_payload_write;
  logic [10:0]      spi_payload_address;
  logic [31:0]      spi_payload_wdata;
  logic [3:0]       spi_payload_byte_enable;
  logic [1:0]       spi_payload_grant;
  logic [1:0]       spi_payload_rvalid;
  logic [1:0][31:0] spi_payload_rdata;

  // Buffer pool
  logic [1:0]       free_single_valid;
  logic [1:0][3:0]  free_single;
  logic [1:0]       free_pair_valid;
  logic [1:0][3:0]  free_pair;
  logic [1:0]       free_fetch_valid;
  logic [1:0]       allocate_valid;
  logic [1:0][3:0]  allocate_buffer;
  logic [1:0]       allocate_pair;
  logic [1:0][15:0] release_mask;
  logic [1:0][1:0]  setup_select;

  // Enqueue and completion
  logic [1:0]              enqueue_valid;
  descriptor_t [1:0]       enqueue;
  logic [1:0]              enqueue_ready;
  logic [1:0]              complete_valid;
  descriptor_t [1:0]       complete;
  logic [1:0][2:0]         complete_status;
  logic [1:0][10:0]        complete_length;

  // Queue heads and merger completions
  logic [1:0][1:0]         head_valid;
  descriptor_t [1:0][1:0]  head;
  logic [1:0][1:0]         head_take;
  logic [1:0]              requeue_valid;
  descriptor_t [1:0]       requeue;
  logic [1:0]              requeue_ready;
  logic [1:0]              done_valid;
  descriptor_t             done;
  logic [2:0]              done_status;
  logic [10:0]             done_length;

  // Context configuration
  logic [1:0]              context_request;
  logic                    context_write;
  logic [5:0]              context_index;
  logic                    context_word;
  logic [31:0]             context_wdata;
  logic [1:0]              context_done;
  logic [1:0][31:0]        context_rdata;
  logic [1:0][EP_CONTEXTS-1:0][1:0] context_transactions;
  logic [1:0][EP_CONTEXTS-1:0][2:0] context_intervals;
  logic [1:0][SETUP_SLOTS-1:0]      control_active;
  logic [SETUP_SLOTS-1:0]           control_request;
  logic [1:0][SETUP_SLOTS-1:0][6:0] control_device;
  logic [1:0]                       sweep_notice_valid;
  logic [1:0][1:0]                  sweep_notice_kind;
  logic [1:0][6:0]                  sweep_notice_device;
  logic [1:0][7:0]                  sweep_notice_target;
  logic [1:0]                       host_discarding;
  logic [1:0][SETUP_SLOTS-1:0]      toggle_effect;
  logic [1:0]                       sweep_done;
  logic [1:0]                       foreign_sweeping;
  logic [5:0]                       toggle_context;
  logic [1:0]                       toggle_follow;
  logic [1:0]                       toggle_value;
  logic [1:0]              context_miss;
  logic [1:0]              periodic_refused;
  logic [1:0]              transaction_error;

  // Measurements
  logic [1:0][3:0]         wait_max;
  logic                    wait_clear;
  logic [4:0]              loop_max;
  logic                    loop_clear;

  // BIST
  bist_t                        bist;
  logic [SRAM_COUNT-1:0][47:0]  bist_rdata;
  logic [1:0][47:0]             queue_bist_rdata;
  logic [1:0][3:0][31:0]        store_bist_rdata;

  // ----------------------------------------------------------------
  // Host A
  // ----------------------------------------------------------------

  ulpi_link u_link_a (
    .usb_clk         (usb_group_clk[0]),
    .usb_rst_n       (link_rst_n[0]),
    .chip_rst_n      (link_chip_rst_n),
    .core_clk        (core_group_clk[0]),
    .core_rst_n      (host_rst_n[0]),
    .test_mode       (test_mode_pad),
    .ulpi_dir        (ulpi_dir[0]),
    .ulpi_nxt        (ulpi_nxt[0]),
    .ulpi_data_in    (ulpi_data_in[0]),
    .ulpi_data_out   (ulpi_data_out[0]),
    .ulpi_data_oe    (ulpi_data_oe[0]),
    .ulpi_stp        (ulpi_stp[0]),
    .rx_valid        (rx_valid[0]),
    .rx_ready        (rx_ready[0]),
    .rx_data         (rx_data[0]),
    .rx_last         (rx_last[0]),
    .rx_error        (rx_error[0]),
    .rx_active       (rx_active[0]),
    .tx_valid        (tx_valid[0]),
    .tx_ready        (tx_ready[0]),
    .tx_data         (tx_data[0]),
    .tx_last         (tx_last[0]),
    .tx_abort        (tx_abort[0]),
    .tx_done         (tx_done[0]),
    .sof_request     (1'b0),
    .sof_frame       (11'd0),
    .sof_sent        (),
    .port_reset      (1'b0),
    .phy_reg_request (phy_request[0]),
    .phy_reg_write   (phy_write),
    .phy_reg_address (phy_address),
    .phy_reg_wdata   (phy_wdata),
    .phy_reg_rdata   (phy_rdata[0]),
    .phy_reg_done    (phy_done[0]),
    .line_state      ()
  );

  usb_device u_device_a (
    .clk                 (core_group_clk[3]),
    .rst_n               (host_rst_n[0]),
    .rx_valid            (rx_valid[0]),
    .rx_ready            (rx_ready[0]),
    .rx_data             (rx_data[0]),
    .rx_last             (rx_last[0]),
    .rx_error            (rx_error[0]),
    .rx_active           (rx_active[0]),
    .tx_valid            (tx_valid[0]),
    .tx_ready            (tx_ready[0]),
    .tx_data             (tx_data[0]),
    .tx_last             (tx_last[0]),
    .tx_abort            (tx_abort[0]),
    .tx_done             (tx_done[0]),
    .lookup_valid        (lookup_valid[0]),
    .lookup_address      (lookup_address[0]),
    .lookup_endpoint     (lookup_endpoint[0]),
    .lookup_direction    (lookup_direction[0]),
    .lookup_setup        (lookup_setup[0]),
    .lookup_ping         (lookup_ping[0]),
    .lookup_done         (lookup_done[0]),
    .lookup_hit          (lookup_hit[0]),
    .lookup_context      (lookup_context[0]),
    .lookup_type         (lookup_type[0]),
    .lookup_halted       (lookup_halted[0]),
    .lookup_toggle       (lookup_toggle[0]),
    .lookup_ready        (lookup_ready[0]),
    .lookup_buffer       (lookup_buffer[0]),
    .lookup_length       (lookup_length[0]),
    .lookup_space        (lookup_space[0]),
    .lookup_space_buffer (lookup_space_buffer[0]),
    .lookup_sequence     (lookup_sequence[0]),
    .lookup_max_packet   (lookup_max_packet[0]),
    .lookup_status       (lookup_status[0]),
    .lookup_more         (lookup_more[0]),
    .event_valid         (event_valid[0]),
    .event_kind          (event_kind[0]),
    .event_context       (event_context[0]),
    .event_length        (event_length[0]),
    .event_setup         (event_setup[0]),
    .device_request      (device_request[0]),
    .device_write        (device_write[0]),
    .device_address      (device_address[0]),
    .device_wdata        (device_wdata[0]),
    .device_byte_enable  (device_byte_enable[0]),
    .device_urgent       (device_urgent[0]),
    .device_grant        (device_grant[0]),
    .device_rvalid       (device_rvalid[0]),
    .device_rdata        (device_rdata[0]),
    .sof_pulse           (sof_pulse[0]),
    .host_uframe         (host_uframe[0]),
    .host_frame_number   (host_frame_number[0]),
    .host_phase          (host_phase[0]),
    .host_locked         (host_locked[0]),
    .group_open          (group_open[0])
  );

  endpoint_table #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_context_a (
    .clk                  (core_group_clk[0]),
    .rst_n                (host_rst_n[0]),
    .lookup_valid         (lookup_valid[0]),
    .lookup_address       (lookup_address[0]),
    .lookup_endpoint      (lookup_endpoint[0]),
    .lookup_direction     (lookup_direction[0]),
    .lookup_setup         (lookup_setup[0]),
    .lookup_ping          (lookup_ping[0]),
    .lookup_done          (lookup_done[0]),
    .lookup_hit           (lookup_hit[0]),
    .lookup_context       (lookup_context[0]),
    .lookup_type          (lookup_type[0]),
    .lookup_halted        (lookup_halted[0]),
    .lookup_toggle        (lookup_toggle[0]),
    .lookup_ready         (lookup_ready[0]),
    .lookup_buffer        (lookup_buffer[0]),
    .lookup_length        (lookup_length[0]),
    .lookup_space         (lookup_space[0]),
    .lookup_space_buffer  (lookup_space_buffer[0]),
    .lookup_sequence      (lookup_sequence[0]),
    .lookup_max_packet    (lookup_max_packet[0]),
    .lookup_status        (lookup_status[0]),
    .lookup_more          (lookup_more[0]),
    .event_valid          (event_valid[0]),
    .event_kind           (event_kind[0]),
    .event_context        (event_context[0]),
    .event_length         (event_length[0]),
    .event_setup          (event_setup[0]),
    .sof_pulse            (sof_pulse[0]),
    .host_uframe          (host_uframe[0]),
    .free_single_valid    (free_single_valid[0]),
    .free_single          (free_single[0]),
    .free_pair_valid      (free_pair_valid[0]),
    .free_pair            (free_pair[0]),
    .free_fetch_valid     (free_fetch_valid[0]),
    .allocate_valid       (allocate_valid[0]),
    .allocate_buffer      (allocate_buffer[0]),
    .allocate_pair        (allocate_pair[0]),
    .release_mask         (release_mask[0]),
    .enqueue_valid        (enqueue_valid[0]),
    .enqueue              (enqueue[0]),
    .enqueue_ready        (enqueue_ready[0]),
    .complete_valid       (complete_valid[0]),
    .complete             (complete[0]),
    .complete_status      (complete_status[0]),
    .complete_length      (complete_length[0]),
    .config_request       (context_request[0]),
    .config_write         (context_write),
    .config_index         (context_index),
    .config_word          (context_word),
    .config_wdata         (context_wdata),
    .config_done          (context_done[0]),
    .config_rdata         (context_rdata[0]),
    .context_transactions (context_transactions[0]),
    .context_intervals    (context_intervals[0]),
    .control_active       (control_active[0]),
    .control_request      (control_request),
    .control_device       (control_device[0]),
    .foreign_busy         (control_active[1]),
    .foreign_device       (control_device[1]),
    .sweep_notice_valid   (sweep_notice_valid[0]),
    .sweep_notice_kind    (sweep_notice_kind[0]),
    .sweep_notice_device  (sweep_notice_device[0]),
    .sweep_notice_target  (sweep_notice_target[0]),
    .foreign_sweep_valid  (sweep_notice_valid[1]),
    .foreign_sweep_kind   (sweep_notice_kind[1]),
    .foreign_sweep_device (sweep_notice_device[1]),
    .foreign_sweep_target (sweep_notice_target[1]),
    .toggle_effect        (toggle_effect[0]),
    .sweep_done           (sweep_done[0]),
    .foreign_sweeping     (foreign_sweeping[0]),
    .toggle_context       (toggle_context),
    .toggle_follow        (toggle_follow[0]),
    .toggle_value         (toggle_value[0]),
    .discarding           (host_discarding[0]),
    .context_miss         (context_miss[0]),
    .periodic_refused     (periodic_refused[0]),
    .setup_select         (setup_select[0])
  );

  transaction_queue #(
    .BIST_INDEX (0)
  ) u_queue_a (
    .clk               (core_group_clk[2]),
    .rst_n             (host_rst_n[0]),
    .enqueue_valid     (enqueue_valid[0]),
    .enqueue           (enqueue[0]),
    .enqueue_ready     (enqueue_ready[0]),
    .head_valid        (head_valid[0]),
    .head              (head[0]),
    .head_take         (head_take[0]),
    .requeue_valid     (requeue_valid[0]),
    .requeue           (requeue[0]),
    .requeue_ready     (requeue_ready[0]),
    .done_valid        (done_valid[0]),
    .done              (done),
    .done_status       (done_status),
    .done_length       (done_length),
    .complete_valid    (complete_valid[0]),
    .complete          (complete[0]),
    .complete_status   (complete_status[0]),
    .complete_length   (complete_length[0]),
    .free_single_valid (free_single_valid[0]),
    .free_single       (free_single[0]),
    .free_pair_valid   (free_pair_valid[0]),
    .free_pair         (free_pair[0]),
    .free_fetch_valid  (free_fetch_valid[0]),
    .allocate_valid    (allocate_valid[0]),
    .allocate_buffer   (allocate_buffer[0]),
    .allocate_pair     (allocate_pair[0]),
    .release_mask      (release_mask[0]),
    .transaction_error (transaction_error[0]),
    .bist              (bist),
    .bist_rdata        (queue_bist_rdata[0])
  );

  payload_store #(
    .BIST_INDEX (2)
  ) u_store_a (
    .clk                (core_group_clk[2]),
    .rst_n              (host_rst_n[0]),
    .device_request     (device_request[0]),
    .device_write       (device_write[0]),
    .device_address     (device_address[0]),
    .device_wdata       (device_wdata[0]),
    .device_byte_enable (device_byte_enable[0]),
    .device_urgent      (device_urgent[0]),
    .device_grant       (device_grant[0]),
    .device_rvalid      (device_rvalid[0]),
    .device_rdata       (device_rdata[0]),
    .host_request       (host_payload_request[0]),
    .host_write         (host_payload_write),
    .host_address       (host_payload_address),
    .host_wdata         (host_payload_wdata),
    .host_byte_enable   (host_payload_byte_enable),
    .host_urgent        (1'b0),
    .host_grant         (host_payload_grant[0]),
    .host_rvalid        (host_payload_rvalid[0]),
    .host_rdata         (host_payload_rdata[0]),
    .spi_request        (spi_payload_request[0]),
    .spi_write          (spi_payload_write),
    .spi_address        (spi_payload_address),
    .spi_wdata          (spi_payload_wdata),
    .spi_byte_enable    (spi_payload_byte_enable),
    .spi_urgent         (1'b0),
    .spi_grant          (spi_payload_grant[0]),
    .spi_rvalid         (spi_payload_rvalid[0]),
    .spi_rdata          (spi_payload_rdata[0]),
    .setup_select       (setup_select[0]),
    .wait_max           (wait_max[0]),
    .wait_clear         (wait_clear),
    .bist               (bist),
    .bist_rdata         (store_bist_rdata[0])
  );

  // ----------------------------------------------------------------
  // Host B
  // ----------------------------------------------------------------

  ulpi_link u_link_b (
    .usb_clk         (usb_group_clk[1]),
    .usb_rst_n       (link_rst_n[1]),
    .chip_rst_n      (link_chip_rst_n),
    .core_clk        (core_group_clk[1]),
    .core_rst_n      (host_rst_n[1]),
    .test_mode       (test_mode_pad),
    .ulpi_dir        (ulpi_dir[1]),
    .ulpi_nxt        (ulpi_nxt[1]),
    .ulpi_data_in    (ulpi_data_in[1]),
    .ulpi_data_out   (ulpi_data_out[1]),
    .ulpi_data_oe    (ulpi_data_oe[1]),
    .ulpi_stp        (ulpi_stp[1]),
    .rx_valid        (rx_valid[1]),
    .rx_ready        (rx_ready[1]),
    .rx_data         (rx_data[1]),
    .rx_last         (rx_last[1]),
    .rx_error        (rx_error[1]),
    .rx_active       (rx_active[1]),
    .tx_valid        (tx_valid[1]),
    .tx_ready        (tx_ready[1]),
    .tx_data         (tx_data[1]),
    .tx_last         (tx_last[1]),
    .tx_abort        (tx_abort[1]),
    .tx_done         (tx_done[1]),
    .sof_request     (1'b0),
    .sof_frame       (11'd0),
    .sof_sent        (),
    .port_reset      (1'b0),
    .phy_reg_request (phy_request[1]),
    .phy_reg_write   (phy_write),
    .phy_reg_address (phy_address),
    .phy_reg_wdata   (phy_wdata),
    .phy_reg_rdata   (phy_rdata[1]),
    .phy_reg_done    (phy_done[1]),
    .line_state      ()
  );

  usb_device u_device_b (
    .clk                 (core_group_clk[3]),
    .rst_n               (host_rst_n[1]),
    .rx_valid            (rx_valid[1]),
    .rx_ready            (rx_ready[1]),
    .rx_data             (rx_data[1]),
    .rx_last             (rx_last[1]),
    .rx_error            (rx_error[1]),
    .rx_active           (rx_active[1]),
    .tx_valid            (tx_valid[1]),
    .tx_ready            (tx_ready[1]),
    .tx_data             (tx_data[1]),
    .tx_last             (tx_last[1]),
    .tx_abort            (tx_abort[1]),
    .tx_done             (tx_done[1]),
    .lookup_valid        (lookup_valid[1]),
    .lookup_address      (lookup_address[1]),
    .lookup_endpoint     (lookup_endpoint[1]),
    .lookup_direction    (lookup_direction[1]),
    .lookup_setup        (lookup_setup[1]),
    .lookup_ping         (lookup_ping[1]),
    .lookup_done         (lookup_done[1]),
    .lookup_hit          (lookup_hit[1]),
    .lookup_context      (lookup_context[1]),
    .lookup_type         (lookup_type[1]),
    .lookup_halted       (lookup_halted[1]),
    .lookup_toggle       (lookup_toggle[1]),
    .lookup_ready        (lookup_ready[1]),
    .lookup_buffer       (lookup_buffer[1]),
    .lookup_length       (lookup_length[1]),
    .lookup_space        (lookup_space[1]),
    .lookup_space_buffer (lookup_space_buffer[1]),
    .lookup_sequence     (lookup_sequence[1]),
    .lookup_max_packet   (lookup_max_packet[1]),
    .lookup_status       (lookup_status[1]),
    .lookup_more         (lookup_more[1]),
    .event_valid         (event_valid[1]),
    .event_kind          (event_kind[1]),
    .event_context       (event_context[1]),
    .event_length        (event_length[1]),
    .event_setup         (event_setup[1]),
    .device_request      (device_request[1]),
    .device_write        (device_write[1]),
    .device_address      (device_address[1]),
    .device_wdata        (device_wdata[1]),
    .device_byte_enable  (device_byte_enable[1]),
    .device_urgent       (device_urgent[1]),
    .device_grant        (device_grant[1]),
    .device_rvalid       (device_rvalid[1]),
    .device_rdata        (device_rdata[1]),
    .sof_pulse           (sof_pulse[1]),
    .host_uframe         (host_uframe[1]),
    .host_frame_number   (host_frame_number[1]),
    .host_phase          (host_phase[1]),
    .host_locked         (host_locked[1]),
    .group_open          (group_open[1])
  );

  endpoint_table #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_context_b (
    .clk                  (core_group_clk[1]),
    .rst_n                (host_rst_n[1]),
    .lookup_valid         (lookup_valid[1]),
    .lookup_address       (lookup_address[1]),
    .lookup_endpoint      (lookup_endpoint[1]),
    .lookup_direction     (lookup_direction[1]),
    .lookup_setup         (lookup_setup[1]),
    .lookup_ping          (lookup_ping[1]),
    .lookup_done          (lookup_done[1]),
    .lookup_hit           (lookup_hit[1]),
    .lookup_context       (lookup_context[1]),
    .lookup_type          (lookup_type[1]),
    .lookup_halted        (lookup_halted[1]),
    .lookup_toggle        (lookup_toggle[1]),
    .lookup_ready         (lookup_ready[1]),
    .lookup_buffer        (lookup_buffer[1]),
    .lookup_length        (lookup_length[1]),
    .lookup_space         (lookup_space[1]),
    .lookup_space_buffer  (lookup_space_buffer[1]),
    .lookup_sequence      (lookup_sequence[1]),
    .lookup_max_packet    (lookup_max_packet[1]),
    .lookup_status        (lookup_status[1]),
    .lookup_more          (lookup_more[1]),
    .event_valid          (event_valid[1]),
    .event_kind           (event_kind[1]),
    .event_context        (event_context[1]),
    .event_length         (event_length[1]),
    .event_setup          (event_setup[1]),
    .sof_pulse            (sof_pulse[1]),
    .host_uframe          (host_uframe[1]),
    .free_single_valid    (free_single_valid[1]),
    .free_single          (free_single[1]),
    .free_pair_valid      (free_pair_valid[1]),
    .free_pair            (free_pair[1]),
    .free_fetch_valid     (free_fetch_valid[1]),
    .allocate_valid       (allocate_valid[1]),
    .allocate_buffer      (allocate_buffer[1]),
    .allocate_pair        (allocate_pair[1]),
    .release_mask         (release_mask[1]),
    .enqueue_valid        (enqueue_valid[1]),
    .enqueue              (enqueue[1]),
    .enqueue_ready        (enqueue_ready[1]),
    .complete_valid       (complete_valid[1]),
    .complete             (complete[1]),
    .complete_status      (complete_status[1]),
    .complete_length      (complete_length[1]),
    .config_request       (context_request[1]),
    .config_write         (context_write),
    .config_index         (context_index),
    .config_word          (context_word),
    .config_wdata         (context_wdata),
    .config_done          (context_done[1]),
    .config_rdata         (context_rdata[1]),
    .context_transactions (context_transactions[1]),
    .context_intervals    (context_intervals[1]),
    .control_active       (control_active[1]),
    .control_request      (),
    .control_device       (control_device[1]),
    .foreign_busy         (control_active[0] | control_request),
    .foreign_device       (control_device[0]),
    .sweep_notice_valid   (sweep_notice_valid[1]),
    .sweep_notice_kind    (sweep_notice_kind[1]),
    .sweep_notice_device  (sweep_notice_device[1]),
    .sweep_notice_target  (sweep_notice_target[1]),
    .foreign_sweep_valid  (sweep_notice_valid[0]),
    .foreign_sweep_kind   (sweep_notice_kind[0]),
    .foreign_sweep_device (sweep_notice_device[0]),
    .foreign_sweep_target (sweep_notice_target[0]),
    .toggle_effect        (toggle_effect[1]),
    .sweep_done           (sweep_done[1]),
    .foreign_sweeping     (foreign_sweeping[1]),
    .toggle_context       (toggle_context),
    .toggle_follow        (toggle_follow[1]),
    .toggle_value         (toggle_value[1]),
    .discarding           (host_discarding[1]),
    .context_miss         (context_miss[1]),
    .periodic_refused     (periodic_refused[1]),
    .setup_select         (setup_select[1])
  );

  transaction_queue #(
    .BIST_INDEX (1)
  ) u_queue_b (
    .clk               (core_group_clk[2]),
    .rst_n             (host_rst_n[1]),
    .enqueue_valid     (enqueue_valid[1]),
    .enqueue           (enqueue[1]),
    .enqueue_ready     (enqueue_ready[1]),
    .head_valid        (head_valid[1]),
    .head              (head[1]),
    .head_take         (head_take[1]),
    .requeue_valid     (requeue_valid[1]),
    .requeue           (requeue[1]),
    .requeue_ready     (requeue_ready[1]),
    .done_valid        (done_valid[1]),
    .done              (done),
    .done_status       (done_status),
    .done_length       (done_length),
    .complete_valid    (complete_valid[1]),
    .complete          (complete[1]),
    .complete_status   (complete_status[1]),
    .complete_length   (complete_length[1]),
    .free_single_valid (free_single_valid[1]),
    .free_single       (free_single[1]),
    .free_pair_valid   (free_pair_valid[1]),
    .free_pair         (free_pair[1]),
    .free_fetch_valid  (free_fetch_valid[1]),
    .allocate_valid    (allocate_valid[1]),
    .allocate_buffer   (allocate_buffer[1]),
    .allocate_pair     (allocate_pair[1]),
    .release_mask      (release_mask[1]),
    .transaction_error (transaction_error[1]),
    .bist              (bist),
    .bist_rdata        (queue_bist_rdata[1])
  );

  payload_store #(
    .BIST_INDEX (6)
  ) u_store_b (
    .clk                (core_group_clk[2]),
    .rst_n              (host_rst_n[1]),
    .device_request     (device_request[1]),
    .device_write       (device_write[1]),
    .device_address     (device_address[1]),
    .device_wdata       (device_wdata[1]),
    .device_byte_enable (device_byte_enable[1]),
    .device_urgent      (device_urgent[1]),
    .device_grant       (device_grant[1]),
    .device_rvalid      (device_rvalid[1]),
    .device_rdata       (device_rdata[1]),
    .host_request       (host_payload_request[1]),
    .host_write         (host_payload_write),
    .host_address       (host_payload_address),
    .host_wdata         (host_payload_wdata),
    .host_byte_enable   (host_payload_byte_enable),
    .host_urgent        (1'b0),
    .host_grant         (host_payload_grant[1]),
    .host_rvalid        (host_payload_rvalid[1]),
    .host_rdata         (host_payload_rdata[1]),
    .spi_request        (spi_payload_request[1]),
    .spi_write          (spi_payload_write),
    .spi_address        (spi_payload_address),
    .spi_wdata          (spi_payload_wdata),
    .spi_byte_enable    (spi_payload_byte_enable),
    .spi_urgent         (1'b0),
    .spi_grant          (spi_payload_grant[1]),
    .spi_rvalid         (spi_payload_rvalid[1]),
    .spi_rdata          (spi_payload_rdata[1]),
    .setup_select       (setup_select[1]),
    .wait_max           (wait_max[1]),
    .wait_clear         (wait_clear),
    .bist               (bist),
    .bist_rdata         (store_bist_rdata[1])
  );

  // ----------------------------------------------------------------
  // Merger and downstream port
  // ----------------------------------------------------------------

  logic              fifo_write;
  downstream_entry_t fifo_entry;
  logic [7:0]        fifo_deadline;
  logic              fifo_full;
  logic [2:0]        fifo_count;
  logic              completion_valid;
  downstream_entry_t completion_entry;
  logic [2:0]        completion_status;
  logic [10:0]       completion_length;
  logic [13:0]       down_uframe;
  logic [13:0]       down_phase;
  logic              periodic_backlog;

  schedule_merger #(
    .EP_CONTEXTS (EP_CONTEXTS)
  ) u_merger (
    .clk                  (core_group_clk[2]),
    .rst_n                (core_rst_n),
    .head_valid           (head_valid),
    .head                 (head),
    .head_take            (head_take),
    .requeue_valid        (requeue_valid),
    .requeue              (requeue),
    .requeue_ready        (requeue_ready),
    .done_valid           (done_valid),
    .done                 (done),
    .done_status          (done_status),
    .done_length          (done_length),
    .context_transactions (context_transactions),
    .context_intervals    (context_intervals),
    .host_uframe          (host_uframe),
    .host_phase           (host_phase),
    .host_locked          (host_locked),
    .group_open           (group_open),
    .fifo_write           (fifo_write),
    .fifo_entry           (fifo_entry),
    .fifo_deadline        (fifo_deadline),
    .fifo_full            (fifo_full),
    .fifo_count           (fifo_count),
    .completion_valid     (completion_valid),
    .completion_entry     (completion_entry),
    .completion_status    (completion_status),
    .completion_length    (completion_length),
    .down_uframe          (down_uframe),
    .down_phase           (down_phase),
    .periodic_backlog     (periodic_backlog),
    .host_flush           (host_flush),
    .loop_max             (loop_max),
    .loop_clear           (loop_clear)
  );

  logic bus_reset;
  logic port_reset;

  usb_host u_host (
    .core_clk            (core_group_clk[3]),
    .core_rst_n          (down_rst_n),
    .queue_rst_n         (core_rst_n),
    .usb_clk             (usb_group_clk[3]),
    .usb_rst_n           (down_link_rst_n),
    .run                 (down_run),
    .bus_reset           (bus_reset),
    .port_reset          (port_reset),
    .fifo_write          (fifo_write),
    .fifo_entry          (fifo_entry),
    .fifo_deadline       (fifo_deadline),
    .fifo_full           (fifo_full),
    .fifo_count          (fifo_count),
    .done_valid          (completion_valid),
    .done_entry          (completion_entry),
    .done_status         (completion_status),
    .done_length         (completion_length),
    .down_uframe         (down_uframe),
    .down_phase          (down_phase),
    .periodic_backlog    (periodic_backlog),
    .host_flush          (host_flush),
    .host_idle           (host_idle),
    .host_discarding     (host_discarding),
    .toggle_effect       (toggle_effect),
    .sweep_done          (sweep_done),
    .foreign_sweeping    (foreign_sweeping),
    .toggle_context      (toggle_context),
    .toggle_follow       (toggle_follow),
    .toggle_value        (toggle_value),
    .payload_request     (host_payload_request),
    .payload_write       (host_payload_write),
    .payload_address     (host_payload_address),
    .payload_wdata       (host_payload_wdata),
    .payload_byte_enable (host_payload_byte_enable),
    .payload_grant       (host_payload_grant),
    .payload_rvalid      (host_payload_rvalid),
    .payload_rdata       (host_payload_rdata),
    .rx_valid            (rx_valid[2]),
    .rx_ready            (rx_ready[2]),
    .rx_data             (rx_data[2]),
    .rx_last             (rx_last[2]),
    .rx_error            (rx_error[2]),
    .rx_active           (rx_active[2]),
    .tx_valid            (tx_valid[2]),
    .tx_ready            (tx_ready[2]),
    .tx_data             (tx_data[2]),
    .tx_last             (tx_last[2]),
    .tx_abort            (tx_abort[2]),
    .tx_done             (tx_done[2]),
    .sof_request         (sof_request),
    .sof_frame           (sof_frame)
  );

  ulpi_link u_link_d (
    .usb_clk         (usb_group_clk[3]),
    .usb_rst_n       (down_link_rst_n),
    .chip_rst_n      (link_chip_rst_n),
    .core_clk        (core_group_clk[3]),
    .core_rst_n      (down_rst_n),
    .test_mode       (test_mode_pad),
    .ulpi_dir        (ulpi_dir[2]),
    .ulpi_nxt        (ulpi_nxt[2]),
    .ulpi_data_in    (ulpi_data_in[2]),
    .ulpi_data_out   (ulpi_data_out[2]),
    .ulpi_data_oe    (ulpi_data_oe[2]),
    .ulpi_stp        (ulpi_stp[2]),
    .rx_valid        (rx_valid[2]),
    .rx_ready        (rx_ready[2]),
    .rx_data         (rx_data[2]),
    .rx_last         (rx_last[2]),
    .rx_error        (rx_error[2]),
    .rx_active       (rx_active[2]),
    .tx_valid        (tx_valid[2]),
    .tx_ready        (tx_ready[2]),
    .tx_data         (tx_data[2]),
    .tx_last         (tx_last[2]),
    .tx_abort        (tx_abort[2]),
    .tx_done         (tx_done[2]),
    .sof_request     (sof_request),
    .sof_frame       (sof_frame),
    .sof_sent        (),
    .port_reset      (port_reset),
    .phy_reg_request (phy_request[2]),
    .phy_reg_write   (phy_write),
    .phy_reg_address (phy_address),
    .phy_reg_wdata   (phy_wdata),
    .phy_reg_rdata   (phy_rdata[2]),
    .phy_reg_done    (phy_done[2]),
    .line_state      ()
  );

  // ----------------------------------------------------------------
  // SPI port and registers
  // ----------------------------------------------------------------

  logic        spi_request_toggle;
  logic        spi_request_write;
  logic [6:0]  spi_request_address;
  logic [31:0] spi_request_wdata;
  logic        spi_read_end_toggle;
  logic        spi_response_toggle;
  logic [31:0] spi_response_rdata;

  logic        mbist_mode;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_finished;
  logic [SRAM_COUNT-1:0] mbist_fail;
  logic        port_power_request;
  logic        irq_request;
  logic        overcurrent;

  spi_target u_spi (
    .sclk            (spi_clk),
    .clear_n         (spi_clear_n),
    .rst_n           (spi_rst_n),
    .mosi            (spi_mosi_pad),
    .miso            (spi_miso_core),
    .request_toggle  (spi_request_toggle),
    .request_write   (spi_request_write),
    .request_address (spi_request_address),
    .request_wdata   (spi_request_wdata),
    .read_end_toggle (spi_read_end_toggle),
    .response_toggle (spi_response_toggle),
    .response_rdata  (spi_response_rdata)
  );

  register_file u_registers (
    .clk                 (core_group_clk[3]),
    .rst_n               (core_rst_n),
    .spi_request_toggle  (spi_request_toggle),
    .spi_request_write   (spi_request_write),
    .spi_request_address (spi_request_address),
    .spi_request_wdata   (spi_request_wdata),
    .spi_read_end_toggle (spi_read_end_toggle),
    .spi_response_toggle (spi_response_toggle),
    .spi_response_rdata  (spi_response_rdata),
    .host_soft_reset     (host_soft_reset),
    .down_run            (down_run),
    .mbist_mode          (mbist_mode),
    .mbist_start         (mbist_start),
    .port_power_request  (port_power_request),
    .down_port_reset     (bus_reset),
    .host_in_reset       (host_in_reset),
    .down_in_reset       (down_in_reset),
    .vbus                (vbus),
    .overcurrent         (overcurrent),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_pass          (mbist_pass),
    .mbist_fail          (mbist_fail),
    .host_locked         (host_locked),
    .host_reset_done     (host_reset_done),
    .mbist_finished      (mbist_finished),
    .context_miss        (context_miss),
    .periodic_refused    (periodic_refused),
    .transaction_error   (transaction_error),
    .completion_valid    (done_valid),
    .completion_status   ({done_status, done_status}),
    .irq_request         (irq_request),
    .context_request     (context_request),
    .context_write       (context_write),
    .context_index       (context_index),
    .context_word        (context_word),
    .context_wdata       (context_wdata),
    .context_done        (context_done),
    .context_rdata       (context_rdata),
    .payload_request     (spi_payload_request),
    .payload_write       (spi_payload_write),
    .payload_address     (spi_payload_address),
    .payload_wdata       (spi_payload_wdata),
    .payload_byte_enable (spi_payload_byte_enable),
    .payload_grant       (spi_payload_grant),
    .payload_rvalid      (spi_payload_rvalid),
    .payload_rdata       (spi_payload_rdata),
    .phy_request         (phy_request),
    .phy_write           (phy_write),
    .phy_address         (phy_address),
    .phy_wdata           (phy_wdata),
    .phy_done            (phy_done),
    .phy_rdata           (phy_rdata),
    .loop_max            (loop_max),
    .loop_clear          (loop_clear),
    .wait_max            (wait_max),
    .wait_clear          (wait_clear),
    .host_frame_number   (host_frame_number),
    .down_uframe         (down_uframe)
  );

  gpio_sync u_gpio (
    .clk                (core_group_clk[3]),
    .rst_n              (core_rst_n),
    .vbus_a             (vbus_a_pad),
    .vbus_b             (vbus_b_pad),
    .overcurrent_n      (overcurrent_n_pad),
    .port_power         (port_power_core),
    .irq                (irq_core),
    .vbus               (vbus),
    .overcurrent        (overcurrent),
    .port_power_request (port_power_request),
    .irq_request        (irq_request)
  );

  // ----------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------

  assign bist_rdata[0] = queue_bist_rdata[0];
  assign bist_rdata[1] = queue_bist_rdata[1];

  for (genvar k = 0; k < 4; k++) begin : g_bank_rdata
    assign bist_rdata[2 + k] = {16'd0, store_bist_rdata[0][k]};
    assign bist_rdata[6 + k] = {16'd0, store_bist_rdata[1][k]};
  end

  mbist_controller #(
    .READ_LATENCY (3)
  ) u_mbist (
    .clk            (core_group_clk[2]),
    .rst_n          (core_rst_n),
    .mode           (mbist_mode),
    .start          (mbist_start),
    .logic_in_reset (&host_in_reset && down_in_reset),
    .active         (mbist_active),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .pass           (mbist_pass),
    .finished       (mbist_finished),
    .fail           (mbist_fail),
    .bist           (bist),
    .bist_rdata     (bist_rdata)
  );

endmodule
