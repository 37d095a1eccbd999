# project checks on the recovered layouts of both levels
LEAK_REPORTS := $(LEAK)/checks

# HOLD_FLOW=1 takes the recovered and released files as they stand, without updating their stages
held = $(if $(HOLD_FLOW),FORCE,$(1))
leak_input = $(call held,$(LEAK)/$(1)/$(2))

# one check script on a recovered level, as $(call leak_check,LEVEL,SCRIPT,SDC,MODE,REPORT)
define leak_check
LEVEL=$(1) OUT=$(LEAK)/$(1) IN_DB=$(LEAK)/$(1)/final.odb SDC=$(3) SHIFT_SDC=$(SHIFT_SDC_$(1)) MODE=$(4) \
  REPORT=$(LEAK)/$(1)/$(5) PARTITION_REPORTS=$(LEAK)/duc_partition $(LEAK_VIEW_TIMING_$(1)) \
  $(LAYOUT) $(2) > $(LEAK)/$(1)/$(5).log 2>&1 || (tail -20 $(LEAK)/$(1)/$(5).log; exit 1)
endef

# clock reports, the top's on the recovered partition's
LEAK_CLOCK_REPORT_INPUTS_duc_partition :=
LEAK_CLOCK_REPORT_INPUTS_sardana_duc := $(LEAK)/duc_partition/clock_report_func.txt \
  $(LEAK)/duc_partition/clock_report_shift.txt
leak_clock_reports = $(foreach level,$(LEVELS),$(LEAK)/$(level)/clock_report_$(1).txt)

$(call leak_clock_reports,func): $(LEAK)/%/clock_report_func.txt: $$(call leak_input,$$*,final.odb) \
    scripts/clock_report.tcl flow/corners.tcl $(LAYOUT_HOOKS) $$(LEAK_CLOCK_REPORT_INPUTS_$$*)
	$(call leak_check,$*,scripts/clock_report.tcl,$(SDC_$*),func,clock_report_func.txt)
$(call leak_clock_reports,shift): $(LEAK)/%/clock_report_shift.txt: $$(call leak_input,$$*,final.odb) \
    scripts/clock_report.tcl flow/corners.tcl $(LAYOUT_HOOKS) $$(LEAK_CLOCK_REPORT_INPUTS_$$*)
	$(call leak_check,$*,scripts/clock_report.tcl,$(SHIFT_SDC_$*),shift,clock_report_shift.txt)

leak-clock-report: $(call leak_clock_reports,func) $(call leak_clock_reports,shift)
	@grep -H "^CLOCK REPORT" $^
	@! grep -q "^CLOCK REPORT FAIL" $^

# clock slew through a flow folder with both recovered levels
$(foreach level,$(LEVELS),$(LEAK)/flow/$(level)/final.odb): $(LEAK)/flow/%/final.odb: $$(call leak_input,$$*,final.odb)
	@mkdir -p $(LEAK)/flow
	ln -sfn ../$* $(LEAK)/flow/$*

leak-clock-slew: $(foreach level,$(LEVELS),$(LEAK)/flow/$(level)/final.odb $(EXTRACTION_OUT)/$(level)/open.spef)
	$(MAKE) clock-slew CLOCK_SLEW_FLOW=$(LEAK)/flow $(CLOCK_SLEW_OPEN_PARTITION) \
	  CLOCK_SLEW_SPEF_sardana_duc=$(EXTRACTION_OUT)/sardana_duc/open.spef

# The gating share is checked in the partition only because the top registers have no carrier gate.
leak-gating-share: $(call leak_input,duc_partition,final.odb) scripts/gating_share.tcl
	$(call leak_check,duc_partition,scripts/gating_share.tcl,$(SDC_duc_partition),func,gating_share.txt)
	@tail -2 $(LEAK)/duc_partition/gating_share.txt.log
	@grep -q "^GATING SHARE PASS" $(LEAK)/duc_partition/gating_share.txt.log

$(foreach level,$(LEVELS),leak-slvt-share-$(level)): leak-slvt-share-%: $$(call leak_input,$$*,final.odb) \
    scripts/slvt_share.tcl
	$(call leak_check,$*,scripts/slvt_share.tcl,$(SDC_$*),func,slvt_share.txt)
	@tail -2 $(LEAK)/$*/slvt_share.txt.log
	@grep -q "^SLVT SHARE PASS" $(LEAK)/$*/slvt_share.txt.log
leak-slvt-share: $(foreach level,$(LEVELS),leak-slvt-share-$(level))

$(foreach level,$(LEVELS),leak-check-floorplan-$(level)): leak-check-floorplan-%: $$(call leak_input,$$*,final.odb) \
    scripts/check_floorplan.tcl
	LEVEL=$* IN_DB=$(LEAK)/$*/final.odb SDC=$(SDC_$*) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LEAK)/$*/check_floorplan.log
	@grep -q "^FLOORPLAN CHECK PASS" $(LEAK)/$*/check_floorplan.log
leak-check-floorplan: $(foreach level,$(LEVELS),leak-check-floorplan-$(level))

# Flat timing reads sign-off's extraction of each level, as the recovery does; the wires are release
# 1.2's, and leak-flat-timing-start gives release 1.2's figures on the same extraction.
LEAK_FLAT_SPEF = FLAT_TOP_SPEF=$(LEAK)/start/sardana_duc/parasitics/SS.spef \
  FLAT_PARTITION_SPEF=$(LEAK)/start/duc_partition/parasitics/SS.spef
