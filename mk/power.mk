POWER := build/power
POWER_SCENARIOS := workload half_carriers all_dropped
POWER_CORNERS := TT SS
# release 1.3's layouts are also measured at full load, in its busiest transition and over the
# workload's compared window alone; the full load adds the fast corner
POWER_SCENARIOS_FULL := full_load full_load_edge full_load_ramp workload_compared
POWER_CORNERS_full_load := TT SS FF
POWER_CORNERS_full_load_edge := TT SS FF
POWER_CORNERS_full_load_ramp := TT SS
POWER_CORNERS_workload_compared := TT SS
POWER_JOBS ?= 3

# layouts of release 1.2 and release 1.3, each top with the partition of its release
POWER_LAYOUT_duc_partition := $(BUILD)/duc_partition
POWER_LAYOUT_duc_partition_leak := $(LEAK)/duc_partition
POWER_LAYOUT_sardana_duc_eco := $(ECO)
POWER_LAYOUT_sardana_duc_leak := $(LEAK)/sardana_duc
POWER_LAYOUT_sardana_duc_grid := $(GRID)/sardana_duc
POWER_LAYOUT_sardana_duc_strip := $(STRIP)/sardana_duc
POWER_LAYOUT_sardana_duc_reset := build/reset_eco/sardana_duc
POWER_LAYOUT_sardana_duc_trunk := build/trunk_eco/sardana_duc
POWER_PARTITION_sardana_duc_eco := duc_partition
POWER_PARTITION_sardana_duc_leak := duc_partition_leak
POWER_PARTITION_sardana_duc_grid := duc_partition_leak
POWER_PARTITION_sardana_duc_strip := duc_partition_leak
POWER_PARTITION_sardana_duc_reset := duc_partition_leak
POWER_PARTITION_sardana_duc_trunk := duc_partition_leak
POWER_FEEDS_sardana_duc_eco := sardana_duc_feeds
POWER_FEEDS_sardana_duc_leak := sardana_duc_feeds
POWER_FEEDS_sardana_duc_grid := sardana_duc_grid_feeds
POWER_FEEDS_sardana_duc_strip := sardana_duc_strip_feeds
POWER_FEEDS_sardana_duc_reset := sardana_duc_strip_feeds
POWER_FEEDS_sardana_duc_trunk := sardana_duc_strip_feeds
# the tops of releases 1.6 and 1.7 have their own design (the patched RTL) and synthesis netlist
POWER_TOML_sardana_duc_reset := sardana_duc_reset
POWER_TOML_sardana_duc_trunk := sardana_duc_reset
power_toml = $(or $(POWER_TOML_$(1)),sardana_duc)

# A run passes when sign-off's power check passes; the .done file marks it. At the top each partition
# counts with the power of its own run, which a file written from that run's report gives.
# the full-load runs also take the static drop at their power
POWER_CHECKS = $(if $(filter $(1),$(POWER_SCENARIOS_FULL) $(POWER_REVIEW)),power$(comma)ir,power)
comma := ,

define power_partition_run
$(POWER)/$(1)-$(2)-$(3).done: $(POWER_LAYOUT_$(1))/final.def $(POWER_LAYOUT_$(1))/final.gds \
    signoff/power/duc_partition.toml signoff/power/$(2).toml signoff/$(1).toml
	@mkdir -p $(POWER)
	rm -f $$@
	$$(SIGNOFF) run signoff/power/duc_partition.toml --only $(call POWER_CHECKS,$(2)) -D release=$(1) -D scenario=$(2) -D corner=$(3) \
	  -j $(POWER_JOBS) --out $(POWER)/$(1)-$(2)-$(3) > $(POWER)/$(1)-$(2)-$(3).log 2>&1 || true
	@grep -h "^PASS  power\|^FAIL  power\|^PASS  ir\|^FAIL  ir\|^figures\|^SIGNOFF" $(POWER)/$(1)-$(2)-$(3).log
	@grep -q "^PASS  power" $(POWER)/$(1)-$(2)-$(3).log
	touch $$@
endef

