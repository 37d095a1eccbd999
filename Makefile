THREADS ?= 8
BUILD := build/flow
LEVELS := duc_partition sardana_duc

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

include tools/tools.mk
include tools/backend.mk
include tools/checks.mk
include tools/equiv.mk
include mk/flat_timing.mk
include mk/extraction.mk
include mk/clock_slew.mk
include mk/formal.mk

.PHONY: all synth place counts check-floorplan pictures clean-flow views FORCE
.SECONDEXPANSION:
.SECONDARY:

all: place

# kit views at the slow corner, with flip-flops and clock gates from LVT only
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
CELL_LIBERTY := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBERTY := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# DFFHQx4 and DFFLQx4 have no scan version, and scan flops are added by the flow. The weakest cells
# are left out because they crowd the pins.
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# sources with packages first, the partition without the top-only units
RTL := rtl/duc_pkg.sv $(filter-out rtl/duc_pkg.sv,$(wildcard rtl/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
TOP_UNITS := sardana_duc duc_clocks duc_axi_regs duc_queue duc_queue_64x64 duc_scheduler duc_ramp_player \
  duc_sum duc_equalizer duc_overrange duc_capture duc_sram_256x64
RTL_sardana_duc := $(RTL)
RTL_duc_partition := $(filter-out $(foreach unit,$(TOP_UNITS),rtl/$(unit).sv rtl/$(unit)_%.sv),$(RTL))

# level settings
SDC_duc_partition := constraints/duc_partition_func.sdc
SDC_sardana_duc := constraints/sardana_duc_func.sdc
SHIFT_SDC_duc_partition := constraints/duc_partition_shift.sdc
SHIFT_SDC_sardana_duc := constraints/sardana_duc_shift.sdc
BLACKBOXES_duc_partition :=
BLACKBOXES_sardana_duc := duc_partition
KEEP_duc_partition := duc_carrier
KEEP_sardana_duc := duc_axi_regs duc_queue duc_scheduler duc_ramp_player duc_sum duc_equalizer \
  duc_overrange duc_capture
# The top is built on the routed partition LEF because sign-off checks it against that LEF.
PARTITION_LEF := $(BUILD)/duc_partition/views/duc_partition.lef
LEF_duc_partition := $(KIT_LEF) $(MACRO_LEF)
LEF_sardana_duc := $(KIT_LEF) $(MACRO_LEF) $(PARTITION_LEF)
LIBERTY := $(CELL_LIBERTY) $(MACRO_LIBERTY)
LIBERTY_FAST := $(subst _SS_,_FF_,$(CELL_LIBERTY)) $(MACRO_LIBERTY)
LIBERTY_TYPICAL := $(subst _SS_,_TT_,$(CELL_LIBERTY)) $(MACRO_LIBERTY)
export LIBERTY LIBERTY_FAST DONT_USE

# A stamp holds the checksums of the stage inputs and is rewritten only when they change. A stage
# is then redone when the content of its inputs changes, not their dates.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo '$(1)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one layout stage, as $(call layout,SCRIPT,STAGE,INPUT DATABASE)
define layout
@mkdir -p $(@D)
LEVEL=$* OUT=$(@D) IN_DB=$(3) NETLIST=$(@D)/synth.v SDC=$(SDC_$*) SHIFT_SDC=$(SHIFT_SDC_$*) LEF="$(LEF_$*)" \
  $(4) $(LAYOUT) $(1) > $(@D)/$(2).log 2>&1 || (tail -40 $(@D)/$(2).log; exit 1)
@grep -h -A3 "^stage " $(@D)/$(2).log || true
endef

# synthesis
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

$(BUILD)/%/synth.sum: $$(RTL_$$*) $$(SDC_$$*) tools/synth.tcl FORCE
	$(call stamp,$* $(BLACKBOXES_$*) $(KEEP_$*) $(LIBERTY) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES="$(RTL_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_KEEP="$(KEEP_$*)" \
	  SYNTH_LIBERTY="$(LIBERTY)" SYNTH_LEF="$(KIT_LEF)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC="$(SDC_$*)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	@$(call synthesis_summary,$(@D)/synth.log)

# cell counts at 4, 3 and 2 carriers, from an edited copy of the package
CARRIER_COUNTS := 4 3 2
counts: $(foreach n,$(CARRIER_COUNTS),$(foreach level,$(LEVELS),$(BUILD)/carriers$(n)/$(level)/synth.v))

$(BUILD)/carriers%/duc_pkg.sv: rtl/duc_pkg.sv
	@mkdir -p $(@D)
	sed 's/localparam int CARRIERS = [0-9]*;/localparam int CARRIERS = $*;/' $< > $@

count_package = $(BUILD)/$(word 1,$(subst /, ,$(patsubst $(BUILD)/%,%,$(1))))/duc_pkg.sv
count_level = $(word 2,$(subst /, ,$(patsubst $(BUILD)/%,%,$(1))))

$(BUILD)/carriers%/synth.sum: $$(call count_package,$$@) $$(RTL_$$(call count_level,$$@)) \
    $$(SDC_$$(call count_level,$$@)) tools/synth.tcl FORCE
	$(call stamp,$(LIBERTY) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(BUILD)/carriers%/synth.v: $(BUILD)/carriers%/synth.sum
	SYNTH_TOP=$(call count_level,$@) SYNTH_OUT=$(@D) SYNTH_FILES="$(call count_package,$@) \
	  $(filter-out rtl/duc_pkg.sv,$(RTL_$(call count_level,$@)))" \
	  SYNTH_BLACKBOXES="$(BLACKBOXES_$(call count_level,$@))" SYNTH_KEEP="$(KEEP_$(call count_level,$@))" \
	  SYNTH_LIBERTY="$(LIBERTY)" SYNTH_LEF="$(KIT_LEF)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SDC="$(SDC_$(call count_level,$@))" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	@$(call synthesis_summary,$(@D)/synth.log)

# layout stages
FLOOR_INPUTS_duc_partition := flow/floorplan_partition.tcl flow/grid_partition.tcl
FLOOR_INPUTS_sardana_duc := flow/floorplan_top.tcl flow/grid_top.tcl $(PARTITION_LEF)

$(BUILD)/%/floorplan.sum: $(BUILD)/%/synth.v flow/load.tcl flow/pins.tcl $$(SDC_$$*) $$(FLOOR_INPUTS_$$*) FORCE
	$(call stamp,$(LIBERTY) $(DONT_USE))
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sum
	$(call layout,$(firstword $(FLOOR_INPUTS_$*)),floorplan,)

$(BUILD)/%/scan.sum: $(BUILD)/%/floorplan.odb flow/load.tcl flow/scan_swap.tcl $$(SDC_$$*) FORCE
	$(call stamp,$(LIBERTY) $(DONT_USE))
$(BUILD)/%/scan.odb: $(BUILD)/%/scan.sum
	$(call layout,flow/scan_swap.tcl,scan,$(@D)/floorplan.odb)

$(BUILD)/%/gplace.sum: $(BUILD)/%/scan.odb flow/load.tcl flow/global_place.tcl $$(SDC_$$*) FORCE
	$(call stamp,$(LIBERTY) $(DONT_USE))
$(BUILD)/%/gplace.odb: $(BUILD)/%/gplace.sum
	$(call layout,flow/global_place.tcl,gplace,$(@D)/scan.odb)

$(BUILD)/%/stitch.sum: $(BUILD)/%/gplace.odb flow/load.tcl flow/scan_stitch.tcl $$(SDC_$$*) FORCE
	$(call stamp,$(LIBERTY) $(DONT_USE))
$(BUILD)/%/stitch.odb: $(BUILD)/%/stitch.sum
	$(call layout,flow/scan_stitch.tcl,stitch,$(@D)/gplace.odb)

$(BUILD)/%/place.sum: $(BUILD)/%/stitch.odb flow/load.tcl flow/place.tcl $$(SDC_$$*) FORCE
	$(call stamp,$(LIBERTY) $(DONT_USE))
$(BUILD)/%/place.odb: $(BUILD)/%/place.sum
	$(call layout,flow/place.tcl,place,$(@D)/stitch.odb)

# clock tree, routing and finishing at the slow and fast corners, the top with partition views
CTS_SCRIPT_duc_partition := flow/cts.tcl
CTS_SCRIPT_sardana_duc := flow/cts_top.tcl
ROUTE_SCRIPT_duc_partition := flow/route.tcl
ROUTE_SCRIPT_sardana_duc := flow/route_top.tcl
VIEW_LIBERTY_sardana_duc = $(VIEWS)/duc_partition_ss.lib $(VIEWS)/duc_partition_ff.lib
VIEW_TIMING_sardana_duc = LIBERTY="$(LIBERTY) $(VIEWS)/duc_partition_ss.lib" \
  LIBERTY_FAST="$(LIBERTY_FAST) $(VIEWS)/duc_partition_ff.lib"

$(BUILD)/%/cts.sum: $(BUILD)/%/place.odb flow/load.tcl flow/corners.tcl $$(CTS_SCRIPT_$$*) $(LAYOUT_HOOKS) $$(SDC_$$*) $$(SHIFT_SDC_$$*) \
    $$(VIEW_LIBERTY_$$*) FORCE
	$(call stamp,$(LIBERTY) $(LIBERTY_FAST) $(DONT_USE))
$(BUILD)/%/cts.odb: $(BUILD)/%/cts.sum
	$(call layout,$(CTS_SCRIPT_$*),cts,$(@D)/place.odb,$(VIEW_TIMING_$*))

$(BUILD)/%/route.sum: $(BUILD)/%/cts.odb flow/load.tcl flow/corners.tcl $$(ROUTE_SCRIPT_$$*) flow/decap.tcl $(LAYOUT_HOOKS) $$(SDC_$$*) $$(SHIFT_SDC_$$*) \
    $$(VIEW_LIBERTY_$$*) FORCE
	$(call stamp,$(LIBERTY) $(LIBERTY_FAST) $(DONT_USE))
$(BUILD)/%/route.odb: $(BUILD)/%/route.sum
	$(call layout,$(ROUTE_SCRIPT_$*),route,$(@D)/cts.odb,$(VIEW_TIMING_$*))

$(BUILD)/%/final.sum: $(BUILD)/%/route.odb flow/load.tcl flow/corners.tcl flow/finish.tcl $(LAYOUT_HOOKS) $$(SDC_$$*) $$(SHIFT_SDC_$$*) \
    $$(VIEW_LIBERTY_$$*) FORCE
	$(call stamp,$(LIBERTY) $(LIBERTY_FAST) $(DONT_USE))
$(BUILD)/%/final.odb: $(BUILD)/%/final.sum
	$(call layout,flow/finish.tcl,final,$(@D)/route.odb,$(VIEW_TIMING_$*))
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# GDS with the kit cells, streamed by KLayout
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_GDS_sardana_duc = $(BUILD)/duc_partition/final.gds
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py $$(MACRO_GDS_$$*)
	klayout -zz -rd def_file=$< -rd lefs="$(abspath $(LEF_$*))" -rd cells="$(KIT_GDS) $(abspath $(MACRO_GDS_$*))" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$* -rd out=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; exit 1)
	@grep -q "^gds: $@," $(@D)/gds.log || (tail -20 $(@D)/gds.log; rm -f $@; exit 1)
	@tail -1 $(@D)/gds.log
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))
.PHONY: $(foreach level,$(LEVELS),gds-$(level))

# views per level, the top timed with the partition views of the same corner
VIEWS := $(BUILD)/duc_partition/views
LIBERTY_ss := $(LIBERTY)
LIBERTY_tt := $(LIBERTY_TYPICAL)
LIBERTY_ff := $(LIBERTY_FAST)
CORNER_VIEWS_duc_partition :=
CORNER_VIEWS_sardana_duc = $(2)/duc_partition_$(1).lib
level_views = $(foreach corner,ss tt ff,$(2)/$(1)/views/$(1)_$(corner).lib) \
  $(foreach kind,lef v spef gds,$(2)/$(1)/views/$(1).$(kind)) $(2)/$(1)/views/$(1)_power.v \
  $(foreach mode,func shift,$(2)/$(1)/views/$(1)_$(mode).sdc $(2)/$(1)/views/clock_report_$(mode).txt)

define view_rules
$(2)/$(1)/views/$(1)_view.sdc: $(SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
$(2)/$(1)/views/$(1)_%.lib: $(2)/$(1)/final.odb $(2)/$(1)/final.spef $(2)/$(1)/views/$(1)_view.sdc \
    flow/load.tcl flow/views.tcl $$$$(call CORNER_VIEWS_$(1),$$$$*,$(3))
	LEVEL=$(1) OUT=$$(@D) IN_DB=$$< SDC=$$(@D)/$(1)_view.sdc LIBERTY="$$(LIBERTY_$$*) $$(call CORNER_VIEWS_$(1),$$*,$(3))" \
	  VIEWS=$$(@D) VIEW_CORNER=$$* SPEF=$(2)/$(1)/final.spef \
	  $$(LAYOUT) flow/views.tcl > $$(@D)/views_$$*.log 2>&1 || (tail -40 $$(@D)/views_$$*.log; exit 1)
$(2)/$(1)/views/$(1).lef: $(2)/$(1)/views/$(1)_ss.lib ;
$(2)/$(1)/views/$(1).v: $(2)/$(1)/final.v
	cp $$< $$@
$(2)/$(1)/views/$(1)_power.v: $(2)/$(1)/final.odb flow/power_netlist.tcl
	IN_DB=$$< NETLIST=$$@ $$(LAYOUT) flow/power_netlist.tcl > $$(@D)/power_netlist.log 2>&1 \
	  || (tail -20 $$(@D)/power_netlist.log; exit 1)
$(2)/$(1)/views/clock_report_%.txt: $(2)/$(1)/clock_report_%.txt
	cp $$< $$@
$(2)/$(1)/views/$(1).spef: $(2)/$(1)/final.spef
	cp $$< $$@
$(2)/$(1)/views/$(1).gds: $(2)/$(1)/final.gds
	cp $$< $$@
$(2)/$(1)/views/$(1)_func.sdc: $(SDC_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
$(2)/$(1)/views/$(1)_shift.sdc: $(SHIFT_SDC_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
$(4)views-$(1): $(call level_views,$(1),$(2))
.PHONY: $(4)views-$(1)
endef
# view rules as $(call view_rules,LEVEL,ROOT,PARTITION VIEWS,TARGET PREFIX)
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level),$(BUILD),$(VIEWS))))

