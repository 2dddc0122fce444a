# ------------------------------------------------------------------
# Makefile    Build and check targets of Naxos-UMB
# ------------------------------------------------------------------

.DEFAULT_GOAL := all

include flow/config.mk
include model/model.mk
-include flow/finish.mk
-include flow/views.mk
-include scripts/sim.mk
-include scripts/reports.mk
-include scripts/em.mk
-include scripts/decap.mk
export THREADS
export TMPDIR := /tmp

.PHONY: signoff-run own-checks area-causes spare-list all synth floorplan pdn scan place cts grt route eco round final signoff xcheck early picture congestion check-floorplan check-floorplan-bad check-scan-enable-bad check-supply-bad check FORCE
all: place

# ------------------------------------------------------------------
# Stage inputs by content
# ------------------------------------------------------------------
# A stage's input list is hashed into its .inputs file, which is only
# rewritten when the hashes differ, so a stage reruns when the content
# of its inputs changes and never for a date alone.

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)

# Each stage reads one mode's file, which sources the shared ones
MODE_SDC   := $(addprefix constraints/,func.sdc mbist.sdc capture.sdc shift.sdc)
SHARED_SDC := $(filter-out $(MODE_SDC),$(SDC))
FUNC_SDC   := constraints/func.sdc $(SHARED_SDC)

%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.inputs:     design.json $(RTL) flow/synth.tcl flow/settings.tcl flow/abc.script
$(BUILD)/floorplan.inputs: $(BUILD)/1_synth.v flow/floorplan.tcl flow/settings.tcl flow/backend.tcl
$(BUILD)/pdn.inputs:       $(BUILD)/2_1_floorplan.odb flow/pdn.tcl flow/settings.tcl flow/backend.tcl
$(BUILD)/global.inputs:    $(BUILD)/2_2_pdn.odb flow/place.tcl flow/settings.tcl flow/backend.tcl $(FUNC_SDC)
$(BUILD)/scan.inputs:      $(BUILD)/3_1_global.odb flow/scan.tcl flow/settings.tcl flow/backend.tcl
$(BUILD)/place.inputs:     $(BUILD)/3_2_scan.odb $(BUILD)/spare_reach.txt flow/repair.tcl flow/free_sites.tcl flow/spares.tcl \
                           flow/settings.tcl flow/backend.tcl $(FUNC_SDC)
$(BUILD)/reach.inputs:     flow/spare_reach.py flow/spares.tcl flow/settings.tcl
$(BUILD)/cts.inputs:       $(BUILD)/3_place.odb flow/cts.tcl flow/port_balance.tcl flow/settings.tcl flow/backend.tcl $(FUNC_SDC)
$(BUILD)/balance.inputs:   $(BUILD)/4_1_cts.odb flow/balance.tcl flow/settings.tcl flow/backend.tcl constraints/capture.sdc $(SHARED_SDC)
$(BUILD)/shift.inputs:     $(BUILD)/4_1_balance.odb flow/hold.tcl flow/hold_cells.tcl flow/settings.tcl flow/backend.tcl constraints/shift.sdc $(SHARED_SDC)
$(BUILD)/capture.inputs:   $(BUILD)/4_2_shift.odb flow/hold.tcl flow/hold_cells.tcl flow/settings.tcl flow/backend.tcl constraints/capture.sdc $(SHARED_SDC)
$(BUILD)/mbist.inputs:     $(BUILD)/4_3_capture.odb flow/hold.tcl flow/hold_cells.tcl flow/settings.tcl flow/backend.tcl constraints/mbist.sdc $(SHARED_SDC)
$(BUILD)/func_slow.inputs: $(BUILD)/4_4_mbist.odb flow/hold.tcl flow/hold_cells.tcl flow/settings.tcl flow/backend.tcl $(FUNC_SDC)
$(BUILD)/func_fast.inputs: $(BUILD)/4_5_func_slow.odb flow/hold.tcl flow/hold_cells.tcl flow/settings.tcl flow/backend.tcl $(FUNC_SDC)
$(BUILD)/grt.inputs:       $(BUILD)/4_cts.odb flow/grt.tcl flow/settings.tcl flow/backend.tcl $(FUNC_SDC)
$(BUILD)/route.inputs:     $(BUILD)/5_1_grt.odb flow/route.tcl flow/settings.tcl flow/backend.tcl
$(BUILD)/extract.inputs:   $(BUILD)/5_2_route.odb flow/eco_extract.tcl flow/settings.tcl flow/backend.tcl
$(BUILD)/eco.inputs:       $(BUILD)/5_2_route.odb $(BUILD)/5_3_route_fast.spef flow/eco_ports.tcl flow/port_balance.tcl flow/eco_hold.tcl flow/hold_cells.tcl flow/eco_setup.tcl flow/eco_route.tcl flow/settings.tcl flow/backend.tcl $(SDC)
$(BUILD)/round.inputs:     $(BUILD)/5_3_eco.odb flow/eco_extract.tcl flow/eco_round.tcl flow/eco_route.tcl flow/hold_cells.tcl \
                           flow/settings.tcl flow/backend.tcl $(SDC)
