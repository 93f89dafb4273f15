# Hollyford-BLS

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
FUNC_SDC ?= constraints/modes/func.sdc
export FUNC_SDC

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/modes/*.sdc)) $(FUNC_SDC)

# Stage keys
# Each stage is keyed on a hash of its inputs' content and of the key of the
# stage before, so that a stage is redone when an input changes, not when a
# date does. A stage's outputs go to a folder named by its key.
key = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

SYNTH_KEY := $(call key,synth,flow/settings.tcl flow/synth.tcl $(RTL))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/corners.tcl flow/floorplan.tcl)
PDN_KEY := $(call key,$(FLOORPLAN_KEY),flow/pdn.tcl)
TAP_KEY := $(call key,$(PDN_KEY),flow/tap.tcl)
SCAN_KEY := $(call key,$(TAP_KEY),flow/scan.tcl)
PLACE_KEY := $(call key,$(SCAN_KEY),flow/place.tcl flow/scan_stitch.tcl flow/wire_rc.tcl flow/walker_margin.tcl $(CONSTRAINTS))
CTS_KEY := $(call key,$(PLACE_KEY),flow/cts.tcl $(CONSTRAINTS))
GRT_KEY := $(call key,$(CTS_KEY),flow/grt.tcl)
ROUTE_KEY := $(call key,$(GRT_KEY),flow/route.tcl)
SKEW_KEY := $(call key,$(ROUTE_KEY),flow/skew.tcl flow/route_rounds.tcl flow/route_step.tcl flow/extract.tcl)
PATCH_KEY := $(call key,$(SKEW_KEY),flow/patch.tcl flow/clock_slew_tt.tcl flow/route_rounds.tcl flow/route_step.tcl flow/extract.tcl)
ECO_KEY := $(call key,$(PATCH_KEY),flow/eco.tcl flow/extract.tcl)
REBUFFER_KEY := $(call key,$(ECO_KEY),flow/rebuffer.tcl flow/route_rounds.tcl flow/route_step.tcl flow/extract.tcl)
FINAL_KEY := $(call key,$(REBUFFER_KEY),flow/final.tcl)
GDS_KEY := $(call key,$(FINAL_KEY),flow/gds.sh)

SYNTH_DIR := $(FLOW_BUILD)/synth/$(SYNTH_KEY)
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan/$(FLOORPLAN_KEY)
PDN_DIR := $(FLOW_BUILD)/pdn/$(PDN_KEY)
TAP_DIR := $(FLOW_BUILD)/tap/$(TAP_KEY)
SCAN_DIR := $(FLOW_BUILD)/scan/$(SCAN_KEY)
PLACE_DIR := $(FLOW_BUILD)/place/$(PLACE_KEY)
CTS_DIR := $(FLOW_BUILD)/cts/$(CTS_KEY)
GRT_DIR := $(FLOW_BUILD)/grt/$(GRT_KEY)
ROUTE_DIR := $(FLOW_BUILD)/route/$(ROUTE_KEY)
SKEW_DIR := $(FLOW_BUILD)/skew/$(SKEW_KEY)
PATCH_DIR := $(FLOW_BUILD)/patch/$(PATCH_KEY)
ECO_DIR := $(FLOW_BUILD)/eco/$(ECO_KEY)
REBUFFER_DIR := $(FLOW_BUILD)/rebuffer/$(REBUFFER_KEY)
FINAL_DIR := $(FLOW_BUILD)/final/$(FINAL_KEY)
GDS_DIR := $(FLOW_BUILD)/gds/$(GDS_KEY)

# Runs one stage in its folder, logs it, times it, and links its database
# under the stage's plain name in build/flow. The database is touched at the
# end, since a stage that passes its input on unchanged copies it with the
# input's time cut to whole seconds, older than the input, and every later
# make call would build that stage again.
define stage
	@rm -rf $(1) && mkdir -p $(1)
	@echo "$(2): key $(notdir $(1))"
	@start=$$(date +%s); \
	if ! STAGE_DIR=$(1) $(3) > $(1)/$(2).log 2>&1; then \
	  tail -n 30 $(1)/$(2).log; echo "$(2): failed, see $(1)/$(2).log"; exit 1; \
	fi; \
	echo $$(( $$(date +%s) - start )) > $(1)/seconds; \
	echo "$(2): done in $$(cat $(1)/seconds) s"
	@touch $(1)/$(4)
	@ln -sfn $(patsubst $(FLOW_BUILD)/%,%,$(1))/$(4) $(FLOW_BUILD)/$(4)
	@ln -sfn $(patsubst $(FLOW_BUILD)/%,%,$(1))/$(2).log $(FLOW_BUILD)/$(2).log
endef

.PHONY: synth floorplan pdn tap scan place cts grt route skew patch eco rebuffer final gds ci-flow check-floorplan clock-report picture picture-final congestion clean-flow

synth: $(SYNTH_DIR)/1_synth.v
floorplan: $(FLOORPLAN_DIR)/2_floorplan.odb
pdn: $(PDN_DIR)/3_pdn.odb
tap: $(TAP_DIR)/4_tap.odb
scan: $(SCAN_DIR)/5_scan.odb
place: $(PLACE_DIR)/6_place.odb
cts: $(CTS_DIR)/7_cts.odb
grt: $(GRT_DIR)/8_grt.odb
route: $(ROUTE_DIR)/9_route.odb
skew: $(SKEW_DIR)/9_skew.odb
patch: $(PATCH_DIR)/9_patch.odb
eco: $(ECO_DIR)/9_eco.odb
rebuffer: $(REBUFFER_DIR)/9_rebuffer.odb
final: $(FINAL_DIR)/10_final.odb
gds: $(GDS_DIR)/10_final.gds

$(SYNTH_DIR)/1_synth.v:
	$(call stage,$(SYNTH_DIR),synth,$(YOSYS) -c flow/synth.tcl,1_synth.v)

$(FLOORPLAN_DIR)/2_floorplan.odb: $(SYNTH_DIR)/1_synth.v
	$(call stage,$(FLOORPLAN_DIR),floorplan,SYNTH_NETLIST=$< $(OPENROAD) flow/floorplan.tcl,2_floorplan.odb)

$(PDN_DIR)/3_pdn.odb: $(FLOORPLAN_DIR)/2_floorplan.odb
	$(call stage,$(PDN_DIR),pdn,STAGE_INPUT=$< $(OPENROAD) flow/pdn.tcl,3_pdn.odb)

$(TAP_DIR)/4_tap.odb: $(PDN_DIR)/3_pdn.odb
	$(call stage,$(TAP_DIR),tap,STAGE_INPUT=$< $(OPENROAD) flow/tap.tcl,4_tap.odb)

$(SCAN_DIR)/5_scan.odb: $(TAP_DIR)/4_tap.odb
	$(call stage,$(SCAN_DIR),scan,STAGE_INPUT=$< $(OPENROAD) flow/scan.tcl,5_scan.odb)

$(PLACE_DIR)/6_place.odb: $(SCAN_DIR)/5_scan.odb
	$(call stage,$(PLACE_DIR),place,STAGE_INPUT=$< $(OPENROAD) flow/place.tcl,6_place.odb)

$(CTS_DIR)/7_cts.odb: $(PLACE_DIR)/6_place.odb
	$(call stage,$(CTS_DIR),cts,STAGE_INPUT=$< $(OPENROAD) flow/cts.tcl,7_cts.odb)

$(GRT_DIR)/8_grt.odb: $(CTS_DIR)/7_cts.odb
	$(call stage,$(GRT_DIR),grt,STAGE_INPUT=$< $(OPENROAD) flow/grt.tcl,8_grt.odb)

$(ROUTE_DIR)/9_route.odb: $(GRT_DIR)/8_grt.odb
	$(call stage,$(ROUTE_DIR),route,STAGE_INPUT=$< $(OPENROAD) flow/route.tcl,9_route.odb)

# The skew repair moves the register gates whose flops come latest onto
# earlier tree nets, and keeps the result only if the routed spread falls
$(SKEW_DIR)/9_skew.odb: $(ROUTE_DIR)/9_route.odb
	$(call stage,$(SKEW_DIR),skew,STAGE_INPUT=$< $(OPENROAD) flow/skew.tcl,9_skew.odb)

# The routed patch inserts and sizes cells, and reroutes only the nets that
# they touch
$(PATCH_DIR)/9_patch.odb: $(SKEW_DIR)/9_skew.odb
	$(call stage,$(PATCH_DIR),patch,STAGE_INPUT=$< $(OPENROAD) flow/patch.tcl,9_patch.odb)

# The timing ECO swaps threshold-voltage flavors on the patched block, which
# moves no wire
$(ECO_DIR)/9_eco.odb: $(PATCH_DIR)/9_patch.odb
	$(call stage,$(ECO_DIR),eco,STAGE_INPUT=$< $(OPENROAD) flow/eco.tcl,9_eco.odb)

# The rebuffer puts a buffer at the driver of each long wire on an SS setup
# path that the ECO left failing, and reroutes the nets that it touches
$(REBUFFER_DIR)/9_rebuffer.odb: $(ECO_DIR)/9_eco.odb
	$(call stage,$(REBUFFER_DIR),rebuffer,STAGE_INPUT=$< $(OPENROAD) flow/rebuffer.tcl,9_rebuffer.odb)

# The final stage also links its netlist, DEF and parasitics for sign-off
$(FINAL_DIR)/10_final.odb: $(REBUFFER_DIR)/9_rebuffer.odb
	$(call stage,$(FINAL_DIR),final,STAGE_INPUT=$< $(OPENROAD) flow/final.tcl,10_final.odb)
	@for file in 10_final.v 10_final.def 10_final.spef; do ln -sfn final/$(FINAL_KEY)/$$file $(FLOW_BUILD)/$$file; done

$(GDS_DIR)/10_final.gds: $(FINAL_DIR)/10_final.odb
	$(call stage,$(GDS_DIR),gds,STAGE_INPUT=$(FINAL_DIR)/10_final.def flow/gds.sh,10_final.gds)

# The flow through placement, held to its constraints, macros and supplies.
# A constraint that matches nothing is only a warning in the timer, so the
# check's log is searched for the timer's not-found messages.
ci-flow: place check-floorplan
	@if ! STAGE_INPUT=$(PLACE_DIR)/6_place.odb $(OPENROAD) flow/ci_checks.tcl > $(PLACE_DIR)/ci_checks.log 2>&1; then \
	  tail -n 40 $(PLACE_DIR)/ci_checks.log; echo "ci-flow: FAIL"; exit 1; \
	fi
	@if grep -E 'STA-(0349|0351|0354|0361|0363|0366|0440|0471|0472|0473)' $(PLACE_DIR)/ci_checks.log; then \
	  echo "ci-flow: FAIL, constraints that match nothing"; exit 1; \
	fi
	@grep '^ci:' $(PLACE_DIR)/ci_checks.log
	@echo "ci-flow: PASS"

check-floorplan: place
	@CHECK_INPUT=$(PLACE_DIR)/6_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(check|FAIL|Error)' ; \
	exit $${PIPESTATUS[0]}

# Core insertion delay and skew over every sink, macros included, at SS and FF
clock-report: cts
	@CLOCK_INPUT=$(CTS_DIR)/7_cts.odb $(OPENROAD) scripts/clock_report.tcl > $(CTS_DIR)/clock_report.log 2>&1; \
	status=$$?; grep -E '^(clock|FAIL|Error)' $(CTS_DIR)/clock_report.log; \
	if [ $$status -ne 0 ]; then echo "clock-report: FAIL, see $(CTS_DIR)/clock_report.log"; exit 1; fi

# The same on the routed block, with its extracted parasitics
clock-report-final: final
	@CLOCK_INPUT=$(FINAL_DIR)/10_final.odb CLOCK_SPEF=$(FINAL_DIR)/10_final.spef $(OPENROAD) scripts/clock_report.tcl \
	  > $(FINAL_DIR)/clock_report.log 2>&1; \
	status=$$?; grep -E '^(clock|FAIL|Error)' $(FINAL_DIR)/clock_report.log; \
	if [ $$status -ne 0 ]; then echo "clock-report-final: FAIL, see $(FINAL_DIR)/clock_report.log"; exit 1; fi

picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_INPUT=$(PLACE_DIR)/6_place.odb PICTURE_OUTPUT=$(FLOW_BUILD)/6_place.png \
	  $(OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# Layout picture of the final database and congestion map of global route
picture-final: final
	QT_QPA_PLATFORM=offscreen PICTURE_INPUT=$(FINAL_DIR)/10_final.odb PICTURE_OUTPUT=$(FLOW_BUILD)/10_final.png \
	  $(OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/picture_final.log 2>&1

congestion: grt
	QT_QPA_PLATFORM=offscreen PICTURE_INPUT=$(GRT_DIR)/8_grt.odb PICTURE_OUTPUT=$(FLOW_BUILD)/8_congestion.jpg \
	  $(OPENROAD) -gui flow/congestion.tcl > $(FLOW_BUILD)/congestion.log 2>&1

clean-flow:
	rm -rf $(addprefix $(FLOW_BUILD)/,synth floorplan pdn tap scan place cts grt route skew patch eco rebuffer final gds)

# Further checks, one file a group
include $(sort $(wildcard mk/*.mk))

# Verification
SIGNOFF_CONFIG := signoff/hollyford_bls.toml
SIGNOFF_JOBS ?= 8

.PHONY: bench mutants early model check-log test macro-access cell-census vt-share reset-xcheck reset-handshake scan-sim ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/6_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

model:
	murphi/run_models.sh

# Every run of the last bench replayed through the reference model
BENCH_LOGS ?= build/signoff/mutants/bench
check-log:
	@logs=$$(ls $(BENCH_LOGS)/run.test=*.log 2>/dev/null); \
	test -n "$$logs" || { echo "check-log: no bench logs in $(BENCH_LOGS)"; exit 1; }; \
	for log in $$logs; do \
	  out=$$(python3 model/check_log.py "$$log") || { echo "$$out" | tail -n 3; echo "check-log: FAIL on $$log"; exit 1; }; \
	  echo "$$out" | tail -n 1; \
	done

test:
	python3 -m pytest -q tests

# Macro enables a cycle on the workload run, against what its commands and
# walks need (RTL, with the macros' own models)
MACRO_ACCESS_OUT := build/power/macro_access

macro-access:
	@mkdir -p $(MACRO_ACCESS_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module hollyford_bls_tb -Itb -Irtl --Mdir $(MACRO_ACCESS_OUT)/obj \
	  --output-groups 4 --output-split-cfuncs 1000 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o bench models/*.sv tests/gating/icg_model.sv rtl/hollyford_bls_pkg.sv $(filter-out rtl/hollyford_bls_pkg.sv,$(RTL)) \
	  tb/hollyford_bls_tb.sv tests/power/macro_access.sv > $(MACRO_ACCESS_OUT)/build.log 2>&1
	$(MACRO_ACCESS_OUT)/obj/bench +test=workload +quiet +period_ns=1.176 > $(MACRO_ACCESS_OUT)/workload.log 2>&1
	python3 tests/power/macro_access.py $(MACRO_ACCESS_OUT)/workload.log | tee $(MACRO_ACCESS_OUT)/summary.txt

# SLVT share of the placed cells (ceiling 28%)
vt-share: place
	@VT_INPUT=$(PLACE_DIR)/6_place.odb $(OPENROAD) scripts/vt_share.tcl 2>&1 | grep '^vt'; \
	exit $${PIPESTATUS[0]}

# Cells of the final database by function and threshold voltage
cell-census: final
	@CENSUS_INPUT=$(FINAL_DIR)/10_final.odb $(OPENROAD) scripts/cell_census.tcl 2>&1 | grep '^census'; \
	exit $${PIPESTATUS[0]}

# Four-state reset check and scan shift simulation, on the placed netlist
reset-xcheck: place
	scripts/reset_xcheck.sh --netlist $(PLACE_DIR)/6_place.v --out build/dft/reset

# Reset pins to handshake outputs through the synchronizers' clear, at SS
reset-handshake: place
	@RESET_INPUT=$(PLACE_DIR)/6_place.odb $(OPENROAD) scripts/reset_handshake.tcl > $(PLACE_DIR)/reset_handshake.log 2>&1; \
	status=$$?; grep -E '^(reset:|Error)' $(PLACE_DIR)/reset_handshake.log; \
	if [ $$status -ne 0 ]; then echo "reset-handshake: FAIL, see $(PLACE_DIR)/reset_handshake.log"; exit 1; fi

scan-sim: place
	python3 scripts/scan_shift_sim.py $(PLACE_DIR)/6_place.v $(PLACE_DIR)/chains.csv --out build/dft/scan

# Sign-off: every stage from a clean checkout to GDS, the command in every
# mode, and our own scripts on the final database and netlist. The command
# runs in the background with SIGNOFF_JOBS jobs, and the own scripts run one
# after another beside it with at most SIGNOFF_OWN_THREADS threads, so that
# the two together stay within the machine's 15 cores and the own scripts
# (about an hour and a half in turn) end within the command's time. Every
# step runs, and the last line counts them. signoff-steps does the same on
# stages already built.
FINAL_CHECKS := clock-report-final vt-share-final floorplan-final scan-sim-final reset-xcheck-final reset-handshake-final \
  mbist-netlist ir-drop views
SIGNOFF ?= signoff
SIGNOFF_OWN_THREADS ?= 6

.PHONY: signoff signoff-steps clock-report-final vt-share-final floorplan-final scan-sim-final reset-xcheck-final \
  reset-handshake-final

vt-share-final: final
	@VT_INPUT=$(FINAL_DIR)/10_final.odb $(OPENROAD) scripts/vt_share.tcl 2>&1 | grep '^vt'; \
	exit $${PIPESTATUS[0]}

floorplan-final: final
	@CHECK_INPUT=$(FINAL_DIR)/10_final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(check|FAIL|Error)' ; \
	exit $${PIPESTATUS[0]}

scan-sim-final: final
	python3 scripts/scan_shift_sim.py $(FINAL_DIR)/10_final.v $(PLACE_DIR)/chains.csv --out build/dft/scan_final

reset-handshake-final: final
	@RESET_INPUT=$(FINAL_DIR)/10_final.odb RESET_SPEF=$(FINAL_DIR)/10_final.spef $(OPENROAD) scripts/reset_handshake.tcl \
	  > $(FINAL_DIR)/reset_handshake.log 2>&1; \
	status=$$?; grep -E '^(reset:|Error)' $(FINAL_DIR)/reset_handshake.log; \
	if [ $$status -ne 0 ]; then echo "reset-handshake-final: FAIL, see $(FINAL_DIR)/reset_handshake.log"; exit 1; fi

reset-xcheck-final: final
	scripts/reset_xcheck.sh --netlist $(FINAL_DIR)/10_final.v --out build/dft/reset_final

signoff: gds
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@mkdir -p build/signoff
	@pass=0; fail=0; \
	echo "== signoff: command, in the background, log build/signoff/command.log"; \
	start=$$(date +%s); \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full --record > build/signoff/command.log 2>&1 & \
	command_pid=$$!; \
	for step in $(FINAL_CHECKS); do \
	  echo "== signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step MBIST_NETLIST=$(FINAL_DIR)/10_final.v IR_INPUT=$(FINAL_DIR)/10_final.odb \
	    VIEWS_INPUT=$(FINAL_DIR)/10_final.odb VIEWS_GDS=$(GDS_DIR)/10_final.gds MBIST_JOBS=$(SIGNOFF_OWN_THREADS) \
	    IR_THREADS=$(SIGNOFF_OWN_THREADS) VIEWS_THREADS=$(SIGNOFF_OWN_THREADS); then \
	    pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== signoff: $$step FAILED"; fi; \
	  echo "== signoff: $$step ended at $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "== signoff: command"; \
	if wait $$command_pid; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== signoff: command FAILED"; fi; \
	echo "== signoff: command ended at $$(( $$(date +%s) - start )) s"; \
	grep -E '^(PASS|FAIL|SIGNOFF|  +fail|  +note|  +figures)' build/signoff/command.log | cut -c1-300; \
	grep -q '^SIGNOFF ' build/signoff/command.log || { echo "== signoff: the command's log has no verdict line"; fail=$$((fail + 1)); }; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Continuous integration. The mutants run beside the flow (6 and 8 threads);
# every step runs, and the last line counts them.
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory mutants SIGNOFF_JOBS=6 > build/ci/mutants.log 2>&1 & mutants_pid=$$!; \
	pass=0; fail=0; \
	for step in ci-flow early vt-share reset-handshake test; do \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== ci: $$step FAILED"; fi; \
	done; \
	echo "== ci: mutants"; \
	if wait $$mutants_pid; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== ci: mutants FAILED"; fi; \
	grep -E '^(PASS|FAIL|SIGNOFF|  +fail|  +note)' build/ci/mutants.log | cut -c1-300; \
	echo "== ci: check-log"; \
	if $(MAKE) --no-print-directory check-log; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== ci: check-log FAILED"; fi; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
