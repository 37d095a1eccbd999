SHIFT := build/shift

# Power of scan shift on what ships (release 1.3's partition and release 1.5's strip-stage top),
# and its supply current tile by tile against full load. Sign-off's power check runs the design's
# bench, which cannot drive the scan inputs, so these figures are the project's own.
SHIFT_LEVELS := duc_partition sardana_duc
SHIFT_CORNERS := SS TT
SHIFT_LAYOUT_duc_partition := $(LEAK)/duc_partition
SHIFT_LAYOUT_sardana_duc := $(STRIP)/sardana_duc
SHIFT_VIEWS := $(LEAK)/duc_partition/views

# activity run: random data through every chain, at the testbench's shift clock of 200 MHz
SHIFT_CYCLES ?= 400
SHIFT_SEED ?= 1
SHIFT_THREADS ?= 2
SHIFT_PERIOD_NS := 5
SHIFT_SETTLE_PS := 10000
SHIFT_SOURCES_duc_partition := rtl/duc_pkg.sv
SHIFT_SOURCES_sardana_duc := rtl/duc_pkg.sv rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v \
  tb/shift_activity_standin.sv

# full load from sign-off's power runs of the same layouts, in the busiest steady window
SHIFT_FULL_duc_partition = $(POWER)/duc_partition_leak-full_load_edge-$(1)
SHIFT_FULL_sardana_duc = $(POWER)/sardana_duc_strip-full_load_edge-$(1)

# A tile is one mesh cell of the M5 straps (2.16 um apart per net) and the M6 straps (4.32 um),
# which both levels have under their upper straps, so no tile is larger than a strap pitch.
SHIFT_TILE := 2.16 4.32
SHIFT_VOLTS_SS := 0.63
SHIFT_VOLTS_TT := 0.7

# SHIFT_ACTIVITY_SCALE multiplies the shift activity (internal and switching power) in the tile
# check, for the bad-input case; its reports then carry the factor in their names.
SHIFT_ACTIVITY_SCALE ?= 1
shift_suffix = $(if $(filter-out 1 1.0,$(SHIFT_ACTIVITY_SCALE)),_x$(SHIFT_ACTIVITY_SCALE))

# Inputs of each level, checksummed so that a change reruns the level. The shipped layouts are
# read as they stand, and make never rebuilds them from here.
SHIFT_INPUTS_duc_partition = $(addprefix $(SHIFT_LAYOUT_duc_partition)/final.,v def spef)
SHIFT_INPUTS_sardana_duc = $(addprefix $(SHIFT_LAYOUT_sardana_duc)/final.,v def spef) $(SHIFT_VIEWS)/duc_partition.lef \
  $(SHIFT_VIEWS)/duc_partition_ss.lib $(SHIFT_VIEWS)/duc_partition_tt.lib

$(SHIFT)/%/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SHIFT_INPUTS_$*) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Tap, decap and filler cells have no logic and no simulation model.
$(SHIFT)/%/netlist.v: $(SHIFT)/%/inputs.sum
	sed -E '/^ *(TAPCELL|DECAP|FILLER)[A-Za-z0-9_]* +[^ ]+ +\(\);$$/d' $(SHIFT_LAYOUT_$*)/final.v > $@

include tools/shift_activity.mk

# The timer propagates no activity from a clocked output of a cell without a logic function, so the
# outputs of the memories and partitions would have none, nor would the nets that they drive. The
# power runs read copies of these views with their clock-to-output arcs made combinational, which
# changes no power table.
SHIFT_LIBERTY := $(SHIFT)/liberty
$(SHIFT_LIBERTY)/fakeram_256x64.lib: $(LIB_DIR)/fakeram_256x64.lib
$(SHIFT_LIBERTY)/fakeregfile_64x64.lib: $(LIB_DIR)/fakeregfile_64x64.lib
$(SHIFT_LIBERTY)/duc_partition_ss.lib $(SHIFT_LIBERTY)/duc_partition_tt.lib: $(SHIFT)/sardana_duc/inputs.sum
$(SHIFT_LIBERTY)/%.lib:
	@mkdir -p $(@D)
	sed 's/timing_type : rising_edge;/timing_type : combinational;/' $(or $(filter %.lib,$^),$(SHIFT_VIEWS)/$*.lib) > $@
	@grep -q "timing_type : combinational;" $@ || { echo "error: no clock-to-output arc in $@"; exit 1; }

