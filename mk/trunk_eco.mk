TRUNK_ECO := build/trunk_eco
TRUNK_TOP := $(TRUNK_ECO)/sardana_duc

# Release 1.7: release 1.6's top with the west core_clk feed laid again as one M6 run and one M7
# run, and the nets in its way routed again on M2 to M7 (flow/trunk_eco_edit.tcl).
TRUNK_NET := core_clk_west_trunk
# the M6 track of the long run in um; empty takes the root stub's (run W3 of the record tried 1.36)
TRUNK_Y ?=
TRUNK_ECO_START := $(RESET_TOP)
# Flavour swaps, instance and cell, on the two paths that the rerouted nets slowed most at SS
# (runs/trunk_eco_1_7.rst, W4 and W5): the overrange monitor's products from the equalizer's output
# and the capture read data.
TRUNK_SWAPS := u_overrange._3233_ OR2x2_ASAP7_75t_SL u_overrange._4214_ FAx1_ASAP7_75t_SL rebuffer5741 BUFx3_ASAP7_75t_SL
TRUNK_ECO_TOP_LAYER := M7
TRUNK_ECO_ENV = LEVEL=sardana_duc OUT=$(TRUNK_TOP) SDC=$(SDC_sardana_duc) SHIFT_SDC=$(SHIFT_SDC_sardana_duc) \
  LEF="$(LEF_sardana_duc)" ECO_NETS=$(TRUNK_TOP)/eco_nets.txt ECO_TOP_LAYER=$(TRUNK_ECO_TOP_LAYER) \
  TRUNK_NET=$(TRUNK_NET) TRUNK_Y=$(TRUNK_Y) TRUNK_SWAPS="$(TRUNK_SWAPS)" $(LEAK_VIEW_TIMING_sardana_duc)
define trunk_eco_stage
@mkdir -p $(TRUNK_TOP)
@echo "trunk eco stage $(3)"
@$(TRUNK_ECO_ENV) $(2) $(LAYOUT) $(1) > $(TRUNK_TOP)/$(3).log 2>&1 || (tail -40 $(TRUNK_TOP)/$(3).log; exit 1)
@grep -h "^eco \|^trunk eco\|^stage \|^final checks" $(TRUNK_TOP)/$(3).log || true
endef

$(TRUNK_TOP)/eco_edit.sum: $(call held,$(TRUNK_ECO_START)/final.odb) flow/trunk_eco_edit.tcl FORCE
	$(call stamp,$(strip $(TRUNK_NET) $(TRUNK_Y)))
$(TRUNK_TOP)/eco_edit.def: $(TRUNK_TOP)/eco_edit.sum
	$(call trunk_eco_stage,flow/trunk_eco_edit.tcl,IN_DB=$(TRUNK_ECO_START)/final.odb,eco_edit)

$(TRUNK_TOP)/eco_route.sum: $(TRUNK_TOP)/eco_edit.def flow/eco_route.tcl FORCE
	$(call stamp,$(TRUNK_ECO_TOP_LAYER))
$(TRUNK_TOP)/eco_route.def: $(TRUNK_TOP)/eco_route.sum
	$(call trunk_eco_stage,flow/eco_route.tcl,EDIT_DEF=$(TRUNK_TOP)/eco_edit.def,route)

$(TRUNK_TOP)/eco_merged.sum: $(TRUNK_TOP)/eco_route.def $(TRUNK_TOP)/eco_edit.def flow/eco_merge.tcl FORCE
	$(call stamp,)
$(TRUNK_TOP)/eco_merged.odb: $(TRUNK_TOP)/eco_merged.sum
	$(call trunk_eco_stage,flow/eco_merge.tcl,EDIT_DEF=$(TRUNK_TOP)/eco_edit.def ROUTE_DEF=$(TRUNK_TOP)/eco_route.def,eco_merge)

$(TRUNK_TOP)/final.sum: $(TRUNK_TOP)/eco_merged.odb flow/load.tcl flow/corners.tcl flow/trunk_eco_finish.tcl \
    $(LAYOUT_HOOKS) $(SDC_sardana_duc) $(SHIFT_SDC_sardana_duc) FORCE
	$(call stamp,$(LIBERTY) $(LIBERTY_FAST) $(DONT_USE) $(TRUNK_SWAPS))
$(TRUNK_TOP)/final.odb: $(TRUNK_TOP)/final.sum
	$(call trunk_eco_stage,flow/trunk_eco_finish.tcl,IN_DB=$(TRUNK_TOP)/eco_merged.odb,final)
$(TRUNK_TOP)/final.def $(TRUNK_TOP)/final.v: $(TRUNK_TOP)/final.odb ;

