# Own bench of the walkers' share of a bank that the commands keep busy

WALKER_SHARE_RTL ?= rtl
WALKER_SHARE_OUT ?= build/cases/walker_share
WALKER_SHARE_SEED ?= 1
WALKER_SHARE_CASES ?= starve burst

WALKER_SHARE_FLAGS = $(subst --build-jobs 4,--build-jobs 2,$(MUTANTS_VERILATOR_FLAGS))
WALKER_SHARE_SOURCES = tests/gating/bench.vlt models/*.sv tests/gating/icg_model.sv $(WALKER_SHARE_RTL)/hollyford_bls_pkg.sv \
  $(filter-out $(WALKER_SHARE_RTL)/hollyford_bls_pkg.sv,$(sort $(wildcard $(WALKER_SHARE_RTL)/*.sv)))

.PHONY: walker-share

# Starve: one bank's cells recirculated on one queue; burst: one bank at a
# 27 to 30% share on all links
walker-share:
	@rm -rf $(WALKER_SHARE_OUT) && mkdir -p $(WALKER_SHARE_OUT)
	@echo "walker-share: building on $(WALKER_SHARE_RTL)"
	@verilator $(WALKER_SHARE_FLAGS) --top-module walker_share_tb -I$(WALKER_SHARE_RTL) \
	  --Mdir $(WALKER_SHARE_OUT)/obj -o bench $(WALKER_SHARE_SOURCES) tests/cases/walker_share_tb.sv \
	  > $(WALKER_SHARE_OUT)/build.log 2>&1 \
	  || { tail -n 20 $(WALKER_SHARE_OUT)/build.log; echo "walker-share: build failed"; exit 1; }
	@status=0; \
	for name in $(WALKER_SHARE_CASES); do \
	  start=$$(date +%s); \
	  $(WALKER_SHARE_OUT)/obj/bench +case=$$name +verilator+seed+$(WALKER_SHARE_SEED) +verilator+rand+reset+1 \
	    > $(WALKER_SHARE_OUT)/$$name.log 2>&1; \
	  echo "walker-share $$name: ran in $$(( $$(date +%s) - start )) s"; \
	  grep -v '^- ' $(WALKER_SHARE_OUT)/$$name.log | tail -n 3; \
	  if grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(WALKER_SHARE_OUT)/$$name.log \
	    || [ "$$(grep -v '^- ' $(WALKER_SHARE_OUT)/$$name.log | grep . | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "walker-share $$name: FAIL, see $(WALKER_SHARE_OUT)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status
