SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# synthesis, with settings in the SYNTH_* environment variables
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# layout, one stage script a run with a fixed thread count
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# synthesis log line with cells, area and estimated slack
synthesis_summary = grep -h "FLOW-040" $(1) || true

# synthesis effort and leakage price
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version

.PHONY: tool-versions
