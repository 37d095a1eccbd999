STRIP := build/strip

# M7 straps over the queue SRAM on the grid stage's top of release 1.4
STRIP_CELLS := fakeregfile_64x64
STRIP_PLAN_OPTIONS := --feed-y 20 --bottom 1.2 --top 53.0 --width 0.544 --spacing 0.1 --end-spacing 0.2 \
  --pitch 1.8 --track-offset 0.016 --track-pitch 0.064 --min-rows 3

$(STRIP)/sardana_duc/plan.txt: $(call held,$(GRID)/sardana_duc/final.def) scripts/strip_straps.py $(MACRO_LEF)
	@mkdir -p $(@D)
	python3 scripts/strip_straps.py $(GRID)/sardana_duc/final.def --cells $(STRIP_CELLS) --lef $(MACRO_LEF) \
	  $(STRIP_PLAN_OPTIONS) -o $@.new > $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; exit 1; }
	@cat $(@D)/plan.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STRIP)/sardana_duc/final.sum: $(call held,$(GRID)/sardana_duc/final.odb) $(STRIP)/sardana_duc/plan.txt flow/grid_strip.tcl FORCE
	$(call stamp,strip)

$(STRIP)/sardana_duc/final.odb: $(STRIP)/sardana_duc/final.sum
	@mkdir -p $(@D)
	OUT=$(@D) IN_DB=$(GRID)/sardana_duc/final.odb PLAN=$(@D)/plan.txt STRAP_WIDTH=0.544 \
	  $(LAYOUT) flow/grid_strip.tcl > $(@D)/strip.log 2>&1 || (tail -40 $(@D)/strip.log; exit 1)
	@grep -h "^grid strip" $(@D)/strip.log
$(STRIP)/sardana_duc/final.def $(STRIP)/sardana_duc/final.v: $(STRIP)/sardana_duc/final.odb ;

$(STRIP)/sardana_duc/final.gds: $(STRIP)/sardana_duc/final.def flow/gds.py $(call leak_input,duc_partition,final.gds) \
    $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc))
	klayout -zz -rd def_file=$< -rd lefs="$(abspath $(LEF_sardana_duc))" \
	  -rd cells="$(KIT_GDS) $(abspath $(LEAK)/duc_partition/final.gds $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc)))" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=sardana_duc -rd out=$@ -r flow/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep -q "^gds: $@," $(@D)/gds.log || (tail -20 $(@D)/gds.log; rm -f $@; exit 1)

$(STRIP)/sardana_duc/final.spef: $(STRIP)/sardana_duc/final.def flow/extract.tcl
	LEF="$(LEF_sardana_duc)" DEF=$< SPEF=$@ RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl openroad -no_splash -threads $(CHECK_THREADS) -exit flow/extract.tcl \
	  > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

strip: $(STRIP)/sardana_duc/final.gds $(STRIP)/sardana_duc/final.spef
.PHONY: strip

# the committed feed list must be the one that the stage's DEF gives
strip-feeds: $(call held,$(STRIP)/sardana_duc/final.def) scripts/feed_points.py signoff/sardana_duc_strip_feeds.toml
	python3 scripts/feed_points.py $(STRIP)/sardana_duc/final.def --height 225.78 -o $(STRIP)/sardana_duc/feeds.toml
	diff -u signoff/sardana_duc_strip_feeds.toml $(STRIP)/sardana_duc/feeds.toml
.PHONY: strip-feeds

# project checks of the strip stage's top, which keeps release 1.4's netlist, cells and signal wires
STRIP_REPORTS := $(STRIP)/checks
strip_input = $(call held,$(STRIP)/sardana_duc/$(1))

strip-netlist: $(call strip_input,final.v) $(call held,$(GRID)/sardana_duc/final.v)
	cmp $(GRID)/sardana_duc/final.v $(STRIP)/sardana_duc/final.v
	@echo "STRIP NETLIST PASS: the strip stage's netlist equals release 1.4's"

