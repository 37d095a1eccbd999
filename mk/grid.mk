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

# project checks of the grid stage's top, which keeps release 1.3's netlist, cells and signal wires
GRID_REPORTS := $(GRID)/checks
grid_input = $(call held,$(GRID)/sardana_duc/$(1))

grid-netlist: $(call grid_input,final.v) $(call leak_input,sardana_duc,final.v)
	cmp $(LEAK)/sardana_duc/final.v $(GRID)/sardana_duc/final.v
	@echo "GRID NETLIST PASS: the grid stage's netlist equals release 1.3's"

# every signal net keeps its connections and wires; only the supply nets change
grid-wires: $(call grid_input,final.def) $(call leak_input,sardana_duc,final.def) scripts/def_nets_compare.py
	python3 scripts/def_nets_compare.py $(LEAK)/sardana_duc/final.def $(GRID)/sardana_duc/final.def

grid-check-floorplan: $(call grid_input,final.odb) scripts/check_floorplan.tcl
	LEVEL=sardana_duc IN_DB=$(GRID)/sardana_duc/final.odb SDC=$(SDC_sardana_duc) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(GRID)/sardana_duc/check_floorplan.log
	@grep -q "^FLOORPLAN CHECK PASS" $(GRID)/sardana_duc/check_floorplan.log

define grid_clock_report
$(GRID)/sardana_duc/clock_report_$(1).txt: $(call grid_input,final.odb) scripts/clock_report.tcl flow/corners.tcl $(LAYOUT_HOOKS) \
    $(LEAK)/duc_partition/clock_report_func.txt $(LEAK)/duc_partition/clock_report_shift.txt
	LEVEL=sardana_duc OUT=$(GRID)/sardana_duc IN_DB=$(GRID)/sardana_duc/final.odb SDC=$(2) SHIFT_SDC=$(SHIFT_SDC_sardana_duc) \
	  MODE=$(1) REPORT=$$@ PARTITION_REPORTS=$(LEAK)/duc_partition $(LEAK_VIEW_TIMING_sardana_duc) \
	  $(LAYOUT) scripts/clock_report.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
endef
$(eval $(call grid_clock_report,func,$(SDC_sardana_duc)))
$(eval $(call grid_clock_report,shift,$(SHIFT_SDC_sardana_duc)))

grid-clock-report: $(GRID)/sardana_duc/clock_report_func.txt $(GRID)/sardana_duc/clock_report_shift.txt
	@grep -H "^CLOCK REPORT" $^
	@! grep -q "^CLOCK REPORT FAIL" $^

# clock slew through a flow folder with the recovered partition and the grid stage's top
grid-clock-slew: $(call grid_input,final.spef) $(EXTRACTION_OUT)/duc_partition/open.spef
	@mkdir -p $(GRID)/flow
	ln -sfn ../../leak/duc_partition $(GRID)/flow/duc_partition
	ln -sfn ../sardana_duc $(GRID)/flow/sardana_duc
	$(MAKE) clock-slew CLOCK_SLEW_FLOW=$(GRID)/flow $(CLOCK_SLEW_OPEN_PARTITION) \
	  CLOCK_SLEW_SPEF_sardana_duc=$(GRID)/sardana_duc/final.spef

# flat timing on the open extractor's parasitics of the top and sign-off's of the partition
grid-flat-timing: $(call grid_input,final.v) $(call grid_input,final.spef) $(LEAK)/start/duc_partition/parasitics/SS.spef
	$(MAKE) flat-timing FLAT_TOP=$(GRID)/sardana_duc FLAT_PARTITION=$(LEAK)/duc_partition \
	  FLAT_PARTITION_SPEF=$(LEAK)/start/duc_partition/parasitics/SS.spef FLAT_OUT=$(GRID_REPORTS)/flat_timing HOLD_FLOW=1

# Layer XOR against release 1.3's top. Only the new M7 straps with their pins and the V6 cuts may
# differ from M2 up. The decap cells differ from the filler that they replace on the cell layers
# up to M1 and V0 and their labels, and filler of other flavours had implants of its own.
GRID_XOR_ALLOWED := 65/0 70/0 70/2 70/251
GRID_XOR_CELL_LAYERS := 1/251 3/251 10/0 11/0 16/0 17/0 18/0 19/0 19/251 88/0 97/0 98/0
grid-xor: $(call grid_input,final.gds) $(call leak_input,sardana_duc,final.gds) scripts/gds_xor.py
	@mkdir -p $(GRID_REPORTS)
	klayout -zz -r scripts/gds_xor.py -rd a=$(LEAK)/sardana_duc/final.gds -rd b=$(GRID)/sardana_duc/final.gds -rd top=sardana_duc \
	  -rd allowed="$(GRID_XOR_ALLOWED) $(GRID_XOR_CELL_LAYERS)" -rd threads=$(CHECK_THREADS) > $(GRID_REPORTS)/xor_sardana_duc.log 2>&1 \
	  || { grep -v " same$$" $(GRID_REPORTS)/xor_sardana_duc.log | tail -20; exit 1; }
	@grep -v " same$$" $(GRID_REPORTS)/xor_sardana_duc.log
	@grep -q "^GDS XOR PASS" $(GRID_REPORTS)/xor_sardana_duc.log

GRID_CHECKS := grid-netlist grid-wires grid-feeds grid-check-floorplan grid-clock-report grid-clock-slew grid-flat-timing grid-xor
grid-checks: $(GRID_CHECKS)
.PHONY: grid-netlist grid-wires grid-check-floorplan grid-clock-report grid-clock-slew grid-flat-timing grid-xor grid-checks

# the top's M7 straps before and after the grid stage, over one partition and its neighbours
$(GRID)/sardana_duc/straps.png: $(call grid_input,final.gds) $(call leak_input,sardana_duc,final.gds) flow/grid_picture.py
	klayout -zz -rd before=$(LEAK)/sardana_duc/final.gds -rd after=$(GRID)/sardana_duc/final.gds -rd image=$@ \
	  -rd x0=100 -rd y0=40 -rd x1=240 -rd y1=225.78 -rd width=1000 -rd height=1330 -r flow/grid_picture.py \
	  > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
grid-picture: $(GRID)/sardana_duc/straps.png
.PHONY: grid-picture

# hand-off views of the grid stage's top; its LEF gains the new M7 straps as supply pins
$(eval $(call view_rules,sardana_duc,$(GRID),$(LEAK)/duc_partition/views,grid-))
grid-handoff: grid-views-sardana_duc
.PHONY: grid-handoff
