RESET_ECO := build/reset_eco
RESET_SRC := $(RESET_ECO)/src

# release 1.6's RTL and bench: release 1.2's patched copies with the core reset patch on top
reset-eco-src: $(RESET_SRC)/sources.sum

$(RESET_SRC)/sources.sum: $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv) eco/rtl.patch eco/reset_rtl.patch eco/tb.patch FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@ && [ -d $(@D)/rtl ]; then rm $@.new; else \
	  rm -rf $(@D)/rtl $(@D)/tb && cp -r rtl tb $(@D)/ && \
	  patch -d $(@D) -p1 --no-backup-if-mismatch --quiet < eco/rtl.patch && \
	  patch -d $(@D) -p1 --no-backup-if-mismatch --quiet < eco/reset_rtl.patch && \
	  patch -d $(@D) -p1 --no-backup-if-mismatch --quiet < eco/tb.patch && \
	  mv $@.new $@; fi

RESET_RTL = $(patsubst rtl/%,$(RESET_SRC)/rtl/%,$(RTL_sardana_duc))

$(RESET_ECO)/synth.sum: $(RESET_SRC)/sources.sum $$(SDC_sardana_duc) tools/synth.tcl FORCE
	$(call stamp,sardana_duc $(BLACKBOXES_sardana_duc) $(KEEP_sardana_duc) $(LIBERTY) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(RESET_ECO)/synth.v: $(RESET_ECO)/synth.sum
	SYNTH_TOP=sardana_duc SYNTH_OUT=$(@D) SYNTH_FILES="$(RESET_RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES_sardana_duc)" \
	  SYNTH_KEEP="$(KEEP_sardana_duc)" SYNTH_LIBERTY="$(LIBERTY)" SYNTH_LEF="$(KIT_LEF)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SDC="$(SDC_sardana_duc)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	@$(call synthesis_summary,$(@D)/synth.log)

reset-eco-synth: $(RESET_ECO)/synth.v
.PHONY: reset-eco-src reset-eco-synth

# ECO stages on release 1.5's top: patch the spares, route in a scratch session, merge, finish
RESET_ECO_START := $(STRIP)/sardana_duc
RESET_TOP := $(RESET_ECO)/sardana_duc
RESET_ECO_ENV = LEVEL=sardana_duc OUT=$(RESET_TOP) SDC=$(SDC_sardana_duc) SHIFT_SDC=$(SHIFT_SDC_sardana_duc) \
  LEF="$(LEF_sardana_duc)" ECO_NETS=$(RESET_TOP)/eco_nets.txt ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(LEAK_VIEW_TIMING_sardana_duc)
define reset_eco_stage
@mkdir -p $(RESET_TOP)
@echo "reset eco stage $(3)"
@$(RESET_ECO_ENV) $(2) $(LAYOUT) $(1) > $(RESET_TOP)/$(3).log 2>&1 || (tail -40 $(RESET_TOP)/$(3).log; exit 1)
@grep -h "^eco \|^stage \|^final checks" $(RESET_TOP)/$(3).log || true
endef

$(RESET_TOP)/eco_edit.sum: $(call held,$(RESET_ECO_START)/final.odb) flow/load.tcl flow/reset_eco_edit.tcl FORCE
	$(call stamp,$(LIBERTY) $(DONT_USE))
$(RESET_TOP)/eco_edit.def: $(RESET_TOP)/eco_edit.sum
	$(call reset_eco_stage,flow/reset_eco_edit.tcl,IN_DB=$(RESET_ECO_START)/final.odb,eco_edit)

$(RESET_TOP)/eco_route.sum: $(RESET_TOP)/eco_edit.def flow/eco_route.tcl FORCE
	$(call stamp,$(ECO_TOP_LAYER))
$(RESET_TOP)/eco_route.def: $(RESET_TOP)/eco_route.sum
	$(call reset_eco_stage,flow/eco_route.tcl,EDIT_DEF=$(RESET_TOP)/eco_edit.def,route)

$(RESET_TOP)/eco_merged.sum: $(RESET_TOP)/eco_route.def $(RESET_TOP)/eco_edit.def flow/eco_merge.tcl FORCE
	$(call stamp,)
$(RESET_TOP)/eco_merged.odb: $(RESET_TOP)/eco_merged.sum
	$(call reset_eco_stage,flow/eco_merge.tcl,EDIT_DEF=$(RESET_TOP)/eco_edit.def ROUTE_DEF=$(RESET_TOP)/eco_route.def,eco_merge)

$(RESET_TOP)/final.sum: $(RESET_TOP)/eco_merged.odb flow/load.tcl flow/corners.tcl flow/reset_eco_finish.tcl \
    $(LAYOUT_HOOKS) $(SDC_sardana_duc) $(SHIFT_SDC_sardana_duc) FORCE
	$(call stamp,$(LIBERTY) $(LIBERTY_FAST) $(DONT_USE))
$(RESET_TOP)/final.odb: $(RESET_TOP)/final.sum
	$(call reset_eco_stage,flow/reset_eco_finish.tcl,IN_DB=$(RESET_TOP)/eco_merged.odb,final)
$(RESET_TOP)/final.def $(RESET_TOP)/final.v: $(RESET_TOP)/final.odb ;

$(RESET_TOP)/final.gds: $(RESET_TOP)/final.def flow/gds.py $(call leak_input,duc_partition,final.gds) \
    $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc))
	klayout -zz -rd def_file=$< -rd lefs="$(abspath $(LEF_sardana_duc))" \
	  -rd cells="$(KIT_GDS) $(abspath $(LEAK)/duc_partition/final.gds $(filter-out $(BUILD)/duc_partition/final.gds,$(MACRO_GDS_sardana_duc)))" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=sardana_duc -rd out=$@ -r flow/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep -q "^gds: $@," $(@D)/gds.log || (tail -20 $(@D)/gds.log; rm -f $@; exit 1)

