# ------------------------------------------------------------------
# decap.mk    Decap trial on the final layout, with its DRC
# ------------------------------------------------------------------

.PHONY: decap-trial

DECAP_DB          ?= build/flow/6_final.odb
DECAP_CONTROL_DEF ?= $(DECAP_DB:.odb=.def)
DECAP_OUT         ?= build/decap_trial
DECAP_THREADS     ?= 2

KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# Rule tables of the layers that a decap cell draws, run on the whole die
DECAP_TABLES ?= metal1 cont activ gatpoly nwell psd latchup

# Core windows (left_bottom_right_top in um), four with the most decaps
# and one with the most logic cells. Each is cut with a border and
# checked flat with the kit's whole deck and its extra rules, and only
# items wholly inside the window are counted, because the cut leaves
# broken shapes along the clip's edge.
DECAP_WINDOWS ?= 1200_2000_1400_2200 400_400_600_600 1200_1200_1400_1400 2000_1400_2200_1600 400_600_600_800
DECAP_BORDER  ?= 20

DECAP_LAYOUTS := decap control
DECAP_CLIPS   := $(foreach layout,$(DECAP_LAYOUTS),$(foreach window,$(DECAP_WINDOWS),$(DECAP_OUT)/windows/$(layout)_$(window)))
DECAP_RUNS    := $(addsuffix .done,$(addprefix $(DECAP_OUT)/die/,$(DECAP_LAYOUTS)) $(DECAP_CLIPS))

# Layouts kept for viewing the items
.SECONDARY: $(addprefix $(DECAP_OUT)/,$(addsuffix .gds,$(DECAP_LAYOUTS))) $(addsuffix .gds,$(DECAP_CLIPS))

# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------

# The database is read as it stands, so that a trial never starts a
# rebuild of the flow.
$(DECAP_OUT)/decap.def: scripts/decap_trial.tcl
	@mkdir -p $(@D)
	test -f $(DECAP_DB)
	THREADS=$(DECAP_THREADS) DECAP_DB=$(DECAP_DB) DECAP_OUT=$(DECAP_OUT) \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit -log $(DECAP_OUT)/decap_trial.log scripts/decap_trial.tcl > /dev/null
	grep -E "^sg13g2_(decap|fill)" $(DECAP_OUT)/decap_trial.log

$(DECAP_OUT)/control.def:
	@mkdir -p $(@D)
	test -f $(DECAP_CONTROL_DEF)
	ln -sf $(abspath $(DECAP_CONTROL_DEF)) $@

# Stream-out as the flow's own, without seal ring and fill
$(DECAP_OUT)/%.gds: $(DECAP_OUT)/%.def flow/gds.py
	taskset -c $(CPUS) python3 flow/gds.py --def $< --top naxos_umb --map $(LAYER_MAP) \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --out $@ > $(DECAP_OUT)/$*_stream.log 2>&1 || { cat $(DECAP_OUT)/$*_stream.log; exit 1; }
	tail -n 2 $(DECAP_OUT)/$*_stream.log

$(DECAP_OUT)/windows/%.gds: $(DECAP_OUT)/decap.gds $(DECAP_OUT)/control.gds
	@mkdir -p $(@D)
	set -- $$(echo $* | tr _ ' ') && \
	taskset -c $(CPUS) strmclip -t naxos_umb -x naxos_umb \
	  -r $$(($$2 - $(DECAP_BORDER))),$$(($$3 - $(DECAP_BORDER))),$$(($$4 + $(DECAP_BORDER))),$$(($$5 + $(DECAP_BORDER))) \
	  $(DECAP_OUT)/$$1.gds $@

# ------------------------------------------------------------------
# DRC
# ------------------------------------------------------------------
# The kit's runner exits with 1 on violations and on a failed deck
# alike, and it skips a table whose run raised. A run counts only when
# every deck's own log ends with its completion line.

$(DECAP_OUT)/die/%.done: $(DECAP_OUT)/%.gds
	rm -rf $(DECAP_OUT)/die/$* && mkdir -p $(DECAP_OUT)/die/$*
	cd $(DECAP_OUT)/die/$* && taskset -c $(CPUS) python3 $(KIT_DRC) --path=$(abspath $<) --topcell=naxos_umb \
	  --run_dir=. --run_mode=deep --mp=1 --density_thr=$(DECAP_THREADS) $(addprefix --table=,$(DECAP_TABLES)) > run.txt 2>&1; \
	  grep -h "completed in" $*_naxos_umb_$(subst $() ,_,$(DECAP_TABLES)).log
	ln -sf $*/$*_naxos_umb_$(subst $() ,_,$(DECAP_TABLES)).lyrdb $(DECAP_OUT)/die/$*.lyrdb
	test -s $(DECAP_OUT)/die/$*.lyrdb
	touch $@