$(TRUNK_TOP)/final.gds: $(TRUNK_TOP)/final.def flow/gds.py $(call leak_input,duc_partition,final.gds) \
    $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc))
	klayout -zz -rd def_file=$< -rd lefs="$(abspath $(LEF_sardana_duc))" \
	  -rd cells="$(KIT_GDS) $(abspath $(LEAK)/duc_partition/final.gds $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc)))" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=sardana_duc -rd out=$@ -r flow/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep -q "^gds: $@," $(@D)/gds.log || (tail -20 $(@D)/gds.log; rm -f $@; exit 1)

$(TRUNK_TOP)/final.spef: $(TRUNK_TOP)/final.def flow/extract.tcl
	LEF="$(LEF_sardana_duc)" DEF=$< SPEF=$@ RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl openroad -no_splash -threads $(CHECK_THREADS) -exit flow/extract.tcl \
	  > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

trunk-eco-edit: $(TRUNK_TOP)/eco_edit.def
trunk-eco: $(TRUNK_TOP)/final.gds $(TRUNK_TOP)/final.spef
.PHONY: trunk-eco-edit trunk-eco

# project checks of release 1.7's top, whose partition is release 1.3's
TRUNK_CHECKS_DIR := $(TRUNK_ECO)/checks
trunk_input = $(call held,$(TRUNK_TOP)/$(1))
define trunk_check
LEVEL=sardana_duc OUT=$(TRUNK_TOP) IN_DB=$(TRUNK_TOP)/final.odb SDC=$(2) SHIFT_SDC=$(SHIFT_SDC_sardana_duc) MODE=$(3) \
  REPORT=$(4) PARTITION_REPORTS=$(LEAK)/duc_partition $(LEAK_VIEW_TIMING_sardana_duc) \
  $(LAYOUT) $(1) > $(4).log 2>&1 || (tail -20 $(4).log; exit 1)
endef

$(TRUNK_TOP)/clock_report_%.txt: $(call trunk_input,final.odb) scripts/clock_report.tcl flow/corners.tcl $(LAYOUT_HOOKS) \
    $(LEAK)/duc_partition/clock_report_func.txt $(LEAK)/duc_partition/clock_report_shift.txt
	$(call trunk_check,scripts/clock_report.tcl,$(if $(filter func,$*),$(SDC_sardana_duc),$(SHIFT_SDC_sardana_duc)),$*,$@)

trunk-eco-clock-report: $(TRUNK_TOP)/clock_report_func.txt $(TRUNK_TOP)/clock_report_shift.txt
	@grep -H "^CLOCK REPORT" $^
	@! grep -q "^CLOCK REPORT FAIL" $^

trunk-eco-slvt-share: $(call trunk_input,final.odb) scripts/slvt_share.tcl
	$(call trunk_check,scripts/slvt_share.tcl,$(SDC_sardana_duc),func,$(TRUNK_TOP)/slvt_share.txt)
	@tail -2 $(TRUNK_TOP)/slvt_share.txt.log
	@grep -q "^SLVT SHARE PASS" $(TRUNK_TOP)/slvt_share.txt.log

trunk-eco-clock-slew: $(call trunk_input,final.spef) $(EXTRACTION_OUT)/duc_partition/open.spef
	@mkdir -p $(TRUNK_ECO)/flow
	ln -sfn ../../leak/duc_partition $(TRUNK_ECO)/flow/duc_partition
	ln -sfn ../sardana_duc $(TRUNK_ECO)/flow/sardana_duc
	$(MAKE) clock-slew CLOCK_SLEW_FLOW=$(TRUNK_ECO)/flow $(CLOCK_SLEW_OPEN_PARTITION) \
	  CLOCK_SLEW_SPEF_sardana_duc=$(TRUNK_TOP)/final.spef

trunk-eco-flat-timing: $(call trunk_input,final.v) $(call trunk_input,final.spef) $(LEAK)/start/duc_partition/parasitics/SS.spef
	$(MAKE) flat-timing FLAT_TOP=$(TRUNK_TOP) FLAT_PARTITION=$(LEAK)/duc_partition \
	  FLAT_PARTITION_SPEF=$(LEAK)/start/duc_partition/parasitics/SS.spef FLAT_OUT=$(TRUNK_CHECKS_DIR)/flat_timing HOLD_FLOW=1

trunk-eco-check-floorplan: $(call trunk_input,final.odb) scripts/check_floorplan.tcl
	LEVEL=sardana_duc IN_DB=$(TRUNK_TOP)/final.odb SDC=$(SDC_sardana_duc) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(TRUNK_TOP)/check_floorplan.log
	@grep -q "^FLOORPLAN CHECK PASS" $(TRUNK_TOP)/check_floorplan.log

