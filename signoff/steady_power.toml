# Power over the workload's steady traffic
# A probe beside the sign-off configuration. It counts the workload's activity only from channel 0's first valid
# output to its last, the two times that the workload run prints, and is run for its power figure alone:
# signoff run signoff/steady_power.toml --only power --out build/signoff/steady_power
include = "signoff/dinant_dmp.toml"

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