$(DECAP_OUT)/windows/%.done: $(DECAP_OUT)/windows/%.gds
	rm -rf $(DECAP_OUT)/windows/$* && mkdir -p $(DECAP_OUT)/windows/$*
	cd $(DECAP_OUT)/windows/$* && taskset -c $(CPUS) python3 $(KIT_DRC) --path=$(abspath $<) --topcell=naxos_umb \
	  --run_dir=. --run_mode=flat --mp=1 --density_thr=$(DECAP_THREADS) --no_density > run.txt 2>&1; \
	  grep -h "completed in" $*_naxos_umb_main.log $*_naxos_umb_sg13g2_maximal.log
	ln -sf $*/$*_naxos_umb_full.lyrdb $(DECAP_OUT)/windows/$*.lyrdb
	test -s $(DECAP_OUT)/windows/$*.lyrdb
	touch $@

# ------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------

# Items of each rule in a results database, rules without items as 0.
# Given a box (left bottom right top), only items wholly inside it.
DRC_COUNTS = awk -v box="$(1)" 'BEGIN {boxed = split(box, edge, " ") == 4} \
  previous ~ /^ *<category>$$/ && /<name>/ {rule = $$0; gsub(/.*<name>|<\/name>.*/, "", rule); count[rule] += 0} \
  /<category>.*<\/category>/ {rule = $$0; gsub(/.*<category>'"'"'?|'"'"'?<\/category>.*/, "", rule); count[rule] += 0; item = 1} \
  /<value>/ && item {item = 0; inside = 1; \
    if (boxed) {points = $$0; sub(/.*<value>[^:]*:/, "", points); gsub(/[()|;\/]|<.*/, " ", points); \
      pairs = split(points, pair, " "); \
      for (i = 1; i <= pairs; i++) {split(pair[i], xy, ","); \
        if (xy[1] < edge[1] || xy[1] > edge[3] || xy[2] < edge[2] || xy[2] > edge[4]) inside = 0}} \
    count[rule] += inside} \
  {previous = $$0} END {for (rule in count) print rule, count[rule]}'

# Two count files side by side, control first
DRC_TABLE = LC_ALL=C join -a 1 -a 2 -e 0 -o 0,1.2,2.2

decap-trial: $(DECAP_RUNS)
	cd $(DECAP_OUT)/die && for layout in $(DECAP_LAYOUTS); do $(call DRC_COUNTS,) $$layout.lyrdb | LC_ALL=C sort > $$layout.counts; test -s $$layout.counts; done
	@echo "Whole die, tables $(DECAP_TABLES)"
	@$(DRC_TABLE) $(DECAP_OUT)/die/control.counts $(DECAP_OUT)/die/decap.counts | \
	  awk 'BEGIN {printf "%-16s %9s %9s\n", "rule", "control", "decap"} {printf "%-16s %9d %9d\n", $$1, $$2, $$3}'
	cd $(DECAP_OUT)/windows && for layout in $(DECAP_LAYOUTS); do \
	  for window in $(DECAP_WINDOWS); do $(call DRC_COUNTS,$$(echo $$window | tr _ ' ')) $${layout}_$$window.lyrdb; done | \
	  awk '{count[$$1] += $$2} END {for (rule in count) print rule, count[rule]}' | LC_ALL=C sort > $$layout.counts; test -s $$layout.counts; done
	@echo "Windows $(DECAP_WINDOWS), whole deck, items inside the windows"
	@$(DRC_TABLE) $(DECAP_OUT)/windows/control.counts $(DECAP_OUT)/windows/decap.counts | \
	  awk 'BEGIN {printf "%-16s %9s %9s\n", "rule", "control", "decap"} $$2 + $$3 > 0 {printf "%-16s %9d %9d\n", $$1, $$2, $$3} \
	       $$2 + $$3 == 0 {clean++} END {printf "%d rules without items in either\n", clean}'