$(BUILD)/final.inputs:     $(BUILD)/5_4_round.odb flow/finish.tcl flow/settings.tcl flow/backend.tcl

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	$(YOSYS) -l $(BUILD)/1_synth.log -c flow/synth.tcl > /dev/null
	cat $(BUILD)/reports/synth_units.txt

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) -log $(BUILD)/2_1_floorplan.log flow/floorplan.tcl

$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) -log $(BUILD)/2_2_pdn.log flow/pdn.tcl

$(BUILD)/3_1_global.odb: $(BUILD)/global.inputs
	$(OPENROAD) -log $(BUILD)/3_1_global.log flow/place.tcl

$(BUILD)/3_2_scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) -log $(BUILD)/3_2_scan.log flow/scan.tcl

# Reach of the weakest spare output within the flow's slew target
# (half the Liberty limit) on the calibrated wire estimate. It sets the
# pitch of the spare clusters that the placement stage adds.
SLOW_LIBS = $(shell echo 'source flow/settings.tcl; puts [corner_libs slow]' | tclsh)

$(BUILD)/spare_reach.txt: $(BUILD)/reach.inputs
	python3 flow/spare_reach.py --liberty $(firstword $(SLOW_LIBS)) --spares flow/spares.tcl \
	  --rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --cap-scale 1.3 --slew-share 0.5 --input-slew 0.5 > $@
	cat $@

$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	SPARE_REACH=$$(awk '/^reach_um/ {print $$2}' $(BUILD)/spare_reach.txt) \
	  $(OPENROAD) -log $(BUILD)/3_place.log flow/repair.tcl
	head -n 4 $(BUILD)/reports/spares.txt

$(BUILD)/4_1_cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) -log $(BUILD)/4_1_cts.log flow/cts.tcl

$(BUILD)/4_1_balance.odb: $(BUILD)/balance.inputs
	$(OPENROAD) -log $(BUILD)/4_1_balance.log flow/balance.tcl

# Hold in the test modes, one session a mode and corner. Inputs from
# the pin edge meet registers the tree's latency later, which is
# longest at slow, so shift and capture are repaired at both corners.
$(BUILD)/4_2_shift.odb: $(BUILD)/shift.inputs
	MODE=shift CORNER=fast INPUT=$(BUILD)/4_1_balance.odb OUTPUT=$(BUILD)/4_2_shift_fast.odb $(OPENROAD) -log $(BUILD)/4_2_shift_fast.log flow/hold.tcl
	MODE=shift CORNER=slow INPUT=$(BUILD)/4_2_shift_fast.odb OUTPUT=$@ $(OPENROAD) -log $(BUILD)/4_2_shift_slow.log flow/hold.tcl

$(BUILD)/4_3_capture.odb: $(BUILD)/capture.inputs
	MODE=capture CORNER=fast INPUT=$(BUILD)/4_2_shift.odb OUTPUT=$(BUILD)/4_3_capture_fast.odb $(OPENROAD) -log $(BUILD)/4_3_capture_fast.log flow/hold.tcl
	MODE=capture CORNER=slow INPUT=$(BUILD)/4_3_capture_fast.odb OUTPUT=$@ $(OPENROAD) -log $(BUILD)/4_3_capture_slow.log flow/hold.tcl

$(BUILD)/4_4_mbist.odb: $(BUILD)/mbist.inputs
	MODE=mbist INPUT=$(BUILD)/4_3_capture.odb OUTPUT=$@ $(OPENROAD) -log $(BUILD)/4_4_mbist.log flow/hold.tcl

# Functional hold one corner a session, so that the forwarded ULPI
# clocks and the SRAM taps are timed with that corner's own latency
$(BUILD)/4_5_func_slow.odb: $(BUILD)/func_slow.inputs
	MODE=func CORNER=slow INPUT=$(BUILD)/4_4_mbist.odb OUTPUT=$@ $(OPENROAD) -log $(BUILD)/4_5_func_slow.log flow/hold.tcl

$(BUILD)/4_cts.odb: $(BUILD)/func_fast.inputs
	MODE=func CORNER=fast INPUT=$(BUILD)/4_5_func_slow.odb OUTPUT=$@ $(OPENROAD) -log $(BUILD)/4_6_func_fast.log flow/hold.tcl

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs
	$(OPENROAD) -log $(BUILD)/5_1_grt.log flow/grt.tcl

