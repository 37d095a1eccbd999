SHIFT_MODELS := $(SHIFT)/models/cells.v

# kit cell models without timing, clock gates from tb/scan_cells.sv
$(SHIFT_MODELS): tools/shift_activity.mk
	@mkdir -p $(@D)
	$(SYNTHESIS_TOOL) models $(addprefix --lib ,$(CELL_LIBERTY)) -o $@ > $(@D)/models.log 2>&1 \
	  || { cat $(@D)/models.log; exit 1; }

# Shift activity of one level, written as SAIF. The netlist runs in two states from a random start
# state, so every flop holds shift data from the first edge. The first two shifts are left out of
# the counts.
# OpenROAD's SAIF reader matches instance names as written, so the escapes that poppy puts before
# dots and dollars in them are removed; escaped brackets stay, as the layout names them.
$(SHIFT)/%/shift.saif: $(SHIFT)/%/netlist.v $(SHIFT_MODELS) tb/shift_activity_tb.sv tb/scan_cells.sv \
    $$(SHIFT_SOURCES_$$*) tools/shift_activity.mk
	timeout $(CHECK_TIMEOUT) $(SIMULATION_TOOL) sim +define+SHIFT_ACTIVITY $(if $(filter sardana_duc,$*),+define+SCAN_TOP) \
	  $(SHIFT_MODELS) tb/scan_cells.sv $(SHIFT_SOURCES_$*) $< tb/shift_activity_tb.sv --top shift_activity_tb -nospecify \
	  --timescale 1ns/1ps --seed $(SHIFT_SEED) --threads $(SHIFT_THREADS) --two-state=random:$(SHIFT_SEED) \
	  --two-state-module $* +activity_cycles=$(SHIFT_CYCLES) --activity $(@D)/activity.saif \
	  --activity-scope shift_activity_tb.dut --activity-from $(SHIFT_SETTLE_PS) > $(@D)/sim.log 2>&1 \
	  || { grep -h "ERROR\|FATAL\|error" $(@D)/sim.log | head -40; exit 1; }
	@grep -h "^chain\|^SHIFT ACTIVITY" $(@D)/sim.log
	@grep -q "^SHIFT ACTIVITY PASS" $(@D)/sim.log
	sed -E '/^\(INSTANCE /s/\\([.$$])/\1/g' $(@D)/activity.saif > $@
