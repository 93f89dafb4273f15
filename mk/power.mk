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

# Sign-off's power by group, kind and macro, for one or more signoff output
# folders (the full run's by default, and the light-traffic run's)
POWER_RUNS ?= build/signoff/full
POWER_LIGHT_OUT ?= build/signoff/light

.PHONY: power-groups power-light

power-groups:
	@python3 scripts/power_groups.py $(POWER_RUNS)

# Sign-off's power check on the latency run's activity (light traffic), in
# its own output folder
power-light: final
	signoff run signoff/hollyford_bls_light.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_LIGHT_OUT)
