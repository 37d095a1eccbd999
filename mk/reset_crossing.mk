RESET_CROSSING := build/reset_crossing
RESET_CROSSING_LEF = $(KIT_LEF) $(MACRO_LEF)
RESET_CROSSING_CASES := good:0:PASS second_register:1:tree_n gated_register:1:count unknown_cell:2:DFFASRHQNx2

# one run as $(call reset_crossing,NETLIST,RTL FILES,REPORT)
define reset_crossing
python3 scripts/reset_crossing.py $(1) --lef $(RESET_CROSSING_LEF) --rtl $(2) > $(3) 2>&1
endef

# The targets depend on the synthesized netlists alone, so they never start a layout stage.
check-reset-crossing: $(BUILD)/duc_partition/synth.v $$(RESET_ECO)/synth.v
	@mkdir -p $(RESET_CROSSING)
	@status=0; \
	$(call reset_crossing,$(BUILD)/duc_partition/synth.v,$(RTL_duc_partition),$(RESET_CROSSING)/duc_partition.txt) \
	  || status=1; \
	echo "duc_partition: $$(tail -1 $(RESET_CROSSING)/duc_partition.txt)"; \
	$(call reset_crossing,$(RESET_ECO)/synth.v,$(RESET_RTL),$(RESET_CROSSING)/sardana_duc_1_6.txt) || status=1; \
	echo "sardana_duc 1.6: $$(tail -1 $(RESET_CROSSING)/sardana_duc_1_6.txt)"; \
	exit $$status

# Release 1.5's top must fail on the cfg_clk divider, which took the core synchronizer's output directly.
check-reset-crossing-1.5: $$(ECO)/synth.v
	@mkdir -p $(RESET_CROSSING)
	@report=$(RESET_CROSSING)/sardana_duc_1_5.txt; \
	$(call reset_crossing,$(ECO)/synth.v,$(ECO_RTL),$$report); status=$$?; \
	echo "sardana_duc 1.5: $$(tail -1 $$report)"; \
	grep "^source .*: FAIL" $$report | cut -c1-160; \
	[ $$status = 1 ] && tail -1 $$report | grep -q "^RESET CROSSING FAIL" \
	  && grep "^source .*: FAIL" $$report | grep -qE "[(, ]u_clocks\.phase[,)]" \
	  && grep "^source .*: FAIL" $$report | grep -qE "[(, ]u_clocks\.divider[,)]" \
	  || { echo "expected RESET CROSSING FAIL naming u_clocks.phase and u_clocks.divider"; exit 1; }

check-reset-crossing-cases:
	@mkdir -p $(RESET_CROSSING)/cases
	@status=0; \
	for case in $(RESET_CROSSING_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; want=$${rest%%:*}; word=$${rest#*:}; \
	  report=$(RESET_CROSSING)/cases/$$name.txt; \
	  $(call reset_crossing,tests/cases/reset_crossing/$$name.v,tests/cases/reset_crossing/reset_case.sv,$$report); \
	  got=$$?; \
	  if [ $$got = $$want ] && grep -q -- "$$word" $$report; then echo "$$name: exit $$got as expected"; \
	  else echo "$$name: exit $$got, expected $$want naming $$word"; status=1; fi; \
	  tail -1 $$report | cut -c1-160; \
	done; \
	exit $$status

.PHONY: check-reset-crossing check-reset-crossing-1.5 check-reset-crossing-cases
