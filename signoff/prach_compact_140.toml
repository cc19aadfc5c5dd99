include = ["signoff/prach_compact_140.limits.toml", "signoff/power_sources_compact.toml", "signoff/prach_block.toml",
    "signoff/prach_compact_layout.toml"]
design = "design_140.json"

# 140 MHz grade: power on the sign-off workload at the typical corner, as for the strip
[[goal]]
figure = "power_mw"
max = 47.0

[[mode]]
name = "func"
sdc = ["constraints/prach_func.sdc", "constraints/prach_reset_path.sdc"]
vars = { CLK_PERIOD_NS = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_shift.sdc"]
