# Flop enable activity on the workload run, and the net saving of gating each group

ENABLE_PROFILE_RTL ?= rtl
ENABLE_PROFILE_TB ?= tb
ENABLE_PROFILE_MODELS ?= models
ENABLE_PROFILE_OUT ?= build/power/enable_profile
ENABLE_PROFILE_JOBS ?= 4

# ENABLE_PROFILE_LOG reports on an earlier run's log in ENABLE_PROFILE_OUT
# instead of building and running the bench again
ENABLE_PROFILE_LOG ?=

.PHONY: enable-profile

enable-profile:
	@python3 tests/power/enable_profile.py --rtl $(ENABLE_PROFILE_RTL) --tb $(ENABLE_PROFILE_TB) \
	  --models $(ENABLE_PROFILE_MODELS) --out $(ENABLE_PROFILE_OUT) --jobs $(ENABLE_PROFILE_JOBS) --top 60 \
	  $(if $(ENABLE_PROFILE_LOG),--report $(ENABLE_PROFILE_LOG))
