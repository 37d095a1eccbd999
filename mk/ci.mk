SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci ci-lock ci-model ci-bench ci-flow ci-equiv ci-early ci-floorplan ci-checks tool-check

ci: ci-lock ci-model ci-bench ci-flow ci-equiv ci-early ci-floorplan ci-checks

tool-check: tool-versions
	@command -v $(SIGNOFF) >/dev/null || { echo "missing: signoff"; exit 1; }
	@command -v verilator >/dev/null || { echo "missing: verilator"; exit 1; }
	@command -v openroad >/dev/null || { echo "missing: openroad"; exit 1; }

ci-lock:
	$(SIGNOFF) lock

ci-model:
	python3 model/selftest.py

# testbench, coverage and mutants on the RTL that ships: the partition's and release 1.6's patched top
ci-bench: reset-eco-src
	$(SIGNOFF) run signoff/duc_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/duc_partition-bench
	$(SIGNOFF) run signoff/sardana_duc_reset.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/sardana_duc_reset-bench

# Full flow through detailed routing at each level, then the ECO on the routed top, gated on router
# markers, wiring, antennas and slack unless signoff/pending lists them.
CI_ROUTED := duc_partition sardana_duc
ci-flow: place $(foreach level,$(CI_ROUTED),$(BUILD)/$(level)/final.odb) views $(ECO)/final.odb
	$(foreach level,$(CI_ROUTED),python3 scripts/flow_gate.py $(level) $(BUILD)/$(level) signoff/pending &&) true
	python3 scripts/flow_gate.py sardana_duc $(ECO) signoff/pending

# final netlists that ship against their RTL
ci-equiv: ci-flow
	$(MAKE) equiv-duc_partition eco-equiv

# constraints and taps of each placed level
ci-early: place views
	$(SIGNOFF) run signoff/duc_partition.toml --early $(BUILD)/duc_partition/place.def --out $(CI_OUT)/duc_partition-early
	$(SIGNOFF) run signoff/sardana_duc.toml --early $(BUILD)/sardana_duc/place.def --out $(CI_OUT)/sardana_duc-early

ci-floorplan: check-floorplan eco-check-floorplan

# reset and scan shift simulations and proofs on the partition and the ECO's top, clock slew on the
# partition and on the ECO's top as its listed miss, and
# the reset crossing check, four-state reset check and core reset sweep on release 1.6's RTL
ci-checks: eco-reset-xprop-rtl eco-reset-xprop check-scan-shift-duc_partition eco-scan-shift check-formal \
  check-formal-eco clock-slew-duc_partition eco-clock-slew-listed reset-eco-reset-xprop-rtl check-reset-crossing \
  check-reset-crossing-1.5 check-reset-crossing-cases check-core-reset-sweep check-core-reset-sweep-1.5

# Release 1.2's top keeps release 1.1's clock trunk, whose west core_clk feed gives its branch
# buffer 62.0 ps at the slow corner against the 60 ps limit, a listed miss of releases 1.2 to 1.6
# that release 1.7 mends and CI can't build. The clock slew check runs on it as it is, and this
# target passes only when both modes fail with that pin as the only one over the limit.
CLOCK_SLEW_LISTED_PIN := core_clk_west_buffer/A
eco-clock-slew-listed: $(ECO)/flow/sardana_duc/final.odb
	@status=0; $(MAKE) clock-slew-sardana_duc CLOCK_SLEW_FLOW=$(ECO)/flow || status=$$?; \
	for mode in func shift; do \
	  report=$(ECO)/clock_slew_$$mode.txt; \
	  grep -q "^CLOCK SLEW FAIL: sardana_duc $$mode, 1 pin slews over the limit (1 at slow); worst [0-9.]* ps [a-z]* at $(CLOCK_SLEW_LISTED_PIN), slow" $$report \
	    || { echo "eco-clock-slew-listed: $$report is not the listed miss at $(CLOCK_SLEW_LISTED_PIN)"; exit 1; }; \
	  [ $$(grep -c "^FAIL " $$report) -eq 1 ] || { echo "eco-clock-slew-listed: $$report fails for more than the listed pin"; exit 1; }; \
	done; \
	[ $$status -ne 0 ] || { echo "eco-clock-slew-listed: the check passed, so the listed miss is gone"; exit 1; }; \
	echo "CLOCK SLEW LISTED MISS: release 1.2's top, $(CLOCK_SLEW_LISTED_PIN) only, as listed"
.PHONY: eco-clock-slew-listed
