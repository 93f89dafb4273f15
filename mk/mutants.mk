# Benches of their own for mutants that the locked bench leaves alive

MUTANTS_RTL ?= rtl
MUTANTS_OUT ?= build/mutants_extra/bench
MUTANTS_SEED ?= 1

MUTANTS_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
MUTANTS_SOURCES = tests/gating/bench.vlt models/*.sv tests/gating/icg_model.sv $(MUTANTS_RTL)/hollyford_bls_pkg.sv \
  $(filter-out $(MUTANTS_RTL)/hollyford_bls_pkg.sv,$(sort $(wildcard $(MUTANTS_RTL)/*.sv)))

.PHONY: sever-neighbor orphan-word

# Walker 2's sever of queues 152 to 159 against queue 157
sever-neighbor: MUTANT_NAME = sever_neighbor
# A bitmap word whose 64 cells are all orphans
orphan-word: MUTANT_NAME = orphan_word

sever-neighbor orphan-word:
	@rm -rf $(MUTANTS_OUT)/$(MUTANT_NAME) && mkdir -p $(MUTANTS_OUT)/$(MUTANT_NAME)
	@echo "$@: building on $(MUTANTS_RTL)"
	@verilator $(MUTANTS_VERILATOR_FLAGS) --top-module $(MUTANT_NAME)_tb -I$(MUTANTS_RTL) \
	  --Mdir $(MUTANTS_OUT)/$(MUTANT_NAME)/obj -o bench $(MUTANTS_SOURCES) tests/mutants/$(MUTANT_NAME)_tb.sv \
	  > $(MUTANTS_OUT)/$(MUTANT_NAME)/build.log 2>&1 \
	  || { tail -n 20 $(MUTANTS_OUT)/$(MUTANT_NAME)/build.log; echo "$@: build failed"; exit 1; }
	@start=$$(date +%s); \
	$(MUTANTS_OUT)/$(MUTANT_NAME)/obj/bench +case=$(MUTANT_NAME) +verilator+seed+$(MUTANTS_SEED) +verilator+rand+reset+1 \
	  > $(MUTANTS_OUT)/$(MUTANT_NAME)/run.log 2>&1; \
	echo "$@: ran in $$(( $$(date +%s) - start )) s"; \
	grep -v '^- ' $(MUTANTS_OUT)/$(MUTANT_NAME)/run.log | tail -n 4; \
	if grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(MUTANTS_OUT)/$(MUTANT_NAME)/run.log \
	  || [ "$$(grep -v '^- ' $(MUTANTS_OUT)/$(MUTANT_NAME)/run.log | grep . | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "$@: FAIL, see $(MUTANTS_OUT)/$(MUTANT_NAME)/run.log"; exit 1; \
	fi
