CLOCK_SLEW_FLOW ?= $(BUILD)
CLOCK_SLEW_THREADS ?= 4
CLOCK_SLEW_SDC_duc_partition_func ?= $(SDC_duc_partition)
CLOCK_SLEW_SDC_duc_partition_shift ?= $(SHIFT_SDC_duc_partition)
CLOCK_SLEW_SDC_sardana_duc_func ?= $(SDC_sardana_duc)
CLOCK_SLEW_SDC_sardana_duc_shift ?= $(SHIFT_SDC_sardana_duc)

# Parasitics of each level's final layout from the open extractor with the platform's via
# resistances (flow/extract.tcl), which gave sign-off's delays at every endpoint that make
# extraction-correlation compares. A release's own make target names its files; otherwise the
# final DEF of the flow folder is extracted beside it.
CLOCK_SLEW_SPEF_duc_partition ?= $(CLOCK_SLEW_FLOW)/duc_partition/open.spef
CLOCK_SLEW_SPEF_sardana_duc ?= $(CLOCK_SLEW_FLOW)/sardana_duc/open.spef
# the recovered partition of release 1.3, which the tops of releases 1.3 to 1.6 hold
CLOCK_SLEW_OPEN_PARTITION = CLOCK_SLEW_SPEF_duc_partition=$(EXTRACTION_OUT)/duc_partition/open.spef

$(CLOCK_SLEW_FLOW)/%/open.spef: $(CLOCK_SLEW_FLOW)/%/final.def flow/extract.tcl
	LEF="$(LEF_$*)" DEF=$< SPEF=$@ RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl openroad -no_splash -threads $(CLOCK_SLEW_THREADS) -exit flow/extract.tcl \
	  > $(@D)/open_extract.log 2>&1 || (tail -20 $(@D)/open_extract.log; rm -f $@; exit 1)

# partition views for the top
CLOCK_SLEW_VIEWS = $(CLOCK_SLEW_FLOW)/duc_partition/views
CLOCK_SLEW_VIEWS_sardana_duc = $(CLOCK_SLEW_VIEWS)/duc_partition_ss.lib $(CLOCK_SLEW_VIEWS)/duc_partition_ff.lib
CLOCK_SLEW_LIBERTY_sardana_duc = LIBERTY="$(LIBERTY) $(CLOCK_SLEW_VIEWS)/duc_partition_ss.lib" \
  LIBERTY_FAST="$(LIBERTY_FAST) $(CLOCK_SLEW_VIEWS)/duc_partition_ff.lib"

.PHONY: clock-slew $(foreach level,$(LEVELS),clock-slew-$(level))

clock-slew: $(foreach level,$(LEVELS),clock-slew-$(level))

$(foreach level,$(LEVELS),clock-slew-$(level)): clock-slew-%: $(CLOCK_SLEW_FLOW)/%/clock_slew_func.txt \
    $(CLOCK_SLEW_FLOW)/%/clock_slew_shift.txt
	@grep -h "^CLOCK SLEW" $^
	@for report in $^; do grep -q "^CLOCK SLEW PASS" $$report || exit 1; done

# Secondary expansion is needed because the SDC and partition view variables are named by level.
.SECONDEXPANSION:
define clock_slew
@rm -f $@
LEVEL=$* OUT=$(@D) IN_DB=$< SPEF=$(CLOCK_SLEW_SPEF_$*) SDC=$(CLOCK_SLEW_SDC_$*_$(1)) MODE=$(1) REPORT=$@ \
  $(CLOCK_SLEW_LIBERTY_$*) \
  $(LAYOUT) scripts/clock_slew.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
endef
$(CLOCK_SLEW_FLOW)/%/clock_slew_func.txt: THREADS = $(CLOCK_SLEW_THREADS)
$(CLOCK_SLEW_FLOW)/%/clock_slew_func.txt: $(CLOCK_SLEW_FLOW)/%/final.odb $$(CLOCK_SLEW_SPEF_$$*) $$(CLOCK_SLEW_SDC_$$*_func) \
    $$(CLOCK_SLEW_VIEWS_$$*) scripts/clock_slew.tcl flow/corners.tcl flow/load.tcl $(LAYOUT_HOOKS)
	$(call clock_slew,func)
$(CLOCK_SLEW_FLOW)/%/clock_slew_shift.txt: THREADS = $(CLOCK_SLEW_THREADS)
$(CLOCK_SLEW_FLOW)/%/clock_slew_shift.txt: $(CLOCK_SLEW_FLOW)/%/final.odb $$(CLOCK_SLEW_SPEF_$$*) $$(CLOCK_SLEW_SDC_$$*_shift) \
    $$(CLOCK_SLEW_VIEWS_$$*) scripts/clock_slew.tcl flow/corners.tcl flow/load.tcl $(LAYOUT_HOOKS)
	$(call clock_slew,shift)
