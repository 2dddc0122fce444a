# ------------------------------------------------------------------
# views.mk    Hand-off views of the final database
# ------------------------------------------------------------------

.PHONY: views

VIEWS        := build/views
VIEW_CORNERS := $(shell echo 'source flow/settings.tcl; puts [dict keys $$corners]' | tclsh)
VIEW_MODES   := func mbist capture shift
VIEW_SDC     := $(wildcard constraints/*.sdc)

VIEW_FILES   := $(VIEWS)/naxos_umb.lef $(VIEWS)/naxos_umb.v $(VIEWS)/naxos_umb.spef \
                $(VIEW_CORNERS:%=$(VIEWS)/naxos_umb_%.lib) $(VIEW_MODES:%=$(VIEWS)/naxos_umb_%.sdc)

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

$(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

$(VIEWS)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VIEW_SCRIPTS := flow/views.tcl flow/settings.tcl flow/backend.tcl

$(VIEWS)/abstract.inputs:   $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
$(VIEWS)/netlist.inputs:    $(BUILD)/6_final.v
$(VIEWS)/parasitics.inputs: $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
$(VIEW_CORNERS:%=$(VIEWS)/liberty_%.inputs): $(VIEWS)/naxos_umb.v $(VIEWS)/naxos_umb.spef $(VIEW_SCRIPTS) $(VIEW_SDC)
$(VIEW_MODES:%=$(VIEWS)/sdc_%.inputs):       $(BUILD)/6_final.odb $(VIEW_SCRIPTS) $(VIEW_SDC)

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(VIEWS)/naxos_umb.lef: $(VIEWS)/abstract.inputs
	rm -f $@
	VIEW=abstract VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/abstract.log flow/views.tcl
	test -s $@

# The netlist that finish.tcl wrote, without filler cells
$(VIEWS)/naxos_umb.v: $(VIEWS)/netlist.inputs
	rm -f $@
	! grep -q 'sg13g2_fill_' $(BUILD)/6_final.v
	cp $(BUILD)/6_final.v $@
	test -s $@

$(VIEWS)/naxos_umb.spef: $(VIEWS)/parasitics.inputs
	rm -f $@
	VIEW=parasitics VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/parasitics.log flow/views.tcl
	test -s $@

# One corner a session, each side of the inout pads in a session of its
# own. A Liberty view is only written from constraints without a
# driving cell.
$(VIEWS)/naxos_umb_%.lib: $(VIEWS)/liberty_%.inputs $(VIEWS)/naxos_umb_func.sdc
	rm -f $@ $(VIEWS)/parts/naxos_umb_$*_input.lib $(VIEWS)/parts/naxos_umb_$*_output.lib
	! grep -q '^set_driving_cell' $(VIEWS)/naxos_umb_func.sdc
	VIEW=liberty SIDE=input CORNER=$* VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/liberty_$*_input.log flow/views.tcl
	VIEW=liberty SIDE=output CORNER=$* VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/liberty_$*_output.log flow/views.tcl
	test -s $@
	echo 'read_liberty $@' | $(OPENROAD) /dev/stdin

$(VIEWS)/naxos_umb_%.sdc: $(VIEWS)/sdc_%.inputs
	rm -f $@
	VIEW=sdc MODE=$* VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/sdc_$*.log flow/views.tcl
	test -s $@

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)
