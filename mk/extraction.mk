EXTRACTION_OUT ?= build/extraction
EXTRACTION_THREADS ?= 4
EXTRACTION_ENDPOINTS ?= 200
EXTRACTION_TOLERANCE ?= 2

# sign-off's extraction of the released layouts that the recovery starts from, whose wires
# release 1.3 keeps; make signoff builds them
SIGNOFF_PARASITICS_duc_partition ?= $(LEAK)/start/duc_partition/parasitics
SIGNOFF_PARASITICS_sardana_duc ?= $(LEAK)/start/sardana_duc/parasitics
EXTRACTION_SPEF_duc_partition ?= $(LEAK)/duc_partition/final.spef
EXTRACTION_SPEF_sardana_duc ?= $(LEAK)/sardana_duc/final.spef

EXTRACTION_LIBERTY_duc_partition = LIBERTY="$(LIBERTY)" LIBERTY_FAST="$(LIBERTY_FAST)"
EXTRACTION_LIBERTY_sardana_duc = LIBERTY="$(LIBERTY) $(LEAK)/duc_partition/views/duc_partition_ss.lib" \
  LIBERTY_FAST="$(LIBERTY_FAST) $(LEAK)/duc_partition/views/duc_partition_ff.lib"

.PHONY: extraction-correlation $(foreach level,$(LEVELS),extraction-correlation-$(level))

extraction-correlation: $(foreach level,$(LEVELS),$(EXTRACTION_OUT)/$(level)/correlation.log)
	@grep -h "^EXTRACTION CORRELATION" $^
	@test -z "$$(grep -L '^EXTRACTION CORRELATION PASS' $^)"
	@! grep -q "^EXTRACTION CORRELATION FAIL" $^

$(foreach level,$(LEVELS),extraction-correlation-$(level)): extraction-correlation-%: $(EXTRACTION_OUT)/%/correlation.log
	@grep -h "^EXTRACTION CORRELATION" $<
	@grep -q "^EXTRACTION CORRELATION PASS" $<
	@! grep -q "^EXTRACTION CORRELATION FAIL" $<

# the open extractor on the same layout, as the grid stage of release 1.4 runs it
$(EXTRACTION_OUT)/%/open.spef: $$(call leak_input,$$*,final.def) flow/extract.tcl
	@mkdir -p $(@D)
	LEF="$(LEF_$*)" DEF=$(LEAK)/$*/final.def SPEF=$@ RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl openroad -no_splash -threads $(EXTRACTION_THREADS) -exit flow/extract.tcl \
	  > $(@D)/open_extract.log 2>&1 || (tail -20 $(@D)/open_extract.log; exit 1)

# The report must hold both checks. A run that stops before its verdict, or a report without one
# of them, gets a FAIL line in its log.
$(EXTRACTION_OUT)/%/correlation.log: THREADS = $(EXTRACTION_THREADS)
$(EXTRACTION_OUT)/%/correlation.log: $$(call leak_input,$$*,final.odb) $(EXTRACTION_OUT)/%/open.spef $$(call held,$$(LEAK)/start/$$*/parasitics/SS.spef) \
    scripts/extraction_correlation.tcl $(EXTRACTION_HOOKS) FORCE
	@mkdir -p $(@D)
	LEVEL=$* IN_DB=$(LEAK)/$*/final.odb SDC=$(SDC_$*) $(EXTRACTION_LIBERTY_$*) \
	  SIGNOFF_SPEF=$(SIGNOFF_PARASITICS_$*)/SS.spef SIGNOFF_FAST_SPEF=$(SIGNOFF_PARASITICS_$*)/FF.spef \
	  FLOW_SPEF=$(EXTRACTION_SPEF_$*) MATCHED_SPEF=$(@D)/matched.spef OPEN_SPEF=$(@D)/open.spef REPORT=$(@D)/correlation.rpt \
	  ENDPOINTS=$(EXTRACTION_ENDPOINTS) TOLERANCE=$(EXTRACTION_TOLERANCE) \
	  $(LAYOUT) scripts/extraction_correlation.tcl > $@ 2>&1; \
	  status=$$?; grep -q "^EXTRACTION CORRELATION" $@ || { tail -20 $@; \
	  echo "EXTRACTION CORRELATION FAIL $*: the run stopped with exit code $$status" >> $@; }
	@for section in "^setup at slow corner" "^hold at fast corner"; do \
	  grep -q "$$section" $(@D)/correlation.rpt 2>/dev/null || \
	  echo "EXTRACTION CORRELATION FAIL $*: no section '$$section' in $(@D)/correlation.rpt" >> $@; \
	done