define power_top_run
$(POWER)/$(1)-$(2)-$(3).done: $(POWER)/$(POWER_PARTITION_$(1))-$(2)-$(3).done $(POWER_LAYOUT_$(1))/final.def \
    $(POWER_LAYOUT_$(1))/final.gds $(POWER_LAYOUT_$(POWER_PARTITION_$(1)))/views/duc_partition_tt.lib \
    $(POWER_LAYOUT_$(POWER_PARTITION_$(1)))/views/duc_partition_ss.lib signoff/power/$(call power_toml,$(1)).toml signoff/power/$(2).toml \
    signoff/$(POWER_FEEDS_$(1)).toml | eco-src $(if $(POWER_TOML_$(1)),reset-eco-src reset-eco-synth)
	@mkdir -p $(POWER)
	rm -f $$@
	python3 -c "import json, sys; figure = json.load(open(sys.argv[1]))['checks']['power']['figures']['power_mw']['value']; \
	  print('# written by make from the partition run of the same mode and corner\n[power]\nmacro_mw.duc_partition = %.4f' % figure)" \
	  $(POWER)/$(POWER_PARTITION_$(1))-$(2)-$(3)/report.json > $(POWER)/$(1)-$(2)-$(3).partition.toml
	$$(SIGNOFF) run signoff/power/$(call power_toml,$(1)).toml --only $(call POWER_CHECKS,$(2)) -D release=$(1) -D layout=$(POWER_LAYOUT_$(1)) \
	  -D partition=$(POWER_LAYOUT_$(POWER_PARTITION_$(1))) -D partition_release=$(POWER_PARTITION_$(1)) \
	  -D scenario=$(2) -D corner=$(3) -D feeds=$(POWER_FEEDS_$(1)) -j $(POWER_JOBS) --out $(POWER)/$(1)-$(2)-$(3) \
	  > $(POWER)/$(1)-$(2)-$(3).log 2>&1 || true
	@grep -h "^PASS  power\|^FAIL  power\|^PASS  ir\|^FAIL  ir\|^figures\|^SIGNOFF" $(POWER)/$(1)-$(2)-$(3).log
	@grep -q "^PASS  power" $(POWER)/$(1)-$(2)-$(3).log
	touch $$@
endef

# what a run leaves beside its mark, for the checks that read it
$(POWER)/%/power/instances.tsv $(POWER)/%/report.json: $(POWER)/%.done ;

$(foreach release,duc_partition duc_partition_leak,$(foreach scenario,$(POWER_SCENARIOS),$(foreach corner,$(POWER_CORNERS), \
  $(eval $(call power_partition_run,$(release),$(scenario),$(corner))))))
$(foreach release,sardana_duc_eco sardana_duc_leak,$(foreach scenario,$(POWER_SCENARIOS),$(foreach corner,$(POWER_CORNERS), \
  $(eval $(call power_top_run,$(release),$(scenario),$(corner))))))
$(foreach scenario,$(POWER_SCENARIOS_FULL),$(foreach corner,$(POWER_CORNERS_$(scenario)), \
  $(eval $(call power_partition_run,duc_partition_leak,$(scenario),$(corner))) \
  $(eval $(call power_top_run,sardana_duc_leak,$(scenario),$(corner)))))
# the tops of releases 1.4 to 1.7, with the partition of release 1.3
$(foreach release,sardana_duc_grid sardana_duc_strip sardana_duc_reset sardana_duc_trunk,$(foreach scenario,$(POWER_SCENARIOS),$(foreach corner,$(POWER_CORNERS), \
  $(eval $(call power_top_run,$(release),$(scenario),$(corner))))))
$(foreach release,sardana_duc_grid sardana_duc_strip sardana_duc_reset sardana_duc_trunk,$(foreach scenario,$(POWER_SCENARIOS_FULL),$(foreach corner,$(POWER_CORNERS_$(scenario)), \
  $(eval $(call power_top_run,$(release),$(scenario),$(corner))))))

power_runs = $(foreach level,$(1),$(foreach scenario,$(POWER_SCENARIOS),$(foreach corner,$(POWER_CORNERS), \
  $(POWER)/$(level)-$(scenario)-$(corner).done)))