strip-wires: $(call strip_input,final.def) $(call held,$(GRID)/sardana_duc/final.def) scripts/def_nets_compare.py
	python3 scripts/def_nets_compare.py $(GRID)/sardana_duc/final.def $(STRIP)/sardana_duc/final.def

strip-check-floorplan: $(call strip_input,final.odb) scripts/check_floorplan.tcl
	LEVEL=sardana_duc IN_DB=$(STRIP)/sardana_duc/final.odb SDC=$(SDC_sardana_duc) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(STRIP)/sardana_duc/check_floorplan.log
	@grep -q "^FLOORPLAN CHECK PASS" $(STRIP)/sardana_duc/check_floorplan.log

define strip_clock_report
$(STRIP)/sardana_duc/clock_report_$(1).txt: $(call strip_input,final.odb) scripts/clock_report.tcl flow/corners.tcl $(LAYOUT_HOOKS) \
    $(LEAK)/duc_partition/clock_report_func.txt $(LEAK)/duc_partition/clock_report_shift.txt
	LEVEL=sardana_duc OUT=$(STRIP)/sardana_duc IN_DB=$(STRIP)/sardana_duc/final.odb SDC=$(2) SHIFT_SDC=$(SHIFT_SDC_sardana_duc) \
	  MODE=$(1) REPORT=$$@ PARTITION_REPORTS=$(LEAK)/duc_partition $(LEAK_VIEW_TIMING_sardana_duc) \
	  $(LAYOUT) scripts/clock_report.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
endef
$(eval $(call strip_clock_report,func,$(SDC_sardana_duc)))
$(eval $(call strip_clock_report,shift,$(SHIFT_SDC_sardana_duc)))

strip-clock-report: $(STRIP)/sardana_duc/clock_report_func.txt $(STRIP)/sardana_duc/clock_report_shift.txt
	@grep -H "^CLOCK REPORT" $^
	@! grep -q "^CLOCK REPORT FAIL" $^

strip-clock-slew: $(call strip_input,final.spef) $(EXTRACTION_OUT)/duc_partition/open.spef
	@mkdir -p $(STRIP)/flow
	ln -sfn ../../leak/duc_partition $(STRIP)/flow/duc_partition
	ln -sfn ../sardana_duc $(STRIP)/flow/sardana_duc
	$(MAKE) clock-slew CLOCK_SLEW_FLOW=$(STRIP)/flow $(CLOCK_SLEW_OPEN_PARTITION) \
	  CLOCK_SLEW_SPEF_sardana_duc=$(STRIP)/sardana_duc/final.spef

strip-flat-timing: $(call strip_input,final.v) $(call strip_input,final.spef) $(LEAK)/start/duc_partition/parasitics/SS.spef
	$(MAKE) flat-timing FLAT_TOP=$(STRIP)/sardana_duc FLAT_PARTITION=$(LEAK)/duc_partition \
	  FLAT_PARTITION_SPEF=$(LEAK)/start/duc_partition/parasitics/SS.spef FLAT_OUT=$(STRIP_REPORTS)/flat_timing HOLD_FLOW=1

# Layer XOR against release 1.4's top: only M7 with its pins and V6 may differ.
STRIP_XOR_ALLOWED := 65/0 70/0 70/2 70/251
strip-xor: $(call strip_input,final.gds) $(call held,$(GRID)/sardana_duc/final.gds) scripts/gds_xor.py
	@mkdir -p $(STRIP_REPORTS)
	klayout -zz -r scripts/gds_xor.py -rd a=$(GRID)/sardana_duc/final.gds -rd b=$(STRIP)/sardana_duc/final.gds -rd top=sardana_duc \
	  -rd allowed="$(STRIP_XOR_ALLOWED)" -rd threads=$(CHECK_THREADS) > $(STRIP_REPORTS)/xor_sardana_duc.log 2>&1 \
	  || { grep -v " same$$" $(STRIP_REPORTS)/xor_sardana_duc.log | tail -20; exit 1; }
	@grep -v " same$$" $(STRIP_REPORTS)/xor_sardana_duc.log
	@grep -q "^GDS XOR PASS" $(STRIP_REPORTS)/xor_sardana_duc.log