leak-flat-timing: $(foreach level,$(LEVELS),$(call leak_input,$(level),final.v) $(LEAK)/start/$(level)/parasitics/SS.spef)
	$(MAKE) flat-timing FLAT_TOP=$(LEAK)/sardana_duc FLAT_PARTITION=$(LEAK)/duc_partition $(LEAK_FLAT_SPEF) \
	  FLAT_OUT=$(LEAK_REPORTS)/flat_timing HOLD_FLOW=1

leak-flat-timing-start: $(foreach level,$(LEVELS),$(LEAK)/start/$(level)/parasitics/SS.spef)
	$(MAKE) flat-timing FLAT_TOP=$(ECO) FLAT_PARTITION=$(BUILD)/duc_partition $(LEAK_FLAT_SPEF) \
	  FLAT_OUT=$(LEAK_REPORTS)/flat_timing_start HOLD_FLOW=1

# final netlists against the RTL, the top's against the patched RTL with the ECO's register names
LEAK_EQUIV := $(EQUIV_ROOT)/leak/checks/equiv

leak-equiv-duc_partition: $(call leak_input,duc_partition,final.v)
	$(MAKE) equiv-duc_partition EQUIV_NETLIST=$(LEAK)/duc_partition/final.v EQUIV_OUT=$(LEAK_EQUIV)

leak-equiv-sardana_duc: $(call leak_input,sardana_duc,final.v) $(call held,$(ECO)/synth.v) eco/registers.txt
	$(MAKE) equiv-sardana_duc EQUIV_NETLIST=$(LEAK)/sardana_duc/final.v EQUIV_STAGES=$(ECO)/stages \
	  EQUIV_OUT=$(LEAK_EQUIV) EQUIV_RENAME=eco/registers.txt RTL_sardana_duc="$(ECO_RTL)"

leak-equiv: leak-equiv-duc_partition leak-equiv-sardana_duc

# Scan shift and the four-state reset check run the rules of tools/checks.mk on netlists traced
# from the recovered databases, kept apart as the scan stage leak.
LEAK_SCAN := CHECKS=$(LEAK_REPORTS) SCAN_STAGE=leak SCAN_MODELS=$(LEAK_REPORTS)/models/cells.v

$(foreach level,$(LEVELS),$(LEAK_REPORTS)/$(level)/leak/netlist.v): $(LEAK_REPORTS)/%/leak/netlist.v: \
    $$(call leak_input,$$*,final.odb) tools/scan_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$(LEAK)/$*/final.odb NETLIST=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
	  tools/scan_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

leak-scan-shift: $(foreach level,$(LEVELS),$(call leak_input,$(level),final.odb))
	$(MAKE) check-scan-shift $(LEAK_SCAN)

# The recovered netlists go in as replacements, so the log is reset_xprop/final_edited.log.
leak-reset-xprop: $(foreach level,$(LEVELS),$(call leak_input,$(level),final.odb))
	$(MAKE) check-reset-xprop-final $(LEAK_SCAN) \
	  $(foreach level,$(LEVELS),XPROP_NETLIST_$(level)=$(LEAK_REPORTS)/$(level)/leak/netlist.v)

# Layer XOR against the released GDS. A flavour swap changes only the SLVT (97/0) and LVT (98/0)
# implants, because RVT cells carry no implant layer. The top's GDS holds the partition's.
LEAK_XOR_ALLOWED := 97/0 98/0
LEAK_XOR_START_duc_partition := $(BUILD)/duc_partition/final.gds
LEAK_XOR_START_sardana_duc := $(ECO)/final.gds

$(foreach level,$(LEVELS),leak-xor-$(level)): leak-xor-%: $$(call leak_input,$$*,final.gds) \
    $$(call held,$$(LEAK_XOR_START_$$*)) scripts/gds_xor.py
	@mkdir -p $(LEAK_REPORTS)
	klayout -zz -r scripts/gds_xor.py -rd a=$(LEAK_XOR_START_$*) -rd b=$(LEAK)/$*/final.gds -rd top=$* \
	  -rd allowed="$(LEAK_XOR_ALLOWED)" -rd threads=$(CHECK_THREADS) > $(LEAK_REPORTS)/xor_$*.log 2>&1 \
	  || { grep -v " same$$" $(LEAK_REPORTS)/xor_$*.log | tail -20; exit 1; }
	@grep -v " same$$" $(LEAK_REPORTS)/xor_$*.log
	@grep -q "^GDS XOR PASS" $(LEAK_REPORTS)/xor_$*.log
leak-xor: $(foreach level,$(LEVELS),leak-xor-$(level))

# The proofs read the RTL only, which the recovery leaves as it is.
LEAK_CHECKS := leak-clock-report leak-clock-slew leak-gating-share leak-slvt-share leak-check-floorplan \
  leak-flat-timing leak-flat-timing-start leak-equiv leak-scan-shift leak-reset-xprop leak-xor check-formal check-formal-eco
leak-checks: $(LEAK_CHECKS)

.PHONY: leak-clock-report leak-clock-slew leak-gating-share leak-slvt-share leak-check-floorplan leak-flat-timing leak-flat-timing-start \
  leak-equiv leak-scan-shift leak-reset-xprop leak-xor leak-checks \
  $(foreach level,$(LEVELS),leak-slvt-share-$(level) leak-check-floorplan-$(level) leak-equiv-$(level) leak-xor-$(level))