# partition views for the top
views: $(foreach corner,ss tt ff,$(VIEWS)/duc_partition_$(corner).lib) $(VIEWS)/duc_partition.lef

# clock report, gating share and SLVT share on the finished layout
define project_check
LEVEL=$* OUT=$(BUILD)/$* IN_DB=$(BUILD)/$*/final.odb SDC=$(2) SHIFT_SDC=$(SHIFT_SDC_$*) MODE=$(3) \
  REPORT=$(BUILD)/$*/$(4) PARTITION_REPORTS=$(BUILD)/duc_partition $(VIEW_TIMING_$*) $(LAYOUT) $(1) > $(BUILD)/$*/$(4).log 2>&1 || (tail -20 $(BUILD)/$*/$(4).log; exit 1)
endef
# partition reports for the top clock report
CLOCK_REPORT_INPUTS_sardana_duc = $(BUILD)/duc_partition/clock_report_func.txt $(BUILD)/duc_partition/clock_report_shift.txt
$(BUILD)/%/clock_report_func.txt: $(BUILD)/%/final.odb scripts/clock_report.tcl flow/corners.tcl $(LAYOUT_HOOKS) \
    $$(CLOCK_REPORT_INPUTS_$$*)
	$(call project_check,scripts/clock_report.tcl,$(SDC_$*),func,clock_report_func.txt)