$(RESET_TOP)/final.spef: $(RESET_TOP)/final.def flow/extract.tcl
	LEF="$(LEF_sardana_duc)" DEF=$< SPEF=$@ RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl openroad -no_splash -threads $(CHECK_THREADS) -exit flow/extract.tcl \
	  > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

reset-eco-edit: $(RESET_TOP)/eco_edit.def
reset-eco: $(RESET_TOP)/final.gds $(RESET_TOP)/final.spef
.PHONY: reset-eco-edit reset-eco

# project checks of release 1.6's top, whose partition is release 1.3's
RESET_CHECKS_DIR := $(RESET_ECO)/checks
reset_input = $(call held,$(RESET_TOP)/$(1))
define reset_check
LEVEL=sardana_duc OUT=$(RESET_TOP) IN_DB=$(RESET_TOP)/final.odb SDC=$(2) SHIFT_SDC=$(SHIFT_SDC_sardana_duc) MODE=$(3) \
  REPORT=$(4) PARTITION_REPORTS=$(LEAK)/duc_partition $(LEAK_VIEW_TIMING_sardana_duc) \
  $(LAYOUT) $(1) > $(4).log 2>&1 || (tail -20 $(4).log; exit 1)
endef

$(RESET_TOP)/clock_report_%.txt: $(call reset_input,final.odb) scripts/clock_report.tcl flow/corners.tcl $(LAYOUT_HOOKS) \
    $(LEAK)/duc_partition/clock_report_func.txt $(LEAK)/duc_partition/clock_report_shift.txt
	$(call reset_check,scripts/clock_report.tcl,$(if $(filter func,$*),$(SDC_sardana_duc),$(SHIFT_SDC_sardana_duc)),$*,$@)

reset-eco-clock-report: $(RESET_TOP)/clock_report_func.txt $(RESET_TOP)/clock_report_shift.txt
	@grep -H "^CLOCK REPORT" $^
	@! grep -q "^CLOCK REPORT FAIL" $^

reset-eco-slvt-share: $(call reset_input,final.odb) scripts/slvt_share.tcl
	$(call reset_check,scripts/slvt_share.tcl,$(SDC_sardana_duc),func,$(RESET_TOP)/slvt_share.txt)
	@tail -2 $(RESET_TOP)/slvt_share.txt.log
	@grep -q "^SLVT SHARE PASS" $(RESET_TOP)/slvt_share.txt.log

reset-eco-clock-slew: $(call reset_input,final.spef) $(EXTRACTION_OUT)/duc_partition/open.spef
	@mkdir -p $(RESET_ECO)/flow
	ln -sfn ../../leak/duc_partition $(RESET_ECO)/flow/duc_partition
	ln -sfn ../sardana_duc $(RESET_ECO)/flow/sardana_duc
	$(MAKE) clock-slew CLOCK_SLEW_FLOW=$(RESET_ECO)/flow $(CLOCK_SLEW_OPEN_PARTITION) \
	  CLOCK_SLEW_SPEF_sardana_duc=$(RESET_TOP)/final.spef

reset-eco-flat-timing: $(call reset_input,final.v) $(call reset_input,final.spef) $(LEAK)/start/duc_partition/parasitics/SS.spef
	$(MAKE) flat-timing FLAT_TOP=$(RESET_TOP) FLAT_PARTITION=$(LEAK)/duc_partition \
	  FLAT_PARTITION_SPEF=$(LEAK)/start/duc_partition/parasitics/SS.spef FLAT_OUT=$(RESET_CHECKS_DIR)/flat_timing HOLD_FLOW=1

