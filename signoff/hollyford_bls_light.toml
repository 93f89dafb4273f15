# Power on light traffic: the sign-off configuration with the activity of
# the latency run, which sends single commands to an otherwise idle block
# after initialization. Clock gating pays most on such traffic. Only the
# power check is run on it, in a folder of its own:
#   signoff run signoff/hollyford_bls_light.toml --only power --out DIR
# The workload run stays the power figure that the specification limits.
include = ["signoff/hollyford_bls.toml"]
name = "hollyford_bls-light"

[power]
workload = "test=latency"