# The netlist is release 1.6's with the flavour swaps, which keep each cell's function.
trunk-eco-netlist: $(call trunk_input,final.v) $(call reset_input,final.v) scripts/netlist_swaps.py
	python3 scripts/netlist_swaps.py $(RESET_TOP)/final.v $(TRUNK_TOP)/final.v \
	  $(foreach index,$(shell seq 1 2 $(words $(TRUNK_SWAPS))),--swap $(word $(index),$(TRUNK_SWAPS)) \
	  $(word $(shell expr $(index) + 1),$(TRUNK_SWAPS)))

# Every net off the list keeps its wires; the trunk and the nets in its way are wired on M1 to M7.
trunk-eco-wires: $(call trunk_input,final.def) $(call reset_input,final.def) scripts/eco_wires.py
	@mkdir -p $(TRUNK_CHECKS_DIR)
	cat $(TRUNK_TOP)/trunk_net.txt $(TRUNK_TOP)/eco_nets.txt > $(TRUNK_CHECKS_DIR)/wired_nets.txt
	python3 scripts/eco_wires.py $(RESET_TOP)/final.def $(TRUNK_TOP)/final.def --nets $(TRUNK_CHECKS_DIR)/wired_nets.txt \
	  --layers M1 M2 M3 M4 M5 M6 M7 | tee $(TRUNK_CHECKS_DIR)/wires.txt
	@grep -q "^ECO WIRES PASS" $(TRUNK_CHECKS_DIR)/wires.txt

# against release 1.6's top: M2 to M7 with their vias and the threshold-voltage implants of the
# swapped cells may differ; M8, M9 and every other cell layer not
TRUNK_XOR_ALLOWED := $(RESET_XOR_ALLOWED) $(LEAK_XOR_ALLOWED)
trunk-eco-xor: $(call trunk_input,final.gds) $(call reset_input,final.gds) scripts/gds_xor.py
	@mkdir -p $(TRUNK_CHECKS_DIR)
	klayout -zz -r scripts/gds_xor.py -rd a=$(RESET_TOP)/final.gds -rd b=$(TRUNK_TOP)/final.gds -rd top=sardana_duc \
	  -rd allowed="$(TRUNK_XOR_ALLOWED)" -rd threads=$(CHECK_THREADS) > $(TRUNK_CHECKS_DIR)/xor_sardana_duc.log 2>&1 \
	  || { grep -v " same$$" $(TRUNK_CHECKS_DIR)/xor_sardana_duc.log | tail -20; exit 1; }
	@grep -v " same$$" $(TRUNK_CHECKS_DIR)/xor_sardana_duc.log
	@grep -q "^GDS XOR PASS" $(TRUNK_CHECKS_DIR)/xor_sardana_duc.log

TRUNK_ECO_CHECKS := trunk-eco-clock-report trunk-eco-slvt-share trunk-eco-clock-slew trunk-eco-flat-timing \
  trunk-eco-check-floorplan trunk-eco-netlist trunk-eco-wires trunk-eco-xor
trunk-eco-checks: $(TRUNK_ECO_CHECKS)
.PHONY: trunk-eco-clock-report trunk-eco-slvt-share trunk-eco-clock-slew trunk-eco-flat-timing trunk-eco-check-floorplan \
  trunk-eco-netlist trunk-eco-wires trunk-eco-xor trunk-eco-checks

# hand-off views of release 1.7's top; its abstract must equal release 1.6's
$(eval $(call view_rules,sardana_duc,$(TRUNK_ECO),$(LEAK)/duc_partition/views,trunk-eco-))
trunk-eco-handoff: trunk-eco-views-sardana_duc reset-eco-views-sardana_duc scripts/lef_compare.py
	python3 scripts/lef_compare.py $(RESET_TOP)/views/sardana_duc.lef $(TRUNK_TOP)/views/sardana_duc.lef \
	  | tee $(TRUNK_TOP)/views/lef_compare.txt
	@grep -q "^LEF COMPARE PASS" $(TRUNK_TOP)/views/lef_compare.txt
.PHONY: trunk-eco-handoff

# release 1.7's routed top with the new trunk wire and the rerouted wires marked, and a detail of
# the west feed
$(TRUNK_TOP)/routed.png: $(call trunk_input,final.gds) $(call trunk_input,final.odb) flow/eco_picture.py
	klayout -zz -rd gds=$(TRUNK_TOP)/final.gds -rd marks=$(TRUNK_TOP)/eco_marks.txt -rd image=$@ \
	  -rd detail=$(TRUNK_TOP)/routed_trunk.png -rd area="100 -14 230 51" -r flow/eco_picture.py > $(TRUNK_TOP)/picture.log 2>&1 \
	  || (tail -20 $(TRUNK_TOP)/picture.log; exit 1)
trunk-eco-picture: $(TRUNK_TOP)/routed.png
.PHONY: trunk-eco-picture