$(BUILD)/5_2_route.odb: $(BUILD)/route.inputs
	$(OPENROAD) -log $(BUILD)/5_2_route.log flow/route.tcl

# Hold ECO on the routed layout: extraction, one hold session a mode
# and corner on the extracted parasitics, and a route of the nets that
# the sessions changed, with every other wire kept.
$(BUILD)/5_3_route_fast.spef: $(BUILD)/extract.inputs
	$(OPENROAD) -log $(BUILD)/5_3_extract.log flow/eco_extract.tcl

# Port registers first, in func and in capture at slow, so that the
# hold sessions see the final clock arrivals.
ECO_PORT_MODES := func capture
ECO_SESSIONS := shift:fast shift:slow capture:fast mbist:fast func:fast func:slow

# Run in FOLDER, where build/flow is the build folder of the layout
define eco_sessions
cd $(1) && input=$(BUILD)/5_2_route.odb; nets=; \
for mode in $(ECO_PORT_MODES); do \
  output=$(BUILD)/5_3_eco_ports_$$mode.odb; \
  MODE=$$mode INPUT=$$input OUTPUT=$$output SPEF=$(BUILD)/5_3_route_slow.spef \
    $(OPENROAD) -log $(BUILD)/5_3_eco_ports_$$mode.log flow/eco_ports.tcl || exit 1; \
  input=$$output; nets="$$nets $(BUILD)/5_3_eco_ports_$$mode.nets"; \
