# ------------------------------------------------------------------
# test.sdc    Test and memory BIST selection by mode
# ------------------------------------------------------------------

set scan_enable 0
if {$::naxos_mode eq "shift"} {
  set scan_enable 1
}
set test_enable [expr {$::naxos_mode in {capture shift}}]

# test_mode is held by the tester for a whole test session and selects
# the core_clk pad as every domain's clock.
set_case_analysis $test_enable [get_ports test_mode]

# scan_en is held for the whole of each shift or capture window.
set_case_analysis $scan_enable [get_ports scan_en]

if {$::naxos_mode in {capture shift}} {
  # The tester holds rst_n released while the chains shift and capture.
  set_case_analysis 1 [get_ports rst_n]
}

# ------------------------------------------------------------------
# Memory BIST
# ------------------------------------------------------------------
# The mbist bit of CONTROL (mbist_mode) is written only while every
# port is held in reset, and A_BIST_EN follows it, so each stays at one
# value for a whole functional or BIST session.

if {$::naxos_mode in {func mbist}} {
  set bist_enable [expr {$::naxos_mode eq "mbist"}]

  # Mode bit held for the whole session
  set_case_analysis $bist_enable \
    [get_pins -of_objects [get_nets mbist_mode] -filter "direction == output"]

  # BIST port selection held with it
  set_case_analysis $bist_enable \
    [naxos_pins RM_IHPSG13_1P_* {u_macro$} A_BIST_EN]
}