$(BUILD)/%/clock_report_shift.txt: $(BUILD)/%/final.odb scripts/clock_report.tcl flow/corners.tcl $(LAYOUT_HOOKS) \
    $$(CLOCK_REPORT_INPUTS_$$*)
	$(call project_check,scripts/clock_report.tcl,$(SHIFT_SDC_$*),shift,clock_report_shift.txt)
clock-report-%: $(BUILD)/%/clock_report_func.txt $(BUILD)/%/clock_report_shift.txt
	@grep -h "^CLOCK REPORT" $(BUILD)/$*/clock_report_func.txt $(BUILD)/$*/clock_report_shift.txt
	@! grep -q "^CLOCK REPORT FAIL" $(BUILD)/$*/clock_report_func.txt $(BUILD)/$*/clock_report_shift.txt
gating-share-%: $(BUILD)/%/final.odb scripts/gating_share.tcl
	$(call project_check,scripts/gating_share.tcl,$(SDC_$*),func,gating_share.txt)
	@tail -2 $(BUILD)/$*/gating_share.txt.log
	@grep -q "^GATING SHARE PASS" $(BUILD)/$*/gating_share.txt.log
slvt-share-%: $(BUILD)/%/final.odb scripts/slvt_share.tcl
	$(call project_check,scripts/slvt_share.tcl,$(SDC_$*),func,slvt_share.txt)
	@tail -2 $(BUILD)/$*/slvt_share.txt.log
	@grep -q "^SLVT SHARE PASS" $(BUILD)/$*/slvt_share.txt.log

