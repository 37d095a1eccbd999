FORMAL := build/formal
FORMAL_PROOFS := carrier_clear partition_mask ramp_restart
FORMAL_TIMEOUT ?= 600

.PHONY: check-formal $(addprefix check-formal-,$(FORMAL_PROOFS))

check-formal: $(addprefix check-formal-,$(FORMAL_PROOFS))

# a time-out or any status but PASS fails
$(addprefix check-formal-,$(FORMAL_PROOFS)): check-formal-%:
	@rm -rf $(FORMAL)/$*
	@mkdir -p $(FORMAL)
	timeout $(FORMAL_TIMEOUT) sby -f formal/$*.sby -d $(FORMAL)/$* > $(FORMAL)/$*.log 2>&1 \
	  || { tail -20 $(FORMAL)/$*.log; exit 1; }
	@grep -q "^PASS" $(FORMAL)/$*/status
	@echo "$*: $$(cat $(FORMAL)/$*/status)"
