# MBIST on the netlist and static IR drop, on the newest stage in build/flow

.PHONY: mbist-netlist ir-drop bump-map

# Newest stage first; a netlist is linked in build/flow or lies beside its stage's database
CHECK_STAGES := 10_final 9_rebuffer 9_eco 9_patch 9_skew 9_route 8_grt 7_cts 6_place
stage_netlist = $(or $(realpath $(FLOW_BUILD)/$(1).v),$(realpath $(dir $(realpath $(FLOW_BUILD)/$(1).odb))$(1).v))

MBIST_NETLIST ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(call stage_netlist,$(stage))))
MBIST_OUT ?= build/dft/mbist
MBIST_JOBS ?= 3

mbist-netlist:
	@test -n "$(MBIST_NETLIST)" || { echo "mbist-netlist: FAIL, no netlist of $(CHECK_STAGES) in $(FLOW_BUILD)"; exit 1; }
	python3 scripts/mbist_netlist.py $(MBIST_NETLIST) --out $(MBIST_OUT) --jobs $(MBIST_JOBS)

IR_INPUT ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(realpath $(FLOW_BUILD)/$(stage).odb)))
IR_OUT ?= build/ir
IR_TIMEOUT ?= 3600
IR_THREADS ?= 3
IR_WINDOW ?= 4096
IR_BUMPS ?= signoff/power_sources.toml

# Workload and MBIST activity come from the RTL bench, one Verilator build
# for both. The C++ is built at -O0, which takes about a minute and a half
# against eleven at the default, and each window still simulates in under
# half a minute.
# The RTL's clock gates instantiate the kit's ICG cell, whose Liberty model
# Verilator cannot read, so the bench takes our behavioral model of it.
IR_SOURCES := rtl/hollyford_bls_pkg.sv $(sort $(wildcard rtl/bls_*.sv)) rtl/hollyford_bls.sv \
  $(sort $(wildcard models/*.sv)) tests/gating/icg_model.sv tb/hollyford_bls_tb.sv tests/ir/activity_window.sv
IR_RUNS := workload:workload mbist:ring_mbist

ir-drop:
	@test -n "$(IR_INPUT)" || { echo "ir-drop: FAIL, no database of $(CHECK_STAGES) in $(FLOW_BUILD)"; exit 1; }
	@rm -rf $(IR_OUT)/sim $(IR_OUT)/*.saif && mkdir -p $(IR_OUT)/sim
	@echo "ir-drop: $(IR_INPUT)"

	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-max-width 4096 \
	  --trace-max-array 4096 -j $(IR_THREADS) --top-module activity_window -Itb --Mdir $(IR_OUT)/sim \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(IR_SOURCES) > $(IR_OUT)/sim_build.log 2>&1 || \
	  { echo "ir-drop: FAIL, the activity bench did not build, see $(IR_OUT)/sim_build.log"; exit 1; }
	@for run in $(IR_RUNS); do \
	  load=$${run%%:*}; \
	  $(IR_OUT)/sim/Vactivity_window +test=$${run#*:} +quiet +load=$$load +window=$(IR_WINDOW) \
	    +activity=$(IR_OUT)/$$load.saif > $(IR_OUT)/$$load.log 2>&1; \
	  grep -E '^(activity window|ACTIVITY|BENCH FAIL)' $(IR_OUT)/$$load.log; \
	  grep -q '^ACTIVITY WINDOW DONE' $(IR_OUT)/$$load.log && test -s $(IR_OUT)/$$load.saif || \
	    { echo "ir-drop: FAIL, no $$load activity, see $(IR_OUT)/$$load.log"; exit 1; }; \
	done

	@IR_INPUT=$(IR_INPUT) IR_OUT=$(IR_OUT) IR_THREADS=$(IR_THREADS) IR_BUMPS=$(IR_BUMPS) IR_WORKLOAD_ACTIVITY=$(IR_OUT)/workload.saif \
	  IR_MBIST_ACTIVITY=$(IR_OUT)/mbist.saif timeout $(IR_TIMEOUT) $(OPENROAD) scripts/ir_drop.tcl > $(IR_OUT)/ir_drop.log 2>&1; \
	status=$$?; grep -E '^(ir:|Error)' $(IR_OUT)/ir_drop.log; \
	if [ $$status -ne 0 ]; then echo "ir-drop: FAIL (exit $$status), see $(IR_OUT)/ir_drop.log"; exit 1; fi

# The bump map of both IR checks, from the power grid's M9 straps. The file
# is committed, because sign-off reads it as its feed points.
bump-map: pdn
	POWER_SOURCES_INPUT=$(PDN_DIR)/3_pdn.odb POWER_SOURCES_OUTPUT=signoff/power_sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl

# The walker loop's own setup slack at SS (design review R8), on the newest
# database with sign-off's slow-corner parasitics; a routed run without them
# can name the flow's own extraction instead
LOOP_INPUT ?= $(IR_INPUT)
LOOP_SPEF ?= build/signoff/full/parasitics/SS.spef

.PHONY: walker-loop
walker-loop:
	@LOOP_INPUT=$(LOOP_INPUT) LOOP_SPEF=$(LOOP_SPEF) $(OPENROAD) scripts/walker_loop.tcl > build/walker_loop.log 2>&1; \
	status=$$?; grep '^loop' build/walker_loop.log; \
	test $$status -eq 0 && grep -q '^loop: PASS' build/walker_loop.log