done; \
for session in $(ECO_SESSIONS); do \
  mode=$${session%:*}; corner=$${session#*:}; output=$(BUILD)/5_3_eco_$${mode}_$${corner}.odb; \
  MODE=$$mode CORNER=$$corner INPUT=$$input OUTPUT=$$output SPEF=$(BUILD)/5_3_route_$$corner.spef \
    $(OPENROAD) -log $(BUILD)/5_3_eco_$${mode}_$${corner}.log flow/eco_hold.tcl || exit 1; \
  input=$$output; nets="$$nets $(BUILD)/5_3_eco_$${mode}_$${corner}.nets"; \
done; \
INPUT=$$input OUTPUT=$(BUILD)/5_3_eco_setup.odb SPEF=$(BUILD)/5_3_route_slow.spef \
  $(OPENROAD) -log $(BUILD)/5_3_eco_setup.log flow/eco_setup.tcl || exit 1; \
nets="$$nets $(BUILD)/5_3_eco_setup.nets"; \
INPUT=$(BUILD)/5_3_eco_setup.odb NETS="$$nets" OUTPUT=$(BUILD)/5_3_eco.odb $(OPENROAD) -log $(BUILD)/5_3_eco_route.log flow/eco_route.tcl
endef

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.inputs
	$(call eco_sessions,.)

# Second setup round on the ECO's routed layout. The ECO's setup session
# estimates the nets that it changes from placement, and their routes
# can read slower than that. The round extracts the ECO's routed
# layout, sizes cells up on the paths that miss ROUND_MARGIN at slow in
# func on those parasitics (flow/eco_round.tcl says how and why not by
# repair_timing), and routes the nets that it changed. The flow's
# extraction reads these paths slower than sign-off's, by about 0.1 ns
# on the path that the round was made for.
ROUND_MARGIN ?= 0.1

$(BUILD)/5_4_round.odb: $(BUILD)/round.inputs
	INPUT=$(BUILD)/5_3_eco.odb PREFIX=$(BUILD)/5_4_eco $(OPENROAD) -log $(BUILD)/5_4_extract.log flow/eco_extract.tcl
	INPUT=$(BUILD)/5_3_eco.odb OUTPUT=$(BUILD)/5_4_round_setup.odb SPEF=$(BUILD)/5_4_eco_slow.spef MARGIN=$(ROUND_MARGIN) \
	  $(OPENROAD) -log $(BUILD)/5_4_round_setup.log flow/eco_round.tcl
	INPUT=$(BUILD)/5_4_round_setup.odb NETS=$(BUILD)/5_4_round_setup.nets OUTPUT=$@ TAG=round \
	  $(OPENROAD) -log $(BUILD)/5_4_round_route.log flow/eco_route.tcl

$(BUILD)/6_final.odb: $(BUILD)/final.inputs
	$(OPENROAD) -log $(BUILD)/6_final.log flow/finish.tcl

runs/placed.png: $(BUILD)/3_place.odb flow/picture.py
	klayout -zz -r flow/picture.py

runs/congestion.png: $(BUILD)/5_1_grt.odb flow/congestion_picture.py
	python3 flow/congestion_picture.py --guide $(BUILD)/5_1_grt.guide --def $(BUILD)/3_place.def \
	  --report $(BUILD)/reports/grt_congestion_map.txt --out $@
	cat $(BUILD)/reports/grt_congestion_map.txt

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn:       $(BUILD)/2_2_pdn.odb
scan:      $(BUILD)/3_2_scan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_2_route.odb
eco:       $(BUILD)/5_3_eco.odb
round:     $(BUILD)/5_4_round.odb
final:     $(BUILD)/6_final.odb
picture:   runs/placed.png
congestion: runs/congestion.png

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

early: $(BUILD)/3_place.odb
	signoff run signoff/naxos_umb.toml -j $(THREADS) --early $(BUILD)/3_place.odb --out $(BUILD)/early_place

# Before routing no signal net has a wire, so the routing-layer test
# judges nothing there; make routing-layers runs it on the final layout.
# Both databases are judged even when the first fails.
check-floorplan: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_place.odb
	status=0; \
	CHECK_DB=$(BUILD)/2_1_floorplan.odb CHECK_UNROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$(BUILD)/3_place.odb CHECK_UNROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# The checker must reject a floorplan with a turned macro, a pad on the
# wrong side and open channel mouths.
check-floorplan-bad: $(BUILD)/2_1_floorplan.odb
	$(OPENROAD) tests/cases/bad_floorplan.tcl
	! CHECK_DB=$(BUILD)/bad_floorplan.odb CHECK_UNROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/bad_floorplan.txt
	cat $(BUILD)/bad_floorplan.txt
	grep -q "^FAIL  macro orientation" $(BUILD)/bad_floorplan.txt
	grep -q "^FAIL  pad sides" $(BUILD)/bad_floorplan.txt
	grep -q "^FAIL  channel blockages" $(BUILD)/bad_floorplan.txt

# The checker must reject a scan flop whose SCE is not the scan enable.
check-scan-enable-bad: $(BUILD)/3_place.odb
	$(OPENROAD) tests/cases/bad_scan_enable.tcl
	! CHECK_DB=$(BUILD)/bad_scan_enable.odb CHECK_UNROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/bad_scan_enable.txt
	cat $(BUILD)/bad_scan_enable.txt
	grep -q "^FAIL  scan enable" $(BUILD)/bad_scan_enable.txt

# The supply check must stop on a pad whose supply pin has no net.
check-supply-bad: $(BUILD)/2_2_pdn.odb
	! $(OPENROAD) tests/cases/floating_supply.tcl > $(BUILD)/floating_supply.txt 2>&1
	grep -q "supply pins on no net: u_pad_vdd0" $(BUILD)/floating_supply.txt

check:
	scripts/check.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Every stage from a clean checkout to the sealed, filled GDS, then the
# sign-off command and the project's own checks. A failing own check
# stops nothing else, so that every figure of the run is recorded.
# Release 1.0 and release 1.1 (an ECO on release 1.0's layout, whose
# scripts stay in eco/) are each signed off from their own commits.

# The sign-off command runs on CPUS and the own checks beside it on
# OWN_CPUS, one after the other.

SIGNOFF_CONFIG := signoff/naxos_umb.toml

OWN_CHECKS := scan-shift scan-shift-bad scan-capture-bad mbist-gate physical-report routing-layers routing-layers-bad \
              shift-ir xcheck area-causes
OWN_CPUS   ?= 8-14

# The views and the results follow the sign-off run, because the GDS and
# the SPEF they hand off are those that it judged. The current density
# check reads the grid currents of sign-off's run and of the shift IR.
signoff: gds
	$(MAKE) -k -j 2 signoff-run own-checks; status=$$?; \
	$(MAKE) -k CPUS=$(OWN_CPUS) current-density views results spare-list || status=1; exit $$status

signoff-run:
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) --record

# The routing-layer check's bad case puts its TopMetal1 wire on the final
# layout itself.
own-checks:
	$(MAKE) -k CPUS=$(OWN_CPUS) REPORT_CPUS=$(OWN_CPUS) LAYER_BAD_DB=$(BUILD)/6_final.odb $(OWN_CHECKS)

xcheck:
	scripts/xcheck.sh

# The spare cluster and revision tie table of the integration notes
spare-list:
	python3 flow/spare_table.py --spares $(BUILD)/reports/spares.txt --revision $(BUILD)/reports/revision_ties.txt \
	  --run "$(RESULTS_RUN)" --out doc/spares.rst

# Standard-cell area of each cause from placement to the final layout
AREA_STAGES := placement=$(BUILD)/3_place.odb tree=$(BUILD)/4_1_balance.odb hold=$(BUILD)/4_cts.odb \
               groute=$(BUILD)/5_1_grt.odb route=$(BUILD)/5_2_route.odb final=$(BUILD)/6_final.odb

area-causes:
	@mkdir -p build/reports
	AREA_STAGES="$(AREA_STAGES)" AREA_OUT=build/reports/area_causes.txt $(OPENROAD) scripts/area_causes.tcl
