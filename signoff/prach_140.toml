include = ["signoff/prach_140.limits.toml", "signoff/power_sources.toml", "signoff/prach_block.toml",
    "signoff/prach_layout.toml"]
design = "design_140.json"

# 140 MHz grade: power on the sign-off workload at the typical corner, release 2.0's 39.3 mW at
# 120 MHz scaled to 45.9 mW, and room for the retimed registers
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

