SIMULATION_TOOL ?= poppy
CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 600

.PHONY: check-reset-xprop check-reset-xprop-rtl check-reset-xprop-final check-scan-shift \
  $(foreach level,$(LEVELS),check-scan-shift-$(level))

# Four-state reset check. XPROP_REPLACE lists edited copies of RTL files, each replacing the file of
# the same name.
XPROP_REPLACE ?=
xprop_rtl = $(foreach file,$(RTL_sardana_duc),$(or $(filter %/$(notdir $(file)),$(XPROP_REPLACE)),$(file)))
xprop_log = $(CHECKS)/reset_xprop/$(if $(XPROP_REPLACE),sim_edited.log,sim.log)

check-reset-xprop: check-reset-xprop-rtl check-reset-xprop-final

check-reset-xprop-rtl:
	@mkdir -p $(CHECKS)/reset_xprop
	timeout $(CHECK_TIMEOUT) $(SIMULATION_TOOL) sim $(xprop_rtl) rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v \
	  tb/kit_cells.sv tb/reset_xcheck_tb.sv --top reset_xcheck_tb --timescale 1ps/1ps --seed $(CHECK_SEED) \
	  --threads $(CHECK_THREADS) > $(xprop_log) 2>&1 || { grep -h -i "error\|fatal" $(xprop_log) | head -40; exit 1; }
	@grep -h "known\|^resets\|^RESET" $(xprop_log)
	@grep -q "^RESET XCHECK PASS" $(xprop_log)

# Scan shift through each chain, traced into a table from the netlist of the final layout or of
# another stage after stitching (SCAN_STAGE). The top partitions are stand-ins that use the
# partition chain table. SCAN_NETLIST puts an edited copy of a netlist in place of the written one.
SCAN_STAGE ?= final
SCAN_STAGES := stitch place cts route final
SCAN_NETLIST ?=
SCAN_CHAINS_duc_partition := 4
SCAN_CHAINS_sardana_duc := 16
SCAN_MODELS := $(CHECKS)/models/cells.v
scan_folder = $(CHECKS)/$(1)/$(SCAN_STAGE)
scan_log = $(call scan_folder,$(1))/$(if $(SCAN_NETLIST),shift_edited.log,shift.log)

check-scan-shift: $(foreach level,$(LEVELS),check-scan-shift-$(level))

# kit cell models without timing, clock gates from tb/scan_cells.sv
$(SCAN_MODELS): tools/checks.mk
	@mkdir -p $(@D)
	$(SYNTHESIS_TOOL) models $(addprefix --lib ,$(CELL_LIBERTY)) -o $@ > $(@D)/models.log 2>&1 \
	  || { cat $(@D)/models.log; exit 1; }

# HOLD_FLOW=1 takes the stage databases as they stand, without updating the flow first. It is meant
# for a checkout whose build folder other runs are writing.
HOLD_FLOW ?=
scan_database = $(if $(HOLD_FLOW),FORCE,$(BUILD)/$(1)/$(2).odb)

define scan_netlist_rule
$(CHECKS)/$(1)/$(2)/netlist.v: $(call scan_database,$(1),$(2)) tools/scan_netlist.tcl
	@mkdir -p $$(@D)
	IN_DB=$(BUILD)/$(1)/$(2).odb NETLIST=$$@ $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
	  tools/scan_netlist.tcl > $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(SCAN_STAGES),$(eval $(call scan_netlist_rule,$(level),$(stage)))))

$(CHECKS)/duc_partition/%/chains.mem: $(CHECKS)/duc_partition/%/netlist.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --top duc_partition --chains $(SCAN_CHAINS_duc_partition) \
	  --table $@ --report $(@D)/chains.txt --order $(@D)/chains_order.txt

$(CHECKS)/sardana_duc/%/chains.mem: $(CHECKS)/sardana_duc/%/netlist.v $(CHECKS)/duc_partition/%/chains.mem \
    scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --top sardana_duc --chains $(SCAN_CHAINS_sardana_duc) \
	  --partition-netlist $(CHECKS)/duc_partition/$*/netlist.v --partition-table $(CHECKS)/duc_partition/$*/chains.mem \
	  --table $@ --report $(@D)/chains.txt --order $(@D)/chains_order.txt

SCAN_SOURCES_duc_partition :=
SCAN_SOURCES_sardana_duc := rtl/duc_pkg.sv rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v \
  tb/scan_partition_standin.sv
SCAN_OPTIONS_duc_partition :=
SCAN_OPTIONS_sardana_duc = +define+SCAN_TOP +partition_chains=$(call scan_folder,duc_partition)/chains.mem