SHIFT_MACRO_LIBERTY := $(SHIFT_LIBERTY)/fakeram_256x64.lib $(SHIFT_LIBERTY)/fakeregfile_64x64.lib
SHIFT_LIBERTY_SS := $(CELL_LIBERTY) $(SHIFT_MACRO_LIBERTY)
SHIFT_LIBERTY_TT := $(subst _SS_,_TT_,$(CELL_LIBERTY)) $(SHIFT_MACRO_LIBERTY)
SHIFT_LEF_duc_partition := $(KIT_LEF) $(MACRO_LEF)
SHIFT_LEF_sardana_duc := $(KIT_LEF) $(MACRO_LEF) $(SHIFT_VIEWS)/duc_partition.lef

# A run is LEVEL-CORNER. At the top each partition counts as one figure, the power of its own run.
run_level = $(word 1,$(subst -, ,$(1)))
run_corner = $(word 2,$(subst -, ,$(1)))
run_top = $(filter sardana_duc,$(call run_level,$(1)))
run_liberty = $(SHIFT_LIBERTY_$(call run_corner,$(1))) \
  $(if $(call run_top,$(1)),$(SHIFT_LIBERTY)/duc_partition_$(subst S,s,$(subst T,t,$(call run_corner,$(1)))).lib)
run_partition = $(if $(call run_top,$(1)),$(SHIFT)/duc_partition-$(call run_corner,$(1))/totals.tsv)
run_full = $(call SHIFT_FULL_$(call run_level,$(1)),$(call run_corner,$(1)))
run_full_partition = $(if $(call run_top,$(1)),$(call SHIFT_FULL_duc_partition,$(call run_corner,$(1)))/report.json)

# Fixed figures that sign-off adds to each macro instance, as MASTER=MW: the memories' from the
# level's limits (power.macro_mw), and at the top the partition's, in shift from the partition's
# shift run and at full load from sign-off's full-load run of the partition.
limits_mw = python3 -c "import sys, tomllib; figures = tomllib.load(open(sys.argv[1], 'rb')).get('power', {}).get('macro_mw', {}); \
  print(' '.join(f'{master}={value}' for master, value in figures.items()))" signoff/$(1).limits.toml
shift_partition_mw = awk -F'\t' '$$1 == "all" { found = 1; printf "duc_partition=%.6f", $$7 * 1e3 } END { exit !found }' $(1)
full_partition_mw = python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
  print('duc_partition=%.6f' % report['checks']['power']['figures']['power_mw']['value'])" $(1)

# power of one level at one corner
$(SHIFT)/%/totals.tsv: $(SHIFT)/$$(call run_level,$$*)/shift.saif $(SHIFT)/$$(call run_level,$$*)/inputs.sum \
    $$(call run_liberty,$$*) $$(call run_partition,$$*) $$(SHIFT_SDC_$$(call run_level,$$*)) \
    signoff/$$(call run_level,$$*).limits.toml scripts/shift_power.tcl
	@mkdir -p $(@D)
	macro_mw="$$($(call limits_mw,$(call run_level,$*)))" || exit 1; \
	$(if $(call run_top,$*),macro_mw="$$macro_mw $$($(call shift_partition_mw,$(call run_partition,$*)))" || exit 1;) \
	OUT=$(@D) LEF="$(SHIFT_LEF_$(call run_level,$*))" LIBERTY="$(call run_liberty,$*)" \
	  DEF=$(SHIFT_LAYOUT_$(call run_level,$*))/final.def SPEF=$(SHIFT_LAYOUT_$(call run_level,$*))/final.spef \
	  SDC=$(SHIFT_SDC_$(call run_level,$*)) SAIF=$< SCOPE=shift_activity_tb/dut SHIFT_PERIOD_NS=$(SHIFT_PERIOD_NS) \
	  MACRO_MW="$$macro_mw" openroad -no_splash -threads 1 -exit scripts/shift_power.tcl > $(@D)/power.log 2>&1 \
	  || { grep -h "Error\|ERROR" $(@D)/power.log | head -20; rm -f $@; exit 1; }
	@grep -h "^activity\|^shift power" $(@D)/power.log
	@test -s $@ || { echo "error: no totals in $@"; exit 1; }

