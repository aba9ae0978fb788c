# Sign-off configuration of Troyes-MJE 8K as the 1,000 MHz grade; the locked
# limits come from the first included file
include = ["signoff/troyes_mje_8k_1000.limits.toml", "signoff/die_8k.toml", "signoff/power_sources_8k.toml"]
design = "designs/troyes_mje_8k_1000.json"
patience = 3

# Timing modes
# Each mode file sets the mode and reads the shared constraints.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
