# continuous integration and the checks around it

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci ci-lock ci-model ci-bench ci-flow ci-early ci-floorplan tool-check

ci: ci-lock ci-model ci-bench ci-flow ci-early ci-floorplan

tool-check: tool-versions
	@command -v $(SIGNOFF) >/dev/null || { echo "missing: signoff"; exit 1; }
	@command -v verilator >/dev/null || { echo "missing: verilator"; exit 1; }
	@command -v openroad >/dev/null || { echo "missing: openroad"; exit 1; }

ci-lock:
	$(SIGNOFF) lock

ci-model:
	python3 model/selftest.py

# the testbench on the RTL at each level, as sign-off runs it
ci-bench:
	$(SIGNOFF) run signoff/duc_partition.toml --only lock,design,bench --out $(CI_OUT)/duc_partition-bench
	$(SIGNOFF) run signoff/sardana_duc.toml --only lock,design,bench --out $(CI_OUT)/sardana_duc-bench

# the flow at full size, as far as each level goes
ci-flow: place

# constraints and taps of each placed level
ci-early: place
	$(SIGNOFF) run signoff/duc_partition.toml --early $(BUILD)/duc_partition/place.def --out $(CI_OUT)/duc_partition-early
	$(SIGNOFF) run signoff/sardana_duc.toml --early $(BUILD)/sardana_duc/place.def --out $(CI_OUT)/sardana_duc-early

ci-floorplan: check-floorplan
