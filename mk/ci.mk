SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci ci-lock ci-model ci-bench ci-flow ci-equiv ci-early ci-floorplan ci-checks ci-reset-final tool-check

ci: ci-lock ci-model ci-bench ci-flow ci-equiv ci-early ci-floorplan ci-checks

tool-check: tool-versions
	@command -v $(SIGNOFF) >/dev/null || { echo "missing: signoff"; exit 1; }
	@command -v verilator >/dev/null || { echo "missing: verilator"; exit 1; }
	@command -v openroad >/dev/null || { echo "missing: openroad"; exit 1; }

ci-lock:
	$(SIGNOFF) lock

ci-model:
	python3 model/selftest.py

# testbench, coverage and mutants on the RTL of each level
ci-bench:
	$(SIGNOFF) run signoff/duc_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/duc_partition-bench
	$(SIGNOFF) run signoff/sardana_duc.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/sardana_duc-bench

# full flow through detailed routing at each level, gated on router markers, wiring, antennas and
# slack unless signoff/pending lists them
CI_ROUTED := duc_partition sardana_duc
ci-flow: place $(foreach level,$(CI_ROUTED),$(BUILD)/$(level)/final.odb) views
	$(foreach level,$(CI_ROUTED),python3 scripts/flow_gate.py $(level) $(BUILD)/$(level) signoff/pending &&) true

# final netlist of each level against its RTL
ci-equiv: ci-flow
	$(MAKE) equiv

# constraints and taps of each placed level
ci-early: place views
	$(SIGNOFF) run signoff/duc_partition.toml --early $(BUILD)/duc_partition/place.def --out $(CI_OUT)/duc_partition-early
	$(SIGNOFF) run signoff/sardana_duc.toml --early $(BUILD)/sardana_duc/place.def --out $(CI_OUT)/sardana_duc-early

ci-floorplan: check-floorplan

# Reset and scan shift simulations, proofs and clock slew. The netlist run of the reset check may
# fail only while signoff/pending lists it, and must not pass then.
ci-checks: check-reset-xprop-rtl ci-reset-final check-scan-shift check-formal clock-slew

ci-reset-final:
	@if $(MAKE) check-reset-xprop-final; then \
	  if grep -q '^reset_xprop_final ' signoff/pending; then \
	    echo "check-reset-xprop-final passes: take reset_xprop_final out of signoff/pending"; exit 1; fi; \
	elif grep -q '^reset_xprop_final ' signoff/pending; then \
	  echo "check-reset-xprop-final fails, as signoff/pending lists"; \
	else \
	  exit 1; \
	fi
