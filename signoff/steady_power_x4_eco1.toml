# Power of release 2.1 over the workload's steady traffic
# A probe beside the ECO's sign-off configuration:
# signoff run signoff/steady_power_x4_eco1.toml -j 8 --only power --out build/x4_eco1/signoff/steady_power
include = "signoff/dinant_dmp_x4_eco1.toml"

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
