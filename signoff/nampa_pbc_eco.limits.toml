# Nampa-PBC kit-update ECO: the same limits, on the frozen routed layout
include = "signoff/nampa_pbc.limits.toml"

# ports, pins, outline and the power grid above M7 stay exactly as frozen
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
