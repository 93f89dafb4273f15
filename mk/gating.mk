# Register clock gates without their reset term, each against the bench runs that can see it

GATE_FAULTS_RTL ?= rtl
GATE_FAULTS_OUT ?= build/gating
GATE_FAULTS_JOBS ?= 4
GATE_FAULTS_EXTRA ?=

.PHONY: gate-reset-faults

gate-reset-faults:
	@python3 tests/gating/gate_reset_faults.py --rtl $(GATE_FAULTS_RTL) --out $(GATE_FAULTS_OUT) --jobs $(GATE_FAULTS_JOBS) \
	  $(addprefix --fault ,$(GATE_FAULTS_EXTRA))
