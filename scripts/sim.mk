# ------------------------------------------------------------------
# sim.mk    Gate-level scan shift and MBIST targets
# ------------------------------------------------------------------

BUILD       ?= build/flow
SIM         := build/sim
SIM_NETLIST ?= $(BUILD)/6_final.v
SIM_CHAINS  ?= $(BUILD)/reports/scan_chains.txt

.PHONY: scan-shift scan-shift-bad scan-capture-bad mbist-gate mbist-gate-bad

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

scan-shift:
	scripts/scan_shift.sh $(SIM_NETLIST) $(SIM_CHAINS)

# A netlist with the link into chain 5 position 600 tied low must fail
# on chain 5 alone, and so must a chain report with two flops of
# chain 2 swapped, which only the random load can see. The swap shows
# as flop errors; at the pad it shows as 2 errors where the two flops
# captured different values, and as none where they captured the same.
scan-shift-bad:
	@mkdir -p $(SIM)
	awk -f tests/cases/scan_cut_link.awk $(SIM_CHAINS) $(SIM_NETLIST) > $(SIM)/cut_link_netlist.v
	! scripts/scan_shift.sh --name scan_cut_link $(SIM)/cut_link_netlist.v $(SIM_CHAINS) > $(SIM)/scan_cut_link.out
	cat $(SIM)/scan_cut_link.out
	test "$$(tail -1 $(SIM)/scan_cut_link.out)" = "SCAN FAIL"
	grep -Eq "^ +5 +2 .* FAIL$$" $(SIM)/scan_cut_link.out
	test "$$(grep -Ec '^ +[0-7] +[0-3] .* FAIL$$' $(SIM)/scan_cut_link.out)" = 1
	awk -f tests/cases/scan_swap_flops.awk $(SIM_CHAINS) > $(SIM)/swapped_chains.txt
	! scripts/scan_shift.sh --name scan_swap_flops $(SIM_NETLIST) $(SIM)/swapped_chains.txt > $(SIM)/scan_swap_flops.out
	cat $(SIM)/scan_swap_flops.out
	test "$$(tail -1 $(SIM)/scan_swap_flops.out)" = "SCAN FAIL"
	grep -Eq "^ +2 +1 +[0-9]+ +[0-9]+ +[02] +[0-9]+ +[1-9][0-9]* +FAIL$$" $(SIM)/scan_swap_flops.out
	test "$$(grep -Ec '^ +[0-7] +[0-3] .* FAIL$$' $(SIM)/scan_swap_flops.out)" = 1

# A netlist whose chain 3 selects its scan data in capture too must fail
# the capture of group 1 alone, with every shift still correct.
scan-capture-bad:
	@mkdir -p $(SIM)
	awk -f tests/cases/scan_capture_enable.awk $(SIM_CHAINS) $(SIM_NETLIST) > $(SIM)/capture_enable_netlist.v
	! scripts/scan_shift.sh --name scan_capture_enable $(SIM)/capture_enable_netlist.v $(SIM_CHAINS) > $(SIM)/scan_capture_enable.out
	grep "^capture group" $(SIM)/scan_capture_enable.out
	test "$$(grep -Ec '^capture group .* FAIL$$' $(SIM)/scan_capture_enable.out)" = 1
	grep -Eq '^capture group 1: .* FAIL$$' $(SIM)/scan_capture_enable.out
	test "$$(tail -1 $(SIM)/scan_capture_enable.out)" = "SCAN FAIL"

# ------------------------------------------------------------------
# MBIST
# ------------------------------------------------------------------

mbist-gate:
	scripts/mbist_gate.sh $(SIM_NETLIST)

# One stuck cell in store B bank 2 must fail that SRAM alone
mbist-gate-bad:
	@mkdir -p $(SIM)
	! scripts/mbist_gate.sh --stuck-bit $(SIM_NETLIST) > $(SIM)/mbist_stuck_bit.txt
	cat $(SIM)/mbist_stuck_bit.txt
	grep -q "^sram 8 .* FAIL$$" $(SIM)/mbist_stuck_bit.txt
	test "$$(grep -c '^sram .* FAIL$$' $(SIM)/mbist_stuck_bit.txt)" = 1
	test "$$(tail -1 $(SIM)/mbist_stuck_bit.txt)" = "MBIST FAIL"
