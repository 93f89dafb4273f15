# Own bench for the pop plan: allocation from the fullest stack while it takes frees

POP_PLAN_RTL ?= rtl
POP_PLAN_OUT ?= build/cases/pop_plan
POP_PLAN_SEED ?= 1
POP_PLAN_CASES := skewed_frees single_stack level_pair two_stacks

POP_PLAN_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
POP_PLAN_SOURCES = tests/gating/bench.vlt models/*.sv tests/gating/icg_model.sv $(POP_PLAN_RTL)/hollyford_bls_pkg.sv \
  $(filter-out $(POP_PLAN_RTL)/hollyford_bls_pkg.sv,$(sort $(wildcard $(POP_PLAN_RTL)/*.sv)))

.PHONY: pop-plan

pop-plan:
	@rm -rf $(POP_PLAN_OUT) && mkdir -p $(POP_PLAN_OUT)
	@echo "pop-plan: building on $(POP_PLAN_RTL)"
	@verilator $(POP_PLAN_VERILATOR_FLAGS) --top-module pop_plan_tb -I$(POP_PLAN_RTL) \
	  --Mdir $(POP_PLAN_OUT)/obj -o bench $(POP_PLAN_SOURCES) tests/cases/pop_plan_tb.sv \
	  > $(POP_PLAN_OUT)/build.log 2>&1 \
	  || { tail -n 20 $(POP_PLAN_OUT)/build.log; echo "pop-plan: build failed"; exit 1; }
	@status=0; \
	for name in $(POP_PLAN_CASES); do \
	  log=$(POP_PLAN_OUT)/$$name.log; \
	  start=$$(date +%s); \
	  $(POP_PLAN_OUT)/obj/bench +case=$$name +verilator+seed+$(POP_PLAN_SEED) +verilator+rand+reset+1 > $$log 2>&1; \
	  echo "pop-plan $$name: ran in $$(( $$(date +%s) - start )) s"; \
	  grep -v '^- ' $$log | tail -n 4; \
	  if grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log \
	    || [ "$$(grep -v '^- ' $$log | grep . | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "pop-plan $$name: FAIL, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