reset-eco-check-floorplan: $(call reset_input,final.odb) scripts/check_floorplan.tcl
	LEVEL=sardana_duc IN_DB=$(RESET_TOP)/final.odb SDC=$(SDC_sardana_duc) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(RESET_TOP)/check_floorplan.log
	@grep -q "^FLOORPLAN CHECK PASS" $(RESET_TOP)/check_floorplan.log

# final netlist against release 1.6's patched RTL, the used spare flops paired with their registers.
# The layout's registers come from release 1.2's synthesis, so its stages guide the search beside
# those of release 1.6's; with release 1.6's alone the search found no relation between the
# equalizer's registers and ended without an answer.
reset-eco-equiv: $(call reset_input,final.v) $(call held,$(RESET_ECO)/synth.v) $(call held,$(ECO)/synth.v) eco/reset_registers.txt
	$(MAKE) equiv-sardana_duc EQUIV_NETLIST=$(RESET_TOP)/final.v EQUIV_STAGES="$(RESET_ECO)/stages $(ECO)/stages" \
	  EQUIV_OUT=$(EQUIV_ROOT)/reset_eco_equiv EQUIV_RENAME=eco/reset_registers.txt RTL_sardana_duc="$(RESET_RTL)"

# scan shift and four-state reset check on the netlists traced from release 1.6's top and release
# 1.3's partition
RESET_PARTITION_SCAN := $(RESET_CHECKS_DIR)/duc_partition
$(RESET_CHECKS_DIR)/netlist.v: $(call reset_input,final.odb) tools/scan_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$(RESET_TOP)/final.odb NETLIST=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) tools/scan_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

$(RESET_PARTITION_SCAN)/netlist.v: $(call leak_input,duc_partition,final.odb) tools/scan_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$(LEAK)/duc_partition/final.odb NETLIST=$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
	  tools/scan_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

$(RESET_PARTITION_SCAN)/chains.mem: $(RESET_PARTITION_SCAN)/netlist.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --top duc_partition --chains $(SCAN_CHAINS_duc_partition) \
	  --table $@ --report $(@D)/chains.txt --order $(@D)/chains_order.txt

$(RESET_CHECKS_DIR)/chains.mem: $(RESET_CHECKS_DIR)/netlist.v $(RESET_PARTITION_SCAN)/chains.mem scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --top sardana_duc --chains $(SCAN_CHAINS_sardana_duc) \
	  --partition-netlist $(RESET_PARTITION_SCAN)/netlist.v --partition-table $(RESET_PARTITION_SCAN)/chains.mem \
	  --table $@ --report $(@D)/chains.txt --order $(@D)/chains_order.txt

reset-eco-scan-shift: $(RESET_CHECKS_DIR)/chains.mem $(SCAN_MODELS) tb/scan_shift_tb.sv tb/scan_cells.sv
	timeout $(CHECK_TIMEOUT) $(SIMULATION_TOOL) sim +define+SCAN_TOP +partition_chains=$(RESET_PARTITION_SCAN)/chains.mem \
	  $(SCAN_MODELS) tb/scan_cells.sv $(SCAN_SOURCES_sardana_duc) $(RESET_CHECKS_DIR)/netlist.v tb/scan_shift_tb.sv \
	  --top scan_shift_tb -nospecify --timescale 1ns/1ps --seed $(CHECK_SEED) --threads $(CHECK_THREADS) +chains=$< \
	  > $(RESET_CHECKS_DIR)/shift.log 2>&1 || { grep -h "ERROR\|FATAL\|error" $(RESET_CHECKS_DIR)/shift.log | head -40; exit 1; }
	@grep -h "^chain\|^SCAN SHIFT" $(RESET_CHECKS_DIR)/shift.log
	@grep -q "^SCAN SHIFT PASS" $(RESET_CHECKS_DIR)/shift.log

reset-eco-reset-xprop: $(RESET_CHECKS_DIR)/netlist.v $(RESET_PARTITION_SCAN)/chains.mem $(SCAN_MODELS) tb/scan_cells.sv
	timeout $(CHECK_TIMEOUT) $(SIMULATION_TOOL) sim $(SCAN_MODELS) tb/scan_cells.sv rtl/models/fakeram_256x64.v \
	  rtl/models/fakeregfile_64x64.v $(RESET_PARTITION_SCAN)/netlist.v $(RESET_CHECKS_DIR)/netlist.v tb/reset_xcheck_tb.sv \
	  --top reset_xcheck_tb -nospecify --timescale 1ps/1ps --seed $(CHECK_SEED) --threads $(CHECK_THREADS) \
	  > $(RESET_CHECKS_DIR)/reset_xprop.log 2>&1 || { grep -h -i "error\|fatal" $(RESET_CHECKS_DIR)/reset_xprop.log | head -40; exit 1; }
	@grep -h "known\|^resets\|^RESET" $(RESET_CHECKS_DIR)/reset_xprop.log
	@grep -q "^RESET XCHECK PASS" $(RESET_CHECKS_DIR)/reset_xprop.log

