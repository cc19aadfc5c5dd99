include = ["signoff/prach.limits.toml", "signoff/power_sources.toml", "signoff/prach_block.toml",
    "signoff/prach_layout.toml"]
design = "design.json"

# 120 MHz grade: power on the sign-off workload at the typical corner, 35% below release 1.2's 64.4 mW
[[goal]]
figure = "power_mw"
max = 42.0

[[mode]]
name = "func"
sdc = ["constraints/prach_func.sdc", "constraints/prach_reset_path.sdc"]
vars = { CLK_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_shift.sdc"]

