# ------------------------------------------------------------------
# naxos_umb.common.toml    Sign-off settings of every release
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Pad library at each corner
# ------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_cell/pad"]
reason = "the board's 8 pF (a PHY input and a short trace) lies above the pads' own capacitance limit. The output pads' delay tables reach 15 to 30 pF and the bidirectional pads' 10 pF, which the 8 pF and the bond pad's 0.3 pF stay inside"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Resets

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_clock_reset.shift_phase*"]
modes  = ["func", "mbist"]
reason = "shift phase counter reset straight from the pad, whose D is held at its reset value outside shift and whose outputs reach no live logic there, so the release changes nothing"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "chip reset pad, released through the core_clk and usb_clk reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.g_sequence[*].held_reg", "down_in_reset_reg"]
modes  = ["func", "mbist"]
reason = "host and downstream reset sequences, each released into usb_clk through its own link reset synchronizer"

# Synchronizers

[[crossing]]
scheme = "synchroniser"
from   = ["vbus_a", "vbus_b", "overcurrent_n"]
modes  = ["func", "mbist"]
reason = "board inputs with no clock, each through its own two-flop synchronizer in core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_*.g_rx_write_sync[*].u_sync.d_reg", "u_link_*.g_rx_read_sync[*].u_sync.d_reg",
          "u_link_*.g_tx_write_sync[*].u_sync.d_reg", "u_link_*.g_tx_read_sync[*].u_sync.d_reg",
          "u_link_*.g_packet_sync[*].u_sync.d_reg"]
reason = "Gray-coded pointers of the ULPI receive and transmit FIFOs and the transmit packet count, two-flop synchronizers in the reading domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_*.done_toggle_reg", "u_link_*.register_toggle_reg", "u_link_*.register_answer_reg",
          "u_link_*.receiving_reg", "u_link_*.sof_busy_usb_reg"]
reason = "transmit done, PHY register request and answer toggles, receive active and SOF busy of each ULPI link, two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["down_run_reg", "periodic_backlog_reg", "u_host.u_uframe_sync.d_reg"]
reason = "downstream run bit and periodic backlog into usb_clk and the downstream microframe toggle into core_clk, two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["port_reset_reg"]
reason = "downstream bus reset request into usb_clk, through the two-flop synchronizers of usb_host and the downstream link"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_request_toggle_reg", "spi_response_toggle_reg"]
reason = "SPI request toggle into core_clk and response toggle into spi_sclk, two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_read_end_toggle_reg"]
reason = "SPI read frame end toggle into core_clk, two-flop synchronizer, so a payload read steps the address only after edge 48"

# Qualified words

[[crossing]]
scheme = "qualified"
from   = ["u_link_*.rx_memory*"]
reason = "receive FIFO words of each ULPI link, read in core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_link_*.tx_memory*"]
reason = "transmit FIFO words of each ULPI link, read in usb_clk only behind the synchronized write pointer and packet count"

[[crossing]]
scheme = "qualified"
from   = ["phy_write_reg", "phy_address*", "phy_wdata*"]
reason = "PHY register access fields, held from the request toggle until the answer returns and used in usb_clk once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_link_*.register_data*"]
reason = "PHY register read data, loaded with the answer toggle and taken in core_clk once that toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["sof_frame*", "u_host.uframe_usb*", "u_host.uframe_sof_reg"]
reason = "downstream microframe number and its SOF flag, held for a microframe around its toggle and taken in core_clk once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["spi_request_write_reg", "spi_request_address*", "spi_request_wdata*"]
reason = "SPI request fields, held for eight SCLK periods after the request toggle and taken in core_clk once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["spi_response_rdata*"]
reason = "SPI read data, held from the response toggle and loaded into the MISO shift register once that toggle is synchronized"

# Static signals

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held by the tester for a whole test session or shift window"

[[crossing]]
scheme = "static"
from   = ["u_clock_reset.core_sync_n_reg"]
modes  = ["func", "mbist"]
reason = "core reset into the SPI frame and request registers, released only while spi_sclk is stopped because the first frame starts at least 64 core_clk cycles after rst_n rises"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["ulpi_b_data"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; chains leave on the host B data pads in test mode"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
mode    = "func"
from_ns = "window_start_ns"      # all three ports streaming (R5)
to_ns   = "window_end_ns"
