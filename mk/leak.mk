LEAK := build/leak

# 2% of the core_clk period, in ps
LEAK_MARGIN := 13.6

# threshold voltage swaps on the released routed databases: the partition of release 1.1, the top of release 1.2
LEAK_START_duc_partition := $(BUILD)/duc_partition
LEAK_START_sardana_duc := $(ECO)
LEAK_VIEW_TIMING_duc_partition :=
LEAK_VIEW_TIMING_sardana_duc = LIBERTY="$(LIBERTY) $(LEAK)/duc_partition/views/duc_partition_ss.lib" \
  LIBERTY_FAST="$(LIBERTY_FAST) $(LEAK)/duc_partition/views/duc_partition_ff.lib"
LEAK_INPUTS_duc_partition :=
LEAK_INPUTS_sardana_duc := $(LEAK)/duc_partition/views/duc_partition_ss.lib $(LEAK)/duc_partition/views/duc_partition_ff.lib

# sign-off's own extraction of each released layout, which the swaps leave unchanged
LEAK_RELEASE_duc_partition := duc_partition
LEAK_RELEASE_sardana_duc := sardana_duc_eco
$(LEAK)/start/%/parasitics/SS.spef: $$(LEAK_START_$$*)/final.def $$(LEAK_START_$$*)/final.gds \
    signoff/$$(LEAK_RELEASE_$$*).toml | eco-src
	@mkdir -p $(LEAK)/start
	$(SIGNOFF) run signoff/$(LEAK_RELEASE_$*).toml --only parasitics -j $(CHECK_THREADS) --out $(LEAK)/start/$* \
	  > $(LEAK)/start/$*.log 2>&1 || { tail -20 $(LEAK)/start/$*.log; exit 1; }
	@grep -q "^PASS  parasitics" $(LEAK)/start/$*.log || { tail -20 $(LEAK)/start/$*.log; exit 1; }
	@test -s $@

$(LEAK)/%/final.sum: $$(LEAK_START_$$*)/final.odb $(LEAK)/start/%/parasitics/SS.spef $$(LEAK_INPUTS_$$*) flow/load.tcl \
    flow/corners.tcl flow/leak_swap.tcl $(LAYOUT_HOOKS) $$(SDC_$$*) $$(SHIFT_SDC_$$*) FORCE
	$(call stamp,$(LIBERTY) $(LIBERTY_FAST) $(DONT_USE) $(LEAK_MARGIN))

$(LEAK)/%/final.odb: $(LEAK)/%/final.sum
	@mkdir -p $(@D)
	@echo "leakage recovery $*"
	LEVEL=$* OUT=$(@D) IN_DB=$(LEAK_START_$*)/final.odb SPEF=$(LEAK)/start/$*/parasitics/SS.spef SDC=$(SDC_$*) \
	  SHIFT_SDC=$(SHIFT_SDC_$*) LEAK_MARGIN=$(LEAK_MARGIN) $(LEAK_VIEW_TIMING_$*) \
	  $(LAYOUT) flow/leak_swap.tcl > $(@D)/leak.log 2>&1 || (tail -40 $(@D)/leak.log; exit 1)
	@grep -h "^leak \|^stage " $(@D)/leak.log
$(LEAK)/%/final.def $(LEAK)/%/final.v $(LEAK)/%/final.spef: $(LEAK)/%/final.odb ;

$(LEAK)/duc_partition/final.gds: $(LEAK)/duc_partition/final.def flow/gds.py
	klayout -zz -rd def_file=$< -rd lefs="$(abspath $(LEF_duc_partition))" -rd cells="$(KIT_GDS)" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=duc_partition -rd out=$@ -r flow/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep -q "^gds: $@," $(@D)/gds.log || (tail -20 $(@D)/gds.log; rm -f $@; exit 1)

$(LEAK)/sardana_duc/final.gds: $(LEAK)/sardana_duc/final.def flow/gds.py $(LEAK)/duc_partition/final.gds \
    $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc))
	klayout -zz -rd def_file=$< -rd lefs="$(abspath $(LEF_sardana_duc))" \
	  -rd cells="$(KIT_GDS) $(abspath $(LEAK)/duc_partition/final.gds $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc)))" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=sardana_duc -rd out=$@ -r flow/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep -q "^gds: $@," $(@D)/gds.log || (tail -20 $(@D)/gds.log; rm -f $@; exit 1)

leak-%: $(LEAK)/%/final.odb ;
leak-gds-%: $(LEAK)/%/final.gds ;
leak: $(LEAK)/duc_partition/final.gds $(LEAK)/sardana_duc/final.gds
.PHONY: leak

# views of both recovered levels; the partition's abstract must equal release 1.2's
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level),$(LEAK),$(LEAK)/duc_partition/views,leak-)))

# each recovered level by threshold flavour
LEAK_PICTURE_SIZE_duc_partition := 800 1290
LEAK_PICTURE_SIZE_sardana_duc := 1800 900
$(LEAK)/%/flavours.png: $(LEAK)/%/final.gds flow/leak_picture.py
	klayout -zz -rd gds=$< -rd image=$@ -rd width=$(word 1,$(LEAK_PICTURE_SIZE_$*)) \
	  -rd height=$(word 2,$(LEAK_PICTURE_SIZE_$*)) -r flow/leak_picture.py > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)
leak-picture: $(foreach level,$(LEVELS),$(LEAK)/$(level)/flavours.png)
.PHONY: leak-picture

leak-handoff: $(call level_views,duc_partition,$(LEAK)) $(call level_views,sardana_duc,$(LEAK)) \
    $(VIEWS)/duc_partition.lef $(ECO_VIEWS)/sardana_duc.lef scripts/lef_compare.py
	python3 scripts/lef_compare.py $(VIEWS)/duc_partition.lef $(LEAK)/duc_partition/views/duc_partition.lef \
	  | tee $(LEAK)/duc_partition/views/lef_compare.txt
	python3 scripts/lef_compare.py $(ECO_VIEWS)/sardana_duc.lef $(LEAK)/sardana_duc/views/sardana_duc.lef \
	  | tee $(LEAK)/sardana_duc/views/lef_compare.txt
	@grep -q "^LEF COMPARE PASS" $(LEAK)/duc_partition/views/lef_compare.txt
	@grep -q "^LEF COMPARE PASS" $(LEAK)/sardana_duc/views/lef_compare.txt
.PHONY: leak-handoff
include mk/leak_checks.mk
