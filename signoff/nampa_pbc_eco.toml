# Nampa-PBC kit-update ECO sign-off configuration
include = ["signoff/nampa_pbc_eco.limits.toml", "signoff/nampa_pbc_common.toml"]
design = "design.json"

# The function is unchanged, so the frozen synthesized netlist stays the reference.
[files]
synth = "build/synth/nampa_pbc.v"
def = "build/eco_kit/final/nampa_pbc.def"
gds = "build/eco_kit/final/nampa_pbc.gds"

# the frozen routed design
[frozen]
start = "build/final/nampa_pbc.def"

# every corner extracted with the updated rules
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"