STRIP_CHECKS := strip-netlist strip-wires strip-feeds strip-check-floorplan strip-clock-report strip-clock-slew strip-flat-timing strip-xor \
  strip-timing
strip-checks: $(STRIP_CHECKS)
.PHONY: strip-netlist strip-wires strip-check-floorplan strip-clock-report strip-clock-slew strip-flat-timing strip-xor strip-checks

# the queue SRAM's corner of the strip before and after the stage
$(STRIP)/sardana_duc/straps.png: $(call strip_input,final.gds) $(call held,$(GRID)/sardana_duc/final.gds) flow/grid_picture.py
	klayout -zz -rd before=$(GRID)/sardana_duc/final.gds -rd after=$(STRIP)/sardana_duc/final.gds -rd image=$@ \
	  -rd x0=280 -rd y0=0 -rd x1=305 -rd y1=45 -rd width=1000 -rd height=1800 -r flow/grid_picture.py \
	  > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
strip-picture: $(STRIP)/sardana_duc/straps.png
.PHONY: strip-picture

# hand-off views of the strip stage's top
$(eval $(call view_rules,sardana_duc,$(STRIP),$(LEAK)/duc_partition/views,strip-))
strip-handoff: strip-views-sardana_duc
.PHONY: strip-handoff

# The top's worst slack of each mode, check and corner stays within 0.1 ps of release 1.4's under
# the new straps, and so does each of its worst 200 endpoints there, unless the pending list holds
# strip_endpoint_loss.
$(STRIP)/checks/shapes.txt: $(STRIP)/sardana_duc/plan.txt
	@mkdir -p $(@D)
	awk '!/^#/ { printf "%s M7 %.0f %.0f %.0f %.0f\n", $$1, ($$2 - 0.272) * 1000, $$3 * 1000, ($$2 + 0.272) * 1000, $$4 * 1000 }' $< > $@

$(STRIP)/checks/timing.log: THREADS = $(CHECK_THREADS)
$(STRIP)/checks/timing.log: $(call strip_input,final.odb) $(call strip_input,final.spef) $(call held,$(GRID)/sardana_duc/final.spef) \
    $(STRIP)/checks/shapes.txt signoff/pending $(SDC_sardana_duc) $(SHIFT_SDC_sardana_duc) scripts/context_timing.tcl FORCE
	LEVEL=sardana_duc INSTANCE=strip IN_DB=$(STRIP)/sardana_duc/final.odb SDC=$(SDC_sardana_duc) \
	  SHIFT_SDC=$(SHIFT_SDC_sardana_duc) LIBERTY="$(LIBERTY) $(LEAK)/duc_partition/views/duc_partition_ss.lib" \
	  LIBERTY_FAST="$(LIBERTY_FAST) $(LEAK)/duc_partition/views/duc_partition_ff.lib" \
	  BEFORE_SPEF=$(GRID)/sardana_duc/final.spef AFTER_SPEF=$(STRIP)/sardana_duc/final.spef SHAPES=$(@D)/shapes.txt \
	  ENDPOINTS=200 MAX_WORST_LOSS=0.1 MAX_LOSS=0.1 PENDING=signoff/pending PENDING_KEY=strip_endpoint_loss REPORT=$(@D)/timing.rpt \
	  $(LAYOUT) scripts/context_timing.tcl > $@ 2>&1; \
	  status=$$?; grep -q "^CONTEXT TIMING" $@ || { tail -20 $@; \
	  echo "CONTEXT TIMING FAIL strip: the run stopped with exit code $$status" >> $@; }

strip-timing: $(STRIP)/checks/timing.log
	@grep -h "^CONTEXT TIMING" $<
	@grep -q "^CONTEXT TIMING PASS\|^CONTEXT TIMING OPEN" $<
.PHONY: strip-timing
