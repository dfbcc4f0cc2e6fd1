# Nampa-PBC power with no traffic
# The workload run's streams are empty from about 8,400 ns, and its last AHB
# transfer starts at 8,726 ns, so the window between holds both clocks running
# and no transfer on any port.
include = ["signoff/nampa_pbc.toml"]
name = "nampa_pbc_idle"

[power]
from_ns = 8450
to_ns = 8720
