# Synthesis and layout tools. The Makefile calls them only through these variables.

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# synthesis: tools/synth.tcl reads its settings from the SYNTH_* variables in the environment
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# layout: one stage script a run, with a pinned thread count
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# the line of a synthesis log that gives cells, area and the estimated slack
synthesis_summary = grep -h "FLOW-040" $(1) || true

# synthesis effort and the price of leaky cells
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version

.PHONY: tool-versions
