# Own bench for full rate at an ordinary bank share

FULL_RATE_RTL ?= rtl
FULL_RATE_OUT ?= build/cases/full_rate
FULL_RATE_RUNS ?= uniform_rate:1 uniform_rate:3 bank_share:1 nearly_full_share:2 uniform_reclaim:1

FULL_RATE_FLAGS = $(subst --build-jobs 4,--build-jobs 2,$(MUTANTS_VERILATOR_FLAGS))
FULL_RATE_SOURCES = tests/gating/bench.vlt models/*.sv tests/gating/icg_model.sv $(FULL_RATE_RTL)/hollyford_bls_pkg.sv \
  $(filter-out $(FULL_RATE_RTL)/hollyford_bls_pkg.sv,$(sort $(wildcard $(FULL_RATE_RTL)/*.sv)))

.PHONY: full-rate

# Each run is a case and its seed
full-rate:
	@rm -rf $(FULL_RATE_OUT) && mkdir -p $(FULL_RATE_OUT)
	@echo "full-rate: building on $(FULL_RATE_RTL)"
	@verilator $(FULL_RATE_FLAGS) --top-module full_rate_tb -I$(FULL_RATE_RTL) \
	  --Mdir $(FULL_RATE_OUT)/obj -o bench $(FULL_RATE_SOURCES) tests/cases/full_rate_tb.sv \
	  > $(FULL_RATE_OUT)/build.log 2>&1 \
	  || { tail -n 20 $(FULL_RATE_OUT)/build.log; echo "full-rate: build failed"; exit 1; }
	@status=0; \
	for run in $(FULL_RATE_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; \
	  log=$(FULL_RATE_OUT)/$$name.$$seed.log; \
	  start=$$(date +%s); \
	  $(FULL_RATE_OUT)/obj/bench +case=$$name +verilator+seed+$$seed +verilator+rand+reset+1 > $$log 2>&1; \
	  echo "full-rate $$name seed $$seed: ran in $$(( $$(date +%s) - start )) s"; \
	  grep -v '^- ' $$log | grep -v '^window ' | tail -n 8; \
	  if grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log \
	    || [ "$$(grep -v '^- ' $$log | grep . | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "full-rate $$name seed $$seed: FAIL, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
