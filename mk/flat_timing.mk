FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_THREADS ?= 4
FLAT_TOP ?= $(BUILD)/sardana_duc
FLAT_PARTITION ?= $(BUILD)/duc_partition
FLAT_TOP_SPEF ?= $(FLAT_TOP)/final.spef
FLAT_PARTITION_SPEF ?= $(FLAT_PARTITION)/final.spef
# INSTANCE=FILE pairs, one for each partition instance, in place of FLAT_PARTITION_SPEF
FLAT_INSTANCE_SPEFS ?=
FLAT_SDC_func ?= $(SDC_sardana_duc)
FLAT_SDC_shift ?= $(SHIFT_SDC_sardana_duc)
FLAT_LIBERTY_slow = $(LIBERTY)
FLAT_LIBERTY_fast = $(LIBERTY_FAST)
FLAT_RUNS := slow-func slow-shift fast-func fast-shift

# HOLD_FLOW=1 takes the routed levels as they stand
HOLD_FLOW ?=
flat_partition_spefs = $(if $(FLAT_INSTANCE_SPEFS),$(foreach pair,$(FLAT_INSTANCE_SPEFS),$(lastword $(subst =, ,$(pair)))), \
  $(FLAT_PARTITION_SPEF))
flat_inputs = $(if $(HOLD_FLOW),FORCE,$(FLAT_TOP)/final.v $(FLAT_TOP_SPEF) $(FLAT_PARTITION)/final.v \
  $(flat_partition_spefs))
flat_corner = $(word 1,$(subst -, ,$(1)))
flat_mode = $(word 2,$(subst -, ,$(1)))

.PHONY: flat-timing $(foreach run,$(FLAT_RUNS),flat-timing-$(run))

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run).log)
	@grep -h "^FLAT TIMING" $^
	@test -z "$$(grep -L '^FLAT TIMING PASS' $^)"

$(foreach run,$(FLAT_RUNS),flat-timing-$(run)): flat-timing-%: $(FLAT_OUT)/%.log
	@grep -h "^FLAT TIMING" $<
	@grep -q "^FLAT TIMING PASS" $<

# A run that stops before its verdict gets a FAIL line in its log.
$(FLAT_OUT)/%.log: THREADS = $(FLAT_THREADS)
$(FLAT_OUT)/%.log: $(flat_inputs) scripts/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	CORNER=$(call flat_corner,$*) MODE=$(call flat_mode,$*) LIBERTY="$(FLAT_LIBERTY_$(call flat_corner,$*))" \
	  LEF="$(KIT_LEF) $(MACRO_LEF)" TOP_NETLIST=$(FLAT_TOP)/final.v TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PARTITION_NETLIST=$(FLAT_PARTITION)/final.v PARTITION_SPEF=$(FLAT_PARTITION_SPEF) INSTANCE_SPEFS="$(FLAT_INSTANCE_SPEFS)" \
	  SDC=$(FLAT_SDC_$(call flat_mode,$*)) REPORT=$(@D)/$*.rpt \
	  $(LAYOUT) scripts/flat_timing.tcl > $@ 2>&1; \
	  status=$$?; grep -q "^FLAT TIMING" $@ || { tail -20 $@; \
	  echo "FLAT TIMING FAIL $(call flat_corner,$*) $(call flat_mode,$*): the run stopped with exit code $$status" >> $@; }
