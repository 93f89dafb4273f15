# Power estimate at TT on a clock tree database, against release 1.1's tree

ESTIMATE_INPUT ?= $(FLOW_BUILD)/7_cts.odb
ESTIMATE_PROFILE ?= $(ENABLE_PROFILE_OUT)
ESTIMATE_OUT ?= build/power/estimate
ESTIMATE_THREADS ?= 4

# Release 1.1: run 18's tree database, and the enable profile of the RTL that
# built it, taken from its commit. The profile's folder is fixed, because its
# rule writes into it.
ESTIMATE_BASELINE_INPUT ?= /var/cache/hollyford_bls/run18/flow/7_cts.odb
ESTIMATE_BASELINE_COMMIT ?= 5ff0ca7
ESTIMATE_BASELINE_SOURCE := $(ESTIMATE_OUT)/release_$(ESTIMATE_BASELINE_COMMIT)
ESTIMATE_BASELINE_PROFILE := $(ESTIMATE_BASELINE_SOURCE)/profile

.PHONY: power-estimate power-estimate-baseline

# Estimate of one database: folder, database, profile, baseline figures
define power_estimate
	@rm -f $(1)/figures.txt && mkdir -p $(1)
	@echo "estimate: $(2) with the profile in $(3)"
	@start=$$(date +%s); \
	ESTIMATE_INPUT=$(2) ESTIMATE_PROFILE=$(3) ESTIMATE_OUT=$(1) ESTIMATE_BASELINE=$(4) \
	  ESTIMATE_THREADS=$(ESTIMATE_THREADS) $(OPENROAD) scripts/power_estimate.tcl > $(1)/estimate.log 2>&1; \
	status=$$?; grep -E '^(estimate|Error)' $(1)/estimate.log | tee $(1)/summary.txt; \
	echo "estimate: done in $$(( $$(date +%s) - start )) s, log $(1)/estimate.log"; \
	if [ $$status -ne 0 ]; then echo "power-estimate: FAIL (exit $$status), see $(1)/estimate.log"; exit 1; fi
endef

$(ESTIMATE_BASELINE_PROFILE)/summary.txt:
	@rm -rf $(ESTIMATE_BASELINE_SOURCE)/rtl $(ESTIMATE_BASELINE_SOURCE)/tb $(ESTIMATE_BASELINE_SOURCE)/models
	@mkdir -p $(ESTIMATE_BASELINE_SOURCE)
	git archive $(ESTIMATE_BASELINE_COMMIT) rtl tb models | tar -x -C $(ESTIMATE_BASELINE_SOURCE)
	@$(MAKE) --no-print-directory enable-profile ENABLE_PROFILE_RTL=$(ESTIMATE_BASELINE_SOURCE)/rtl \
	  ENABLE_PROFILE_TB=$(ESTIMATE_BASELINE_SOURCE)/tb ENABLE_PROFILE_MODELS=$(ESTIMATE_BASELINE_SOURCE)/models \
	  ENABLE_PROFILE_OUT=$(ESTIMATE_BASELINE_PROFILE) > $(ESTIMATE_BASELINE_SOURCE)/profile.log 2>&1 || \
	  { tail -n 5 $(ESTIMATE_BASELINE_SOURCE)/profile.log; echo "power-estimate: FAIL, no profile of $(ESTIMATE_BASELINE_COMMIT)"; exit 1; }

power-estimate-baseline: $(ESTIMATE_BASELINE_PROFILE)/summary.txt
	$(call power_estimate,$(ESTIMATE_OUT)/baseline,$(ESTIMATE_BASELINE_INPUT),$(ESTIMATE_BASELINE_PROFILE),)

# The baseline is estimated again on every call, so that both databases see
# the same scripts and constraints. The inputs are checked first, so that a
# wrong one fails before the baseline's few minutes.
power-estimate: $(ESTIMATE_BASELINE_PROFILE)/summary.txt
	@test -r $(ESTIMATE_INPUT) || { echo "power-estimate: FAIL, no database $(ESTIMATE_INPUT)"; exit 1; }
	@test -r $(ESTIMATE_PROFILE)/workload.log || { echo "power-estimate: FAIL, no enable profile in $(ESTIMATE_PROFILE)"; exit 1; }
	$(call power_estimate,$(ESTIMATE_OUT)/baseline,$(ESTIMATE_BASELINE_INPUT),$(ESTIMATE_BASELINE_PROFILE),)
	$(call power_estimate,$(ESTIMATE_OUT)/gated,$(ESTIMATE_INPUT),$(ESTIMATE_PROFILE),$(ESTIMATE_OUT)/baseline/figures.txt)
