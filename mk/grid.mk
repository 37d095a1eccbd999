GRID := build/grid

# M7 straps over the partitions on the recovered top of release 1.3
$(GRID)/sardana_duc/final.sum: $(call leak_input,sardana_duc,final.odb) flow/grid_straps.tcl FORCE
	$(call stamp,grid)

$(GRID)/sardana_duc/final.odb: $(GRID)/sardana_duc/final.sum
	@mkdir -p $(@D)
	OUT=$(@D) IN_DB=$(LEAK)/sardana_duc/final.odb $(LAYOUT) flow/grid_straps.tcl > $(@D)/grid.log 2>&1 \
	  || (tail -40 $(@D)/grid.log; exit 1)
	@grep -h "^grid straps" $(@D)/grid.log
$(GRID)/sardana_duc/final.def $(GRID)/sardana_duc/final.v: $(GRID)/sardana_duc/final.odb ;

$(GRID)/sardana_duc/final.gds: $(GRID)/sardana_duc/final.def flow/gds.py $(call leak_input,duc_partition,final.gds) \
    $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc))
	klayout -zz -rd def_file=$< -rd lefs="$(abspath $(LEF_sardana_duc))" \
	  -rd cells="$(KIT_GDS) $(abspath $(LEAK)/duc_partition/final.gds $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc)))" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=sardana_duc -rd out=$@ -r flow/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep -q "^gds: $@," $(@D)/gds.log || (tail -20 $(@D)/gds.log; rm -f $@; exit 1)

# The open extractor, which sign-off runs too. The router's own extraction lumps coupling
# differently and read long top wires up to 12 ps off even at its closest setting.
$(GRID)/sardana_duc/final.spef: $(GRID)/sardana_duc/final.def flow/extract.tcl
	LEF="$(LEF_sardana_duc)" DEF=$< SPEF=$@ RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl openroad -no_splash -threads $(CHECK_THREADS) -exit flow/extract.tcl \
	  > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

grid: $(GRID)/sardana_duc/final.gds $(GRID)/sardana_duc/final.spef
.PHONY: grid

# Sign-off's feed points follow the M7 straps, so the committed list must be the one that the
# grid stage's DEF gives.
grid-feeds: $(GRID)/sardana_duc/final.def scripts/feed_points.py signoff/sardana_duc_grid_feeds.toml
	python3 scripts/feed_points.py $< --height 225.78 -o $(GRID)/sardana_duc/feeds.toml
	diff -u signoff/sardana_duc_grid_feeds.toml $(GRID)/sardana_duc/feeds.toml
.PHONY: grid-feeds