shift_runs = $(foreach level,$(SHIFT_LEVELS),$(foreach corner,$(SHIFT_CORNERS),$(level)-$(corner)))

# power of both levels at both corners, in mW: the cells, the memories with their fixed figure
# added, and the partitions at the top
shift-power: $(foreach run,$(shift_runs),$(SHIFT)/$(run)/totals.tsv)
	@echo "shift power in mW, the project's own figure from OpenSTA, not sign-off's"
	@printf "%-18s %-10s %10s %10s %10s %10s %10s\n" run group internal switching leakage added total
	@$(foreach run,$(shift_runs),awk -F'\t' 'NR > 1 { printf "%-18s %-10s %10.4f %10.4f %10.4f %10.4f %10.4f\n", \
	  "$(run)", $$1, $$3 * 1e3, $$4 * 1e3, $$5 * 1e3, $$6 * 1e3, $$7 * 1e3 }' $(SHIFT)/$(run)/totals.tsv &&) true

# Tile check of one run. Sign-off's full-load tables are read as they stand and never rebuilt here.
shift-drop-%: $(SHIFT)/%/totals.tsv scripts/shift_tiles.py $$(call run_full,$$*)/power/instances.tsv \
    $$(call run_full_partition,$$*) FORCE
	@macro_mw="$$($(call limits_mw,$(call run_level,$*)))" || exit 1; \
	options=$$(for item in $$macro_mw; do printf -- "--macro-mw %s " $$item; done); \
	$(if $(call run_top,$*),shift_part="$$($(call shift_partition_mw,$(call run_partition,$*)))" || exit 1; \
	full_part="$$($(call full_partition_mw,$(call run_full_partition,$*)))" || exit 1; \
	options="$$options --shift-macro-mw $$shift_part --full-macro-mw $$full_part";) \
	python3 scripts/shift_tiles.py --shift $(SHIFT)/$*/instances.tsv --full $(call run_full,$*)/power/instances.tsv \
	  --label "$(call run_level,$*) $(call run_corner,$*)" --tile $(SHIFT_TILE) --volts $(SHIFT_VOLTS_$(call run_corner,$*)) \
	  $$options --scale $(SHIFT_ACTIVITY_SCALE) --report $(SHIFT)/$*/tiles$(shift_suffix).txt \
	  > $(SHIFT)/$*/tiles$(shift_suffix).log 2>&1; \
	status=$$?; cat $(SHIFT)/$*/tiles$(shift_suffix).log; exit $$status

# Every run is checked even where another fails, and the target fails if any did.
# The power runs that the checks read are made here, so that the checks' own make calls never
# start a run that another job has started.
shift_full_runs = $(foreach run,$(shift_runs),$(call run_full,$(run)).done)

shift-drop: $(foreach run,$(shift_runs),$(SHIFT)/$(run)/totals.tsv) $(shift_full_runs)
	@status=0; \
	for run in $(shift_runs); do $(MAKE) --no-print-directory shift-drop-$$run || status=1; done; \
	echo; grep -h "^SHIFT DROP" $(foreach run,$(shift_runs),$(SHIFT)/$(run)/tiles$(shift_suffix).log); \
	if [ $$status != 0 ] && [ -z "$(shift_suffix)" ] && grep -q "^shift_drop_bound " signoff/pending && \
	    ! grep -L "^SHIFT DROP PASS\|^SHIFT DROP FAIL .* tiles draw more in shift" \
	      $(foreach run,$(shift_runs),$(SHIFT)/$(run)/tiles.log) | grep -q .; then \
	  echo "SHIFT DROP OPEN: tiles draw more in shift than at full load, listed in signoff/pending as shift_drop_bound"; \
	  status=0; \
	fi; \
	exit $$status

.PHONY: shift-power shift-drop

# The tiles only approximate the per-instance bound, and some draw a few uA more in shift. So the
# drop of shift is also run on the grid itself, with the project's grid analysis, against full load
# on the same grid and feed points, each instance with its own power. The full-load run must first
# agree with sign-off's figure for the same power run.
SHIFT_IR := $(SHIFT)/ir
SHIFT_LIMIT_duc_partition := 1.0
SHIFT_LIMIT_sardana_duc := 2.0
SHIFT_FEEDS_duc_partition :=
SHIFT_FEEDS_sardana_duc := signoff/sardana_duc_strip_feeds.toml
shift_mw_options = $$(for item in $$($(call limits_mw,$(call run_level,$(1)))); do printf -- "--macro-mw %s " $$item; done)

