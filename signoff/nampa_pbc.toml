# Nampa-PBC sign-off configuration
include = ["signoff/nampa_pbc.limits.toml", "signoff/nampa_pbc_common.toml"]
design = "design.json"

[files]
synth = "build/synth/nampa_pbc.v"
def = "build/final/nampa_pbc.def"
gds = "build/final/nampa_pbc.gds"
