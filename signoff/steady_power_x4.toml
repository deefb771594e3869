# Power of the four-channel derivative over the workload's steady traffic
# A probe beside the four-channel sign-off configuration, as signoff/steady_power.toml is for three channels:
# signoff run signoff/steady_power_x4.toml -j 8 --only power --out build/x4/signoff/steady_power
include = "signoff/dinant_dmp_x4.toml"

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
