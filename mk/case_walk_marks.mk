# Own benches for the marks of severed queues and of free stacks cut by a walk

CASES_RTL ?= rtl
CASES_OUT ?= build/cases
CASES_SEED ?= 1

CASES_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
CASES_SOURCES = tests/gating/bench.vlt models/*.sv tests/gating/icg_model.sv $(CASES_RTL)/hollyford_bls_pkg.sv \
  $(filter-out $(CASES_RTL)/hollyford_bls_pkg.sv,$(sort $(wildcard $(CASES_RTL)/*.sv)))

.PHONY: case-walk-marks severed-tail stack-cut parity-live

case-walk-marks: severed-tail stack-cut parity-live

# A severed queue broken later by its dequeues, its old tail on another
# queue, and a tail read with a parity error from a stuck macro bit
severed-tail: CASE_NAME = severed_tail
severed-tail: CASE_RUNS = severed_tail tail_parity+bist_fault=g_desc[0].u_ram:1:12:1
# A free stack whose walk ends at an uncorrectable word on its top
stack-cut: CASE_NAME = stack_cut
stack-cut: CASE_RUNS = stack_cut
# A live queue whose enqueue word reads with a parity error, and one whose
# dequeue word does
parity-live: CASE_NAME = parity_live
parity-live: CASE_RUNS = single+bist_fault=g_desc[0].u_ram:1:2:0 pair+bist_fault=g_desc[0].u_ram:1:2:0 \
  deq_total+bist_fault=g_desc[2].u_ram:1:14:0

severed-tail stack-cut parity-live:
	@rm -rf $(CASES_OUT)/$(CASE_NAME) && mkdir -p $(CASES_OUT)/$(CASE_NAME)
	@echo "$@: building on $(CASES_RTL)"
	@verilator $(CASES_VERILATOR_FLAGS) --top-module $(CASE_NAME)_tb -I$(CASES_RTL) \
	  --Mdir $(CASES_OUT)/$(CASE_NAME)/obj -o bench $(CASES_SOURCES) tests/cases/$(CASE_NAME)_tb.sv \
	  > $(CASES_OUT)/$(CASE_NAME)/build.log 2>&1 \
	  || { tail -n 20 $(CASES_OUT)/$(CASE_NAME)/build.log; echo "$@: build failed"; exit 1; }
	@status=0; \
	for run in $(CASE_RUNS); do \
	  case_name=$${run%%+*}; log=$(CASES_OUT)/$(CASE_NAME)/$$case_name.log; \
	  extra=$$(echo "$$run" | sed -n 's/^[^+]*//p'); \
	  start=$$(date +%s); \
	  $(CASES_OUT)/$(CASE_NAME)/obj/bench +case=$$case_name $$extra +verilator+seed+$(CASES_SEED) \
	    +verilator+rand+reset+1 > $$log 2>&1; \
	  echo "$@: $$case_name ran in $$(( $$(date +%s) - start )) s"; \
	  grep -v '^- ' $$log | tail -n 4; \
	  if grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log \
	    || [ "$$(grep -v '^- ' $$log | grep . | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "$@: $$case_name FAIL, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
