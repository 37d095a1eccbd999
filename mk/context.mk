CONTEXT := build/context
CONTEXT_THREADS ?= 4
CONTEXT_ENDPOINTS ?= 200
CONTEXT_PARTITION := $(LEAK)/duc_partition
CONTEXT_TOP := $(STRIP)/sardana_duc
CONTEXT_INSTANCES ?= u_part0 u_part1 u_part2 u_part3

# release 1.4's flat timing on the partition's own extraction, in ps
CONTEXT_FLAT_SETUP := 7.7
CONTEXT_FLAT_HOLD := 11.5

.PHONY: context-extraction context-timing context-flat-timing

# The layouts are taken as they stand when HOLD_FLOW=1. Their checksums decide whether the context
# DEFs are written again.
$(CONTEXT)/inputs.sum: $(call held,$(CONTEXT_TOP)/final.def) $(call held,$(CONTEXT_PARTITION)/final.def) FORCE
	@mkdir -p $(@D)
	@sha256sum $(CONTEXT_TOP)/final.def $(CONTEXT_PARTITION)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the partition's DEF with the top's shapes above one instance, in the partition's coordinates
$(CONTEXT)/%/context.def: $(CONTEXT)/inputs.sum scripts/context_def.py
	@mkdir -p $(@D)
	python3 scripts/context_def.py --top $(CONTEXT_TOP)/final.def --partition $(CONTEXT_PARTITION)/final.def \
	  --tech-lef $(firstword $(KIT_LEF)) --instance $* --out $@ --shapes $(@D)/shapes.txt \
	  > $(@D)/context_def.log 2>&1 || (tail -20 $(@D)/context_def.log; exit 1)
	@grep "^context def: M7" $(@D)/context_def.log
$(CONTEXT)/%/shapes.txt: $(CONTEXT)/%/context.def ;

# the partition alone, for the comparison
$(CONTEXT)/alone/context.def: $(CONTEXT)/inputs.sum
	@mkdir -p $(@D)
	ln -sfn ../../$(patsubst build/%,%,$(CONTEXT_PARTITION))/final.def $@

# the open extractor with sign-off's rules and via resistances
$(CONTEXT)/%/context.spef: $(CONTEXT)/%/context.def flow/extract.tcl
	LEF="$(LEF_duc_partition)" DEF=$< SPEF=$@ RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl openroad -no_splash -threads $(CONTEXT_THREADS) -exit flow/extract.tcl \
	  > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)
	@grep -h "RCX-0045" $(@D)/extract.log

context-extraction: $(foreach instance,alone $(CONTEXT_INSTANCES),$(CONTEXT)/$(instance)/context.spef)

# Partition timing on its own extraction and on each instance's, in both modes at both corners. A
# run that stops before its verdict, or a report without one of its sections, gets a FAIL line.
CONTEXT_SECTIONS := $(foreach mode,func shift,$(foreach check,setup hold,$(foreach corner,slow fast,$(check)-$(mode)-$(corner))))
$(CONTEXT)/%/timing.log: THREADS = $(CONTEXT_THREADS)
$(CONTEXT)/%/timing.log: $(CONTEXT)/alone/context.spef $(CONTEXT)/%/context.spef $(CONTEXT)/%/shapes.txt \
    $(call held,$(CONTEXT_PARTITION)/final.odb) $(SDC_duc_partition) $(SHIFT_SDC_duc_partition) scripts/context_timing.tcl FORCE
	LEVEL=duc_partition INSTANCE=$* IN_DB=$(CONTEXT_PARTITION)/final.odb SDC=$(SDC_duc_partition) \
	  SHIFT_SDC=$(SHIFT_SDC_duc_partition) LIBERTY="$(LIBERTY)" LIBERTY_FAST="$(LIBERTY_FAST)" \
	  BEFORE_SPEF=$(CONTEXT)/alone/context.spef AFTER_SPEF=$(@D)/context.spef SHAPES=$(@D)/shapes.txt \
	  ENDPOINTS=$(CONTEXT_ENDPOINTS) REPORT=$(@D)/timing.rpt \
	  $(LAYOUT) scripts/context_timing.tcl > $@ 2>&1; \
	  status=$$?; grep -q "^CONTEXT TIMING" $@ || { tail -20 $@; \
	  echo "CONTEXT TIMING FAIL $*: the run stopped with exit code $$status" >> $@; }
	@for section in $(CONTEXT_SECTIONS); do \
	  grep -q "^section $$section" $(@D)/timing.rpt 2>/dev/null || \
	  echo "CONTEXT TIMING FAIL $*: no section $$section in $(@D)/timing.rpt" >> $@; \
	done

context-timing: $(foreach instance,$(CONTEXT_INSTANCES),$(CONTEXT)/$(instance)/timing.log)
	@grep -h "^CONTEXT TIMING" $^
	@test -z "$$(grep -L '^CONTEXT TIMING PASS' $^)"
	@! grep -q "^CONTEXT TIMING FAIL" $^

# Flat timing of the strip stage's top with each instance on its own context extraction. The worst
# slack between registers over both modes must not fall below release 1.4's.
CONTEXT_SPEFS := $(foreach instance,$(CONTEXT_INSTANCES),$(instance)=$(CONTEXT)/$(instance)/context.spef)
CONTEXT_FLAT_LOGS := $(foreach run,$(FLAT_RUNS),$(CONTEXT)/flat_timing/$(run).log)
context-flat-timing: $(foreach instance,$(CONTEXT_INSTANCES),$(CONTEXT)/$(instance)/context.spef) \
    $(call held,$(CONTEXT_TOP)/final.v) $(call held,$(CONTEXT_TOP)/final.spef)
	@status=0; \
	$(MAKE) flat-timing FLAT_TOP=$(CONTEXT_TOP) FLAT_PARTITION=$(CONTEXT_PARTITION) FLAT_INSTANCE_SPEFS="$(CONTEXT_SPEFS)" \
	  FLAT_OUT=$(CONTEXT)/flat_timing HOLD_FLOW=1 || status=1; \
	setup=$$(grep -ho "setup WNS [-0-9.]* ps between" $(CONTEXT_FLAT_LOGS) | awk '{print $$3}' | sort -g | head -1); \
	hold=$$(grep -ho "hold WNS [-0-9.]* ps between" $(CONTEXT_FLAT_LOGS) | awk '{print $$3}' | sort -g | head -1); \
	echo "context flat timing: setup $$setup ps, hold $$hold ps between registers; release 1.4 $(CONTEXT_FLAT_SETUP) and $(CONTEXT_FLAT_HOLD) ps"; \
	awk -v setup="$$setup" -v hold="$$hold" 'BEGIN { exit !(setup != "" && hold != "" && \
	  setup + 0 >= $(CONTEXT_FLAT_SETUP) && hold + 0 >= $(CONTEXT_FLAT_HOLD)) }' || \
	  { echo "CONTEXT FLAT TIMING FAIL: below release 1.4, paths in $(CONTEXT)/flat_timing/*.rpt"; status=1; }; \
	test $$status = 0 && echo "CONTEXT FLAT TIMING PASS"; \
	exit $$status
