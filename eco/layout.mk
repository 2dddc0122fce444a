# ------------------------------------------------------------------
# layout.mk    GDS and hand-off views of an ECO's layout
# ------------------------------------------------------------------
# Run from the ECO's source folder, where build/flow is the ECO's own
# build folder, so that the release's rules serve it unchanged.

.DEFAULT_GOAL := gds

include flow/config.mk
include flow/finish.mk
include flow/views.mk

.PHONY: FORCE

%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