$(foreach level,$(LEVELS),check-scan-shift-$(level)): check-scan-shift-%: $(CHECKS)/%/$(SCAN_STAGE)/chains.mem \
    $(SCAN_MODELS) tb/scan_shift_tb.sv tb/scan_cells.sv
	timeout $(CHECK_TIMEOUT) $(SIMULATION_TOOL) sim $(SCAN_OPTIONS_$*) $(SCAN_MODELS) tb/scan_cells.sv $(SCAN_SOURCES_$*) \
	  $(or $(SCAN_NETLIST),$(call scan_folder,$*)/netlist.v) tb/scan_shift_tb.sv --top scan_shift_tb -nospecify \
	  --timescale 1ns/1ps --seed $(CHECK_SEED) --threads $(CHECK_THREADS) +chains=$< \
	  > $(call scan_log,$*) 2>&1 || { grep -h "ERROR\|FATAL\|error" $(call scan_log,$*) | head -40; exit 1; }
	@grep -h "^chain\|^SCAN SHIFT" $(call scan_log,$*)
	@grep -q "^SCAN SHIFT PASS" $(call scan_log,$*)

# The reset testbench also runs on the final top netlist, with the final partition netlist in
# u_part0 to u_part3 and the cell models of the scan check. XPROP_NETLIST_LEVEL puts an edited copy
# of a netlist in place of the written one.
XPROP_NETLIST_sardana_duc ?=
XPROP_NETLIST_duc_partition ?=
xprop_netlists = $(foreach level,$(LEVELS),$(or $(XPROP_NETLIST_$(level)),$(CHECKS)/$(level)/final/netlist.v))
xprop_edited = $(strip $(foreach level,$(LEVELS),$(XPROP_NETLIST_$(level))))
xprop_final_log = $(CHECKS)/reset_xprop/$(if $(xprop_edited),final_edited.log,final.log)

check-reset-xprop-final: $(xprop_netlists) $(SCAN_MODELS) tb/scan_cells.sv
	@mkdir -p $(CHECKS)/reset_xprop
	timeout $(CHECK_TIMEOUT) $(SIMULATION_TOOL) sim $(SCAN_MODELS) tb/scan_cells.sv rtl/models/fakeram_256x64.v \
	  rtl/models/fakeregfile_64x64.v $(xprop_netlists) tb/reset_xcheck_tb.sv --top reset_xcheck_tb -nospecify \
	  --timescale 1ps/1ps --seed $(CHECK_SEED) --threads $(CHECK_THREADS) > $(xprop_final_log) 2>&1 \
	  || { grep -h -i "error\|fatal" $(xprop_final_log) | head -40; exit 1; }
	@grep -h "known\|^resets\|^RESET" $(xprop_final_log)
	@grep -q "^RESET XCHECK PASS" $(xprop_final_log)

# Core reset swept over each core_clk edge of five accesses into the core side, on release 1.6's
# patched RTL. Release 1.5's RTL answers cut accesses OKAY without carrying them out, so its target
# passes only when the bench fails there on an OKAY answer that was not carried out.
SWEEP_SOURCES := rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v tb/kit_cells.sv tb/core_reset_sweep_tb.sv
sweep_log = $(CHECKS)/core_reset_sweep/sim_$(1).log
sweep_run = timeout $(CHECK_TIMEOUT) $(SIMULATION_TOOL) sim $(1) $(SWEEP_SOURCES) --top core_reset_sweep_tb \
  --timescale 1ps/1ps --seed $(CHECK_SEED) --threads $(CHECK_THREADS) > $(call sweep_log,$(2)) 2>&1

.PHONY: check-core-reset-sweep check-core-reset-sweep-1.5

check-core-reset-sweep: reset-eco-src
	@mkdir -p $(CHECKS)/core_reset_sweep
	$(call sweep_run,$(RESET_RTL),1.6) || { grep -h -i "error\|fatal\|sweep" $(call sweep_log,1.6) | head -40; exit 1; }
	@grep -h ": offsets \|^not observable\|^CORE RESET SWEEP" $(call sweep_log,1.6)
	@grep -q "^CORE RESET SWEEP PASS" $(call sweep_log,1.6)

check-core-reset-sweep-1.5: eco-src
	@mkdir -p $(CHECKS)/core_reset_sweep
	$(call sweep_run,$(ECO_RTL),1.5) || true
	@grep -h ": offsets \|^CORE RESET SWEEP" $(call sweep_log,1.5)
	@grep -q "^CORE RESET SWEEP FAIL" $(call sweep_log,1.5)
	@grep -q "OKAY not carried out: [+-]" $(call sweep_log,1.5)