# four-state reset check on release 1.6's patched RTL
reset-eco-reset-xprop-rtl: reset-eco-src
	$(MAKE) check-reset-xprop-rtl XPROP_REPLACE="$(RESET_RTL)"

# Every net that the ECO does not list keeps its wires, and the listed ones are wired on M1 to M4
# only. Nine of them had wires up to M7 in release 1.5, which go, so the layer XOR against release
# 1.5's top allows M2 to M7 with their vias; M8 and M9 and every cell layer must be the same.
reset-eco-wires: $(call reset_input,final.def) $(call held,$(STRIP)/sardana_duc/final.def) scripts/eco_wires.py
	@mkdir -p $(RESET_CHECKS_DIR)
	python3 scripts/eco_wires.py $(STRIP)/sardana_duc/final.def $(RESET_TOP)/final.def --nets $(RESET_TOP)/eco_nets.txt \
	  --layers M1 M2 M3 M4 | tee $(RESET_CHECKS_DIR)/wires.txt
	@grep -q "^ECO WIRES PASS" $(RESET_CHECKS_DIR)/wires.txt

RESET_XOR_ALLOWED := 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
reset-eco-xor: $(call reset_input,final.gds) $(call held,$(STRIP)/sardana_duc/final.gds) scripts/gds_xor.py
	@mkdir -p $(RESET_CHECKS_DIR)
	klayout -zz -r scripts/gds_xor.py -rd a=$(STRIP)/sardana_duc/final.gds -rd b=$(RESET_TOP)/final.gds -rd top=sardana_duc \
	  -rd allowed="$(RESET_XOR_ALLOWED)" -rd threads=$(CHECK_THREADS) > $(RESET_CHECKS_DIR)/xor_sardana_duc.log 2>&1 \
	  || { grep -v " same$$" $(RESET_CHECKS_DIR)/xor_sardana_duc.log | tail -20; exit 1; }
	@grep -v " same$$" $(RESET_CHECKS_DIR)/xor_sardana_duc.log
	@grep -q "^GDS XOR PASS" $(RESET_CHECKS_DIR)/xor_sardana_duc.log

RESET_ECO_CHECKS := reset-eco-clock-report reset-eco-slvt-share reset-eco-clock-slew reset-eco-flat-timing \
  reset-eco-check-floorplan reset-eco-equiv reset-eco-scan-shift reset-eco-reset-xprop reset-eco-reset-xprop-rtl \
  reset-eco-xor reset-eco-wires check-reset-crossing check-reset-crossing-1.5 check-core-reset-sweep \
  check-core-reset-sweep-1.5
reset-eco-checks: $(RESET_ECO_CHECKS)
.PHONY: reset-eco-clock-report reset-eco-slvt-share reset-eco-clock-slew reset-eco-flat-timing reset-eco-check-floorplan \
  reset-eco-equiv reset-eco-scan-shift reset-eco-reset-xprop reset-eco-reset-xprop-rtl reset-eco-xor reset-eco-wires \
  reset-eco-checks

# hand-off views of release 1.6's top; its abstract must equal release 1.5's
$(eval $(call view_rules,sardana_duc,$(RESET_ECO),$(LEAK)/duc_partition/views,reset-eco-))
reset-eco-handoff: reset-eco-views-sardana_duc $(STRIP)/sardana_duc/views/sardana_duc.lef scripts/lef_compare.py
	python3 scripts/lef_compare.py $(STRIP)/sardana_duc/views/sardana_duc.lef $(RESET_TOP)/views/sardana_duc.lef \
	  | tee $(RESET_TOP)/views/lef_compare.txt
	@grep -q "^LEF COMPARE PASS" $(RESET_TOP)/views/lef_compare.txt
.PHONY: reset-eco-handoff

# release 1.6's routed top with the used spares and the rerouted wires marked, and a detail of
# spare groups 6 to 9, 18, 20 and 21
$(RESET_TOP)/routed.png: $(call reset_input,final.gds) $(call reset_input,final.odb) flow/eco_picture.py
	klayout -zz -rd gds=$(RESET_TOP)/final.gds -rd marks=$(RESET_TOP)/eco_marks.txt -rd image=$@ \
	  -rd detail=$(RESET_TOP)/routed_spares.png -rd area="232 8 356 46" -r flow/eco_picture.py > $(RESET_TOP)/picture.log 2>&1 \
	  || (tail -20 $(RESET_TOP)/picture.log; exit 1)
reset-eco-picture: $(RESET_TOP)/routed.png
.PHONY: reset-eco-picture
