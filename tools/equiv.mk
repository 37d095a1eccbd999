EQUIVALENCE_TOOL ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800

# The real path of build/ is used because eqcheck refuses a path through a symbolic link.
EQUIV_ROOT := $(shell readlink -f build)
EQUIV_OUT ?= $(EQUIV_ROOT)/equiv

# Scan is held off, and the scan outputs are left to the scan shift check.
EQUIV_HOLD := scan_en=0 test_mode=0
EQUIV_REMOVED := scan_out
EQUIV_DROPPED := TAPCELL_ASAP7_75t_L
EQUIV_CLOCKS_duc_partition := core_clk cfg_clk ing_clk
EQUIV_CLOCKS_sardana_duc := core_clk ing_clk0 ing_clk1 ing_clk2 ing_clk3

# EQUIV_NETLIST and EQUIV_STAGES replace the final netlist and synthesis stages of a level, and
# EQUIV_RENAME names a file of netlist instances to rename, each with its new name. EQUIV_STAGES may
# name several folders of stages; each guides the search as a hint.
# HOLD_FLOW=1 takes the flow files as they stand.
EQUIV_NETLIST ?=
EQUIV_STAGES ?=
EQUIV_RENAME ?=
equiv_netlist = $(or $(EQUIV_NETLIST),$(BUILD)/$(1)/final.v)
equiv_stages = $(or $(EQUIV_STAGES),$(BUILD)/$(1)/stages)
equiv_inputs = $(if $(or $(HOLD_FLOW),$(EQUIV_NETLIST)),FORCE,$(BUILD)/$(1)/final.v $(BUILD)/$(1)/synth.v)

.PHONY: equiv $(foreach level,$(LEVELS),equiv-$(level))
.SECONDEXPANSION:

equiv: $(foreach level,$(LEVELS),equiv-$(level))

# The job compares a reference from the RTL with a copy of the netlist that has no scan outputs or
# tap cells. Only exit 0 passes. A difference exits 1, and no answer or a spent budget exits 2.
$(foreach level,$(LEVELS),equiv-$(level)): equiv-%: $$(call equiv_inputs,$$*) $$(RTL_$$*) tools/equiv_inputs.py
	@rm -rf $(EQUIV_OUT)/$* && mkdir -p $(EQUIV_OUT)/$*/in
	@for stages in $(call equiv_stages,$*); do test -f $$stages/hints.lec || { echo "equiv-$*: no synthesis stages in $$stages"; exit 1; }; done
	index=0; for stages in $(call equiv_stages,$*); do cp -r $$stages $(EQUIV_OUT)/$*/in/stages$$index; index=$$((index + 1)); done
	$(SYNTHESIS_TOOL) ref --top $* $(addprefix --lib ,$(LIBERTY)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --threads $(EQUIV_THREADS) --findings $(EQUIV_OUT)/$*/in/ref.findings \
	  -o $(EQUIV_OUT)/$*/in/ref.v $(RTL_$*) > $(EQUIV_OUT)/$*/ref.log 2>&1 || { tail -20 $(EQUIV_OUT)/$*/ref.log; exit 1; }
	python3 tools/equiv_inputs.py netlist $(call equiv_netlist,$*) --top $* $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  $(addprefix --drop-cell ,$(EQUIV_DROPPED)) $(if $(EQUIV_RENAME),--rename-file $(EQUIV_RENAME)) -o $(EQUIV_OUT)/$*/in/net.v
	cd $(EQUIV_OUT)/$* && python3 $(CURDIR)/tools/equiv_inputs.py job --top $* --reference in/ref.v --netlist in/net.v \
	  --stages $(addprefix in/stages,$(shell seq 0 $$(( $(words $(call equiv_stages,$*)) - 1 )))) --liberty $(abspath $(LIBERTY)) --clock $(EQUIV_CLOCKS_$*) --constant $(EQUIV_HOLD) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --report report.json --log detail.log -o job.yaml
	cd $(EQUIV_OUT)/$* && timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1 \
	  || { status=$$?; grep -h "Verdict\|Found difference\|diagnosis" eqcheck.log | head -20; \
	       echo "EQUIV FAIL $*: exit $$status, see $(EQUIV_OUT)/$*/eqcheck.log"; exit 1; }
	@grep -h "Verdict" $(EQUIV_OUT)/$*/eqcheck.log
	@grep -q "Verdict: EQUIVALENT (exit 0)" $(EQUIV_OUT)/$*/eqcheck.log
	@echo "EQUIV PASS $*"