$(SHIFT_IR)/%/shift.tsv: $(SHIFT)/%/totals.tsv scripts/ir_power.py
	@mkdir -p $(@D)
	python3 scripts/ir_power.py $(SHIFT)/$*/instances.tsv $(call shift_mw_options,$*) \
	  $(if $(call run_top,$*),--partition-mw $$($(call shift_partition_mw,$(call run_partition,$*)) | cut -d= -f2)) -o $@

$(SHIFT_IR)/%/full.tsv: $$(call run_full,$$*)/power/instances.tsv $$(call run_full_partition,$$*) scripts/ir_power.py
	@mkdir -p $(@D)
	python3 scripts/ir_power.py $(call run_full,$*)/power/instances.tsv $(call shift_mw_options,$*) \
	  $(if $(call run_top,$*),--partition-mw $$($(call full_partition_mw,$(call run_full_partition,$*)) | cut -d= -f2)) -o $@

$(SHIFT_IR)/%/feeds_VDD.txt $(SHIFT_IR)/%/feeds_VSS.txt: $$(SHIFT_FEEDS_$$(call run_level,$$*)) scripts/feed_list.py
	@mkdir -p $(@D)
	$(foreach net,VDD VSS,python3 scripts/feed_list.py $< --net $(net) -o $(@D)/feeds_$(net).txt &&) true

shift_ir_feeds = $(if $(SHIFT_FEEDS_$(call run_level,$(1))),$(SHIFT_IR)/$(1)/feeds_$(2).txt)

define shift_ir_run
$(SHIFT_IR)/$(1)/$(2)/$(3).voltage.csv: $(SHIFT_IR)/$(1)/$(2).tsv $(call shift_ir_feeds,$(1),$(3)) scripts/ir_grid.tcl
	@mkdir -p $$(@D)
	LEF="$(SHIFT_LEF_$(call run_level,$(1)))" DEF=$(SHIFT_LAYOUT_$(call run_level,$(1)))/final.def \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl VOLTS=$(SHIFT_VOLTS_$(call run_corner,$(1))) POWER=$$< NET=$(3) \
	  FEEDS=$(call shift_ir_feeds,$(1),$(3)) FEED_SIZE=0.544 OUT=$$(@D) \
	  openroad -no_splash -threads 1 -exit scripts/ir_grid.tcl > $$(@D)/$(3).log 2>&1 || (tail -20 $$(@D)/$(3).log; exit 1)
	@grep -h "Percentage drop" $$(@D)/$(3).log
endef
$(foreach run,$(shift_runs),$(foreach kind,shift full,$(foreach net,VDD VSS,$(eval $(call shift_ir_run,$(run),$(kind),$(net))))))

shift-ir-%: $(foreach kind,shift full,$(foreach net,VDD VSS,$(SHIFT_IR)/%/$(kind)/$(net).voltage.csv)) scripts/shift_ir.py \
    signoff/pending FORCE
	@status=0; \
	for net in VDD VSS; do \
	  python3 scripts/shift_ir.py --shift $(SHIFT_IR)/$*/shift/$$net.voltage.csv --full $(SHIFT_IR)/$*/full/$$net.voltage.csv \
	    --signoff $(call run_full,$*)/report.json --net $$net --volts $(SHIFT_VOLTS_$(call run_corner,$*)) \
	    --limit $(SHIFT_LIMIT_$(call run_level,$*)) --pending signoff/pending --label "$(call run_level,$*) $(call run_corner,$*)" || status=1; \
	done > $(SHIFT_IR)/$*/compare.log 2>&1; \
	cat $(SHIFT_IR)/$*/compare.log; exit $$status

shift-ir: $(foreach run,$(shift_runs),$(SHIFT)/$(run)/totals.tsv) $(shift_full_runs) FORCE
	@status=0; \
	for run in $(shift_runs); do $(MAKE) --no-print-directory shift-ir-$$run || status=1; done; \
	echo; grep -h "^SHIFT IR" $(foreach run,$(shift_runs),$(SHIFT_IR)/$(run)/compare.log) || status=1; \
	exit $$status
.PHONY: shift-ir