# Hand-off views of both levels (GDS, LEF, Liberty, netlists, parasitics, constraints, clock
# reports). The checksums of the partition views recorded by the top stages must match the views
# handed off, which shows that the top was built on them.
handoff: $(foreach level,$(LEVELS),views-$(level))
	grep -h " $(VIEWS)/" $(BUILD)/sardana_duc/*.sum | sort -u > $(BUILD)/sardana_duc/views/partition_views.sum
	grep -q "duc_partition.lef" $(BUILD)/sardana_duc/views/partition_views.sum
	grep -q "duc_partition_ss.lib" $(BUILD)/sardana_duc/views/partition_views.sum
	sha256sum --check --strict $(BUILD)/sardana_duc/views/partition_views.sum
.PHONY: handoff

# One sign-off run, its log beside its folder, which the run empties. SIGNOFF_FLAGS passes --record
# or --release, which sign-off does not accept together.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
signoff-%: FORCE
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS)

run-signoff-%: FORCE
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff/$*.log 2>&1; status=$$?; \
	  grep -h "^FAIL\|^SIGNOFF" build/signoff/$*.log; exit $$status

# checks of release 1.2's layouts; the gating share is checked in the partition only because the
# top registers have no carrier gate
OWN_CHECKS := clock-report-duc_partition clock-slew-duc_partition slvt-share-duc_partition gating-share-duc_partition \
  check-floorplan-duc_partition equiv-duc_partition check-scan-shift-duc_partition check-formal handoff \
  eco-clock-report eco-clock-slew eco-slvt-share eco-flat-timing eco-check-floorplan eco-equiv eco-scan-shift \
  eco-reset-xprop-rtl eco-reset-xprop check-formal-eco eco-handoff
checks-1.2: $(OWN_CHECKS)
.PHONY: checks-1.2

# make signoff rebuilds both levels of release 1.1 to GDS, applies the ECO of release 1.2 to the
# top, the leakage recovery of release 1.3 to both levels, and the grid stage of release 1.4, the
# strip stage of release 1.5, the ECO of release 1.6 and the trunk ECO of release 1.7 to the top. It
# then signs off what ships, release 1.3's partition and release 1.7's top, at full load at TT and
# at SS, each top after the partition run of its corner, and runs the project checks and the power
# of each operating mode beside them. Jobs go RELEASE_PARALLEL at a time on pinned thread counts
# (sign-off 4, power 3). Every job runs even if another failed, and the target fails if any did.
# The clock slew check runs on what ships (trunk-eco-clock-slew, both levels): the tops of releases
# 1.2 to 1.6 keep release 1.1's west core_clk feed and miss its limit at the west branch buffer, a
# listed miss that make leak-clock-slew, grid-clock-slew, strip-clock-slew and reset-eco-clock-slew
# still show.
RELEASE_PARALLEL ?= 5
RELEASE_SIGNOFF := duc_partition_full duc_partition_full_ss sardana_duc_trunk sardana_duc_trunk_ss
RELEASE_CHECKS = $(filter-out %-clock-slew,$(LEAK_CHECKS) $(GRID_CHECKS) $(STRIP_CHECKS) $(RESET_ECO_CHECKS)) \
  $(TRUNK_ECO_CHECKS) extraction-correlation context-timing context-flat-timing release-shift leak-handoff grid-handoff \
  strip-handoff reset-eco-handoff trunk-eco-handoff
run-signoff-sardana_duc_trunk: run-signoff-duc_partition_full
run-signoff-sardana_duc_trunk_ss: run-signoff-duc_partition_full_ss
run-signoff-sardana_duc_reset: run-signoff-duc_partition_full
run-signoff-sardana_duc_reset_ss: run-signoff-duc_partition_full_ss

# The shift checks read the same full-load power runs, and each check's own make calls can start
# one, so they run in turn.
release-shift: FORCE
	status=0; for target in shift-drop shift-ir; do $(MAKE) $$target || status=1; done; exit $$status

signoff: FORCE
	$(MAKE) gds-duc_partition views gds-sardana_duc eco-src eco-synth eco-gds leak leak-handoff grid grid-handoff strip strip-handoff \
	  reset-eco-src reset-eco-synth reset-eco trunk-eco
	$(MAKE) -k -j $(RELEASE_PARALLEL) $(RELEASE_SIGNOFF:%=run-signoff-%) power-1.7 $(RELEASE_CHECKS)
.PHONY: signoff release-shift

# partition abstract from the placed database
$(BUILD)/duc_partition/duc_partition.lef: $(BUILD)/duc_partition/place.odb flow/abstract.tcl
	$(call layout_abstract)
define layout_abstract
LEVEL=duc_partition OUT=$(@D) IN_DB=$< SDC=$(SDC_duc_partition) \
  $(LAYOUT) flow/abstract.tcl > $(@D)/abstract.log 2>&1 || (tail -40 $(@D)/abstract.log; exit 1)
endef

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)

# per-level targets
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(foreach stage,floorplan scan gplace stitch place cts route final, \
  $(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).odb)))
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) scan-$(level) gplace-$(level) \
  stitch-$(level) place-$(level) cts-$(level) route-$(level) final-$(level))

# floorplan and scan check on the routed database
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
check-floorplan-%: $(BUILD)/%/final.odb scripts/check_floorplan.tcl
	LEVEL=$* IN_DB=$< SDC=$(SDC_$*) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/check_floorplan.log
	@grep -q "^FLOORPLAN CHECK PASS" $(BUILD)/$*/check_floorplan.log

# placed layout pictures, drawn by OpenROAD from the DEF
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.png)
picture-%: $(BUILD)/%/placed.png ;
$(BUILD)/%/placed.png: $(BUILD)/%/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(@D)/place.def LEF="$(LEF_$*)" IMAGE=$@ RESOLUTION=0.1 \
	  openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

# routed layout at half a micron a pixel, as in runs/pictures
routed-picture-%: $(BUILD)/%/routed.png ;
$(BUILD)/%/routed.png: $(BUILD)/%/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< LEF="$(LEF_$*)" IMAGE=$@ RESOLUTION=0.5 \
	  openroad -no_splash -exit flow/picture.tcl > $(@D)/routed_picture.log 2>&1 || (tail -20 $(@D)/routed_picture.log; exit 1)

clean-flow:
	rm -rf $(BUILD)

FORCE:

include mk/eco.mk
include mk/leak.mk
include mk/grid.mk
include mk/strip.mk
include mk/power.mk
include mk/ci.mk
include mk/context.mk
include mk/shift_power.mk
include mk/reset_eco.mk
include mk/reset_crossing.mk
include mk/trunk_eco.mk