power_runs_full = $(foreach level,$(1),$(foreach scenario,$(POWER_SCENARIOS_FULL),$(foreach corner,$(POWER_CORNERS_$(scenario)), \
  $(POWER)/$(level)-$(scenario)-$(corner).done)))

# power by region of each run, and the dropped lane of each half-carrier partition run against its live lane
$(POWER)/%.regions.txt: $(POWER)/%.done scripts/power_regions.py
	python3 scripts/power_regions.py --level $(if $(findstring duc_partition,$(firstword $(subst -, ,$*))),duc_partition,sardana_duc) \
	  --instances $(POWER)/$*/power/instances.tsv --netlist $(POWER)/$*/layout/final.v --report $(POWER)/$*/report.json \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

power-gated-%: $(POWER)/%-half_carriers-TT.done $(POWER)/%-half_carriers-SS.done scripts/power_regions.py signoff/pending
	$(foreach corner,$(POWER_CORNERS),python3 scripts/power_regions.py --level duc_partition \
	  --instances $(POWER)/$*-half_carriers-$(corner)/power/instances.tsv --netlist $(POWER)/$*-half_carriers-$(corner)/layout/final.v \
	  --live 0 --dropped 1 --bound 5 --pending signoff/pending --key dropped_region_power &&) true

power-1.2: $(patsubst %.done,%.regions.txt,$(call power_runs,duc_partition sardana_duc_eco)) power-gated-duc_partition
# variants of the full load from the plan's review, on the partition at TT
POWER_REVIEW := full_load_gain full_load_ramp_end
$(foreach scenario,$(POWER_REVIEW),$(eval $(call power_partition_run,duc_partition_leak,$(scenario),TT)))
power-review: $(foreach scenario,$(POWER_REVIEW),$(POWER)/duc_partition_leak-$(scenario)-TT.regions.txt)
.PHONY: power-review

power-1.4: $(patsubst %.done,%.regions.txt,$(call power_runs,duc_partition_leak sardana_duc_grid) \
  $(call power_runs_full,duc_partition_leak sardana_duc_grid)) power-gated-duc_partition_leak
power-1.3: $(patsubst %.done,%.regions.txt,$(call power_runs,duc_partition_leak sardana_duc_leak) \
  $(call power_runs_full,duc_partition_leak sardana_duc_leak)) power-gated-duc_partition_leak
# Release 1.5 measures each operating mode, with the full load in its peak window at every corner.
# Its other full-load windows, which rank below the peak on release 1.4, go with the variants.
power_runs_peak = $(foreach level,$(1),$(foreach corner,$(POWER_CORNERS_full_load_edge),$(POWER)/$(level)-full_load_edge-$(corner).done))
power-1.5: $(patsubst %.done,%.regions.txt,$(call power_runs,duc_partition_leak sardana_duc_strip) \
  $(call power_runs_peak,duc_partition_leak sardana_duc_strip)) power-gated-duc_partition_leak
power-variants-1.5: $(patsubst %.done,%.regions.txt,$(filter-out $(call power_runs_peak,duc_partition_leak sardana_duc_strip), \
  $(call power_runs_full,duc_partition_leak sardana_duc_strip)))
# Release 1.6 changes the top's wiring only: each operating mode and the peak again, on the layout
# that ships, with release 1.3's partition runs of power-1.5.
power-1.6: $(patsubst %.done,%.regions.txt,$(call power_runs,duc_partition_leak sardana_duc_reset) \
  $(call power_runs_peak,duc_partition_leak sardana_duc_reset)) power-gated-duc_partition_leak
# Release 1.7 changes the top's wiring only: the same runs on the layout that ships.
power-1.7: $(patsubst %.done,%.regions.txt,$(call power_runs,duc_partition_leak sardana_duc_trunk) \
  $(call power_runs_peak,duc_partition_leak sardana_duc_trunk)) power-gated-duc_partition_leak
.PHONY: power-1.2 power-1.3 power-1.4 power-1.5 power-1.6 power-1.7 power-variants-1.5
